Drive and slew plan
===================

Slack after global routing missed extracted slack by 45.1 ps on b39, against the specification's 30 ps,
after five attempts that all changed the estimate (record *Slack after global routing against
extraction*). This record takes the layout instead: the drivers and transitions of the nets on which the
estimate's error turns into delay. The plan itself is derived in the flow manual (*uop_cache layout flow*,
section *Drive and slew*).

What b39 showed
---------------

The 20 endpoints with the largest difference among the 500 worst were read on b39's own databases:
the path after global routing with the estimate, and the same pins on the routed layout with OpenRCX's
parasitics (``6_final.odb``, ``final_rcx.spef``). For each, the net with the largest share of the
difference is named with its driver, loads and routed length, and the macros that its pins lie on both
sides of. Differences are extracted slack less slack after global routing, in ps, of the path after global
routing timed again on the routed layout, so they can differ by about 1 ps from the check's, which takes
each endpoint's worst path at each stage.

.. list-table:: b39, the 20 endpoints with the largest difference
   :header-rows: 1

   * - Endpoint
     - Difference
     - Net with the largest share
     - Crosses
     - Why it is long
   * - ``u_queue/shown[5]``
     - 46.3
     - ``net10091``, ``BUFx4_SL``, 59 loads, 51 um
     - none
     - flush and credit fan-out inside the queue, 111 ps slew after global routing
   * - ``u_fill/set_clear``
     - 39.6
     - ``_014411_``, ``OR2x2``, 4 loads, 97 um
     - ``u_tag1``, ``u_data4``
     - victim choice in channel 1 beside the tag macros, set logic in channel 2
   * - ``ren_uop[112]``
     - 33.2
     - port wire, ``BUFx3``, 78 um
     - ``u_imm1`` (``_035065_``)
     - queue west of the immediate column, pin east of it
   * - ``u_queue/shown[4]``
     - 46.6
     - ``_030141_``, ``AO22x2``, 19 loads, 57 um
     - none
     - as ``shown[5]``
   * - ``ren_uop[150]``
     - 29.1
     - port wire, ``BUFx3_SL``, 84 um; ``_039481_``, ``AND5x1_SL``, 57 um
     - ``u_imm0``, ``u_imm1``
     - as ``ren_uop[112]``
   * - ``ren_uop[195]``
     - 29.0
     - port wire, ``BUFx3``, 89 um
     - none
     - port buffer 63 um south of its pin along the east edge
   * - ``ren_imm[177]``
     - 28.6
     - ``_031977_``, ``AND5x1``, 18 um; port wire, ``BUFx2``, 64 um
     - ``u_imm1``
     - as ``ren_uop[112]``
   * - ``ren_uop[196]``
     - 23.9
     - ``net1242``, ``INVx5``, 141 um
     - ``u_imm0``, ``u_imm1``
     - as ``ren_uop[112]``
   * - ``ren_uop[199]``
     - 20.3
     - port wire, ``BUFx3``, 152 um
     - ``u_imm0``, ``u_imm1``
     - as ``ren_uop[112]``
   * - ``u_data0/u_macro/addr_in[0]``
     - 19.6
     - ``rebuffer7870``, ``INVx6``, 5 loads, 78 um; ``rebuffer7874``, ``INVx1``, 26 um
     - none
     - predictor address from the north pins down channel 1 to four macros
   * - ``u_data2/u_macro/addr_in[0]``
     - 19.4
     - ``rebuffer9782``, ``INVx2``, 2 loads, 80 um, 134 ps slew
     - none
     - as ``u_data0``
   * - ``ren_uop[115]``
     - 19.2
     - port wire, ``BUFx3``, 112 um
     - ``u_imm0``, ``u_imm1``
     - as ``ren_uop[112]``
   * - ``ren_uop[151]``
     - 19.2
     - port wire, ``BUFx3``, 124 um; ``SDFHx1``, 15 loads, 195 ps slew
     - ``u_imm0``, ``u_imm1``
     - as ``ren_uop[112]``
   * - ``u_data3/u_macro/addr_in[0]``
     - 19.1
     - ``rebuffer9782``, ``INVx2``, 2 loads, 80 um
     - none
     - as ``u_data0``
   * - ``ren_offset[0]``
     - 18.8
     - ``_026555_``, ``AND4x1``, 30 um; port wire, ``BUFx2_SL``, 84 um
     - ``u_imm0``, ``u_imm1``
     - as ``ren_uop[112]``
   * - ``ren_uop[225]``
     - 18.5
     - ``_032090_``, ``AND3x2_SL``, 41 um
     - none
     - read multiplexer tree inside the queue
   * - ``ren_imm[146]``
     - -18.2
     - ``_031795_``, ``AND5x1``, 31 um
     - ``u_imm1``
     - as ``ren_uop[112]``; here the estimate read less than extraction
   * - ``ren_uop[116]``
     - 17.9
     - ``net1154``, ``INVx3``, 112 um
     - ``u_imm0``, ``u_imm1``
     - as ``ren_uop[112]``
   * - ``ren_uop[118]``
     - 17.8
     - ``_035856_``, ``AND5x1``, 26 um; port wire, ``BUFx3``, 118 um
     - ``u_imm0``, ``u_imm1``
     - as ``ren_uop[112]``
   * - ``ren_imm[25]``
     - 17.8
     - ``_031292_``, ``AND4x1``, 38 um
     - ``u_imm1``
     - as ``ren_uop[112]``

