# routed nets of the final layout, extracted with the platform's rules, with the DEF that they came from
read_db $::env(LAYOUT_DB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RC_SPEF)
write_def $::env(RC_DEF)
