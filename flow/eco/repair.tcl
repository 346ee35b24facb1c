# setup, hold, slew and load on the patched layout, as the flow's global routing stage repairs them
source [file dirname [info script]]/changes.tcl
define_corners slow fast
foreach corner {slow fast} {
  foreach liberty $::env(LIBERTY_[string toupper $corner]) {
    read_liberty -corner $corner $liberty
  }
}
read_db $::env(LAYOUT_DB)
set block [ord::get_db_block]
read_sdc $::env(STAGE_SDC)
source $::env(LAYER_RC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
routing_setup
source $::env(GRT_ESTIMATE_TCL)
estimate_parasitics -global_routing
set before [cell_places]

# Only the patch's own cells and nets, and the cells on those nets, may change. The released layout was
# last repaired on extracted parasitics, and on this estimate some of its nets lie between the repair's
# aim and the limit and many hold endpoints sit at the margin. Left free, the repair of a two-flop test
# patch resized 55 released cells, port buffers among them, and added 47 hold cells, most of them far
# from the patch.
set changes [layout_changes $::env(ECO_SNAPSHOT)]
set open_nets [dict create]
foreach name [dict get $changes nets] {
  dict set open_nets $name 1
}
set open_cells [dict create]
foreach name [dict get $changes added] {
  dict set open_cells $name 1
}
foreach name [dict keys $open_nets] {
  foreach iterm [[$block findNet $name] getITerms] {
    dict set open_cells [[$iterm getInst] getName] 1
  }
}
# nets of the endpoints below the hold margin
proc hold_miss_nets {} {
  set block [ord::get_db_block]
  set nets {}
  foreach path_end [find_timing_paths -path_delay min -slack_max $::env(HOLD_SLACK_MARGIN) -group_path_count 100000 -endpoint_path_count 1] {
    set pin [get_property $path_end endpoint]
    set iterm [sta::sta_to_db_pin $pin]
    set term [expr {$iterm ne "NULL" ? $iterm : [$block findBTerm [get_full_name $pin]]}]
    lappend nets [$term getNet]
  }
  return $nets
}

# The released layout meets both margins on this estimate, so each endpoint below one now is the
# patch's doing: a hold endpoint opens its own net for delay cells, a setup endpoint its worst path.
foreach net [hold_miss_nets] {
  dict set open_nets [$net getName] 1
}
foreach path_end [find_timing_paths -path_delay max -slack_max $::env(SETUP_SLACK_MARGIN) -group_path_count 100000 -endpoint_path_count 1] {
  foreach point [get_property $path_end points] {
    set iterm [sta::sta_to_db_pin [get_property $point pin]]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      dict set open_cells [[$iterm getInst] getName] 1
      dict set open_nets [[$iterm getNet] getName] 1
    }
  }
}
# Released cells are neither resized, moved nor removed, because the ECO's sign-off holds every released
# cell in its place. The repair buffers the open nets and sizes the new cells.
foreach name [dict keys $open_cells] {
  if {$name ni [dict get $changes added]} {
    dict unset open_cells $name
  }
}
set held_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $open_cells [$inst getName]]} {
    lappend held_cells [list $inst [$inst isDoNotTouch]]
    $inst setDoNotTouch 1
  }
}
set held_nets {}
foreach net [$block getNets] {
  if {![$net isSpecial] && ![dict exists $open_nets [$net getName]]} {
    lappend held_nets [list $net [$net isDoNotTouch]]
    $net setDoNotTouch 1
  }
}
puts "eco repair: [dict size $open_cells] cells and [dict size $open_nets] nets open to repair"

# The new and resized cells are placed and their nets routed again after each repair, as in the flow's
# own stage, because the estimate has no routes for new nets until then.
proc place_and_route {before} {
  global_route -start_incremental
  place_changed $before
  global_route -end_incremental
  estimate_parasitics -global_routing
}

