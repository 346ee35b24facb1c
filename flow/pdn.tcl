# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# M9 strap offset clear of the macros' pin edges
# The stacks under a strap take M6 tracks, and where a strap stood over the pin edge of macro column B the
# wires that climb from channel 1 to M6 to cross the column found 3 or 4 free tracks a gcell (b30). The
# straps of both nets alternate every 5.4 um, so the offset is chosen, in steps of 0.054 um, for the
# largest distance from every macro's pin edge to the nearest strap centre.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_left [expr {double([[$block getCoreArea] xMin]) / $dbu}]
set pin_edges {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getOrient] in {MY R180}} {
    lappend pin_edges [expr {double([$box xMax]) / $dbu}]
  } else {
    lappend pin_edges [expr {double([$box xMin]) / $dbu}]
  }
}
set strap_offset 0.0
set strap_clearance -1.0
for {set step 0} {$step < 100} {incr step} {
  set offset [expr {$step * 0.054}]
  set clearance 1e9
  foreach edge $pin_edges {
    set phase [expr {fmod($edge - $core_left - $offset + 54.0, 5.4)}]
    set clearance [expr {min($clearance, $phase, 5.4 - $phase)}]
  }
  if {$clearance > $strap_clearance} {
    set strap_clearance $clearance
    set strap_offset $offset
  }
}
puts [format "power grid: M9 strap offset %.3f um, strap centres %.3f um or more from the %d macro pin edges" \
  $strap_offset $strap_clearance [llength $pin_edges]]

# rails, joined by via stacks to the M9 straps
# The straps of each net stand 10.8 um apart. At 21.6 um the rails between two macro columns were fed by
# a single stack, and the dense logic there dropped 19.7 mV in the flow's own grid analysis.
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M9 -width 1.6 -pitch 10.8 -spacing 3.8 -offset $strap_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch 0.078 -max_columns 2

# M8 straps across the M9 straps
# each M8 strap lies midway between a VDD and a VSS rail and is 0.136 um wide, so that the M8 pads of
# both rails' stacks pass beside it at the 0.04 um spacing, and its pitch and the 11.07 um between VSS
# and VDD are even and odd multiples of the 0.27 um row height for that reason.
# Over a rail of its own net, the strap's V8 cuts fell within 0.057 um of the rail stack's at every crossing.
define_pdn_grid -name mesh -voltage_domains CORE -pins {M8}
add_pdn_stripe -grid mesh -layer M8 -width 0.136 -pitch 22.14 -spacing 10.934 -offset 4.455
add_pdn_connect -grid mesh -layers {M8 M9} -cut_pitch 0.114

# M9 straps in the free slots over the macros
# Half of a macro's static drop lay on the M4 run from its middle to the nearest strap of the net. A new strap stands midway between two straps over a macro and takes the net
# of its western neighbour. It is 0.7 um wide, the widest that pdngen places in the 3.8 um between two straps. Slots within 2.16 um
# of a pin edge stay empty, so that the wires into the macro pins meet no more stacks than before.
set slots {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set left [expr {double([$box xMin]) / $dbu}]
  set right [expr {double([$box xMax]) / $dbu}]
  set pin_edge [expr {[$inst getOrient] in {MY R180} ? $right : $left}]
  for {set slot 1} {$core_left + $strap_offset + $slot * 2.7 < $right} {incr slot 2} {
    set x [expr {$core_left + $strap_offset + $slot * 2.7}]
    if {$x - 0.35 < $left + 0.5 || $x + 0.35 > $right - 0.5 || abs($x - $pin_edge) < 2.16} {
      continue
    }
    dict set slots [format %.3f [expr {$x - $core_left}]] [expr {$slot % 4 == 1 ? "VSS" : "VDD"}]
  }
}
define_pdn_grid -name macro_straps -voltage_domains CORE -pins {M9}
dict for {offset net} $slots {
  add_pdn_stripe -grid macro_straps -layer M9 -width 0.7 -pitch 10.8 -offset $offset -number_of_straps 1 -nets $net
}
add_pdn_connect -grid macro_straps -layers {M8 M9} -cut_pitch 0.114
puts "power grid: [dict size $slots] M9 straps added over the macros"

# macros, from their M4 pins straight to the M9 straps
define_pdn_grid -name macros -macro -cells {fakeram7_64x256 fakeram_256x128} -halo 2.16
add_pdn_connect -grid macros -layers {M4 M9} -cut_pitch 0.078 -max_columns 8
