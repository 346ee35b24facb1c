# checks after global placement
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set faults {}

# unconstrained endpoints
set report $::env(REPORTS_DIR)/3_unconstrained.rpt
file delete $report
check_setup -verbose -unconstrained_endpoints > $report
if {![file exists $report]} {
  lappend faults "check_setup wrote no report"
} elseif {[file size $report] > 0} {
  set stream [open $report]
  puts [read $stream]
  close $stream
  lappend faults "unconstrained endpoints, listed in $report"
}

# macros: placed and fixed, unrotated, pins on M4 tracks, inside the core, apart
# the database unit is the manufacturing grid, so every position lies on it, and a legal macro
# position is one that puts its M4 pins on the M4 tracks
set m4_tracks {}
foreach y [[$block findTrackGrid [[ord::get_db_tech] findLayer M4]] getGridY] {
  dict set m4_tracks $y 1
}
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macros $inst
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    lappend faults "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$inst getOrient] ni {R0 MY}} {
    lappend faults "macro $name is turned to [$inst getOrient]"
  }
  set off_track 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
      set pin [$iterm getBBox]
      if {![dict exists $m4_tracks [expr {([$pin yMin] + [$pin yMax]) / 2}]]} {
        incr off_track
      }
    }
  }
  if {$off_track > 0} {
    lappend faults "macro $name has $off_track pins off the M4 tracks"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "macro $name reaches out of the core"
  }
}
foreach first $macros {
  foreach second $macros {
    if {[$first getId] >= [$second getId]} {
      continue
    }
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend faults "macros [$first getName] and [$second getName] overlap"
    }
  }
}

# supplies: every supply pin on its net, and each net one connected grid with block pins
foreach {net_name kind} {VDD POWER VSS GROUND} {
  set net [$block findNet $net_name]
  if {$net == "NULL"} {
    lappend faults "no supply net $net_name"
    continue
  }
  if {[llength [$net getBTerms]] == 0} {
    lappend faults "supply net $net_name has no block pin"
  }
  if {[catch {check_power_grid -net $net_name -floorplanning} message]} {
    lappend faults "supply net $net_name: $message"
  }

  # the macro grid lands its via stacks on the M4 supply pins
  foreach inst $macros {
    set box [$inst getBBox]
    set landed 0
    foreach swire [$net getSWires] {
      foreach shape [$swire getWires] {
        if {![$shape isVia]} {
          continue
        }
        set via [$shape getTechVia]
        if {$via == "NULL"} {
          set via [$shape getBlockVia]
        }
        if {[[$via getBottomLayer] getName] eq "M4" && [$shape xMin] >= [$box xMin] && [$shape xMax] <= [$box xMax] \
            && [$shape yMin] >= [$box yMin] && [$shape yMax] <= [$box yMax]} {
          incr landed
        }
      }
    }
    if {$landed == 0} {
      lappend faults "macro [$inst getName] has no via on its $net_name pins"
    }
  }
}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind ne "POWER" && $kind ne "GROUND"} {
      continue
    }
    set net [$iterm getNet]
    set expected [expr {$kind eq "POWER" ? "VDD" : "VSS"}]
    if {$net == "NULL" || [$net getName] ne $expected} {
      lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is not on $expected"
    }
  }
}

foreach fault $faults {
  puts "placement check: $fault"
}
if {[llength $faults] > 0} {
  error "[llength $faults] placement checks failed"
}
puts "placement checks: [llength $macros] macros legal, supplies connected, every endpoint constrained"
