# routed nets of the final layout, extracted by OpenRCX with the platform's rules, as sign-off extracts them
read_lef $::env(TECH_LEF)
foreach lef $::env(OTHER_LEFS) {
  read_lef $lef
}
read_def $::env(RC_DEF)

# cut resistance
# The LEF gives the cuts none, so OpenRCX reads about 1 ohm a via unless the platform's values are set, as
# sign-off's extraction sets them. Without them three routes of b50 read 25% to 30% less resistance than
# in sign-off.
set stream [open $::env(VIA_RC)]
set cuts 0
foreach line [split [read $stream] "\n"] {
  if {[regexp {^set_layer_rc -via (\S+) -resistance (\S+)} $line -> cut kilohm]} {
    [[ord::get_db_tech] findLayer $cut] setResistance [expr {$kilohm * 1000.0}]
    incr cuts
  }
}
close $stream
if {$cuts == 0} {
  error "no via resistance in $::env(VIA_RC)"
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RC_SPEF)
