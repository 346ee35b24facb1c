Invalidation ECO on the routed layout, first runs
=================================================

``make eco-layout`` applies a functional patch to the routed database of release 1.2 (layout b52, as the
run signoff-05 rebuilt it) and takes it to GDS (*uop_cache layout flow*, section *Functional ECO on the
routed layout*). It ran three times on that database, on six threads: with the hand-written test patch of
``tests/cases/eco_layout_patch.json``, with the patch that the comparison of the routed netlist with the
ECO's synthesized netlist wrote (``build/eco/patch/patch.json``), and with a copy of that patch amended in
the build folder for a layout trial. Every figure below comes from the lines that each step wrote to
``build/eco/layout`` and from the logs of these runs.

Test patch
----------

The test patch removes ``u_fill/stale_beats``, adds an inverter and two flip-flops (one on ``clk``, one on
the clock gate ``u_fill/g_copy[0].u_gate/u_cell``) and moves two pins, the removed flop's output load and
the ``D`` pin of ``u_fill/set_clear_mask[4]``. The whole target passed: the router left no violation in
either pass, the chain check matched the record and the shift simulation returned every chain's pattern.

.. list-table:: Test patch, mode func (SS setup, FF hold)
   :header-rows: 1

   * - Step
     - Cells added, removed, resized, moved
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Parasitics
   * - release
     - none
     - +43.2
     - +27.0
     - estimate after global routing
   * - edit
     - 5 (2 flops, 2 clock leaf buffers, 1 inverter), 1, 0, 0
     - +43.3
     - -6.1
     - estimate after global routing
   * - repair
     - 9 (4 hold cells), 1, 0, 0
     - +43.3
     - +27.0
     - estimate after global routing
   * - release
     - none
     - +41.7
     - +21.3
     - OpenRCX
   * - routed
     - 9, 1, 0, 0 (the fill excluded)
     - +41.7
     - +21.3
     - OpenRCX

The routed step rerouted 21 nets with no violation, and the slew and load step found one pin within 5%
of the limit and changed nothing. No pin is over the slew or load limit on the final extraction. Chains
hold 538 or 539 flip-flops, 8,617 in all. The whole target took 5 minutes. An earlier run of the same
patch, with each new clock leaf buffer placed among its flip-flops instead of beside the leaf buffer that
it copies, left 116 ps of slew at that buffer's input on the final extraction, and its repair added 32
hold cells.

Comparison's patch
------------------

The patch (1,525 nets, 466 cells removed, 1,455 cells and 64 flip-flops added, 170 pins moved) stopped
the edit at its driver check::

   eco: u_fill\/stale_beats$_SDFF_PP0_ cut out of chain 5
   eco: net _008558_ has 1 loads and no driver
   Error: edit.tcl, 433 eco: the patched netlist is not well driven (1 problems)

``_008558_`` is the output of the removed register ``u_fill/stale_beats``. Its load ``_056714_`` (an
inverter) is neither removed nor moved by the patch, and drives ``rebuffer23704`` and from there
``_056720_``, which the patch keeps. The patch must either remove that cone or give ``_056714_/A`` a
driver. The first run of the edit also stopped on ``net43828``, the net between the scan link's hold cell
``hold45177`` and the removed register: the patch removes that hold cell with the register, and the cut
of the chain had moved the successor's link onto its net. The cut now takes the net ahead of the first
link cell that the patch removes.

Trial with an amended patch
---------------------------

For a layout trial only, a copy of the patch in ``build/eco/patch_amended`` ties ``_056714_/A`` low
(``TIELOx1``), the released register's reset value. This changes the function and is no valid ECO; it
was run to see the stage at the patch's size, with the new clock leaf buffers still placed among their
flip-flops.

.. list-table:: Amended patch, mode func (SS setup, FF hold), estimate after global routing
   :header-rows: 1

   * - Step
     - Cells added, removed, resized, moved
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Slew or load violations
   * - edit
     - 1,523, 466, 0, 0
     - -1,112.6
     - +5.6
     - 2,577
   * - repair
     - 2,870, 497, 583, 135
     - +6.2
     - +26.1
     - 4

The edit placed 448 of the new cells more than 12 rows from their wanted place (74.4 um at most),
because the released cells around the fill unit leave little room. The repair reached +6.2 ps of setup
against the 40 ps that it aims at and the 30 ps that the flow keeps after global routing; the worst
paths run from ``rst_n`` and ``fill_addr`` through the new logic into clock gate enables and
``u_fill/fill_ready``. Routing the 5,221 changed nets began at 7,440 violations, stopped at the
30-minute limit with 2, and the pass on those two violations' four nets ended at none (2 minutes). With a
15-minute limit the first pass had stopped at 169 violations, and routing their 149 nets anew started at
1,961. The release's slew and load step on the OpenRCX extraction then found 56 pins within 5% of the
limit, placed or changed 83 cells and rerouted 116 nets, and its router stopped after 31 rounds and
8.5 minutes with 169 violations (54 shorts, 58 end-of-line keep-outs, 24 end-of-line spacings, 23 cut
spacings, 9 metal spacings, 1 minimum area), which failed the route check. A further router call on that
database, by hand with a 10-minute limit, left 101 violations and named the lack of room as the cause. The
finishing steps, the extracted timing and the scan checks did not run on this trial.

Open
----

* The comparison's patch leaves ``_056714_/A`` undriven, and the ECO has no layout until the patch is
  mended.
* Room around the fill unit. The trial's first route needed 32 minutes, and the slew repair after routing
  could not be routed in the room left. Spreading the new cells further before legalisation, or keeping
  room for them, was not tried.
* Chains are balanced by insertion alone. The chains are stripes across the block, so each of the 16 takes
  3 or 4 of the 64 new flip-flops near the fill unit, with long scan links (one read 120.9 ps of slew
  after the trial's repair).
* The layout tool's setup repair rebuilds cones of logic (71 and 173 in two trial repairs), so the ECO's
  routed netlist is no longer the patch's. No equivalence proof of the ECO's routed netlist against the
  ECO's RTL was run, and the ECO has no sign-off configuration or sign-off run yet.
