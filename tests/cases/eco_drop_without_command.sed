s/^  assign drop = active & (cmd_invalidate_all | inv_all_held | inv_hit | window_cleared);$/  assign drop = active \& (inv_all_held | inv_hit | window_cleared);/
