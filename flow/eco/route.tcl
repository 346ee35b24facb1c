# wires of the changed nets routed again
source [file dirname [info script]]/changes.tcl
read_db $::env(LAYOUT_DB)
set block [ord::get_db_block]
routing_setup

proc destroy_wires {names} {
  set block [ord::get_db_block]
  foreach name $names {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

proc report_violations {path} {
  set stream [open $path]
  set text [read $stream]
  close $stream
  set nets {}
  foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
    lappend nets $name
  }
  return [list [regexp -all -line {^violation type} $text] [lsort -unique $nets]]
}

# every net that is new, has other pins than in the release, or reaches a new, moved or resized cell
set changes [layout_changes $::env(ECO_SNAPSHOT)]
global_route -start_incremental
destroy_wires [dict get $changes nets]
global_route -end_incremental
detailed_route -output_drc $::env(ECO_DRC) -verbose 1 -droute_time_limit $::env(ROUTE_TIME_LIMIT) -first_nets [clock_nets]

# The router can spend its whole time on a last few violations between wires that it keeps, so the nets
# of the violations left are routed anew. On the trial of the invalidation ECO the first pass stopped at
# its limit with two violations, and routing their four nets anew cleared them in two minutes.
set passes 0
lassign [report_violations $::env(ECO_DRC)] violations nets
while {$violations > 0 && $passes < 2} {
  puts "eco route: $violations violations left, [llength $nets] of their nets routed anew"
  destroy_wires $nets
  detailed_route -output_drc $::env(ECO_DRC) -verbose 1 -droute_time_limit $::env(ROUTE_TIME_LIMIT) -first_nets [clock_nets]
  lassign [report_violations $::env(ECO_DRC)] violations nets
  incr passes
}

# Rerouted long nets can break antenna rules again, so they are repaired and routed once more.
set antennas [check_antennas]
if {$antennas} {
  repair_antennas
  detailed_route -output_drc $::env(ECO_DRC) -verbose 1 -droute_time_limit $::env(ROUTE_TIME_LIMIT) -first_nets [clock_nets]
  set antennas [check_antennas]
  lassign [report_violations $::env(ECO_DRC)] violations nets
}

set unrouted {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
if {[llength $unrouted]} {
  error "eco route: [llength $unrouted] nets have no wires, among them [lrange $unrouted 0 4]"
}

set line [format "route: %d nets routed again, %d router violations after %d more passes, %d nets over antenna rules" \
  [llength [dict get $changes nets]] $violations $passes $antennas]
set stream [open $::env(ECO_REPORT) w]
puts $stream $line
close $stream
puts $line
write_db $::env(LAYOUT_OUT)
