name,figure,value
uop_cache,bench_fetch_to_uop_cycles,6
uop_cache,bench_hit_uops_per_cycle,6
uop_cache,cell_area_um2,9169
uop_cache,core_area_um2,51920.7
uop_cache,die_area_um2,53949.3
uop_cache,excepted_endpoints,0
uop_cache,exceptions,2
uop_cache,hold_slack_ns,0.003505
uop_cache,period_ns,1.25
uop_cache,power_mw,74.3819
uop_cache,setup_slack_ns,0.061547
uop_cache,synth_cells,50747
uop_cache,timed_endpoints,41420
uop_cache,wire_length_um,892841
