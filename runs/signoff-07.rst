Sign-off run of release 1.3 with the packing mend
=================================================

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` ran in a clean clone of commit 1bce786, with an empty
build folder. It rebuilt release 1.2 from the RTL to the GDS (layout b52), its views, its sign-off and
its own checks, and then the invalidation ECO with the packing mend (``make eco-signoff``): the patched
RTL copy, its synthesis, the functional patch of the released routed netlist and its proof, the frozen
table, the ECO's layout (run eco-06c again, record *Packing mend, the ECO's patch and layout again*), its
views, the sign-off of ``signoff/uop_cache_eco.toml`` and the ECO's own checks. It began at 02:11 and
ended at 03:42. Both sign-off runs wrote their figures to ``runs/signoff.csv`` (``--record``). Every
figure below comes from this run's log and from the reports in its build folder.

Release 1.2
-----------

The sign-off command ended as on signoff-05 and signoff-06, and the project's own checks gave the same
results, the global routing overflow failing::

   SIGNOFF PASS uop_cache: 29 passed; not applicable: frozen, antenna, levels, faults, record
   grt-overflow: FAIL, 2 gcell edges over the reserve by 2 tracks

The invalidation ECO
--------------------

The ECO's steps gave the figures of the runs in the working build, line for line: the patch of eco-05
and the layout of eco-06c.

.. list-table:: The ECO's steps
   :header-rows: 1
   :widths: 22 78

   * - Step
     - Lines from the log and the step reports
   * - ``eco-synth``
     - 51,722 cells, 8,679 registers (51,710 by the sign-off command's count)
   * - ``eco-patch``
     - ``915 add, 64 flops, 982 nets, 63 reconnect, 384 remove``
   * - ``eco-patch-equiv``
     - ``Verdict: EQUIVALENT``, register by register, with ``scan_en`` held at 0
   * - edit
     - 982 cells added, 1,826 nets changed; setup -475.2 ps on the estimate
   * - repair
     - 2,030 cells added (716 buffers, 56 hold cells, 7 clock buffers for useful skew), 62 released
       cells swapped to their SLVT twin in place, 0 moved; setup +40.3 ps, hold +27.0 ps on the estimate
   * - route
     - ``3100 nets routed again, 0 router violations after 1 more passes, 0 nets over antenna rules``
   * - slew and load step
     - six rounds, with 18, 5, 1, 2, 4 and 5 pins over the limit at their starts
   * - fill and final timing
     - ``fill: 2105 cells added (1194 other cells, 792 buffers, 64 flip-flops, 55 hold cells), 384 removed,
       62 resized, 0 moved against the release; 3200 nets changed``; setup +37.6 ps, hold +16.0 ps on
       OpenRCX, no pin over the slew limit
   * - chains
     - ``scan-chains: PASS``; the shift simulation returned 256 pattern bits from each of the 16 chains
       (542 or 543 flip-flops) after exactly its length
   * - ``eco-handoff``
     - setup +42.9 ps and hold +48.6 ps at SS, +154.4 and +16.0 ps at FF on the views' constraints;
       every view read back

The sign-off command on ``signoff/uop_cache_eco.toml`` ended::

   SIGNOFF OPEN uop_cache_eco (not signed off): 29 passed; open: goals; not applicable: antenna, levels, faults, record
   fail cells_added: 2105 (at most 1200)

Every figure that it reports equals that of eco-06c in the working build (record *Packing mend, the
ECO's patch and layout again*), and its ``rebuilt`` check held the committed ``views/eco`` of eco-06c
equal to this run's views, all nine files.

.. list-table:: The sign-off command on the ECO
   :header-rows: 1
   :widths: 24 10 66

   * - Check
     - Verdict
     - Figures and lines from the report
   * - frozen
     - pass
     - ports, pins, pin order and outline unchanged, 0 released cells moved; 2,105 cells added, 384
       removed (the 384 that the table excepts), 62 resized, 6,748 nets rerouted by the command's count
   * - bench, coverage, mutants, gatesim
     - pass
     - the twelve runs on the ECO's copy, the fourth-line cases of ``test=fill_rules`` among them; lines
       929 of 929, branches 321 of 321; mutants of the changed modules 27 of 30 and 20 of 20 in the
       control draw (one more proved equivalent); 24 of 24 gate simulation items
   * - slack, clocks, electrical
     - pass
     - setup +43.5 ps (func, SS), hold +16.0 ps (func and shift, FF); latency 298.6 ps, clock skew
       62.4 ps, port skew 43.4 ps against 62.5 ps at ``u_lookup/tag_ce_q[1]``, clock slew 59.4 ps at TT
       against 60 ps at ``u_fill/cleared_sets[31]``; worst data slew 96.73 ps at SS
       (``clkbuf_macro_3/A``) against 100 ps; no port meets logic without a buffer
   * - power, ir
     - pass
     - 76.13 mW on ``test=workload`` at SS, 67.51 mW of it the macros' (an estimate);
       ``drop/VDD 1.2719 % (at most 2)``, ``drop/VSS 1.0883 % (at most 2)``
   * - goals
     - open
     - ``inv_cost_gap`` 0.078 (hit rate 0.824 against 0.902); ``cells_added: 2105 (at most 1200)``,
       listed in ``signoff/pending``
   * - the other checks
     - pass
     - lock, rebuilt, placement, size, grid, structure, design, equiv, rtl, crossings, parasitics,
       corners, lvs, macros, exceptions, constrained, sdc, routing, drc

The ECO's own checks (``make eco-checks``) passed: starting utilization 50.44% and 58.12% at the end,
SLVT share 8.35%, every layer's RC within 5% of the values in use (-4.4% on M7), every control output
0 or 1 after reset on the ECO's RTL and routed netlist, and the shift through every chain.

``make signoff`` ended::

   signoff: failed:
     make layout-checks
     make eco-signoff-run

The first is the release's global routing overflow, the second the ECO's SIGNOFF OPEN, so neither
release is signed off.

What was not run
----------------

``signoff run --release`` was not run on this build. ``make eco-proof`` and ``make eco-bench-released``
are not part of ``make signoff``. They ran in the working build on the ECO's sources of commit bb76352,
which this run's patches equal, and passed (``eco-proof: proof PASS, covers PASS``;
``eco-bench-released: PASS, every run that the ECO changes failed and every other run passed``, with
362, 8, 192, 128 and 285 errors in the five failing runs). The Murphi models were not run again: they
do not model the packing, and neither they nor the ECO's protocol changed since signoff-06.
