# cells that the layout added, by kind, place and master, from a saved stage
read_db $::env(LAYOUT_DB)
set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts "repair cells: no block in $::env(LAYOUT_DB)"
  exit 1
}

proc repeater {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

# pins behind a net, followed through buffers and delay cells
proc loads_behind {net depth} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set output [$inst findITerm Y]
    if {[repeater $inst] && $output ne "NULL" && [$output getNet] ne "NULL" && $depth < 32} {
      lappend loads {*}[loads_behind [$output getNet] [expr {$depth + 1}]]
    } else {
      lappend loads "[[$inst getMaster] getName]/[[$iterm getMTerm] getName]"
    }
  }
  if {[llength [$net getBTerms]] > 0} {
    lappend loads port
  }
  return $loads
}

# the driver ahead of a net, followed back through buffers and delay cells
proc driver_ahead {net depth} {
  if {[llength [$net getBTerms]] > 0} {
    return port
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set input [$inst findITerm A]
    if {[repeater $inst] && $input ne "NULL" && [$input getNet] ne "NULL" && $depth < 32} {
      return [driver_ahead [$input getNet] [expr {$depth + 1}]]
    }
    return [[$inst getMaster] getName]
  }
  return none
}

# The flow names the cells that it adds by the step that added them (remap: logic that repair rebuilt). A hold cell is counted at the
# scan link when every pin behind it is a scan input, at a port input when a port drives it, at a macro
# when a macro pin lies behind it, and at a register otherwise.
set kinds {hold rebuffer split wire max_cap max_length load_slew remap input output scan_out_buffer clkbuf clkbuf_leaf clkbuf_macro clkload}
set counts [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  regsub {_?[0-9].*$} $name {} kind
  if {$kind ni $kinds} {
    continue
  }
  set place -
  if {$kind eq "hold"} {
    set loads [loads_behind [[$inst findITerm Y] getNet] 0]
    if {[driver_ahead [[$inst findITerm A] getNet] 0] eq "port"} {
      set place port_input
    } elseif {[llength $loads] > 0 && [llength [lsearch -all -glob $loads SDF*/SI]] == [llength $loads]} {
      set place scan_link
    } elseif {[llength [lsearch -all -glob $loads fakeram*]] > 0} {
      set place macro_input
    } elseif {"port" in $loads} {
      set place port_output
    } else {
      set place register
    }
  }
  dict incr counts "$kind $place [string map {_ASAP7_75t_ _} [[$inst getMaster] getName]]"
}

set stream [open $::env(REPAIR_REPORT) w]
puts $stream "# kind place master count, from $::env(LAYOUT_DB)"
set totals [dict create]
foreach key [lsort [dict keys $counts]] {
  puts $stream "$key [dict get $counts $key]"
  dict incr totals [join [lrange $key 0 1]] [dict get $counts $key]
}
close $stream
foreach key [lsort [dict keys $totals]] {
  puts "repair cells: $key [dict get $totals $key]"
}
