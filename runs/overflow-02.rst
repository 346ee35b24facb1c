Global routing overflow, last tracks
====================================

After the macros' supply stacks were thinned and the M9 straps moved off the pin edges (record *Global
routing overflow over the macro columns*), global routing on b31 to b34 still ended 1 to 23 tracks over
its reserve, 2 on the closing layout b34. The reserve stayed at 25% on M2 to M4 and 10% on M5 to M7 in
every run below. ``make grt-overflow`` now reads the congestion report that the stage writes last, after
its repairs, and fails on any edge over the reserve.

Where the last tracks were
--------------------------

On b30, b31 and b34 the edges left over lay in the gcell column just west of column B's pin edge, in
the 2.16 um gap between ``u_data1`` and ``u_data3``::

    violation type: Horizontal congestion
        srcs: net:u_read/line_low[171] ... net:u_read/second_low[73]
        comment: capacity:28 usage:29 congestion:1
        bbox = (64.9800, 90.6300) - (65.5500, 91.2000) on Layer -

The nets are the partial way select's outputs on their way from channel 1 to the merge logic. Over a
macro only M6 runs horizontally, while the gap between two macros of a column offers M2 and M4 as well,
so the router sends as many of these wires through the gap as its tracks take.

Attempts
--------

Each was judged at global routing, on the flow of b34 with the estimate of the rule file scaled to OpenRCX
(record *Slack after global routing against extraction*).

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Overflow after global routing, and after its repairs
     - Where
   * - b34
     - none (2.16 um between the macros of a column)
     - 1, 2
     - the gap between ``u_data1`` and ``u_data3`` at column B's pin edge
   * - b35
     - gap of 4.32 um
     - 3, 4
     - the new gap's mouth at column B's pin edge (capacity 28, usage 29), and two edges in the middle
       of channel 1 (x = 53.0 um, y = 115.7 and 117.4 um)
   * - b36, b38
     - macros of a column abutted
     - 1, 1
     - the middle of channel 1 (x = 53.0 um, y = 120.3 um), then column B's pin edge (capacity 7 on M6
       alone, 8 of the way select's outputs)
   * - b37
     - abutted, columns B and C a half macro lower so that the pin spans of two facing columns overlap
       by half
     - 4, 4
     - column B's pin edge and, new, the pin edge of column C (vertical, x = 135 to 137 um)
   * - b39
     - gap of 2.16 um again
     - 1, 1
     - the middle of channel 1 (x = 58.1 um, y = 93.5 um, capacity 20, usage 21)

A wider gap drew more wires until it was full again. Abutted columns removed the gap's edge but left one
track elsewhere, and the detailed router then left 15 violations where two macros meet: the lowest pin of
the upper macro stands too close to the supply shapes at the top of the lower one (M4 spacing and shorts
at y = 94.32 and 141.12 um on every pin edge). Lowering two columns moved the pin spans apart but added
edges at channel 2. The gap of 2.16 um is therefore kept (run b39).

In every run the router stopped its extra rounds once only edges with free tracks were left, 13 to 17
rounds into the 30 allowed, and the detailed router had no violation from them. The last tracks move
with any change to the floorplan, and none of three floorplans brought them to zero, so the item stays in
``signoff/pending`` as ``grt_overflow`` with the best routable figure. Lowering the reserve would end it
and was not done. Not tried: a routing blockage that keeps the gaps clear of M2 and M4, which would move
the wires to M6 over the columns, whose capacity at the pin edge is the next limit.
