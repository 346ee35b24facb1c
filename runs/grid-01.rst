Static drop at the macros' supply stacks
========================================

On layout b39 the sign-off command's ir check read 1.64% (10.3 mV) on ``VDD`` and 1.80% (11.4 mV) on
``VSS``, against the specification's 2% per rail. The block and the chip's grid share that 2%, so the
block's figure leaves the chip very little. Run ``ir_b39`` repeated the check on the b39 database
(``signoff run signoff/uop_cache.toml --only ir``) and gave the same figures::

   drop/VDD  1.6371 % (at most 2), 10.3 mV at u_data1/u_macro (82.289, 115.632)
   drop/VSS  1.8046 % (at most 2), 11.4 mV at u_data4/u_macro (116.849, 164.208)

Where the drop comes from
-------------------------

Every macro dropped 8.0 to 10.3 mV on ``VDD`` and 8.8 to 11.4 mV on ``VSS``, and no standard cell came
near. The report point of each macro lies at its middle. The analysis feeds a macro's current into the
middle of every M4 stripe that keeps its stacks, so the current runs along the stripe (0.096 um wide) to
the stacks under the nearest M9 straps of its net. On ``u_data1`` each of the 16 kept ``VDD`` stripes
took 0.53 mA (5.3 mW in all) at x = 82.289 um. Of that, 0.33 mA ran 3.3 um east to the strap at
85.86 um and 0.19 mA ran 7.2 um west to the strap at 75.06 um::

   M4,82.2890,92.5920,M4,85.5870,92.5920,0.0003327
   M4,75.0990,92.5920,M4,82.2890,92.5920,0.0001927
   M6,85.8600,92.5920,M7,85.8600,92.5920,0.0002699

At about 5 ohm per um of stripe, the 3.3 um to the east strap account for 5.6 mV of the 10.3 mV. The
stack, with eight cuts a level, accounts for the rest. Both parts scale with the current of one kept
stripe. The worst macro of each rail is the one whose middle lies farthest from a strap of that net
(column B for ``VDD``, column C for ``VSS``).

Two changes follow from this. Stacks on every second stripe in place of every fourth halve the current
of each kept stripe. More M9 straps over the macros shorten the run along M4 and add no M6 pad at a new
height, because the kept stripes stay the same. Each run below was judged at global routing (``make
grt-overflow``, ``build/flow/grt_timing.rpt``) and then by the sign-off ir check on the routed layout.

Runs
----

* g1: stacks on one stripe in two (``flow/macro_stacks.tcl``), the grid otherwise as on b39.
* g2: g1 with one new M9 strap, 0.7 um wide, in every free slot midway between two straps over a macro.
  A new strap takes the net of its western neighbour, and slots within 2.16 um of a pin edge stay empty,
  which leaves 22 straps (9 ``VDD``, 13 ``VSS``). A strap of 0.7 um is the widest that pdngen places in
  the 3.8 um between two straps, and wider ones were dropped without a message. The straps are pins, run
  the core's height and have no stacks to the rails.
* g3: the straps of g2 with one stripe in four, as on b39.

.. list-table::
   :header-rows: 1

   * - Run
     - ``VDD`` drop, worst and at the macros
     - ``VSS`` drop, worst and at the macros
     - Overflow after global routing, after repairs
     - Setup and hold at global routing (ps)
   * - b39 (``ir_b39``)
     - 1.64% (10.3 mV), ``u_data1``
     - 1.80% (11.4 mV), ``u_data4``
     - 1, 1 (channel 1)
     - +39.1, +26.3
   * - g1
     - 1.05% (6.59 mV) at ``clkbuf_macro_3``, macros 5.32 mV
     - 1.13% (7.09 mV) at ``clkbuf_macro_6``, macros 5.68 mV
     - 1, 1 (channel 1, x = 47.3 um, y = 120.3 um)
     - +45.9, +21.0
   * - g2
     - 0.94% (5.92 mV) at ``_090795_``, macros 4.13 mV
     - 0.70% (4.44 mV) at ``clkbuf_macro_0``, macros 3.43 mV
     - 0, 1 (column B's pin edge, x = 65.0 um, y = 91.8 um)
     - +41.8, +21.8
   * - g3
     - 1.27% (8.01 mV), ``u_data1``
     - 1.09% (6.86 mV), ``u_data4``
     - 0, 0
     - +42.8, +26.9

Overflow counts the gcell edges over the reserve, each over by one track. The detailed router left no
violation in any run. The flow's final reports read setup and hold of +48.7 and +17.4 ps on g1, +44.6
and +17.7 ps on g2 and +47.7 and +21.9 ps on g3, against +45.0 and +20.4 ps on b39.

Stacks on every second stripe halved the drop at every macro, as the diagnosis predicted, and global
routing ended as on b39. The first routes of g1 were over by 107,332 tracks, against 109,468 on b39. The
record *Global routing overflow over the macro columns* had one stripe in two end 20 tracks over (pd3).
That run still had a strap over column B's pin edge, which b31 removed. The worst points of g1 are no
longer at a macro but at the macros' clock buffers, in the rows beside the macro columns (x = 63.0 um
beside column B's pin edge, x = 136.2 um beside column C's). The core grid feeds these rows, and neither
change reaches them. Their drop moves with placement, 5.1 to 5.8 mV on b39 and 4.4 to 7.1 mV in the runs
above.

