# functional patch on the released routed layout
source [file dirname [info script]]/changes.tcl
foreach liberty $::env(LIBERTY_SLOW) {
  read_liberty $liberty
}
read_db $::env(LAYOUT_DB)
set block [ord::get_db_block]
set db [ord::get_db]
write_snapshot $::env(ECO_SNAPSHOT)
routing_setup
remove_fillers
global_route -start_incremental

# patch
set stream [open $::env(PATCH_LIST)]
set patch [split [string trim [read $stream]] "\n"]
close $stream
set problems {}

# Synthesis names such as u_fill/cleared_sets[3] are kept in the layout with the slash and brackets
# escaped, as every released instance is, so that they are not read as hierarchy.
proc odb_name {name} {
  if {[string first "\\" $name] >= 0} {
    return $name
  }
  return [string map {/ \\/ [ \\[ ] \\]} $name]
}

proc net_drivers {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr count
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      incr count
    }
  }
  return $count
}

proc net_loads {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      incr count
    }
  }
  return $count
}

# names of the patch
set new_nets {}
set removed {}
set additions {}
set flops {}
set reconnects {}
foreach line $patch {
  switch -- [lindex $line 0] {
    net {lappend new_nets [odb_name [lindex $line 1]]}
    remove {lappend removed [odb_name [lindex $line 1]]}
    add {lappend additions [lrange $line 1 end]}
    flop {lappend flops [lrange $line 1 end]}
    reconnect {lappend reconnects [lrange $line 1 end]}
    default {error "eco: unknown patch line $line"}
  }
}

# Port nets keep the port's plain name, while nets inside the flattened levels are escaped.
proc resolve_net {name} {
  upvar new_nets new_nets
  set plain $name
  set name [odb_name $name]
  if {[[ord::get_db_block] findNet $name] ne "NULL" || $name in $new_nets} {
    return $name
  }
  if {[[ord::get_db_block] findBTerm $plain] ne "NULL" && [[ord::get_db_block] findNet $plain] ne "NULL"} {
    return $plain
  }
  uplevel [list lappend problems "net $name does not exist and is not among the patch's nets"]
  return ""
}

proc new_inst_name {name} {
  upvar new_names new_names
  set name [odb_name $name]
  if {[[ord::get_db_block] findInst $name] ne "NULL"} {
    uplevel [list lappend problems "instance $name exists already"]
  } elseif {[dict exists $new_names $name]} {
    uplevel [list lappend problems "instance $name is added twice"]
  }
  dict set new_names $name 1
  return $name
}

foreach name $new_nets {
  if {[$block findNet $name] ne "NULL"} {
    lappend problems "net $name exists already"
  }
}
if {[llength [lsort -unique $new_nets]] != [llength $new_nets]} {
  lappend problems "a net is listed twice"
}
set found {}
foreach name $removed {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    lappend problems "instance $name to remove does not exist"
  } else {
    lappend found [$inst getName]
  }
}
set removed $found
if {[llength [lsort -unique $removed]] != [llength $removed]} {
  lappend problems "an instance is removed twice"
}

set new_names [dict create]
set cells {}
foreach entry $additions {
  lassign $entry name master_name connections
  set name [new_inst_name $name]
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    lappend problems "$name: no master $master_name"
    continue
  }
  if {[$master isSequential] || [$master isBlock]} {
    lappend problems "$name: $master_name is not a combinational or tie cell"
  }
  set pins {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      lappend pins [$mterm getName]
    }
  }
  set resolved {}
  dict for {pin net} $connections {
    if {$pin ni $pins} {
      lappend problems "$name: $master_name has no signal pin $pin"
    }
    dict set resolved $pin [resolve_net $net]
  }
  foreach pin $pins {
    if {![dict exists $connections $pin]} {
      lappend problems "$name: pin $pin of $master_name is not given"
    }
  }
  lappend cells [list $name $master $resolved]
}

