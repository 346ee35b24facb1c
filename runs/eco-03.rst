Invalidation ECO, placement and timing closure
==============================================

Runs eco-03a to eco-03c start from the patch of run eco-02e (838 cells and 64 registers added, 322 cells
removed, ``build/eco/patch/patch.json`` from the committed patch script) on the released routed database of
signoff-05, and change only the layout steps. Run eco-03 is ``make eco-layout`` with the committed scripts
of the three, on eight threads, followed by the ECO's views, sign-off run and own checks. Every figure comes
from the step reports in ``build/eco/layout*/`` (``edit.txt``, ``repair.txt``, ``route.txt`` and the timing
reports beside them) and, for eco-03, from the sign-off command's report.

Placement of the new cells
--------------------------

In eco-02e the worst path, from ``fill_addr[5]`` through the 64-way select of the cleared bit into the
fill unit, ran through 25 new cells spread over more than 700 um of the die::

   input230 (56,4) -> rebuffer1463 (58,38) -> remap49029 (39,20) -> rebuffer48560 (91,17) -> load_slew47938 (103,86)
   -> ... -> rebuffer49174 (118,89) -> remap49250 (136,92) -> ... -> remap49080 (56,28) -> u_fill/carry_offset[0]

The edit placed each new cell once, at the mean of its connected pins, and cells joined only to other new
cells took the first guesses of their neighbours. The 64 registers of the cleared sets ended at
(139,126), by the lookup unit, while the fill unit's control registers stand between (48,15) and (56,119).

eco-03a lets the new cells settle over 40 passes, each cell moving to the mean of its nets with each net
counted once at the mean of its other pins. The last pass moved the cells 0.12 um on average. The same
path still crossed the die, because the cleared-set registers follow the lookup unit's decode of the
invalidated set, which the patch reuses, as strongly as the select that reads them::

   remap48518 (138,76) -> eco_cell_653 (143,128) -> rebuffer48643 (143,107) -> eco_cell_645 (102,82)
   -> eco_cell_643 (80,41) -> eco_cell_589 (59,56) -> remap49104 (56,103) -> eco_cell_1273 (101,74) -> u_fill/state[1]

eco-03b weighs the nets of the paths that miss setup on the placement estimate, up to nine times for the
worst, and lets the cells settle again, twice. The edit's timing on the estimate after global routing then
reads -401.3 ps where eco-03a read -734.5 ps, with unbuffered nets in both.

.. list-table:: Edit step
   :header-rows: 1

   * - Run
     - Placement
     - Legalisation shift, mean / median / largest (um)
     - Setup WNS after the edit (ps, estimate)
   * - eco-02e
     - one pass at the mean of the pins
     - not recorded
     - -980.6
   * - eco-03a
     - 40 passes at the mean of the nets
     - 9.51 / 4.73 / 55.50
     - -734.5
   * - eco-03b, eco-03c, eco-03
     - the same, then two rounds with weights on slow paths
     - 10.18 / 4.57 / 55.38
     - -401.3

Useful skew
-----------

The fill unit's state registers capture the cleared bit behind the west edge's 500 ps input delay, and in
eco-02e ``u_fill/fill_ready`` was clocked at 258 ps, 49 ps before the mean arrival of 307 ps that the input
delay counts from. The paths that these registers launch kept more than 200 ps. The repair now gives a
flip-flop that still misses setup its clock through one more buffer of its leaf's master, where its own
paths keep 60 ps more than the margin and its hold 10 ps more, and opens its scan input for hold cells. In
eco-03a five buffers (``state[1]`` behind three) took the estimate after repair from -18.8 ps to +30.6 ps;
the first try left the scan inputs of ``fill_ready`` and ``state[1]`` at +5.8 ps of hold, which opening
their nets mended (+27.0 ps, two hold cells).

Slew and load step after routing
--------------------------------

The release's own step after routing had sized ten released cells in eco-02e, and legalisation shifted
them, which sign-off's frozen placement refused. The ECO's own step (``flow/eco/limits.tcl``) holds every
released cell. In eco-03a its one round put a weak buffer on the worst path::

   routed, before the step:  func setup WNS -53.4 ps TNS -174.2 ps (slow), 5 slew or load violations
   after the step:           func setup WNS -84.8 ps TNS -566.1 ps (slow), hold WNS 5.0 ps, 4 slew or load violations
      rebuffer49994 (BUFx12f to BUFx24) -> load_slew50264 (BUFx2_ASAP7_75t_L, new) 82.2 ps -> rebuffer49995

