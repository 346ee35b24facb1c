# cells, taps and macros over the core area of a saved stage
read_db $::env(LAYOUT_DB)
set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts "utilization: no block in $::env(LAYOUT_DB)"
  exit 1
}
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
if {$core_area <= 0} {
  puts "utilization: empty core in $::env(LAYOUT_DB)"
  exit 1
}

# the starting figure: the synthesized cells and macros, judged against the target
if {$::env(STAGE) eq "start"} {
  set stream [open $::env(SYNTH_AREA)]
  set used [string trim [read $stream]]
  close $stream
  if {![string is double -strict $used] || $used <= 0} {
    puts "utilization start: no synthesized area in $::env(SYNTH_AREA)"
    exit 1
  }
  set utilization [expr {100.0 * $used / $core_area}]
  set low [expr {$::env(TARGET) - $::env(BELOW)}]
  set high [expr {$::env(TARGET) + $::env(ABOVE)}]
  set verdict [expr {$utilization >= $low && $utilization <= $high ? "PASS" : "FAIL"}]
  puts [format "utilization start: synthesized cells and macros %.1f um2, core %.1f um2" $used $core_area]
  puts [format "utilization start: %s, %.2f%% against %.1f%% to %.1f%%" $verdict $utilization $low $high]
  exit [expr {$verdict eq "PASS" ? 0 : 1}]
}

# a later stage: cells, taps and macros as placed
# Fill and decap cells are left out, because they only take up space that the router left.
set fill_masters $::env(FILL_CELLS)
set areas {cell 0.0 tap 0.0 macro 0.0}
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {$name in $fill_masters} {
    continue
  }
  if {![$inst isPlaced]} {
    incr unplaced
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    dict set areas macro [expr {[dict get $areas macro] + $area}]
  } elseif {$name eq $::env(TAP_CELL)} {
    dict set areas tap [expr {[dict get $areas tap] + $area}]
  } else {
    dict set areas cell [expr {[dict get $areas cell] + $area}]
  }
}
if {$unplaced > 0} {
  puts "utilization $::env(STAGE): $unplaced instances are not placed in $::env(LAYOUT_DB)"
  exit 1
}
set used [expr {[dict get $areas cell] + [dict get $areas tap] + [dict get $areas macro]}]
puts [format "utilization %s: cells %.1f um2, taps %.1f um2, macros %.1f um2, core %.1f um2, %.2f%%" $::env(STAGE) \
  [dict get $areas cell] [dict get $areas tap] [dict get $areas macro] $core_area [expr {100.0 * $used / $core_area}]]
