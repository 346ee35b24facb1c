=======================
uop_cache specification
=======================

``uop_cache`` is the decoded micro-op cache and micro-op queue of the server
core. A fetch request from the branch predictor looks up a 64-set, 8-way
cache of decoded lines. A line holds up to six 40-bit micro-ops from one
32-byte fetch window, and a window has at most three lines. A hit line is
merged with its immediates and byte offsets and written into a queue that
feeds rename, six micro-ops a cycle. On a miss the legacy decoders deliver
the window to rename outside this block, and the fill unit packs their
micro-ops into lines for the next visit.

The block runs on an 800 MHz core clock (1.25 ns) and is built flat as one
level on ASAP7. It contains about 50,000 standard-cell instances and twelve
SRAM macros. The ports, the register map and the transactions seen at the
ports are specified in *uop_cache interface*. The tool that runs each step
of the flow is listed in the tools README.

Units
=====

.. list-table::
   :header-rows: 1
   :widths: 16 20 64

   * - Unit
     - Module
     - Function
   * - Lookup
     - ``lookup_unit``
     - Drives the macro slot, compares tag, entry offset and valid bit in all
       eight ways, follows the chain of lines, and keeps the valid bits, the
       pseudo-LRU state, the skid register and the sequential offset.
   * - Invalidation
     - part of ``lookup_unit``
     - Takes one invalidation a cycle and clears every line of its set and
       of the set before it.
   * - Read
     - ``read_unit``, ``way_select``
     - Selects the hit way from the 2,048 data bits, reads and merges the
       immediates and byte offsets, masks micro-ops past the predicted exit
       and compacts the line into the queue's write slots.
   * - Queue
     - ``uop_queue``
     - ``QUEUE_DEPTH`` entries with six write and six read ports, valid/ready
       to rename, and the credit count.
   * - Fill
     - ``fill_unit``
     - Packs decoder micro-ops into lines by the line rules, allocates ways
       by pseudo-LRU, writes the micro-op, immediate and tag macros and
       commits a window at once.
   * - Control
     - ``control_regs``
     - AXI4-Lite slave on the control clock, configuration, commands, and
       the 48-bit hit, miss and eviction counters.
   * - Clock divider
     - ``clock_divider``
     - Makes the 400 MHz control clock from the core clock with one clock
       gate.
   * - Wrappers
     - ``sram_64x256``, ``sram_256x128``, ``clock_gate``
     - Every macro and every clock gate cell is instantiated through these.

The top module is ``uop_cache`` with one parameter, ``QUEUE_DEPTH``. Macro
wrappers are instantiated as ``u_tag0``, ``u_tag1``, ``u_data0`` to
``u_data7``, ``u_imm0`` and ``u_imm1``, each with its macro named
``u_macro``. The clock divider is ``u_divider``, and its gate ``u_gate``.

Addresses and memories
======================

Fetch addresses are 48-bit virtual byte addresses. Bits [4:0] are the byte in
the 32-byte window, bits [10:5] the set and bits [47:11] the tag. Every line
of a window therefore lies in one set.

.. list-table::
   :header-rows: 1
   :widths: 18 8 12 62

   * - Macro
     - Count
     - Words x bits
     - Contents
   * - ``fakeram7_64x256``
     - 2
     - 64 x 256
     - Tag arrays, addressed by set. ``u_tag0`` holds ways 0 to 3 and
       ``u_tag1`` ways 4 to 7, 64 bits a way.
   * - ``fakeram7_64x256``
     - 8
     - 64 x 256
     - Micro-op arrays, one per way, addressed by set. Six 40-bit slots.
   * - ``fakeram_256x128``
     - 2
     - 256 x 128
     - Immediate arrays, addressed by set and way. ``u_imm0`` holds ways 0 to
       3 and ``u_imm1`` ways 4 to 7. Three 32-bit immediate fields and six
       5-bit byte offsets.

The valid bits (512) and the pseudo-LRU trees (64 sets of 7 bits) are
flip-flops, so that an invalidation, ``inv_all`` or ``invalidate_all`` clears them without
a macro write. The macros have no write mask, so a tag write rewrites the
whole word of four ways from the copy that the fill took in its allocation
read.

Tag word
--------

Way w of a set sits at bits ``[(w%4)*64 +: 64]`` of its tag macro word.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - [63:27]
     - Tag, address bits [47:11].
   * - [26:22]
     - Entry byte offset, the byte of the line's first instruction.
   * - [21:16]
     - End offset, the byte after the line's last instruction (0 to 63).
   * - [15]
     - Link valid.
   * - [14:12]
     - Link way, the way of the next line of the chain.
   * - [11:0]
     - Slot kinds, two bits a slot, slot k at ``[2k+1:2k]``.

.. list-table:: Slot kinds
   :header-rows: 1
   :widths: 10 90

   * - Kind
     - Slot contents
   * - 0
     - Empty.
   * - 1
     - Micro-op without an immediate field.
   * - 2
     - Micro-op with an immediate field.
   * - 3
     - Upper half of the previous slot's 64-bit immediate, held in bits
       [31:0] of the micro-op slot.

Slots are filled from slot 0, so the micro-op count of a line is the number
of slots with a kind other than 0. Immediate fields are given to the slots of
kind 2 in slot order.

Micro-op and immediate words
----------------------------

The micro-op word holds slot k at ``[k*40 +: 40]``, and bits [255:240] are
zero. The immediate word at address ``{set, way[1:0]}`` holds field j at
``[j*32 +: 32]`` in bits [95:0], the byte offset of slot k at
``[96+k*5 +: 5]`` in bits [125:96], and zero in bits [127:126].

Macro models
------------

The macro Liberty views are typical only, so sign-off derates them by 10%, and
every figure that rests on them is an estimate. The kit's simulation model of
``fakeram7_64x256`` is an empty stub, so the project has its own behavioural
models of both macros. They write when ``ce_in`` and ``we_in`` are high and
read when ``ce_in`` is high and ``we_in`` low, with ``rd_out`` loaded at the
clock edge and held otherwise. The design never uses ``rd_out`` after a write
or an idle cycle.

Pipeline
========

Every access to the macros is a slot of one pipeline, and one slot is given
each cycle. In the first cycle of a slot the tag and micro-op macros are
addressed, and in the second the immediate macros. A lookup, a chained line,
an invalidation and a fill write each take a slot, so the immediate macros
are never wanted twice in one cycle. The owners use the macros as follows.

.. list-table::
   :header-rows: 1
   :widths: 24 16 24 18 18

   * - Slot owner
     - Tag macros, slot cycle
     - Micro-op macros, slot cycle
     - Immediate macros, next cycle
     - Queue write
   * - Lookup (new request or skid entry)
     - read
     - read, all eight
     - read at set and hit way
     - the cycle after next
   * - Chained line 2
     - none
     - none, captured at the compare
     - read at set and link way
     - the cycle after next
   * - Chained line 3
     - none
     - read, its own way
     - read at set and way
     - the cycle after next
   * - Invalidation
     - none
     - none
     - none
     - none
   * - Fill allocation read
     - read
     - none
     - none
     - none
   * - Fill write
     - write, first write slot only
     - write, one way
     - write
     - none

A chained line uses no tag macro, so it shares its slot with an invalidation
or a fill allocation read. A lookup runs through four stages.

.. list-table::
   :header-rows: 1
   :widths: 8 12 80

   * - Cycle
     - Stage
     - Work
   * - 0
     - request
     - The set index goes from the north pins through one two-input slot
       multiplexer to the address pins of all ten 64x256 macros, and the
       request is registered. The multiplexer select is a register, so
       ``pred_addr[10:5]`` meets only the multiplexer on its way to the
       macros.
   * - 1
     - compare
     - Tag, entry offset and valid bit are compared in all eight ways. The
       metadata of the set gives the whole chain of lines and its end
       offset. The one-hot hit selects 256 of the 2,048 data bits into the
       line register, and a second line, if any, is captured into its own
       register of 240 bits from the same read. The immediate macro address
       (set and hit way) is driven, and the predictor response is
       registered.
   * - 2
     - merge
     - The immediate macro is read. Immediates and byte offsets are merged
       into the six micro-ops, micro-ops past the predicted exit are masked,
       and the rest are compacted and written into the queue.
   * - 3
     - queue
     - The micro-ops are at the queue output on the east pins, and rename
       takes them at the end of the cycle.

A request in cycle 0 reaches the queue output in cycle 3, a latency of four
cycles counting the request cycle, against the specification's limit of six.
A request that waits in the skid register behind a three-line chain takes two
cycles more and reaches the output in exactly its sixth cycle, so no stage
can be added on the lookup path. The bound holds when no invalidation or
rename stall stands in the way, since invalidations must be taken one a
cycle.

Fetch loop and sequential offset
--------------------------------

The compare must finish in one cycle because of the fetch loop. A sequential
request (``pred_seq``) names only the next window, and its entry offset is
where the previous request's chain ended. The compare of one request
therefore produces the entry offset that the next request compares against
in the following cycle.

The sequential offset is valid only after a hit whose chain ended at byte 32
or beyond, and it is then the end offset less 32. It becomes valid after such
a hit even when ``pred_exit`` is below 31. After a miss,
after a sequential request without a valid offset, or after a hit whose chain
ends at or below ``pred_exit``, the block enters miss mode. The response
gives the byte at which the legacy decoders must start, and every later
request is answered as a miss with no queue write until a request with
``pred_restart`` or a flush. This keeps the queue in program order while the
decoders deliver the missed bytes. CTRL ``lookup_enable`` at 0 makes every
lookup a miss and enters miss mode in the same way.

Only the compare of a lookup changes the sequential offset and miss mode. A
flush clears both, so a sequential request in the flush cycle misses. The
responses and state changes are tabled in *uop_cache interface*, section
*Sequential request and miss mode*.

Chains and the skid register
----------------------------

The second and third lines of a window are read through the link way with no
tag compare. Line k+1 is read only when the end offset of line k is at or
below ``pred_exit``, so the lines that the exit cuts take no slot. The
response still gives the end offset of the whole chain.

The micro-op read of the lookup holds every way of the set, so line 2 is
captured at the compare and needs only an immediate read. Line 3 reads its
own micro-op macro again in its slot. When the slot of the compare cycle is a
lookup slot (a new-request slot or the skid entry), its lookup is cancelled
and goes into the one-entry skid register, and line 2 takes its immediate
cycle and its credits. Line 3 then takes the next slot, and the cancelled
request is looked up again after the chain. A new-request slot in which no
request arrived is cancelled the same way and leaves an empty skid entry,
which takes one slot later. With an idle predictor every free cycle is a
new-request slot, so the lines of a chain normally follow each other in
consecutive cycles. When the slot of the compare cycle holds an
invalidation, a fill allocation read or a fill write, no credits were taken
for it, so line 2 waits for the next slot and line 3 for the one after.

For a request accepted in cycle 0, the slot of its compare cycle (cycle 1)
is a lookup slot exactly when ``pred_ready`` is high in cycle 1, because the
skid register is empty then. At the queue output line 2 therefore follows line 1 in the next cycle when
``pred_ready`` was high in the cycle after the request, whether or not a
request was accepted then, and two cycles after line 1 when it was low. Line 3
follows line 2 in the next cycle. Both hold when no invalidation, rename stall
or lack of credits stands in the way.

