# the placed design against the floorplan and scan targets
read_db $::env(LAYOUT_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set faults {}
set results {}

proc um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc box_of {shape} {
  return [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
}

# flow settings, read from the flow's configuration
set settings {}
set stream [open $::env(FLOW_CONFIG)]
foreach line [split [read $stream] "\n"] {
  if {[regexp {^export\s+([A-Z_]+)\s*\??=\s*(.*)$} $line -> name value]} {
    dict set settings $name [string trim $value]
  }
}
close $stream
foreach name {MIN_ROUTING_LAYER MAX_ROUTING_LAYER MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y} {
  if {![dict exists $settings $name]} {
    lappend faults "the flow's configuration sets no $name"
    dict set settings $name 0
  }
}

# routing layers
set min_layer [dict get $settings MIN_ROUTING_LAYER]
set max_layer [dict get $settings MAX_ROUTING_LAYER]
lappend results "signal layers $min_layer to $max_layer"
if {$min_layer ne "M2" || $max_layer ne "M7"} {
  lappend faults "signals route on $min_layer to $max_layer, not M2 to M7"
}

# outline: starting utilization and aspect
set stream [open $::env(SYNTH_AREA)]
set synth_area [string trim [read $stream]]
close $stream
if {![string is double -strict $synth_area] || $synth_area <= 0} {
  lappend faults "no synthesized area in $::env(SYNTH_AREA)"
  set synth_area 1.0
}
set core [$block getCoreArea]
set die [$block getDieArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]
set start_utilization [expr {100.0 * $synth_area / ($core_width * $core_height)}]
set aspect [expr {$core_width / $core_height}]
lappend results [format "core %.3f x %.3f um, aspect %.3f, starting utilization %.2f%%" \
  $core_width $core_height $aspect $start_utilization]
if {abs($start_utilization - 50.0) > 0.5} {
  lappend faults [format "starting utilization %.2f%%, not 50%%" $start_utilization]
}
if {abs($aspect - 1.5) > 0.015} {
  lappend faults [format "core aspect %.3f, not 1.5" $aspect]
}
if {[$die xMin] >= [$core xMin] || [$die yMin] >= [$core yMin] || [$die xMax] <= [$core xMax] || [$die yMax] <= [$core yMax]} {
  lappend faults "the die is not larger than the core on every side"
}
set placed_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set placed_area [expr {$placed_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
lappend results [format "placed utilization %.2f%%" [expr {100.0 * $placed_area / ($core_width * $core_height)}]]

# macros: unrotated, pin edge toward a channel, halo free of rows and cells
set halo_x [expr {round([dict get $settings MACRO_ROWS_HALO_X] * $dbu)}]
set halo_y [expr {round([dict get $settings MACRO_ROWS_HALO_Y] * $dbu)}]
set channel [expr {round(25.0 * $dbu)}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {[llength $macros] != 12} {
  lappend faults "[llength $macros] macros, not 12"
}
foreach inst $macros {
  set name [$inst getName]
  set box [box_of [$inst getBBox]]
  lassign $box x0 y0 x1 y1
  switch [$inst getOrient] {
    R0 {set front [list [expr {$x0 - $channel}] $y0 $x0 $y1]}
    MY {set front [list $x1 $y0 [expr {$x1 + $channel}] $y1]}
    default {
      lappend faults "macro $name is turned to [$inst getOrient]"
      continue
    }
  }
  if {[lindex $front 0] < [$core xMin] || [lindex $front 2] > [$core xMax]} {
    lappend faults "the pin edge of $name faces the core's edge"
  }
  foreach other $macros {
    if {$other ne $inst && [overlaps $front [box_of [$other getBBox]]]} {
      lappend faults "the pin edge of $name faces [$other getName] within 25 um"
    }
  }
  set keep_out [list [expr {$x0 - $halo_x}] [expr {$y0 - $halo_y}] [expr {$x1 + $halo_x}] [expr {$y1 + $halo_y}]]
  foreach row [$block getRows] {
    if {[overlaps $keep_out [box_of [$row getBBox]]]} {
      lappend faults "row [$row getName] enters the halo of $name"
    }
  }
  set intruders 0
  foreach cell [$block getInsts] {
    if {![[$cell getMaster] isBlock] && [$cell isPlaced] && [overlaps $keep_out [box_of [$cell getBBox]]]} {
      incr intruders
    }
  }
  if {$intruders > 0} {
    lappend faults "$intruders cells stand in the halo of $name"
  }
}
lappend results "[llength $macros] macros checked for orientation, channel and halo"

# pins: edge and layer by interface
set die_box [box_of $die]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set kind [$bterm getSigType]
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    lappend faults "port $name has no pin"
    continue
  }
  foreach pin $pins {
    foreach shape [$pin getBoxes] {
      set layer [[$shape getTechLayer] getName]
      if {$kind eq "POWER" || $kind eq "GROUND"} {
        if {$layer ni {M8 M9}} {
          lappend faults "supply pin $name on $layer"
        }
        continue
      }
      lassign [box_of $shape] x0 y0 x1 y1
      lassign $die_box dx0 dy0 dx1 dy1
      if {$y1 == $dy1} {
        set edge north
      } elseif {$y0 == $dy0} {
        set edge south
      } elseif {$x0 == $dx0} {
        set edge west
      } elseif {$x1 == $dx1} {
        set edge east
      } else {
        set edge inside
      }
      switch -glob $name {
        pred_* {set wanted north}
        fill_* {set wanted west}
        ren_* {set wanted east}
        default {set wanted south}
      }
      set layers [expr {$wanted in {north south} ? {M5 M7} : {M4 M6}}]
      if {$edge ne $wanted || $layer ni $layers} {
        lappend faults "port $name on the $edge edge on $layer, not $wanted on [join $layers /]"
        continue
      }
      if {$wanted in {west east}} {
        set beside 0
        foreach inst $macros {
          lassign [box_of [$inst getBBox]] mx0 my0 mx1 my1
          set reach [expr {$wanted eq "west" ? $mx0 - [$core xMin] : [$core xMax] - $mx1}]
          if {$reach <= 5 * $dbu && $y1 >= $my0 - $halo_y && $y0 <= $my1 + $halo_y} {
            set beside 1
          }
        }
        if {$beside && $layer ne "M6"} {
          lappend faults "port $name on $layer beside a macro"
        } elseif {!$beside && $layer ne "M4"} {
          lappend faults "port $name on $layer where no macro stands"
        }
      }
    }
  }
}
lappend results "[llength [$block getBTerms]] ports checked for edge and layer"

# supply wiring on the rails and the M8 and M9 straps only
# via stacks leave small fill patches on the layers that they pass, which are no straps.
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net == "NULL"} {
    lappend faults "no supply net $net_name"
    continue
  }
  set strays {}
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia] || [$shape getWireShapeType] eq "DRCFILL"} {
        continue
      }
      set layer [[$shape getTechLayer] getName]
      if {$layer ni {M1 M2 M8 M9}} {
        dict incr strays $layer
      }
    }
  }
  dict for {layer count} $strays {
    lappend faults "$net_name has $count wires on $layer"
  }
}

