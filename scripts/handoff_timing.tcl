# the hand-off netlist, parasitics and constraints of one corner and mode, read and timed together
set corner $::env(CORNER)
set mode $::env(MODE)

# the kit's libraries put timing groups on some output pins, which the timer skips with a warning each
suppress_msg 1212
foreach liberty $::env(LIBERTY_FILES) {
  read_liberty $liberty
}
read_verilog $::env(HANDOFF_NETLIST)
link_design -no_black_boxes uop_cache
puts "handoff-timing $corner $mode: [llength [get_cells *]] instances, [llength [get_nets *]] nets"

# every driver with a load must carry parasitics
read_spef $::env(HANDOFF_SPEF)
with_output_to_variable report {report_parasitic_annotation -report_unannotated}
set unannotated 0
set open {}
foreach line [split $report "\n"] {
  if {![string match " *" $line]} {
    continue
  }
  incr unannotated
  set name [string trim $line]
  # An input port drives its net from outside, and the top level's own pin leads to no net: in the
  # Verilog netlist a port's net has the port's name.
  if {[llength [get_ports -quiet $name]]} {
    set net [get_nets -quiet $name]
    if {![llength $net]} {
      lappend open "$name (no net of the port's name)"
      continue
    }
  } else {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
      lappend open "$name (no such pin)"
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
  }
  if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] \
      + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]} {
    lappend open $name
  }
}
if {![regexp {Found (\d+) unannotated} $report -> listed] || $listed != $unannotated} {
  puts "handoff-timing $corner $mode: the annotation report could not be read"
  exit 1
}
puts "handoff-timing $corner $mode: $unannotated drivers without parasitics, [llength $open] of them with loads"
if {[llength $open]} {
  puts "handoff-timing $corner $mode: loaded drivers without parasitics: [lrange $open 0 9]"
  exit 1
}

set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set clocks [lmap clock [all_clocks] {get_name $clock}]
if {"clk" ni $clocks} {
  puts "handoff-timing $corner $mode: no clock clk in $::env(HANDOFF_SDC)"
  exit 1
}
puts [format "handoff-timing %s %s: clocks %s, setup %.1f ps, hold %.1f ps" \
  $corner $mode $clocks [worst_slack -max] [worst_slack -min]]
