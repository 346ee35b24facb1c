# wires of the changed nets routed again, then the rows filled
source [file dirname [info script]]/changes.tcl
read_db $::env(LAYOUT_DB)
set block [ord::get_db_block]
routing_setup

# every net that is new, has other pins than in the release, or reaches a new, moved or resized cell
set changes [layout_changes $::env(ECO_SNAPSHOT)]
global_route -start_incremental
set rerouted 0
foreach name [dict get $changes nets] {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
global_route -end_incremental
detailed_route -output_drc $::env(ECO_DRC) -verbose 1

# Rerouted long nets can break antenna rules again, so they are repaired and routed once more.
set antennas [check_antennas]
if {$antennas} {
  repair_antennas
  detailed_route -output_drc $::env(ECO_DRC) -verbose 1
  set antennas [check_antennas]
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

filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect

set stream [open $::env(ECO_DRC)]
set violations [regexp -all -line {^violation type} [read $stream]]
close $stream
set line [format "route: %d nets routed again, %d router violations, %d nets over antenna rules; %s" \
  $rerouted $violations $antennas [change_summary route $changes]]
set stream [open $::env(ECO_REPORT) w]
puts $stream $line
close $stream
puts $line
write_db $::env(LAYOUT_OUT)
