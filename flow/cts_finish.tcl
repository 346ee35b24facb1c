# macros onto the register tree
# Each macro gets a clock buffer of its own beside its clock pin, of the size of the leaf buffers, because a
# macro clock pin loads as much as 60 flip-flops. The buffer is fed from a net of the ungated tree, and of the
# nearest nets the one that brings the macro closest to its aim is kept.
# The aim is 20 ps ahead of the mean arrival of the flip-flops for the data and immediate macros and 50 ps
# for the tag macros. The predictor inputs reach the macro addresses with no minimum delay against a 50 ps
# hold, and each ps of hold delay there costs two to three at the slow corner, so an earlier macro clock
# saves delay cells on those paths and gains setup on the macro outputs. The port registers must stay
# within 5% of the period (62.5 ps) of the mean in sign-off.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_net [[$block findBTerm clk] getNet]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# a net of the tree that reaches the clock port through buffers alone
proc ungated {net clock_net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq $clock_net} {
      return 1
    }
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
    if {$net eq "NULL"} {
      return 0
    }
  }
  return 0
}

# rising clk at a pin in the slow corner, midway between early and late
proc clock_arrival {pin} {
  with_output_to_variable text {report_arrival -scene slow -digits 3 $pin}
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no clk arrival at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2.0}]
}

# mean rising arrival of the core flip-flops, and the leaf buffer that most of them hang on
proc register_mean {block} {
  set sum 0.0
  set flops 0
  set leaf_masters {}
  foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
      set clock [$inst findITerm CLK]
      set pin [get_pins "[$inst getName]/CLK"]
      if {[llength [get_property $pin clocks]] == 1 && [get_name [get_property $pin clocks]] eq "clk"} {
        set sum [expr {$sum + [clock_arrival $pin]}]
        incr flops
        set driver [net_driver [$clock getNet]]
        if {$driver ne "NULL"} {
          dict incr leaf_masters [[[$driver getInst] getMaster] getName]
        }
      }
    }
  }
  return [list [expr {$sum / $flops}] [lindex [lsort -integer -stride 2 -index 1 -decreasing $leaf_masters] 0]]
}

# nets of the ungated tree early enough for a buffer and a wire to follow
proc tree_nets {block clock_net earliest latest} {
  set tree {}
  foreach net [$block getNets] {
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]] || ![ungated $net $clock_net]} {
      continue
    }
    if {[string match clkbuf_macro_* [[$driver getInst] getName]]} {
      continue
    }
    set time [clock_arrival [get_pins "[[$driver getInst] getName]/Y"]]
    if {$time > $earliest - 100.0 && $time < $latest - 5.0} {
      lassign [[$driver getInst] getLocation] x y
      lappend tree [list $net $x $y]
    }
  }
  if {[llength $tree] == 0} {
    error "clock tree: no ungated net arrives between 5 and 100 ps ahead of the macros' aims"
  }
  return $tree
}

# of the twelve tree nets nearest a macro's clock pin, the one that brings the pin closest to the aim
proc feed_macro {name buffer tree aim} {
  set pin [[[ord::get_db_block] findInst $name] findITerm clk]
  lassign [$pin getAvgXY] found x y
  set nearest {}
  foreach entry $tree {
    lassign $entry net net_x net_y
    lappend nearest [list $net [expr {abs($net_x - $x) + abs($net_y - $y)}]]
  }
  set best {}
  set best_offset 1e9
  foreach entry [lrange [lsort -integer -index 1 $nearest] 0 11] {
    lassign $entry net distance
    [$buffer findITerm A] connect $net
    estimate_parasitics -placement
    set offset [expr {[clock_arrival [get_pins "$name/clk"]] - $aim}]
    if {abs($offset) < abs($best_offset)} {
      set best $net
      set best_offset $offset
      set best_distance $distance
    }
    [$buffer findITerm A] disconnect
  }
  [$buffer findITerm A] connect $best
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  puts [format "clock tree: %s from %s, driver %.1f um away, %+.1f ps from the aim" $name [$best getName] \
    [expr {double($best_distance) / $dbu}] $best_offset]
}