The largest shares came from three kinds of net:

* Eleven of the 20 are rename outputs. The queue stood entirely west of the immediate column, although
  the floorplan leaves a 37 um strip east of it for the queue, so every rename output crossed the column
  (``u_imm0``, ``u_imm1``) to the east pins, over 64 to 152 um behind a ``BUFx2`` or ``BUFx3`` port buffer
  or a one-input gate. On the port wires the estimate's capacitance was right (20.5 against 19.5 fF),
  but its resistance was twice the extraction's (2,081 against 964 ohm on ``ren_uop[112]``), because the
  global route took M3 and M4 where the router took M6 and M7. Weak drivers on such nets turn either
  error into delay.
* The queue's flush and credit logic (``u_queue/shown``) fans out to 19 to 59 loads through ``BUFx4``,
  ``AO22x2`` and ``XNOR2x2`` at 86 to 111 ps transitions. At equal capacitance the estimate's
  transition was up to 27 ps slower, and a slow transition carries any error into the next stage.
* ``_014411_`` runs 97 um on M6 over columns B and C, from the fill unit's victim choice in channel 1,
  beside the tag macros whose words it reads, to its set logic in channel 2. The estimate put 40% more
  capacitance on it than extraction.

Across the layout, hold repair and every other repair could use the ``HB`` delay cells. 603 of the 641
input port buffers and 980 setup repair buffers were ``HB1xp67``, the weakest driver in the library, and
84,950 cell inputs switched slower than 100 ps at SS (2,002 of them the data macros' write data inputs,
up to 793 ps behind one ``BUFx8`` for eight macros).

Fix
---

Run b40 (and b47, the same flow at eight threads, which gave the same layout) added the drive and slew
plan: a 100 ps slew limit in both modes' constraints with 15% kept in hand by every repair, wires cut at
140 um after placement, the ``HB`` cells barred from every repair but hold repair, and setup repaired
before hold after the tree. Synthesis reads the same constraints, so it meets the limit too.

.. list-table:: Before and after
   :header-rows: 1

   * - Figure
     - b39
     - b47
   * - Slack after global routing against extraction, worst of 500
     - 45.1 ps
     - 29.7 ps
   * - Endpoints over 30 ps, mean difference
     - 4, 4.6 ps
     - 0, 5.7 ps
   * - Cell inputs over 100 ps at SS (extracted), worst
     - 84,950, 793 ps
     - 0, 75.4 ps
   * - Synthesized cells
     - 50,012
     - 52,520
   * - Cells after layout, standard cell area
     - 70,369, 9,529 um2
     - 89,470, 11,631 um2
   * - Setup margin after placement, tree, global routing, final
     - +156.2, +71.9, +39.1, +45.0 ps
     - +149.0, +71.1, +44.4, +52.6 ps
   * - Hold at FF, flow's final report
     - +20.4 ps
     - +20.8 ps
   * - Global routing over its reserve
     - 1 edge, 1 track
     - 7 edges, 8 tracks
   * - Starting utilization
     - 49.93%
     - 50.44%

