===================
uop_cache interface
===================

The block takes fetch requests from the branch predictor on its north edge and
delivers decoded micro-ops to rename on its east edge, up to six a cycle. The
legacy decoders deliver the micro-ops of windows that missed on the west edge,
and the block packs them into lines for the next visit. Invalidations from the
snoop and code-modification port and the AXI4-Lite control port enter on the
south edge. Every port is timed on the core clock ``clk`` (800 MHz) except the
AXI4-Lite ports, which are timed on the control clock ``ctl_clk`` (400 MHz).
The block makes ``ctl_clk`` from ``clk`` and the phase input ``ctl_clk_en``.

The top module is ``uop_cache`` with one parameter, ``QUEUE_DEPTH`` (24 to
48). Per-slot buses are packed: slot k of a bus with W bits a slot is at bits
``[k*W +: W]``, and slot 0 holds the oldest micro-op.

This document describes release 1.3, which is release 1.2 with the
invalidation ECO (*uop_cache specification*, section *Invalidation ECO*).
The two releases differ only in which decoder beats and fills an
invalidation discards or drops, as section *Release 1.2* gives. Release
1.2 is the released layout; release 1.3 is the same layout with the ECO's
patch, which keeps every port, pin and the outline. Neither is signed off
yet (README, status).

Conventions
===========

Cycles are periods of ``clk``. Cycle n ends at a rising edge, and a transfer in
cycle n takes place at that edge. An output "in cycle n" is driven from the
registers loaded at the edge that begins cycle n. Cycle 0 of a request is the
cycle in which ``pred_valid`` and ``pred_ready`` are both high. All timing
below assumes that no invalidation takes a slot and that rename keeps
``ren_ready`` high, unless a case says otherwise.

Both resets are synchronous and active low. A domain is in reset in every
cycle whose closing edge samples its reset low. The first cycle after a reset
is the first cycle that begins with an edge at which the reset was sampled
high.

Every ready and valid output is a register, so it shows its reset value from
the cycle after the first edge that samples the reset low. In the cycle that
ends with that edge the outputs still show their earlier values. A response
or micro-op shown in that cycle is valid as shown, but a request, beat or
AXI transfer whose handshake falls on that edge is not taken, because the
reset wins. The outputs cannot be gated by the reset input itself, since the
reset's input delay and the outputs' output delays together fill the period.

Ports
=====

Clocks, resets and test
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 16 8 6 7 8 55

   * - Port
     - Dir
     - Width
     - Edge
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     - south
     - (clock)
     - Core clock, 1.25 ns.
   * - ``rst_n``
     - in
     - 1
     - south
     - ``clk``
     - Core reset, synchronous, active low.
   * - ``ctl_clk_en``
     - in
     - 1
     - south
     - ``clk``
     - Phase of the control clock. It must be high in every other core cycle.
       The rising edge of ``clk`` that ends a cycle with ``ctl_clk_en`` high
       is a rising edge of ``ctl_clk``.
   * - ``axi_aresetn``
     - in
     - 1
     - south
     - ``ctl_clk``
     - Control reset, synchronous, active low.
   * - ``scan_en``
     - in
     - 1
     - south
     - ``clk``
     - Scan shift enable. It also opens every clock gate. Held low in
       functional mode.
   * - ``scan_in``
     - in
     - 16
     - south
     - ``clk``
     - Scan chain inputs, one per chain. Unconnected in the RTL, stitched
       after placement.
   * - ``scan_out``
     - out
     - 16
     - south
     - ``clk``
     - Scan chain outputs. Tied low in the RTL.

Predictor
---------

.. list-table::
   :header-rows: 1
   :widths: 16 8 6 7 8 55

   * - Port
     - Dir
     - Width
     - Edge
     - Clock
     - Meaning
   * - ``pred_valid``
     - in
     - 1
     - north
     - ``clk``
     - Request valid.
   * - ``pred_ready``
     - out
     - 1
     - north
     - ``clk``
     - Request ready. Driven from a register.
   * - ``pred_addr``
     - in
     - 48
     - north
     - ``clk``
     - Fetch byte address. Bits [47:11] are the tag, [10:5] the set and [4:0]
       the entry byte of an explicit request.
   * - ``pred_seq``
     - in
     - 1
     - north
     - ``clk``
     - Sequential request. Only the window ``pred_addr[47:5]`` is used, and the
       entry byte is the sequential offset left by the previous request.
   * - ``pred_restart``
     - in
     - 1
     - north
     - ``clk``
     - Explicit request that ends miss mode. ``pred_addr[4:0]`` is the entry
       byte, and ``pred_seq`` is ignored.
   * - ``pred_exit``
     - in
     - 5
     - north
     - ``clk``
     - Last byte of the window that is fetched (31 when no taken branch is
       predicted in the window). Micro-ops with a greater byte offset are not
       delivered.
   * - ``pred_ftq``
     - in
     - 6
     - north
     - ``clk``
     - Fetch target queue tag. Returned on ``pred_resp_ftq`` and on
       ``ren_ftq`` of every micro-op of the request.
   * - ``pred_flush``
     - in
     - 1
     - north
     - ``clk``
     - Flush, a pulse of one cycle, independent of ``pred_valid``.
   * - ``pred_resp_valid``
     - out
     - 1
     - north
     - ``clk``
     - Response valid. One response for every accepted request that is not
       flushed, in request order. There is no ready.
   * - ``pred_resp_hit``
     - out
     - 1
     - north
     - ``clk``
     - High when the micro-ops of the request come from the queue.
   * - ``pred_resp_offset``
     - out
     - 6
     - north
     - ``clk``
     - On a hit, the end offset of the chain (32 or more when it runs into the
       next window). On a miss, the byte at which the legacy decoders must
       start.
   * - ``pred_resp_ftq``
     - out
     - 6
     - north
     - ``clk``
     - ``pred_ftq`` of the request.