The skid register is loaded only by such a cancellation. ``pred_ready`` is a
register, so it falls one cycle after the chain is known, and it is low in
every cycle that begins with the skid register full, so a request is never
accepted while the skid register is full. A chained line that waits for
credits holds back the skid entry and new requests, which keeps the order of
responses and micro-ops.

Masking
-------

``pred_exit`` is the last byte of the window that is fetched. Every micro-op
whose byte offset is greater is dropped before the queue write. The byte
offset stored for every slot is that of its instruction's first micro-op, so
the upper half of a 64-bit immediate and every micro-op of an instruction are
kept or dropped together.

Line rules
==========

The decoders deliver a window in beats of up to six micro-ops, in order, with
``fill_last`` on the last beat. Packing works on whole instructions (a run of
micro-ops that starts with ``fill_first``), and an instruction is never split
across lines. A line closes:

* when the next instruction does not fit its free slots or its free
  immediate fields,
* after its second branch micro-op,
* after an unconditional branch,
* before and after a microcoded instruction, which takes a whole line,
* at the window's last beat.

A micro-op is given an immediate field (kind 2) when it has ``fill_imm64`` or
a ``fill_imm`` other than zero, and is kind 1 otherwise. A 64-bit immediate
takes two slots (kind 2, then kind 3) and one immediate field. The kind 3
slot belongs to the instruction of the slot before it, and its micro-op slot
holds ``{8'b0, fill_imm}``. An instruction that crosses into the next window
belongs to the window where it starts, so the last line's end offset can be
32 or more.

Only a microcoded instruction may continue from one beat into the next. A
window is not cached, and nothing is evicted for it, when another instruction
continues across beats, when an instruction needs more than three immediate
fields, or when a microcoded instruction takes more than six slots. The
beats of such a window are discarded up to its ``fill_last``.

A line's entry offset is the byte offset of its first instruction, and the
first line's is ``fill_entry``. A line's end offset is the next line's entry
offset, or ``fill_end`` for the last line. Lines of a window are linked in
order. A window that would need a fourth line is not cached, and every line
of that window in the set, whatever its entry offset, is evicted. The same
holds when the window's lines already in the set and the new ones would
exceed three.

Example: a window of two lines
------------------------------

The window at 0x0000_0040_1A60 (set 19) is decoded from byte 4. Its seven
instructions are an ALU operation at byte 4, a move with a 64-bit immediate
at 7, a compare with a 32-bit immediate at 17, a conditional branch at 21, a
load-operate of two micro-ops at 23, a conditional branch at 26, and a call
of two micro-ops at 28 that ends at byte 33 in the next window. The decoders
send two beats.

.. list-table:: Beat 1 (``fill_count`` 5, ``fill_entry`` 4)
   :header-rows: 1
   :widths: 8 10 40 42

   * - Slot
     - Offset
     - Micro-op
     - Flags
   * - 0
     - 4
     - ALU operation
     - ``fill_first``
   * - 1
     - 7
     - move, immediate low half
     - ``fill_first``, ``fill_imm64``
   * - 2
     - 7
     - immediate high half
     - none
   * - 3
     - 17
     - compare, 32-bit immediate
     - ``fill_first``
   * - 4
     - 21
     - conditional branch
     - ``fill_first``, ``fill_branch``

.. list-table:: Beat 2 (``fill_count`` 5, ``fill_last``, ``fill_end`` 33)
   :header-rows: 1
   :widths: 8 10 40 42

   * - Slot
     - Offset
     - Micro-op
     - Flags
   * - 0
     - 23
     - load
     - ``fill_first``
   * - 1
     - 23
     - operate
     - none
   * - 2
     - 26
     - conditional branch
     - ``fill_first``, ``fill_branch``
   * - 3
     - 28
     - store of the return address
     - ``fill_first``
   * - 4
     - 28
     - jump
     - ``fill_branch``, ``fill_uncond``

The ALU operation, the branches, the load-operate and the call carry a
``fill_imm`` of zero, so they are kind 1. Beat 1 opens line 0 and fills five
slots (kinds 1, 2, 3, 2, 1) and two of its three immediate fields. Line 0 holds one branch. The first instruction of
beat 2, the load-operate, needs two slots and only one is free, so line 0
closes with end offset 23 and line 1 opens at entry offset 23. Line 1 takes
the load-operate, the first conditional branch and the call. The call's jump
is the second branch of line 1 and is unconditional, and it is also on the
last beat, so line 1 closes with end offset 33. In this example the set
holds no line of the window, and ways 2 and 6 are its only invalid ways.
Victims are chosen last line first and the lowest free way first, so line 1
goes to way 2 and line 0 to way 6.

.. list-table:: Tag words written
   :header-rows: 1

   * - Line
     - Way
     - Entry
     - End
     - Link valid
     - Link way
     - Slot kinds
   * - 0
     - 6
     - 4
     - 23
     - 1
     - 2
     - 0x1B9
   * - 1
     - 2
     - 23
     - 33
     - 0
     - 0
     - 0x155

Line 0's immediate word holds the move's lower half in field 0 and the
compare's immediate in field 1, and its micro-op slot 2 holds the move's
upper half in bits [31:0]. Its byte offsets are 4, 7, 7, 17, 21 and 0.

A later request for the window with entry byte 4 and ``pred_exit`` 31 hits
line 0, finds the chain through way 2, and is answered with end offset 33.
Line 0 reaches the queue output as five micro-ops with the upper half of the
immediate on slot 2 (``ren_imm_high``), and line 1 follows in the next cycle.
The sequential offset becomes 1, so a sequential request for the next window
compares against entry byte 1. A request that jumps to byte 23 of the window
hits line 1 alone. With ``pred_exit`` 21, line 0 is delivered whole. Its end
offset (23) lies beyond the exit, so line 1 is not read, and the response
still gives the chain end, 33. Since that lies beyond the exit, the block
does not enter miss mode.

Example: a window that needs four lines
---------------------------------------

A window holds an ALU operation, a microcoded instruction of five
micro-ops, two conditional branches of one micro-op each and then three more
ALU operations. The ALU operation takes line 0, which closes before the
microcoded instruction. The microcoded instruction takes line 1 alone. Line 2
takes the two conditional branches and closes after the second. The
remaining ALU operations would need line 3, so the window is not cached. The
fill writes none of its lines, clears every line of the window already in the
set, and the eviction counter counts the lines that were valid.

Fill unit
=========

The fill unit holds one window at a time. Beats are taken one a cycle while
the window is collected, and a beat taken at the end of cycle b is packed in
cycle b+1. ``fill_ready`` falls after the window's last beat and rises again
after the window is committed or dropped. A beat whose ``fill_addr`` or
``fill_entry`` differs from the window's before its ``fill_last``, or a beat
taken while CTRL ``fill_enable`` is 0, drops the window in collection, and
the beats are then discarded up to and including the next ``fill_last``.

Allocation
----------

In the cycle after the window's first beat is taken, the fill unit asks for
an allocation read, a slot that reads only the tag macros of the set. The tag
words of all eight ways (512 bits) are captured in the cycle after that slot
and serve as the copy from which the fill later rewrites them, since the
macros have no write mask. After the last beat is packed, the fill compares
the window's tag with the copy and the set's valid bits. The first rule that
applies decides.

.. list-table::
   :header-rows: 1
   :widths: 8 50 42

   * - Order
     - Condition
     - Outcome
   * - 1
     - The window needs a fourth line.
     - Every valid line of the window is cleared and counted as evicted.
       Nothing is written.
   * - 2
     - A valid line of the window has ``fill_entry`` as its entry offset.
     - The fill is dropped. Nothing is cleared.
   * - 3
     - A valid line of the window has the entry offset of the new chain's
       second or third line.
     - Every valid line of the window is cleared and counted as evicted.
       Nothing is written.
   * - 4
     - The window's valid lines in the set and the new lines exceed three.
     - Every valid line of the window is cleared and counted as evicted.
       Nothing is written.
   * - 5
     - None of the above.
     - The new lines are written and committed.

Rule 2 keeps two lines with one tag and entry offset out of a set, so every
hit is one-hot. Rule 3 does the same where the new chain runs through an
entry offset that is already cached, since a request entering there would
otherwise hit both the old line and the new chain's line. It evicts rather
than drops, because a drop would leave the new entry uncached for as long as
the old line stays. It writes none of the new lines, as the protocol models
do, so the set holds no line of the window afterwards and the new entry is
cached when it next misses.

Victims
-------

Victims are chosen one way a cycle, last line first, so that the link way of
each line is known when its tag word is built. The way is the lowest-numbered
free way, meaning a way that is invalid or already freed by this fill and not
yet chosen. When no way is free it is the pseudo-LRU victim of the set, from
the set's tree as it stands in the decision cycle, with the ways already
chosen by this fill touched. Taking a pseudo-LRU victim also frees every valid
way with the victim's tag, so that the victim's whole window goes.

Each set has a tree of seven bits, which is zero after reset. Bit 0 chooses
between ways 0 to 3 and ways 4 to 7, bits 1 and 2 choose the pair within the
lower and the upper half, and bits 3 to 6 choose the way within the pairs
(0, 1), (2, 3), (4, 5) and (6, 7). A bit at 1 points at the upper side. The
victim follows the bits from the root. A touch sets every bit on the way's
path to point away from it. A hit touches every line of its chain, the lines
cut by the exit included, in the cycle after its compare, also when a flush
in its compare cycle cancels its delivery. A commit touches the new ways.
Ways touched in one cycle are touched in way order, way 0 first, and when a
hit's touch and a commit of the same set fall in one cycle, the hit's ways
are touched first, so the last touch sets the bits that their paths share.

Writes and commit
-----------------

Line k of the window is written in the fill's write slot k: the micro-op
macro of its way in the slot cycle and the immediate macro in the next
cycle. The first write slot also writes both tag macro words from the copy
with every new line's tag word in place, and clears the valid bits of the
freed ways, which are counted as evicted. Valid-bit clears, those of rules 1
and 4 included, are registered and applied one cycle later. The commit
follows in the cycle after the last write slot, and sets the valid bits of
every new way at the end of that cycle and touches the tree. A lookup whose
compare comes before the end of the commit cycle misses.

A fill slot for slot X+1, the allocation read or a write, is granted only
when slot X is neither a new-request slot nor the skid entry of the fill's
set, no lookup of that set is in its compare in cycle X, and no chained line
of that set waits, so a link is never followed into a reused way. A
new-request slot holds off the next fill slot whatever its set and whether
or not a request arrived in it, and an empty skid entry counts as one of the
set on ``pred_addr[10:5]`` in the cycle of the slot that left it. The first
write slot is the fill's own, so the earliest lookup that could see a victim
compares after the delayed clear. ``pred_ready`` is low while the fill wants
a slot.

The two-line window of the first example, with an idle predictor and no
other user of the slots, goes through the fill unit as follows, with its
first beat taken in cycle F.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Cycle
     - Fill unit
   * - F
     - Beat 1 taken.
   * - F+1
     - Beat 2 taken, with ``fill_last``. Beat 1 packed. The allocation read
       is requested.
   * - F+2
     - Beat 2 packed. ``fill_ready`` low. The slot of F+1 was a new-request
       slot, so no read is granted for F+2, and ``pred_ready`` is low from
       F+2.
   * - F+3
     - Allocation read slot for set 19.
   * - F+4
     - Tag copy captured.
   * - F+5
     - Last beat and tag copy both in.
   * - F+6
     - Decision by the allocation rules.
   * - F+7, F+8
     - Victims for line 1, then line 0. Tag words built in the copy.
   * - F+9
     - Write slots wanted. The slot of F+9 is a new-request slot, so no
       write is granted for F+10, and ``pred_ready`` is low from F+10.
   * - F+11
     - Write slot 0: line 0's micro-op macro and both tag words.
   * - F+12
     - Write slot 1: line 1's micro-op macro, line 0's immediate word. The
       victim clear is applied.
   * - F+13
     - Commit: line 1's immediate word. The valid bits of both ways are set
       at the end of the cycle.
   * - F+14
     - ``fill_ready`` high. A request accepted from F+13 on hits.

From the cycle in which the last beat and the tag copy are both in, a window
of n lines takes about 4 + 2n cycles to its commit (8 in the example), plus
any wait for slots.

Drops
-----

An invalidation, ``inv_all`` or ``invalidate_all`` in cycle X drops the fill
in progress, whatever its window, and none of its lines becomes valid. The
drop acts in cycle X+1 for an invalidation or ``inv_all`` and in cycle X for
``invalidate_all``, so a fill whose commit cycle is that cycle or later is
dropped, and one that commits earlier keeps its lines unless the
invalidation clears them. Victim windows already cleared by a dropped fill
stay cleared, and a victim clear registered in the fill's first write slot
is applied even when the fill is dropped in the next cycle.

The same events set the stale-beat flag at the end of cycle X, unless
``pred_flush`` is high in cycle X, and any cycle with ``pred_flush`` clears
it. While the flag is set every decoder beat is accepted and discarded, a
window whose first beat is discarded being discarded up to its
``fill_last``. The decoders can hold old bytes of a window when the
invalidation arrives and deliver them before the core's flush reaches them,
so no beat between the two may be cached. A flush in the invalidation's own
cycle empties the decoders as well, so beats are taken again from the cycle
after it.

The decoders drop their windows at a flush, so a beat in the flush cycle is
discarded and a window still being collected or discarded in that cycle is
given up. A window whose beats are all taken goes on to its commit. Without
this, a window cut by a flush and begun again from the same entry would be
packed twice over. The core must flush the front end after every
invalidation that it sends, and until that flush no window is cached. The core reset is shared with the predictor and the decoders, so no
request or beat from before a core reset reaches the block after it.

Invalidation
============

The snoop and code-modification port gives one window a cycle, and every
invalidation outside reset is accepted. An invalidation in cycle X is
registered and takes slot X+1 ahead of every other user. Its slot reads no
macro. At the end of cycle X+2 it clears every valid bit of its set
(``inv_addr[10:5]``) and of the set before it (set 63 before set 0),
whatever their tags and entry offsets. A lookup compared in cycle X+1, the
only compare that can fall between the invalidation and the clear, misses
when its set is one of the two. Lines already found by an earlier compare
are still delivered.

Both sets are cleared whole for two reasons. An instruction that starts in
the window before the invalidated one and ends in it is cached with the
window before, which lies in the set before. A snoop carries a physical
address, which agrees with the virtual fetch address only in the page
offset, and so only in the set index (bits [10:5] lie below bit 12). Only
bits [10:5] of ``inv_addr`` are read. A store or snoop that covers more than
one window is given as one invalidation for each window it covers, so a
64-byte line takes two.

``inv_all`` in cycle X clears every valid bit at the end of cycle X+1, and a
lookup compared in cycle X+1 misses. The core raises it when a translation
changes, because the tags are virtual and hold no address-space number.
``invalidate_all`` clears every valid bit at the end of the core cycle in
which the command takes effect, and a lookup compared after that cycle
misses. Neither takes a slot.

A lookup that is forced to miss enters miss mode as any miss does, so the
request's response gives the byte where the decoders must start.

Flow control and the queue depth
================================

The queue counts free entries as credits. Six credits are taken for every
new-request slot and every skid slot, whether or not a request arrives in
it, and for every chained-line slot that does not take over a cancelled
lookup's credits. They come back when rename takes the micro-ops. When a slot
delivers fewer than six (an empty slot, a miss, or a short line), the unused
credits come back in the cycle after its merge, through a register in the
read unit that keeps the immediate macro's output off the credit count and
the slot choice. Taking credits for every lookup slot keeps ``pred_valid``,
which arrives 810 ps into the cycle, off the credit count, the cancellation
behind a chain and the slot choice. Idle slots hold the same credits in
flight as a sustained stream. A flush sets the count to the depth, less six
when the slot of the flush cycle is a new-request slot, and drops the
returns still in that register.

A credit taken in cycle 0 belongs to a micro-op written at the end of cycle
2, which is read out at the end of cycle 3, so the credit is usable again in
cycle 4. The credit loop is four cycles long, and a sustained line a cycle
needs four slots of six credits in flight, so the least depth is 6 x 4 = 24.
With a fifth pipeline stage the loop is five cycles and the least depth is
6 x 5 = 30. Depth 24 is therefore the least that keeps the throughput at six
micro-ops a cycle with the pipeline as specified. Any depth from 24 to 48
gives the same throughput.

The depth was set after the first synthesis of the complete RTL, within 24
to 48, to bring the cell count nearest 50,000. Each queue entry holds 84 bits (micro-op 40,
immediate 32, byte offset 5, FTQ tag 6, immediate-high flag 1), and adds a
write multiplexer of six inputs and a leg of each of the six read
multiplexers, so the depth moves the size more than any other choice.
``QUEUE_DEPTH`` is 35, whose netlist had 49,311 cells, the nearest to 50,000
of the depths synthesized (*Queue depth from the first synthesis*). The
depth stays at 35 with the frozen RTL, although the slew limit of release 1.2
brought the netlist to 52,520 cells.

Slot arbitration and ordering
=============================

The slot of cycle X+1 is decided at the end of cycle X, in this order:

#. an invalidation that arrived in cycle X, which always gets the slot,
#. a waiting chained line, line 2 before line 3, when six credits remain,
#. the skid entry, when six credits remain, no chained line waits and no
   invalidation holds the slot,
#. a fill write, when no invalidation, chained line or skid entry takes the
   slot and the set check of section *Writes and commit* passes, or a fill
   allocation read, when no invalidation or skid entry takes it and the same
   set check passes,
#. a new request.

A chained line shares its slot with an invalidation or a fill allocation
read, because it needs no tag macro. An invalidation reads no macro, but it
still holds the slot from the skid entry, fill writes and new requests, so
that its clear two cycles later falls between two compares. ``pred_ready`` in cycle X+1 is exactly
the grant of slot X+1 to a new request. A fill write can hold the slot of a
compare cycle only when it was granted one edge before the chain was known,
and the chained line then waits for the next slot. ``pred_ready`` is low in
that cycle too, so no request is accepted behind the fill write, and the
six-cycle bound still holds from the request cycle.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Case
     - Rule
   * - Chained line and a lookup in the slot of its compare cycle
     - The lookup is cancelled into the skid register, and line 2 takes its
       slot and credits.
   * - Fill and a lookup of the same set
     - The fill chooses all its victims before it writes and clears every
       line of each victim window in its first write slot. A fill slot is
       granted only when no lookup or chained line of its set is in flight
       or waiting.
   * - Window and entry offset already cached
     - The fill is dropped, so a set never holds two lines with one tag and
       entry offset, and a hit is always one-hot.
   * - New chain runs through a cached entry offset
     - Every line of the window is cleared and none of the new lines is
       written.
   * - Window would hold a fourth line
     - Every line of that window is evicted and the fill writes none.
   * - Fill in progress
     - Its lines become valid together at commit. A lookup before commit
       misses.
   * - Invalidation and a fill
     - Any fill in progress is dropped, whatever its window, and decoder
       beats are discarded up to the next flush, which may come in the
       invalidation's own cycle.
   * - Invalidation of a window whose lines are in flight
     - Lines found by a compare before the invalidation's cycle ends are
       still delivered. Later compares miss in its set and the set before.
   * - Instruction that crosses into the invalidated window
     - Its line belongs to the window before, in the set before, which the
       invalidation clears too.
   * - ``pred_flush``
     - Empties the queue, the skid register, the waiting chain and the
       lookups in flight. A request accepted in the flush cycle is the first
       of the new path and keeps its slot, and it misses if an invalidation
       of its set or the set after it, or ``inv_all``, came in the same
       cycle. The flush ends the discarding of decoder beats after an
       invalidation, discards a beat of its own cycle and gives up a window
       still being collected. A fill whose beats are all taken goes on.
   * - Clock-gated registers with a reset value
     - Their gate opens while their domain's reset is asserted, so a
       synchronous reset reaches them.
   * - 48-bit counter read
     - Reading the low word captures the upper 16 bits, and the next read of
       the high word returns them.

The cycle-exact outcomes at the ports are in *uop_cache interface*, section
*Requests that meet*.

Clocks, resets and modes
========================

.. list-table::
   :header-rows: 1
   :widths: 12 38 10 40

   * - Clock
     - Source
     - Period
     - Use
   * - ``clk``
     - port ``clk``
     - 1.25 ns
     - Core clock, every register but the control registers.
   * - ``ctl_clk``
     - generated on the output of the clock gate in ``clock_divider``
     - 2.5 ns
     - AXI4-Lite slave, CTRL and the counter capture registers.
   * - ``clk`` in shift
     - port ``clk``
     - 10 ns
     - Every register, with ``scan_en`` opening every clock gate.

The control clock is the core clock gated on every other cycle by the
cluster's phase signal ``ctl_clk_en``, so its rising edges are core edges and
both clocks come from one tree. The constraints define ``ctl_clk`` as a
generated clock on the gate cell's output (``u_divider/u_gate/u_cell/GCLK``)
with edges 1, 2 and 5 of ``clk``. Paths between the two clocks are ordinary
timed paths of one core period, and the block has no asynchronous inputs and
no clock-domain crossing that needs a synchronizer. A command written in the
control domain is turned into a pulse of exactly one core cycle, using
``ctl_clk_en`` registered on ``clk``.

Both resets are synchronous and active low: ``rst_n`` on ``clk`` and
``axi_aresetn`` on ``ctl_clk``. Every register is a positive-edge flip-flop
with a synchronous reset or none, and the only latches are inside the clock
gate cells. A clock gate whose registers have a reset value is enabled while
its domain's reset is asserted.

Core reset alone
----------------

The valid bits, pseudo-LRU state, pipeline, skid register, sequential offset
and miss mode, queue, credits, fill state, stale-beat flag and counters
clear, and invalidations and ``inv_all`` during reset are ignored. ``pred_ready``, ``fill_ready``,
``pred_resp_valid`` and ``ren_valid`` are low from the cycle after the first
reset edge, so no core port accepts or delivers a transfer, and a transfer
at that first edge is not taken. ``pred_ready`` and ``fill_ready`` stay low
in the first cycle after the reset. The queue entries and the head copies of
the read slots have no reset, because nothing reads them until their valid
bit is set. The control domain keeps running, and AXI
reads of the low counter words return zero during the reset.

Control reset alone
-------------------

The AXI slave, CTRL and the counter capture registers return to their reset
values. The AXI ready and valid outputs are low from the cycle after the
first reset edge, a transfer at that edge is dropped, and the readies are
high again in the first control cycle after the reset. The core keeps
running on the reset configuration (lookup and fill enabled) and keeps the
cache contents and the counters.

The port outputs are registers and are not gated by the reset inputs,
because a reset's input delay and an output's delay together fill the period
or more (500 ps and 810 ps against 1,250 ps on the core clock, 1,250 ps and
1,250 ps against 2,500 ps on the control clock). The cycle-exact behaviour of
each reset at the ports is in *uop_cache interface*, sections *Core reset
alone* and *Control reset alone*.

Modes and scan
--------------

The modes are ``func`` and ``shift``. In ``func`` the clocks run at 800 MHz
and 400 MHz and ``scan_en`` is low. In ``shift`` every register is clocked
from ``clk`` at 100 MHz. ``scan_en`` drives the test enable of every clock
gate, including the control clock's, so every gate passes every edge in
shift. Sign-off holds ``scan_en`` at 0 in ``func``, while the layout flow
leaves it free so that hold is repaired on the shift paths as well.

Every register is a scan flip-flop, in 16 chains of about equal length with
ports ``scan_in[15:0]`` and ``scan_out[15:0]``. The ports are declared in the
RTL with the outputs tied low there. The chains are stitched by location
after global placement. The macros are not in the chains.

Floorplan
=========

The macros stay unrotated, because all their signal pins are on one edge in
M4, which runs horizontally. They stand in columns whose pin edges face a
routing and logic channel. North is at the top.

::

              north: pred_* pins over channel 1
   +--------------------------------------------------------------------+
   | TAG0 |ch1| TAG1 | D4 |ch2| D5 | merge,  | IMM0 |  queue           |
   |  D0  |ch1|  D1  | D6 |ch2| D7 | write   | IMM1 |  storage and     | east: ren_*
   |  D2  |ch1|  D3  | fill unit  | crossbar|      |  read crossbar   |
   | west: fill_*      line buffers   control regs, ctl_clk gate         |
   +--------------------------------------------------------------------+
            south: inv_*, axi_*, clk, rst_n, ctl_clk_en, scan

The tag macros head channel 1 under the predictor pins, with the compare
logic between them. The channels are about 30 um wide and carry the partial
way select of their four data macros (``u_read/u_select_low`` for ways 0 to 3
in channel 1, ``u_read/u_select_high`` for ways 4 to 7 in channel 2), for the
hit line and for the captured second line alike. Each channel therefore sends
480 bits on instead of 1,024, and the two halves are joined in the merge
region. The four partial results (``line_low``, ``line_high``,
``second_low``, ``second_high``) are kept nets, because without the keep flat
synthesis merges both halves into its first gates and the placer then pulls
the select between all eight macros. The immediate macros face the merge region,
and the queue holds the east edge, so its six read ports run straight to the
rename pins. The fill unit stands under the data columns, and its write data
(256 bits broadcast to every micro-op macro) runs over the macros on M5 to
M7. Floorplan, pins, macro placement, halos, blockages and the power grid
are scripts that find their objects by query.

Area and outline
----------------

.. list-table::
   :header-rows: 1

   * - Item
     - Size
     - Count
     - Area
   * - ``fakeram7_64x256``
     - 33.25 x 46.80 um
     - 10
     - 15,561 um2
   * - ``fakeram_256x128``
     - 16.72 x 84.00 um
     - 2
     - 2,809 um2
   * - Standard cells (estimate)
     - 0.12 um2 each
     - 50,000
     - 6,000 um2
   * - Total
     -
     -
     - 24,370 um2

The macro sizes are the LEF footprints. The Liberty areas are smaller
(1,517 um2 and 1,376 um2, 17,926 um2 for the twelve), so area reports from
synthesis show less macro area than the floorplan holds.

At the specification's 50% starting utilization, counting macros and cells
over the core, the core is about 48,740 um2. With the width 1.5 times the
height, the height is the square root of 48,740 / 1.5, about 180 um, and the
width about 270 um. The outline is fixed at RTL freeze from the synthesized
area, and the measured cell counts are given in section *Measured figures*.

RTL freeze
----------

The RTL is frozen at commit b13866f with ``QUEUE_DEPTH`` 35. From there an
RTL change needs a reason from a report, a review or a failing test, written
in its commit. The frozen netlist counts 25,976 um2 of LEF area, cells and
macros. At 50% utilization this gives a core of 51,952 um2. Its height is
rounded to 185.760 um, a whole number of 2.16 um steps (86 steps of
eight 0.27 um rows, or 45 M4 tracks), and the width to 279.504 um, a whole
number of 0.432 um steps (eight sites, or nine M5 tracks), so that macros
flush with the core's edges keep their M4 pins on tracks. The aspect is
1.505. The die adds 2.16 um on every side, so it measures 283.824 x 190.080
um (53,949.3 um2). The rounded core holds 51,920.7 um2.

From the freeze on the floorplan takes the core and die as these numbers,
not from the netlist that it reads. It computes the netlist's starting
utilization and stops when it lies more than 0.5 points from 50%, the
tolerance that the project's utilization check also applies, because the
outline would then have to be derived again.

Two RTL changes followed the freeze, for the cases of the second review of
the plan (*uop_cache design review*, findings 12 to 15 and R1 to R8): commit
00ddcc7 made invalidation set-wide, added ``inv_all`` and the stale-beat
flag, and commit 1a3eece added the forced miss after an invalidation and the
flush's effect on the fill unit. The outline was kept. The netlist of layout
run b22 counts 25,973 um2 of LEF area, a starting utilization of 50.02%.
Release 1.2 gives synthesis the layout's 100 ps slew limit, and its netlist
counts 26,186 um2, 50.44%.

Pins
----

North and south pins use the vertical layers M5 and M7. East and west pins
use M4 where no macro stands and M6 over the macros, because the macros block
M1 to M4. At two tracks a pin, M4 and M5 (0.048 um pitch) give a pin every
0.096 um, and M6 and M7 (0.064 um pitch) one every 0.128 um.

.. list-table::
   :header-rows: 1

   * - Edge
     - Interfaces
     - Pins
     - Length
     - Pins that fit
   * - North
     - ``pred_*``
     - 78
     - 270 um
     - about 2,800 on M5
   * - West
     - ``fill_*``
     - 552
     - 180 um
     - about 410 on M4 beside the macro column (40 um), about 1,090 on
       M6 over it (140 um)
   * - East
     - ``ren_*``
     - 511
     - 180 um
     - about 1,870 on M4
   * - South
     - ``inv_*``, ``axi_*``, clock, resets, phase, scan
     - 188
     - 270 um
     - about 2,800 on M5

The west edge is the tight one. The fill pins do not fit on M4 beside the
first macro column, so part of them go on M6 over it. The floorplan script
checks that each edge has a track for every pin.

Layers and power grid
---------------------

Signals route on M2 to M7. The grid has M1 and M2 rails and its straps on M8
and M9, which are the block's supply pins, joined to the rails by via stacks.
Lower straps are added only where the drop analysis shows the need, with the
reason recorded.

The M9 straps stand 10.8 um apart for each net, the two nets alternating
every 5.4 um. Their offset is chosen by the grid script so that every
macro's pin edge lies at least 0.97 um from a strap centre, because the
stacks under a strap take M6 tracks where the channels' wires climb to M6 to
cross the macros. The macros' M4 supply stripes are joined to the straps
above them on one stripe in four, with eight cuts a level, for the same
reason (record *Global routing overflow over the macro columns*). Narrower
M9 straps (0.7 um) stand in the free slots over the macros, away from their
pin edges, so that a macro's current reaches a strap of its net over a
shorter M4 run (record *Static drop at the macros' supply stacks*).

The static drop limit is 2% per rail at the slow corner, which at 0.63 V is
12.6 mV. In the chip the block's drop adds to that of the chip's own grid
from the bumps to the block's M9 straps, so the 2% is shared between them.
Sign-off feeds every M9 strap, which gives the block's own share, and
*uop_cache integration* states what it leaves the chip. The specification's
macro powers are 3 mW for each 64x256 macro and 5 mW for each 256x128
macro.

.. list-table::
   :header-rows: 1

   * - Load
     - Count
     - Power
     - Current at 0.63 V
   * - ``fakeram7_64x256``
     - 10
     - 30 mW
     - 47.6 mA
   * - ``fakeram_256x128``
     - 2
     - 10 mW
     - 15.9 mA
   * - Macros together
     - 12
     - 40 mW
     - 63.5 mA

A single 64x256 macro draws 4.8 mA and a 256x128 macro 7.9 mA. With the
macro current alone, the grid from the feed points to the macro pins must
stay below about 0.2 ohm of effective resistance on each rail (12.6 mV at
63.5 mA). The standard-cell power comes from the power run on the workload
and adds to this.

Clock tree
----------

The clock is one tree from ``clk``, built over the flip-flops and clock gates
with a skew bound of 40 ps. The bound keeps the port registers near the mean
arrival through the repair that follows the tree. Without it the repair moved
them up to 35.6 ps from the mean (layout run b7), and with it 28.1 ps.

The twelve macro clock pins are taken off the clock net before the tree is
built and hung on the register tree after it, each through a clock buffer of
its own, of the leaf buffers' size, placed beside its pin. A macro clock pin
loads as much as about 60 flip-flops (25 fF), so macros that shared a leaf
arrived up to 541 ps against 135 ps to 285 ps for the flip-flops (layout run
b1) and failed hold at their inputs. Each buffer is fed from a net of the
ungated tree, chosen among the nearest for the arrival closest to the
flip-flops' mean, because the predictor paths start and end at the macros.

In layout run b10 the port registers are within 28.1 ps and the macros within
24.3 ps of the flip-flops' mean arrival. Sign-off's clock checks passed on
that run with a latency of 278.8 ps, a clock skew of 45.3 ps and a port skew
of 27.5 ps. The skew that sign-off measures is taken after the repair and
with the macros, so it can exceed the tree's bound.

Clock gates sit on every queue entry, every pipeline register group, the fill
line buffers and the counters. The valid bits and the tree of one set share a
gate, 64 gates in all. Single-bit control flags (stage valids, slot owners,
pending flags and state machines) are not gated. No gate enable depends on a
late input (``pred_*``, ``ren_ready``, ``inv_*``, ``fill_*``), because an
enable is needed earlier in the cycle than a flip-flop's data. The gates open
on registered conditions and the late input acts on the data side, through a
valid flag or a multiplexer. The skid register is therefore clocked in every
new-request slot, the chain payload and the captured second line at every
lookup compare, and the fill beat register in every cycle in which the fill
unit is idle or collecting with CTRL ``fill_enable`` at 1 (about 540
flip-flops). The invalidation address
register is not gated and is loaded every cycle.

Timing budgets
==============

Timing is closed at SS, 0.63 V, 100 C with 5% OCV, and hold also at FF,
which the kit gives at 0.77 V and 0 C. The
setup uncertainty is 40 ps and the hold uncertainty 10 ps. The macro views
are typical only, so the constraints derate the macro cells late 1.10 and
early 0.90, as sign-off does. The macro's 218 ps clock-to-output becomes
240 ps, and its 50 ps setup becomes 55 ps.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Path
     - Budget
   * - ``pred_addr`` to macro address pins
     - 1,250 ps less the 810 ps input delay, 40 ps uncertainty and 55 ps
       macro setup leaves 345 ps, or about 330 ps of library delay after the
       5% OCV derate, for the port buffer, the wire and one multiplexer.
   * - Tag macro to line register
     - 240 ps clock to output, about 150 ps compare, 100 ps select fan-out
       to 256 bits, 60 ps multiplexer and 100 ps wire take 650 ps. With 40
       ps uncertainty about 560 ps remain before register setup and OCV,
       about 500 ps after them.
   * - Register to ``pred_*`` output
     - 1,250 ps less the 810 ps output delay leaves 440 ps, 400 ps after
       uncertainty, so each output register stands within about 50 um of its
       pin.
   * - ``ren_ready`` to ``pred_ready`` and the queue head
     - 1,250 ps less the 600 ps input delay leaves 650 ps, 610 ps after
       uncertainty, including the wire from the east edge to the north pins.
   * - Queue storage to ``ren_*`` outputs
     - 650 ps, 610 ps after uncertainty, for the read crossbar and the
       output buffers.
   * - ``fill_*`` and ``rst_n`` inputs, ``fill_ready`` output
     - 750 ps, 710 ps after uncertainty.
   * - ``inv_*`` inputs
     - 650 ps, 610 ps after uncertainty.
   * - ``axi_*`` ports on ``ctl_clk``
     - 1,250 ps of the 2,500 ps period, 1,210 ps after uncertainty.

Setup margin is held per stage at the slow corner: at least 100 ps after
placement, 60 ps after clock tree synthesis, 30 ps after global routing and
zero at sign-off. The instances on SLVT cells must stay at or below 28%, and
LVT is the main flavour.

Hold is closed at FF in both modes with at least 10 ps of slack at sign-off,
although the limit asks only for none. The 10 ps are an allowance for two
effects that sign-off of the block alone cannot see: the chip's flat timing,
in which the block's clock pins are reached through the chip's own tree and
its boundary nets are extracted together with the chip's wires, and a repeat
of the flow at another thread count, which places and repairs differently.
Neither is measured here. The flow repairs hold with 27 ps in hand
(``HOLD_SLACK_MARGIN``) after the tree and after global routing, because
detailed routing took up to 8 ps of the margin at the macros' inputs (layout
run b28) and sign-off, which extracts with OpenRCX, read up to 4.6 ps below
the flow's own final figure (b33, +13.6 against +9.0 ps with 24 ps in
hand). Each ps of hold delay on a predictor path into a macro address costs
two to three at the slow corner, which the paths' setup slack must still
cover. No hold is repaired after detailed routing, because cells added there
would move setup on paths whose slack after global routing is judged against
the routed slack.

