Runs
====

One row per layout run that decided something. Setup is at the slow corner (SS, 0.63 V, 100 C) in the
functional mode, with 5% OCV, 40 ps setup uncertainty and the 10% derate on the typical-only macro views,
so every slack that touches a macro is an estimate. Hold is at the fast corner. Overflow is the global
router's count of gcell edges over the reserved capacity, DRC the detailed router's violations. Slack and
area come from the flow's own reports at the stage reached; sign-off's figures are in the records.

.. list-table::
   :header-rows: 1

   * - Run
     - Netlist
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - place-01
     - working tree at 22:43, 47,221 cells, depth 32
     - placement repair
     - -53.5
     - -1,116
     - not run
     - not run
     - not run
     - not recorded
     - *Trial placements of the full netlist*
   * - place-02
     - working tree at 23:01, 45,514 cells, depth 32
     - placement repair
     - -21.6
     - -345.1
     - not run
     - not run
     - not run
     - 26,314 (cells and macros)
     - *Trial placements of the full netlist*
   * - b1
     - b27e9f8 with lookup changes, 47,374 cells
     - clock tree
     - +2.9 (tree)
     - 0
     - -26.4
     - not run
     - not run
     - not recorded
     - *First clock tree and routing passes*
   * - b4
     - as b1
     - global route
     - +17.0
     - 0
     - +10.0
     - 1,520 tracks, then 207-222 with 10% reserve on M5-M7
     - not run
     - not recorded
     - *First clock tree and routing passes*
   * - b5
     - as b1
     - detailed route
     - not recorded
     - not recorded
     - not recorded
     - as b4
     - 536 (V8 cut spacing on the grid)
     - not recorded
     - *First clock tree and routing passes*
   * - b7
     - as b1, grid fixed
     - final, extracted
     - +43.1
     - 0
     - +8.5
     - 243 tracks
     - 0
     - 8,776
     - *First clock tree and routing passes*
   * - b9
     - 54bf3ad, depth 35, 49,711 cells
     - final, extracted
     - -24.5
     - -109.6
     - +9.5
     - 269 tracks
     - 0
     - not recorded
     - *Predictor paths into the macro addresses and the grid's drop*
   * - b10
     - as b9, hold margin 5 ps
     - final, extracted
     - +7.0
     - 0
     - +6.9
     - 257 tracks
     - 0
     - 9,450
     - *Predictor paths into the macro addresses and the grid's drop*
   * - b13
     - b13866f, depth 35, 50,885 cells
     - final, extracted
     - +42.3
     - 0
     - +6.9
     - 213 tracks
     - 0
     - 9,406
     - *Predictor paths into the macro addresses and the grid's drop*
   * - signoff-01
     - aa83a22 (RTL and flow of b13866f), clean checkout
     - whole sign-off
     - +44.8 (sign-off)
     - 0
     - +6.8 (sign-off)
     - 213 tracks
     - 0
     - 9,406
     - *First whole sign-off run*
   * - b17
     - 5d720c3, 50,885 cells, new machine
     - final, extracted
     - +42.3
     - 0
     - +6.9
     - 213 tracks
     - 0
     - 9,406
     - *Stage margins and fitted wire values*
   * - b18
     - 1a3eece RTL, 49,928 cells, fitted wire values of b17
     - final, extracted
     - +38.0
     - 0
     - +2.7
     - not recorded
     - 0
     - 9,421
     - *Stage margins and fitted wire values*
   * - b19
     - as b18, repair to the stage margins, tag macros aimed earlier
     - final, extracted
     - +57.4
     - 0
     - +6.9
     - not recorded
     - 0
     - 9,405
     - *Stage margins and fitted wire values*
   * - b20
     - 26452ae, own placement repair
     - final, extracted
     - +54.1
     - 0
     - +5.4
     - not recorded
     - 0
     - 9,371
     - *Stage margins and fitted wire values*
   * - b21
     - 9f6ff80, wire values of b20
     - final, extracted
     - +50.4
     - 0
     - +4.9
     - 258 tracks
     - 0
     - 9,302
     - *Stage margins and fitted wire values*
   * - b22
     - 972b417, wire values of b20 and b21
     - final, extracted
     - +59.8
     - 0
     - +3.7
     - 186 tracks
     - 0
     - 9,357
     - *Stage margins and fitted wire values*
   * - signoff-02
     - 4aa5e8d (RTL of 1a3eece, flow of 972b417), layout b22
     - whole sign-off
     - +61.5 (sign-off)
     - 0
     - +3.5 (sign-off)
     - 186 tracks
     - 0
     - 9,169
     - *Second whole sign-off run*
   * - b23
     - eac7b62, flow moved into flow/common, outline as numbers
     - final, extracted
     - +59.8
     - 0
     - +3.7
     - 186 tracks
     - 0
     - 9,357
     - *Global routing overflow over the macro columns*
   * - pd
     - b23 with the macros' stack pads on tracks (``-ongrid``)
     - global route
     - +36.3
     - 0
     - +6.5
     - 74 tracks
     - not run
     - 9,326
     - *Global routing overflow over the macro columns*
   * - pd2
     - b23 with one macro stripe in four stacked, two cuts
     - final, extracted
     - +54.6
     - 0
     - +7.2
     - 0
     - 0
     - 9,311
     - *Global routing overflow over the macro columns* (static drop 2.19%)
   * - b24
     - pd2's grid, hold margin 14 ps
     - final, extracted
     - +42.1
     - 0
     - +9.7
     - 1 track
     - 0
     - 9,437
     - *Hold margin at the fast corner*
   * - b25
     - b24 with the don't-use cells barred in placement repair
     - final, extracted
     - +44.9
     - 0
     - +0.0
     - 2 to 4 tracks
     - 0
     - 9,477
     - *Hold margin at the fast corner*
   * - b26
     - b25 with the estimate after global routing from the rule file, values of b20 to b22
     - final, extracted
     - +58.7
     - 0
     - +11.0
     - 1 to 3 tracks
     - 0
     - 9,371
     - *Slack after global routing against extraction*
   * - b28
     - b26 with hold margin 18 ps, four-cut stacks, values of b26
     - final, extracted
     - +68.3
     - 0
     - +10.1
     - 1 to 2 tracks
     - 0
     - 9,377
     - *Hold margin at the fast corner*
   * - b29
     - b28 with a hold repair on the routed layout
     - final, extracted
     - +51.2
     - 0
     - +18.9
     - 1 to 2 tracks
     - 0
     - 9,545
     - *Hold margin at the fast corner*
   * - b30
     - hold margin 24 ps, values of b29 from OpenRCX
     - final, extracted
     - +46.5
     - 0
     - +16.8
     - 2 to 3 tracks
     - 0
     - 9,507
     - *Global routing overflow over the macro columns* (static drop 1.90%)
   * - b31
     - b30 with the M9 straps clear of the macro pin edges
     - final, extracted
     - +39.0
     - 0
     - +14.0
     - 1 track
     - 0
     - 9,536
     - *Global routing overflow over the macro columns*
   * - pd3f
     - b31 with eight-cut macro stacks
     - final, extracted
     - +34.6
     - 0
     - +15.2
     - 2 to 3 tracks
     - 0
     - 9,492
     - *Global routing overflow over the macro columns*
   * - b32
     - repair after global routing aims at 40 ps, values of pd3f
     - final, extracted
     - +55.2
     - 0
     - +14.5
     - 22 edges, 23 tracks
     - 0
     - 9,533
     - *Slack after global routing against extraction*
   * - b33
     - values of pd3f and b32; rebuilt by the first clean-checkout sign-off (hold +9.0 ps)
     - final, extracted
     - +52.7
     - 0
     - +13.6
     - 1 track
     - 0
     - 9,463
     - *Closing sign-off run*
   * - b34
     - hold margin 27 ps; the layout of the closing run
     - final, extracted
     - +50.2
     - 0
     - +19.3
     - 2 tracks
     - 0
     - 9,526
     - *Closing sign-off run*
   * - signoff-03
     - 0d62d85, clean checkout, layout b34 rebuilt
     - whole sign-off
     - +53.5 (sign-off)
     - 0
     - +14.6 (sign-off)
     - 2 tracks
     - 0
     - 9,338
     - *Closing sign-off run*
   * - b35
     - gaps of 4.32 um in the macro columns, estimate scaled to OpenRCX
     - global routing
     - +43.6
     - 0
     - +7.0
     - 4 tracks
     - not run
     - 9,579
     - *Global routing overflow, last tracks*
   * - b36
     - macros of a column abutted
     - global routing
     - +43.6
     - 0
     - +25.4
     - 1 track
     - not run
     - 9,560
     - *Global routing overflow, last tracks*
   * - b37
     - abutted, columns B and C half a macro lower
     - global routing
     - +42.2
     - 0
     - +27.0
     - 4 tracks
     - not run
     - 9,612
     - *Global routing overflow, last tracks*
   * - b38
     - b36 routed
     - detailed routing
     - +43.6 (global routing)
     - 0
     - +25.4 (global routing)
     - 1 track
     - 15
     - 9,560
     - *Global routing overflow, last tracks*
   * - b39
     - gaps of 2.16 um again, estimate scaled to OpenRCX
     - final, extracted
     - +45.0
     - 0
     - +20.4
     - 1 track
     - 0
     - 9,529
     - *Slack after global routing against extraction*
   * - o0 to o4
     - b39's tree database, changes to the global routing session alone
     - global routing
     - +37.3 to +43.8
     - 0
     - +21.3 to +26.5
     - 1 to 6 tracks
     - not run
     - not recorded
     - *Global routing overflow, crossing of column B*
   * - g1
     - b39's netlist, macro stacks on one stripe in two
     - final
     - +48.7
     - 0
     - +17.4
     - 1 track
     - 0
     - 9,590
     - *Static drop at the macros' supply stacks*
   * - g2
     - as g1, with 22 M9 straps over the macros
     - final
     - +44.6
     - 0
     - +17.7
     - 1 track after the repairs
     - 0
     - 9,595
     - *Static drop at the macros' supply stacks*
   * - g3
     - as g2, macro stacks on one stripe in four
     - final
     - +47.7
     - 0
     - +21.9
     - 0
     - 0
     - 9,567
     - *Static drop at the macros' supply stacks*
   * - b40
     - 52,520 cells (resynthesized with the 100 ps slew limit), drive and slew plan
     - final, extracted
     - +52.6
     - 0
     - +20.8
     - 8 tracks
     - 0
     - 11,631
     - *Drive and slew plan*
   * - b41
     - b40, immediate column at the east core edge
     - final, extracted
     - +50.5
     - 0
     - +23.0
     - 15 tracks
     - 0
     - 11,459
     - *Drive and slew plan*
   * - b42
     - b41, placer keeps none of its repairs
     - final, extracted
     - +49.6
     - 0
     - +10.4
     - 5 tracks
     - 0
     - 11,408
     - *Drive and slew plan*
   * - b43
     - b40, placer keeps none of its repairs
     - final, extracted
     - +51.6
     - 0
     - +18.8
     - 29 tracks
     - 0
     - 11,313
     - *Drive and slew plan*
   * - b44
     - b40, data macros of columns B and D upside down
     - global routing
     - +40.5
     - 0
     - +15.1
     - 11 tracks
     - not run
     - 11,654
     - *Global routing overflow, crossing of column B*
   * - b45, b46
     - b40 and b43, partial placement blockage in channel 1
     - detailed placement failed (DPL-0033)
     - not run
     - not run
     - not run
     - not run
     - not run
     - not recorded
     - *Global routing overflow, crossing of column B*
   * - b47
     - b40 at eight threads, same layout
     - final, extracted
     - +52.6
     - 0
     - +20.8
     - 8 tracks
     - 0
     - 11,631
     - *Drive and slew plan*
   * - b48
     - b43 at eight threads, same layout
     - final, extracted
     - +51.6
     - 0
     - +18.8
     - 29 tracks
     - 0
     - 11,313
     - *Drive and slew plan*
   * - b49
     - b47, stacks kept on one M4 stripe of the macros in two
     - final, extracted
     - +44.4
     - 0
     - -9.1
     - 12 tracks
     - 0
     - 11,629
     - *Static drop at the macros' supply stacks*
   * - b50
     - b47, M9 straps over the macros
     - final, extracted
     - +47.7
     - 0
     - +21.3
     - 2 tracks
     - 0
     - 11,619
     - *Static drop at the macros' supply stacks*
   * - b51
     - b50 routed again with the layout tool's repair of the routed layout on its own extraction
     - final, extracted
     - +47.7
     - 0
     - +21.3
     - 2 tracks
     - 0
     - 11,619
     - *Sign-off run on layout b52* (no pin over the limit in that extraction, no change)
   * - b52
     - b50 routed again with the ECO on sign-off's extraction (3 cells resized, 4 buffers)
     - final, extracted
     - +47.7
     - 0
     - +21.3
     - 2 tracks
     - 0
     - 11,619
     - *Sign-off run on layout b52*
   * - signoff-04
     - 00d7598, clean checkout, layout b39 rebuilt
     - whole sign-off
     - +48.5 (sign-off)
     - 0
     - +15.7 (sign-off)
     - 1 track
     - 0
     - 9,341
     - *Sign-off run on layout b39*
   * - signoff-05, first attempt
     - a71192b, clean checkout, layout b50 rebuilt
     - sign-off, stopped after the electrical check failed (3 pins over the slew limit)
     - +47.7 (flow)
     - 0
     - +21.3 (flow)
     - 2 tracks
     - 0
     - 11,619
     - *Sign-off run on layout b52*
   * - signoff-05
     - f023514, clean checkout, layout b52 rebuilt
     - whole sign-off
     - +40.7 (sign-off)
     - 0
     - +21.4 (sign-off)
     - 2 tracks
     - 0
     - 11,431
     - *Sign-off run on layout b52*
   * - eco-layout-01, test patch
     - 6_final.odb of signoff-05 with ``tests/cases/eco_layout_patch.json``
     - ECO GDS, chain check and shift simulation
     - +41.7 (OpenRCX)
     - 0
     - +21.3 (OpenRCX)
     - not recorded
     - 0
     - not recorded
     - *Invalidation ECO on the routed layout, first runs*
   * - eco-layout-01, comparison's patch
     - 6_final.odb of signoff-05 with ``build/eco/patch/patch.json``
     - edit, stopped at the driver check
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - *Invalidation ECO on the routed layout, first runs*
   * - eco-layout-01, amended trial
     - the comparison's patch with one pin tied low (no valid ECO)
     - slew and load step after routing, 169 violations left
     - +6.2 (estimate, repair)
     - 0
     - +26.1 (estimate, repair)
     - not recorded
     - 169
     - not recorded
     - *Invalidation ECO on the routed layout, first runs*
   * - eco-02a
     - 6_final.odb of signoff-05, patch of 565 cells and 64 registers
     - repair, released cells sized and moved; router stopped at about 100 violations
     - +4.5 (estimate)
     - 0
     - +27.0 (estimate)
     - not recorded
     - about 100
     - not recorded
     - *Invalidation ECO, patch and layout*
   * - eco-02b
     - the same patch
     - repair with released cells held
     - -137.1 (estimate)
     - -2,064
     - +27.0 (estimate)
     - not recorded
     - not run
     - not recorded
     - *Invalidation ECO, patch and layout*
   * - eco-02c
     - the same patch
     - repair, SLVT twins of released cells in place
     - -116.2 (estimate)
     - -1,922
     - +23.2 (estimate)
     - not recorded
     - not run
     - not recorded
     - *Invalidation ECO, patch and layout*
   * - eco-02d
     - patch of 838 cells and 64 registers, 29 cones from synthesis
     - route, 0 violations
     - -78.9 (estimate, repair)
     - -614
     - +23.3 (estimate, repair)
     - 1,281 tracks before routing
     - 0
     - not recorded
     - *Invalidation ECO, patch and layout*
   * - eco-02e
     - patch of 838 cells and 64 registers by the committed script (322 removed)
     - ECO GDS, chain check and shift simulation; frozen check fails on 10 moved cells
     - -92.3 (OpenRCX)
     - -1,180
     - +21.4 (OpenRCX)
     - not recorded
     - 0
     - not recorded
     - *Invalidation ECO, patch and layout*
   * - eco-03a
     - eco-02e's patch, new cells settled over 40 passes, useful skew
     - ECO GDS; slew and load step of the ECO after routing, one round
     - -84.8 (OpenRCX)
     - not recorded
     - +5.0 (OpenRCX)
     - not recorded
     - 0
     - not recorded
     - *Invalidation ECO, placement and timing closure*
   * - eco-03b
     - the same, with weights on the nets of failing paths
     - ECO GDS; three rounds of the slew and load step
     - -16.7 (OpenRCX)
     - not recorded
     - +20.2 (OpenRCX)
     - not recorded
     - 0
     - not recorded
     - *Invalidation ECO, placement and timing closure*
   * - eco-03c
     - the same, repair to 80 ps
     - ECO GDS; frozen check passes
     - +36.7 (OpenRCX)
     - 0
     - +21.4 (OpenRCX)
     - not recorded
     - 0
     - not recorded
     - *Invalidation ECO, placement and timing closure*
   * - eco-03
     - eco-03c by ``make eco-layout`` with the committed scripts, eight threads
     - ECO GDS, chain check and shift simulation, 1,819 cells added
     - +36.7 (OpenRCX)
     - 0
     - +21.4 (OpenRCX)
     - not recorded
     - 0
     - not recorded
     - *Invalidation ECO, placement and timing closure*
   * - signoff-06, first attempt
     - 51d8962, clean checkout, layout b52 rebuilt
     - release's sign-off and own checks; the ECO left out by the target's pattern
     - +40.7 (sign-off)
     - 0
     - +21.4 (sign-off)
     - 2 tracks
     - 0
     - 11,431
     - *Sign-off run of release 1.3*
   * - signoff-06, release 1.2
     - 09b1812, clean checkout, layout b52 rebuilt
     - whole sign-off
     - +40.7 (sign-off)
     - 0
     - +21.4 (sign-off)
     - 2 tracks
     - 0
     - 11,431
     - *Sign-off run of release 1.3*
   * - signoff-06, release 1.3
     - 09b1812, the ECO on b52, eco-03 rebuilt
     - whole sign-off of the ECO (SIGNOFF OPEN on the cells added)
     - +35.9 (sign-off)
     - 0
     - +21.4 (sign-off)
     - not run
     - 0
     - 11,595
     - *Sign-off run of release 1.3*
   * - eco-04
     - 6048ea9, the ECO with the packing mend on b52, scripts of eco-03
     - ECO GDS and sign-off (FAIL: slew, port skew, clock slew, port buffer), 2,164 cells added
     - +29.3 (OpenRCX)
     - 0
     - +9.6 (OpenRCX)
     - not run
     - 0
     - not recorded
     - *Packing mend, the ECO's patch and layout again*
   * - eco-05
     - patch without port nets, leaves halved, skew window, six slew rounds
     - ECO GDS, 2,148 cells added
     - +2.6 (OpenRCX)
     - 0
     - -6.6 (OpenRCX)
     - not run
     - 0
     - not recorded
     - *Packing mend, the ECO's patch and layout again*
   * - eco-06
     - clock nets first, leaves across the longer side, hold nets opened
     - ECO GDS, 2,091 cells added
     - +0.3 (OpenRCX)
     - 0
     - +15.6 (OpenRCX)
     - not run
     - 0
     - not recorded
     - *Packing mend, the ECO's patch and layout again*
   * - eco-06c
     - eco-06's route, slew rounds with setup sizing (12147c8)
     - ECO GDS and sign-off (SIGNOFF OPEN on the cells added), 2,105 cells added
     - +43.5 (sign-off)
     - 0
     - +16.0 (sign-off)
     - not run
     - 0
     - 11,618
     - *Packing mend, the ECO's patch and layout again*
   * - signoff-07, release 1.2
     - 1bce786, clean checkout, layout b52 rebuilt
     - whole sign-off
     - +40.7 (sign-off)
     - 0
     - +21.4 (sign-off)
     - 2 tracks
     - 0
     - 11,431
     - *Sign-off run of release 1.3 with the packing mend*
   * - signoff-07, release 1.3
     - 1bce786, the ECO with the packing mend on b52, eco-06c rebuilt
     - whole sign-off of the ECO (SIGNOFF OPEN on the cells added)
     - +43.5 (sign-off)
     - 0
     - +16.0 (sign-off)
     - not run
     - 0
     - 11,618
     - *Sign-off run of release 1.3 with the packing mend*

