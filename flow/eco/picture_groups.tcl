# the release's groups, with the ECO's own patch cells, registers and clock buffers drawn first
source [file dirname [info script]]/../picture_groups.tcl
set picture_buffers [linsert $picture_buffers 0 \
  eco #00c000 "ECO patch cells, registers and clock buffers" {eco_cell_* u_fill/cleared_sets* clkbuf_eco_* clkskew_eco_* limit_eco*}]
