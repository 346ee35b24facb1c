# congestion reports of an earlier run
# The router writes a congestion report only while edges are over their capacity, so the old reports are
# removed here, and a report missing after the stage means that it ended within its reserve.
foreach report [glob -nocomplain $::env(REPORTS_DIR)/congestion*.rpt] {
  file delete $report
}
close [open $::env(REPORTS_DIR)/congestion_reports_cleared w]

# routing reserve by layer
# Cell pins are reached on M1 to M3 and the macros have no pins above M4, so M5 to M7 keep a smaller reserve
# than the platform's 25%. With 25%, M6 over the macro columns, the only horizontal layer there, came out
# short by 1 to 3 tracks on 900 edges that still had free tracks.
set_global_routing_layer_adjustment M2-M4 0.25
set_global_routing_layer_adjustment M5-M7 0.10

# Repair after global routing aims 10 ps above the stage's setup margin, because it stops at its aim and
# runs b31 and pd3f ended the stage at +35.0 and +30.3 ps against the 30 ps margin.
set ::env(SETUP_SLACK_MARGIN) 40

# setup repair, then hold repair with the delay cells freed
# The stage's own helper repairs both at once, with the delay cells barred like every other step.
rename ::repair_timing_helper ::repair_timing_both
proc ::repair_timing_helper {args} {
  repair_timing_both -setup
  unset_dont_use $::env(HOLD_CELLS)
  repair_timing_both -hold
  set_dont_use $::env(HOLD_CELLS)
}

# estimate after global routing
# The per-layer values price every wire of a layer alike, but extraction gives wires with few neighbours
# and the tree's spaced clock wires 10 to 30% less capacitance than the layer's mean, and on such nets the
# estimate read up to 60 ps late. The tool set's hook (GRT_ESTIMATE_TCL) has the estimate foretell
# extraction from the kit's rule file on the global routes instead.
if {[info exists ::env(GRT_ESTIMATE_TCL)] && $::env(GRT_ESTIMATE_TCL) ne ""} {
  source $::env(GRT_ESTIMATE_TCL)
}
