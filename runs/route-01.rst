First clock tree and routing passes
===================================

Runs b1 to b7 took the placed block through the clock tree, global routing, detailed routing and the
GDS for the first time, on the RTL of b27e9f8 with the lookup unit's first timing changes (47,374 cells
at depth 32).

Macro clocks (b1, b2)
---------------------

With the macro clock pins hung on the nearest ungated leaf net after the tree, three macros shared one
BUFx4 leaf 133 um away. A macro clock pin loads 25 fF against 0.4 fF for a flip-flop, so ``u_imm0``
was clocked at 541 ps against 135 to 285 ps for the flip-flops::

   report_clock_latency: clk skew 406.7 ps
   hold: 2,997 endpoints failing, worst -101.2 ps at u_tag0/u_macro/addr_in[3]
   4,813 hold buffers, -26.4 ps left at u_imm0/u_macro/ce_in (RSZ-0066)

Each macro now gets a clock buffer of its own beside its pin, fed from the ungated tree net that
brings it nearest its aim. b2 put the macros 17 to 49 ps after the flip-flop mean with hold met.

Congestion over column B (b4)
-----------------------------

Global routing with the flow's 25% reserve on M2 to M7 overflowed 1,520 tracks on 1,186 gcell
edges, 1,370 of them on M6, horizontally over column B. The congestion report showed the read data of
``u_data2`` and ``u_data3`` running to way-select gates placed under columns C and D: the netlist mixed
ways of different columns in its first gates, so the placer put the select between all eight macros,
and the data of columns A and B crossed column B on M6, the only horizontal layer over the macros. Two
fixes followed. The reserve on M5 to M7, which carry no pins there, was lowered to 10% (overflow 207 to
222 tracks, every edge with free tracks). The RTL was changed to select the hit way in two partial
selects of four ways each (commit f82dae4), which run b11 measured at 110 tracks.

Grid cut spacing (b5)
---------------------

Detailed routing left no signal violation after five rounds (12,419 to 0), but 536 V8 cut-spacing
violations on VDD and VSS at every M8 and M9 crossing: the via array of an M8 strap lying over a rail of
its own net stood 0.017 um from the rail stack's own cuts, against 0.057 um. The M8 straps were made
0.136 um wide and laid midway between a VDD and a VSS rail, which left no close pair and a clean
``check_power_grid``.

Result (b7)
-----------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Notes
   * - placement
     - +41.5
     - +0.4
     - margin 100 missed
   * - clock tree
     - +8.2
     - +9.7
     - margin 60 missed
   * - global route
     - +24.6
     - +9.7
     - margin 30 missed, 243 tracks over the reduced reserve
   * - final, extracted
     - +43.1
     - +8.5
     - 0 router violations

The worst paths at every stage were RTL structure: the queue's head pointer copies (fanout 84) into the
``ren_*`` outputs, ``pred_flush`` into clock gate enables of the read unit, and ``pred_valid`` into the
lookup unit's slot choice. The RTL was changed for each (commits 16e75c3, f610489 and b13866f).
