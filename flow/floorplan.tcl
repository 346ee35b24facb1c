set flow_dir [file dirname [info script]]
source $flow_dir/macro_place.tcl
source $flow_dir/scan_replace.tcl
