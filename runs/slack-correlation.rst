Slack after global routing against extraction
=============================================

The specification asks that setup slack after global routing lie within 30 ps of the slack on extracted
parasitics at the 500 worst endpoints (``make slack-correlation``). Run b22 missed by up to 60.6 ps, with
174 endpoints over 30 ps and the estimate the more pessimistic by 22.6 ps on average. The diagnosis below
was made on b22's own databases (``5_1_grt.odb`` with the estimate, ``6_final.odb`` with the flow's
extraction) before any change, so that each candidate could be judged at global routing.

Where the difference came from
------------------------------

The worst endpoints were the rename outputs and the queue's head copies. On ``ren_uop[177]`` the data
path read 431.4 ps after global routing and 381.1 ps extracted, and the launch clock 52 ps later. Every
net on the path carried 30% to 45% more capacitance in the estimate::

    net                      estimate   extracted   global route            detailed route
    _075673_/Y (net1221)     10.6 fF     8.0 fF     M3 21, M4 15, M5 41 um  M5 27, M6 9, M7 33 um
    clk                      10.1 fF     6.1 fF     M5 65 um                M7 65 um (non-default rule)

Global-route lengths were not the cause. Summed over the block they came within 2% of the detailed routes
(878 against 894 mm), and within 13% on every layer, with M2 the shortest in the estimate. The detailed
router did reassign layers on single nets, as on ``net1221``. Per net and by class, the estimate's
capacitance against extraction was:

.. list-table::
   :header-rows: 1

   * - Nets (b22)
     - Per-layer values of b22
     - Per-layer values measured on one-layer nets
     - Forecast from the kit's rule file
   * - Signal, all
     - +9.2%
     - +4.0%
     - -3.2%
   * - Signal, 100 um or longer
     - +11.6%
     - +5.9%
     - -2.4%
   * - Clock, all
     - +22.7%
     - +19.0%
     - -0.4%
   * - Clock, 100 um or longer
     - +28.2%
     - +24.1%
     - +2.9%

Two effects remain with any per-layer value. The capacitance of a wire depends on its neighbours, and
long nets on the upper layers and the tree's wires, which the router spaces by their non-default rule,
extract well below their layer's mean (0.12 fF/um on the non-default-rule M6 and M7 wires against 0.16
to 0.18 for their layers). The estimator also prices clock trunks by the layers that global routing
gave them, and ignores ``set_wire_rc -clock`` in its default mode (message EST-0326). In the mode that
uses it, which takes gcell centres for every net, the estimate was worse (mean 24.6 ps, 176 over).

Attempts
--------

.. list-table::
   :header-rows: 1

   * - Attempt
     - Layout
     - Worst difference
     - Over 30 ps
     - Mean
   * - 1. Platform values
     - b17
     - 68.6 ps
     - 47
     - not recorded
   * - 2. Values fitted by least squares to all nets
     - b22
     - 60.6 ps
     - 174
     - 22.6 ps
   * - 3. Values measured on one-layer nets at each layer's mean context, b22's routes estimated again
     - b22
     - 46.6 ps
     - 69
     - 17.4 ps
   * - 4. Estimate foretold from the kit's extraction rules, b22's routes estimated again
     - b22
     - 25.7 ps
     - 0
     - 7.9 ps
   * - 4, in the flow, judged against the layout tool's extraction
     - b26
     - 47.2 ps
     - 6
     - 7.4 ps
   * - 4, judged against OpenRCX
     - b30
     - 47.5 ps
     - 3
     - 5.2 ps
   * - 3 on the same routes, values measured on OpenRCX
     - b30
     - 69.5 ps
     - 9
     - 12.6 ps
   * - 4, judged against OpenRCX
     - b31
     - 58.1 ps
     - 138
     - 19.6 ps
   * - 4, judged against OpenRCX
     - b32
     - 53.7 ps
     - 18
     - 10.0 ps
   * - 4, judged against OpenRCX
     - b33
     - 54.4 ps
     - 11
     - 10.1 ps
   * - 4, judged against OpenRCX, the closing layout
     - b34
     - 52.2 ps
     - 7
     - 9.5 ps
   * - 5. Estimate of 4 with the rule file scaled per layer to OpenRCX, b34's routes estimated again
     - b34
     - 41.6 ps
     - 2
     - 5.5 ps
   * - 5, in the flow, judged against OpenRCX
     - b39
     - 45.1 ps
     - 4
     - 4.6 ps
   * - 6. Drive and slew plan on the layout, estimate of 5
     - b47
     - 29.7 ps
     - 0
     - 5.7 ps
   * - 6, with M9 straps over the macros
     - b50
     - 20.4 ps
     - 0
     - 2.4 ps
   * - 6, with the routed ECO, judged against OpenRCX with the platform's cut resistances, the layout of
       release 1.2
     - b52
     - 20.4 ps (estimate the faster)
     - 0
     - -4.3 ps

