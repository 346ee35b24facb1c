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
set_max_transition $slew_limit [current_design]
set over_limit [limit_violators]
set_max_transition [expr {$slew_limit * (1.0 - $::env(ECO_SLEW_MARGIN) / 100.0)}] [current_design]
set violators [limit_violators]
puts "eco limits: $violators pins over the limit less $::env(ECO_SLEW_MARGIN)%, $over_limit over the limit"

# After the first round a pin only between the margin and the limit is left as it is.
if {$::env(ECO_LIMIT_ROUND) > 1 && $over_limit == 0} {
  puts "eco limits: no pin over the limit, nothing changed"
  set violators 0
}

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

  # The repair buffers no net whose driver is held. The router moves released wires too, and in eco-02f
  # it took the released net23053 around new cells to 113 ps of slew at its load, so each load pin still
  # over the limit gets a buffer of its driver's master halfway along the net. A buffer on a clock net
  # would shift the clock of every register behind it, so those are left to the check.
  with_output_to_variable text {report_check_types -max_slew -max_capacitance -violators -verbose}
  set units [$block getDbUnitsPerMicron]
  foreach {match name} [regexp -all -inline -line {^Pin (\S+) [\^v]} $text] {
    set load [sta::sta_to_db_pin [get_pins $name]]
    if {$load eq "NULL" || ![$load isInputSignal]} {
      continue
    }
    set net [$load getNet]
    if {[$net getSigType] eq "CLOCK"} {
      puts "eco limits: no buffer for $name on the clock tree"
      continue
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      puts "eco limits: no buffer for $name"
      continue
    }
    lassign [$driver getAvgXY] found driver_x driver_y
    lassign [$load getAvgXY] found load_x load_y
    set location [list [expr {($driver_x + $load_x) / 2.0 / $units}] [expr {($driver_y + $load_y) / 2.0 / $units}]]
    set inst [$load getInst]
    set held_flag [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    insert_buffer -buffer_cell [get_lib_cells [[[$driver getInst] getMaster] getName]] -load_pins [get_pins $name] \
      -location $location -buffer_name limit_eco -net_name limit_eco_net
    $inst setDoNotTouch $held_flag
    puts "eco limits: buffer halfway to $name"
  }
  # Slew repair slows the paths that it buffers, and no setup repair came after it, so in eco-06 the path
  # from pred_flush into the cleared-set register went from +94.9 ps after routing to +0.3 ps over the
  # rounds. The new cells are sized for setup now, without new buffers, which would need routes of their own.
  repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -skip_buffering -skip_buffer_removal -skip_cell_moves -verbose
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
  detailed_route -output_drc $::env(ECO_DRC) -first_nets [clock_nets]
} elseif {![file exists $::env(ECO_DRC)]} {
  close [open $::env(ECO_DRC) w]
}
set_max_transition $slew_limit [current_design]
write_db $::env(LAYOUT_OUT)
