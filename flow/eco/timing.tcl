# functional mode on a layout of the ECO: setup at the slow corner, hold at the fast corner
define_corners slow fast
foreach corner {slow fast} {
  foreach liberty $::env(LIBERTY_[string toupper $corner]) {
    read_liberty -corner $corner $liberty
  }
}
read_db $::env(LAYOUT_DB)

# The flow's own constraints keep the port budgets that the release was built and signed off with. They
# leave scan_en free for hold repair on the shift paths, and mode func holds it low.
read_sdc $::env(TIMING_SDC)
set_case_analysis 0 [get_ports scan_en]
source $::env(LAYER_RC)
set_propagated_clock [all_clocks]
if {$::env(PARASITICS) eq "global_route"} {
  source $::env(GRT_ESTIMATE_TCL)
  estimate_parasitics -global_routing
} else {
  read_spef $::env(PARASITICS)
}

with_output_to_variable limits {report_check_types -max_slew -max_capacitance -violators}
set summary [format "%s: func setup WNS %.1f ps TNS %.1f ps (slow), hold WNS %.1f ps TNS %.1f ps (fast), %d slew or load violations (slow), parasitics %s" \
  $::env(STAGE) [worst_slack -max -corner slow] [total_negative_slack -max -corner slow] \
  [worst_slack -min -corner fast] [total_negative_slack -min -corner fast] [regexp -all {VIOLATED} $limits] \
  [file tail $::env(PARASITICS)]]
set report [open $::env(TIMING_REPORT) w]
puts $report $summary
close $report
puts $summary

report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 -format end >> $::env(TIMING_REPORT)
report_checks -path_delay min -corner fast -group_path_count 10 -endpoint_path_count 1 -format end >> $::env(TIMING_REPORT)
report_checks -path_delay max -corner slow -group_path_count 2 -fields {fanout capacitance slew} >> $::env(TIMING_REPORT)
report_checks -path_delay min -corner fast -group_path_count 2 -fields {fanout capacitance slew} >> $::env(TIMING_REPORT)