Attempt 4 keeps the measured per-layer values for synthesis, placement and the clock tree, where no
routes exist, and has the estimate after global routing, in the flow and in the project's checks, foretell
extraction from the rule file that the extraction itself reads (``tools/grt_estimate.tcl``, hooked in by
``flow/common/global_route.tcl``). On b26, made with it, slack after global routing and extracted slack
agreed on the worst endpoint within 1 ps (+57.7 and +58.7 ps), but six endpoints still differ by more
than 30 ps. The worst two, ``u_read/s2_fields[10]`` and ``[11]``, end paths whose long nets run about
80 um on M6 over macro columns B and C, where the estimate puts 18% to 25% more capacitance on them than
extraction does at the same length::

    net        estimate   extracted   global route            detailed route
    _044099_   18.8 fF    15.0 fF     M6 83, M5 11, M7 5 um   M6 82, M7 15 um
    net10363   14.8 fF    11.9 fF     M6 47, M7 30, M4 11 um  M6 57, M7 34 um
    _038311_   13.5 fF    11.4 fF     M6 78, M2 6 um          M6 82 um

The cause of that excess over the macros was not found in the time given; the estimate's view of the
macros' obstructions under the wires is the next thing to test.

Which extraction is the reference
---------------------------------

Up to b26 the extracted slack came from the flow's final report, which extracts with the layout tool.
Sign-off extracts with OpenRCX in OpenROAD, and the specification names OpenRCX. On b29's DEF the layout
tool's extraction read 6.8% more capacitance than OpenRCX (median 9%, 5% of nets within 0.1%, 5% over
18%), so from b30 on the check times the routed layout on OpenRCX's extraction of the final DEF
(``make rc-extract``). The forecast of the estimate follows the layout tool's extraction, and none of its
older engine versions (``set_extraction_version``) came nearer OpenRCX on b30 (worst 50.2 ps).

Run to run
----------

b31 differs from b30 only in the M9 offset, yet 138 endpoints missed against 3. Its worst endpoints are
the queue's head copies behind ``ren_ready``, whose input buffer hold repair had turned into the weakest
delay cell (``HB1xp67``) driving 13.8 fF: 130.0 ps after global routing against 107.4 ps routed, with a
255 ps slew that carries the estimate's error into every later stage. Whether the check passes on a given
layout therefore rests on where hold repair puts its weakest cells, which the flow does not steer.

Attempt 5: the forecast scaled to OpenRCX
------------------------------------------

The forecast follows the layout tool's extraction, so the capacitance that it puts on a wire is the
layout tool's, not OpenRCX's. Both extractions of the same routed DEF were measured layer by layer with
the method of the per-layer check (nets with 55% or more of their length on one layer, at the layer's mean
context), on runs b33 and b34::

    layer   OpenRCX   layout tool   factor (b33, b34)
    M2      0.1640    0.1969        0.8345  0.8326
    M3      0.1513    0.1605        0.9415  0.9429
    M4      0.1765    0.1852        0.9523  0.9529
    M5      0.1709    0.1826        0.9331  0.9358
    M6      0.1761    0.1787        0.9833  0.9856
    M7      0.1758    0.1660        1.0571  1.0589

The factors repeat within 0.3% between the two layouts, so the difference belongs to the two
extractors and not to a layout. ``make forecast-calibrate`` measures them (``scripts/forecast_rules.py``,
written to ``flow/tech/forecast_factors.txt``), and ``make tech`` writes a copy of the kit's rule file
with each metal layer's capacitance tables scaled by its factor into the build folder, which the estimate
after global routing reads in place of the kit's file. Extraction itself still reads the kit's file.