Pictures
--------

``layout.png`` and ``layout_placed.png`` show the final layout of run b52, which the runs signoff-05 and signoff-06 rebuilt. Both are generated files:
``make pictures`` draws them from the final DEF into ``build/pictures`` with ``flow/common/picture_shapes.tcl``
and ``flow/common/picture.py``, taking the block's units, macro labels and pin groups from
``flow/picture_groups.tcl``, and ``make pictures-commit PICTURE_RUN=b52`` copies them here. The run's name
stands in each picture's title and in the comment of its PNG file.

``layout.png``, the picture of the README, shows the twelve SRAM macros with their labels, the pins of each
interface on its edge, and the signal wiring on M5 to M7 drawn faintly over the macros. ``layout_placed.png``
colours every standard cell by unit and gives each group's count in its legend. Taps, fill and decap cells
are not drawn.

Registers and clock gates carry their unit in their names, but synthesis numbers the combinational cells.
Each numbered cell is therefore given the unit of the nearest named cell in its fanout, or, where it feeds
only macros or ports, the unit of the nearest one in its fanin. The way select holds no register, so its
cells are found from the kept nets at its outputs. Logic that one module computes for a register of another
is counted with the register's unit, so the counts below are an attribution by connectivity, not a count
from the RTL hierarchy. Clock tree, repair and scan buffers are drawn in colours of their own.