In eco-03b one round left two pins over the limit, both on long nets whose drivers are held, which the
repair does not buffer: ``rebuffer35384/A`` at 113.4 ps on the released net ``net23053``, which the router
had taken round the new cells (29 lines of route in the release, 91 after), and ``load_slew48934/A`` at
123.2 ps. The step now runs up to three rounds with OpenRCX between them, and puts a buffer of the driver's
master halfway along such a net. Its first form also buffered the macro clock net at ``clkbuf_macro_3/A``,
which delayed the clock of ``u_data3`` and left hold at +1.0 ps on its write data; clock nets are now left
alone, and that pin, between the limit less 5% and the limit, stays for the sign-off check.

Repair margin
-------------

With the weights and 40 ps of repair margin, eco-03b met setup on the estimate after repair by +42.3 ps
but read -16.7 ps on OpenRCX after the three rounds above, on the path from ``pred_flush`` into the
cleared-set register, whose long wires the estimate put 59 ps short::

   pred_flush (in) 1136.9 -> ... -> eco_cell_1669 (OA331x1) -> rebuffer48519 (BUFx2, 80.5 ps slew)
   -> load_slew48937 (BUFx2) -> load_slew48939 (BUFx2) -> eco_cell_1667 -> u_fill/cleared_sets[56]/D 1496.5   slack -16.69

eco-03c repairs to 80 ps, twice the flow's margin. The repair cannot reach it with the released cells
held (+40.5 ps), but the paths left are shorter, and on OpenRCX the ECO's own paths keep 48 ps or more.
The worst endpoint is then the release's own tag macro address, 5 ps below its released slack.

.. list-table:: Repair and routing (mode func, setup at SS, hold at FF)
   :header-rows: 1

   * - Run
     - After repair, estimate: setup / hold (ps)
     - Routed and finished, OpenRCX: setup / hold (ps)
     - Slew or load violations
     - Cells added
   * - eco-02e
     - -31.8 / +23.2
     - -92.3 / +21.4
     - 5
     - 2,031
   * - eco-03a, 40 passes, useful skew
     - +30.6 / +27.0
     - -84.8 / +5.0 (scan inputs not yet opened)
     - 4
     - 1,676
   * - eco-03b, net weights, three rounds after routing
     - +42.3 / +27.0
     - -16.7 / +20.2
     - 0
     - 1,610
   * - eco-03c, repair to 80 ps
     - +40.5 / +27.0
     - +36.7 / +21.4
     - 0
     - 1,819
   * - eco-03, the committed scripts
     - +40.5 / +27.0
     - +36.7 / +21.4
     - 0
     - 1,819
   * - the release (b52), timed the same way
     - +43.2 / +27.0
     - +41.7 / +21.3
     - 0
     - none

eco-03 repeats eco-03c line for line (the edit ran on six threads in eco-03b and eco-03c and on eight in
eco-03, with the same counts and timing). In eco-03 the repair added eight clock buffers for twelve
flip-flops, swapped 47 released cells to their SLVT twin in place, and added 50 hold cells. The router
left no violation in its first call. The three rounds after routing changed 6, 2 and 3 cells, and the
pin ``clkbuf_macro_3/A`` stayed between the limit less 5% and the limit. Sign-off's frozen check on
eco-03c (``signoff run signoff/uop_cache_eco.toml --only frozen``) passed all six items::

   PASS  frozen       6 of 6 items passed, 257 s
           note: placement: frozen.except allows 322 changes

Cells added
-----------

The layout adds 1,819 cells where the ECO's goal allows 1,200: 838 combinational cells and 64 registers of
the patch, 3 clock leaf buffers of the edit, and 914 of the repair and the step after routing (678
buffers among them, 8 for useful skew, and 50 hold cells). The goal counted 697 cells of synthesis for the
fill unit alone and the release's 0.72 repair cells for each synthesized one. The patch is larger because
29 endpoints take whole cones from synthesis (273 cells) where the cleared bit entered released logic
built for an early register, and the repair adds 1.0 cell for each patch cell because the new cells go
into rows that the release had filled, 10 um from their place on average and up to 55 um. Repairing to
40 ps in place of 80 saved 209 cells and missed setup by 16.7 ps.

Views and sign-off
------------------

The hand-off views of eco-03 are committed in ``views/eco`` (``make eco-handoff``, ``make eco-views``).
The run signoff-06 rebuilt eco-03 from a clean checkout with the same counts and timing, and ran the
ECO's sign-off and own checks on it (record *Sign-off run of release 1.3*): SIGNOFF OPEN, with every check
passing but the goal on the cells added.