set new_flops {}
foreach entry $flops {
  lassign $entry name master_name data output clock
  set name [new_inst_name $name]
  if {![regexp {^DFFHQN(x[0-9]+)(_ASAP7_75t_[A-Z]+)$} $master_name -> size suffix]} {
    lappend problems "$name: $master_name is not a plain DFFHQN flip-flop"
    continue
  }
  set scan_master [$db findMaster SDFH${size}${suffix}]
  if {$scan_master eq "NULL"} {
    lappend problems "$name: $master_name has no scan twin"
    continue
  }
  if {$clock ne "clk"} {
    set gate [$block findInst [odb_name $clock]]
    if {$gate eq "NULL" || ![string match ICG* [[$gate getMaster] getName]]} {
      lappend problems "$name: clock $clock is neither clk nor a clock gate"
      continue
    }
    set clock [$gate getName]
    if {$clock in $removed} {
      lappend problems "$name: clock gate $clock is removed"
    }
  }
  lappend new_flops [list $name $scan_master [resolve_net $data] [resolve_net $output] $clock]
}

set moves {}
foreach entry $reconnects {
  lassign $entry inst_name pin net
  set inst [$block findInst [odb_name $inst_name]]
  if {$inst eq "NULL"} {
    lappend problems "reconnect: instance $inst_name does not exist"
    continue
  }
  if {[$inst getName] in $removed} {
    lappend problems "reconnect: instance $inst_name is removed"
    continue
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    lappend problems "reconnect: $inst_name has no pin $pin"
    continue
  }
  lappend moves [list $iterm [resolve_net $net]]
}

if {[llength $problems]} {
  foreach problem $problems {
    puts "eco: $problem"
  }
  error "eco: the patch does not match the released layout ([llength $problems] problems)"
}

# released scan chains
set stream [open $::env(SCAN_RECORD)]
set chains {}
while {[gets $stream line] >= 0} {
  if {[lindex $line 0] ne "chain"} {
    continue
  }
  set words [split $line " "]
  set order [lrange $words 4 end-1]
  if {[llength $order] != [lindex $words 2]} {
    error "eco: chain [lindex $words 1] of $::env(SCAN_RECORD) lists [llength $order] flip-flops, not [lindex $words 2]"
  }
  lappend chains $order
}
close $stream
set chain_of [dict create]
set index 0
foreach order $chains {
  foreach name $order {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || ![string match SDF* [[$inst getMaster] getName]]} {
      error "eco: $name of chain $index is no scan flip-flop of the layout"
    }
    dict set chain_of $name $index
  }
  incr index
}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]] && ![dict exists $chain_of [$inst getName]]} {
    error "eco: [$inst getName] is on no chain of $::env(SCAN_RECORD)"
  }
}

proc is_link_cell {inst} {
  return [regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]
}

proc is_inverter {inst} {
  return [regexp {^(INV|CKINV)} [[$inst getMaster] getName]]
}

# pins from a flip-flop's output to the next stop of its chain, through buffers and inverters
proc link_path {net target depth} {
  foreach bterm [$net getBTerms] {
    if {$bterm eq $target} {
      return [list $bterm]
    }
  }
  if {$depth > 16} {
    return {}
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {$iterm eq $target} {
      return [list $iterm]
    }
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] ne "A" || ![is_link_cell $inst]} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if {$output ne "NULL"} {
      set rest [link_path $output $target [expr {$depth + 1}]]
      if {[llength $rest]} {
        return [list $iterm {*}$rest]
      }
    }
  }
  return {}
}

# The part of a scan link that serves the link alone starts where no other load shares the way to the
# next stop. Repair put shared inverters and buffers behind some flip-flops' outputs, so this need not be
# the output itself. Returned: the part's first pin, the net that feeds it, and the inversions before it.
proc link_split {net target} {
  set path [link_path $net $target 0]
  if {![llength $path]} {
    error "eco: no scan link from [$net getName] to the next stop of its chain"
  }
  set at [expr {[llength $path] - 1}]
  while {$at > 0 && [net_loads [[lindex $path $at] getNet]] == 1} {
    incr at -1
  }
  set inversions 0
  foreach pin [lrange $path 0 [expr {$at - 1}]] {
    incr inversions [is_inverter [$pin getInst]]
  }
  set start [lindex $path $at]
  return [list $start [$start getNet] $inversions]
}

