=======================
uop_cache design review
=======================

The architecture of the block was reviewed against the requirements before
design work began, and findings 12 to 15 come from a later review of the
invalidation rules. Every finding below was shown with a concrete case worked
through the architecture, and each fix is part of *uop_cache
specification*. Findings 11 and 14 were raised and left unchanged, for the
reasons given. The last column names the checks that cover each finding, with
bench runs named by their arguments. Every bench run passes.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - 1
     - Set 9 holds window A in ways 3 and 5, linked. A lookup of A takes a
       slot, and a fill of window G in set 9 with way 5 as victim takes the
       next. A's compare still sees way 5 valid, so A's second line reads
       G's micro-ops through the link. The same happens while A's chain
       waits for credits with rename stalled.
     - high
     - The fill chooses every victim at allocation and clears every line of
       each victim window in its first slot. A fill slot is granted only
       when no lookup or chained line of its set is in flight or waiting.
     - ``make model``, planted bugs 1 of the message model and 1 and 11 of
       the pipeline model. Bench runs ``test=races`` and
       ``test=protocol_models``.
   * - 2
     - Window X misses, and X+32 follows with ``pred_seq``. It compares
       against the entry offset kept from an older hit and can hit a line
       entered by a jump, skipping bytes. A chain that ends at byte 12 at a
       branch taken during the fill does the same. Hits after a miss also
       reach the queue before the decoders deliver the missed window.
     - high
     - The sequential offset is valid only after a hit whose chain ran past
       the end of its window. After a miss or a short chain the response
       gives the restart byte, and every later request is answered as a
       miss with no queue write until ``pred_restart`` or a flush.
     - Bench runs ``test=chains`` and ``test=flush``. Not in the protocol
       models, which leave out miss mode.
   * - 3
     - A loop of one window misses twice before its fill commits, so the
       decoders deliver the window twice and the second fill writes a copy
       into another way. Later lookups hit two ways, and the immediate
       address encoded from the two-hot vector points at a third way.
     - high
     - A fill whose window and entry offset are already in the set is
       dropped at allocation, so every hit is one-hot. The protocol models
       extended the fix. They found a two-hot hit through the entry of a
       later line, so the check covers every new line, and a match of a
       later line evicts every line of the window and writes none of the new
       ones (*uop_cache specification*, section *Allocation*).
     - ``make model`` (a hit is one-hot), planted bugs 3 of the message
       model and 4 of the pipeline model. Bench runs ``test=races``,
       ``test=fill_rules`` and ``test=protocol_models``.
   * - 4
     - Windows A (three lines), B (two lines), C and D are requested in
       successive cycles. B waits in the skid register behind A's chain and
       leaves it as C enters, and B's own chain then holds C there. D is
       accepted with nowhere to go.
     - high
     - ``pred_ready`` is low in every cycle that begins with the skid
       register full. Every slot is still used, so throughput is unchanged.
     - ``make model`` and planted bug 6 of the pipeline model. Bench runs
       ``test=races`` and ``test=chains``.
   * - 5
     - With the queue full and rename stalled, ``pred_flush`` empties the
       queue but returns no credits, so ``pred_ready`` stays low. A flush in
       the cycle that a chain is found sends the new path's first request
       into the skid register that the flush empties, and the old chain's
       next line takes the following slot into the emptied queue.
     - high
     - A flush sets the credit count to the queue depth less the credits of
       the flush-cycle request, cancels the waiting chain and gives the
       flush-cycle request the next slot.
     - ``make model`` and planted bug 8 of the pipeline model, and planted
       bug 7 with ``MURPHI_SLOW=1``. Bench run ``test=flush``, which does
       not repeat the flush that bug 7 needs.
   * - 6
     - B is accepted while A's three-line chain is found and reaches the
       queue output in its sixth cycle. A fill write before it, or a fifth
       pipeline stage, makes it seven.
     - medium
     - The skid entry outranks fill writes, and no stage is added on the
       lookup path. The six-cycle bound is stated for the case with no
       invalidation or rename stall in the way.
     - Bench runs ``test=workload``, which prints ``fetch_to_uop_cycles``,
       and ``test=chains``. ``make model`` checks that a request waits
       behind at most two chained lines.
   * - 7
     - A counter behind a clock gate that opens only on its event keeps its
       value through ``rst_n`` and is unknown after power-up. A counter at
       0x0000_FFFF_FFFE read low word first can carry before the high word
       is read, giving a value 2^32 too high.
     - medium
     - Every clock gate whose registers have a reset value opens while its
       domain's reset is asserted. A read of the low word captures the upper
       16 bits for the next read of the high word.
     - Bench runs ``test=resets`` and ``test=axi``. The carry into bit 32
       is read only by ``make bench-carry``, outside the bench runs.
   * - 8
     - The 2% static drop was judged at the typical corner. At SS, 0.63 V,
       the limit is 12.6 mV and the same power draws more current, so a
       grid at 1.7% at TT reads about 2.1% at SS.
     - medium
     - The limits set the power corner to SS.
     - Sign-off ``ir`` check, not yet run. The layout flow's own grid
       analysis of layout run b10, with its own power of 58.2 mW, gave
       13.0 mV on VDD and 19.1 mV on VSS against 12.6 mV, and is open.
   * - 9
     - About 552 fill pins on the west edge. The macro column covers 140 um
       of the 180 um edge and blocks M1 to M4, and M4 pins at two tracks fit
       about 412 in the remaining 40 um.
     - medium
     - East and west pins use M4 where no macro stands and M6 over the
       macros. The floorplan script checks that each edge has a track for
       every pin.
     - The floorplan script stops when a pin has no free track. Layout run
       b10 routed with no DRC violations.
   * - 10
     - The budget table said the derate brought the macro from 240 ps to
       218 ps, the wrong way. A flow SDC written from that label would be
       44 ps optimistic at the macros.
     - medium
     - Labels corrected. The flow derates the macro cells late 1.10 and
       early 0.90, as sign-off does.
     - Sign-off's early constraint checks passed on the functional
       constraints, and its slack check passed on layout run b10.
   * - 11
     - The limits set 100,000 cells, and sign-off accepts a synthesized
       netlist of 1.5 times that, three times the size target.
     - raised
     - No change. The limit is a ceiling at twice the estimate, because
       synthesis settings alone move the count by half. The size target of
       about 50,000 instances is tracked with the project's own count, and
       ``QUEUE_DEPTH`` is set to come nearest it.
     - *Queue depth from the first synthesis*: 49,311 cells at depth 35.
   * - 12
     - Window W ends in a five-byte instruction from byte 30 to byte 34 of
       W+1, and its line, with the instruction's immediate, is cached with W.
       Code modification rewrites that instruction's bytes in W+1, and the
       invalidation names W+1. An invalidation that clears only the lines of
       its own window leaves W's line, so a later fetch of W hits with the
       old immediate.
     - high
     - An invalidation clears every line of its set and of the set before
       it, whatever the tags and entry offsets.
     - Bench run ``test=invalidate``, task ``crossing_invalidation``: W and
       another window of W's set miss after the invalidation of W+1, the set
       before W and the set after W+1 still hit, and W filled again delivers
       the new immediate.
   * - 13
     - The decoders still hold beats of window W decoded from its old bytes
       when W is invalidated, and deliver them before the core's flush
       reaches them. No fill of W was in progress at the invalidation, so
       the fill unit caches the old code, and W hits with it after the
       flush.
     - high
     - Any invalidation, ``inv_all`` or ``invalidate_all`` sets a stale-beat
       flag, which clears at the end of the next later cycle with
       ``pred_flush``. While it is set, a fill in progress is dropped and
       every beat is accepted and discarded.
     - Bench run ``test=invalidate``, task ``beats_before_flush``: W's old
       beats after its invalidation, the second beat of a fill dropped after
       its first, a beat in the flush cycle and a beat after a flush in the
       invalidation's own cycle are discarded and their windows miss, and a
       beat in the cycle after the flush is cached. Bench run
       ``test=resets``: an invalidation in the first cycle after a core reset
       discards the next window up to the flush.
   * - 14
     - A jump to byte 12 of W misses and caches a one-line window entered
       at 12. W is later entered at byte 0, misses, and packs into lines at
       0 and 12. Writing that chain would put two lines with one tag and
       entry offset 12 into the set, and a request at 12 would hit both.
     - raised
     - No change. Allocation rule 3 already evicts the window's lines and
       writes none of the new ones, and the next fill from byte 0 caches
       both entries.
     - Bench run ``test=fill_rules``: one line is counted as evicted and
       none written, every request at byte 12 around that fill sees one line
       or none (checked at the ports and by the ``hit_one_hot`` assertion),
       and both entries hit after a second fill.
   * - 15
     - The tags are virtual and hold no address-space number, so after a
       change of translation the cache still hits on windows of the old
       mapping, and nothing at the ports can clear it. A snoop carries a
       physical address, whose bits 47:11 match no virtual tag, so it
       clears nothing.
     - high
     - A new input ``inv_all`` clears every valid bit at the end of the
       cycle after it, without a slot. An invalidation reads only
       ``inv_addr[10:5]``, which lies in the page offset and so agrees in
       the physical and the virtual address.
     - Bench run ``test=invalidate``, task ``clear_every_set``: a request in
       the cycle of ``inv_all`` hits and one in the next cycle is accepted
       and misses, windows of seven sets and a fill in progress are
       cleared, a fill after the flush is cached, and an invalidation at an
       address with other bits 47:11 clears the window of its set index and
       the set before.