.. list-table:: Cells that the layout added (``make repair-cells``)
   :header-rows: 1

   * - Kind
     - b39
     - b47
   * - Hold cells at scan links
     - 5,993
     - 7,363
   * - Hold cells at port inputs
     - 1,083
     - 893
   * - Hold cells at macro inputs
     - 90
     - 199
   * - Hold cells at registers and port outputs
     - 1,051
     - 1,853
   * - Setup repair buffers and inverters (``rebuffer``)
     - 4,237 (980 ``HB1xp67``)
     - 20,053 (25 ``HB``)
   * - Slew repair buffers (``load_slew``)
     - 16
     - 535
   * - Port buffers, inputs and outputs
     - 641 (603 ``HB1xp67``), 440
     - 542, 157
   * - Logic rebuilt by repair (``remap``)
     - 678
     - 1,602

The hold cells on b47 are ``HB3xp67`` 3,209, ``HB2xp67`` 3,138, ``HB1xp67`` 2,332, ``HB4xp67`` 1,493 and
136 buffers. Of the 61 ``HB`` cells outside them, hold repair itself made the port and repair buffers
into delay cells where they missed hold. The setup repair buffers are mostly small: ``INVx1`` 3,344,
``BUFx2`` 2,898, ``BUFx3`` 2,425, ``BUFx4`` 1,845, ``INVx2`` 1,691, ``BUFx6f`` 1,569. Most of the 20,053
come from the placer's own repair passes, which buffered the 100 ps limit at 22% of the cell area while
cells were still spread out.

The remaining differences on b47 are spread over the path: 2 to 5 ps a stage on nets of 30 to 60 um
behind ``INVx4`` to ``INVx6`` repeaters, where the estimate still reads 10 to 30% more capacitance, and
2 to 5 ps on the launch clock. The worst endpoint is a clock gate enable in the lookup unit
(``u_lookup/g_set[54].u_gate``, 29.7 ps); the next are rename outputs (27.7 ps and less).

Trials that were not kept
-------------------------

.. list-table::
   :header-rows: 1

   * - Run
     - Change on the b40 flow
     - Worst difference
     - Overflow
     - Result
   * - b41
     - immediate column moved to the east core edge, so that the queue lies in one piece up to it
     - 52.2 ps
     - 15 edges
     - The queue moved next to the column and the rename outputs left the list, but the read unit
       moved east with it, and the lookup's nets to ``u_read/s2_fields`` and to the immediate macros'
       enables grew to 80 to 100 um along the gap in column B
   * - b42
     - b41, and the placer keeps none of its repairs (``GPL_KEEP_OVERFLOW = 0``)
     - 58.3 ps
     - 5 edges
     - as b41, ``u_imm1/u_macro/ce_in`` 55.5 ps
   * - b43, b48
     - the placer keeps none of its repairs
     - 21.0 ps
     - 29 edges
     - Repair after placement then buffered the limit on the final places (10,906 buffers) and setup
       repair added 10,153. The buffers stayed where they were put, and channel 1 overflowed from
       x = 54 to 65 um, y = 80 to 100 um
   * - b44
     - macros of columns B and D turned upside down, so that their read pins face other rows than
       their neighbours'
     - not routed
     - 10 edges
     - stopped after global routing; the gap mouth in column B stayed over
   * - b45, b46
     - cells held to 40% density in the lower stretch of channel 1 (a partial placement blockage)
     - not placed
     - not placed
     - The detailed placer refused the blockage over the fixed tap cells (DPL-0033)

b47 keeps the placer's repairs: its buffers are spread by the placement that follows them, and it
overflowed least. Its difference passes with 0.3 ps to spare. Layout b50 is b47 with M9 straps added
over the macros (record *Static drop at the macros' supply stacks*), on which the difference is 20.4 ps
(``u_lookup/s1_set[1]``), with a mean of 2.4 ps, and global routing ends 2 tracks over its reserve.

Sign-off read three pins of b50 over the 100 ps limit, at 102.8 to 105.0 ps, where the layout tool's
extraction read 72 to 78 ps. All three are inputs at the far end of long routes behind ``BUFx16f``
drivers, whose own transitions are 16 to 32 ps, and sign-off's extraction gives these routes 42% to 59%
more resistance, because it gives the cuts the platform's resistances. The route stage now extracts
the routed layout as sign-off does and repairs pins within 5% of the limit before the rows are filled
(``make route-eco``, ``flow/common/eco_limits.tcl``). On b52, the release layout, it found 4 pins,
resized 3 cells, added 4 buffers and routed 10 nets again, with no router violation (record *Sign-off
run on layout b52*).

Not checked
-----------

The power of the added cells was not measured before sign-off (see run signoff-05). No comparison was
made of other slew limits. Of the 20,053 setup repair buffers, the share that the 100 ps limit alone
caused was not separated from the share that timing caused.
