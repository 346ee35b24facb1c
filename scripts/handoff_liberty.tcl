# the block's timing models at every corner, read together and timed through a wrapper of its ports
set corners {}
foreach {corner model} $::env(HANDOFF_MODELS) {
  lappend corners $corner
}
define_corners {*}$corners
set faults {}

foreach {corner model} $::env(HANDOFF_MODELS) {
  read_liberty -corner $corner $model
  set cell [get_lib_cells -quiet uop_cache_$corner/uop_cache]
  if {[llength $cell] != 1} {
    puts "handoff-liberty: $model holds no cell uop_cache in a library uop_cache_$corner"
    exit 1
  }
  set roles {}
  foreach arc_set [lindex [get_timing_edges -of_objects $cell] 0] {
    dict incr roles [$arc_set role]
  }
  set pins [llength [get_lib_pins uop_cache_$corner/uop_cache/*]]
  puts "handoff-liberty: $corner [file tail $model] [file size $model] bytes, $pins pins and buses, arcs $roles"
  if {![dict exists $roles "Reg Clk to Q"] || ![dict exists $roles setup] || ![dict exists $roles hold]} {
    lappend faults "$corner: clock-to-output, setup or hold arcs missing"
  }
}

# every port of the netlist must find its pin in the model
read_verilog $::env(HANDOFF_WRAPPER)
link_design -no_black_boxes uop_cache_model_top
set expected [llength [split [string trim [read [open $::env(HANDOFF_PORTS)]]] "\n"]]
set found [llength [get_pins u_block/*]]
if {$found != $expected} {
  lappend faults "the model has $found connected pins, the netlist $expected ports"
}

set_units -time ps -capacitance fF
create_clock -name clk -period 1250 [get_ports clk]
set_input_delay 0 -clock clk [delete_from_list [all_inputs] [get_ports clk]]
set_output_delay 0 -clock clk [all_outputs]
set_load 10 [all_outputs]

# The models carry the block's own clock tree as clock tree path arcs, which count only on a propagated
# clock. With an ideal clock the outputs lose that latency, which reached -66 ps at the fast corner.
set_propagated_clock [all_clocks]

# clock-to-output at each corner, late and early
proc arrivals {corner min_max} {
  set times {}
  foreach end [find_timing_paths -to [all_outputs] -path_delay $min_max -corner $corner \
                 -group_path_count 100000 -endpoint_path_count 1] {
    dict set times [get_full_name [$end pin]] [sta::time_sta_ui [$end data_arrival_time]]
  }
  return $times
}

set outputs [llength [all_outputs]]
foreach min_max {max min} {
  set slower {}
  foreach corner $corners {
    set times [arrivals $corner $min_max]
    set values [dict values $times]
    if {![llength $values]} {
      lappend faults "$corner: no clock-to-output path ($min_max)"
      continue
    }
    puts [format "handoff-liberty: %s %s clock-to-output on %d of %d outputs, %.1f to %.1f ps" \
      $corner $min_max [dict size $times] $outputs [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
    if {[dict size $slower]} {
      if {[dict size $slower] != [dict size $times]} {
        lappend faults "$corner: [dict size $times] outputs with a clock arc ($min_max), against [dict size $slower] at the corner before"
      }
      set not_faster {}
      dict for {port time} $times {
        if {![dict exists $slower $port] || $time >= [dict get $slower $port]} {
          lappend not_faster $port
        }
      }
      if {[llength $not_faster]} {
        lappend faults "$corner: [llength $not_faster] outputs not faster than at the corner before ($min_max), [lrange $not_faster 0 4]"
      }
    }
    set slower $times
  }
}

set constant {}
foreach port [all_outputs] {
  if {![llength [find_timing_paths -to $port -corner [lindex $corners 0]]]} {
    lappend constant [get_full_name $port]
  }
}
puts "handoff-liberty: outputs without a clock arc: [expr {[llength $constant] ? $constant : {none}}]"

if {[llength $faults]} {
  foreach fault $faults {
    puts "handoff-liberty: $fault"
  }
  exit 1
}
puts "handoff-liberty: every model reads, and each corner is faster than the one before at every output"