The straps of g2 lowered the macros further, mostly on ``VSS``, whose new straps land nearer the macros'
middles. With the assignment by the western neighbour, ``VDD`` keeps its nearest strap 3.6 um from the
middle of column B. At one stripe in four (g3) the straps alone brought the drop to 1.27% and 1.09%,
still at the macros' middles, and global routing ended within its reserve. The last track moves with
every change to the layout (record *Global routing overflow, last tracks*), so that zero is not taken as
an effect of the straps. Hold at global routing stayed at +26.9 ps on g3. On g1 and g2 the worst hold
endpoints after global routing were macro address pins (``u_data4/u_macro/addr_in``), 5 to 6 ps short of
the 27 ps that the repair aims at, and the cause was not looked into.

On the drive and slew flow
--------------------------

The runs above were made on b39's flow. Release 1.2 also changes the flow by its drive and slew plan
(record *Drive and slew plan*), so g1 and g3 were made again on it, from b47:

.. list-table::
   :header-rows: 1

   * - Run
     - Grid
     - Final setup, hold (flow, ps)
     - Overflow
     - Slack after global routing against extraction
   * - b47
     - as b39
     - +52.6, +20.8
     - 8 tracks on 7 edges
     - 29.7 ps
   * - b49
     - g1, stacks on one stripe in two
     - +44.4, **-9.1**
     - 12 tracks on 11 edges
     - 28.2 ps
   * - b50
     - g3, straps over the macros, stacks on one stripe in four
     - +47.7, +21.3
     - 2 tracks on 2 edges
     - 20.4 ps

On b49 hold repair after global routing left ``u_data1/u_macro/ce_in`` at -7.8 ps against its 27 ps aim
and -7.2 ps in all: it reported that the endpoint takes setup slack that setup repair has to win back,
and stopped (RSZ-0064). The flow's final report read -9.1 ps, which sign-off at FF would not pass. The
macro enable's hold and setup were not looked into further, since b50 met both.

Result
------

The release keeps the straps over the macros with one stripe in four (g3, made on the release flow as
b50). The sign-off command's ir check on b50, in the first clean-checkout attempt of run signoff-05, read
1.27% (8.01 mV) on ``VDD`` and 1.09% (6.86 mV) on ``VSS``, as g3 did (record *Sign-off run on layout
b52*). g1 gave the
lower drop on b39's flow, where its rebuilt layout passed the sign-off slack check (run ``g1r``: +47.1 ps
of setup and +17.7 ps of hold), but on the release flow it left the hold miss above, so it stays for a
later run. The uneven M9 pins that the straps bring were the reason not to keep them on b39's flow: the
straps table of the integration notes now lists the narrower straps apart from the grid's own, by their
centres (``scripts/handoff_tables.py``), and *uop_cache integration* asks the chip's grid to land on
them where it can. The drop is judged with every M9 strap fed, the narrower ones included.

Not run or not checked
----------------------

* The whole sign-off on g1, g2 and g3. Only the ir check ran on them. Run ``g1r`` built g1 again from the
  branch's flow and ran the slack, grid and ir checks on it (all passed, and the drop equalled g1's). Its
  timing reports equal g1's, but its DEF differs from g1's in content, which was not looked into.
* The other assignment of the new straps (``VDD`` on the slots that took ``VSS``), which the same
  reasoning expects to mirror the figures of the two rails.
* The rows beside the macro columns, where the worst drop of g1 lay. More stacks from the rails to M9
  there, or M2 rails fed from the macro straps, were not tried.
* The drop at the chip's real bump sites. Every figure above holds every M9 strap at the ideal supply
  and rests on the macros' typical-only power, so it is an estimate.