proc scan_target {chain order position} {
  set block [ord::get_db_block]
  if {$position < [llength $order]} {
    return [[$block findInst [lindex $order $position]] findITerm SI]
  }
  return [$block findBTerm "scan_out\[$chain\]"]
}

proc move_pin {pin net} {
  $pin disconnect
  $pin connect $net
}

# removed registers cut out of their chains
# The link's own part behind the removed flip-flop is moved onto the net that fed its scan input, so that
# the predecessor drives the successor through both links' hold cells. Where the patch removes hold cells
# of the link in front, which serve the removed flop alone, the net ahead of the first of them is taken.
foreach name $removed {
  if {![dict exists $chain_of $name]} {
    continue
  }
  set chain [dict get $chain_of $name]
  set order [lindex $chains $chain]
  set position [lsearch -exact $order $name]
  set inst [$block findInst $name]
  lassign [link_split [[$inst findITerm QN] getNet] [scan_target $chain $order [expr {$position + 1}]]] start shared inversions
  if {$inversions % 2} {
    error "eco: the scan link behind $name inverts before its own part, so cutting it would invert the chain"
  }
  if {$position == 0} {
    set source [[$block findBTerm "scan_in\[$chain\]"] getNet]
  } else {
    set source [[[$block findInst [lindex $order [expr {$position - 1}]]] findITerm QN] getNet]
  }
  set feed_path [link_path $source [$inst findITerm SI] 0]
  if {![llength $feed_path]} {
    error "eco: no scan link into $name from the stop before it"
  }
  foreach pin $feed_path {
    if {[[$pin getInst] getName] in $removed} {
      set feed [$pin getNet]
      break
    }
  }
  move_pin $start $feed
  lset chains $chain [lreplace $order $position $position]
  dict unset chain_of $name
  puts "eco: $name cut out of chain $chain"
}

# nets that lose a pin must keep a driver for their loads
set emptied {}
foreach name $removed {
  set inst [$block findInst $name]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend emptied [$net getName]
    }
  }
  odb::dbInst_destroy $inst
}

foreach name $new_nets {
  odb::dbNet_create $block $name
}
set checked $new_nets

foreach move $moves {
  lassign $move iterm net_name
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    lappend emptied [$old getName]
    $iterm disconnect
  }
  $iterm connect [$block findNet $net_name]
  lappend checked $net_name
}

foreach cell $cells {
  lassign $cell name master connections
  set inst [odb::dbInst_create $block $master $name]
  dict for {pin net_name} $connections {
    [$inst findITerm $pin] connect [$block findNet $net_name]
    lappend checked $net_name
  }
}

# new registers as scan flip-flops
foreach flop $new_flops {
  lassign $flop name master data output clock
  set inst [odb::dbInst_create $block $master $name]
  [$inst findITerm D] connect [$block findNet $data]
  [$inst findITerm QN] connect [$block findNet $output]
  lappend checked $data $output
}

proc report_net {net_name drivers loads} {
  upvar problems problems
  if {$drivers > 1} {
    lappend problems "net $net_name has $drivers drivers"
  } elseif {$drivers == 0 && $loads > 0} {
    lappend problems "net $net_name has $loads loads and no driver"
  }
}

foreach net_name [lsort -unique $checked] {
  set drivers [net_drivers [$block findNet $net_name]]
  if {$drivers != 1} {
    lappend problems "net $net_name has $drivers drivers, not one"
  }
}
set dead 0
foreach net_name [lsort -unique $emptied] {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    continue
  }
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    continue
  }
  set drivers [net_drivers $net]
  set loads [net_loads $net]
  report_net $net_name $drivers $loads
  if {$loads == 0} {
    puts "eco: net $net_name drives nothing after the patch"
    incr dead
  }
}
if {[llength $problems]} {
  foreach problem [lsort -unique $problems] {
    puts "eco: $problem"
  }
  error "eco: the patched netlist is not well driven ([llength [lsort -unique $problems]] problems)"
}