Protocol models
===============

The interplay of fill, invalidation and lookup is checked with two Murphi
models. Each has a constant ``PROTOCOL``, which selects the released
protocol (0) or that of the invalidation ECO (1, section *Invalidation
ECO*), and ``make model`` runs each model under both, outside CI, with a
limit of five minutes a run, on four threads unless ``MURPHI_THREADS`` gives
another number. A run passes only when its log reports no error, because the
checker's exit code is 0 also when it stops on an error or on a cover that
was never reached. ``make model-planted`` runs each model again with one
planted bug at a time on one thread, so each trace is a shortest one, under
the protocol that the list of planted bugs names for it, and expects the
property named for the bug to fail. A planted bug that only the liveness
proof can see is reported after the whole search. Message bug 6 and
pipeline bug 7 are of this kind and run only with ``MURPHI_SLOW=1``.

Both models hold set 0 with three ways and windows A and B, and set 63 with
one way and window D, the window before A, which is always one line at
entry 0. An invalidation of A clears set 0 and, across the wrap, set 63.
The message model also has window C, which follows B and lies in set 1. C
has no lines, and its invalidation clears set 0 as the set before its own,
so an instruction at the end of B that crosses into C is covered. Set 1
holds no lines in either model, because a fill of set 1 would meet only an
invalidation of its own set or of another set, which the fills of sets 0
and 63 already meet. The released protocol discards beats and drops fills of
every set after any invalidation. Under the ECO's it does so only for the
sets that the invalidation clears.

