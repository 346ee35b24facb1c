set_units -time ps -capacitance fF

# core clock
create_clock -name clk -period 1250 [get_ports clk]

# control clock
# The clock gate passes every other core pulse, so ctl_clk rises on core edges 1, 5, 9 and falls with the core clock at edge 2.
create_generated_clock -name ctl_clk -source [get_ports clk] -master_clock clk -edges {1 2 5} [get_pins u_divider/u_gate/u_cell/GCLK]

set_clock_uncertainty -setup 40 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# functional mode
# The layout flow sets FLOW_SCAN_EN_FREE to leave scan_en free, so that the shift paths get hold repair there too.
if {![info exists ::env(FLOW_SCAN_EN_FREE)] || !$::env(FLOW_SCAN_EN_FREE)} {
    # scan_en is low in functional mode: the scan data pins and the clock gates' test enables carry no functional path
    set_case_analysis 0 [get_ports scan_en]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the macros have a typical view only, so they get 10% where the cells get 5%
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_64x256 */fakeram_256x128}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_64x256 */fakeram_256x128}]
set_timing_derate -late 1.10 -cell_check [get_lib_cells {*/fakeram7_64x256 */fakeram_256x128}]

# boundary
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# design rules
# Data slews are held to 100 ps, well inside the 320 ps edge of the cells' tables. A stage's delay grows by
# about 0.75 ps for each ps of slew that a wrong load puts on its output, so a 30% load error on one net
# then costs a path at most 22 ps of the 30 ps that slack before routing may differ from extraction
# (uop_cache layout flow, section Drive and slew).
set_max_transition 100 [current_design]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set control [at_mean_arrival ctl_clk]

proc port_budget {clock budget inputs outputs} {
    if {[llength $inputs]} {
        set_input_delay {*}$clock -max $budget $inputs
        set_input_delay {*}$clock -min 0 $inputs
    }
    if {[llength $outputs]} {
        set_output_delay {*}$clock -max $budget $outputs
        set_output_delay {*}$clock -min 0 $outputs
    }
}

proc side_ports {pattern direction} {
    get_ports -quiet $pattern -filter "direction == $direction"
}

# predictor, north edge
port_budget $core 810 [side_ports pred_* input] [side_ports pred_* output]

# decoder fill, west edge
port_budget $core 500 [side_ports fill_* input] [side_ports fill_* output]

# rename, east edge
port_budget $core 600 [side_ports ren_* input] [side_ports ren_* output]

# invalidation, south edge
port_budget $core 600 [side_ports inv_* input] {}

# control interface on the control clock, south edge
port_budget $control 1250 [side_ports axi_* input] [side_ports axi_* output]

# reset, clock phase and scan
port_budget $core 500 [get_ports {rst_n ctl_clk_en scan_en scan_in*}] [get_ports scan_out*]
