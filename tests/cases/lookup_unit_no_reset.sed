# pred_ready keeps its value in reset instead of clearing
s/^      pred_ready <= 1'b0;$/      pred_ready <= pred_ready;/
