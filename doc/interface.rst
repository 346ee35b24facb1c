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

The ``ren_*`` outputs are driven from the queue storage through the read
crossbar with no output register.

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
     - The micro-op is a branch, conditional or not.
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
     - Window address, byte address bits [47:5].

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

The registers are 32 bits wide at word addresses. An access to an address
that is not in the map gets SLVERR, and a read of it returns zero. Byte
strobes apply to CTRL.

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
     - Writing 1 clears every valid bit and drops a fill in progress.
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
``clear_counters``. A read of a ``_LO`` register returns bits [31:0] and
captures bits [47:32] of the same counter value into the matching ``_HI``
register, which returns them on its next read, so a 48-bit value is read low
word first and never tears across a carry. The ``_HI`` registers are in the
control domain and clear on the control reset.

A command written through COMMAND takes effect in exactly one core cycle, the
core cycle after the ``ctl_clk`` edge that completes the write.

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
       ``pred_exit`` and ``pred_ftq``.
   * - 2
     - ``pred_resp_valid`` and ``pred_resp_hit`` high, ``pred_resp_offset``
       is the end offset of the line, ``pred_resp_ftq`` is the request's tag.
   * - 3
     - ``ren_valid`` is ``6'b111111`` with the six micro-ops, and every
       ``ren_ftq`` slot is the request's tag. Rename takes them at the end
       of the cycle.

The latency from the request to its first micro-op at the queue output is
four cycles, counting both the request cycle and the output cycle. A line
with fewer micro-ops, or a request whose ``pred_exit`` masks some of them,
shows the delivered micro-ops in slots 0 upward of one cycle. Requests
accepted in successive cycles give responses in successive cycles and lines
in successive cycles, so the sustained hit rate is six micro-ops a cycle with
full lines.

Micro-ops whose byte offset is greater than ``pred_exit`` are not written to
the queue. The upper half of a 64-bit immediate follows its micro-op.

Chain
-----

A window of two or three lines answers with one response, whose
``pred_resp_offset`` is the end offset of the last line. The second and third
lines follow the first at the queue output in consecutive cycles.

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - Cycle
     - Ports (A has three lines, B is accepted in cycle 1)
   * - 0
     - A accepted.
   * - 1
     - B accepted. A's chain is found, and B waits in the skid register.
   * - 2
     - ``pred_resp_valid`` for A. ``pred_ready`` low.
   * - 3
     - A's first line at the queue output. ``pred_ready`` low.
   * - 4
     - A's second line at the queue output. ``pred_resp_valid`` for B.
   * - 5
     - A's third line at the queue output.
   * - 6
     - B's first line at the queue output.

B reaches the queue output in its sixth cycle counting its request cycle,
which is the longest latency of a request on the hit path. ``pred_ready`` is
low in every cycle that begins with the skid register full, so no request is
accepted while a request waits.

Sequential request and miss mode
--------------------------------

An explicit request uses ``pred_addr[4:0]`` as its entry byte. A sequential
request (``pred_seq`` high) uses the sequential offset, which is valid only
after a hit whose chain ended at 32 or more, and is then that end less 32.
The offset is produced by one request's compare and used by the next
request's compare in the following cycle, so a sequential request may follow
a hit in the next cycle.

The block enters miss mode on:

* a miss,
* a sequential request while the sequential offset is not valid,
* a hit whose chain end is at or below ``pred_exit`` (the chain stops before
  the predicted exit),
* any request while CTRL ``lookup_enable`` is 0.

In miss mode every request is answered with ``pred_resp_hit`` low and writes
nothing to the queue, until a request with ``pred_restart``, which is looked
up normally, or ``pred_flush``. The response of a miss gives the byte at
which the legacy decoders must start: the request's entry byte, or 0 for a
sequential request without a valid sequential offset. A hit whose chain stops
before the predicted exit delivers its micro-ops, and its
``pred_resp_offset`` tells the predictor where decoding must resume.

Fill window
-----------

The decoders send a window as beats in order, with ``fill_last`` on the
last. The fill unit packs the micro-ops into at most three lines by the line
rules of the specification, chooses its victim ways by pseudo-LRU, writes the
macros in slots of the pipeline and makes every line of the window valid at
once at commit, after all of its macro writes. A lookup of the window before
commit misses, and a lookup after commit hits.

A window is not cached, and nothing at the rename port shows it, when:

* its window and entry offset are already in the set (the fill is dropped at
  allocation),
* it would need a fourth line, or its lines in the set and the new ones would
  exceed three (every line of the window is evicted),
