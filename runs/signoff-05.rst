Sign-off run on layout b52
==========================

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` ran in a clean clone of commit f023514, with an empty
build folder. It set up the technology from the kit, synthesized the RTL (52,508 cells by the sign-off
command's count), laid the block out from the netlist to the GDS (layout run b52 again: the final DEF is
byte for byte the one of b52), wrote and read back the hand-off views, ran the whole sign-off (``-j 12``)
and then the project's own checks. It took 58 minutes. Against release 1.1 (run signoff-04, layout b39)
the flow has the drive and slew plan (record *Drive and slew plan*), M9 straps over the macros (record
*Static drop at the macros' supply stacks*), the ECO after routing below, and the cut resistances in the
project's own OpenRCX extraction. The commits after f023514 change documents, run records and
``runs/signoff.csv``, which this run wrote, add the invalidation ECO's models and ``eco/`` patches, which
leave what the release builds as it is, and gather the extraction script's inputs into one make
variable with the same commands.

The sign-off command ended::

   SIGNOFF PASS uop_cache: 29 passed; not applicable: frozen, antenna, levels, faults, record
   figures: bench_hit_uops_per_cycle=6 bench_fetch_to_uop_cycles=6 ... synth_cells=52508
   die_area_um2=53949 core_area_um2=51921 cell_area_um2=11431 wire_length_um=9.1687e+05 power_mw=75.644
   period_ns=1.25 setup_slack_ns=0.040725 hold_slack_ns=0.021391 timed_endpoints=41420 exceptions=2

and ``make signoff`` ended::

   signoff: the sign-off command gave PASS
   signoff: failed:
     make layout-checks

Both correlation results hold on this run, and every own check passes but the global routing overflow,
which ends 2 tracks over its reserve. The block is therefore not signed off.

The first attempt
-----------------

The first clean-checkout attempt ran on commit a71192b, with layout b50, which has no ECO after routing.
Every check that it finished passed (24 of them, ``ir`` among them with 1.27% and 1.09%) but one::

   FAIL  electrical   9 of 13 items passed, 718 s
           fail slew/func/SS: 3 pins over; worst load_slew28384/A 0.105 ns (at most 0.1), rebuffer25988/A 0.1043 ns (at most 0.1)

The three pins (``load_slew28384/A``, ``rebuffer25988/A`` and ``load_slew28031/A``, 102.8 to 105.0 ps)
lie at the far end of routes of 70 to 110 um behind ``BUFx16f`` drivers whose own transitions are 16 to
32 ps. The layout tool's extraction read them at 72 to 78 ps. Sign-off's extraction gives the cuts the
platform's resistances (17.2 ohm on V1 to V3, 11.8 on V4 and V5, 8.2 on V6 and V7), which the LEF lacks,
and so reads these routes with 42% to 59% more resistance. The project's own OpenRCX extraction left
the cuts at about 1 ohm and read them as the layout tool did. The attempt was stopped after the
electrical check.

Two changes followed. ``scripts/extract_rc.tcl`` now sets the platform's cut resistances before it
extracts, and then equals sign-off's parasitics on those nets (2,602.7 ohm on ``net23126`` in both). The
route stage gained an ECO step between the router and the fill (``make route-eco``,
``flow/common/eco_limits.tcl``): it extracts the routed layout that way, repairs the pins within 5% of
their slew or load limit with every other cell held in place, and routes the nets at the new and
resized cells again. The layout tool's own repair of routed layouts (run b51) reads its own extraction
and found no pin over the limit, so it was not used. On b52 the ECO found 4 pins, resized 3 cells,
added 4 buffers and routed 10 nets again, and the router left no violation::

   eco limits: 4 pins over the limit less 5%
   eco limits: 7 cells placed or changed, 10 nets routed again
   route: 0 violations in .../5_route_drc.rpt
   route: 0 violations in .../5_route_eco_drc.rpt

.. list-table:: The sign-off command
   :header-rows: 1

   * - Check
     - Verdict
     - Figures and lines from the report
   * - lock, rebuilt, goals
     - pass
     - the limits equal the specification's; the committed LEF abstract, the three timing models and
       the five integration tables equal this run's; die 53,949 um2, core 279.504 x 185.760 um
   * - design, size, structure, equiv, rtl, crossings
     - pass
     - 52,508 cells (51,248 buffers and ties aside), 8,616 registers; every register's next state,
       clock and reset, 567 outputs and 2,928 macro inputs proved equal to the synthesized netlist
   * - bench, coverage, mutants, gatesim
     - pass
     - twelve runs; ``hit_uops_per_cycle`` 6.0 and ``fetch_to_uop_cycles`` 6; lines 924 of 924 and
       branches 317 of 317; mutants 30 of 30 in the general draw and 19 of 20 in the control draw
       (``survivor 92 (control)``, listed in ``tb/README.rst``); 24 of 24 gate simulation items
   * - slack, clocks, electrical, sdc, constrained, exceptions, corners, parasitics
     - pass
     - setup +40.7 ps (func, SS: ``pred_addr[9]`` to ``u_data2/u_macro/addr_in[4]``); hold +21.4 ps
       (func and shift, FF: the scan link from ``u_queue/g_entry[30].stored[83]`` to
       ``g_entry[29].stored[83]``); latency 296.9 ps, clock skew 53.5 ps, port skew 31.6 ps against
       62.5 ps, clock slew 33.6 ps against 60; worst data slew 95.0 ps at SS (``clkbuf_macro_3/A``)
       against the constraints' 100 ps
   * - placement, macros, grid, routing, drc, lvs
     - pass
     - 0 router violations, 0 opens and 0 shorts in 87,290 nets; the deck's 54,885 markers lie in 19
       rules that stock blocks break too
   * - power, ir
     - pass
     - 75.64 mW on ``test=workload`` at SS, 67.51 mW of it the macros' (an estimate);
       ``drop/VDD: 1.2719 % (at most 2), 8.01 mV at u_data1/u_macro (82.289, 115.632)``,
       ``drop/VSS: 1.0881 % (at most 2), 6.86 mV at u_data4/u_macro (116.849, 164.208)``, with every
       M9 strap fed (35 of ``VDD`` and 39 of ``VSS``, the narrower ones over the macros included)
   * - frozen, antenna, levels, faults, record
     - not applicable
     - the kit has no antenna rules; the run wrote ``runs/signoff.csv`` rather than comparing with it

.. list-table:: The project's own checks on the same layout
   :header-rows: 1

   * - Check
     - Verdict
     - Figures
   * - stage-margins
     - pass
     - +149.3, +72.2, +43.3 and +47.7 ps after placement, the tree, global routing and at the end,
       against 100, 60, 30 and 0; sign-off +40.7 ps
   * - utilization
     - pass
     - starting utilization 50.44% (50% with half a point either way); 57.76% at the end
   * - slvt-share
     - pass
     - 7.14% against at most 28%
   * - grt-overflow
     - **fail**
     - 2 gcell edges over the reserve by 1 track each after the stage's repairs, at the mouth of the
       gap in column B (x = 65.0 um, y = 91.8 um) and in channel 1 (x = 53.0 um, y = 118.6 um); the
       router left no violation
   * - rc-correlation
     - pass
     - against OpenRCX with the platform's cut resistances, every layer within 2.6% of the values in
       use (M2 +1.1%, M3 +0.6%, M4 +0.7%, M5 +2.3%, M6 +0.3%, M7 -2.6%), resistance within 0.1%,
       every layer's halves within 0.9%
   * - slack-correlation
     - pass
     - worst difference 20.4 ps, the estimate the faster (``u_queue/head[33]``), none of the 500 worst
       endpoints over 30 ps, mean -4.3 ps (45.1 ps, 4 and 4.6 ps on b39)
   * - reset-x, scan-shift
     - pass
     - every control output 0 or 1 in each of 32 cycles after reset; 16 chains of 538 or 539 flip-
       flops, 256 pattern bits each back after exactly their length

Against release 1.1 the setup slack at sign-off fell from +48.5 to +40.7 ps, the cuts' resistance now
being read, and hold rose from +15.7 to +21.4 ps. The drop fell from 1.64% and 1.80% to 1.27% and 1.09%.
The power rose from 74.16 to 75.64 mW, the standard cells' share from 6.65 to 8.14 mW, with the 19,751
more cells of the drive and slew plan.

The release run
---------------

``signoff run signoff/uop_cache.toml --release -j 6`` ran on the build of this run, with the
``runs/signoff.csv`` that it had written, and took 71 minutes::

   SIGNOFF PASS uop_cache: 30 passed; not applicable: frozen, antenna, levels, faults

Its bars are the sign-off command's own and do not judge the project's own checks, so the row of
``signoff/pending`` (``grt_overflow``, a key of the project's own) did not stop it, and its ``record``
check found the figures equal to ``runs/signoff.csv`` (22 of 22).

Not checked
-----------

The drop at the chip's real bump sites, the
hand-off models' derate-free comparison, and a formal proof that control mutant 92's position is
unreachable were not run. The per-layer values that placement and the tree use still carry cut
resistances of about 1 ohm (*uop_cache layout flow*, section *Wire RC before routing*), and were not
fitted again.
