Second whole sign-off run
=========================

``signoff run signoff/uop_cache.toml -j 12 --record`` ran in the working checkout at commit 4aa5e8d, on
layout run b22 (RTL of commit 1a3eece, flow of commit 972b417; the later commits changed only the
bench, the documents and the project's own bench build). Both modes, ``func`` and ``shift``, were
judged at the SS, TT and FF corners. The run took 39 minutes and ended::

   SIGNOFF PASS uop_cache: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: bench_hit_uops_per_cycle=6 bench_fetch_to_uop_cycles=6 synth_cells=50747 ...
   cell_area_um2=9169 wire_length_um=8.9284e+05 power_mw=74.382 period_ns=1.25
   setup_slack_ns=0.061547 hold_slack_ns=0.003505 timed_endpoints=41420 exceptions=2

Its figures are recorded in ``runs/signoff.csv``. The sign-off command passes, but the block is not signed
off: two of the project's own checks on the same layout, which the command does not make, still fail
(below).

.. list-table::
   :header-rows: 1

   * - Check
     - Verdict
     - Figures and lines from the report
   * - lock, design, placement, size, structure, grid, macros, crossings, equiv, rtl, parasitics,
       corners, goals
     - pass
     - 50,747 synthesized cells by the command's count; the routed netlist proved equal to the synthesized
       one and to the RTL (scan_en held at 0); the outline goals met
   * - bench, coverage, mutants, gatesim
     - pass
     - every run on the RTL; 924 of 924 lines and 317 of 317 branches; 30 of 30 mutants of the general
       draw and 19 of 20 of the control draw (``survivor 92 (control): rtl/fill_unit.sv:478 ...
       stuck at 0, in the logic of u_fill.slot_write``, taken for unreachable in ``tb/README.rst``);
       24 of 24 gate simulation items on the synthesized and routed netlists
   * - slack
     - pass
     - setup +61.5 ps (func, SS: ``pred_addr[5]`` to ``u_data0/u_macro/addr_in[0]``), hold +3.5 ps
       (shift, FF: ``axi_rready`` to ``u_control/axi_arready``) and +4.0 ps in func at FF
       (``fill_addr[17]`` to ``u_fill/window_addr[17]``); shift mode +6,403 ps of setup at SS
   * - clocks, electrical, sdc, constrained, exceptions
     - pass
     - 13, 13, 20, 19 and 3 items
   * - routing, drc, lvs
     - pass
     - 0 router violations; LVS traced the metal and vias to every pin, the macros as their LEF pins
   * - power, ir
     - pass
     - 74.38 mW on ``test=workload`` at SS (an estimate, from the macros' stated power); drop 0.89% on
       VDD and 0.79% on VSS against 2%, ``static, with ideal supplies: VDD over its 25 pin shapes on
       M9; VSS over its 26 pin shapes on M9``
   * - frozen, antenna, rebuilt, levels, faults, record
     - not applicable
     - the kit has no antenna rules; the run wrote ``runs/signoff.csv`` rather than comparing with it

The project's own checks on b22 (``make layout-checks``, ``make reset-x``, ``make scan-shift``):

.. list-table::
   :header-rows: 1

   * - Check
     - Verdict
     - Figure
   * - stage margins
     - pass
     - +148.1 / +73.0 / +54.0 / +59.8 ps after placement, the tree, global routing and at the end,
       against 100 / 60 / 30 / 0
   * - starting utilization
     - pass
     - 50.02% (49.5 to 50.5 allowed); 52.34% placed and 53.40% at the end, reported
   * - SLVT share
     - pass
     - 5.28% of instances against 28%
   * - reset-x, scan-shift
     - pass
     - every control output known in each of 32 cycles after reset, on the RTL and the routed netlist;
       16 chains of 538 and 539 flip-flops shifted without a wrong bit
   * - rc-correlation
     - **fail**
     - resistance within 0.1% on every layer; capacitance off by +14.4% on M3, -7.2% on M4 and +11.5% on
       M5 (the fit's split between layers of one direction, *Stage margins and fitted wire values*)
   * - slack-correlation
     - **fail**
     - up to 60.6 ps between global-route and extracted slack, 174 of the 500 worst endpoints over 30 ps

Not run on this layout: ``make handoff`` (the views were written and read back on an earlier layout of
commit 3b64ca9), and IR drop at the core's real bump sites, which are not known, so the drop is fed over
every M9 strap.
