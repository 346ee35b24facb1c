Sign-off run of release 1.3
===========================

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` ran in a clean clone of commit 09b1812, with an empty
build folder. It set up the technology from the kit, synthesized the released RTL, laid the block out from
the netlist to the GDS (layout run b52 again), wrote and read back the release's hand-off views, ran the
whole sign-off of ``signoff/uop_cache.toml`` (``-j 12``) and the project's own checks, and then the
invalidation ECO (``make eco-signoff``): the patched RTL copy, its synthesis, the functional patch of the
released routed netlist and its proof, the frozen table, the ECO's layout on the released routed database
(run eco-03 again), its hand-off views, the sign-off of ``signoff/uop_cache_eco.toml`` and the ECO's own
checks. It began at 15:08 and ended at 16:48. Both sign-off runs wrote their figures to
``runs/signoff.csv`` (``--record``). Every figure below comes from this run's log and from the reports in
its build folder.

The first attempt
-----------------

The first attempt ran the same command on commit 51d8962. The release's part passed as below, with the
same figures, but ``make signoff`` left the ECO out::

   signoff: failed:
     make layout-checks
     make eco-signoff (not run)

The target leaves the ECO out when the release's layout was not built, and matched the misses list with
the pattern ``^make layout``, which also matched the failed ``make layout-checks`` (the global routing
overflow, below). Commit 09b1812 matches only ``make layout`` and ``make layout (not run)``. The pictures
that ``make pictures PICTURE_RUN=b52`` drew from that attempt's final DEF equal the committed
``runs/layout.png`` and ``runs/layout_placed.png`` byte for byte.

Release 1.2
-----------

The sign-off command ended as on signoff-05::

   SIGNOFF PASS uop_cache: 29 passed; not applicable: frozen, antenna, levels, faults, record
   figures: bench_hit_uops_per_cycle=6 bench_fetch_to_uop_cycles=6 ... synth_cells=52508
   die_area_um2=53949 core_area_um2=51921 cell_area_um2=11431 wire_length_um=9.1687e+05 power_mw=75.644
   period_ns=1.25 setup_slack_ns=0.040725 hold_slack_ns=0.021391 timed_endpoints=41420 exceptions=2

Its ``rebuilt`` check held the committed views of ``views/`` (from layout b52 in signoff-05) equal to this
run's, and the figures it recorded equal the rows of ``runs/signoff.csv`` that signoff-05 wrote. The
project's own checks gave the same results as on signoff-05 (record *Sign-off run on layout b52*)::

   stage-margins: PASS, 0 of 4 stages miss            (+149.3, +72.2, +43.3, +47.7 ps)
   utilization start: PASS, 50.44% against 49.5% to 50.5%
   slvt share: PASS, 7.14% against at most 28.0%
   grt-overflow: FAIL, 2 gcell edges over the reserve by 2 tracks
   rc-correlation: PASS (every layer within 2.6%, M7)
   slack-correlation: PASS, worst difference -20.4 ps at u_queue/head[33]$_SDFFE_PP0P_/D
   reset-x: PASS, every control output was 0 or 1 in each of 32 cycles after reset
   scan-shift: PASS, all 16 chains returned 256 pattern bits after exactly their length

The invalidation ECO
--------------------

The ECO's steps gave the same figures as run eco-03 (record *Invalidation ECO, placement and timing
closure*), line for line:

.. list-table:: The ECO's steps
   :header-rows: 1
   :widths: 22 78

   * - Step
     - Lines from the log and the step reports
   * - ``eco-synth``
     - 51,984 cells, 8,679 registers (51,972 by the sign-off command's count)
   * - ``eco-patch``
     - ``cells added 838 and 64 registers, nets added 906``, 63 pins reconnected, 322 cells removed;
       ``every endpoint of the patched netlist takes the target's function on the 16384 patterns``
   * - ``eco-patch-equiv``
     - ``Verdict: EQUIVALENT``, register by register against the ECO's synthesized netlist, with
       ``scan_en`` held at 0
   * - ``eco-frozen-check``
     - ``signoff/uop_cache_eco_frozen.toml is the table of build/eco/patch/patch.json (322 cells excepted)``
   * - edit
     - 905 cells added, 1,667 nets changed; the 902 new cells legalised 10.18 um from their place on average
       (55.38 um at most); 16 chains of 542 to 543 flip-flops; setup -401.3 ps on the estimate
   * - repair
     - 1,808 cells added (667 buffers, 50 hold cells, 8 clock buffers for useful skew), 47 released cells
       swapped to their SLVT twin in place, 0 moved, 2,733 nets changed; setup +40.5 ps, hold +27.0 ps on
       the estimate after global routing
   * - route
     - ``2733 nets routed again, 0 router violations after 0 more passes, 0 nets over antenna rules``
   * - slew and load step
     - rounds of 6, 2 and 3 cells (two buffers halfway along held nets); ``no buffer for clkbuf_macro_3/A on
       the clock tree`` in each round
   * - fill and final timing
     - ``fill: 1819 cells added (1027 other cells, 678 buffers, 64 flip-flops, 50 hold cells), 322 removed,
       47 resized, 0 moved against the release; 2750 nets changed``; setup +36.7 ps, hold +21.4 ps on
       OpenRCX (the release timed the same way: +41.7 ps and +21.3 ps)
   * - chains
     - ``scan-chains: PASS``; the shift simulation returned 256 pattern bits from each of the 16 chains
       (542 or 543 flip-flops) after exactly its length
   * - ``eco-handoff``
     - setup +52.2 ps and hold +36.2 ps at SS, +158.5 and +13.8 ps at FF on the views' constraints (no
       driving cell on ``clk``); every view read back

.. list-table:: The ECO by stage: cells and nets against the release, timing in mode func (setup at SS, hold at FF)
   :header-rows: 1
   :widths: 20 14 26 18 22

   * - Stage
     - Cells added
     - Nets changed or routed again
     - Setup / hold (ps)
     - Parasitics
   * - release (b52), before the ECO
     - none
     - none
     - +43.2 / +27.0; +41.7 / +21.3
     - estimate after global routing; OpenRCX
   * - edit
     - 905
     - 1,667 changed
     - -401.3 / -13.9
     - estimate after global routing
   * - repair
     - 1,808
     - 2,733 changed
     - +40.5 / +27.0
     - estimate after global routing
   * - route
     - 1,808
     - 2,733 routed again, 0 violations
     - not reported apart
     - 
   * - slew and load step, three rounds
     - 1,819
     - 9, 4 and 5 routed again
     - not reported apart
     - 
   * - fill, final
     - 1,819
     - 2,750 changed; 5,711 rerouted by the sign-off command's count
     - +36.7 / +21.4
     - OpenRCX
   * - sign-off
     - 1,819
     - 5,711
     - +35.9 / +21.4
     - the sign-off command's extraction

The sign-off command on ``signoff/uop_cache_eco.toml`` ended::

   SIGNOFF OPEN uop_cache_eco (not signed off): 29 passed; open: goals; not applicable: antenna, levels, faults, record
   figures: ... bench_inv_cost_hit_rate=0.824 bench_inv_cost_windows_discarded=112 bench_inv_cost_discarded_share=0.477
   bench_inv_cost_allowed_hit_rate=0.902 synth_cells=51972 die_area_um2=53949 core_area_um2=51921 cell_area_um2=11595
   wire_length_um=9.5094e+05 power_mw=76.062 period_ns=1.25 setup_slack_ns=0.035897 hold_slack_ns=0.021397
   timed_endpoints=41672 exceptions=2 excepted_endpoints=0 inv_cost_gap=0.078

.. list-table:: The sign-off command on the ECO
   :header-rows: 1
   :widths: 24 10 66

   * - Check
     - Verdict
     - Figures and lines from the report
   * - lock, rebuilt
     - pass
     - the configuration includes the locked limits; the committed ``views/eco`` (from eco-03) equal this
       run's views, all nine files
   * - frozen
     - pass
     - ports, pins, pin order and outline unchanged, 0 released cells moved; 1,819 cells added, 322
       removed (the 322 that the table excepts), 47 resized, 5,711 nets rerouted by the command's count
   * - design, size, structure, equiv, rtl, crossings
     - pass
     - 51,972 cells (50,899 buffers and ties aside), 8,679 registers; 567 outputs, 8,679 registers' next
       states, clocks and resets and 2,928 macro inputs proved equal to the ECO's synthesized netlist
   * - bench, coverage, mutants, gatesim
     - pass
     - the twelve runs with ``also=cleared_sets`` on the ECO's copy; lines 929 of 929, branches 321 of
       321; mutants of the changed modules 27 of 30 and 19 of 20 in the control draw; 24 of 24 gate
       simulation items on the synthesized and the routed netlist
   * - slack, clocks, electrical, sdc, constrained, exceptions, corners, parasitics
     - pass
     - setup +35.9 ps (func, SS: ``pred_addr[6]`` to ``u_tag1/u_macro/addr_in[1]``, a released path);
       hold +21.4 ps (func and shift, FF, the same scan link as in the release); latency 298.4 ps, clock
       skew 75.8 ps, port skew 57.6 ps against 62.5 ps at ``u_fill/cleared_sets[6]``, clock slew 53.4 ps
       against 60 ps; worst data slew 98.75 ps at SS (``clkbuf_macro_3/A``) against 100 ps
   * - placement, macros, grid, routing, drc, lvs
     - pass
     - 0 router violations, 0 opens and 0 shorts in 88,789 signal nets; the deck's 57,519 markers lie in
       20 rules that stock blocks break too
   * - power, ir
     - pass
     - 76.06 mW on ``test=workload`` at SS, 67.51 mW of it the macros' (an estimate);
       ``drop/VDD: 1.2719 % (at most 2)``, ``drop/VSS: 1.0883 % (at most 2)``
   * - goals
     - open
     - ``inv_cost_gap`` 0.078 (0 to 0.112): the hit rate 0.824 against the 0.902 that the protocol
       allows, where release 1.2's run in the same build gave 0.754 (``test=inv_cost``: 112 windows
       discarded on the ECO, 313 on release 1.2); ``cells_added: 1819 (at most 1200)``, listed in
       ``signoff/pending``
   * - antenna, levels, faults, record
     - not applicable
     - the kit has no antenna rules; the run wrote ``runs/signoff.csv`` rather than comparing with it

.. list-table:: The project's own checks on the ECO's layout (``make eco-checks``)
   :header-rows: 1
   :widths: 24 10 66

   * - Check
     - Verdict
     - Figures
   * - eco-utilization
     - pass
     - starting utilization 50.44% on the released floorplan; 58.07% at the end (57.76% released)
   * - eco-slvt-share
     - pass
     - 8.07% against at most 28% (7.14% released)
   * - eco-rc-correlation
     - pass
     - every layer within 5% of the values in use, the largest difference -3.9% on M7 (-2.6% released)
   * - eco-reset-x-final
     - pass
     - every control output 0 or 1 in each of 32 cycles after reset, on the ECO's RTL and on its routed
       netlist ``build/eco/final/uop_cache.v``
   * - eco-scan-shift
     - pass
     - 256 pattern bits from each of the 16 chains after exactly its length

``make signoff`` ended::

   signoff: failed:
     make layout-checks
     make eco-signoff-run

The first is the release's global routing overflow, the second the ECO's SIGNOFF OPEN. Neither
release is therefore signed off. The stage margins, the global routing overflow and the slack
correlation after global routing are not run on the ECO, whose layout has no placement, tree or global
routing stage of the flow.

What was not run
----------------

``signoff run --release`` was not run on this build. ``make eco-proof`` and ``make
eco-bench-released`` are not part of ``make signoff``; they ran in the same clone after it and passed
(``eco-proof: proof PASS, covers PASS``; ``eco-bench-released: PASS, every run that the ECO changes failed
and every other run passed``, with 8, 192, 128 and 285 errors in the four failing runs). The Murphi models
(``make model``) are not part of it either and need ``rumur``, which the machine lacked when the run
began. After the run, Debian's ``rumur`` 2025.02.02-1 was installed and ``make model`` ran in the same clone
(11 minutes on four threads): all four models passed with the state counts of the specification's
section *Protocol models*::

   uop_messages released: pass in 199 s, 823793 states, 8188695 rules fired in 199s.
   uop_messages eco: pass in 179 s, 788291 states, 7833363 rules fired in 179s.
   uop_pipeline released: pass in 113 s, 225846 states, 6494702 rules fired in 113s.
   uop_pipeline eco: pass in 140 s, 282803 states, 7412146 rules fired in 140s.
