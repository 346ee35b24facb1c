Predictor paths into the macro addresses and the grid's drop
============================================================

Runs b9 to b16 took the depth-35 netlist to GDS. They decided the hold margin, the macro clock aim and
the M9 strap pitch.

Hold margin (b9, b10)
---------------------

b9 ended at -24.5 ps of setup (TNS -109.6 ps) after extraction, on ``pred_addr`` into the address pins
of ``u_data0`` and ``u_data1``: the port buffer, the slot multiplexer and five delay cells (HB3, HB3,
HB2, HB1, HB1, about 250 ps at SS) that hold repair had put in front of the macro, whose pins need 50 ps
of hold at the fast corner on top of 10 ps of uncertainty and the flow's 10 ps hold margin. The capture
clock at the macro (269 ps, early) and the port's reference (295.7 ps, late) differ by the 5% clock
derates with no common path. The flow's hold margin was lowered from 10 to 5 ps, since the flow's and
sign-off's hold had agreed within 0.5 ps on b7. b10 ended at +7.0 ps setup and +6.9 ps hold, and
sign-off's slack check on b10 gave +11.2 ps setup and +6.4 ps hold.

Macro clock aim (b12)
---------------------

The macros were then clocked 20 ps ahead of the flip-flop mean, inside sign-off's port window of
62.5 ps (5% of the period), so that the hold on their inputs needs fewer delay cells. This took 725
delay cells off the predictor paths (2,860 and 2,801 hold buffers after the tree and global routing,
against 3,449 and 2,937 in b11).

Grid drop (b12, b13)
--------------------

The flow's grid analysis of b12 read 19.7 mV worst on VDD, against the specification's 12.6 mV (2% of
0.63 V). The worst point was a rail segment between column D and the immediate macros with a single via
stack: 7.8 mV at the stack and 12 mV more along 13 um of rail under the dense merge logic. The M9 straps
of each net were set 10.8 um apart instead of 21.6 um. b13 read 7.97 mV on VDD and 8.38 mV on VSS, at
the flow's power estimate of 65.3 mW (not sign-off's workload power).

Result (b13, repeated exactly by b15 and b16)
---------------------------------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Margin held
     - Hold WNS (ps)
     - Notes
   * - placement
     - +101.5
     - 100, met
     - +1.5
     - 8,880 um2 of cells
   * - clock tree
     - +5.9
     - 60, missed
     - +5.0
     - 66,970 cells
   * - global route
     - +35.7
     - 30, met
     - +7.4
     - 213 tracks over the reduced reserve, every edge with free tracks
   * - final, extracted
     - +42.3
     - 0, met
     - +6.9
     - 69,981 cells, 9,406 um2, 0 router violations

Sign-off's slack and electrical checks on b15 passed, with +44.8 ps of setup and +6.8 ps of hold.

The tree stage misses its margin on ``pred_addr`` into the data macro addresses: the delay cells that
the macros' hold needs, and the clock derates against the port's reference register. A second repair
round after the tree (b14) gained nothing beyond run-to-run spread and was taken out. Global routing
still ends with overflow against the reduced reserve, although every such edge has free tracks and
detailed routing ends clean. About 5,800 hold buffers (8% of the cells) sit mostly on macro inputs.
