# Endpoints whose logic is copied from the ECO's synthesized netlist instead of taking the cleared bit
# at a substitution point. The point feeds the late bit (fill_addr, 500 ps input delay, then a 64-way
# select) into the head of released logic built for an early register, and these endpoints missed
# setup by up to 116 ps after repair (run eco-02 in runs/). Synthesis built their cones for the late bit.
u_fill/fill_ready$_SDFF_PP0_/D
u_fill/read_pending$_SDFF_PP0_/D
u_fill/beat_valid$_SDFF_PP0_/D
u_fill/carry_offset[4]$_SDFFE_PP0P_/D
u_fill/branch_count[0]$_SDFFE_PP0P_/D
u_fill/state[1]$_SDFF_PP0_/D
u_fill/branch_count[1]$_SDFFE_PP0P_/D
u_fill/carry_upper$_SDFFE_PP0P_/D
u_fill/slot_used[2]$_SDFFE_PP0P_/D
u_fill/no_cache$_SDFFE_PP0P_/D
u_fill/carry_offset[2]$_SDFFE_PP0P_/D
u_fill/line_index[0]$_SDFFE_PP0P_/D
u_fill/state[0]$_SDFF_PP0_/D
u_fill/slot_used[0]$_SDFFE_PP0P_/D
u_fill/micro_open$_SDFFE_PP0P_/D
u_fill/field_used[0]$_SDFFE_PP0P_/D
u_fill/line_closed$_SDFFE_PP0P_/D
u_fill/slot_used[1]$_SDFFE_PP0P_/D
u_fill/branch_count[2]$_SDFFE_PP0P_/D
u_fill/window_first$_SDFF_PP0_/D
u_fill/field_used[1]$_SDFFE_PP0P_/D
u_fill/carry_offset[1]$_SDFFE_PP0P_/D
u_fill/carry_offset[3]$_SDFFE_PP0P_/D
u_fill/carry_offset[0]$_SDFFE_PP0P_/D
u_fill/line_index[1]$_SDFFE_PP0P_/D
u_fill/overflow$_SDFFE_PP0P_/D
u_fill/tag_ready$_SDFF_PP0_/D
u_lookup/tag_ce_q[1]$_SDFF_PP0_/D
u_lookup/tag_ce_q[0]$_SDFF_PP0_/D
