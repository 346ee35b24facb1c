Stage margins and fitted wire values
====================================

Runs b17 to b22 took the block from the first sign-off's layout to one that holds every stage's setup
margin, and fitted the wire values used before routing to extraction. All ran on eight threads from the
synthesized netlist to the routed GDS, each in about eight minutes. b17 is the flow of commit 5d720c3 on
a new machine, and it repeated b13 exactly. b18 and later carry the set-wide invalidation, ``inv_all``
and the discarding of decoder beats (commits 00ddcc7 and 1a3eece). Synthesis reads the wire values
too, so the count moved with them: 49,928 cells for b18 and 50,759 for b22.

Wire values (b17 to b21)
------------------------

On b17 the platform's per-layer values missed extraction by up to 55.6% (M2 resistance) and 13.2% (M5
capacitance). ``make rc-calibrate`` fits every routed signal net's extracted resistance and capacitance to
its length on each layer and its vias, and writes the fitted values as ``flow/tech/block_rc.tcl``, which
synthesis, every layout stage and the stage timing now read. Resistance has matched to 0.1% on every run
since. The capacitance fitted per layer moved from run to run by more than the 5% allowed, although each
run's fit moves by no more than about 2% either way over random halves of its nets:

.. list-table:: Capacitance fitted per layer, fF/um
   :header-rows: 1

   * - Run, values used
     - M2
     - M3
     - M4
     - M5
     - M6
     - M7
     - Layers outside 5%
   * - b18, values of b17
     - 0.212
     - 0.158
     - 0.208
     - 0.203
     - 0.160
     - 0.155
     - M6 (16.5%)
   * - b19, values of b17
     - 0.199
     - 0.159
     - 0.211
     - 0.200
     - 0.182
     - 0.158
     - none (3.7% worst)
   * - b20, values of b17
     - 0.204
     - 0.152
     - 0.212
     - 0.207
     - 0.172
     - 0.153
     - M6 (8.2%)
   * - b21, values of b20
     - 0.205
     - 0.141
     - 0.224
     - 0.202
     - 0.174
     - 0.165
     - M3 (8.0%), M4 (5.3%), M7 (7.2%)
   * - b22, values of b20 and b21
     - 0.211
     - 0.171
     - 0.203
     - 0.183
     - 0.172
     - 0.152
     - M3 (14.4%), M4 (7.2%), M5 (11.5%)

The values used for b22 were fitted to the nets of b20 and b21 together, within 4.0% of each run's own
fit, and b22 still missed on three layers. The misses pair up across layers of one direction: on b22 M3
reads 14.4% above the values used and M5 11.5% below, while the length-weighted capacitance of the
vertical layers (M3, M5, M7) is within 0.2% of the values used and that of the horizontal layers (M2, M4,
M6) within 2.5%. The fit of net totals cannot tell apart the layers that a net's wires run on together,
so its split between M3 and M5, or M4 and M6, moves with the routing, and the check's 5% per layer is
below what this method resolves. Resistance is fitted to 0.1% on every layer, because its per-layer
values differ by up to three times and the vias carry their own terms. This item stays open: a
per-layer figure needs extraction that reports capacitance by layer.

Clock tree margin (b17 to b21)
------------------------------

b17 missed the tree stage's 60 ps by 54 ps on ``pred_addr`` into ``u_data2``'s address::

    810.00 1127.72 ^ input external delay     (reference register at 317.7 ps)
     78.19 1327.43 v hold13992/Y (HB3xp67_ASAP7_75t_L)
                   ^ u_data2/u_macro/clk      257.71 ps
      5.94         slack (MET)

The macros had been hung 20 ps ahead of the mean register arrival (292.7 ps), but the repair after the
tree resized registers and moved cells, and the mean rose by 25 ps while the macros stayed. Repair also
stopped at zero slack, since it kept no margin. b18 fed the macros again after setup repair, and the
stage still ended at +5.6 ps: a 95 ps delay cell (HB4xp67) now sat on the shared predictor input,
put there for the tag macros, whose address paths are short and missed the fast corner's hold by about
9 ps.

b19 aimed the tag macros 50 ps ahead of the mean and the others 20 ps, and repaired to the stage's margin
(60 ps after the tree, 30 after global routing). The tree stage reached +63.5 ps, but placement fell to
+45.2 ps: the flow's repair after placement pads hold against ideal clocks, and it had put 544 delay cells
on the predictor paths for the macros' 50 ps hold. b20 replaced that repair with the project's own
(``flow/place_repair.tcl``), which repairs setup alone with 100 ps in hand and leaves hold to the tree
step. b21 repairs the tree stage to 70 ps, because b20 had ended it at +60.9 ps.

.. list-table::
   :header-rows: 1

   * - Run
     - Placement
     - Tree
     - Global route
     - Final
     - Hold, final
     - Cells
   * - b17
     - +101.5
     - **+5.9**
     - +35.7
     - +42.3
     - +6.9
     - 69,981
   * - b18
     - not measured
     - **+5.6**
     - **+27.8**
     - +38.0
     - +2.7
     - 69,198
   * - b19
     - **+45.2**
     - +63.5
     - +43.9
     - +57.4
     - +6.9
     - 69,234
   * - b20
     - +143.4
     - +60.9
     - +43.1
     - +54.1
     - +5.4
     - 68,687
   * - b21
     - +152.7
     - +72.8
     - +40.7
     - +50.4
     - +4.9
     - 68,520
   * - b22
     - +148.1
     - +73.0
     - +54.0
     - +59.8
     - +3.7
     - 68,967

Setup in ps at SS against margins of 100, 60, 30 and 0 ps, from the flow's databases with the stage
timing script; hold in ps at FF. Every run routed with 0 violations.

Slack after global routing
--------------------------

Slack after global routing still differs from extracted slack by more than 30 ps: 68.6 ps on b17, 51.9 ps
on b20, 71.3 ps on b21 and 60.6 ps on b22 (``u_queue/head_copy[0][1][11]``), with extraction the more
optimistic by 13 to 23 ps on average over the 500 worst endpoints. The estimate from the global routes, written to SPEF on b18 and
compared net by net, has 8% more capacitance than extraction on signal nets and 28% more on clock nets,
with resistance within 4%. The clock nets are extracted at 0.13 to 0.15 fF/um on M4 to M7 where signal
nets are at 0.16 to 0.21, and the estimate prices both alike, so every clock latency reads about 12% long
after global routing (405 against 354 ps at the latest register on b18). The per-layer values cannot take
up either difference without missing the per-layer correlation, and the estimator has no separate values
for clock wires. This item stays open.

Sign-off's layout and timing checks on b22
------------------------------------------

The sign-off command ran on b22 with every check that needs no bench run (``--only`` size, equiv, rtl,
structure, crossings, placement, macros, grid, routing, antenna, drc, lvs, corners, parasitics, slack,
clocks, electrical, sdc, constrained and exceptions; 35 minutes at ``-j 8``)::

    PASS  slack        36 of 36 items passed, 531 s
    PASS  drc          3 of 3 items passed, 1777 s
    PASS  clocks       13 of 13 items passed, 2108 s
    figures: synth_cells=50747 ... setup_slack_ns=0.061547 hold_slack_ns=0.003505 timed_endpoints=41420
    SIGNOFF PARTIAL uop_cache (not signed off): 19 passed; not applicable: antenna; not run: lock, design,
    bench, coverage, mutants, gatesim, frozen, power, ir, rebuilt, levels, goals, faults, record

Every check that ran passed, with +61.5 ps of setup and +3.5 ps of hold. The bench was still being brought
to the new rules, so the function checks, power and IR were left to the whole run.