# the hold cells are free for hold repair alone
# An endpoint that this stage took under the margin opens its own net too. In eco-05 the window register
# behind the fill address ports was left at 10.3 ps on the estimate, with its net held.
proc repair_hold {before} {
  foreach net [hold_miss_nets] {
    $net setDoNotTouch 0
  }
  unset_dont_use $::env(HOLD_CELLS)
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
  set_dont_use $::env(HOLD_CELLS)
  place_and_route $before
}

# Slew repair after hold repair put load buffers on setup paths of the real patch (60 ps each on one
# clock gate enable), so setup is repaired again after it, and hold once more last.
foreach round {1 2} {
  repair_design -slew_margin $::env(SLEW_MARGIN) -verbose
  place_and_route $before
  repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -verbose
  place_and_route $before
  repair_hold $before
}

# useful skew
# A flip-flop that still misses setup, and whose own paths and hold have room, takes its clock through one
# more buffer of its leaf's master, placed among the flip-flops that it drives. The fill unit's state
# registers capture the cleared bit behind the west edge's input delay, and were clocked 47 ps before the
# mean arrival that the input delay counts from, while the paths that they launch kept more than 200 ps.
# Sign-off holds a register on a port path within 5% of the period of the mean arrival, so a flip-flop
# takes the buffer only while its arrival, with the delay of the leaf's own buffer added, stays
# ECO_SKEW_MARGIN inside that. In eco-04 a second round clocked a cleared-set register 63.3 ps late.
proc clock_arrival {pin} {
  return [get_property $pin arrival_max_rise]
}

