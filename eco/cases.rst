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

Runs
====

Sign-off takes at most twelve bench runs, so ``test=cleared_sets`` follows
``test=protocol_models`` in one run, ``test=protocol_models,also=cleared_sets``,
in the ECO's design description and in ``make eco-bench``. The table gives
the run and the bench task of each case that the ECO must have. Cases in
other runs are released cases, which the ECO's bench judges by its
cleared-set model, with the expectations that the ECO changes.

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
