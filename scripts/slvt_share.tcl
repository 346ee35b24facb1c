# share of SLVT instances among the standard cells of a saved stage
read_db $::env(LAYOUT_DB)
set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts "slvt share: no block in $::env(LAYOUT_DB)"
  exit 1
}

# Fill, decap and tap cells are left out of both counts, because they carry no logic and the
# fill step picks their threshold voltage freely.
set physical_masters [concat $::env(FILL_CELLS) $::env(TAP_CELL)]
set counts {slvt 0 lvt 0 physical 0 physical_slvt 0}
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set name [$master getName]
  if {[string match *_SL $name]} {
    set flavour slvt
  } elseif {[string match *_L $name]} {
    set flavour lvt
  } else {
    lappend unknown $name
    continue
  }
  if {$name in $physical_masters} {
    dict incr counts physical
    if {$flavour eq "slvt"} {
      dict incr counts physical_slvt
    }
  } else {
    dict incr counts $flavour
  }
}
if {[llength $unknown] > 0} {
  puts "slvt share: [llength $unknown] instances of masters with no known threshold suffix, first [lindex $unknown 0]"
  exit 1
}

set cells [expr {[dict get $counts slvt] + [dict get $counts lvt]}]
if {$cells == 0} {
  puts "slvt share: no standard cells in $::env(LAYOUT_DB)"
  exit 1
}
set share [expr {100.0 * [dict get $counts slvt] / $cells}]
set all_share [expr {100.0 * ([dict get $counts slvt] + [dict get $counts physical_slvt]) / ($cells + [dict get $counts physical])}]
set verdict [expr {$share <= $::env(LIMIT) ? "PASS" : "FAIL"}]
puts [format "slvt share: %d SLVT of %d cells, %d fill, decap and tap cells left out (%.2f%% with them)" \
  [dict get $counts slvt] $cells [dict get $counts physical] $all_share]
puts [format "slvt share: %s, %.2f%% against at most %.1f%%" $verdict $share $::env(LIMIT)]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