proc delay_clocks {round} {
  set block [ord::get_db_block]
  set register_clocks [all_registers -clock_pins]
  set sum 0.0
  foreach pin $register_clocks {
    set sum [expr {$sum + [clock_arrival $pin]}]
  }
  set latest [expr {$sum / [llength $register_clocks] + 0.05 * [get_property [get_clocks clk] period] - $::env(ECO_SKEW_MARGIN)}]
  set late [dict create]
  foreach path_end [find_timing_paths -path_delay max -corner slow -slack_max $::env(SETUP_SLACK_MARGIN) -group_path_count 1000 -endpoint_path_count 1] {
    set iterm [sta::sta_to_db_pin [get_property $path_end endpoint]]
    if {$iterm eq "NULL" || [[$iterm getMTerm] getName] ne "D"} {
      continue
    }
    set clock_pin [[$iterm getInst] findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
      continue
    }
    set sta_clock_pin [sta::db_to_sta_pin $clock_pin]
    set launched [find_timing_paths -path_delay max -corner slow -from $sta_clock_pin -group_path_count 1]
    if {[llength $launched] && [get_property [lindex $launched 0] slack] < $::env(SETUP_SLACK_MARGIN) + 60} {
      continue
    }
    set held [find_timing_paths -path_delay min -corner fast -to [get_property $path_end endpoint] -group_path_count 1]
    if {[llength $held] && [get_property [lindex $held 0] slack] < $::env(HOLD_SLACK_MARGIN) + 10} {
      continue
    }
    dict lappend late [[$clock_pin getNet] getName] $clock_pin
  }
  set count 0
  dict for {net_name clock_pins} $late {
    set net [$block findNet $net_name]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      continue
    }
    set added [expr {[clock_arrival [sta::db_to_sta_pin [$driver findITerm Y]]] - [clock_arrival [sta::db_to_sta_pin [$driver findITerm A]]]}]
    set early {}
    foreach iterm $clock_pins {
      if {[clock_arrival [sta::db_to_sta_pin $iterm]] + $added <= $latest} {
        lappend early $iterm
      }
    }
    set clock_pins $early
    if {[llength $clock_pins] == 0} {
      continue
    }
    set sum_x 0
    set sum_y 0
    set pins {}
    foreach iterm $clock_pins {
      lassign [[$iterm getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
      lappend pins [sta::db_to_sta_pin $iterm]
    }
    set units [$block getDbUnitsPerMicron]
    set location [list [expr {double($sum_x) / [llength $pins] / $units}] [expr {double($sum_y) / [llength $pins] / $units}]]
    # the repair's hold on released cells and nets is lifted for the insertion alone
    set flops {}
    foreach iterm $clock_pins {
      lappend flops [list [$iterm getInst] [[$iterm getInst] isDoNotTouch]]
      [$iterm getInst] setDoNotTouch 0
    }
    set net_held [$net isDoNotTouch]
    $net setDoNotTouch 0
    set buffer [insert_buffer -buffer_cell [get_lib_cells [[$driver getMaster] getName]] -load_pins $pins -location $location \
      -buffer_name clkskew_eco_${round}_ -net_name clknet_skew_eco_${round}_]
    $net setDoNotTouch $net_held
    # The later clock eats into hold on the scan input, so that net is opened for hold cells. Its flag
    # goes back with the other held nets at the end.
    foreach entry $flops {
      lassign $entry flop flag
      $flop setDoNotTouch $flag
      set scan_net [[$flop findITerm SI] getNet]
      if {$scan_net ne "NULL"} {
        $scan_net setDoNotTouch 0
      }
    }
    set inst [$block findInst [get_full_name $buffer]]
    [[$inst findITerm Y] getNet] setSigType CLOCK
    $inst setDoNotTouch 1
    puts "eco repair: [llength $pins] flip-flops of $net_name clocked through [$inst getName]"
    incr count
  }
  return $count
}

set skew_buffers 0
for {set round 0} {$round < 3} {incr round} {
  set added [delay_clocks $round]
  if {$added == 0} {
    break
  }
  incr skew_buffers $added
  place_and_route $before
  repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -verbose
  place_and_route $before
}
puts "eco repair: $skew_buffers clock buffers added for useful skew"
if {$skew_buffers > 0} {
  repair_hold $before
}

# Released cells on the paths that still miss take their SLVT twin, which has the same outline, in place.
# The new logic reads the cleared bit of a beat's set through a 64-way select behind the west edge's 500 ps
# input delay, and released cells after it carry the rest of the path.
set swapped 0
for {set round 0} {$round < 4} {incr round} {
  set slow_paths [find_timing_paths -path_delay max -slack_max $::env(SETUP_SLACK_MARGIN) -group_path_count 100000 -endpoint_path_count 1]
  set swapped_now 0
  foreach path_end $slow_paths {
    foreach point [get_property $path_end points] {
      set iterm [sta::sta_to_db_pin [get_property $point pin]]
      if {$iterm eq "NULL"} {
        continue
      }
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      if {![dict exists $before [$inst getName]] || ![string match *_ASAP7_75t_L $master_name]} {
        continue
      }
      set twin [[ord::get_db] findMaster [string range $master_name 0 end-1]SL]
      if {$twin ne "NULL" && [$twin getWidth] == [[$inst getMaster] getWidth]} {
        set held [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        $inst swapMaster $twin
        $inst setDoNotTouch $held
        incr swapped_now
      }
    }
  }
  incr swapped $swapped_now
  if {$swapped_now == 0} {
    break
  }
  estimate_parasitics -global_routing
}
puts "eco repair: $swapped cells on slow paths swapped to SLVT in place"
if {$swapped > 0} {
  repair_hold $before
}
foreach entry $held_cells {
  lassign $entry inst flag
  $inst setDoNotTouch $flag
}
foreach entry $held_nets {
  lassign $entry net flag
  $net setDoNotTouch $flag
}

set changes [layout_changes $::env(ECO_SNAPSHOT)]
set stream [open $::env(ECO_REPORT) w]
set line [change_summary repair $changes]
puts $line
puts $stream $line
close $stream
write_db $::env(LAYOUT_OUT)
