=============================
Invalidation ECO bench cases
=============================

These cases are played by the testbench of the invalidation ECO
(*uop_cache specification*, section *Invalidation ECO*), in the run
``test=cleared_sets``. Each is a trace of the protocol models replayed at
the ports. The models found no
counterexample to the ECO's rules as written, so every case but E5 is the
trace of a planted bug of the new rules, and E5 is the ECO's main case,
which a cover of both models reaches.

The cases use four windows. A is at 0x0000_0000_0800 and B at
0x0000_0000_1000, both in set 0. D is at 0x0000_0000_07E0, the window
before A, in set 63. C is at 0x0000_0000_1020, the window after B, in set 1.
"Invalidation of A" means ``inv_valid`` with ``inv_addr`` = A[47:5]. Each
window is one line at entry 0 sent in two beats, the second with
``fill_last``, unless a case says otherwise. The models commit a fill three
cycles after its last beat and the design later (section *Writes and
commit*), so the cycles below are counted from events at the ports, and a
case that names the cycle before the commit cycle is swept over every cycle
from the first beat to two cycles past the commit.

.. list-table::
   :header-rows: 1
   :widths: 6 70 24

   * - Case
     - Sequence and expected outcome
     - Planted bug
   * - E1
     - D's two beats are taken in cycles F and F+1. ``inv_valid`` for A in a
       cycle X from F to the cycle before D's commit cycle, with
       ``pred_flush`` low, drops D's fill in cycle X+1, and no line of D
       becomes valid. Beats of D are discarded from cycle X+1 up to the next
       flush, and so are beats of B, which lies in set 0 with A, while a
       window of C (set 1) sent in the same span is cached. With X at
       D's commit cycle, D's line is valid at the end of X and cleared at
       the end of X+2. A request for D after the flush misses in every case.
     - pipeline 19, message 12 (the set before set 0 taken as set -1, not
       63)
   * - E2
     - As E1 with ``pred_flush`` high in cycle X. D's fill is still dropped
       in cycle X+1 and no line of D becomes valid. No beat is discarded
       after the flush, so D sent again from cycle X+1 is cached and a
       request for D after its commit hits.
     - pipeline 20 (the registered drop without the set before the
       invalidated one)
   * - E3
     - A's two beats in cycles F and F+1, and ``inv_valid`` for A with
       ``pred_flush`` in a cycle X before A's commit cycle. A's fill is
       dropped in cycle X+1 and no line of A becomes valid. Repeat with
       ``inv_valid`` for C, which drops a fill of B in the same way, and for
       D, which drops neither: a fill of A or B then commits and a request
       for it after the commit hits.
     - pipeline 13 and message 10 under the ECO's rules (the drop taken
       from the cleared-set register alone)
   * - E4
     - ``inv_all`` in cycle X with ``pred_flush`` low, A's two beats from
       cycle X+1, and ``pred_flush`` with a request for A after the cycle in
       which A would have committed. Every beat of A is discarded,
       ``fill_ready`` stays high, and the request misses. Repeat with
       ``invalidate_all`` written through the control port in place of
       ``inv_all``, and with D in place of A.
     - pipeline 21, message 13 (``inv_all`` sets no bit)
   * - E5
     - A's two beats in cycles F and F+1, and ``inv_valid`` for D in one
       cycle X from F to past A's commit, with ``pred_flush`` low. A's fill
       is not dropped and commits, one slot later when the invalidation's
       slot falls on one of its write slots, and a request for A after the commit hits, before and
       after the next flush. A window of D sent between X+1 and the flush is
       discarded, and one sent after the flush is cached. Repeat with B in
       place of A.
     - none (covers "a fill commits while another set's beats are
       discarded")

Fourth-line cases
=================

The ECO also changes how the fill unit packs a window past its third line
(*uop_cache specification*, sections *Line rules* and *Fill unit*). A window
that needs a fourth line is decided by allocation rule 1 after its last beat
is packed, so every valid line of the window is cleared and counted as
evicted and nothing is written. A packing fault (*uop_cache interface*,
section *Fill window*) discards the window while it is collected, with
nothing evicted, wherever the fault lies against the fourth line. The
released fill unit stopped following instructions at the fourth line.

Each window of these cases is played after a core reset:

1. The lines of the same window from a later entry are filled. In F1 these
   are the microcoded instruction and the ALU operation after it (two
   lines), in F2 to F7 the ALU operation at the end (one line). A request
   at each of their entries hits and delivers the model's micro-ops, and
   EVICT_LO is read.
2. The window is sent from entry 0 in the beats that the case gives.
3. A request at entry 0 misses. In F1 the requests of step 1 miss and
   EVICT_LO has counted 2 more. In F2 to F7 they hit with the same
   micro-ops and EVICT_LO is unchanged.

The bench also checks that the reference model gives each window the
outcome of the case (four lines, or the fault). In the windows, U stands
for an unconditional branch of one micro-op and one byte, so branches at
bytes 0 to 3 take lines 0 to 3, and the last instruction is an ALU
operation that ends at byte 33. Beats are given as slot counts, 4 + 5
meaning a beat of four slots followed by one of five. A window that needs
no fourth line even without its fault is noted as a window of three lines.

.. list-table::
   :header-rows: 1
   :widths: 6 60 34

   * - Case
     - Sequence and expected outcome
     - Released RTL
   * - F1
     - Three or four U from byte 0, a microcoded instruction over the next
       20 bytes and the ALU operation. The instruction has two to six
       micro-ops, or five with a 64-bit immediate on the third (six
       slots). It is cut after each of its slots, or sent whole, both in
       the beat of the branches where they fit together and at the start of
       the next beat. Where the branches and the first part of the
       instruction do not fit one beat, the first branches take a beat of
       their own before it. A cut between the halves of the immediate is
       among them, and it is a legal continuation too. The window needs
       five or six lines, so rule 1 evicts both cached lines (55 windows).
     - 24 windows failed, with 13 or 14 errors each. They are every cut of
       an instruction that takes nine slots or more with its branches (six
       slots after three U, five or six after four U). Both cached lines
       still hit and EVICT_LO did not change. Every window with the
       instruction whole passed.
   * - F2
     - An instruction of two micro-ops cut between them, so that a
       non-microcoded instruction continues into the next beat. It is
       placed after two U (3 + 2, three lines), before four U (1 + 6),
       after three U, where it would open the fourth line (4 + 2), and
       after four U (5 + 2, and 5 + 2 + 2 with two more instructions after
       the branches). Discarded, nothing evicted.
     - All five passed.
   * - F3
     - As F2 with a 64-bit immediate cut between its halves, in the same
       five windows.
     - All five passed.
   * - F4
     - An instruction of four micro-ops with a nonzero ``fill_imm`` each,
       which needs four immediate fields. It is placed after two U
       (2 + 5, three lines), before four U (6 + 3), after three U (3 + 5),
       and after four U (3 + 6 with the fourth U in the instruction's beat,
       4 + 5, and 4 + 2 + 5 with two more instructions). Discarded,
       nothing evicted.
     - The three windows after four U failed, with 4 errors each. The
       cached line missed and EVICT_LO counted 1. The others passed.
   * - F5
     - As F4 with a 64-bit immediate on the first micro-op (five slots,
       four fields), in beats 2 + 6, 6 + 4, 3 + 6, 4 + 6 and 4 + 2 + 6.
     - 4 + 6 and 4 + 2 + 6 failed as in F4. The others passed.
   * - F6
     - A microcoded instruction of seven micro-ops, whose continuation into
       the next beat is legal. It is placed after one U (5 + 4, three
       lines), before four U (6 + 6), after three U (6 + 5), and after four
       U (6 + 6, and 4 + 6 + 2 with the instruction in a beat of its own).
       Discarded, nothing evicted.
     - 4 + 6 + 2 failed as in F4. The others passed, 6 + 6 after four U
       among them.
   * - F7
     - As F6 with six micro-ops, the fifth with a 64-bit immediate, which
       makes seven slots. The upper half of the immediate is the sixth
       slot, so no beat starts with it.
     - As F6.

The released results come from ``+test=fourth_line`` on the released RTL
in the build of ``make eco-bench-released``, and every error of
``test=fill_rules`` there lies in these windows or in a later read of
EVICT_LO. On a copy of the reference model whose packing stops at the
fourth line, the model check failed on the nine windows of F4 to F7 with
the fault after four U. The copy is not kept. F2 and F3 passed on that
copy too, because the model checks the beat boundaries before it packs.

Runs
====

Sign-off takes at most twelve bench runs, so ``test=cleared_sets`` follows
``test=protocol_models`` in one run, ``test=protocol_models,also=cleared_sets``,
in the ECO's design description and in ``make eco-bench``. The table gives
the run and the bench task of each case that the ECO must have. Cases in
other runs are released cases, which the ECO's bench judges by its
cleared-set model, with the expectations that the ECO changes.

The fourth-line cases are played at the end of ``test=fill_rules``, and
``+test=fourth_line`` plays them alone. The run took 2.9 and 3.9 seconds
with them in two runs of ``make eco-bench``, against 0.7 seconds before.
They make ``test=fill_rules`` fail on the released RTL, so it is one of the
runs that ``make eco-bench-released`` expects to fail.

.. list-table::
   :header-rows: 1
   :widths: 40 28 32

   * - Case
     - Run
     - Task
   * - E1, and an invalidation of the set after the window in collection
       (A's set 0 after D's set 63), in every cycle from D's first beat to
       its commit
     - ``cleared_sets``
     - ``set_before_set_zero``, flush low
   * - E2
     - ``cleared_sets``
     - ``set_before_set_zero``, flush in cycle X
   * - E3, and ``inv_all`` with ``pred_flush`` in one cycle after D's
       last beat, which drops D although the flush leaves every set
       unmarked
     - ``cleared_sets``
     - ``invalidation_with_flush_after_beats``
   * - E4, ``inv_all`` and ``invalidate_all``
     - ``cleared_sets``
     - ``discard_after_clear_every``
   * - ``inv_all`` while a window is in collection, which drops it
     - ``invalidate``
     - ``test_invalidate``, the window filled across ``inv_all``
   * - E5, an invalidation while a window of another set (set 63 before
       set 0) is collected or waits for its commit
     - ``cleared_sets``
     - ``fill_beside_invalidation``
   * - An invalidation of an unrelated set (set 50) after the first beat of
       a window in set 35, whose fill goes on
     - ``invalidate``
     - ``beats_before_flush``
   * - An invalidation of the same set as the window in collection (B while
       A is collected), in every cycle from A's first beat to its commit,
       with beats of set 0 discarded and set 1 cached up to the flush
     - ``cleared_sets``
     - ``own_set_of_collected_window``
   * - The same set once more, with the second beat held back, and the
       invalidated set's window sent from the cycle after a flush in the
       invalidation's own cycle
     - ``cleared_sets``
     - ``collected_window_of_invalidated_set``
   * - Two invalidations of different sets (0 and 20) before one flush,
       which mark sets 63, 0, 19 and 20, and none after the flush
     - ``cleared_sets``
     - ``two_invalidations_one_flush``
   * - An invalidation in the flush's own cycle
     - ``cleared_sets``, ``invalidate``
     - E2, E3, ``collected_window_of_invalidated_set``, and
       ``flush_with_invalidation``
   * - Set 0 with set 63
     - ``cleared_sets``
     - E1, E2, ``two_invalidations_one_flush``
   * - F1
     - ``fill_rules``
     - ``fourth_line_microcoded``
   * - F2 to F7
     - ``fill_rules``
     - ``fourth_line_faults``, one ``fault_case`` for each window
