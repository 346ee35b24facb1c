# macro columns from the data flow
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]

set halo $::env(MACRO_ROWS_HALO_X)
set channel 30.0
set merge_width 30.0
set back_gap 1.08
set stack_gap 2.16
set column_step 0.432

proc find_macro {path master_name} {
  set inst [[ord::get_db_block] findInst $path]
  if {$inst == "NULL"} {
    error "macro $path not found"
  }
  if {[[$inst getMaster] getName] ne $master_name} {
    error "$path is a [[$inst getMaster] getName], not a $master_name"
  }
  return $inst
}

set columns {
  A MY {u_tag0/u_macro u_data0/u_macro u_data2/u_macro}
  B R0 {u_tag1/u_macro u_data1/u_macro u_data3/u_macro}
  C MY {u_data4/u_macro u_data6/u_macro}
  D R0 {u_data5/u_macro u_data7/u_macro}
}

set tag_master fakeram7_64x256
set imm_master fakeram_256x128
set master [[ord::get_db] findMaster $tag_master]
set macro_width [expr {double([$master getWidth]) / $dbu}]
set macro_height [expr {double([$master getHeight]) / $dbu}]
set imm [[ord::get_db] findMaster $imm_master]
set imm_width [expr {double([$imm getWidth]) / $dbu}]
set imm_height [expr {double([$imm getHeight]) / $dbu}]

# column x positions, west to east
# columns A and C are mirrored so that every pin edge faces a channel: A faces B across channel 1, C faces D
# across channel 2, and B and C stand back to back.
set column_left(A) $core_left
set column_left(B) [expr {$column_step * ceil(($core_left + $macro_width + $channel) / $column_step)}]
set column_left(C) [expr {$column_step * ceil(($column_left(B) + $macro_width + $back_gap) / $column_step)}]
set column_left(D) [expr {$column_step * ceil(($column_left(C) + $macro_width + $channel) / $column_step)}]
set imm_left [expr {$column_step * ceil(($column_left(D) + $macro_width + $merge_width) / $column_step)}]
set queue_width [expr {$core_right - $imm_left - $imm_width}]
if {$queue_width < 20.0} {
  error [format "macro columns leave %.1f um for the queue at the east edge" $queue_width]
}

# stacks from the north core edge down
set placed_macros {}
foreach {column orientation paths} $columns {
  set y $core_top
  foreach path $paths {
    set y [expr {$y - $macro_height}]
    find_macro $path $tag_master
    place_macro -macro_name $path -location [list $column_left($column) $y] -orientation $orientation -exact
    lappend placed_macros $path
    set y [expr {$y - $stack_gap}]
  }
  set column_bottom($column) [expr {$y + $stack_gap}]
}

set y $core_top
foreach path {u_imm0/u_macro u_imm1/u_macro} {
  set y [expr {$y - $imm_height}]
  find_macro $path $imm_master
  place_macro -macro_name $path -location [list $imm_left $y] -orientation R0 -exact
  lappend placed_macros $path
  set y [expr {$y - $stack_gap}]
}
set imm_bottom [expr {$y + $stack_gap}]
if {$imm_bottom < $core_bottom} {
  error [format "immediate macros need %.2f um more core height" [expr {$core_bottom - $imm_bottom}]]
}

# every macro in the netlist is one of the twelve
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [lsearch -exact $placed_macros [string map {\\/ /} [$inst getName]]] < 0} {
    error "macro [$inst getName] has no place in the floorplan"
  }
}
foreach path $placed_macros {
  [$block findInst $path] setPlacementStatus FIRM
}

# keep-outs
# the blockage covers each column with its halo, so that neither the gaps inside a column nor the
# back-to-back gap between B and C take cells.
set right_of(A) [expr {$column_left(A) + $macro_width}]
set right_of(B) [expr {$column_left(B) + $macro_width}]
set right_of(C) [expr {$column_left(C) + $macro_width}]
set right_of(D) [expr {$column_left(D) + $macro_width}]
create_blockage -region [list $core_left [expr {$column_bottom(A) - $halo}] [expr {$right_of(A) + $halo}] $core_top]
create_blockage -region [list [expr {$column_left(B) - $halo}] [expr {$column_bottom(B) - $halo}] $column_left(C) $core_top]
create_blockage -region [list $right_of(B) [expr {$column_bottom(C) - $halo}] [expr {$right_of(C) + $halo}] $core_top]
create_blockage -region [list [expr {$column_left(D) - $halo}] [expr {$column_bottom(D) - $halo}] [expr {$right_of(D) + $halo}] $core_top]
create_blockage -region [list [expr {$imm_left - $halo}] [expr {$imm_bottom - $halo}] [expr {$imm_left + $imm_width + $halo}] $core_top]

foreach column {A B C D} {
  puts [format "macro column %s: x %.3f, lowest macro at y %.3f" $column $column_left($column) $column_bottom($column)]
}
puts [format "immediate column: x %.3f, lowest macro at y %.3f, queue %.1f um wide" $imm_left $imm_bottom $queue_width]