Rename
------

.. list-table::
   :header-rows: 1
   :widths: 16 8 12 7 8 49

   * - Port
     - Dir
     - Width
     - Edge
     - Clock
     - Meaning
   * - ``ren_valid``
     - out
     - 6
     - east
     - ``clk``
     - Valid per slot. Slots fill from slot 0, so the code is a thermometer.
   * - ``ren_ready``
     - in
     - 1
     - east
     - ``clk``
     - Rename takes every valid slot at the end of a cycle in which this is
       high.
   * - ``ren_uop``
     - out
     - 240 (6 x 40)
     - east
     - ``clk``
     - Micro-op. On a slot with ``ren_imm_high`` it carries the upper 32 bits
       of the previous slot's 64-bit immediate in bits [31:0], and bits
       [39:32] are zero.
   * - ``ren_imm``
     - out
     - 192 (6 x 32)
     - east
     - ``clk``
     - Immediate, zero when the micro-op has none. For a 64-bit immediate
       this is the lower half.
   * - ``ren_offset``
     - out
     - 30 (6 x 5)
     - east
     - ``clk``
     - Byte offset of the micro-op's instruction in its window.
   * - ``ren_ftq``
     - out
     - 36 (6 x 6)
     - east
     - ``clk``
     - ``pred_ftq`` of the request that delivered the micro-op.
   * - ``ren_imm_high``
     - out
     - 6
     - east
     - ``clk``
     - The slot carries the upper half of the previous slot's 64-bit
       immediate.

``ren_valid`` is a register. The other ``ren_*`` outputs are driven from the
queue storage through the read crossbar with no output register, and they are
undefined in a slot whose ``ren_valid`` bit is low (unknown after power-up in
a four-state simulation).

Decoder fill
------------

.. list-table::
   :header-rows: 1
   :widths: 16 8 12 7 8 49

   * - Port
     - Dir
     - Width
     - Edge
     - Clock
     - Meaning
   * - ``fill_valid``
     - in
     - 1
     - west
     - ``clk``
     - Beat valid.
   * - ``fill_ready``
     - out
     - 1
     - west
     - ``clk``
     - Beat ready. A beat is taken at the end of a cycle in which both are
       high.
   * - ``fill_addr``
     - in
     - 43
     - west
     - ``clk``
     - Window address, byte address bits [47:5].
   * - ``fill_count``
     - in
     - 3
     - west
     - ``clk``
     - Micro-ops in the beat, 1 to 6, in slots 0 to ``fill_count`` - 1. The
       upper half of a 64-bit immediate counts as a slot.
   * - ``fill_uop``
     - in
     - 240 (6 x 40)
     - west
     - ``clk``
     - Micro-op.
   * - ``fill_imm``
     - in
     - 192 (6 x 32)
     - west
     - ``clk``
     - Immediate of the micro-op, or the lower half of a 64-bit immediate.
   * - ``fill_offset``
     - in
     - 30 (6 x 5)
     - west
     - ``clk``
     - Byte offset of the micro-op's instruction in the window.
   * - ``fill_branch``
     - in
     - 6
     - west
     - ``clk``
     - The micro-op is a branch, conditional or not. An instruction has at
       most one branch micro-op, and a microcoded instruction at most two.
   * - ``fill_uncond``
     - in
     - 6
     - west
     - ``clk``
     - The micro-op is an unconditional branch.
   * - ``fill_microcoded``
     - in
     - 6
     - west
     - ``clk``
     - The micro-op belongs to a microcoded instruction.
   * - ``fill_imm64``
     - in
     - 6
     - west
     - ``clk``
     - The micro-op has a 64-bit immediate. The upper half is in
       ``fill_imm`` of the next slot, which carries no micro-op of its own
       (its ``fill_uop`` is ignored).
   * - ``fill_first``
     - in
     - 6
     - west
     - ``clk``
     - First micro-op of an instruction.
   * - ``fill_entry``
     - in
     - 5
     - west
     - ``clk``
     - Entry byte of the window's decode. The same on every beat of the
       window.
   * - ``fill_last``
     - in
     - 1
     - west
     - ``clk``
     - Last beat of the window.
   * - ``fill_end``
     - in
     - 6
     - west
     - ``clk``
     - On the last beat, the byte after the last instruction (32 or more when
       that instruction crosses into the next window).

Invalidation
------------

.. list-table::
   :header-rows: 1
   :widths: 16 8 6 7 8 55

   * - Port
     - Dir
     - Width
     - Edge
     - Clock
     - Meaning
   * - ``inv_valid``
     - in
     - 1
     - south
     - ``clk``
     - Invalidate the window ``inv_addr``. Always accepted, one a cycle.
   * - ``inv_addr``
     - in
     - 43
     - south
     - ``clk``
     - Window address, byte address bits [47:5]. Only the set index
       (bits [10:5]) is read, so a physical snoop address may be given.
   * - ``inv_all``
     - in
     - 1
     - south
     - ``clk``
     - Clear every line, for a change of translation. Always accepted.

AXI4-Lite
---------

The control port is an AXI4-Lite slave with a 12-bit address and 32-bit data.
It has no ``AxPROT`` signals.