.. list-table:: Standard cells of b52 by group, 83,667 in all (90,120 with the 6,453 taps)
   :header-rows: 1

   * - Group
     - Cells
   * - Lookup (``u_lookup``)
     - 7,588
   * - Way select (``u_read``)
     - 2,791
   * - Read (``u_read``)
     - 1,430
   * - Queue (``u_queue``)
     - 23,509
   * - Fill (``u_fill``)
     - 14,012
   * - Control (``u_control``, ``u_divider``)
     - 1,168
   * - Clock tree buffers
     - 769
   * - Repair and hold buffers
     - 32,250
   * - Scan output buffers
     - 16
   * - Ties and logic that reaches no named cell
     - 134

``eco_layout_placed.png`` shows the ECO's final layout of run eco-06c, coloured by the same groups.
``make eco-pictures`` draws it from ``build/eco/final/uop_cache.def`` with
``flow/eco/picture_groups.tcl``, which adds one group ahead of the release's: the cells that the ECO's
scripts name (``eco_cell_*`` of the patch, the cleared-set register ``u_fill/cleared_sets``, the clock
buffers ``clkbuf_eco_*`` and ``clkskew_eco_*`` and the halfway buffers ``limit_eco*``). Patch cells that
keep a released cell's name and the repair's own buffers fall into the release's groups.
``make eco-pictures-commit PICTURE_RUN=eco-06c`` copies it here.

.. list-table:: Standard cells of eco-06c by group, 85,388 in all (without the 6,453 taps)
   :header-rows: 1

   * - Group
     - Cells
   * - ECO cells named by its scripts
     - 857
   * - Lookup (``u_lookup``)
     - 7,545
   * - Way select (``u_read``)
     - 2,791
   * - Read (``u_read``)
     - 1,430
   * - Queue (``u_queue``)
     - 23,535
   * - Fill (``u_fill``)
     - 13,947
   * - Control (``u_control``, ``u_divider``)
     - 1,168
   * - Clock tree buffers
     - 769
   * - Repair and hold buffers
     - 33,196
   * - Scan output buffers
     - 16
   * - Ties and logic that reaches no named cell
     - 134
