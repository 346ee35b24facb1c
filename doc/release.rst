=======================
uop_cache release notes
=======================

Release 1.3
===========

Release 1.3 is release 1.2 with the invalidation ECO (*uop_cache
specification*, section *Invalidation ECO*). Between an invalidation and the
core's next flush, the fill unit now discards decoder beats and drops fills
only for windows in a set that an invalidation has cleared since that flush
(its set and the set before it, every set after ``inv_all`` or
``invalidate_all``), where release 1.2 discarded every window. The ECO also
packs a window past its third line, so that a packing fault after the third
line discards the window with nothing evicted, and a microcoded instruction
that continues into the next beat there is no longer taken for a fault
(section *Packing past the third line* of the same section). Ports, pins,
outline, power grid and the placement of every released cell that the ECO
keeps are those of release 1.2 (layout b52).

The ECO is a patch of the released design. Its RTL, reference model and
testbench changes are patches in ``eco/``, which ``make eco-sources``
applies to a copy; the released RTL, testbench and layout scripts are
unchanged, so ``make`` still rebuilds release 1.2. Its layout is a scripted
stage on release 1.2's routed database (*uop_cache layout flow*, sections
*Functional patch* and *Functional ECO on the routed layout*): the
functional patch of the routed netlist (915 cells and 64 flip-flops added,
384 cells removed, proved equal to the synthesized ECO netlist register by
register) is placed near its logic with the released cells held, repaired,
routed again where its nets changed, and taken to GDS. The 64 new
flip-flops join the scan chains, which hold 542 or 543 flip-flops each.

Every figure of release 1.3 comes from the run ``signoff-07``: ``make
signoff`` from a clean checkout of commit 1bce786, with an empty build
folder and eight threads, which rebuilt release 1.2 (layout b52), the ECO's
patch and its layout (run eco-06c again), the hand-off views of both, ran
the sign-off command on both configurations and the project's own checks on
both layouts (record *Sign-off run of release 1.3 with the packing mend*, in
``runs/signoff-07.rst``). The commits after 1bce786 change documents, the
run records, the ECO's picture and ``runs/signoff.csv``, which that run
wrote, and write one path search of the ECO's repair once (commit c524ad1;
the edit and repair steps run again gave the same reports).

Contents
--------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Part
     - Where
   * - RTL, reference model and testbench patches of the ECO, its bench
       cases, drop proof, design description and functional patch script
     - ``eco/`` (``make eco-sources``, ``make eco-bench``, ``make
       eco-proof``, ``make eco-patch``)
   * - Protocol models under the ECO's protocol
     - ``model/murphi/`` (``make model``)
   * - The ECO's layout steps
     - ``flow/eco`` (``make eco-layout``, ``doc/flow.rst``)
   * - Hand-off views of the ECO's layout: LEF abstract, timing models at
       SS, TT and FF, tables of pins, straps, clocks and scan chains
     - ``views/eco``, rebuilt by ``make eco-handoff``; GDS, netlist, SPEF
       and SDC in ``build/eco/handoff`` (``doc/integration.rst``, section
       *Release 1.3*)
   * - The ECO's sign-off configuration and frozen table
     - ``signoff/uop_cache_eco.toml``, ``signoff/uop_cache_eco_frozen.toml``
   * - Run records of the ECO
     - ``runs/eco-02.rst``, ``runs/eco-03.rst``, ``runs/eco-04.rst``,
       ``runs/signoff-06.rst``, ``runs/signoff-07.rst``

Sign-off state
--------------

Release 1.3 is not signed off. The sign-off command gave SIGNOFF OPEN on
``signoff/uop_cache_eco.toml``: 29 checks passed and one goal is open, the
number of cells that the ECO's layout adds (2,105 against at most 1,200),
which stands in ``signoff/pending``. The frozen check passed: no port, pin,
pin order or outline changed, and no released cell moved but the 384 that
the patch removes. The twelve bench runs, ``test=cleared_sets`` and the
fourth-line cases of ``test=fill_rules`` among them, pass on the ECO's copy,
as does the gate simulation on its synthesized and routed netlists; every
line and branch is covered; 27 of 30 and 20 of 20 mutants of the changed
modules are caught (one more of the control draw proved equivalent); the
routed netlist is proved equal to the ECO's synthesized netlist; setup
holds at +43.5 ps at SS and hold at +16.0 ps at FF, every slew within
100 ps, with 0 router
violations, DRC and LVS passing and a static drop of 1.27%. The project's
own checks on the ECO's layout pass: utilization, SLVT share, per-layer RC
against OpenRCX, the four-state reset run on the routed netlist and the scan
shift through every chain. Release 1.2's part of the same run is as on
signoff-05: SIGNOFF PASS, with the global routing overflow failing among
the own checks, which the ECO does not change.

