name,figure,value
uop_cache,bench_fetch_to_uop_cycles,6
uop_cache,bench_hit_uops_per_cycle,6
uop_cache,bench_inv_cost_discarded_share,0.943
uop_cache,bench_inv_cost_hit_rate,0.754
uop_cache,bench_inv_cost_reference_discarded_share,0.009
uop_cache,bench_inv_cost_reference_hit_rate,0.923
uop_cache,bench_inv_cost_reference_windows_discarded,1
uop_cache,bench_inv_cost_windows_discarded,313
uop_cache,cell_area_um2,11430.5
uop_cache,core_area_um2,51920.7
uop_cache,die_area_um2,53949.3
uop_cache,excepted_endpoints,0
uop_cache,exceptions,2
uop_cache,hold_slack_ns,0.021391
uop_cache,period_ns,1.25
uop_cache,power_mw,75.6435
uop_cache,setup_slack_ns,0.040725
uop_cache,synth_cells,52508
uop_cache,timed_endpoints,41420
uop_cache,wire_length_um,916874
uop_cache_eco,bench_fetch_to_uop_cycles,6
uop_cache_eco,bench_hit_uops_per_cycle,6
uop_cache_eco,bench_inv_cost_allowed_hit_rate,0.902
uop_cache_eco,bench_inv_cost_discarded_share,0.477
uop_cache_eco,bench_inv_cost_hit_rate,0.824
uop_cache_eco,bench_inv_cost_reference_discarded_share,0.009
uop_cache_eco,bench_inv_cost_reference_hit_rate,0.923
uop_cache_eco,bench_inv_cost_reference_windows_discarded,1
uop_cache_eco,bench_inv_cost_windows_discarded,112
uop_cache_eco,cell_area_um2,11617.6
uop_cache_eco,core_area_um2,51920.7
uop_cache_eco,die_area_um2,53949.3
uop_cache_eco,excepted_endpoints,0
uop_cache_eco,exceptions,2
uop_cache_eco,hold_slack_ns,0.01596
uop_cache_eco,inv_cost_gap,0.078
uop_cache_eco,period_ns,1.25
uop_cache_eco,power_mw,76.1282
uop_cache_eco,setup_slack_ns,0.043533
uop_cache_eco,synth_cells,51710
uop_cache_eco,timed_endpoints,41672
uop_cache_eco,wire_length_um,955247