# new cells at the mean of their nets
# Each net counts once, at the mean of its other pins, so that a wide decode net does not outweigh the
# cell's other inputs. Clock and scan pins are left out, since they are joined by location afterwards.
# Cells joined only to other new cells are placed in later passes, once those have a location.
proc pin_position {iterm} {
  set inst [$iterm getInst]
  if {![$inst isPlaced]} {
    return {}
  }
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [$inst getLocation] x y
  }
  return [list $x $y]
}

set net_weight [dict create]
proc place_at_pins {inst} {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [[$iterm getMTerm] getName] in {CLK SE SI}} {
      continue
    }
    set positions {}
    foreach other [lrange [$net getITerms] 0 63] {
      if {[$other getInst] ne $inst} {
        lappend positions {*}[pin_position $other]
      }
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend positions [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    if {[llength $positions] == 0} {
      continue
    }
    set net_x 0.0
    set net_y 0.0
    foreach {x y} $positions {
      set net_x [expr {$net_x + $x}]
      set net_y [expr {$net_y + $y}]
    }
    set points [expr {[llength $positions] / 2}]
    set weight [expr {[dict exists $::net_weight [$net getName]] ? [dict get $::net_weight [$net getName]] : 1.0}]
    set sum_x [expr {$sum_x + $weight * $net_x / $points}]
    set sum_y [expr {$sum_y + $weight * $net_y / $points}]
    set count [expr {$count + $weight}]
  }
  if {$count == 0} {
    return 0
  }
  $inst setLocation [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]
  $inst setPlacementStatus PLACED
  return 1
}

set unplaced {}
foreach name [dict keys $new_names] {
  lappend unplaced [$block findInst $name]
}
while {[llength $unplaced]} {
  set waiting {}
  foreach inst $unplaced {
    if {![place_at_pins $inst]} {
      lappend waiting $inst
    }
  }
  if {[llength $waiting] == [llength $unplaced]} {
    error "eco: [llength $waiting] new cells reach no placed cell, among them [[lindex $waiting 0] getName]"
  }
  set unplaced $waiting
}

# A single pass leaves each cell where its neighbours' first guesses were. In eco-02e that spread one
# path of 25 new cells over more than 700 um, and the cleared-set register sat 100 um from the fill unit
# that reads it. Repeated passes let the new cells settle between the released pins that they join,
# as a quadratic placement of the new cells alone would.
set new_insts {}
foreach name [dict keys $new_names] {
  lappend new_insts [$block findInst $name]
}
proc settle {insts passes} {
  for {set pass 0} {$pass < $passes} {incr pass} {
    set moved 0.0
    foreach inst $insts {
      lassign [$inst getLocation] x y
      place_at_pins $inst
      lassign [$inst getLocation] new_x new_y
      set moved [expr {$moved + abs($new_x - $x) + abs($new_y - $y)}]
    }
  }
  return [expr {$moved / max(1, [llength $insts]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}
set moved [settle $new_insts $::env(ECO_PLACE_PASSES)]
puts [format "eco: new cells placed in %d passes, the last moved them %.2f um on average" $::env(ECO_PLACE_PASSES) $moved]

# Nets on paths that miss setup on the placement estimate then count more, in proportion to how far
# their path misses, and the cells settle again. Without it the cleared-set register of the invalidation
# ECO settled beside the lookup unit's invalidation decode, which it shares, 90 um from the fill unit,
# and its select's path to the fill unit's state missed by 85 ps once routed.
read_sdc $::env(STAGE_SDC)
source $::env(LAYER_RC)
set_propagated_clock [all_clocks]
for {set round 1} {$round <= 2} {incr round} {
  estimate_parasitics -placement
  set slow_paths [find_timing_paths -path_delay max -slack_max $::env(SETUP_SLACK_MARGIN) -group_path_count 5000 -endpoint_path_count 1 -sort_by_slack]
  if {![llength $slow_paths]} {
    break
  }
  set span [expr {max(1.0, $::env(SETUP_SLACK_MARGIN) - [get_property [lindex $slow_paths 0] slack])}]
  foreach path_end $slow_paths {
    set weight [expr {1.0 + $::env(ECO_PLACE_WEIGHT) * ($::env(SETUP_SLACK_MARGIN) - [get_property $path_end slack]) / $span}]
    foreach point [get_property $path_end points] {
      set iterm [sta::sta_to_db_pin [get_property $point pin]]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        continue
      }
      set name [[$iterm getNet] getName]
      if {![dict exists $net_weight $name] || [dict get $net_weight $name] < $weight} {
        dict set net_weight $name $weight
      }
    }
  }
  set moved [settle $new_insts $::env(ECO_PLACE_PASSES)]
  puts [format "eco: round %d weighs %d nets on %d paths worst %.1f ps, the last pass moved the new cells %.2f um on average" \
    $round [dict size $net_weight] [llength $slow_paths] [get_property [lindex $slow_paths 0] slack] $moved]
}

# clock source of the released flip-flops: clk through buffers alone, or a clock gate's instance
set clock_net [[$block findBTerm clk] getNet]
set source_of [dict create]
proc clock_source {net} {
  upvar source_of source_of clock_net clock_net
  set start [$net getName]
  if {[dict exists $source_of $start]} {
    return [dict get $source_of $start]
  }
  set source ""
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq $clock_net} {
      set source clk
      break
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set source [$driver getName]
      break
    }
    if {![string match BUF* $master]} {
      break
    }
    set net [[$driver findITerm A] getNet]
  }
  dict set source_of $start $source
  return $source
}

