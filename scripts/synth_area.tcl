# area of the synthesized netlist, macros and cells, as the floorplan counts it
read_db $::env(SYNTH_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set stream [open $::env(SYNTH_AREA) w]
puts $stream [format "%.3f" $area]
close $stream
