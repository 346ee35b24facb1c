=============================
Invalidation ECO bench cases
=============================

These cases are to be added to the testbench with the invalidation ECO
(*uop_cache specification*, section *Invalidation ECO*). Each is a trace of
the protocol models replayed at the ports. The models found no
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
