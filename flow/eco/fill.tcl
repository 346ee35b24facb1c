# rows filled on the routed layout of the ECO
source [file dirname [info script]]/changes.tcl
read_db $::env(LAYOUT_DB)
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect

set line [change_summary fill [layout_changes $::env(ECO_SNAPSHOT)]]
set stream [open $::env(ECO_REPORT) a]
puts $stream $line
close $stream
puts $line
write_db $::env(LAYOUT_OUT)