set released_flops {}
dict for {name chain} $chain_of {
  set inst [$block findInst $name]
  lassign [$inst getLocation] x y
  lappend released_flops [list $name $x $y $chain [clock_source [[$inst findITerm CLK] getNet]] \
    [[$inst findITerm CLK] getNet] [[$inst findITerm SE] getNet]]
}

# clock and scan enable of the nearest released flip-flop on the same clock
set scan_flops {}
set leaf_groups [dict create]
foreach flop $new_flops {
  lassign $flop name master data output clock
  set inst [$block findInst $name]
  lassign [$inst getLocation] x y
  set nearest {}
  set best 1e18
  set best_any 1e18
  foreach entry $released_flops {
    lassign $entry other other_x other_y chain source clock_leaf enable
    set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
    if {$distance < $best_any} {
      set best_any $distance
      set enable_net $enable
    }
    if {$source eq $clock && $distance < $best} {
      set best $distance
      set nearest $clock_leaf
    }
  }
  if {$nearest eq ""} {
    error "eco: no released flip-flop is clocked from $clock, for $name"
  }
  dict lappend leaf_groups [$nearest getName] $inst
  [$inst findITerm SE] connect $enable_net
  lappend scan_flops [list $name $x $y]
}

# new clock leaves
# The new flip-flops of one leaf hang on a copy of its buffer, fed from the same tree net and placed
# beside it, in groups no larger than the largest released leaf of that buffer. Hung on the leaves
# themselves, the 64 flops of the invalidation ECO overloaded one leaf (16 sinks to 80), and capped at
# the largest leaf they still broke the slew limit by 17 ps, since the nearest flop on the ungated clock
# lay far from them. A copy placed among the new flops left a long wire on the tree net instead, and its
# input read 116 ps of slew on the test patch. The groups are cut across the longer side of the flops'
# box, because groups cut by x alone left one leaf of eco-04 with 88 um of wire and 77 ps of clock slew
# at SS.
set largest [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set sinks 0
  set master ""
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr sinks
    } elseif {[$iterm isOutputSignal]} {
      set master [[[$iterm getInst] getMaster] getName]
    }
  }
  if {![dict exists $largest $master] || [dict get $largest $master] < $sinks} {
    dict set largest $master $sinks
  }
}

