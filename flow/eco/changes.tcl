# cells and nets of the released layout, and what the ECO's steps changed against them

proc is_fill {master} {
  set name [$master getName]
  return [expr {[string match FILLER* $name] || [string match DECAP* $name]}]
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

proc write_snapshot {path} {
  set block [ord::get_db_block]
  set stream [open $path w]
  foreach inst [$block getInsts] {
    if {![is_fill [$inst getMaster]]} {
      puts $stream [list cell [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
  }
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      puts $stream [list net [$net getName] [net_pins $net]]
    }
  }
  close $stream
}

# Cells are added, removed, resized (other master) or moved (other location or orientation). A net is
# changed when it is new, when its pins differ from the release, or when it reaches a changed cell.
proc layout_changes {path} {
  set block [ord::get_db_block]
  set stream [open $path]
  set cells [dict create]
  set nets [dict create]
  while {[gets $stream line] >= 0} {
    if {[lindex $line 0] eq "cell"} {
      dict set cells [lindex $line 1] [lrange $line 2 end]
    } else {
      dict set nets [lindex $line 1] [lindex $line 2]
    }
  }
  close $stream

  set changes [dict create added {} removed {} resized {} moved {} nets {}]
  set present [dict create]
  set changed_cells {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[is_fill $master]} {
      continue
    }
    set name [$inst getName]
    dict set present $name 1
    if {![dict exists $cells $name]} {
      dict lappend changes added $name
      lappend changed_cells $inst
      continue
    }
    lassign [dict get $cells $name] master_name x y orient
    set change 0
    if {$master_name ne [$master getName]} {
      dict lappend changes resized $name
      set change 1
    }
    if {[list $x $y $orient] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
      dict lappend changes moved $name
      set change 1
    }
    if {$change} {
      lappend changed_cells $inst
    }
  }
  foreach name [dict keys $cells] {
    if {![dict exists $present $name]} {
      dict lappend changes removed $name
    }
  }

  set touched [dict create]
  foreach inst $changed_cells {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] 1
      }
    }
  }
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    if {![dict exists $nets $name] || [dict get $nets $name] ne [net_pins $net]} {
      dict set touched $name 1
    }
  }
  dict set changes nets [dict keys $touched]
  return $changes
}

# one line of counts for the stage's report
proc change_summary {stage changes} {
  set kinds [dict create]
  set block [ord::get_db_block]
  foreach name [dict get $changes added] {
    set master [[[$block findInst $name] getMaster] getName]
    if {[string match SDF* $master]} {
      dict incr kinds flip-flops
    } elseif {[string match HB* $master]} {
      dict incr kinds {hold cells}
    } elseif {[string match BUF* $master]} {
      dict incr kinds buffers
    } else {
      dict incr kinds {other cells}
    }
  }
  set parts {}
  dict for {kind count} $kinds {
    lappend parts "$count $kind"
  }
  return [format "%s: %d cells added (%s), %d removed, %d resized, %d moved against the release; %d nets changed" \
    $stage [llength [dict get $changes added]] [join $parts {, }] [llength [dict get $changes removed]] \
    [llength [dict get $changes resized]] [llength [dict get $changes moved]] [llength [dict get $changes nets]]]
}

proc cell_places {} {
  set places [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $places
}

# Every cell that was in place before the step and kept its master or its outline goes back where it was
# and is held there, so that only new and resized cells are placed. The repair moves some cells of its own accord
# (off sagging rails, for one). Each held cell keeps its status afterwards.
proc place_changed {before} {
  set block [ord::get_db_block]
  set held {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || ![$inst isPlaced]} {
      continue
    }
    lassign [dict get $before $name] master x y orient
    set old_master [[ord::get_db] findMaster $master]
    set new_master [$inst getMaster]
    if {$master eq [$new_master getName] || ([$old_master getWidth] == [$new_master getWidth]
        && [$old_master getHeight] == [$new_master getHeight])} {
      $inst setOrient $orient
      $inst setLocation $x $y
      lappend held [list $inst [$inst getPlacementStatus]]
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach entry $held {
    lassign $entry inst status
    $inst setPlacementStatus $status
  }
  check_placement -verbose
}

# routing layers and reserves of the flow's own global routing stage
proc routing_setup {} {
  set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
  set stream [open $::env(FLOW_GRT_HOOK)]
  set adjustments 0
  foreach line [split [read $stream] "\n"] {
    if {[regexp {^set_global_routing_layer_adjustment \S+ [0-9.]+$} $line]} {
      eval $line
      incr adjustments
    }
  }
  close $stream
  if {$adjustments == 0} {
    error "no layer adjustment in $::env(FLOW_GRT_HOOK)"
  }
}

# Clock nets go to the detailed router first and give way last. Incremental global routing takes the
# wires of released nets beside the changes, and in eco-05 the router took the released tree net
# clknet_leaf_2_clk from 157 to 216 um, to 116 ps of slew at clkbuf_leaf_4_clk/A and hold misses of up
# to 6.6 ps behind it.
proc clock_nets {} {
  set names {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "CLOCK"} {
      lappend names [$net getName]
    }
  }
  return $names
}