A line or fill is old when its beats were decoded before an invalidation of
its window or of the window after it, and the reference marks it so. The
lines that an invalidation makes old are therefore those of its own window
and of the window before it, and an invalidation of A makes D old. From the
invalidation up to the next flush, which may come in the invalidation's own
cycle, every beat that the decoders deliver for those two windows is taken
as old. The reference judges the ECO by the bytes and not by the sets: a
fill may commit after an invalidation of another window's set, but never
one whose bytes the invalidation made old after its first beat.

The decoders are part of the environment, and both models hold them to
their rule at a flush: they drop the window that they are sending, show no
beat decoded before the flush after it, and begin a new window with its
first beat. Their state is whether they are within a window. A last beat is
taken to be of the window that the fill unit collects, the only state in
which the fill unit compares a beat's address.

Message model
-------------

The message model has line entry offsets 0 to 3 and lookups of A and B at
entries 0 and 1 and of D at entry 0. The decoders send A with lines
starting at entries {0}, {1}, {0, 1}, {0, 1, 2}, {1, 2, 3} or
{0, 1, 2, 3}, the last needing a fourth line, B as {0} or {0, 1}, and D as
{0}, each in one beat or two. The fill unit sends allocation, write and commit
messages, and the lookup unit answers with go, drop, evict, write
acknowledge, commit acknowledge or dropped, and sends line reads to the read
unit. Each unit takes one message at a time and messages wait in channels, so
every order in which the units can see them is explored. A lookup and a
flush are single steps. A message that the receiver's state does not expect
is an error.

