# slew and load limits on the routed layout of the ECO, as sign-off extracts it
source [file dirname [info script]]/changes.tcl
foreach liberty $::env(LIBERTY_FILES) {
  read_liberty $liberty
}
read_db $::env(LAYOUT_DB)
set block [ord::get_db_block]
read_sdc $::env(STAGE_SDC)
source $::env(LAYER_RC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
read_spef $::env(SPEF)
routing_setup

proc limit_violators {} {
  with_output_to_variable text {report_check_types -max_slew -max_capacitance -violators}
  return [regexp -all {VIOLATED} $text]
}

# The margin is kept on sign-off's parasitics, as in the release's own step after routing.
set stream [open $::env(FLOW_FUNC_SDC)]
if {![regexp -line {^set_max_transition ([0-9.]+) } [read $stream] -> slew_limit]} {
  error "no set_max_transition in $::env(FLOW_FUNC_SDC)"
}
close $stream
set_max_transition [expr {$slew_limit * (1.0 - $::env(ECO_SLEW_MARGIN) / 100.0)}] [current_design]
set violators [limit_violators]
puts "eco limits: $violators pins over the limit less $::env(ECO_SLEW_MARGIN)%"

if {$violators > 0} {
  # Released cells are held, because the ECO's sign-off keeps every one of them in its place. The
  # release's step sized ten of them in eco-02e, and legalisation then shifted them.
  set stream [open $::env(ECO_SNAPSHOT)]
  set held {}
  while {[gets $stream line] >= 0} {
    if {[lindex $line 0] eq "cell"} {
      set inst [$block findInst [lindex $line 1]]
      if {$inst ne "NULL"} {
        lappend held [list $inst [$inst isDoNotTouch]]
        $inst setDoNotTouch 1
      }
    }
  }
  close $stream

  set before [cell_places]
  global_route -start_incremental
  repair_design -verbose
  place_changed $before
  foreach entry $held {
    lassign $entry inst flag
    $inst setDoNotTouch $flag
  }

  # wires of every net at a new, moved or resized cell are routed again
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
      continue
    }
    lappend touched $inst
  }
  set nets [dict create]
  foreach inst $touched {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
  }
  dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco limits: [llength $touched] cells placed or changed, [dict size $nets] nets routed again"
  global_route -end_incremental
  detailed_route -output_drc $::env(ECO_DRC)
} else {
  close [open $::env(ECO_DRC) w]
}
set_max_transition $slew_limit [current_design]
write_db $::env(LAYOUT_OUT)
