# pins by interface
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

proc ports_matching {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  return [lsort -dictionary $names]
}

# tracks of a layer across an edge, in microns
proc layer_tracks {layer_name direction low high} {
  set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer_name]]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  if {$direction eq "x"} {
    set coordinates [$grid getGridX]
  } else {
    set coordinates [$grid getGridY]
  }
  set tracks {}
  foreach coordinate $coordinates {
    set position [expr {double($coordinate) / $dbu}]
    if {$position >= $low && $position <= $high} {
      lappend tracks $position
    }
  }
  return $tracks
}

# spans along the west or east edge beside a macro, widened by the halo
# a macro stands at the edge when it comes within 5 um of the core's edge.
proc macro_spans {side} {
  set core [[ord::get_db_block] getCoreArea]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set halo $::env(MACRO_ROWS_HALO_X)
  set spans {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    if {$side eq "west"} {
      set reach [expr {double([$box xMin] - [$core xMin]) / $dbu}]
    } else {
      set reach [expr {double([$core xMax] - [$box xMax]) / $dbu}]
    }
    if {$reach <= 5.0} {
      lappend spans [list [expr {double([$box yMin]) / $dbu - $halo}] [expr {double([$box yMax]) / $dbu + $halo}]]
    }
  }
  return $spans
}

proc beside_macro {position spans} {
  foreach span $spans {
    if {$position >= [lindex $span 0] && $position <= [lindex $span 1]} {
      return 1
    }
  }
  return 0
}

# each pin takes the free track of its layer nearest to its target, so that groups that share an
# edge never land on one track, and a pin with no free track stops the floorplan.
proc take_track {edge layer target} {
  set key $edge,$layer
  set best -1
  set best_distance 1e9
  set index 0
  foreach track $::free_tracks($key) {
    set distance [expr {abs($track - $target)}]
    if {$distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  if {$best < 0} {
    error "no free $layer track left on the $edge edge"
  }
  set track [lindex $::free_tracks($key) $best]
  set ::free_tracks($key) [lreplace $::free_tracks($key) $best $best]
  return $track
}

proc place_edge_pin {name edge layer track} {
  set die [[ord::get_db_block] getDieArea]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set pin_length 0.192
  set width [expr {double([[[ord::get_db_tech] findLayer $layer] getWidth]) / $dbu}]
  switch $edge {
    north {set location [list $track [expr {double([$die yMax]) / $dbu - $pin_length / 2}]]; set size [list $width $pin_length]}
    south {set location [list $track [expr {double([$die yMin]) / $dbu + $pin_length / 2}]]; set size [list $width $pin_length]}
    west {set location [list [expr {double([$die xMin]) / $dbu + $pin_length / 2}] $track]; set size [list $pin_length $width]}
    east {set location [list [expr {double([$die xMax]) / $dbu - $pin_length / 2}] $track]; set size [list $pin_length $width]}
  }
  place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
}

set core_left [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]

# every second track, so that neighbouring pins keep a free track between them.
foreach {edge layers direction low high} [list \
    north {M5 M7} x $core_left $core_right \
    south {M5 M7} x $core_left $core_right \
    west {M4 M6} y $core_bottom $core_top \
    east {M4 M6} y $core_bottom $core_top] {
  foreach layer $layers {
    set tracks {}
    set index 0
    foreach track [layer_tracks $layer $direction $low $high] {
      if {$index % 2 == 0} {
        lappend tracks $track
      }
      incr index
    }
    set ::free_tracks($edge,$layer) $tracks
  }
}

# west and east: M4 beside free rows, M6 beside macros
foreach side {west east} {
  set spans [macro_spans $side]
  foreach layer {M4 M6} {
    set kept {}
    foreach track $::free_tracks($side,$layer) {
      if {[beside_macro $track $spans] == ($layer eq "M6")} {
        lappend kept $track
      }
    }
    set ::free_tracks($side,$layer) $kept
  }
}

# pin groups: edge, target span, ports
set tag_left [expr {double([[[$block findInst u_tag0/u_macro] getBBox] xMax]) / $dbu}]
set tag_right [expr {double([[[$block findInst u_tag1/u_macro] getBBox] xMin]) / $dbu}]
set imm_box [[$block findInst u_imm0/u_macro] getBBox]
set merge_left [expr {double([[[$block findInst u_data5/u_macro] getBBox] xMax]) / $dbu}]
set imm_right [expr {double([$imm_box xMax]) / $dbu}]
set middle [expr {($core_left + $core_right) / 2}]

set groups [list \
  north $tag_left $tag_right [ports_matching {pred_*}] \
  west $core_bottom $core_top [ports_matching {fill_*}] \
  east $core_bottom $core_top [ports_matching {ren_*}] \
  south [expr {$middle - 1.0}] [expr {$middle + 1.0}] {clk rst_n ctl_clk_en scan_en} \
  south $core_left $tag_right [ports_matching {inv_*}] \
  south $merge_left $imm_right [ports_matching {axi_*}]]

# capacity of each edge against its pins
set all_ports [ports_matching {*}]
set scan_ports [ports_matching {scan_in* scan_out*}]
foreach edge {north south west east} {
  set needed($edge) 0
}
set grouped {}
foreach {edge low high ports} $groups {
  incr needed($edge) [llength $ports]
  lappend grouped {*}$ports
}
incr needed(south) [llength $scan_ports]
lappend grouped {*}$scan_ports
foreach port $all_ports {
  if {[lsearch -exact $grouped $port] < 0} {
    error "port $port belongs to no pin group"
  }
}
foreach edge {north south west east} {
  set layers [expr {$edge eq "north" || $edge eq "south" ? {M5 M7} : {M4 M6}}]
  set available 0
  foreach layer $layers {
    incr available [llength $::free_tracks($edge,$layer)]
  }
  puts [format "pins %-5s %4d on %s, %5d tracks" $edge $needed($edge) [join $layers /] $available]
  if {$needed($edge) > $available} {
    error "the $edge edge has $available tracks for $needed($edge) pins"
  }
}

# pins of a group spread evenly over its span, alternating M5 and M7 on the north and south
# edges and taking the layer that the position allows on the west and east edges
foreach {edge low high ports} $groups {
  set count [llength $ports]
  set step [expr {($high - $low) / $count}]
  set index 0
  foreach port $ports {
    set target [expr {$low + ($index + 0.5) * $step}]
    if {$edge eq "north" || $edge eq "south"} {
      set layer [expr {$index % 2 ? "M7" : "M5"}]
    } else {
      set layer [expr {[beside_macro $target [macro_spans $edge]] ? "M6" : "M4"}]
    }
    place_edge_pin $port $edge $layer [take_track $edge $layer $target]
    incr index
  }
}

# scan pairs spread over the south edge, one pair for each of the 16 chains
set chains [llength [ports_matching {scan_in*}]]
for {set chain 0} {$chain < $chains} {incr chain} {
  set target [expr {$core_left + ($chain + 0.5) * ($core_right - $core_left) / $chains}]
  place_edge_pin "scan_in\[$chain\]" south M5 [take_track south M5 $target]
  place_edge_pin "scan_out\[$chain\]" south M7 [take_track south M7 $target]
}