An invalidation of A, C or D, or ``inv_all`` (which stands for
``invalidate_all`` too), is one step of the lookup unit. It drops the fill
in progress and discards beats as the protocol selects, can take one
request as the compare of the cycle after the invalidation, and clears its
sets. Every other step
commutes with the clear or, as a new fill's allocation does, comes after it
in the design. The compare misses in the sets that the invalidation clears,
so it is offered only for a cached line, because a miss changes nothing in
the model. A flush in the invalidation's cycle is the step after it. While
a set is marked, the fill unit discards every beat of its windows, and a
window whose first beat is discarded is discarded up to its last. A flush
clears the marks and gives up a window that the fill unit collects or
discards.

The model checks that:

* a hit is one-hot,
* no link leads into a reused way,
* every valid way holds a committed line, and a chain stays within one fill,
* a window has at most three lines,
* every line read equals the line that the lookup found at its compare,
* a lookup hits only a line that is valid in a reference copy, and misses
  none that is,
* a fill that an invalidation meets after its first beat never commits
  (under the ECO's protocol, a fill whose bytes the invalidation made old),
* no lookup compared after an invalidation's cycle hits a line of the sets
  that it clears,
* no lookup after a flush hits an old line,
* no window is packed from beats on both sides of a flush,
* the sets can always become quiet with no set marked, and nothing
  deadlocks.

Pipeline model
--------------

The pipeline model advances one core cycle a rule, with the inputs of the
cycle as the rule's parameters: a request (A at entry 0, or none), one of an invalidation of A or D, ``inv_all`` and
``invalidate_all``, ``pred_flush``, a decoder beat, and ``ren_ready``. A
flush is offered in a cycle with something to cancel or end: a request or
line in flight, a queue entry, an invalidation, the stale-beat flag, old
bytes in the decoders or a window that they are sending. The model holds
set 0 in two tag words (ways 0 and 1 share one) and set 63 in a third, the
valid bits and links, the registered invalidation and ``inv_all``, the compare and
merge stages, the skid register, the waiting chain, a queue of two lines
with credits counted in lines, and the fill unit from collection to commit
or drop with its tag-word copy, the marks of the sets whose beats are
discarded (the stale-beat flag under the released protocol) and the
registered copy of any invalidation that drops a fill. The compare of the
cycle after an invalidation or ``inv_all`` misses in the sets that it
clears. Micro-op and immediate words are checked through write parities. A
is decoded as lines {1}, {0, 1} or {0, 1, 2}, and B and D as one line at
0, each in two beats. The lines of B and D are filled, evicted and cleared
but never looked up, so they take no place in the compare, merge and skid
stages. The reference checks them in every state instead: valid bits equal
the committed lines, every hit would be one-hot, and no line of old beats
stays valid after a flush once the invalidation's clear is done.

Besides the checks of the message model, it checks at every compare that the
hit way and its chain equal the reference, that a chained line's words are
unchanged since its compare, that no fill writes a valid way or a way that a
valid line links to, that no request is accepted with the skid register full,
that a request waits behind at most two chained lines, that the queue is
never written while full, that credits, queue and slots in flight add up to
the depth, that no flushed line reaches the queue, that no line is valid at
the end of the cycle after ``inv_all``, that no line of old beats stays
valid after a flush and the invalidation's clear, and that the pipeline can
always become quiet with ``pred_ready`` high and no set marked. Its reference
clears the set two cycles after an invalidation, one cycle after ``inv_all``
and in the cycle of ``invalidate_all``, and holds the lines of a cleared set
as cleared from the end of the invalidation's cycle up to the clear. Its
valid bits must equal the reference's in every state.

Results
-------

.. list-table:: ``make model``, rumur v2025.02.02
   :header-rows: 1

   * - Model
     - Protocol
     - Result
     - States
     - Rules fired
     - Time
   * - ``uop_messages``
     - released
     - pass
     - 823,793
     - 8,188,695
     - 216 s
   * - ``uop_messages``
     - ECO
     - pass
     - 788,291
     - 7,833,363
     - 203 s
   * - ``uop_pipeline``
     - released
     - pass
     - 225,846
     - 6,494,702
     - 154 s
   * - ``uop_pipeline``
     - ECO
     - pass
     - 282,803
     - 7,412,146
     - 172 s

The message model ran with ``MURPHI_THREADS=3`` and the pipeline model with
``MURPHI_THREADS=2``, while planted-bug runs took the other cores, in two
invocations of ``make model`` on the committed models. The liveness proof, which the checker runs
on one thread, takes about three quarters of each run. Every cover of both
models is reached under both protocols. The cover "a fill commits while
another set's beats are discarded" cannot be reached under the released
protocol and is written to hold there by its first term, so it counts every
state. Before set 63 was added, the models had 444,983 and 176,173 states
under the released protocol.

.. list-table:: ``make model-planted``, one thread a run
   :header-rows: 1
   :widths: 14 5 37 28 16

   * - Model
     - No.
     - Planted bug
     - Property that fails
     - Trace
   * - messages
     - 1
     - A fill write is granted while a lookup of its set has lines to read.
     - A line is read from a way that a fill has reused.
     - 13 steps
   * - messages
     - 2
     - An invalidation drops only a fill that is not yet allocated.
     - A fill that an invalidation met after its first beat becomes valid.
     - 7 steps
   * - messages
     - 3
     - The duplicate check compares the first line's entry only.
     - A hit is one-hot.
     - 15 steps
   * - messages
     - 4
     - Victim clearing clears the victim way, not its window.
     - No link leads into a reused way.
     - 13 steps
   * - messages
     - 5
     - The fill unit takes "dropped" as a write acknowledge.
     - A fill write arrives without an allocation.
     - 7 steps
   * - messages
     - 6
     - A write of a dropped fill gets no answer.
     - The set can always become quiet.
     - with ``MURPHI_SLOW=1`` only, not run since set 63 was added
   * - messages
     - 7
     - An invalidation of a window does not set the stale-beat flag.
     - A lookup after a flush hits an old line.
     - 9 steps
   * - messages
     - 8
     - An invalidation of the next set does not clear the set.
     - A lookup after a flush hits an old line.
     - 9 steps
   * - messages
     - 9
     - The compare after an invalidation ignores it.
     - A lookup after an invalidation's cycle hits a line of a cleared set.
     - 7 steps
   * - messages
     - 10
     - A fill is dropped only while the stale-beat flag is set.
     - A fill that an invalidation met after its first beat becomes valid.
     - 8 steps
   * - messages
     - 11
     - A flush does not give up a window in collection.
     - A window is packed from beats on both sides of a flush.
     - 3 steps
   * - pipeline
     - 1
     - A fill slot is granted while a chain of its set waits.
     - A chained line reads a rewritten way.
     - 16 cycles
   * - pipeline
     - 2
     - No invalidation drops a fill in progress.
     - An invalidated fill becomes valid.
     - 6 cycles
   * - pipeline
     - 3
     - A commit wins over ``invalidate_all`` in the same cycle.
     - An invalidated fill becomes valid.
     - 6 cycles
   * - pipeline
     - 4
     - The duplicate check compares the first line's entry only.
     - A hit is one-hot.
     - 13 cycles
   * - pipeline
     - 5
     - The tag copy is not updated by the fill's own writes.
     - The chain length differs from the fill.
     - 8 cycles
   * - pipeline
     - 6
     - ``pred_ready`` ignores the skid register.
     - A request is accepted with the skid register full.
     - 12 cycles
   * - pipeline
     - 7
     - A flush gives no credits back.
     - The pipeline can always become quiet with ``pred_ready`` high.
     - 28 cycles, two threads, 225 s, with ``MURPHI_SLOW=1`` only
   * - pipeline
     - 8
     - A waiting chain survives the flush.
     - A flushed line reaches the queue.
     - 13 cycles
   * - pipeline
     - 9
     - Victim clearing clears the victim way, not its window.
     - A fill writes a way that a valid line links to.
     - 13 cycles
   * - pipeline
     - 10
     - A miss keeps its credit.
     - The credit count.
     - 3 cycles
   * - pipeline
     - 11
     - A fill slot is granted while a lookup of its set compares.
     - A chained line reads a rewritten way.
     - 15 cycles
   * - pipeline
     - 12
     - An invalidation does not set the stale-beat flag.
     - No line of old beats stays valid after a flush and the clear.
     - 7 cycles
   * - pipeline
     - 13
     - Only the stale-beat flag drops a fill, so a flush in the
       invalidation's cycle lets the fill go on.
     - An invalidated fill becomes valid.
     - 6 cycles
   * - pipeline
     - 14
     - An invalidation of set 0 neither clears set 63 nor makes its compare
       miss there.
     - No line of old beats stays valid after a flush and the clear.
     - 8 cycles
   * - pipeline
     - 15
     - ``inv_all`` sets the flag but clears no valid bit.
     - No line is valid after ``inv_all``.
     - 7 cycles
   * - pipeline
     - 16
     - An invalidation gives its slot to a new request.
     - A lookup after an invalidation's cycle hits a line of a cleared set.
     - 9 cycles
   * - pipeline
     - 17
     - The compare in the cycle after an invalidation ignores it.
     - A lookup after an invalidation's cycle hits a line of a cleared set.
     - 8 cycles
   * - pipeline
     - 18
     - A flush does not give up a window in collection.
     - A window is packed from beats on both sides of a flush.
     - 3 cycles
   * - messages, ECO
     - 10
     - A fill is dropped only while its set's beats are discarded.
     - A fill that an invalidation met after its first beat becomes valid.
     - 8 steps
   * - messages, ECO
     - 12
     - An invalidation of set 0 marks only set 0, not set 63.
     - A fill that an invalidation met after its first beat becomes valid.
     - 7 steps
   * - messages, ECO
     - 13
     - ``inv_all`` marks no set.
     - A lookup after a flush hits an old line.
     - 9 steps
   * - pipeline, ECO
     - 13
     - Only the cleared-set register drops a fill, so a flush in the
       invalidation's cycle lets the fill go on.
     - An invalidated fill becomes valid.
     - 6 cycles
   * - pipeline, ECO
     - 19
     - An invalidation of set 0 marks only set 0, not set 63, for beats and
       drops.
     - An invalidated fill becomes valid.
     - 6 cycles
   * - pipeline, ECO
     - 20
     - The registered drop leaves out the set before the invalidated one.
     - An invalidated fill becomes valid.
     - 6 cycles
   * - pipeline, ECO
     - 21
     - ``inv_all`` marks no set.
     - No line of old beats stays valid after a flush and the clear.
     - 7 cycles

Rows marked ECO run under the ECO's protocol and the others under the
released one. A pipeline trace also holds one rule firing for each victim
choice, so the logs count one to four steps more than the cycles above. The
traces of message bug 6 and pipeline bug 7 are not shortest ones. Message
bug 6 ran out of the five minutes on one thread once set 63 was added, so it
now runs only with ``MURPHI_SLOW=1``, and it was not run with the models as
they stand. ECO traces E1 to E4 of *Invalidation ECO bench cases* come from
ECO bugs 19 and 12, 20, 13 and 10, and 21 and 13. The core of bug 7 is
a request and a flush two cycles later, while the request is in its merge
stage, whose credit never comes back, so repeated flushes of this kind leave
``pred_ready`` low for good.

For message bug 8 and pipeline bug 14 the reference follows the planted
design and clears nothing either, so only the properties on old lines can
see them, which shows that they catch them on their own. Pipeline bug 14
now leaves set 63 alone on an invalidation of set 0, and the old line of D,
which no request looks up, is caught by the invariant on old lines. In
message bug 7 and pipeline bug 12 the fill in progress is still dropped by
the registered invalidation, and only the old-beats properties fail, on a
window that the decoders send after the invalidation. In the pipeline model
the invariant now catches both a cycle before a lookup could. Pipeline bugs 2 and 13 are caught by
the reference, because a fill in progress at an invalidation is condemned
by rule. Message bug 10 fails with a flush between the invalidation and the
fill's next message, which in that model stands for a flush in the
invalidation's cycle.

Pipeline bug 13 replaces the earlier bug in which a flush in the
invalidation's cycle cleared the stale-beat flag, since that is now the
design. Under the earlier rules the flag also did the drop, so that bug
let the fill go on, and bug 13 plants the same failure. Pipeline bug 2 no
longer leaves only the flag's drop out, because the registered invalidation
drops the fill on its own. It now leaves out both.

What the models leave out
-------------------------

Both models leave out miss mode, the sequential offset, ``pred_exit``
masking, partial lines and the micro-op contents, so every request is an
explicit lookup and a line is one credit and one queue entry. A compare that
an invalidation forces to miss therefore enters no miss mode in the models.
They have three ways in set 0 and one in set 63, and after the invalid ways
they let any valid way of the set be the victim, which covers the
pseudo-LRU choice. Set 63 holds only the one-line window D, so its victims,
chains and shared tag words are not covered, and set 1 holds no lines.
The queue holds two lines, not 24 to 48 entries. Resets, the
AXI port, the control clock and the command delay are left out, and
``invalidate_all`` is a core-cycle input. The message model leaves out
timing, the tag word's read-modify-write and more than one lookup in flight,
and it takes the compare between an invalidation and its clear only for a
cached line. The pipeline model leaves out the fourth-line rule, a window A
with a single line at entry 0, a window B or D of more than one line, a
window of one beat, every request but A at entry 0, the invalidation of C,
and so the set after B, and it takes at most one of an invalidation,
``inv_all`` and ``invalidate_all`` a cycle. Requests at entry 1 and of B,
D and other sets and the invalidation of C were cut when set 63 was added,
to keep each run within five minutes: with them, the ECO's run had
1,555,345 states and did not finish its liveness proof in 15 minutes. A cut
of A's two-line window in their place let released pipeline bug 4 survive,
because A's three-line window with its line at entry 1 cached always meets
the rule on four lines, so that window stays. The message model leaves out B's windows
of more than two lines, for the same reason (2,217,780 states and 569 s
with them, under the ECO's protocol). Liveness shows that the pipeline can always
become quiet, not that a fill is granted while lookups of its set keep
coming, and a stream of hits to the fill's set holds the fill off for as
long as it lasts.

Of the set-wide invalidation, the models leave out the lines of C and of
the window before B, so an instruction that crosses into B from set 63 is
not covered. An invalidation of a set that holds no modelled line and is
not before one, which under the released protocol only sets the stale-beat
flag and under the ECO's changes nothing here, is not an input.

The decoders' rule at a flush is assumed and not checked. A beat of another
window within a window in collection, which the fill unit discards, comes
only from a planted bug, because the decoders' last beat is taken to be of
the window in collection. A window that the decoders begin again after a
flush from another entry of the same window is not modelled, since a window
has one address in the models.

Decisions
---------

The design follows these rules, which the models fixed or check:

* A duplicate check compares the entry of every new line. A match of the
  first line drops the fill, and a match of a later line evicts the window
  and writes none of the new lines (rules 2 and 3 of section *Allocation*).
  The check on the fill's own entry alone gave a two-hot hit, the one
  counterexample found against the architecture as written.
* Every invalidation, ``inv_all`` and ``invalidate_all`` drops the fill in
  progress whatever its window, through a registered copy in the cycle after
  it (in its own cycle for ``invalidate_all``). A dropped fill writes and
  commits nothing more, and its remaining beats are discarded up to and
  including ``fill_last``, because the port has no start-of-window marker.
* The same events set the stale-beat flag unless ``pred_flush`` comes in the
  same cycle, and any flush clears it. The drop does not rest on the flag,
  because a flush in the invalidation's cycle leaves the flag clear while
  the fill in progress still holds old beats (pipeline bug 13, message bug
  10).
* An invalidation in cycle c takes slot c+1 and clears its set and the set
  before at the end of c+2. ``inv_all`` in cycle c clears at the end of
  c+1, and ``invalidate_all`` at the end of c, where it also suppresses a
  commit. The drop in c+1 stops any fill that has not committed by the end
  of c, so no commit meets one of these clears.
* The compare of cycle c+1 misses in the sets that an invalidation of cycle
  c clears, and in every set after ``inv_all``. It is the only compare
  between the invalidation and its clear, and its request can be the first
  after a flush in cycle c (pipeline bug 17, message bug 9).
* The invalidation slot reads no macro, but it must still be held from
  new requests. With the slot given to a request in cycle c+1, that
  request compares in c+2, before the clear, and hits a line of a cleared
  set (pipeline bug 16).
* A flush gives up a window that the fill unit collects or discards, and
  discards the beat of its own cycle. A window whose beats are all taken
  goes on. A window that survives the flush takes the decoders' new first
  beat at the same address as its own next beat and is packed from both
  (pipeline bug 18, message bug 11).
* Victims are the invalid ways first, and every line of each victim window
  is cleared in the fill's first write slot. Each write rewrites the whole tag
  word from the allocation copy, and the copy takes every field that the fill
  writes. One fill at a time writes tag words.
* The allocation result is registered, so the first write slot comes at
  least two slots after the allocation read.
* A fill slot is held off by a lookup or chained line of its set that took
  the slot before, and by a chain of its set that waits for a slot or for
  credits. The terms of the merge stage and the skid entry were not needed
  in the model, and the design keeps the skid entry's term.
* The lines become valid at the end of the last write slot's second cycle.
* A flush empties the skid register, the waiting chain and the slots in
  flight, and sets the credits to the depth less the flush-cycle slot's.

The rules of the invalidation ECO that the models fixed are listed in
section *Invalidation ECO*, under *Decisions*.

Under the earlier rules only a flush in a later cycle than the invalidation
ended its old code, and a run of the pipeline model that counted a flush in
the invalidation's own cycle gave a seven-cycle counterexample, in which
the request accepted with the flush hit the old line (scenario S17). Both
models now count that flush, for the decoders and for requests, and neither
finds a counterexample on the current rules.

In the pipeline model, a drop in the cycle of a fill slot leaves that slot
empty, as in the design. The design departs from the models in these points, which
the models do not cover:

* A miss returns its credits in the cycle after its merge, one cycle later
  than in the models, through the register described in section *Flow
  control and the queue depth*.
* A fill slot is also held off when the slot before it is a new-request slot
  of any set, because the set of a request is known too late in the cycle.
* The fill unit holds a level request that a drop by an invalidation,
  ``inv_all`` or ``invalidate_all`` withdraws in the cycle of the drop,
  instead of a request and an answer. In the message model a dropped fill
  learns of the drop from the answer to its next message.
* A request in miss mode takes a slot and its credits and is looked up with
  its result discarded, which the models, having no miss mode, leave out.
* A fill of n lines commits 3 + n cycles after its last beat in the
  pipeline model, far sooner than in the design (section *Writes and
  commit*), so the cycles of a trace are replayed on the design relative to
  the commit.

Bench tests from the counterexamples
------------------------------------

Each counterexample becomes a scenario of the testbench. Scenarios S1 to S10
run in the bench runs named below, with the arguments that select them.

.. list-table::
   :header-rows: 1
   :widths: 6 34 22 38

   * - No.
     - Scenario
     - Planted bugs
     - Bench run
   * - S1
     - A window cached at a later entry, then filled from an earlier entry
       with a chain that runs through it.
     - messages 3, pipeline 4
     - ``test=protocol_models`` and ``test=fill_rules``, both failing (see
       below)
   * - S2
     - A fill into a full set while a lookup of the victim's three-line
       window compares, swept over eight offsets.
     - pipeline 11
     - ``test=races``
   * - S3
     - As S2 with rename stalled, so the chain waits for credits.
     - messages 1, pipeline 1
     - ``test=races`` and ``test=protocol_models``
   * - S4
     - ``invalidate_all`` in every control cycle of a fill.
     - pipeline 3
     - ``test=protocol_models``
   * - S5
     - Two lines of one fill in ways of one tag word.
     - pipeline 5
     - No scenario of its own. Every two- and three-line window filled into
       an empty set goes into ways of one tag word, as in ``test=chains``.
   * - S6
     - Requests in successive cycles behind a three-line chain.
     - pipeline 6
     - ``test=races``, ``test=chains`` and ``test=workload``
   * - S7
     - A flush with the queue full, and a flush in each cycle after a chain
       is found.
     - pipeline 7 and 8
     - ``test=flush``
   * - S8
     - Misses while rename stalls.
     - pipeline 10
     - No scenario of its own. Misses under back-pressure run in
       ``test=backpressure``.
   * - S9
     - A fill whose victim is one line of a three-line window.
     - messages 4, pipeline 9
     - ``test=races`` and ``test=protocol_models``
   * - S10
     - An invalidation of a two-line window in every cycle from its first
       beat to past its commit.
     - messages 2, 5 and 6, pipeline 2
     - ``test=protocol_models``
   * - S11
     - A one-line window of A filled, with ``inv_valid`` in the cycle before
       its commit cycle, for A, for another window of its set and for a
       window of an unrelated set. No line becomes valid, and beats are
       discarded up to the next flush.
     - pipeline 2
     - None yet.
   * - S12
     - ``inv_valid`` for A, a window of A sent in the next cycles, and a
       flush with a request for A after the window would have committed.
       The beats are discarded, and the request misses.
     - messages 7, pipeline 12
     - None yet.
   * - S13
     - As S11 with ``pred_flush`` in the invalidation's cycle, and with
       ``inv_all`` in place of ``inv_valid``. No line of the fill becomes
       valid, and the next window that the decoders send is cached.
     - messages 10, pipeline 13
     - None yet.
   * - S14
     - A line of window B valid, and ``inv_valid`` with an address in the
       set after B's, ``pred_flush`` and a request for B in one cycle. The
       request misses. The same with a line in set 63 and an address in
       set 0.
     - messages 8, pipeline 14
     - None yet.
   * - S15
     - Lines valid in several sets, ``inv_all`` in cycle X, and requests in
       cycles X and X+1. Both miss, and no line is valid after cycle X+1.
     - pipeline 15
     - None yet.
   * - S16
     - A line of A valid, ``inv_valid`` for A in cycle X, and requests for A
       in every cycle from X-1 on. The request of cycle X-1 hits, the
       request of cycle X misses, ``pred_ready`` is low in X+1, and every
       request from X+2 on misses.
     - pipeline 16
     - None yet.
   * - S17
     - A line of A valid, and ``inv_valid`` for A or for a window of the set
       after A's, or ``inv_all``, in cycle X with ``pred_flush`` and a
       request for A. The request misses and enters miss mode.
     - messages 9, pipeline 17
     - None yet.
   * - S18
     - The first beat of a two-beat window of A, ``pred_flush`` in the next
       cycle with and without a beat, and the window sent again from its
       first beat. Only the second window's micro-ops are cached.
     - messages 11, pipeline 18
     - None yet.

The runs ``test=fill_rules`` and ``test=protocol_models`` check S1 against
allocation rule 3 as the design and the models implement it, with none of
the new chain written. The repeated flush that pipeline bug 7 needs, a request and
a flush two cycles later ``QUEUE_DEPTH``/6 + 1 times in a row, is not a
scenario of ``test=flush``, which flushes once in each of the five cycles
after a chain's request, with the pipeline emptied in between.

Scenarios S11 to S18 come from the models on the set-wide invalidation,
``inv_all``, the stale-beat flag, the forced miss and the flush at the fill
unit. No bench run replays them cycle for cycle. The directed cases of
``test=invalidate`` and ``test=flush`` check the same rules at the ports
(*uop_cache design review*, findings 12 to 15 and R1 to R6).

Known limits
============

From an invalidation, ``inv_all`` or ``invalidate_all`` up to and including
the next cycle with ``pred_flush``, the fill unit discards every decoder beat
(section *Drops*). The stale-beat flag is one flag for the whole block, so an
invalidation of a set that no fetched code uses discards beats just as one of
a set in use does. A core that sends snoops and delays its flush loses the
fills of that span, and every window decoded in it misses again at its next
visit.

The bench run ``test=inv_cost`` measures this on a loop of 24 windows in
sets 0 to 23, each fetched with an explicit request, and two new windows in
every pass, which miss and fill. Every window that misses is sent by the
decoders before the next request. Both phases run for 6,000 cycles from a
warm loop with a flush every 1,000 cycles. The second adds one invalidation
every 200 cycles, from cycle 100 of the phase on, alternately of a set of the
loop and of a set from 34 to 63, which the run does not use. A decoded window
counts as discarded when its beats were discarded, its fill was dropped by an
invalidation or a flush gave it up.

.. list-table::
   :header-rows: 1

   * - Figure
     - Flushes alone
     - Invalidation every 200 cycles
   * - Hit rate (hits per lookup)
     - 0.923
     - 0.754
   * - Windows decoded
     - 113
     - 332
   * - Windows discarded
     - 1 (0.9%)
     - 313 (94.3%)

With a flush every 1,000 cycles and an invalidation every 200, beats are
discarded in nine tenths of the run, so nearly every fill is lost and the
loop's hit rate falls by 17 points.

The invalidation ECO (section *Invalidation ECO*) limits the discard to the
sets that an invalidation clears. On the ECO's patched copy (``make
eco-bench``) the same run gives a hit rate of 0.824 with 112 windows
discarded.

The loss that the invalidations themselves force is smaller, because only
the lines that an invalidation clears have to be decoded again. The run
counts, among the lookups of the phase with invalidations, those of a
window whose lines an invalidation has cleared since the window was last
cached. A lookup of a window in set f, in the slot of cycle T, is counted
when an invalidation of set f or of set (f + 1) mod 64 falls in a cycle X
with P < X <= T. P is the slot of the window's previous lookup in the
phase, or the phase's start for a window of the warm loop, because a
window counts as cached again from every lookup, hit or miss, as if its
refill were kept. A new window of the pass is never counted, since its miss
is one of the misses of the phase with flushes alone. With h0 the hit rate
of that phase, and c of the L lookups of the phase with invalidations
counted, the allowed hit rate is h0 - c / L. The bench prints it as
``inv_cost_allowed_hit_rate`` and fails the run when a counted lookup hits.

.. list-table::
   :header-rows: 1

   * - Design
     - Hit rate with an invalidation every 200 cycles
   * - Released (stale-beat flag)
     - 0.754
   * - ECO (cleared sets)
     - 0.824
   * - Allowed: 0.923 - 28 / 1,334
     - 0.902

The ECO keeps the rest of the gap by its rule. Beats of a marked set may
have been decoded from old bytes, so a window of a cleared set misses at
every visit from the invalidation up to the flush, since its refills are
discarded, and once more at its first visit after the flush. Beyond the
one miss that is allowed, this costs one lookup for every visit between the
invalidation and the flush. In this run an invalidation of a loop set falls
every 400 cycles, at 100, 300, 500, 700 or 900 cycles into a flush interval
of 1,000, so the 15 of them leave r = 900, 700, 500, 300 and 100 cycles to
their flushes, three times each. Each clears at most two windows of the
loop, its set and the set before. A pass of the loop (26 lookups) takes at
least 107 cycles, the pace of the phase with flushes alone (1,464 lookups
in 6,000 cycles), so a cleared window is visited at most r / 107 times,
rounded up, before the flush: 9, 7, 5, 3 and 1 times. The rule therefore
costs at most 2 x 3 x 25 = 150 lookups, or 0.112 of the 1,334, and the ECO
must come within that of the allowed rate. The measured gap is 0.078 (104
lookups). It grows with the time from an invalidation to the flush, and a
core that flushes within one pass of the invalidation loses at most one
lookup more for each window cleared.

Invalidation ECO
================

The invalidation ECO keeps the beats and fills of every window whose set no
invalidation has cleared since the last flush. The released block is built from the
frozen RTL and behaves as the sections above describe, but for the packing
of a window past its third line (section *Packing past the third line*
below). This section gives what the ECO changes. The lookups, the slot of an invalidation, its clear,
the forced miss of the compare after it, the clears of ``inv_all`` and
``invalidate_all``, the ports and the register map stay as they are.

Cleared sets
------------

The stale-beat flag is replaced by a register of 64 bits in the fill unit,
one for each set, which records the sets that an invalidation has cleared
since the last flush. A bit is set at the end of the invalidation's cycle,
although the clear of the set's valid bits comes one or two cycles later.

.. list-table::
   :header-rows: 1
   :widths: 42 58

   * - Event in cycle X
     - Cleared-set register at the end of cycle X
   * - ``inv_valid`` with ``inv_addr[10:5]`` = s, ``pred_flush`` low
     - Bits s and (s - 1) mod 64 are set, so an invalidation of set 0 sets
       bits 0 and 63. The other bits keep their values.
   * - ``inv_all``, or ``invalidate_all`` in the core cycle in which the
       command takes effect, ``pred_flush`` low
     - Every bit is set.
   * - ``pred_flush``
     - Every bit is cleared. An invalidation, ``inv_all`` or
       ``invalidate_all`` in the same cycle sets no bit.
   * - Core reset (``rst_n`` low)
     - Every bit is cleared.
   * - Control reset alone
     - No change.

Bits gather over any number of invalidations between two flushes. The rows
act together: at the end of a cycle the register holds its old bits and
every bit that any event of that cycle sets, so an invalidation of set s in
the cycle of ``inv_all`` or ``invalidate_all`` leaves every bit set. A flush
clears every bit whatever else comes in its cycle, and a core reset clears
them all (*uop_cache design review*, finding 16). With ``inv_all`` or
``invalidate_all`` every bit is set, and the block then discards and drops
as the released design does.

Beats and windows
-----------------

A first beat taken in cycle Y is discarded, with every beat of its window
up to and including ``fill_last``, when the bit of its set
(``fill_addr[10:5]``) is 1 at the start of cycle Y. A first beat of any
other set is taken and its window is packed, allocated, written and
committed as in section *Fill unit*. The bit is selected from the pins in
the beat's own cycle, as the released design reads its flag, so
``fill_ready`` is high through a discarded window exactly as it is in the
released design. The selection sits on the west input paths beside the
compare of a beat's address with the window in collection, and must not
reach a clock gate enable. A beat of the flush cycle is discarded whatever
its set.

Drops
-----

An invalidation of set s in cycle X drops, in cycle X+1, a fill in progress
whose window lies in set s or in set (s - 1) mod 64. A fill of any other set
is not dropped. The invalidated set is registered in cycle X and compared in
cycle X+1 with the set of the window register, which by then holds the
window of a first beat taken in cycle X. ``inv_all`` in cycle X drops every
fill in progress in cycle X+1, and ``invalidate_all`` in its own cycle, as
before. A fill is also dropped in every cycle in which the bit of its own
set is 1. A dropped fill behaves as in section *Drops*: a window in
collection is discarded up to ``fill_last``, a fill slot granted for the
cycle of the drop is left empty, and no line of the fill becomes valid.

The outcome for a fill of a window in set f, when ``inv_valid`` arrives in
cycle X, depends on the invalidated set:

.. list-table::
   :header-rows: 1
   :widths: 25 40 35

   * - Stage of the fill in cycle X
     - Invalidation of set f or of set (f + 1) mod 64
     - Invalidation of any other set
   * - Window in collection, its first beat in cycle X or before
     - Dropped in cycle X+1, and beats discarded up to ``fill_last``.
     - Collection goes on.
   * - All beats taken, up to the cycle before the commit cycle
     - Dropped in cycle X+1. Nothing more is written.
     - Goes on and commits.
   * - Commit cycle X
     - Committed at the end of cycle X, and its lines cleared at the end of
       cycle X+2 with the rest of set f.
     - Committed, and its lines stay valid.

Tag words
---------

A fill that goes on writes both tag words of its set from the copy that it
took in its allocation read, with its new lines in place, as in section
*Writes and commit*. The copy is not read again and no way of it is held
back, because an invalidation changes only valid bits, which are
flip-flops, and never a tag word. An invalidation that clears the fill's set
drops the fill, so after the drop no tag word of that set is written. A tag
write made in cycle X or before stays in the macro. It holds the new lines'
tags in ways whose valid bits were never set, and the copy's tags in ways
that the invalidation clears at the end of cycle X+2, so a later fill reads
them as invalid ways.

Packing past the third line
---------------------------

The ECO also brings the fill unit to section *Line rules* for a window that
needs a fourth line. The released fill unit stops checking a window's
instructions at the one that needs the fourth line. A packing fault after
that point is then handled by rule 1 of section *Allocation*, and a
microcoded instruction that continues from one beat into the next after it
can be taken for a fault. Under the ECO every instruction of the window is
checked, a packing fault discards the window with nothing evicted wherever
it lies, and rule 1 applies only to a window without a fault.

Outcomes against the released design
------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Case, with no flush between the invalidation and the beat or fill
     - Released design
     - ECO
   * - Beat of a window in a set whose bit is 0, after an invalidation
     - Discarded, window not cached.
     - Taken, window cached.
   * - Fill in progress, invalidation of another set than f and f + 1
     - Dropped.
     - Goes on.
   * - Fill in progress, invalidation of set f or f + 1
     - Dropped.
     - Dropped.
   * - Beat of a window in a set whose bit is 1
     - Discarded.
     - Discarded.
   * - ``inv_all`` or ``invalidate_all``, then beats and fills
     - Dropped and discarded up to the flush.
     - Dropped and discarded up to the flush.
   * - Invalidation and ``pred_flush`` in cycle X, fill in progress
     - Dropped, beats taken from cycle X+1.
     - Dropped when in set s or s - 1, and beats taken from cycle X+1.
   * - Window that needs a fourth line, with a packing fault after its
       third line
     - Its lines in the set evicted by rule 1.
     - Discarded, nothing evicted.
   * - Window that needs a fourth line, with a microcoded instruction that
       continues into the next beat after its third line
     - Discarded with nothing evicted for some splits of the instruction.
     - Its lines in the set evicted by rule 1.

A core that flushes after every invalidation sees the same windows cached
in both, except the windows of other sets that the decoders deliver between
the invalidation and the flush, and the fills of other sets that are in
progress when the invalidation comes, even in the flush's own cycle. These
released cases change their outcome under the ECO (*uop_cache design
review*, finding 17):

* S11 with the window of an unrelated set: the fill's line becomes valid,
  and beats of other sets than the invalidated one and the one before are
  taken.
* S13 with ``inv_valid`` for an unrelated set and ``pred_flush`` in one
  cycle: the fill's line becomes valid. With ``inv_all`` the outcome stays.
* A fill whose beats are all taken when ``inv_valid`` for another set and
  ``pred_flush`` come in one cycle: it commits, where the released design
  drops it.
* The case of finding R6 (a new window after an invalidation of an
  unrelated set): the new window hits, and exactly one resident window is
  gone.
* The reset case of finding 13: the next window is discarded up to the
  flush only when it lies in the invalidated set or the set before.

Decisions
---------

The protocol models fixed or check these rules of the ECO:

* The register has one bit a set. A short list of invalidated sets would
  need a rule for its overflow, and 64 bits hold any number of
  invalidations between flushes.
* An invalidation sets the bits of its own set and the set before, the two
  sets whose valid bits it clears. The set before set 0 is set 63 (pipeline
  bug 19, message bug 12).
* A flush in the invalidation's cycle leaves every bit clear, as it leaves
  the released flag clear, because the decoders drop their windows at the
  flush and deliver no beat decoded before it.
* The drop rests on the registered invalidation and not on the register
  alone, since a flush in the invalidation's cycle leaves the bit clear
  while the fill in progress holds beats decoded before the invalidation
  (pipeline bug 13 under the ECO's rules).
* The registered invalidation drops a fill of the set before the
  invalidated one too. Without that term a fill of set 63 survives an
  invalidation of set 0 with a flush in the same cycle (pipeline bug 20).
* ``inv_all`` and ``invalidate_all`` set every bit (pipeline bug 21,
  message bug 13).
* The invalidated set is compared with the window register in cycle X+1,
  not with the window of cycle X, so that a first beat taken in the
  invalidation's cycle is dropped. The bit of the fill's own set covers the
  same case, and both are kept.
* A first beat is checked against the register in its own cycle, as the
  flag is today, so that ``fill_ready`` and the discard of a window keep
  their released timing.
* A fill of another set writes back its whole allocation copy (section
  *Tag words*).

The models found no counterexample to these rules under either protocol.
What they check is given in section *Protocol models*, and the traces of the
planted bugs of these rules are the cases of *Invalidation ECO bench cases*.

Left open
---------

The ECO's RTL, reference model and bench changes are patches in ``eco/``
(``make eco-sources`` applies them to a copy, ``make eco-bench`` runs every
bench run and the run ``test=cleared_sets`` on it). On the patched copy
every run passes, and ``test=inv_cost`` gives a hit rate of 0.824 with 112
windows discarded (0.754 and 313 on the released design). The patch takes
the lookup unit's registered invalidation and ``inv_all`` for the registered
drop rather than copies of its own, and leaves ``invalidate_all`` out of the
registered drop, since the fill's own-set bit and the drop in the command's
own cycle cover it. A proof on the patched block shows that no fill commits
which these rules drop, for every cycle relation of ``invalidate_all``,
``inv_all``, ``pred_flush`` and the beats (*uop_cache testbench*, section
*Drop proof*). With the ECO's bench on the released RTL,
``test=protocol_models`` (which carries ``cleared_sets``),
``test=fill_rules`` (which carries the fourth-line cases),
``test=invalidate``, ``test=random`` and ``test=inv_cost`` fail and the
other runs pass (*uop_cache testbench*, section *Runs on the released RTL*).

Synthesis of the patched RTL with the release's script and settings gives
51,722 cells, 8,679 of them registers (``make eco-synth``, run signoff-07).
The ECO is laid
out as a patch on the released routed database (*uop_cache layout flow*,
sections *Functional patch* and *Functional ECO on the routed layout*):
915 cells and 64 registers are added to the released netlist and 384 cells
removed, and the patched netlist is proved equal to the synthesized one
register by register. The cleared bit of a beat's set is read through a
64-way select behind the west edge's 500 ps input delay, which is the
ECO's critical path. The ECO's sign-off configuration holds the patched
copy to the locked limits, the released layout's ports, pins, outline and
placement, and the ECO's goals on ``test=inv_cost`` and on the cells that
its layout adds. Where the ECO's layout and sign-off stand is in the
README.

Measured figures
================

.. list-table::
   :header-rows: 1
   :widths: 34 30 36

   * - Figure
     - Value
     - Run
   * - ``QUEUE_DEPTH``
     - 35
     - *Queue depth from the first synthesis*
   * - Cell count after synthesis
     - 49,311
     - *Queue depth from the first synthesis*, depth 35
   * - Cell count after synthesis of the frozen RTL
     - 50,885 cells, 7,606 um2 of cell area (Liberty)
     - *First whole sign-off run*, commit b13866f
   * - Cell count and standard-cell area after layout
     - 69,981 cells, 9,406 um2
     - layout run b13, depth 35
   * - Outline, frozen
     - core 279.504 x 185.760 um, die 283.824 x 190.080 um
     - layout run b13
   * - Cell count after synthesis, release 1.0
     - 50,012 cells (50,000 by the sign-off command's count)
     - *Closing sign-off run*, commit 0d62d85
   * - Cell count and standard-cell area after layout, release 1.0
     - 70,310 cells, 9,338 um2 (sign-off's count)
     - layout run b34, *Closing sign-off run*
   * - Cell count and standard-cell area after layout, release 1.1
     - 70,369 cells, 9,341 um2 (sign-off's area)
     - layout run b39, *Sign-off run on layout b39*
   * - Cell count after synthesis, release 1.2, with the 100 ps slew limit
     - 52,520 cells
     - layout run b52, *Sign-off run on layout b52*
   * - Cell count and standard-cell area after layout, release 1.2
     - 90,120 cells, 11,619 um2 (the flow's count)
     - layout run b52, *Sign-off run on layout b52*

Of the cells that the layout adds, about 6,900 are hold buffers, mostly on
the macro inputs, which need 50 ps of hold at the fast corner. The
synthesis in layout run b10 counted 49,711 cells at depth 35, with the RTL of
a later commit than the depth sweep.

The workload run of the testbench prints ``hit_uops_per_cycle``, which must be
at least 6.0, and ``fetch_to_uop_cycles``, which must be at most 6. Their
definitions are in *uop_cache interface*, section *Measured figures*.
