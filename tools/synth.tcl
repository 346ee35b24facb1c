array set arg {-threads 4 -depth 32 -top uop_cache}
foreach {key value} $argv {
    if {![info exists arg($key)] && $key ni {-rtl -tech -rc -sdc -out -netlist}} { error "synth.tcl: unknown option $key" }
    set arg($key) $value
}
foreach key {-rtl -tech -rc -sdc -out -netlist} {
    if {![info exists arg($key)]} { error "synth.tcl: $key is missing" }
}
set out $arg(-out)
file mkdir $out

proc list_file {name} {
    set channel [open [file join $::arg(-tech) $name]]
    set lines [split [string trim [read $channel]] \n]
    close $channel
    return [lsearch -all -inline -not -regexp $lines {^\s*(#|$)}]
}

set_thread_count $arg(-threads)

# libraries
read_liberty [list_file liberty_ss.list]
read_lef [list_file lef.list]
# delay cells are kept for hold repair in layout
set_dont_use [concat [list_file dont_use.list] [list_file hold_cells.list]]
lassign [list_file tie_cells.list] high low
set_tie_cells -high $high -low $low
flow_source $arg(-rc)

# design
set_flatten_separator /
read_rtl -top $arg(-top) -parameter QUEUE_DEPTH=$arg(-depth) {*}$arg(-rtl)

# registers pair by name with the source, so that the rtl check can follow them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# constraints
read_sdc -read_dir /opt/signoff $arg(-sdc)

# every clock gate cell is u_cell in the clock gate wrapper, and one that is always enabled would be dropped
set_dont_touch [get_cells -hierarchical */u_cell]

# SLVT may hold at most 28% of the instances and layout repair needs the headroom, so the leaky twins cost more
set_layout_estimate -figures {leak_price 0.2}

synthesize -stages [file join $out stages]

# reports
report_results > [file join $out results.txt]
report_checks -path_count 20 > [file join $out paths.txt]
report_estimate -path_count 4 > [file join $out estimate.txt]
report_cell_usage -flat > [file join $out cells.txt]
report_check_types > [file join $out electrical.txt]
write_register_record [file join $out registers.tsv]

# counts
set area [dict create cells 0.0 macros 0.0]
set count [dict create cells 0 flip_flops 0 buffers 0 ties 0 macros 0 clock_gates 0 LVT 0 SLVT 0]
foreach cell [get_cells *] {
    dict incr count cells
    set name [get_property $cell ref_name]
    set kind [expr {[get_property $cell is_macro] ? "macros" : "cells"}]
    dict set area $kind [expr {[dict get $area $kind] + [get_property $cell area]}]
    if {$kind eq "macros"} { dict incr count macros }
    if {[get_property $cell is_buffer]} { dict incr count buffers }
    if {[string match TIE* $name]} { dict incr count ties }
    if {[string match DFF* $name]} { dict incr count flip_flops }
    if {[string match ICG* $name]} { dict incr count clock_gates }
    if {[string match *_ASAP7_75t_L $name]} { dict incr count LVT }
    if {[string match *_ASAP7_75t_SL $name]} { dict incr count SLVT }
}
set channel [open [file join $out counts.txt] w]
puts $channel "queue_depth [format %d $arg(-depth)]"
dict for {key value} $count { puts $channel "$key $value" }
puts $channel "logic_cells [expr {[dict get $count cells] - [dict get $count buffers] - [dict get $count ties]}]"
puts $channel [format "slvt_share %.4f" [expr {double([dict get $count SLVT]) / [dict get $count cells]}]]
puts $channel [format "cell_area_um2 %.1f" [dict get $area cells]]
puts $channel [format "macro_area_um2 %.1f" [dict get $area macros]]
close $channel

write_netlist $arg(-netlist)