.. list-table::
   :header-rows: 1
   :widths: 16 8 6 7 8 55

   * - Port
     - Dir
     - Width
     - Edge
     - Clock
     - Meaning
   * - ``axi_awvalid``
     - in
     - 1
     - south
     - ``ctl_clk``
     - Write address valid.
   * - ``axi_awready``
     - out
     - 1
     - south
     - ``ctl_clk``
     - Write address ready.
   * - ``axi_awaddr``
     - in
     - 12
     - south
     - ``ctl_clk``
     - Write byte address.
   * - ``axi_wvalid``
     - in
     - 1
     - south
     - ``ctl_clk``
     - Write data valid.
   * - ``axi_wready``
     - out
     - 1
     - south
     - ``ctl_clk``
     - Write data ready.
   * - ``axi_wdata``
     - in
     - 32
     - south
     - ``ctl_clk``
     - Write data.
   * - ``axi_wstrb``
     - in
     - 4
     - south
     - ``ctl_clk``
     - Write byte strobes.
   * - ``axi_bvalid``
     - out
     - 1
     - south
     - ``ctl_clk``
     - Write response valid.
   * - ``axi_bready``
     - in
     - 1
     - south
     - ``ctl_clk``
     - Write response ready.
   * - ``axi_bresp``
     - out
     - 2
     - south
     - ``ctl_clk``
     - Write response, OKAY (0) or SLVERR (2).
   * - ``axi_arvalid``
     - in
     - 1
     - south
     - ``ctl_clk``
     - Read address valid.
   * - ``axi_arready``
     - out
     - 1
     - south
     - ``ctl_clk``
     - Read address ready.
   * - ``axi_araddr``
     - in
     - 12
     - south
     - ``ctl_clk``
     - Read byte address.
   * - ``axi_rvalid``
     - out
     - 1
     - south
     - ``ctl_clk``
     - Read data valid.
   * - ``axi_rready``
     - in
     - 1
     - south
     - ``ctl_clk``
     - Read data ready.
   * - ``axi_rdata``
     - out
     - 32
     - south
     - ``ctl_clk``
     - Read data.
   * - ``axi_rresp``
     - out
     - 2
     - south
     - ``ctl_clk``
     - Read response, OKAY (0) or SLVERR (2).

Port timing
-----------

Port delays count from the mean clock arrival at the block's registers. Every
input is driven by a ``BUFx4_ASAP7_75t_L`` and every output drives 10 fF.

.. list-table::
   :header-rows: 1

   * - Interface
     - Edge
     - Clock
     - Input delay
     - Output delay
   * - Predictor (``pred_*``)
     - north
     - ``clk``
     - 810 ps
     - 810 ps
   * - Decoder fill (``fill_*``)
     - west
     - ``clk``
     - 500 ps
     - 500 ps
   * - Rename (``ren_*``)
     - east
     - ``clk``
     - 600 ps
     - 600 ps
   * - Invalidation (``inv_*``)
     - south
     - ``clk``
     - 600 ps
     - none
   * - AXI4-Lite (``axi_*``)
     - south
     - ``ctl_clk``
     - 1,250 ps
     - 1,250 ps
   * - ``rst_n``, ``ctl_clk_en``
     - south
     - ``clk``
     - 500 ps
     - none
   * - Every port in scan shift
     - as above
     - ``clk`` at 10 ns
     - 3,000 ps
     - 3,000 ps

Registers
=========

The registers are 32 bits wide. Address bits [1:0] are ignored, so every
access is to a whole word. A read of an unmapped word returns zero with
SLVERR, and a write to it is ignored with SLVERR. A write to a read-only word
in the map is ignored with OKAY. CTRL and COMMAND are written only when
``axi_wstrb[0]`` is set, and the other strobes are ignored.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Contents
   * - 0x000
     - CTRL
     - RW
     - 0x0000_0003
     - Configuration
   * - 0x004
     - COMMAND
     - WO, reads 0
     - 0
     - One-shot commands
   * - 0x008
     - INFO
     - RO
     - constant
     - Build parameters
   * - 0x010
     - HIT_LO
     - RO
     - 0
     - Hit counter, bits [31:0]
   * - 0x014
     - HIT_HI
     - RO
     - 0
     - Hit counter, bits [47:32] as captured
   * - 0x018
     - MISS_LO
     - RO
     - 0
     - Miss counter, bits [31:0]
   * - 0x01C
     - MISS_HI
     - RO
     - 0
     - Miss counter, bits [47:32] as captured
   * - 0x020
     - EVICT_LO
     - RO
     - 0
     - Eviction counter, bits [31:0]
   * - 0x024
     - EVICT_HI
     - RO
     - 0
     - Eviction counter, bits [47:32] as captured

.. list-table:: Fields
   :header-rows: 1

   * - Register
     - Bits
     - Name
     - Meaning
   * - CTRL
     - [0]
     - ``lookup_enable``
     - When 0, every request is answered as a miss with no queue write, and
       the block enters miss mode as after any miss.
   * - CTRL
     - [1]
     - ``fill_enable``
     - When 0, fill beats are accepted and discarded.
   * - COMMAND
     - [0]
     - ``invalidate_all``
     - Writing 1 clears every valid bit, drops a fill in progress and
       marks every set, so that beats are discarded up to the next flush,
       as ``inv_all`` does (section *Invalidation*).
   * - COMMAND
     - [1]
     - ``clear_counters``
     - Writing 1 clears the hit, miss and eviction counters.
   * - INFO
     - [7:0]
     - ``queue_depth``
     - ``QUEUE_DEPTH``.
   * - INFO
     - [11:8]
     - ``ways``
     - 8.
   * - INFO
     - [18:12]
     - ``sets``
     - 64.
   * - HIT_LO, HIT_HI
     - 48 bits
     - hit counter
     - Responses with ``pred_resp_hit`` high.
   * - MISS_LO, MISS_HI
     - 48 bits
     - miss counter
     - Responses with ``pred_resp_hit`` low, miss mode included.
   * - EVICT_LO, EVICT_HI
     - 48 bits
     - eviction counter
     - Valid lines cleared by fills, for victim windows and by the four-line
       rule. Invalidations and ``invalidate_all`` are not counted.

Bits not listed read as zero and are ignored on writes.

The counters run on ``clk``. They clear on the core reset and on
``clear_counters``, and a clear wins over an event in the same core cycle,
which is then not counted. A hit or miss is counted at the edge that ends the
cycle in which its response is shown on ``pred_resp_valid``. An eviction is
counted two core cycles after the fill decides to clear the line. Lines
cleared by an invalidation, ``inv_all`` or ``invalidate_all`` are not
counted.

