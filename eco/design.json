{
  "top": "uop_cache",
  "files": ["build/eco/src/rtl/clock_gate.sv", "build/eco/src/rtl/clock_divider.sv", "build/eco/src/rtl/sram_64x256.sv",
            "build/eco/src/rtl/sram_256x128.sv", "build/eco/src/rtl/control_regs.sv", "build/eco/src/rtl/uop_queue.sv",
            "build/eco/src/rtl/way_select.sv", "build/eco/src/rtl/read_unit.sv", "build/eco/src/rtl/lookup_unit.sv",
            "build/eco/src/rtl/fill_unit.sv", "build/eco/src/rtl/uop_cache.sv"],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 1.25, "target_ns": 1.25}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "more_resets": [{"port": "axi_aresetn", "active": "low", "sync": true}],
  "bench": {"top": "uop_cache_tb",
            "files": ["build/eco/src/model/uop_cache_ref.sv", "build/eco/src/tb/uop_cache_stimulus.sv",
                      "build/eco/src/tb/uop_cache_tb.sv"],
            "inc": ["build/eco/src/tb"], "data": [], "seconds": 40,
            "plusargs": ["+test=workload", "+test=fill_rules", "+test=chains", "+test=invalidate",
                         "+test=flush", "+test=backpressure", "+test=axi", "+test=resets",
                         "+test=races", "+test=protocol_models +also=cleared_sets", "+test=random", "+test=inv_cost"]},
  "spec": "doc/spec.rst",
  "model": "build/eco/src/model/uop_cache_ref.sv",
  "macros": ["fakeram7_64x256", "fakeram_256x128"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_hit_uops_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