# scan chains, traced through buffers from scan_in to scan_out
proc scan_loads {net} {
  set found {}
  set visited {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[lsearch -exact $visited $net] >= 0} {
      continue
    }
    lappend visited $net
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [$bterm getName]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found $inst
      } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] != "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
set chains 0
set lengths {}
set chained 0
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> chain]} {
    continue
  }
  incr chains
  set net [$bterm getNet]
  set length 0
  set end ""
  while {$net != "NULL" && $length <= $scan_flops} {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      lappend faults "chain $chain reaches [llength $loads] scan inputs or outputs after $length flops"
      break
    }
    set next [lindex $loads 0]
    if {[string match scan_out* $next]} {
      set end $next
      break
    }
    incr length
    set net [[$next findITerm QN] getNet]
  }
  if {$end ne "scan_out\[$chain\]"} {
    lappend faults "chain $chain does not end at scan_out\[$chain\]"
  }
  lappend lengths $length
  incr chained $length
}
if {$chains != 16} {
  lappend faults "$chains scan chains, not 16"
}
if {$chained != $scan_flops} {
  lappend faults "chains hold $chained of $scan_flops scan flops"
}
if {[llength $lengths] > 0} {
  set shortest [tcl::mathfunc::min {*}$lengths]
  set longest [tcl::mathfunc::max {*}$lengths]
  lappend results "$chains scan chains of $shortest to $longest flops, $chained of $scan_flops scan flops"
  if {$longest - $shortest > 1} {
    lappend faults "chain lengths run from $shortest to $longest"
  }
}

foreach line $results {
  puts "targets: $line"
}
foreach fault $faults {
  puts "targets: FAIL $fault"
}
if {[llength $faults] > 0} {
  error "[llength $faults] floorplan or scan targets missed"
}
puts "targets: all met"