set leaves 0
dict for {leaf_name flops_of_leaf} $leaf_groups {
  set leaf [$block findNet $leaf_name]
  set driver ""
  foreach iterm [$leaf getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
    foreach inst $flops_of_leaf {
      [$inst findITerm CLK] connect $leaf
    }
    continue
  }
  set master [$driver getMaster]
  set size [dict get $largest [$master getName]]
  set ordered {}
  set xs {}
  set ys {}
  foreach inst $flops_of_leaf {
    lassign [$inst getLocation] x y
    lappend ordered [list $inst $x $y]
    lappend xs $x
    lappend ys $y
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set ordered [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $ordered]
  set groups [expr {([llength $ordered] + $size - 1) / $size}]
  for {set group 0} {$group < $groups} {incr group} {
    set members [lrange $ordered [expr {$group * [llength $ordered] / $groups}] [expr {($group + 1) * [llength $ordered] / $groups - 1}]]
    set buffer [odb::dbInst_create $block $master "clkbuf_eco_$leaves"]
    set output [odb::dbNet_create $block "clknet_eco_$leaves"]
    $output setSigType CLOCK
    [$buffer findITerm A] connect [[$driver findITerm A] getNet]
    [$buffer findITerm Y] connect $output
    foreach member $members {
      [[lindex $member 0] findITerm CLK] connect $output
    }
    $buffer setLocation {*}[$driver getLocation]
    $buffer setPlacementStatus PLACED
    dict set new_names [$buffer getName] 1
    incr leaves
  }
}
puts "eco: $leaves new clock leaves for [llength $new_flops] flip-flops"

# new flip-flops into the chains
# Every chain must end with the base length or one more, base being the new total over the chain count.
# Each chain therefore takes between the flops that it lacks of the base and one more than that, and the
# new flops go to the chains of their nearest released chain flops, the closest pairs first, as long as
# the flops still to come can fill every chain up to the base.
set total [llength $new_flops]
foreach order $chains {
  incr total [llength $order]
}
set base [expr {$total / [llength $chains]}]
set least [dict create]
set most [dict create]
set outstanding 0
set index 0
foreach order $chains {
  set length [llength $order]
  if {$length > $base + 1} {
    error "eco: chain $index holds $length flip-flops after the cuts, over the new base length $base and one; insertion alone cannot balance the chains"
  }
  dict set least $index [expr {max(0, $base - $length)}]
  dict set most $index [expr {$base + 1 - $length}]
  incr outstanding [dict get $least $index]
  incr index
}
set taken [dict create]
foreach chain [dict keys $least] {
  dict set taken $chain 0
}
set remaining [llength $new_flops]

proc chain_open {chain} {
  upvar least least most most taken taken remaining remaining outstanding outstanding
  set count [dict get $taken $chain]
  return [expr {$count < [dict get $most $chain] && ($count < [dict get $least $chain] || $remaining - 1 >= $outstanding)}]
}

set candidates [dict create]
foreach flop $scan_flops {
  lassign $flop name x y
  set distances {}
  foreach entry $released_flops {
    lassign $entry other other_x other_y chain
    lappend distances [list $other [expr {abs($other_x - $x) + abs($other_y - $y)}] $chain]
  }
  dict set candidates $name [lsort -integer -index 1 $distances]
}
set pointer [dict create]
set behind [dict create]
set waiting [dict keys $candidates]
while {[llength $waiting]} {
  set best ""
  set best_distance 1e18
  foreach name $waiting {
    set list [dict get $candidates $name]
    set at [expr {[dict exists $pointer $name] ? [dict get $pointer $name] : 0}]
    while {![chain_open [lindex $list $at 2]]} {
      incr at
    }
    dict set pointer $name $at
    if {[lindex $list $at 1] < $best_distance} {
      set best $name
      set best_distance [lindex $list $at 1]
    }
  }
  lassign [lindex [dict get $candidates $best] [dict get $pointer $best]] anchor distance chain
  dict lappend behind $anchor [list $best $distance]
  if {[dict get $taken $chain] < [dict get $least $chain]} {
    incr outstanding -1
  }
  dict incr taken $chain
  incr remaining -1
  set waiting [lsearch -all -inline -not -exact $waiting $best]
}

# The new flops take their scan input from the net that feeds the anchor link's own part, and the last
# of them drives that part, hold cells included. Where shared inverters lie ahead of that part, both new
# links invert, and the chain's count of inversions stays even.
dict for {anchor entries} $behind {
  set chain [dict get $chain_of $anchor]
  set order [lindex $chains $chain]
  set position [lsearch -exact $order $anchor]
  set anchor_inst [$block findInst $anchor]
  lassign [link_split [[$anchor_inst findITerm QN] getNet] [scan_target $chain $order [expr {$position + 1}]]] start output
  set names {}
  foreach entry [lsort -integer -index 1 $entries] {
    set inst [$block findInst [lindex $entry 0]]
    [$inst findITerm SI] connect $output
    set output [[$inst findITerm QN] getNet]
    lappend names [$inst getName]
  }
  move_pin $start $output
  lset chains $chain [linsert $order [expr {$position + 1}] {*}$names]
}
global_connect

set before [cell_places]
foreach name [dict keys $new_names] {
  dict unset before $name
}
set wanted {}
foreach inst $new_insts {
  lappend wanted [list $inst {*}[$inst getLocation]]
}
place_changed $before
global_route -end_incremental
set shifts {}
foreach entry $wanted {
  lassign $entry inst x y
  lassign [$inst getLocation] new_x new_y
  lappend shifts [expr {double(abs($new_x - $x) + abs($new_y - $y)) / [$block getDbUnitsPerMicron]}]
}
set shifts [lsort -real $shifts]
set legalised [format "%d new cells legalised %.2f um from their place on average, %.2f um at the median, %.2f um at most" \
  [llength $shifts] [expr {[tcl::mathop::+ 0.0 {*}$shifts] / max(1, [llength $shifts])}] \
  [lindex $shifts [expr {[llength $shifts] / 2}]] [lindex $shifts end]]
puts "eco: $legalised"

# chains as connected, against the new order, with an even count of inversions on the links of each
proc trace_chain {chain} {
  set block [ord::get_db_block]
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set order {}
  set link_inversions 0
  while {1} {
    set stops {}
    set pending [list [list $net 0]]
    while {[llength $pending]} {
      set pending [lassign $pending item]
      lassign $item current inversions
      foreach bterm [$current getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
          lappend stops [list [$bterm getName] $inversions]
        }
      }
      foreach iterm [$current getITerms] {
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SI" && [string match SDF* [[$inst getMaster] getName]]} {
          lappend stops [list $inst $inversions]
        } elseif {$pin eq "A" && [is_link_cell $inst]} {
          lappend pending [list [[$inst findITerm Y] getNet] [expr {$inversions + [is_inverter $inst]}]]
        }
      }
    }
    if {[llength $stops] != 1} {
      error "eco: chain $chain reaches [llength $stops] scan stops after [llength $order] flip-flops"
    }
    lassign [lindex $stops 0] stop inversions
    incr link_inversions $inversions
    if {[string match scan_out* $stop]} {
      if {$stop ne "scan_out\[$chain\]"} {
        error "eco: chain $chain ends at $stop"
      }
      if {$link_inversions % 2} {
        error "eco: the links of chain $chain invert an odd number of times"
      }
      return $order
    }
    lappend order [$stop getName]
    set net [[$stop findITerm QN] getNet]
  }
}

set stream [open $::env(ECO_CHAINS) w]
set lengths {}
set index 0
foreach order $chains {
  if {[trace_chain $index] ne $order} {
    error "eco: chain $index as connected differs from its new order"
  }
  puts $stream "chain $index [llength $order] scan_in\[$index\] [join $order { }] scan_out\[$index\]"
  lappend lengths [llength $order]
  incr index
}
close $stream

set changes [layout_changes $::env(ECO_SNAPSHOT)]
set lengths [lsort -integer $lengths]
set stream [open $::env(ECO_REPORT) w]
foreach line [list \
  [change_summary edit $changes] \
  [format "edit: patch of %d nets, %d removed, %d cells, %d flip-flops, %d reconnected pins; %d nets left without a load" \
    [llength $new_nets] [llength $removed] [llength $cells] [llength $new_flops] [llength $moves] $dead] \
  [format "edit: %d chains of %d to %d flip-flops, %d scan flip-flops" [llength $chains] [lindex $lengths 0] \
    [lindex $lengths end] [::tcl::mathop::+ {*}$lengths]] \
  "edit: $legalised"] {
  puts $line
  puts $stream $line
}
close $stream
write_db $::env(LAYOUT_OUT)