# The tag macros are aimed earlier than the others. Their address inputs reach them through less logic
# than the data macros' and missed hold at the fast corner, where the macro clocks, which run through
# more wire than the registers' clocks, arrive later against the mean. The delay cell that hold repair
# then put on the shared predictor input cost the data macros' setup about 95 ps at the slow corner.
# The tag outputs gain the time, and the data outputs have hundreds of ps to spare.
proc macro_aim {name mean} {
  if {[string match u_tag* $name]} {
    return [expr {$mean - 50.0}]
  }
  return [expr {$mean - 20.0}]
}

lassign [register_mean $block] mean leaf_master
set tree [tree_nets $block $clock_net [macro_aim u_tag $mean] [macro_aim u_data $mean]]
puts [format "clock tree: flip-flops at %.1f ps (mean, slow), macros aimed at %.1f and %.1f ps, %d ungated nets to feed them, buffers %s" \
  $mean [macro_aim u_tag $mean] [macro_aim u_data $mean] [llength $tree] $leaf_master]

set halo [expr {round($::env(FLOW_MACRO_HALO) * $dbu)}]
set master [[ord::get_db] findMaster $leaf_master]
set stream [open $::env(RESULTS_DIR)/4_macro_clocks.txt]
set macros [split [string trim [read $stream]] "\n"]
close $stream
set index 0
foreach name $macros {
  set inst [$block findInst $name]
  set pin [$inst findITerm clk]
  lassign [$pin getAvgXY] found x y

  set buffer [odb::dbInst_create $block $master "clkbuf_macro_$index"]
  set output [odb::dbNet_create $block "clknet_macro_$index"]
  $output setSigType CLOCK
  [$buffer findITerm Y] connect $output
  $pin connect $output

  # outside the halo, on the side of the pin
  set box [$inst getBBox]
  if {$x < ([$box xMin] + [$box xMax]) / 2} {
    set buffer_x [expr {[$box xMin] - $halo - [$master getWidth]}]
  } else {
    set buffer_x [expr {[$box xMax] + $halo}]
  }
  $buffer setLocation $buffer_x $y
  $buffer setPlacementStatus PLACED

  feed_macro $name $buffer $tree [macro_aim $name $mean]
  incr index
}
global_connect
detailed_placement
set_dont_touch [get_cells clkbuf_macro_*]

# constraints again, with the port budgets counted from the built tree
set ::clock_tree_built 1
read_sdc $::env(FLOW_FUNC_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair keeps the stage's setup margin in hand, and 10 ps more for the moves of the last legalisation,
# so that global routing starts with room to lose.
set ::env(SETUP_SLACK_MARGIN) 70

# Setup repair resizes flip-flops and moves cells, which shifted the mean register arrival by 25 ps while
# the macros stayed where they were hung. The macros are aimed again after it, and only then is hold
# repaired, so that no delay cell is put in for a macro clock that is about to move.
repair_timing_helper -setup
detailed_placement
estimate_parasitics -placement

lassign [register_mean $block] mean leaf_master
set tree [tree_nets $block $clock_net [macro_aim u_tag $mean] [macro_aim u_data $mean]]
puts [format "clock tree: after setup repair, flip-flops at %.1f ps (mean, slow)" $mean]
unset_dont_touch [get_cells clkbuf_macro_*]
set index 0
foreach name $macros {
  set buffer [$block findInst "clkbuf_macro_$index"]
  [$buffer findITerm A] disconnect
  feed_macro $name $buffer $tree [macro_aim $name $mean]
  incr index
}
set_dont_touch [get_cells clkbuf_macro_*]
estimate_parasitics -placement

# setup repair, then hold repair with the delay cells freed
# A hold cell may drive only the load at which its slew meets the limit, so slews are repaired once more
# with the delay cells barred again, and hold after that.
repair_timing_helper -setup
unset_dont_use $::env(HOLD_CELLS)
repair_timing_helper -hold
set_dont_use $::env(HOLD_CELLS)
repair_design_helper
unset_dont_use $::env(HOLD_CELLS)
repair_timing_helper -hold
set_dont_use $::env(HOLD_CELLS)
detailed_placement
check_placement -verbose
estimate_parasitics -placement