On b34's own global routes the scaled estimate cut the worst difference from 52.2 to 41.6 ps and the
endpoints over 30 ps from 7 to 2. In the flow, where the repair after global routing also sees the new
estimate, run b39 missed by 45.1 ps with 4 endpoints over and a mean of 4.6 ps::

    endpoint                          grt ps   extracted ps   difference
    u_queue/shown[5]$_SDFF_PP0_/D      119.4      164.5          45.1
    u_fill/set_clear$_SDFF_PP0_/D      125.4      162.1          36.7
    ren_uop[112]                       128.2      161.4          33.2
    u_queue/shown[4]$_SDFF_PP0_/D      116.6      149.0          32.4

What is left is no longer a bias of a layer but of single nets. On the path to ``u_fill/set_clear`` (b34),
the net driven by ``_054103_`` is 98 um long after global routing and 97 um after detailed routing, yet
the estimate gave it 22.1 fF and extraction 15.7 fF. Global routing put 72 um of it on M6 over the macro
columns and 26 um on M2 and M3; the detailed route has 85 um on M6 and 9 um on M5. The estimate priced its
M6 wire at 0.21 fF/um, near the value of a wire with neighbours on both sides, where OpenRCX reads about
0.13 fF/um on the detailed route, which has few neighbours over the macros. The layout tool's own
extraction of that detailed route (14.5 fF of wire, against OpenRCX's 13.3 fF) is close to OpenRCX's, so
the excess comes from the context
that the estimate assumes for global routes over the macros, which no setting of the estimate was found
to change. On the path to ``u_queue/shown[5]`` three nets of fanout 11 to 25 carry 5% to 10% more in the
estimate, and their weak drivers (``INVx1``, ``HB1xp67``, ``AO22x2``) add 3 to 15 ps each.

Attempt 6: drivers and slews
----------------------------

The five attempts above all changed the estimate. The sixth changed the layout at the nets where the
estimate's error turns into delay: a 100 ps slew limit, the delay cells barred from every repair but hold
repair, and wires cut at 140 um (record *Drive and slew plan*, which also names the long nets of b39's 20
worst endpoints, their drivers and why they cross the macro columns). On b47 the worst difference is
29.7 ps, at a clock gate enable of the lookup unit, with no endpoint over 30 ps and a mean of 5.7 ps::

    endpoint                                  grt ps   extracted ps   difference
    u_lookup/g_set[54].u_gate/u_cell/ENA       114.9      144.7          29.7
    ren_uop[173]                               119.9      147.6          27.7
    ren_uop[165]                               125.9      151.1          25.2
    ren_uop[177]                               128.2      153.3          25.1

No net holds a large share any more. The difference is spread over the path, 2 to 5 ps a stage on nets of
30 to 60 um behind strong repeaters, where the estimate still reads 10% to 30% more capacitance than
OpenRCX, and 2 to 5 ps on the launch clock. The margin to the 30 ps is 0.3 ps, and two trials on the same
flow gave 21.0 ps (b43, the placer keeping none of its repairs) and 52.2 to 58.3 ps (b41 and b42, the
immediate column moved), so the figure moves with the placement by more than that margin. Layout b50,
b47 with M9 straps over the macros, gives 20.4 ps at ``u_lookup/s1_set[1]`` with a mean of 2.4 ps.

From b52 on the reference extraction gives the cuts the platform's resistances (17.2 ohm on V1 to V3,
11.8 on V4 and V5, 8.2 on V6), as sign-off's extraction does; before, OpenRCX read about 1 ohm a via,
since the LEF gives the cuts none. Extracted slack then falls on nets with many vias, and on b52, the
layout of release 1.2 (b50 with the ECO after routing that holds the slew limit), the largest difference
is the estimate's: 20.4 ps faster than extraction at the queue's head registers (``u_queue/head[33]``),
with a mean of -4.3 ps and no endpoint beyond 30 ps.

Where it stands
---------------

Five estimates and one drive and slew plan were tried. The forecast from the rule file cut the misses
from 174 endpoints (b22) to 3 to 18 on the layouts b30 to b34, its scaling to OpenRCX to 4 on b39, and
the drive and slew plan to none on b47 (29.7 ps), b50 and b52 (20.4 ps). What is left is the estimate's excess of 10% to 30% on
single routes, now spread thinly over every stage. Not tried: an estimate that takes its context from the
detailed routes of an earlier run.
