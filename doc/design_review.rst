=======================
uop_cache design review
=======================

The architecture of the block was reviewed against the requirements before
design work began, and findings 12 to 15 come from a later review of the
invalidation rules. Findings 16 and 17 come from a review of the
invalidation ECO of release 1.3. Their fixes are in the specification, and
the bench cases of both are not yet run. Every finding below was shown with a
concrete case worked through the architecture, and each fix of findings 1 to
15 is part of *uop_cache specification*. Findings 11 and 14 were raised and
left unchanged, for the reasons given. The last column names the checks that
cover each finding, with bench runs named by their arguments. Every bench run
passes.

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
     - Any invalidation, ``inv_all`` or ``invalidate_all`` drops the fill
       in progress and sets a stale-beat flag, unless ``pred_flush`` comes
       in the same cycle, and any flush clears the flag. While it is set,
       every beat is discarded. Finding R1 below changed the first form of
       this fix.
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
     - Bench run ``test=invalidate``, task ``clear_every_set``: a request
       answered in the cycle after ``inv_all`` hits and one accepted in the
       cycle of ``inv_all`` misses, windows of seven sets and a fill in progress are
       cleared, a fill after the flush is cached, and an invalidation at an
       address with other bits 47:11 clears the window of its set index and
       the set before.
   * - 16
     - ``inv_valid`` for set 5 and ``inv_all`` come in cycle X with
       ``pred_flush`` low, or ``inv_valid`` meets the core cycle of
       ``invalidate_all``, which software cannot time against a snoop. The
       ECO's table of the cleared-set register gives the first event bits 5
       and 4, with the other bits keeping their values, and the second every
       bit. A fill unit that takes the rows in order, as a priority chain
       does, sets bits 5 and 4 only. A window of set 20 decoded under the old
       translation is then delivered before the flush, meets bit 20 at 0 and
       is cached, and a request for it after the flush hits the old
       micro-ops. Read as a union of the rows, every bit is set and the
       window is discarded. The pipeline model takes at most one of the
       three events a cycle and the message model has no cycles, so neither
       tells the two readings apart.
     - high
     - The register at the end of a cycle holds its old bits and every bit
       that any event of the cycle sets, so ``inv_valid`` with ``inv_all``
       or ``invalidate_all`` sets every bit. A flush clears every bit
       whatever else comes in its cycle, and a core reset overrides both.
       This is now stated in *uop_cache specification*, section *Cleared
       sets*.
     - Bench case to add to ``test=invalidate``, not yet run: ``inv_valid``
       for set 5 with ``inv_all`` in cycle X, a window of set 20 sent in the
       next cycles, and a flush with a request for that window after its
       last beat. The request misses. The same with ``invalidate_all``
       taking effect in cycle X.
   * - 17
     - A fill of set 5 has all its beats taken when ``inv_valid`` for set 20
       and ``pred_flush`` come in one cycle. No beat lies between the
       invalidation and the flush, yet the released design drops the fill
       and the ECO commits it. Section *Outcomes against the released
       design* of *uop_cache specification* says that a core that flushes
       after every invalidation sees the same windows cached in both, except
       those delivered between the two. Scenarios S11 (its unrelated set)
       and S13 (the same with ``pred_flush``), the case of finding R6 (the
       new window misses after an invalidation of an unrelated set) and the
       reset case of finding 13 (the next window is discarded up to the
       flush, whatever its set) still expect the released outcome. The ECO
       names none of them and leaves the port outcomes of *uop_cache
       interface* as they are, so these cases would fail on the patched RTL
       or be changed without a written outcome.
     - medium
     - The comparison also names fills of other sets in progress at the
       invalidation. The ECO lists each released case whose outcome it
       changes, with the new outcome. In S11 and S13 the unrelated set's
       line becomes valid and beats of other sets are taken, the case of R6
       expects the new window to hit with exactly one resident window gone,
       and the reset case discards the next window only in the invalidated
       set or the set before. *uop_cache interface*, section *Requests that
       meet*, gives the same outcomes.
     - Bench cases to add with the ECO's patch, not yet run: the fill above
       with a request after the flush, which hits, and the cases of S11,
       S13, R6 and finding 13 with the outcomes of the fix, each repeated
       with an invalidation of the fill's own set and of the set after it,
       which drop the fill.

