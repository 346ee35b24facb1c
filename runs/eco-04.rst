Packing mend, the ECO's patch and layout again
===============================================

The ECO's RTL patch now packs a window past its third line, so that a packing fault after the third
line discards the window with nothing evicted (*uop_cache specification*, section *Invalidation ECO*,
*Packing past the third line*). Runs eco-04 to eco-06c take the ECO from that RTL through its functional
patch and layout on the released routed database of layout b52, rebuilt in this build folder from commit
6048ea9. All ran on eight threads. Figures come from ``build/eco/patch/report.txt``, the step reports in
``build/eco/layout/`` and, for eco-04 and eco-06c, from the sign-off command's report on
``signoff/uop_cache_eco.toml``.

Functional patch
----------------

The mend changes the next-state logic of the fill unit's packing registers (``slot_used``,
``field_used``, ``branch_count``, ``line_closed``, ``no_cache``, ``overflow``), whose cones the patch
already copied whole (``eco/timing_endpoints.txt``). The patch grew from 838 to 915 cells, with the same 64
flip-flops, and removes 384 released cells where it removed 322. ``make eco-patch-equiv`` proved the
patched netlist equal to the ECO's synthesized netlist register by register.

eco-04 used the patch script of eco-03, which takes a copy of an input as near its port as it can, the
port's own net included. Twelve new cells read ``fill_addr[5]`` to ``fill_addr[10]`` directly, and
sign-off failed ``port_buffers`` on ``fill_addr[6]``, whose released buffer is an inverter::

   FAIL electrical: port_buffers: 1 ports meet logic with no buffer or pad between: fill_addr[6]

The script now reads a buffered copy of the port, or puts a buffer of its own on the port, and the patch
of eco-05 on has no cell on a port's net, with 915 cells as before.

Sign-off of eco-04
------------------

eco-04 ran ``make eco-layout`` with the scripts of eco-03 and met timing on OpenRCX (setup +29.3 ps,
hold +9.6 ps), and sign-off failed three more items besides the port buffer::

   FAIL electrical: slew/func/SS: 1 pins over; worst rebuffer34287/A 0.1224 ns (at most 0.1)
   FAIL clocks: port_skew/func/SS/clk: 0.063296 ns (at most 0.0625), u_fill/cleared_sets[1]$_SDFFE_PP0P_/CLK at 0.3612, mean 0.2979
   FAIL clocks: slew/func/TT: 65.587 ps (at most 60), u_fill/cleared_sets[26]$_SDFFE_PP0P_/CLK; 4 of 8679 pins over

- The third and last round of the slew step buffered ``rebuffer34287/A`` halfway along its net, and the
  router took the new net from ``limit_eco51566`` 109 um round a gap of 18 um. No round came after it to
  see the result.
- A second round of useful skew put ``cleared_sets[1]`` behind a second skew buffer, 63.3 ps after the
  mean arrival, where sign-off allows a register on a port path 62.5 ps.
- The new clock leaves were cut by x alone, and ``clknet_eco_0`` spread its 21 flip-flops over 88 um of
  wire, with up to 77 ps of clock slew at SS on OpenRCX.

Fixes and the runs that judged them
-----------------------------------

eco-05 took the patch without port nets, cut the new leaves in halves until each fitted (four leaves),
kept useful skew within the port window less 15 ps (``ECO_SKEW_MARGIN``), and let the slew step run up
to six rounds. It ended at setup +2.6 ps and hold -6.6 ps. The incremental global routing of the repair
had taken the wires of 21 clock nets, released tree nets among them, and the router took
``clknet_leaf_2_clk`` from 157 to 216 um, with 116 ps of slew at ``clkbuf_leaf_4_clk/A``. The hold misses
were at released registers of the fill and lookup units (``u_lookup/seq_offset[2]``, ``u_fill/cursor[1]``,
``u_fill/window_end[0]``). The repair had also left the window registers behind the fill address ports
at +10.3 ps of hold on the estimate, because their nets were held.

eco-06 gives the clock nets to the router as first nets, which give way last, cuts the leaves across
the longer side of the flops' box with the count of before (three leaves), and opens the net of every
endpoint that the repair took under the hold margin. After repair the estimate read +40.3 / +27.0 ps, and
``clknet_leaf_2_clk`` kept its wire through the repair (164.6 um at the end of eco-06c). Routed, OpenRCX read +35.1 ps, but the six rounds of
the slew step took the path from ``pred_flush`` into ``cleared_sets[2]`` from +94.9 ps to +0.3 ps, through
three new BUFx2 and a driver sized down from CKINVDCx16 to INVx5. eco-06b stopped the rounds once no pin
was over the limit itself, which changed nothing, because pins stayed over it after every round.

eco-06c sizes the new cells for setup after each round's slew repair, with no new buffers and no moves.
The rounds did not converge (1, 2, 4 and 5 pins over the limit after rounds 2 to 5), but the finished
layout, extracted again, has none, and setup and hold hold.

.. list-table:: Layout runs (mode func, setup at SS, hold at FF)
   :header-rows: 1

   * - Run
     - After repair, estimate: setup / hold (ps)
     - Routed and finished, OpenRCX: setup / hold (ps)
     - Slew or load violations
     - Cells added
   * - eco-04, scripts of eco-03
     - +39.7 / +27.0
     - +29.3 / +9.6
     - 1
     - 2,164
   * - eco-05
     - +39.4 / +10.3
     - +2.6 / -6.6
     - 4
     - 2,148
   * - eco-06
     - +40.3 / +27.0
     - +0.3 / +15.6
     - 0
     - 2,091
   * - eco-06c
     - +40.3 / +27.0
     - +37.6 / +16.0
     - 0
     - 2,105

Not done: the rounds of the slew step still end on a round whose changes only the final extraction
checks, and the cells added stay above the ECO's goal of 1,200.

Sign-off of eco-06c
-------------------

``make eco-handoff``, ``make eco-views``, ``make eco-checks`` and ``make eco-signoff-run`` ran on eco-06c.
The project's own checks passed, and the sign-off command gave::

   SIGNOFF OPEN uop_cache_eco (not signed off): 30 passed; open: goals; not applicable: antenna, levels, faults
   fail cells_added: 2105 (at most 1200)

.. list-table:: Sign-off figures of the ECO (release 1.2 on run signoff-06 for comparison)
   :header-rows: 1

   * - Figure
     - eco-04
     - eco-06c
     - Release 1.2
   * - Setup at SS, hold at FF (ps)
     - met, met
     - +43.5, +16.0
     - +40.7, +21.4
   * - Worst data slew, limit 100 ps
     - 122.4 ps (``rebuffer34287/A``)
     - within the limit
     - 95.0 ps
   * - Port skew, limit 62.5 ps
     - 63.3 ps
     - 43.5 ps
     - 31.6 ps
   * - Clock skew; clock slew at TT, limit 60 ps
     - not recorded; 65.6 ps
     - 62.4 ps; 59.4 ps
     - 53.5 ps; not recorded
   * - Cells added, removed, resized; nets rerouted
     - 2,164, 384, 53; not recorded
     - 2,105, 384, 62; 6,748
     - none

The clock slew keeps 0.6 ps under its limit, and the rounds of the slew step did not converge before the
last one, whose changes only the final extraction checked.