A read of a ``_LO`` register returns bits [31:0] of the counter as it stands
after the ``ctl_clk`` edge that accepts the read address, so the events of
the core cycle that ends at that edge are included. The same read captures
bits [47:32] of that value into the matching ``_HI`` register, which returns
them on every later read until the next ``_LO`` read. A 48-bit value read
low word first therefore never tears across a carry. The ``_HI`` registers
are in the control domain and clear only on the control reset, so after a
core reset alone a ``_HI`` read returns the old capture until the next
``_LO`` read.

A command written through COMMAND acts in exactly one core cycle, the core
cycle after the ``ctl_clk`` edge at which the write takes effect. Both
commands act in that cycle when both bits are written. A CTRL write holds in
the core from the core cycle after the ``ctl_clk`` edge at which it takes
effect, so ``lookup_enable`` applies to the compares and ``fill_enable`` to
the beats of that cycle and later.

Transactions
============

Lookup hit
----------

A request that hits one full line, with ``pred_exit`` at 31, is seen at the
ports as follows.

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - Cycle
     - Ports
   * - 0
     - ``pred_valid`` and ``pred_ready`` high, with ``pred_addr``,
       ``pred_exit`` and ``pred_ftq``. The request takes the slot of this
       cycle.
   * - 2
     - ``pred_resp_valid`` and ``pred_resp_hit`` high, ``pred_resp_offset``
       is the end offset of the line, ``pred_resp_ftq`` is the request's tag.
   * - 3
     - ``ren_valid`` is ``6'b111111`` with the six micro-ops, and every
       ``ren_ftq`` slot is the request's tag. Rename takes them at the end
       of the cycle.

The latency from the request to its first micro-op at the queue output is
four cycles, counting both the request cycle and the output cycle. Requests
accepted in successive cycles give responses and lines in successive cycles,
so the sustained rate with full lines is six micro-ops a cycle. A line with
fewer micro-ops shows them in slots 0 upward. The queue shows its six oldest
micro-ops whatever requests they belong to.

Micro-ops whose byte offset is greater than ``pred_exit`` are not written to
the queue. Every micro-op carries the byte offset of its instruction, and the
upper half of a 64-bit immediate carries that of its micro-op, so the two are
masked together.

Request acceptance
------------------

``pred_ready`` is high in a cycle exactly when the slot of that cycle is free
for a new request, and a request accepted in cycle X always takes slot X.
``pred_ready`` is a register decided at the end of the cycle before. It is
low in cycle X+1 when any of these holds for cycle X:

* the core is in reset, so ``pred_ready`` is also low in the first cycle
  after reset,
* fewer than six credits remain after cycle X,
* ``inv_valid`` is high in cycle X,
* a chained line waits for a slot,
* the skid register is full after cycle X,
* the fill unit wants a slot for its allocation read or a write.

Credits count the free queue entries not yet promised to a slot. Six are
taken for every new-request slot and every skid slot, whether or not a
request arrives in it, and for every slot of a chained line that does not
take over a cancelled lookup's slot. The credits that a slot does not use (an
empty slot, a miss, or a line of fewer than six micro-ops) come back in the
cycle after its merge, and the others when rename takes the micro-ops. Idle
slots therefore hold as many credits in flight as a sustained stream, and
any depth from 24 up keeps ``pred_ready`` high for a sustained stream of full
lines. The count includes rename's reads of cycle X, so
``ren_ready`` in cycle X can raise ``pred_ready`` in cycle X+1.

Chain
-----

A window of two or three lines answers with one response, whose
``pred_resp_offset`` is the end offset of the whole chain. Line k+1 is read
only when the end offset of line k is at or below ``pred_exit``, because
otherwise every micro-op of it lies past the exit. The lines that are read
reach the queue output in order.

The compare of a request in cycle 1 finds its chain. When the slot of cycle 1
is a lookup slot, that is a new-request slot or the skid entry, its lookup is
cancelled and goes into the skid register, line 2 takes its slot and line 3
the slot of cycle 2. The cancelled request is looked up again after the
chain, so its response and micro-ops stay in order. A new-request slot in
which no request arrived is cancelled the same way, and the skid register
then holds an empty entry that takes one slot later, with ``pred_ready`` low
for it. When the slot of cycle 1 holds an invalidation, a fill allocation
read or a fill write, line 2 takes the slot of cycle 2 and line 3 that of
cycle 3.

Seen at the ports, line 2 of a request accepted in cycle 0 reaches the queue
output in the cycle after line 1 when ``pred_ready`` was high in cycle 1,
whether or not a request was accepted then, and two cycles after line 1 when
``pred_ready`` was low in cycle 1. Line 3 follows line 2 in the next cycle.
Both hold when no invalidation, rename stall or lack of credits stands in
the way.

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - Cycle
     - Ports (A has three lines, B is accepted in cycle 1)
   * - 0
     - A accepted.
   * - 1
     - B accepted. A's compare finds lines 2 and 3, and B goes into the
       skid register.
   * - 2
     - ``pred_resp_valid`` for A. ``pred_ready`` low.
   * - 3
     - A's first line at the queue output. ``pred_ready`` low, because the
       cycle begins with the skid register full.
   * - 4
     - A's second line at the queue output. ``pred_ready`` high.
   * - 5
     - A's third line at the queue output. ``pred_resp_valid`` for B.
   * - 6
     - B's first line at the queue output.

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - Case (request A accepted in cycle 0)
     - Response
     - Micro-ops at the output
   * - A, one line
     - cycle 2
     - cycle 3
   * - Lines 2 and 3 of A, ``pred_ready`` high in cycle 1
     - none
     - cycles 4 and 5
   * - Lines 2 and 3 of A, ``pred_ready`` low in cycle 1
     - none
     - cycles 5 and 6
   * - B accepted in cycle 1, behind a three-line A
     - cycle 5
     - cycle 6
   * - B accepted in cycle 1, behind a two-line A
     - cycle 4
     - cycle 5

