# file: uop_queue.sv
# run: test=flush
# The room after a flush judged on five bits of the credits: at QUEUE_DEPTH 35 pred_ready is then low in
# the cycle after a flush whose cycle holds no new-request slot (uop_cache interface, section Flush).
/assign room_flush = credits_flush\[5:0\] >= 6'd6;/s/\[5:0\]/[4:0]/
