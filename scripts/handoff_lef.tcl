# the block's abstract, read with the technology LEF
read_lef $::env(TECH_LEF)
read_lef $::env(HANDOFF_LEF)
set master [[ord::get_db] findMaster uop_cache]
if {$master eq "NULL"} {
  puts "handoff-lef: no macro uop_cache in $::env(HANDOFF_LEF)"
  exit 1
}
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set width [expr {double([$master getWidth]) / $dbu}]
set height [expr {double([$master getHeight]) / $dbu}]
set faults {}

lassign $::env(DIE_SIZE) die_width die_height
if {$width != $die_width || $height != $die_height} {
  lappend faults "size $width x $height um, the die is $die_width x $die_height um"
}
if {[$master getType] ne "BLOCK"} {
  lappend faults "class [$master getType], not BLOCK"
}

# pins against the netlist's ports
set ports {}
foreach line [split [string trim [read [open $::env(HANDOFF_PORTS)]]] "\n"] {
  dict set ports [lindex $line 0] [lindex $line 1]
}
set signal_layers $::env(SIGNAL_LAYERS)
set supply_layers $::env(SUPPLY_LAYERS)
set layer_pins {}
set supplies {}
set off_edge {}
set signals 0
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  set layers {}
  set at_edge 0
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [[$box getTechLayer] getName]
      if {$layer ni $layers} {
        lappend layers $layer
      }
      if {[$box xMin] == 0 || [$box yMin] == 0 || [$box xMax] == [$master getWidth] || [$box yMax] == [$master getHeight]} {
        set at_edge 1
      }
    }
  }
  set type [$mterm getSigType]
  if {$type in {POWER GROUND}} {
    if {[lsort $layers] ne [lsort $supply_layers]} {
      lappend faults "supply pin $name on [expr {[llength $layers] ? $layers : {no layer}}], not on $supply_layers"
    }
    dict set supplies $name $layers
    continue
  }
  incr signals
  if {![dict exists $ports $name]} {
    lappend faults "pin $name is no port of the netlist"
    continue
  }
  dict unset ports $name
  if {![llength $layers]} {
    lappend faults "pin $name has no shape"
  }
  foreach layer $layers {
    if {$layer ni $signal_layers} {
      lappend faults "pin $name on $layer"
    }
    dict incr layer_pins $layer
  }
  if {!$at_edge} {
    lappend off_edge $name
  }
}
foreach supply {VDD VSS} {
  if {![dict exists $supplies $supply]} {
    lappend faults "no supply pin $supply"
  }
}
if {[dict size $ports]} {
  lappend faults "[dict size $ports] ports of the netlist without a pin, [lrange [dict keys $ports] 0 4]"
}
if {[llength $off_edge]} {
  lappend faults "[llength $off_edge] pins off the block's edge, [lrange $off_edge 0 4]"
}

# obstructions
set blocked {}
foreach box [$master getObstructions] {
  set layer [$box getTechLayer]
  if {$layer ne "NULL"} {
    dict incr blocked [$layer getName]
  }
}
foreach layer $signal_layers {
  if {![dict exists $blocked $layer]} {
    lappend faults "no obstruction on $layer"
  }
}

puts "handoff-lef: [file size $::env(HANDOFF_LEF)] bytes, $width x $height um, $signals signal pins by layer: [lsort -stride 2 $layer_pins], supplies: $supplies"
puts "handoff-lef: obstruction shapes by layer: $blocked"
if {[llength $faults]} {
  foreach fault $faults {
    puts "handoff-lef: $fault"
  }
  exit 1
}
puts "handoff-lef: the abstract reads, every netlist port has a pin at the edge on $signal_layers, supplies on $supply_layers"