.. list-table:: Release figures (run signoff-07; release 1.2 on the same run)
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Release 1.2
   * - ``test=inv_cost``: hit rate with an invalidation every 200 cycles;
       allowed by the protocol; windows discarded
     - 0.824; 0.902; 112 (47.7% of those decoded)
     - 0.754; 0.902; 313 (94.3%)
   * - Setup slack at SS (func), hold slack at FF (func and shift)
     - +43.5 ps; +16.0 ps
     - +40.7 ps; +21.4 ps
   * - Cells added, removed, resized, moved; nets rerouted
     - 2,105; 384; 62; 0; 6,748 (the sign-off command's count)
     - none
   * - Cells by synthesis, after layout; standard-cell area
     - 51,710 and 85,388; 11,618 um2
     - 52,508 and 83,667; 11,431 um2
   * - Power on the workload at SS (estimate)
     - 76.13 mW, 67.51 mW of it the macros'
     - 75.64 mW, 67.51 mW
   * - Static drop, every M9 strap fed
     - 1.27% VDD, 1.09% VSS
     - 1.27% VDD, 1.09% VSS
   * - Worst data slew at SS, limit
     - 96.73 ps (``clkbuf_macro_3/A``), 100 ps
     - 95.0 ps, 100 ps
   * - Clock latency, skew, port skew (sign-off)
     - 298.6 ps, 62.4 ps, 43.5 ps (limit 62.5 ps)
     - 296.9 ps, 53.5 ps, 31.6 ps
   * - Scan chains
     - 16 of 542 or 543 flip-flops
     - 16 of 538 or 539
   * - SLVT share; utilization at the end
     - 8.35%; 58.12%
     - 7.14%; 57.76%
   * - Timing models against flat timing (largest difference)
     - 10.15 ps setup at SS, 7.42 ps hold at FF, both pessimistic
     - 10.15 ps, 7.86 ps

Known limits
------------

* Beats of a cleared set are still discarded up to the flush, since the
  decoders may hold its old bytes. On ``test=inv_cost`` the hit rate stays
  0.078 below the rate that the protocol allows, within the 0.112 that the
  rule can cost on that run (*uop_cache specification*, section *Known
  limits*).
* The ECO adds 2,105 cells where its goal allows 1,200 (``signoff/pending``,
  records *Packing mend, the ECO's patch and layout again* and
  *Invalidation ECO, placement and timing closure*, section *Cells added*).
* The new clock leaves and the useful skew of the ECO's repair raise the
  clock skew from 53.5 to 62.4 ps, and the clock slew at TT reaches
  59.4 ps against sign-off's 60 ps.
* The ECO's slew and load step leaves clock nets alone, so the pin
  ``clkbuf_macro_3/A`` stays at 96.73 ps against the 100 ps limit. Its
  rounds did not settle: the last of six left its changes to the final
  extraction, which found no pin over the limit.
* The router took 6,748 nets on other routes, where the ECO changed 3,200:
  incremental global routing takes the wires of released nets beside the
  changes, clock tree nets among them, which now go to the router first.
* The Murphi models, the drop proof (``make eco-proof``) and the ECO's
  bench on the released RTL are not part of ``make signoff``. The proof and
  the bench on the released RTL ran on the ECO's sources of commit bb76352
  and passed (record *Sign-off run of release 1.3 with the packing mend*).
  The models, which do not model the packing, last ran after signoff-06
  and passed with the specification's state counts.
* Release 1.2's known limits below hold for release 1.3, but the first,
  whose discard the ECO narrows to the cleared sets, and the packing past
  the third line, which the ECO mends.

Open items
----------

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Item
     - Figure on signoff-07
     - Record
   * - Cells added by the ECO (``signoff/pending``,
       ``uop_cache_eco:goals:cells_added``)
     - 2,105 against at most 1,200
     - *Packing mend, the ECO's patch and layout again*; *Invalidation
       ECO, placement and timing closure*
   * - Global routing overflow of release 1.2's layout (``grt_overflow``)
     - 2 tracks over the reserve on two edges, 0 router violations
     - *Global routing overflow, crossing of column B*

Release 1.2
===========

Release 1.2 hands ``uop_cache``, the decoded micro-op cache and micro-op
queue of the server core, to chip integration, and its layout flow to the
teams of the next core blocks. It is the block of the RTL frozen at commit
b13866f with the two changes that followed the second review (commits
00ddcc7 and 1a3eece), at ``QUEUE_DEPTH`` 35, laid out on ASAP7 at 800 MHz.

Every figure of release 1.2 comes from the run ``signoff-05``: ``make
signoff`` from a clean checkout of commit f023514, which rebuilt the
netlist, the layout (run b52) and the hand-off views, ran the sign-off
command and the project's own checks (record *Sign-off run on layout b52*,
in ``runs/signoff-05.rst``). The commits after f023514 change
documents, the run records and ``runs/signoff.csv``, which that run wrote,
add the invalidation ECO's models, patches and make targets in ``eco/``,
which leave what the release builds as it is, and gather the inputs of the
extraction script into one make variable, with the same commands (``make
-n`` compared). Runs ``signoff-06`` and ``signoff-07``, the sign-off runs
of release 1.3, rebuilt release 1.2 from commits 09b1812 and 1bce786 with
the same figures and the same views.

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
--------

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
--------------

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
------------

* Decoder beats are discarded from an invalidation to the core's next
  flush, so a core that sends snoops without flushing loses fills. The
  bench's ``test=inv_cost`` run measures it: with a flush every 1,000 cycles
  and an invalidation every 200 cycles the hit rate falls from 0.923 to
  0.754, and 313 of 332 decoded windows are not cached (*uop_cache
  specification*, section *Known limits*).
* A window that a flush gives up can still take the allocation-read slot
  decided in the flush cycle (*uop_cache interface*, section *Fill window*),
  which costs one lookup cycle in 3 of the 8 cases that the bench's
  ``test=flush`` run measures.
* The fill unit stops checking a window's instructions at the one that
  needs a fourth line. A packing fault after it is then handled by
  allocation rule 1, which evicts the window's cached lines, and a
  microcoded instruction that continues into the next beat after it can be
  taken for a fault, which leaves them in place. Release 1.3 mends this
  (*uop_cache specification*, section *Invalidation ECO*, *Packing past
  the third line*).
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
----------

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