B reaches the queue output in its sixth cycle counting its request cycle,
which is the longest latency on the hit path with no invalidation or rename
stall in the way. A chained line that waits for credits while rename stalls
holds back the skid entry and new requests.

Sequential request and miss mode
--------------------------------

An explicit request uses ``pred_addr[4:0]`` as its entry byte. A sequential
request (``pred_seq`` high, ``pred_restart`` low) uses the sequential offset.
Only the compare of a lookup changes the sequential offset and miss mode, and
chained lines leave them alone. After each lookup that is not flushed:

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Result
     - Miss mode
     - Sequential offset valid
     - Sequential offset
   * - Hit, chain end E
     - set if E is at or below ``pred_exit``, else clear
     - if E is 32 or more
     - E - 32
   * - Miss
     - set
     - no
     - none

The sequential offset becomes valid after a hit that ends at 32 or more even
when ``pred_exit`` is below 31. A request hits only when all of these hold:
the block is not in miss mode or the request has ``pred_restart``, the entry
byte is known (an explicit request, or a sequential one with a valid offset),
CTRL ``lookup_enable`` is 1, and one way of the set holds a valid line with
the request's tag and entry byte. Every other request is answered as a miss
and writes nothing to the queue. A sequential request without a valid offset
is therefore a miss that enters miss mode.

``pred_resp_offset`` of a miss is the request's entry byte when it is known
and 0 otherwise. In miss mode an explicit request is answered with its
``pred_addr[4:0]`` and a sequential one with 0. A hit whose chain stops at or
before the predicted exit delivers its micro-ops, and its
``pred_resp_offset`` tells the predictor where decoding resumes.

``pred_flush`` clears miss mode and the sequential offset. A request accepted
in the flush cycle is compared against the cleared state, so a sequential
request in the flush cycle misses with offset 0.

Fill window
-----------

The decoders send a window as beats, one a cycle at most, with ``fill_last``
on the last. ``fill_ready`` is a register. It is high while a window is
collected, falls after the window's last beat is taken, and rises again after
the window is committed or dropped, so the fill unit holds one window at a
time. It is low in reset and in the first cycle after reset.

The fill unit packs the micro-ops into lines by the line rules of the
*uop_cache specification*, section *Line rules*, chooses its victims as that
document's section *Fill unit* gives, writes the macros in slots of the
pipeline and makes every line of the window valid at once at commit, after
all of its macro writes. ``pred_ready`` is low while the fill wants a slot.
A request whose compare comes before the commit misses, and every
request accepted after ``fill_ready`` rises again sees the new lines.

With an idle predictor and no other user of the slots, the two-line window
of the *uop_cache specification*, section *Example: a window of two lines*,
is seen as follows, with its first beat taken in cycle F.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Cycle
     - Ports
   * - F
     - Beat 1 taken.
   * - F+1
     - Beat 2 taken, with ``fill_last``.
   * - F+2
     - ``fill_ready`` low. ``pred_ready`` low in F+2 and F+3 for the
       allocation read.
   * - F+10 to F+12
     - ``pred_ready`` low for the write slots.
   * - F+13
     - The new lines become valid at the end of the cycle. A request
       accepted in this cycle or later hits.
   * - F+14
     - ``fill_ready`` high.

A window with a packing fault (the first three cases in the list below) is
collected to its ``fill_last`` with ``fill_ready`` high and still takes its
allocation read, and ``fill_ready`` is high again from the cycle after its
last beat and tag copy are both in (F+6 in the example). A window that rules
1 to 4 of *uop_cache specification*, section *Allocation*, leave unwritten is
decided in the decision cycle (F+6) and has ``fill_ready`` high from the next
cycle.