Review of the invalidation change
=================================

The set-wide invalidation, ``inv_all`` and the discarding of decoder beats
(commit 00ddcc7) were reviewed in the same way, from the requirements and the
specification alone, before the bench and the protocol models were brought to
them. The findings below held when checked, and commit 1a3eece carries the
fixes. The review also found that the first two of the four cases above were
not yet fully met by that change.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - R1
     - An invalidation or ``inv_all`` comes with ``pred_flush`` and the new
       path's first request in one cycle. The request compares before the
       clear, hits, and delivers the old micro-ops to the new path. The flag
       also survives that flush, so fills stay off until a later one.
     - high
     - A compare in the cycle after an invalidation misses in the two sets
       that it clears, and in every set after ``inv_all``. A flush in the
       invalidation's own cycle ends the discarding of beats, and a
       registered copy of the invalidation still drops the fill in
       progress.
     - Bench run ``test=invalidate``: a flush in the cycle of an
       invalidation, and of ``inv_all``, with a request for the invalidated
       set and for the set before, which miss, and a window whose beat comes
       in the next cycle, which is cached. ``make model`` (pipeline bugs 13
       and 17, message bugs 9 and 10).
   * - R2
     - A request accepted in the invalidation's cycle, or one waiting in the
       skid register behind a chain, compares after the clear and misses,
       where the interface said that it sees the old contents.
     - medium
     - The interface states the outcome by the cycle in which a request is
       answered.
     - Bench run ``test=invalidate``: a request answered in the cycle after
       the invalidation hits, one accepted in its cycle misses, and one held
       in the skid register behind a three-line chain misses while the chain
       is delivered.
   * - R3
     - A core reset alone clears the flag, and the decoders then deliver old
       beats, or the tail of a window cut by the reset, which are cached.
     - medium
     - No change in the design. The predictor and the decoders share the core
       reset, so no beat from before a core reset reaches the block after
       it. The interface states this.
     - None. The bench's resets reset its decoder model too.
   * - R4
     - A window cut by a flush and begun again from the same entry is packed
       twice over, because the fill unit ignored flushes.
     - medium
     - A flush discards a beat of its own cycle and gives up a window still
       being collected or discarded. The decoders show no beat decoded
       before a flush after it.
     - Bench run ``test=flush``: a window cut by a flush and sent again from
       the same entry is cached once with exactly its micro-ops, and a lone
       beat in a flush cycle is not cached. ``make model`` (pipeline bug 18,
       message bug 11).
   * - R5
     - Only a flush clears the flag, so fills can stop for as long as the
       core runs without one. The specification's cost figure was wrong.
     - medium
     - The core must flush the front end after every invalidation that it
       sends, which the interface states. The cost sentence is corrected.
     - Bench run ``test=invalidate``: beats discarded for 70 cycles after an
       invalidation with no flush, and the window after the flush cached.
   * - R6
     - A victim clear registered in a fill's first write slot meets a drop
       in the next cycle. If the drop cancelled it, a lookup could follow a
       link into a victim way holding another window's line.
     - medium
     - The registered clear is always applied, and the documents say so.
     - Bench run ``test=invalidate``: an invalidation of an unrelated set in
       the write slot of a fill into a full set, and in the cycle on either
       side. The new window misses and exactly one resident window is
       gone.
   * - R7
     - The protocol models and the specification's decisions still held the
       old rules.
     - medium
     - Both models now hold the new rules, with planted bugs for each.
     - ``make model`` and ``make model-planted``.
   * - R8
     - A 64-byte snoop given as one invalidation clears only the set of one
       32-byte window and the one before, and leaves the other half cached.
     - medium
     - A store or snoop is given as one invalidation for each window it
       covers, which the interface states.
     - None. It is a rule for the block's user.
