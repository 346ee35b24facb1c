=====================
uop_cache integration
=====================

``uop_cache`` is handed to chip integration as one hard block, built flat on
ASAP7. The die measures 283.824 x 190.080 um. Signal pins sit on the die edge
on M4 to M7 as given in *uop_cache specification*, section *Pins*, signals
are routed on M1 to M7, and the supplies ``VDD`` and ``VSS`` are reached on
the block's M8 and M9 straps. The ports and their timing budgets are specified
in *uop_cache interface*.

Views
=====

``make handoff`` writes the views from the routed database into
``build/handoff`` and reads each one back. ``make signoff`` builds them as
part of the whole sign-off run.

.. list-table::
   :header-rows: 1
   :widths: 26 50 24

   * - File
     - Contents
     - Corner or mode
   * - ``uop_cache.gds``
     - Layout, copied from the flow's final GDS. The SRAM macros are empty
       cells, because the kit has no layout for them.
     - every corner
   * - ``uop_cache.lef``
     - Abstract: size, every signal pin on its layer, ``VDD`` and ``VSS`` on
       the M8 and M9 straps that the grid draws, and obstructions on M1 to
       M9. It carries no antenna values.
     - every corner
   * - ``uop_cache.v``
     - Routed netlist without supply connections. Fill, decap and tap
       cells carry no logic and are left out, so they appear in the GDS only.
     - every corner
   * - ``uop_cache_ss.lib``, ``uop_cache_tt.lib``, ``uop_cache_ff.lib``
     - Timing model of the functional mode, one library
       (``uop_cache_ss`` and so on) with the cell ``uop_cache``.
     - SS, TT, FF
   * - ``uop_cache_ss.spef``, ``uop_cache_tt.spef``, ``uop_cache_ff.spef``
     - Parasitics extracted from the routed layout.
     - SS, TT, FF
   * - ``uop_cache_func.sdc``, ``uop_cache_shift.sdc``
     - Constraints of the two modes, as sign-off reads them.
     - ``func``, ``shift``

The corners are those of the kit's libraries, in the flavours that the block
uses (LVT and SLVT).

.. list-table::
   :header-rows: 1

   * - Corner
     - Supply
     - Temperature
   * - SS
     - 0.63 V
     - 100 C
   * - TT
     - 0.70 V
     - 25 C
   * - FF
     - 0.77 V
     - 0 C

Timing models
=============

Each model is written from the routed database with its own extracted
parasitics, in a session that loads that corner's libraries alone. With a
second corner loaded, the fast model would take the slow corner's
clock-to-output times and hide hold misses at the top. The constraints are
those of the functional mode without ``set_driving_cell``, so the input arcs
start at the pin with whatever slew the top gives them. ``scan_en`` is held at
0, so no model covers scan shift. Shift paths across the boundary are timed
from the netlist, the parasitics and ``uop_cache_shift.sdc``.

The block's clock tree is in the models as clock tree path arcs on ``clk``, so
the top must time them with a propagated clock. With an ideal clock the output
arcs lose the tree's latency. The outputs ``axi_bresp[0]`` and
``axi_rresp[0]`` are constant and have no clock arc.

The SRAM macros have a typical Liberty view only, and the same view is used at
every corner. The constraints derate the macros by 10% (early 0.90, late
1.10), where the cells get 5%. Every arc of the models whose path starts or
ends at a macro pin, such as the setup and hold arcs of ``pred_addr`` at the
macros' address pins, therefore rests on that derated typical view and is an
estimate.

Parasitics and constraints
==========================

The parasitics are extracted with the kit's rule file, which holds one set of
rules for every corner. Each SPEF file is extracted in its corner's session,
and the extraction depends slightly on the libraries loaded there: on the
layout of commit 3b64ca9 the SS and FF files differ in 102 values, by up to
6%. With the same libraries the extraction repeats exactly. Sign-off extracts
the layout again itself.

The constraint files are the project's own. They source the sign-off
command's helper (``/opt/signoff/sdc.tcl``), which sets the port budgets from
the mean clock arrival at the block's registers once the clock tree is built.
Set ``clock_tree_built`` to 1 before they are read on the routed netlist, or
the budgets count from the clock port.

Checks
======

``make handoff`` fails when a view is missing or empty or does not read. Each
check runs even where another has failed.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Check
     - What is read and held
   * - ``handoff-files``
     - Every view exists and is not empty. The GDS and the constraint files
       are byte for byte the files they were copied from.
   * - ``handoff-gds``
     - KLayout reads the GDS. It has one top cell, ``uop_cache``, whose
       drawing covers the die and stays inside it, and which places both
       macro masters.
   * - ``handoff-lef``
     - OpenROAD reads the abstract with the technology LEF. The block is
       of class BLOCK and of the die's size. Every port of the netlist has a
       pin and every pin is a port, each with a shape on the die edge and on
       M1 to M7 only. ``VDD`` and ``VSS`` have shapes on exactly M8 and M9,
       and M1 to M7 are obstructed.
   * - ``handoff-liberty``
     - OpenSTA reads the three models as three corners of one session, each
       with clock-to-output, setup and hold arcs. One model is instantiated
       in a wrapper with every port of the netlist and links with no pin
       left over. With a propagated clock, the late and the early
       clock-to-output time of every output must be shorter at TT than at
       SS and shorter at FF than at TT.
   * - ``handoff-timing``
     - OpenSTA reads the netlist with the cell libraries of a corner, that
       corner's SPEF and a mode's constraints, for ``func`` at SS, TT and FF
       and ``shift`` at SS and FF. Every instance must find its cell, every
       driver with a load must carry parasitics, and the clock ``clk`` must
       exist. The worst setup and hold slack are printed, but sign-off judges
       them.

``make handoff-check-bad`` runs each check on a copy in which one view is
broken and passes only when the check fails with the expected message. The
broken copies are an empty abstract, an abstract without ``VSS``, an abstract
without the pin ``ren_valid[0]``, the SS model passed off as the FF model, an
SS SPEF without one loaded net, and a GDS whose top cell is renamed. They are
written by ``tests/cases/handoff_break.py``.

Not checked here: the models' arcs against flat timing of the netlist, the
abstract's pin shapes against the GDS, and DRC or LVS of the GDS, which belong
to sign-off.