A micro-op is stored with an immediate field when ``fill_imm64`` is set or
``fill_imm`` is not zero. A micro-op whose ``fill_imm`` is zero shows
``ren_imm`` zero either way. The slot after a ``fill_imm64`` slot belongs to
the same instruction whatever its ``fill_first`` says, and it reaches rename
with ``ren_imm_high`` set and ``{8'b0, fill_imm}`` on ``ren_uop``.

The window in collection is discarded, with beats discarded up to and
including the next ``fill_last``, and nothing is evicted, when:

* an instruction other than a microcoded one continues from one beat into
  the next (slot 0 of a beat without ``fill_first``),
* an instruction needs more than three immediate fields,
* a microcoded instruction takes more than six slots,
* a beat's ``fill_addr`` or ``fill_entry`` differs from the window's before
  its ``fill_last``,
* a beat is taken while CTRL ``fill_enable`` is 0,
* the window's first beat lies in a marked set, or an invalidation drops
  the window while it is collected (section *Invalidation*).

The decoders drop their windows at a flush: from the cycle after
``pred_flush`` on they show no beat decoded before it, and the first beat
after the flush begins a window. A beat shown in the flush cycle is accepted
and discarded, and a window that the fill unit is still collecting or
discarding in the flush cycle is given up and not cached, and ``fill_ready``
stays high. A window whose beats are all taken goes on to its commit. The
predictor and the decoders share the core reset with the block, so no beat
from before a core reset is shown after it.

A window given up by a beat with another address or entry, by a beat taken
while ``fill_enable`` is 0 or by a flush withdraws a pending allocation-read
request one cycle late, so the read can still take the slot decided in the
cycle of the give-up, with ``pred_ready`` low in that slot.

After the last beat the fill unit compares the window with the set's tag
words and either writes the new lines, drops the fill, or clears the window's
lines. When a later line of the new window starts where a valid line of the
window starts, every valid line of the window is cleared and counted as
evicted and none of the new lines is written, so requests at either entry
miss until the window is filled again. The rules, the choice of victims and
the lines counted as evicted are given in *uop_cache specification*, section
*Fill unit*.

Invalidation
------------

An invalidation is accepted in every cycle in which ``inv_valid`` is high and
the core is not in reset. An invalidation in cycle X takes the slot of cycle
X+1, and at the end of cycle X+2 every line of set ``inv_addr[10:5]`` and of
the set before it (set 63 before set 0) becomes invalid, whatever its window
and entry offset. For a request of a window in one of those two sets:

* a request answered in cycle X+1 or before (accepted in cycle X-1 or
  before, and not held in the skid register past cycle X-1) sees the old
  contents and its lines are delivered,
* a request answered in cycle X+2 or later misses, and this includes a
  request accepted in cycle X and one that waited in the skid register.

No request is accepted in cycle X+1. A store or snoop that covers more than
one 32-byte window is given as one invalidation for each window, so a 64-byte
line takes two cycles.

``inv_all`` in cycle X, outside reset, makes every line invalid at the end of
cycle X+1. A request answered in cycle X+1 or before can still hit, and a
request answered in cycle X+2 or later misses. It takes no slot, so
``pred_ready`` is not affected.

The fill unit keeps a cleared-set register with one bit for each of the 64
sets. A set is marked while its bit is 1, which means that an invalidation,
``inv_all`` or ``invalidate_all`` has cleared it since the last flush, so
the decoders may still hold beats of it decoded from the old bytes. The
register changes at the end of every cycle as follows.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Event in cycle X
     - Register at the end of cycle X
   * - ``inv_valid``, with ``inv_addr[10:5]`` = s
     - Sets s and (s - 1) mod 64 are marked, so an invalidation of set 0
       marks sets 0 and 63. The other bits keep their values.
   * - ``inv_all``, or ``invalidate_all`` in the core cycle in which it acts
     - Every set is marked.
   * - ``pred_flush``
     - Every bit is cleared.
   * - Core reset
     - Every bit is cleared.
   * - None of these
     - No change.

Marks gather over any number of invalidations between two flushes. The
events of one cycle act together, so an invalidation in the cycle of
``inv_all`` or ``invalidate_all`` leaves every set marked. A flush clears
every bit whatever else comes in its cycle, and an invalidation, ``inv_all``
or ``invalidate_all`` in the flush cycle marks no set. A control reset alone
leaves the register as it is.

The first beat of a window, taken in cycle Y, is discarded with every beat
of its window up to and including ``fill_last`` when the window's set
(``fill_addr[10:5]``) is marked at the start of cycle Y. A window of a set
marked by an invalidation in cycle X is therefore discarded when its first
beat comes from cycle X+1 up to and including the next flush, and cached
when it comes later. ``fill_ready`` stays high through a discarded window.
The first beat of a window in an unmarked set begins a window that is
collected and cached as any other, and a beat in a flush cycle is discarded
whatever its set (section *Fill window*).

An invalidation of set s in cycle X drops, in cycle X+1, a fill in progress
whose window lies in set s or in set (s - 1) mod 64, whether or not
``pred_flush`` is high in cycle X. This includes a window whose first beat
is taken in cycle X. ``inv_all`` in cycle X drops every fill in progress
in cycle X+1, and ``invalidate_all`` drops it in the core cycle in which it
acts, with or without a flush. A fill whose commit cycle is the cycle of
the drop or later is dropped, and none of its lines becomes valid. A fill
that commits earlier keeps its lines, unless the invalidation clears them.
Victim windows that a dropped fill has already cleared stay cleared, and a
victim clear of its first write slot is applied even when the drop comes in
the next cycle. A window dropped while it is collected is discarded up to
its ``fill_last``. ``fill_ready`` is high from the cycle after the drop, and
throughout when the window had not yet taken its last beat.

After an invalidation of set s, a fill of any other set goes on and
commits. The invalidation's slot comes ahead of the fill's allocation read
and writes, so the commit, and the rise of ``fill_ready``, can come a cycle
later than without the invalidation.

The core must flush the front end after every invalidation that it sends,
because only its flush clears the old beats from the decoders. Until that
flush no window of a marked set is cached. The outcomes case by case are
given in section *Invalidations and the fill unit*.

Flush
-----

``pred_flush`` in cycle X has these effects:

* The queue empties at the end of cycle X, and the micro-ops that would be
  written into it at the end of cycle X are dropped. Micro-ops shown on
  ``ren_valid`` in cycle X are taken by rename if ``ren_ready`` is high, as
  in any cycle, and ``ren_valid`` is zero in cycle X+1.
* The skid entry, every waiting chained line, the lookup accepted in cycle
  X-1, a skid or chained-line slot of cycle X and any chained line in its
  compare are cancelled. A response shown in cycle X stands, but a response
  that would appear in cycle X+1 or later for a request accepted before
  cycle X is not given. The request answered in cycle X delivers no
  micro-ops.
* A request accepted in cycle X is the first of the new path. It keeps its
  slot, and its response and micro-ops follow as for any request.
* The credits become ``QUEUE_DEPTH``, less six when the slot of cycle X is a
  new-request slot, whether or not a request is accepted in it. An empty
  slot returns its six later. Credit returns still on their way are dropped.
  ``pred_ready`` therefore rises even when the queue was full with rename
  stalled.
* Miss mode and the sequential offset clear.

A flush clears the cleared-set register, discards a beat shown in its own
cycle and gives up a window that the fill unit is still collecting or
discarding (section *Fill window*). It does not cancel an invalidation,
``inv_all`` or ``invalidate_all`` of its own cycle, whose clear and drop
take place as in any cycle, but which marks no set. A fill whose beats are
all taken goes on unless such a drop stops it.

AXI reads and writes
--------------------

The slave takes one write and one read at a time, and every ready and valid
output is a register. Cycles here are ``ctl_clk`` cycles.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Channel
     - Behaviour
   * - Write address and data
     - ``axi_awready`` is high when no write address is held and no write
       response is pending, and ``axi_wready`` likewise for the data. The
       address and the data can come in either order or together, and the
       write takes effect at the edge that accepts the later of the two.
   * - Write response
     - ``axi_bvalid`` rises in the cycle after the write takes effect, with
       OKAY or SLVERR. ``axi_awready`` and ``axi_wready`` rise again at the
       edge of the response handshake.
   * - Read address and data
     - ``axi_arready`` is high when no read data is pending. The read data
       is registered at the edge that accepts the address, and
       ``axi_rvalid`` is high from the next cycle until the read data
       handshake. ``axi_arready`` rises again at the edge of that handshake.

With every valid and ready held high, the slave takes one write every two
control cycles and one read every two control cycles. A read and a write that
take effect at the same edge do not see each other, and the read returns the
value from before the write.

Core reset alone
----------------

At every edge that samples ``rst_n`` low:

* the valid bits, pseudo-LRU state, pipeline, skid register, queue, credits,
  fill state, cleared-set register, miss mode, sequential offset and counters
  clear,
* a request, fill beat, invalidation or ``inv_all`` of the cycle that ends at
  the edge is not taken.

From the cycle after the first such edge, ``pred_ready``, ``fill_ready``,
``pred_resp_valid`` and ``ren_valid`` are low, so no core port accepts or
delivers a transfer. The control domain keeps running. AXI reads of the
``_LO`` counter registers return zero while ``rst_n`` is low, and reads of
the ``_HI`` registers return their last capture.

A reset in mid-traffic drops every request, response, chain and fill in
progress. ``pred_ready`` and ``fill_ready`` are still low in the first cycle
after the reset and can rise from the second. An invalidation in the first
cycle after the reset is accepted. The cache is empty after the reset, so
the first requests miss.

Control reset alone
-------------------

From the cycle after the first ``ctl_clk`` edge that samples ``axi_aresetn``
low, ``axi_awready``, ``axi_wready``, ``axi_arready``, ``axi_bvalid`` and
``axi_rvalid`` are low. At that first edge nothing takes effect and a held
address, held data and a pending response are dropped without a response.
CTRL returns to 0x3 and the ``_HI`` capture registers clear. The readies
rise at the first edge that samples ``axi_aresetn`` high, so they are high
in the first control cycle after the reset, and a valid raised in that cycle
is accepted at its closing edge.

The core keeps running with the reset configuration, so a control reset
enables lookup and fill again if they were disabled. The cache contents and
the counters are kept, and no command reaches the core during the reset.

Requests that meet
==================

The table gives the outcome wherever two requests can meet on one address or
resource in one cycle or in overlapping cycles. Section *Invalidations and
the fill unit* gives the outcomes of an invalidation, ``inv_all`` or
``invalidate_all`` at the fill unit.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Slot arbitration
     - The slot of cycle X+1 is decided at the end of cycle X in this order:
       an invalidation of cycle X, a waiting chained line (line 2 before
       line 3) with six credits, the skid entry with six credits, a fill
       write or fill allocation read under the set check below, a new
       request. A chained line needs
       no tag macro, so it shares its slot with an invalidation or a fill
       allocation read, which need nothing else. ``pred_ready`` is high only
       when the new request gets the slot.
   * - Chained line and a lookup in the slot of cycle 1
     - The lookup is cancelled into the skid register and line 2 takes its
       slot. The lookup is answered after the chain.
   * - Fill and a lookup of one set
     - A fill slot, the allocation read or a write, is granted only when the
       slot before it is neither a new-request slot nor the skid entry of
       the fill's set, no lookup of that set is in its compare, and no
       chained line of that set waits. A new-request slot holds off the next
       fill slot whatever its set and whether or not a request arrived in
       it, and an empty skid entry counts as one of the set on
       ``pred_addr[10:5]`` in the cycle of the slot that left it. The fill
       clears every line of each victim window in its first write slot, so a
       chained line never follows a link into a reused way.
   * - Lookup of a window being filled
     - Misses until the commit, hits after it.
   * - Invalidation and a lookup of its set or the set before
     - A request answered in the invalidation's cycle X or the cycle after
       sees the old contents and its lines are delivered. A request answered
       in cycle X+2 or later misses.
   * - Invalidation or ``inv_all`` and a flush in the same cycle
     - The request accepted in the flush cycle is compared after the
       invalidation and misses in the sets that it clears.
   * - Two invalidations
     - Taken in order, one a cycle, each with its own slot and clear.
   * - ``inv_all`` or ``invalidate_all`` and lookups in flight
     - Every valid bit is clear at the end of the cycle after ``inv_all``,
       or at the end of the core cycle in which ``invalidate_all`` acts.
       Lines already found by a compare are delivered. A compare after the
       clear misses.
   * - Flush and a chain
     - Every line of the chain not yet written to the queue is cancelled,
       and the flush-cycle request keeps its slot.
   * - Flush and a request in the same cycle
     - The request is accepted when ``pred_ready`` is high and is the first
       of the new path.
   * - Flush and an invalidation or a fill
     - A flush clears every mark of the cleared-set register, discards a
       beat of its own cycle and gives up a window still being collected.
       A fill whose beats are all taken goes on unless an invalidation or
       ``inv_all`` of the flush cycle drops it (section *Invalidations and
       the fill unit*).
   * - ``clear_counters`` and a counted event in one core cycle
     - The clear wins and the event is not counted.
   * - AXI read and write that take effect at the same edge
     - The read returns the value from before the write.
   * - AXI read of a ``_LO`` register and a counted event
     - An event counted at the edge that accepts the read address, or
       before it, is included.
   * - Core reset and any request
     - Reset wins, also at the first reset edge while the readies still show
       their earlier values. ``pred_ready`` and ``fill_ready`` are low in the
       first cycle after the reset, and ``inv_valid`` is taken in that
       cycle.
   * - Control reset and an AXI transfer
     - Reset wins, also at the first reset edge. A transfer in progress is
       dropped without a response. The readies are high in the first control
       cycle after the reset.

Invalidations and the fill unit
-------------------------------

In the table below an invalidation of set s comes in cycle X with
``pred_flush`` low, unless a row says otherwise, and sets are numbered mod
64. A fill is in collection from its first beat up to the cycle of its
``fill_last``, and it awaits its commit from the cycle after ``fill_last``
up to the cycle before its commit cycle. Where a row says that a window is
cached, the window is cached as any other, by the rules of section *Fill
window*.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Fill in collection in cycle X, window in set s or s - 1 (the
       invalidation names the fill's set or the set after it)
     - Dropped in cycle X+1, also when its first beat is taken in cycle X,
       and the window is not cached. Its remaining beats are discarded up
       to ``fill_last`` with ``fill_ready`` high. When ``fill_last`` is
       taken in cycle X, ``fill_ready`` is low in cycle X+1 and high from
       cycle X+2.
   * - Fill in collection in cycle X, window in any other set, set s + 1
       (the invalidation names the set before the fill's) included
     - Collection goes on and the window is cached.
   * - Fill awaiting its commit in cycle X, window in set s or s - 1
     - Dropped in cycle X+1, and none of its lines becomes valid.
       ``fill_ready`` is high from cycle X+2.
   * - Fill awaiting its commit in cycle X, window in any other set
     - Commits, and its lines stay valid. The invalidation's slot can
       delay its allocation read or a write by one slot, and so its commit
       and the rise of ``fill_ready`` by one cycle.
   * - Fill whose commit cycle is X
     - Its lines become valid at the end of cycle X. In set s or s - 1 they
       become invalid at the end of cycle X+2 with the rest of the set, and
       in any other set they stay valid.
   * - Window whose first beat comes after cycle X, up to and including
       the next flush
     - Discarded up to ``fill_last`` when it lies in set s or s - 1, with
       ``fill_ready`` high, and cached when it lies in any other set. A
       window whose first beat comes after the flush is cached whatever
       its set.
   * - Set 0 and set 63
     - An invalidation of set 0 marks sets 0 and 63, drops a fill of
       either and clears both. An invalidation of set 63 does the same
       for sets 63 and 62, and a fill or window of set 0 goes on.
   * - ``pred_flush`` in cycle X too
     - No set is marked, so beats of every set are taken from cycle X+1,
       and a window of set s sent from then on is cached. A fill awaiting
       its commit is still dropped in cycle X+1 when its window lies in set
       s or s - 1, and commits when it lies in any other set. A window in
       collection is given up by the flush, whatever its set.
   * - Two invalidations, of sets s and t, before one flush
     - The marks gather, so windows of sets s, s - 1, t and t - 1 are
       discarded up to the flush and windows of every other set are cached.
       Each invalidation drops a fill of its own two sets in the cycle after
       it. A flush between the two clears the marks of the first.
   * - ``inv_all`` in cycle X
     - Every set is marked, so every window whose first beat comes from
       cycle X+1 up to and including the next flush is discarded. Every fill
       in progress in cycle X+1 is dropped, so a fill whose commit cycle is
       X+1 or later makes no line valid, and ``fill_ready`` is high from
       cycle X+2 up to the flush. With ``pred_flush`` in cycle X no set is
       marked and beats are taken from cycle X+1, and the fill in progress
       is still dropped in cycle X+1.
   * - ``invalidate_all`` acting in core cycle X
     - As ``inv_all``, except that the fill in progress is dropped in cycle
       X itself, so a fill whose commit cycle is X makes no line valid. A
       window whose first beat is taken in cycle X is dropped in cycle X+1,
       as after ``inv_all``.
   * - ``inv_valid`` with ``inv_all``, or with ``invalidate_all`` acting,
       in one cycle
     - Every set is marked, and fills are dropped as by ``inv_all`` or
       ``invalidate_all`` alone.
   * - Invalidation in the first cycle after a core reset
     - Accepted. It marks its set and the set before, so a window of those
       two sets sent before the next flush is discarded, and a window of any
       other set is cached.

Release 1.2
===========

Release 1.2 has one stale-beat flag in place of the cleared-set register.
Every invalidation, ``inv_all`` and ``invalidate_all`` sets it at the end of
its cycle unless ``pred_flush`` is high in that cycle, and a flush or a core
reset clears it. While the flag is set, every first beat is discarded with
its window, whatever its set. Every invalidation drops the fill in progress
in cycle X+1 whatever the fill's window, as ``inv_all`` does, also with a
flush in cycle X. In the cases of section *Invalidations and the fill unit*,
release 1.2 therefore drops every fill whose commit cycle is X+1 or later,
and, unless the flush came in cycle X, discards every window whose first
beat comes after cycle X up to and including the next flush, in whichever
set either lies. Everything else in this document, ``inv_all`` and
``invalidate_all`` included, holds for both releases.

Measured figures
================

The testbench prints two figures from its workload run, as lines
``FIGURE hit_uops_per_cycle`` and ``FIGURE fetch_to_uop_cycles``, which
sign-off reads as ``bench_hit_uops_per_cycle`` and
``bench_fetch_to_uop_cycles``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Definition
     - Limit
   * - ``hit_uops_per_cycle``
     - Micro-ops taken by rename divided by the cycles from the first to the
       last micro-op of the sustained hit phase, with full lines and
       ``ren_ready`` always high.
     - at least 6.0
   * - ``fetch_to_uop_cycles``
     - Cycles from a request's cycle to the first micro-op of that request at
       the queue output, counting both.
     - at most 6