* a microcoded instruction has more than six micro-ops,
* an invalidation of the window arrives before commit, or ``invalidate_all``
  is written before commit (the fill is dropped),
* CTRL ``fill_enable`` is 0 (the beats are accepted and discarded).

``fill_ready`` is low in reset and while the fill unit cannot take a beat.

Invalidation
------------

An invalidation is accepted in every cycle in which ``inv_valid`` is high and
the core is not in reset. It takes the next slot ahead of every other user
and clears every line of the window ``inv_addr``, whatever its entry offset.
A request accepted before the invalidation's slot may still hit and deliver
its lines. A request accepted after it misses. An invalidation leaves no
trace at the ports other than the lost slot, during which ``pred_ready`` is
low, and the later misses.

Flush
-----

``pred_flush`` empties the queue, the skid register, the waiting chain and
every slot in flight. Micro-ops written to the queue in the flush cycle are
dropped, ``ren_valid`` is zero from the next cycle until new micro-ops
arrive, and no response is given for a request that was accepted before the
flush cycle and had not been answered. A request accepted in the flush cycle
is the first of the new path and takes the next slot ahead of any chained
line. After a flush the credit count is ``QUEUE_DEPTH`` less the six credits
of the flush-cycle request, if there is one, so ``pred_ready`` rises even
when the queue was full and rename was stalled.

AXI reads and writes
--------------------

The AXI4-Lite ports follow AXI4-Lite handshakes on ``ctl_clk``. Reads return
the register contents with OKAY, or zero with SLVERR for an unmapped address.
Writes to CTRL update the bytes whose strobes are set.

Core reset alone
----------------

While ``rst_n`` is low:

* ``pred_ready``, ``fill_ready``, ``pred_resp_valid`` and ``ren_valid`` are
  low,
* the valid bits, pseudo-LRU state, pipeline, skid register, queue, fill
  state and counters clear, and miss mode is left,
* invalidations are ignored,
* the control domain keeps running, and AXI reads of the counters return
  zero.

A reset in mid-traffic drops every request, response, chain and fill in
progress. After the reset the cache is empty, so the first requests miss.

Control reset alone
-------------------

While ``axi_aresetn`` is low, ``axi_awready``, ``axi_wready``,
``axi_arready``, ``axi_bvalid`` and ``axi_rvalid`` are low, and no AXI
transfer takes place. CTRL returns to 0x3 and the ``_HI`` capture registers
clear. The core keeps running with the reset configuration, so a control
reset re-enables lookup and fill if they were disabled. The cache contents
and the counters are kept.

Requests that meet
==================

The table gives the outcome wherever two requests can meet on one address or
resource in one cycle or in overlapping cycles.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Slot arbitration
     - One slot a cycle. An invalidation comes first, then the request in the
       skid register, then a fill write, then a new request. A chained line
       takes the slot after its compare unless a fill write already holds
       it, and then the next. An invalidation and a chained line can share a
       slot. A slot that is given away is known one edge ahead, and
       ``pred_ready`` is low for that cycle.
   * - Chained line and a new request in one cycle
     - The chained line takes the slot, and the request waits in the skid
       register.
   * - Fill and a lookup of one set
     - A fill slot is granted only when no lookup or chained line of that set
       is in flight or waiting. The fill chooses all its victims at
       allocation and clears every line of each victim window in its first
       slot, so a chained line never follows a link into a reused way.
   * - Lookup of a window being filled
     - Misses until the commit, hits after it.
   * - Invalidation and a lookup of one window
     - A request accepted before the invalidation's slot sees the old
       contents and its lines are delivered. A request accepted after it
       misses.
   * - Invalidation of a window being filled
     - The fill is dropped and none of its lines becomes valid.
   * - Invalidation and a fill of another window in one set
     - Independent. The invalidation clears only the lines of its own
       window.
   * - Two invalidations
     - Taken in order, one a cycle.
   * - Flush and a chain
     - The chain is cancelled. Lines of it not yet written to the queue are
       not written, and the flush-cycle request takes the next slot.
   * - Flush and a request in the same cycle
     - The request is accepted when ``pred_ready`` is high and is the first
       of the new path.
   * - ``invalidate_all`` and a fill commit in one cycle
     - ``invalidate_all`` wins. The fill is dropped and every valid bit is
       clear at the end of the cycle.
   * - ``invalidate_all`` and lookups in flight
     - Lines already read are delivered. Lookups whose compare follows the
       command miss.
   * - Core reset and any request
     - Reset wins. No port accepts a transfer in reset.
   * - Control reset and an AXI transfer
     - Reset wins. A transfer in progress is dropped without a response.

Measured figures
================

The testbench prints two figures from its workload run.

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
