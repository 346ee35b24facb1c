Global routing overflow, crossing of column B
=============================================

Layout b39 ends global routing 1 track over its reserve on one gcell edge in channel 1, before and after
the repairs of the stage. The runs below are ``make grt`` on b39's saved clock tree database
(``4_cts.odb``) with four threads, each with one change to the global routing session. The reserve stayed
at 25% on M2 to M4 and 10% on M5 to M7 in every run. The repeat of b39 on four threads (o0) gave the same
edge and setup slack as b39 on eight::

    violation type: Horizontal congestion
        srcs: net:_009532_ net:_009719_ ... net:u_read\/second_low\[168\]
        comment: capacity:20 usage:21 congestion:1
        bbox = (58.1400, 93.4800) - (58.7100, 94.0500) on Layer -

Where the wires come from
-------------------------

The 21 nets on the edge are 9 on M2, 7 on M4 and 5 on M6. Fifteen are inputs of the select of ways 0 to
3, from the read pins of ``u_data0`` to ``u_data3``, five are its outputs (``line_low``, ``second_low``)
and one is a select line. The 256 read pins of a 64x256 macro lie in its lowest 12.3 um, one on every M4
track, so ``u_data1`` sends its read data into channel 1 from y = 92.2 to 104.5 um, and ``u_data0`` faces
it from column A at the same height. In these rows channel 1 carries 17 to 22 wires on each horizontal
gcell edge between x = 55 and 65 um. Such an edge has about 23 tracks inside the reserve, but 19 or 20 on
the gcell column of an M9 strap, whose stacks take tracks (x = 47.3, 53.0 and 58.1 um in b39's reports).
The 23 tracks were read from a trial routing with the channel's capacity cut by 60%, whose report then
lists every edge of the channel.

Column B is crossed by 935 nets at x = 80 um. The 480 outputs of the select cross it at y = 60 to 110 um
on their way to the merge with ways 4 to 7 below column C (y = 85 to 93 um). The other 455 cross it
mostly at y = 100 to 150 um, and 258 of them drive write pins of the macros east of the column. Over a
macro M6 is the only horizontal layer, with 8 tracks a gcell inside the reserve, and over column B it is
full from y = 67 to 125 um. The gap between ``u_data1`` and ``u_data3`` (y = 90.0 to 92.2 um) carries 25
to 28 wires a gcell on 28 tracks, 92 select outputs in all. Above y = 125 um M6 over the column carries 0
to 6 wires a gcell and below y = 67 um 0 to 3, but the select outputs, whose cells stand at about y = 85
to 105 um, would reach those rows only by a detour of 20 um or more each way. The predictor nets all end
above y = 130 um, and none crosses the edge or the rows of ``u_data1``'s pins.

The demand therefore comes from the select outputs crossing column B near the height of the merge, in the
rows where ``u_data1``'s read pins enter channel 1. Each change below moved the last track within those
rows: into the channel, onto column B's pin edge, or over the column.

Attempts
--------

Runs o2 and o4 deleted supply shapes in the routing session only, to measure what the stacks cost. Their
databases are not valid layouts.

.. list-table::
   :header-rows: 1

   * - Run
     - Change in the global routing session
     - Overflow after global routing, and after its repairs
     - Where
     - Setup WNS, hold WNS at FF (ps)
   * - o0
     - none (b39)
     - 1, 1
     - channel 1 (x = 58.1 um, y = 93.5 um, capacity 20, usage 21)
     - +39.1, +26.3
   * - o1
     - M2 and M4 closed in every gap between two macros of a column
     - 1, 1
     - column B's pin edge over ``u_data1`` (x = 66.1 um, y = 94.1 um, M6 alone, capacity 8, usage 9, all
       select outputs)
     - +41.8, +21.3
   * - o2
     - supply stacks above M2 deleted in channel 1
     - 1, 1
     - over column B under an M9 strap (x = 69.5 um, y = 97.5 um, capacity 8, usage 9, all select
       outputs)
     - +43.8, +26.3
   * - o3
     - M6 capacity halved over column B in the rows of ``u_data1``'s read pins
     - 6, 6
     - inside the halved region beside the pin edge (capacity 2 to 4)
     - +43.2, +26.4
   * - o4
     - as o2, and the macro stacks over column B deleted as well
     - 2, 1
     - the mouth of the gap between ``u_data1`` and ``u_data3`` (x = 65.0 um, y = 91.2 um)
     - +37.3, +26.5

Closing the gaps sent their wires onto M6 over the column, where the pin edge became the limit. Halving
M6 in the read pin rows left the crossing nowhere to go and added five edges. Without the stacks in the
channel, and then without the stacks over column B too, the track stayed, so the grid decides where the
last track lands but not whether there is one. Every run met the stage's 30 ps setup margin and held hold
above 10 ps at FF.

The flow is unchanged. No run reached zero overflow, so none went on to detailed routing, and the static
drop was not measured because the grid was not changed.

On the drive and slew flow
--------------------------

The drive and slew plan (record *Drive and slew plan*) adds about 19,000 repair cells, many of them in
the channels, and b47, made with it, ends global routing 8 tracks over on 7 edges, all in the same
places: the mouth of the gap between ``u_data1`` and ``u_data3`` (x = 65.0 um, y = 90.6 to 92.3 um),
channel 1 at x = 53.0 to 58.7 um, y = 93.5 to 117.4 um, and the merge below column C (x = 128.3 to
129.4 um, y = 82.7 um). Detailed routing left no violation. Two further changes were judged on that flow:

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Overflow after global routing and its repairs
     - Result
   * - b44
     - the data macros of columns B and D turned upside down (``MX``), moved by the remainder that puts
       their pins on the M4 tracks, so that ``u_data1`` sends its read data into channel 1 at y = 127 to
       139 um, away from ``u_data0``'s
     - 10 edges, 11 tracks
     - the gap mouth in column B stayed over, and new edges came up at the pin edge of column B
       (capacity 8) and in channel 2; stopped at global routing
   * - b45
     - cells held to 40% density in channel 1 from 12 um below to 14 um above the gap in column B
       (a partial placement blockage)
     - not placed
     - the detailed placer refused the blockage over 245 fixed tap and end cap cells (DPL-0033)

Neither was kept. The release layout b50 adds M9 straps over the macros for the static drop (record
*Static drop at the macros' supply stacks*) and ends global routing 2 tracks over on 2 edges, at the gap mouth in
column B (x = 65.0 um, y = 91.8 um, capacity 22) and in channel 1 (x = 53.0 um, y = 118.6 um, capacity
19, usage 20). The straps add stacks only on the macro stripes that already kept theirs, and
whether they or the placement that changed with them took b47's 8 tracks down to 2 was not separated. The item stays open in ``signoff/pending`` with these
attempts added.

Not tried
---------

Other pin access for the predictor pins was not run, because their nets do not reach the rows of the
failing edges. A region cut that separates the write data from the select outputs over column B was not
tried: a cut cannot tell the two apart, and the write data cross where the select outputs would go. The
remedy lies in the floorplan or in placement, by fewer select outputs crossing column B near the merge or
by a crossing with more than M6. Where the merge of the two select halves is placed has not been
changed in any run.
