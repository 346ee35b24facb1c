=====================
uop_cache release 1.2
=====================

Release 1.2 hands ``uop_cache``, the decoded micro-op cache and micro-op
queue of the server core, to chip integration, and its layout flow to the
teams of the next core blocks. It is the block of the RTL frozen at commit
b13866f with the two changes that followed the second review (commits
00ddcc7 and 1a3eece), at ``QUEUE_DEPTH`` 35, laid out on ASAP7 at 800 MHz.

Every figure in these notes comes from the run ``signoff-05``: ``make
signoff`` from a clean checkout of commit f023514, which rebuilt the
netlist, the layout (run b52) and the hand-off views, ran the sign-off
command and the project's own checks (record *Sign-off run on layout b52*,
in ``runs/signoff-05.rst``). The commits after f023514 change
documents, the run records and ``runs/signoff.csv``, which that run wrote,
add the invalidation ECO's models, patches and make targets in ``eco/``,
which leave what the release builds as it is, and gather the inputs of the
extraction script into one make variable, with the same commands (``make
-n`` compared).

Against release 1.1 (run signoff-04, layout b39) the RTL is unchanged. The
layout flow has a drive and slew plan: a 100 ps slew limit in both modes'
constraints, which synthesis also reads, repairs that keep 15% of it in
hand, wires cut at 140 um, and the ``HB`` delay cells barred from every
repair but hold repair (*uop_cache layout flow*, section *Drive and slew*).
The power grid has narrower M9 straps over the macros (record *Static drop
at the macros' supply stacks*), and the straps table of the integration
notes lists them. The route stage repairs the routed layout's slews on
sign-off's extraction before the rows are filled, and the project's own
OpenRCX extraction gives the cuts the platform's resistances, as sign-off's
does. The netlist, the layout and the views of ``views/`` are those of
layout b52.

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
signoff-05, with 29 checks passed in both modes at SS, TT and FF: setup
+40.7 ps at SS, hold +21.4 ps at FF, the twelve bench runs and the gate
simulation passing, every line and branch covered, 100% and 95% of the
mutants caught, the routed netlist proved equal to the RTL, every slew
within the constraints' 100 ps, 0 router violations, DRC and LVS passing
and a static drop of 1.27%. Both correlation results that the
specification requires on the sign-off run hold: the per-layer RC against
OpenRCX within 2.6%, and slack after global routing within 20.4 ps of
extracted slack on the 500 worst endpoints. The project's own checks on the
same layout also pass for the stage margins, the starting utilization
(50.44%), the SLVT share (7.14%), the four-state reset simulation and the
scan shift through every chain. One fails: global routing ends 2 tracks
over its reserve. ``signoff run --release`` ran on the same build and gave
SIGNOFF PASS (30 checks passed), since its bars do not include the
project's own checks (record *Sign-off run on layout b52*, section *The
release run*).

.. list-table:: Release figures (run signoff-05, layout b52)
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack at SS (func), hold slack at FF (func and shift)
     - +40.7 ps; +21.4 ps
   * - Setup margin after placement, tree, global routing, at the end
     - +149.3, +72.2, +43.3, +47.7 ps
   * - Slack after global routing against extracted slack, 500 worst endpoints
     - within 20.4 ps, mean -4.3 ps
   * - Sustained hit throughput, fetch to first micro-op
     - 6.0 micro-ops a cycle, 6 cycles
   * - Cells by synthesis, after layout; standard-cell area
     - 52,520 and 90,120; 11,431 um2
   * - Power on the workload at SS (estimate)
     - 75.64 mW, 67.51 mW of it the macros'
   * - Static drop, every M9 strap fed
     - 1.27% VDD, 1.09% VSS
   * - Worst data slew at SS, limit
     - 95.0 ps, 100 ps
   * - Clock latency, skew, port skew (sign-off)
     - 296.9 ps, 53.5 ps, 31.6 ps
   * - Timing models against flat timing (largest difference)
     - 10.15 ps setup at SS, 7.86 ps hold at FF, both pessimistic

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
  every figure on a macro path, the power and the static drop are
  estimates.
* The static drop is judged with every M9 strap fed, the narrower straps
  over the macros included, because the chip's bump sites are not known.
* The timing models cover the functional mode. Scan shift is timed at the
  chip from the netlist, the SPEF and ``uop_cache_shift.sdc``.
* The LEF abstract carries no antenna values, because the kit has no
  antenna rules.
* The drive and slew plan costs cells: 52,520 after synthesis (50,012 in
  release 1.1) and 90,120 after layout (70,369).

Open items
==========

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Item
     - Figure on signoff-05
     - Record
   * - Global routing overflow (``signoff/pending``, ``grt_overflow``)
     - 2 tracks over the reserve on two edges, 0 router violations
     - *Global routing overflow, crossing of column B*
   * - Static drop left to the chip's grid
     - 0.73 points on VDD, 0.91 on VSS of the shared 2%
     - *Static drop at the macros' supply stacks*
