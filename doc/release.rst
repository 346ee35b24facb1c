=====================
uop_cache release 1.1
=====================

Release 1.1 hands ``uop_cache``, the decoded micro-op cache and micro-op
queue of the server core, to chip integration, and its layout flow to the
teams of the next core blocks. It is the block of the RTL frozen at commit
b13866f with the two changes that followed the second review (commits
00ddcc7 and 1a3eece), at ``QUEUE_DEPTH`` 35, laid out on ASAP7 at 800 MHz.

Every figure in these notes comes from the run ``signoff-04``: ``make
signoff`` from a clean checkout of commit 00d7598, which rebuilt the
netlist, the layout (run b39) and the hand-off views, ran the sign-off
command and the project's own checks (record *Sign-off run on layout b39*,
in ``runs/signoff-04.rst``). The commits after 00d7598 change only
documents, the run records and ``runs/signoff.csv``, which that run wrote.

Against release 1.0 (run signoff-03, layout b34), the RTL, the netlist, the
floorplan and the power grid are unchanged. The estimate after global
routing now reads the kit's rule file scaled per layer to OpenRCX, so the
repair after global routing and every later stage differ, and the views of
``views/`` are those of layout b39. ``make layout-checks`` also checks the
global routing overflow (``make grt-overflow``).

Contents
========

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Part
     - Where
   * - RTL, one module per file, and its behavioural macro models
     - ``rtl/``, ``model/``
   * - Self-checking testbench with its twelve runs and reference model
     - ``tb/``, ``model/uop_cache_ref.sv``
   * - Protocol models of fill, invalidation and lookup
     - ``model/murphi/`` (``make model``)
   * - Constraints of the ``func`` and ``shift`` modes
     - ``constraints/``
   * - Layout flow: the reusable part, the block's own scripts and settings
     - ``flow/common``, ``flow/tech``; ``flow/`` (``doc/flow.rst``)
   * - Hand-off views: LEF abstract, timing models at SS, TT and FF, tables
       of pins, straps, clocks and scan chains
     - ``views/``, rebuilt by ``make handoff``; GDS, netlist, SPEF and SDC
       in ``build/handoff`` (``doc/integration.rst``)
   * - Sign-off configuration and open items
     - ``signoff/``
   * - Run table and records
     - ``runs/``

Sign-off state
==============

The block is not signed off. The sign-off command gave SIGNOFF PASS on
signoff-04, with 29 checks passed in both modes at SS, TT and FF: setup
+48.5 ps at SS, hold +15.7 ps at FF, the twelve bench runs and the gate
simulation passing, every line and branch covered, 100% and 95% of the
mutants caught, the routed netlist proved equal to the RTL, 0 router
violations, DRC and LVS passing and a static drop of 1.80%. The project's
own checks on the same layout pass for the stage margins, the starting
utilization (49.93%), the SLVT share (2.85%), the per-layer RC against
OpenRCX, the four-state reset simulation and the scan shift through every
chain. They fail for the slack after global routing, which the
specification requires on the sign-off run, and for the global routing
overflow (one track).
``signoff run --release`` ran on the same build and gave SIGNOFF PASS (30
checks passed), since its bars do not include the project's own checks
(record *Sign-off run on layout b39*, section *The release run*).

.. list-table:: Release figures (run signoff-04, layout b39)
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack at SS (func), hold slack at FF (shift, func)
     - +48.5 ps; +15.7 ps and +16.4 ps
   * - Setup margin after placement, tree, global routing, at the end
     - +156.2, +71.9, +39.1, +45.0 ps
   * - Sustained hit throughput, fetch to first micro-op
     - 6.0 micro-ops a cycle, 6 cycles
   * - Cells by synthesis, after layout; standard-cell area
     - 50,012 and 70,369; 9,341 um2
   * - Power on the workload at SS (estimate)
     - 74.16 mW, 67.51 mW of it the macros'
   * - Static drop, every M9 strap fed
     - 1.64% VDD, 1.80% VSS
   * - Clock latency, skew, port skew (sign-off)
     - 279.4 ps, 43.1 ps, 27.6 ps
   * - Timing models against flat timing (largest difference)
     - 13.49 ps setup at SS, 7.73 ps hold at FF, both pessimistic

Known limits
============

* Decoder beats are discarded from an invalidation to the core's next
  flush, so a core that sends snoops without flushing loses fills. The
  bench's ``test=inv_cost`` run measures it: with a flush every 1,000 cycles
  and an invalidation every 200 cycles the hit rate falls from 0.923 to
  0.754, and 313 of 332 decoded windows are not cached (*uop_cache
  specification*, section *Known limits*).
* A window that a flush gives up can still take the tag-read slot decided
  in the flush cycle, which costs one lookup cycle in 3 of the 8 cases that
  the bench's ``test=flush`` run measures. The documents leave this open.
* Control mutant 92 (a packing position in ``u_fill.slot_write``) survives,
  because no input reaches it. A bench assertion holds that it is never
  reached (``tb/README.rst``).
* The SRAM macros have typical-only timing views and are derated 10%, so
  every figure on a macro path and the power are estimates.
* The static drop is judged with every M9 strap fed, because the chip's
  bump sites are not known.
* The timing models cover the functional mode. Scan shift is timed at the
  chip from the netlist, the SPEF and ``uop_cache_shift.sdc``.
* The LEF abstract carries no antenna values, because the kit has no
  antenna rules.

Open items
==========

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Item
     - Figure on signoff-04
     - Record
   * - Slack after global routing against extracted slack, within 30 ps on
       the 500 worst endpoints (``signoff/pending``, ``slack_correlation``)
     - up to 45.1 ps, 4 endpoints over, mean 4.6 ps
     - *Slack after global routing against extraction*
   * - Global routing overflow (``signoff/pending``, ``grt_overflow``)
     - 1 track over the reserve on one edge, 0 router violations
     - *Global routing overflow, last tracks*
   * - Static drop left to the chip's grid
     - 0.36 points on VDD, 0.20 on VSS of the shared 2%
     - *Global routing overflow over the macro columns*
