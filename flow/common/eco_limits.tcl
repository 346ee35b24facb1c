# slew and load limits on the routed layout, as sign-off extracts it
source [file dirname [info script]]/load_layout.tcl
read_sdc $::env(STAGE_SDC)
source $::env(LAYER_RC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
read_spef $::env(SPEF)

proc limit_violators {} {
  with_output_to_variable text {report_check_types -max_slew -max_capacitance -violators}
  return [regexp -all {VIOLATED} $text]
}

# The margin is kept on sign-off's own parasitics. The layout tool's extraction read three nets of b50
# 25% to 30% faster than OpenRCX, under the limit where sign-off read them 3 to 5 ps over it.
set stream [open $::env(FLOW_FUNC_SDC)]
if {![regexp -line {^set_max_transition ([0-9.]+) } [read $stream] -> slew_limit]} {
  error "no set_max_transition in $::env(FLOW_FUNC_SDC)"
}
close $stream
set_max_transition [expr {$slew_limit * (1.0 - $::env(ECO_SLEW_MARGIN) / 100.0)}] [current_design]
set violators [limit_violators]
puts "eco limits: $violators pins over the limit less $::env(ECO_SLEW_MARGIN)%"

if {$violators > 0} {
  set block [ord::get_db_block]
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName] [$inst getPlacementStatus]]
  }

  global_route -start_incremental
  repair_design -verbose

  # only new and resized cells move
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 1] eq [[$inst getMaster] getName] && [$inst isPlaced]} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]} {
      lassign [dict get $before $name] location master status
      if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus $status
      }
      if {$location eq [$inst getLocation] && $master eq [[$inst getMaster] getName]} {
        continue
      }
    }
    lappend touched $inst
  }

  # wires of every net at a new, moved or resized cell are routed again
  set nets {}
  foreach inst $touched {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [lsearch -exact $nets $net] < 0} {
        lappend nets $net
      }
    }
  }
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco limits: [llength $touched] cells placed or changed, [llength $nets] nets routed again"
  global_route -end_incremental
  detailed_route -output_drc $::env(ECO_DRC)
} else {
  close [open $::env(ECO_DRC) w]
}
set_max_transition $slew_limit [current_design]
write_db $::env(LAYOUT_OUT)
