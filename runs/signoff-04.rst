Sign-off run on layout b39
==========================

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` ran in a clean clone of commit 00d7598, with an empty
build folder. It set up the technology from the kit, synthesized the RTL (50,000 cells by the sign-off
command's count), laid the block out from the netlist to the GDS (layout run b39 again: the final DEF is
byte for byte the one of b39), wrote and read back the hand-off views, ran the whole sign-off (``-j 12``)
and then the project's own checks. It took 47 minutes. Against the closing run of release 1.0
(*Closing sign-off run*, layout b34), the flow differs only in the estimate after global routing, which
now reads the kit's rule file scaled per layer to OpenRCX, and in the new check ``grt-overflow``. The
commits after 00d7598 change only documents, run records and ``runs/signoff.csv``, which this run wrote.

The sign-off command ended::

   SIGNOFF PASS uop_cache: 29 passed; not applicable: frozen, antenna, levels, faults, record
   figures: bench_hit_uops_per_cycle=6 bench_fetch_to_uop_cycles=6 ... synth_cells=50000
   die_area_um2=53949 core_area_um2=51921 cell_area_um2=9341 wire_length_um=8.7996e+05 power_mw=74.164
   period_ns=1.25 setup_slack_ns=0.048479 hold_slack_ns=0.015655 timed_endpoints=41420 exceptions=2

and ``make signoff`` ended::

   signoff: the sign-off command gave PASS
   signoff: failed:
     make layout-checks

The block is not signed off. The specification calls it done only when the per-layer RC and the slack
after global routing also hold on the same run, and the slack after global routing misses. Global routing
also ends one track over its reserve.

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
     - 50,000 cells (49,791 buffers and ties aside), 8,616 registers; every register's next state,
       clock and reset, 567 outputs and 2,928 macro inputs proved equal to the synthesized netlist
   * - bench, coverage, mutants, gatesim
     - pass
     - twelve runs; ``hit_uops_per_cycle`` 6.0 and ``fetch_to_uop_cycles`` 6; lines 924 of 924 and
       branches 317 of 317; mutants 30 of 30 in the general draw and 19 of 20 in the control draw
       (``survivor 92 (control)``, listed in ``tb/README.rst``); 24 of 24 gate simulation items
   * - slack, clocks, electrical, sdc, constrained, exceptions, corners, parasitics
     - pass
     - setup +48.5 ps (func, SS: ``pred_addr[10]`` to ``u_data1/u_macro/addr_in[5]``); hold +16.4 ps
       (func, FF) and +15.7 ps (shift, FF), both ``fill_uop[129]`` to ``u_fill/beat_uop[129]``; latency
       279.4 ps, clock skew 43.1 ps, port skew 27.6 ps against 62.5 ps, clock slew 31.7 ps against 60
   * - placement, macros, grid, routing, drc, lvs
     - pass
     - 0 router violations, 0 opens and 0 shorts in 67,543 signal nets; the deck's 54,995 markers lie in
       19 rules that stock blocks break too
   * - power, ir
     - pass
     - 74.16 mW on ``test=workload`` at SS, 67.51 mW of it the macros' (an estimate);
       ``drop/VDD: 1.6371 % (at most 2), 10.3 mV at u_data1/u_macro (82.289, 115.632)``,
       ``drop/VSS: 1.8046 % (at most 2), 11.4 mV at u_data4/u_macro (116.849, 164.208)``, every M9 strap
       fed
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
     - +156.2, +71.9, +39.1 and +45.0 ps after placement, the tree, global routing and at the end,
       against 100, 60, 30 and 0; sign-off +48.5 ps
   * - utilization
     - pass
     - starting utilization 49.93% (50% with half a point either way); 53.73% at the end
   * - slvt-share
     - pass
     - 2.85% against at most 28%
   * - grt-overflow
     - **fail**
     - 1 gcell edge over the reserve by 1 track after the stage's repairs, in channel 1 (x = 58.1 um,
       y = 93.5 um, capacity 20, usage 21); the detailed router left no violation
   * - rc-correlation
     - pass
     - against OpenRCX, every layer within 3.1% of the values in use (M2 +0.8%, M3 +0.9%, M4 -0.1%,
       M5 +2.4%, M6 -0.3%, M7 +3.1%), resistance within 0.1%, every layer's halves within 0.97%
   * - slack-correlation
     - **fail**
     - worst 45.1 ps (``u_queue/shown[5]``), 4 of the 500 worst endpoints over 30 ps, mean 4.6 ps
       (52.2 ps, 7 and 9.5 ps on b34)
   * - reset-x, scan-shift
     - pass
     - every control output 0 or 1 in each of 32 cycles after reset; 16 chains of 538 or 539 flip-
       flops, 256 pattern bits each back after exactly their length

Against the closing run of release 1.0 the setup slack at sign-off fell from +53.5 to +48.5 ps and the
global routing stage's margin from +43.2 to +39.1 ps, since the repair after global routing now sees a
less pessimistic estimate and stops at its aim earlier. Hold rose from +14.6 to +15.7 ps. The drop, the
power and the floorplan are unchanged.

The release run
---------------

``signoff run signoff/uop_cache.toml --release -j 6`` ran on the build of this run, with the
``runs/signoff.csv`` that it had written, and took 58 minutes::

   SIGNOFF PASS uop_cache: 30 passed; not applicable: frozen, antenna, levels, faults

Its bars are the sign-off command's own and do not judge the project's own checks, so the two rows of
``signoff/pending`` (``slack_correlation`` and ``grt_overflow``, keys of the project's own) did not stop it,
and its ``record`` check found the figures equal to ``runs/signoff.csv``.

Not checked
-----------

The drop at the chip's real bump sites, the hand-off models' derate-free comparison, and a formal proof
that control mutant 92's position is unreachable were not run.
