=====================
uop_cache layout flow
=====================

``uop_cache`` is laid out flat on ASAP7 at 800 MHz with OpenROAD-flow-scripts,
driven by the project's Makefile and by hooks of the project's own at each
stage. The routed block holds twelve SRAM macros and about 69,000 cells
(68,967 in layout run b22). The flow is also where the next core blocks
start: its technology set-up, cell lists, wire RC tables and stage margins
are meant to be taken over as they are, and the block's own floorplan, pins,
power grid and clock aims are kept apart from them. The tool that runs each
step, with its version, is listed in the tools README.

.. list-table::
   :header-rows: 1
   :widths: 26 50 24

   * - Files
     - Contents
     - For a new block
   * - ``flow/tech/``
     - Technology set-up from the installed kit, the committed cell lists
       and the wire values used before routing (``block_rc.tcl``)
     - reused, with the flavours, macro names and ``block_rc.tcl`` set
       for the block
   * - ``flow/common/``
     - Hooks and layout sessions that find their objects by query
     - reused
   * - ``flow/config.mk``, ``flow/*.tcl``
     - The block's settings, outline, floorplan, macro placement, pins,
       power grid, clock aims and placement checks
     - written anew
   * - ``scripts/``
     - The project's own checks on the layout
     - reused, but for ``check_targets.tcl``
   * - ``tools/``
     - Command lines of the synthesis, layout, simulation and equivalence
       tools
     - see the tools README

Running the flow
================

The flow needs the ASAP7 platform of OpenROAD-flow-scripts in
``$FLOW_HOME/platforms/asap7`` and the kit in ``$PDK_ROOT/asap7``, with both
variables set in the environment, ``tclsh`` and ``python3``, and the tools of
the tools README. ``make tech`` stops and names the variable when either
folder is missing. Every result goes to ``build/``, which is never
committed. From a clean checkout
the flow runs up to the floorplan with::

   make tech
   make synth
   make floorplan THREADS=2

and on to the routed block with ``make place cts grt route final``, or
``make layout``, which runs those five in order and stops at the first that
fails. ``THREADS`` sets the threads of every layout session (8 by default).
Synthesis takes its own ``SYNTH_THREADS`` (4 by default), which ``THREADS``
does not change, so ``make synth SYNTH_THREADS=2`` is needed where the
machine is shared.

.. list-table::
   :header-rows: 1
   :widths: 14 36 50

   * - Target
     - Starts from
     - Writes
   * - ``tech``
     - the installed kit
     - ``build/tech``, held to ``flow/tech/lists``
   * - ``synth``
     - RTL, ``build/tech``, ``flow/tech/block_rc.tcl``,
       ``constraints/func.sdc``
     - ``build/synth/uop_cache.v`` and the synthesis reports
   * - ``floorplan``
     - ``build/synth/uop_cache.v``, ``constraints/func.sdc``
     - ``2_floorplan.odb`` and ``2_floorplan.def``
   * - ``place``
     - the floorplan, which it runs again first
     - ``3_6_place_repair_timing.odb``, ``build/flow/placed.def`` and
       ``build/flow/placed.v``
   * - ``cts``
     - ``3_6_place_repair_timing.odb``
     - ``4_cts.odb``, ``build/flow/cts_timing.rpt``,
       ``build/flow/clock_report.txt``
   * - ``grt``
     - ``4_cts.odb``
     - ``5_1_grt.odb``, ``build/flow/grt_timing.rpt``
   * - ``route``
     - ``5_1_grt.odb``
     - ``5_route.odb``, and fails unless the router's report lists no
       violation
   * - ``final``
     - ``5_route.odb``
     - ``6_final.odb`` with its DEF, GDS and SPEF,
       ``build/flow/final_timing.rpt``, and the DEF and GDS in
       ``build/flow/final`` for sign-off

The databases are in ``build/flow/results/asap7/uop_cache/base``, the flow's
reports and logs in the ``reports`` and ``logs`` folders beside it. The
floorplan prints one line for each of its own steps, and a good run of this
block shows the constraints read without warnings, the outline at 50.44%
starting utilization, the four macro columns and the immediate column, 8,616
flip-flops swapped for scan flip-flops, and the pin count of each edge against
its free tracks. On two threads ``make tech`` took 5 s, ``make synth`` 31 s
and ``make floorplan`` 31 s (section *Runs behind this manual*). Layout runs
b17 to b22 each took about eight minutes on eight threads from the
synthesized netlist to the routed GDS.

Technology set-up
=================

``make tech`` runs ``flow/tech/generate.tcl`` on the platform and the kit and
writes its results to ``build/tech``. Synthesis, every layout stage and the
project's checks take their libraries and cell lists from there, through the
make variables of ``build/tech/tech.vars.mk``. No file of the kit is copied
into the repository.

Corners
-------

.. list-table::
   :header-rows: 1

   * - Corner
     - Use
     - Characterisation of the cells
     - Macros
   * - SS
     - setup, synthesis, power
     - 0.63 V, 100 C
     - typical view only
   * - TT
     - typical reports and hand-off views
     - 0.70 V, 25 C
     - typical view only
   * - FF
     - hold
     - 0.77 V, 0 C
     - typical view only

The slow corner is the specification's 0.63 V and 100 C. The fast libraries
are characterised at 0 C, although the platform's make settings name 25 C for
that corner. The views of ``fakeram7_64x256`` and ``fakeram_256x128`` are
characterised at 0.70 V and 25 C only, in ns and pF. They are read last in
every corner, because the first library read sets the units, and the
constraints derate them by 10%. Every timing figure that rests on them is an
estimate. The layout flow reads SS as its ``slow`` corner and FF as its
``fast`` corner.

The flow's sessions load both corners at once, while sign-off times one
corner at a time. A clock divided behind a gate can take the slow corner's
latency up to its divider at the fast corner in such a session. For
``ctl_clk``, generated on the output of the divider's clock gate, the
routed layout b39 timed at FF gives the same arrival at that output
(111.6 ps) with both corners loaded as with FF alone, so the flow's hold
repair sees the control clock as sign-off does.

Threshold voltage flavours
--------------------------

The kit has RVT, LVT and SLVT cells. The set-up reads LVT and SLVT
(``TECH_FLAVOURS`` in ``flow/tech/tech.mk``, and ``ASAP7_USE_VT`` in
``flow/config.mk`` for the flow), and LVT is the main flavour:
the specification leaves LVT unrestricted and allows SLVT on at most 28% of
the instances (*uop_cache specification*, section *Timing budgets*). The
SLVT twins are faster and leakier, so synthesis prices them higher to leave
room under the limit for repair in layout. The first flavour named is the
main one, and the clock buffers, delay cells, ties and tap are taken from it
alone. RVT is not read. The SLVT share was 0.82% after synthesis (416 of
50,759 cells, section *Runs behind this manual*) and 5.28% after layout
(run b22, the project's ``slvt-share`` check).

Cell lists
----------

.. list-table::
   :header-rows: 1
   :widths: 20 34 46

   * - List
     - Members
     - Reason
   * - ``dont_use.list``
     - 182 cells of both flavours, grouped by reason
     - See the table below. Synthesis, the flow's own stages and the
       placement repair obey it.
   * - ``clock_buffers.list``
     - ``BUFx4``, ``BUFx8``, ``BUFx12`` (LVT)
     - The tree is built of buffers, which keep the clock's polarity and
       which the macro clock feed after the tree follows back to the clock
       port. The sizes are the set-up's choice, with no recorded comparison.
   * - ``hold_cells.list``
     - ``HB1xp67`` to ``HB4xp67`` (LVT)
     - Delay cells for hold repair in layout. Synthesis bars them, and the
       layout flow adds the list to its don't-use list and frees the cells
       for hold repair alone (section *Drive and slew*).
   * - ``tie_cells.list``
     - ``TIEHIx1`` (pin ``H``), ``TIELOx1`` (pin ``L``), LVT
     - The main flavour's only cells of class TIEHIGH and TIELOW.
   * - ``tap_cells.list``
     - ``TAPCELL`` (LVT)
     - The main flavour's well tap without filler. It also serves as the end
       cap of every row.
   * - ``fill_cells.list``
     - ``DECAPx1`` to ``DECAPx10``, ``FILLER``, ``FILLERxp5`` of both
       flavours
     - Every spacer cell of both flavours but ``DECAPx2b``, which the
       platform's own fill list also leaves out.

.. list-table:: Cells barred by ``dont_use.list``
   :header-rows: 1
   :widths: 40 10 50

   * - Cells
     - Count
     - Reason
   * - Small cells (``*xp*``, ``*x1p*``)
     - 118
     - The platform bars them to ease congestion. The main flavour's
       ``HB*xp67`` delay cells are left off this list, since they are the
       hold cells.
   * - SLVT delay cells (``HB*xp67_ASAP7_75t_SL``)
     - 4
     - Synthesis had used one as a buffer on a lookup path. Hold repair takes
       the main flavour's.
   * - ``DFFHQx4``
     - 2
     - Q output and no scan twin.
   * - Falling-edge flip-flops (``DFFLQN*``, ``DFFLQx4``)
     - 8
     - The design uses none, and their scan twins are not used.
   * - ``DFFASRHQNx1``
     - 2
     - Asynchronous set and reset, and no scan twin.
   * - Latches (``DHL*``, ``DLL*``)
     - 12
     - The design uses none.
   * - Scan flip-flops (``SDF*``)
     - 16
     - The scan swap after the floorplan places them.
   * - Clock gates (``ICG*``)
     - 20
     - The design reaches them only through its clock gate wrapper.

Synthesis therefore maps every register to ``DFFHQNx1`` to ``DFFHQNx3``,
whose scan twins are ``SDFHx1`` to ``SDFHx3``.

The placement repair, ``flow/common/place_repair.tcl``, runs in a session of
its own after the flow's placement, and it is given the list with
``set_dont_use`` before it repairs. Until commit 36c429e it was not, and on
run b22 it put 6,766 of the barred small cells and 109 SLVT delay cells into
the placement, of which 6,200 and 25 remained in the final layout (counted
from b22's saved DEF files).

Checks and results
------------------

The set-up stops when a library is missing or found twice, when a library's
time unit is not 1 ps, when the libraries of one corner disagree on voltage
or temperature, when the slow corner is not characterised at 0.63 V and
100 C, when TT or FF holds other cells than SS, when a listed cell has no
LEF, or when a listed cell other than fill has no subcircuit in the kit's
netlist. ``characterisation.txt`` lists every Liberty file with its nominal
voltage and temperature.

.. list-table::
   :header-rows: 1

   * - File in ``build/tech``
     - Contents
   * - ``liberty_ss.list``, ``liberty_tt.list``, ``liberty_ff.list``
     - Liberty files of each corner, LVT first, macros last
   * - ``lef.list``, ``gds.list``, ``cdl.list``
     - technology LEF first, then cell and macro LEF, cell GDS and the kit's
       netlists of both flavours
   * - ``dont_use.list``, ``clock_buffers.list``, ``hold_cells.list``,
       ``tie_cells.list``, ``tap_cells.list``, ``fill_cells.list``
     - the cell lists above
   * - ``layer_rc.tcl``
     - the platform's per-layer and per-via wire values
   * - ``tech.vars.mk``
     - all of the above as make variables (``TECH_LIB_SS``,
       ``TECH_DONT_USE``, ``TECH_CLOCK_BUFFERS`` and so on)

The lists without machine paths are the hand-off to the next blocks and are
committed in ``flow/tech/lists``. ``make tech`` fails when one of them
differs from what the kit gives, naming the file. ``make tech-update`` then
copies the new lists over the committed ones, to be reviewed and committed.
The set-up runs again when ``generate.tcl`` or ``tech.mk`` changes, but not
when the kit does, so ``build/tech`` is removed after a change of the kit.

Wire RC before routing
======================

Synthesis, placement and its repair, the clock tree and its repair use the
per-layer and per-via values of ``flow/tech/block_rc.tcl``. The layout
sessions read it through ``flow/common/wire_rc.tcl``
(``LAYER_PARASITICS_FILE``), which the flow sources whenever it loads a
stage's database. Wires whose layer is not yet known, as in placement, take
the length-weighted average of M2 to M7 (``set_wire_rc -signal``).
``wire_rc.tcl`` then prices clock wires as M5 wire, 19 ohm/um, because the
platform's clock average of 51 ohm/um would add buffers and insertion delay
that the routed tree does not need.

After global routing the estimate no longer uses these values. The layout
tool's hook (``GRT_ESTIMATE_TCL``, sourced by ``flow/common/global_route.tcl``
and by the project's stage and correlation checks) has the estimate foretell
extraction from a rule file on the global routes, neighbours and the tree's
non-default rule included. Per-layer values price every wire of a layer
alike, and on run b22 they put 10% to 30% more capacitance than extraction on
long upper-layer nets and on the spaced clock wires (record *Slack after
global routing against extraction*).

The forecast follows the layout tool's own extraction, which reads more
capacitance than OpenRCX from the same rules. The rule file that the estimate
reads is therefore the kit's, with each metal layer's capacitance tables
scaled by the factor in ``flow/tech/forecast_factors.txt``, OpenRCX's
capacitance per um over the layout tool's on the same one-layer nets. ``make
tech`` writes it as ``build/tech/forecast.rules``, and ``make
forecast-calibrate RC_RUNS=... RC_RUN=...`` measures the factors again on
routed runs laid out as for ``make rc-calibrate``, after the layout tool has
extracted each run's DEF. The factors of runs b33 and b34 (0.83 on M2 to
1.06 on M7) differ by at most 0.3% between the two runs. Extraction itself
always reads the kit's file.

The values are measured against OpenRCX in OpenROAD, which sign-off extracts
with. The layout tool's own extraction, which the flow's final report uses,
reads 6.8% more capacitance on the same DEF (median 9%, M2 about 20%) and
about 17 ohm a via where OpenRCX reads 1 ohm (run b29).

.. list-table:: Values used before routing (``flow/tech/block_rc.tcl``, measured on run b29's OpenRCX extraction)
   :header-rows: 1

   * - Layer
     - Platform R (ohm/um)
     - Platform C (fF/um)
     - Block R (ohm/um)
     - Block C (fF/um)
   * - M1
     - 70.42
     - none
     - 70.42
     - none
   * - M2
     - 46.23
     - 0.1845
     - 29.85
     - 0.1649
   * - M3
     - 36.33
     - 0.1540
     - 31.32
     - 0.1505
   * - M4
     - 20.31
     - 0.1894
     - 18.04
     - 0.1755
   * - M5
     - 19.30
     - 0.1716
     - 19.00
     - 0.1731
   * - M6
     - 11.86
     - 0.1761
     - 11.88
     - 0.1696
   * - M7
     - 12.53
     - 0.1470
     - 12.51
     - 0.1674
   * - Average, signal
     - 32.32
     - 0.1733
     - 19.96
     - 0.1670
   * - Clock
     - 51.40
     - 0.1445
     - as M5
     - as M5

The block's via resistances, V1 to V6, are 1.02 1.01 1.07 0.88 0.88 0.78 ohm, against 17.2, 17.2,
17.2, 11.8, 11.8 and 8.2 ohm of the platform. They were measured on an
extraction that left the cuts at the LEF's resistance, which is none, so
that OpenRCX read about 1 ohm a via. Sign-off's extraction gives the cuts
the platform's values, and from release 1.2 on the project's own extraction
(``scripts/extract_rc.tcl``) does so too: on b52 the per-layer check then
reads 17.7, 17.7, 17.7, 12.3, 12.2 and 8.6 ohm. The per-layer check does
not judge vias, and the values above, which placement and the clock tree
use, have not been fitted again.

The platform gives M1 a negligible capacitance (1e-10 fF/um), and the block
keeps the platform's M1 values because signals route from M2 up and too
little M1 wire is routed to measure. The block's file sets no V7, which no
signal uses. M8 and M9 carry only the power grid. The platform gives them no
resistance, so ``flow/common/final_rc.tcl`` sets 8.4 and 8.9 ohm/um for the
grid analysis of the final report, which stops without them. Where those two
values come from is not recorded.

Refitting the values
--------------------

``make rc-calibrate`` writes ``flow/tech/block_rc.tcl`` anew from the
extraction of routed runs of the block, and the file's first line names those
runs. Each run is first extracted with ``make rc-extract``, which runs
OpenRCX in OpenROAD on the final DEF and writes ``final_rcx.def`` (a copy of
that DEF) and ``final_rcx.spef`` into ``build/layout_checks``. These
two files are kept in a folder of their own for every run, and the folders
are given as ``RC_RUNS``, with the runs' names as ``RC_RUN``::

   make rc-extract
   mkdir -p build/rc/b20 && cp build/layout_checks/final_rcx.* build/rc/b20/
   make rc-calibrate RC_RUNS="build/rc/b20 build/rc/b21" RC_RUN="runs b20 and b21"

The measurement is ``scripts/rc_correlation.py``. The extraction gives each
net one total capacitance and a resistor network, with no layer. A fit of
every net's total to its length on each layer cannot split the capacitance
between layers that nets use together (M3 with M5, M4 with M6), and that
split moved by up to 14% from run to run. The measurement therefore rests on
the nets that run mostly on one layer, and it separates what the extracted
total holds besides the wire itself.

* Nets with 55% or more of their routed length on one of M2 to M7 are fitted
  together by weighted least squares. At 65% the OpenRCX extraction of b29
  left M7 too few nets to repeat within 1.5%. The rest of each net's length is priced
  by the other layers' terms of the same fit, so no value in use enters the
  measurement.
* The capacitance of a wire depends on its neighbours. Each wire piece
  carries four context figures: the metal on the first and on the second
  track to either side over the piece's span, per um of the piece, and the
  metal density of the layer below and of the layer above in 1 um bins.
  Power rails and stripes count as neighbours. Each layer has a term per um
  of length and a term per context figure, and its value per um is taken at
  the mean context of all of that layer's wires in the run. Nets that run
  mostly on one layer are not typical of it: on M6 of b22 they have
  neighbours along 0.48 of their length, both sides added, against 0.57 for
  the layer as a whole.
* Each via cut has its own capacitance term, and every net a constant.
  Together they hold the via pads, wire ends and pin access on M1 and M2,
  4.7% to 5.0% of the extracted capacitance. The values before routing give
  vias a resistance only, so this share is reported and not priced.
* Resistance is fitted on the same nets, per layer and per via cut.
* Nets with a non-default rule (the upper clock tree) are measured apart.

The check prints, for each layer, the nets and routed length that the figure
rests on, the measured values and their ratio to the file. Before it judges,
it repeats the fit on random halves of the nets in eight draws, and with
several runs it compares their fits at the runs' mean context. A layer fails
when it rests on fewer than 100 nets or 2,000 um, when the halves or the runs
differ by more than 1.5%, or when a value in use is more than 5% from the
measurement. ``make rc-calibrate`` writes no file unless every layer can be
measured on every run, and it writes the mean of the runs' values. The fitted
terms also price every net outside the fit, and every layer fails when their
sum misses the extracted total of those nets by more than 1.5%. ``make
rc-correlation-bad`` runs the check on five bad inputs and passes only when
each fails for its own fault. Synthesis depends on ``block_rc.tcl``, so the
next ``make synth`` synthesizes again, and a changed file is committed with
the runs that it names.

``make slack-correlation`` compares the setup slack of every endpoint after
global routing with its slack on extracted parasitics, and fails when one of
the 500 worst extracted endpoints differs by more than 30 ps. Both checks are
part of ``make layout-checks``, with ``make grt-overflow``, which fails when
global routing ends with a gcell edge over its reserve. It reads the
congestion report that the stage writes last, after its repairs. The router
writes no report when no edge is over, so the stage's hook removes the old
reports and leaves a marker, and a missing report passes only behind a marker
older than the stage's database. ``make grt-overflow-bad`` shows the check
failing on a report with one edge and without the marker.

Correlation reached
-------------------

On layout run b17 the platform's values missed extraction by up to 55.6% (M2
resistance) and 13.2% (M5 capacitance). A least-squares fit of every net's
total to its length on each layer then held resistance within 0.1% but could
not split capacitance between the layers that nets use together, and its
split moved by up to 14% from run to run (runs b20 to b22). The measurement
on one-layer nets repeats within 1.5% on every layer of those runs. Against
OpenRCX, on the layouts made with its values, it held M2 to M6 within 3.0%
on every run from b30 to b34, and resistance within 0.1%. M7 missed on b31
and b32 (5.5% and 6.3%), because its value moves with the layout's own use
of M7 (0.172 to 0.188 fF/um over b30 to b32), and on b33 its random halves
differed by 1.59%, over the 1.5% that the check allows. Measured on the two
runs made with the final grid, the values held every layer of layout b34
within 3.3%, of layout b39 within 3.1% and of layout b52, the layout of
release 1.2, within 2.6% (record *Per-layer wire R and C from nets that run
mostly on one layer*, and *Sign-off run on layout b52*).

Slack after global routing missed by 60.6 ps on b22 with 174 of the 500
worst endpoints beyond 30 ps. With the estimate foretold from the rule file
it missed by 47.5 to 58.1 ps on b30 to b34 with 3 to 138 endpoints beyond,
7 on b34. With the rule file scaled to OpenRCX it missed by 45.1 ps on b39,
with 4 endpoints beyond and a mean difference of 4.6 ps. With the drive and
slew plan of section *Drive and slew* it met the 30 ps on b47 (29.7 ps) and
on b52, the layout of release 1.2 (20.4 ps, no endpoint beyond, mean -4.3
ps against OpenRCX with the platform's cut resistances), in the run
signoff-05 (record *Slack after global routing against extraction*).

Stage margins
=============

Setup slack at the slow corner is held per stage to the specification's
margins: at least 100 ps after placement, 60 ps after the clock tree, 30 ps
after global routing and zero at sign-off (*uop_cache specification*,
section *Timing budgets*). Each stage's repair keeps its margin in hand, and
the tree's repair keeps 10 ps more for the moves of the last legalisation.

.. list-table::
   :header-rows: 1

   * - Stage
     - Margin (ps)
     - Repair keeps (ps)
     - Set in
   * - Placement
     - 100
     - 100
     - ``flow/common/place_repair.tcl``
   * - Clock tree
     - 60
     - 70
     - ``flow/cts_finish.tcl`` (``SETUP_SLACK_MARGIN``)
   * - Global routing
     - 30
     - 30
     - ``flow/common/global_route.tcl`` (``SETUP_SLACK_MARGIN``)
   * - Sign-off
     - 0
     - none
     - the sign-off command, which repairs nothing

``scripts/stage_timing.tcl`` times each saved stage at SS for setup and at FF
for hold, with ideal clocks after placement, propagated clocks after the
tree, the global routes after global routing and extracted parasitics at the
end. ``make stage-margins`` holds its four results to the margins and fails
on a miss or on a report older than its database. The margins are written in
``stage_timing.tcl`` and ``scripts/stage_margins.py`` as well as in the
repair settings, so a change of margin touches all five files.

Derivation from the measured stages
-----------------------------------

A stage's margin must cover what the steps after it take from the worst path
and the later repairs do not give back, which is the stage's slack less the
slack at sign-off. The tables give the worst setup slack of each stage in the
runs that repair to the margins (b19 to b22), and in b13, whose layout was
also signed off, from *Stage margins and fitted wire values* and *Predictor
paths into the macro addresses and the grid's drop*. Sign-off timed b13's
layout in run signoff-01 and b22 in run signoff-02.

.. list-table:: Worst setup slack at SS, ps
   :header-rows: 1

   * - Run
     - Placement
     - Clock tree
     - Global routing
     - Final, extracted
     - Sign-off
   * - b13
     - +101.5
     - +5.9
     - +35.7
     - +42.3
     - +44.8
   * - b19
     - +45.2
     - +63.5
     - +43.9
     - +57.4
     - not run
   * - b20
     - +143.4
     - +60.9
     - +43.1
     - +54.1
     - not run
   * - b21
     - +152.7
     - +72.8
     - +40.7
     - +50.4
     - not run
   * - b22
     - +148.1
     - +73.0
     - +54.0
     - +59.8
     - +61.5

.. list-table:: Stage slack less the slack at the end, ps (sign-off where run, else final)
   :header-rows: 1

   * - Run
     - Placement
     - Clock tree
     - Global routing
     - Final, extracted
   * - b13
     - 56.7
     - -38.9
     - -9.1
     - -2.5
   * - b19
     - -12.2
     - 6.1
     - -13.5
     - sign-off not run
   * - b20
     - 89.3
     - 6.8
     - -11.0
     - sign-off not run
   * - b21
     - 102.3
     - 22.4
     - -9.7
     - sign-off not run
   * - b22
     - 86.6
     - 11.5
     - -7.5
     - -1.7

Placement is timed with ideal clocks, and the tree then adds its latency, the
40 ps skew bound, the 5% derate on the tree's paths and the hold delay cells.
From placement to the end the worst slack fell by 86.6 ps to sign-off on b22,
and by 89.3 ps (b20) and 102.3 ps (b21) to the final figure. The 100 ps
margin stands at the largest of these. b21 lost 2.3 ps more than the margin
and still ended at +50.4 ps, because the later repairs keep their own
margins. b19 and b13 do not bear on this margin, because b19's placement
carried hold delay cells put in against ideal clocks and b13's tree stage was
repaired with no margin.

From the tree to the end the worst slack fell by at most 22.4 ps (b21, to the
final figure), and by 11.5 ps to sign-off on b22, so the 60 ps margin leaves
at least 37 ps beyond what was measured. The step from the tree to global
routing alone took 17.8 to 32.1 ps on b19 to b22, and every one of those runs
held global routing's 30 ps.

From global routing to the end the worst slack rose on every run, by 5.8 to
13.5 ps to the final figure and by 7.5 ps to sign-off on b22, because the
estimate from the global routes carries more capacitance than extraction. The
30 ps margin is the specification's bound on the difference between
global-route and extracted slack on the 500 worst endpoints, so a design
within that bound that holds 30 ps after global routing cannot end below
zero with extracted parasitics. On b22, 29 of the 500 worst extracted endpoints lost slack from global
routing to extraction, by at most 12.9 ps, while the others gained up to
60.6 ps. Sign-off read 1.7 ps (b22), 2.5 ps (b13) and 4.2 ps (b10) more than
the flow's final figure.

A new block measures the same differences on its own first routed runs and
keeps each margin at or above the largest loss measured from that stage on.

Hold margin
-----------

Hold is closed at FF in both modes with at least 10 ps of slack at sign-off,
although the limit asks only for none. The 10 ps are an allowance for the
chip's flat timing and for a repeat of the flow at another thread count,
neither of which is measured here (*uop_cache specification*, section
*Timing budgets*). Repair keeps 27 ps in hand (``HOLD_SLACK_MARGIN`` in
``flow/config.mk``), at the tree stage and again after global routing.
Detailed routing took up to 8 ps of that margin at the macros' inputs (b28),
and sign-off read up to 4.6 ps below the flow's final figure (b33), because
the flow's final report extracts with the layout tool, which puts 6.8% more
capacitance on the nets than OpenRCX. No hold is repaired on the routed
layout: on b29 such a repair added 2,889 cells and moved setup on 58 of the
500 worst endpoints after global routing by up to 74 ps, which the
correlation of slack after global routing cannot allow (record *Hold margin
at the fast corner*).

Placement repair does not repair hold (``-hold_margin -200``), because with
ideal clocks it put delay cells on every predictor path into the macro
addresses for the macros' 50 ps hold, which the built tree, with the macros
clocked ahead of the registers, does not need. On b19 the flow's own repair
put 544 delay cells there, and placement ended at +45.2 ps against its 100 ps.

Price of the hold margin
~~~~~~~~~~~~~~~~~~~~~~~~

The margin is paid mostly on the scan links. At FF a scan flip-flop's clock
to ``QN`` takes about 30 ps into a neighbour's ``SI`` pin, whose hold time
reaches 12 ps, so a link between two flip-flops of one clock leaf has about
+10 ps once the 10 ps of uncertainty are taken off, and hold repair must add
17 ps or more to reach the 27 ps in hand. Almost every one of the 8,616 links
therefore gets a delay cell. ``make repair-cells`` counts the hold cells of
a layout by where they stand (``scripts/repair_cells.tcl``):

.. list-table:: Hold cells by place, final layouts
   :header-rows: 1

   * - Place
     - b39
     - b47
   * - Scan links (every pin behind the cell is a scan input)
     - 5,993
     - 7,363
   * - Port inputs
     - 1,083
     - 893
   * - Macro inputs
     - 90
     - 199
   * - Registers and port outputs
     - 1,051
     - 1,853
   * - All
     - 8,217
     - 10,308

The cells on the scan links add about 573 um2, 4.9% of the
standard cell area. A chain order that followed the clock tree's leaves
after the tree is built would need fewer of them, and has not been tried.

Drive and slew
--------------

Every net is held to a transition of 100 ps at the slow corner
(``set_max_transition`` in both modes' constraints), where the library's
default is 320 ps, the last index of its tables. The limit follows from the
slow corner's tables and from the correlation that the specification asks
for. ``make slew-plan`` prints the figures below from the Liberty files and
the per-layer wire values (``scripts/slew_plan.py``).

* A stage's delay grows by 0.44 to 0.50 ps for each ps that a larger load
  adds to its output transition, and the next stage's delay by 0.12 to 0.33
  ps for each ps of transition at its input (``INVx1`` to ``AO221x2`` at
  40 ps input slew). A load error that moves a transition by some amount
  therefore costs the path about 0.75 times that amount.
* Before routing, single long nets are priced up to 30% above their
  extraction (record *Slack after global routing against extraction*), and
  the load's part of a transition moves with them. A net at the limit then
  costs at most 0.75 x 0.3 x 100 = 22.5 ps, which leaves about 7 ps of the
  30 ps by which slack after global routing may differ from extracted slack
  for the clock tree's estimate and the path's other stages.

The limit is 8% of the 1,250 ps period. Every repair keeps 15% of it in
hand (``SLEW_MARGIN``), so that it aims at 85 ps and the change from
estimate to extraction does not carry a net over the limit. Sign-off checks
the limit as a constraint of the design, on extracted parasitics.

The ``HB`` delay cells are barred from every step and freed for hold repair
alone: the layout tool's make include adds ``hold_cells.list`` to the
don't-use list, and ``cts_finish.tcl`` and ``common/global_route.tcl`` free
the cells around the hold repair. Until b39 every repair could take them as
small buffers. Placement's repairs turned 603 of the 641 input port buffers
into ``HB1xp67``, and setup repair added 980 more, although it is the
weakest driver in the library (7.6 ps/fF at SS). Behind ``ren_ready`` one
drove 13.8 fF with a 255 ps transition.

A hold cell may drive only the load at which its transition reaches the
repair's aim:

.. list-table:: Largest load of the hold cells, SS, 40 ps input slew
   :header-rows: 1

   * - Cell
     - Load at 85 ps
     - Load at 100 ps
     - Wire behind one input (0.6 fF)
   * - ``HB1xp67``
     - 4.6 fF
     - 5.5 fF
     - 24 um
   * - ``HB2xp67``
     - 4.5 fF
     - 5.4 fF
     - 23 um
   * - ``HB3xp67``
     - 4.4 fF
     - 5.3 fF
     - 22 um
   * - ``HB4xp67``
     - 4.2 fF
     - 5.1 fF
     - 21 um

Hold repair keeps to the slew limit, and a slew repair with the delay cells
barred again follows it after the tree and mends any cell that does not.

Wires longer than 140 um are cut by repair after placement
(``MAX_WIRE_LENGTH``, hook ``common/wire_length.tcl``). A distributed wire's
own transition is about 0.9 r c L squared, 3.07 ps per 1,000 um2 with the
per-layer values of ``block_rc.tcl`` (19.9 ohm/um and 0.171 fF/um). At
140 um the wire alone takes 59 ps, 70% of the repair's aim, and leaves the
rest to its driver. The layout tool rates the delay-optimal spacing of
repeaters at 195 um (message RSZ-0065), so the shorter limit costs delay only
on nets that the slew limit would buffer anyway.

The plan has a price, measured on b47 against b39 (record *Drive and slew
plan*). Synthesis, which reads the same constraints, gives 52,520 cells
where it gave 50,012, and the starting utilization rises from 49.93% to
50.44%, inside the half point that the frozen outline allows. After layout
the block holds 89,470 cells of 11,631 um2 where b39 held 70,369 of 9,529
um2: setup repair added 20,053 buffers and inverters (4,237 on b39), most of
them in the placer's own repair passes, and slew repair 535 (16). Hold
repair added 10,308 cells (8,217). The 1,583 ``HB1xp67`` port and repair
buffers of b39 lent hold some delay that their stronger successors do not,
but how much of the rise that explains was not measured. Every cell input
switches within 75.4 ps at SS on the extracted layout, where b39 had 84,950
inputs over 100 ps and the write data of the data macros at up to 793 ps.
Setup kept its stage margins (+149.0, +71.1, +44.4, +52.6 ps), and slack
after global routing met extracted slack within 29.7 ps on the 500 worst
endpoints, where b39 missed by 45.1 ps. Global routing ends 8 tracks over
its reserve on 7 edges, against 1 on b39.

Stages and hooks
================

The project's netlist and constraints go into the flow under the names of the
flow's own synthesis (``1_2_yosys.v`` and ``1_2_yosys.sdc``), and that
synthesis is skipped. Each target from ``cts`` on starts from the database
that the stage before it saved. The hooks are set by stage in
``flow/config.mk``, and the command lines are in the layout tool's make
include (tools README).

.. list-table::
   :header-rows: 1
   :widths: 16 30 54

   * - Stage
     - Hook
     - What it does
   * - Netlist
     - ``common/sdc_check.tcl`` (``POST_SYNTH_TCL``)
     - Reads the constraints again with their messages caught and stops on
       any warning, so that a constraint that matches nothing is found
       before placement.
   * - Floorplan
     - ``outline.tcl`` (``PRE_FLOORPLAN_TCL``)
     - Sets the frozen core and die as numbers, and stops when the netlist's
       starting utilization lies more than 0.5 points from 50%, because the
       outline would then have to be derived again.
   * - Floorplan
     - ``floorplan.tcl`` (``POST_FLOORPLAN_TCL``)
     - Places the macros in columns from the data flow, fixes them and lays
       blockages over each column with its halo (``macro_place.tcl``), then
       swaps every flip-flop for its scan twin with its scan input on its
       own output (``common/scan_replace.tcl``) and stops on a register
       without scan.
   * - Floorplan
     - ``pins.tcl`` (``IO_CONSTRAINTS``)
     - Puts the pins of each interface on its edge, on every second track,
       and stops when an edge has fewer free tracks than pins. The flow reads
       it after ``POST_FLOORPLAN_TCL``, so the macros are already placed.
   * - Floorplan
     - ``common/tapcell.tcl`` (``TAPCELL_TCL``)
     - Taps every 25 um, so that each cell lies within 30 um of a tap, with
       the tap cell as end cap and the macro halos kept free.
   * - Floorplan
     - ``pdn.tcl`` (``PDN_TCL``)
     - M1 and M2 rails, M9 straps 10.8 um apart, M8 straps across them,
       narrower M9 straps in the free slots over the macros, and the macros'
       M4 pins taken straight to M9 by stacks of eight cuts a level.
   * - Floorplan
     - ``macro_stacks.tcl`` (``POST_PDN_TCL``)
     - Keeps the macros' stacks on one M4 supply stripe in four, because
       their M6 pads blocked half the M6 tracks at every strap over the
       macros, where M6 is the only horizontal layer (record *Global routing
       overflow over the macro columns*).
   * - Placement
     - ``global_place.tcl`` (``POST_GLOBAL_PLACE_TCL``)
     - Stitches the 16 scan chains by location after global placement
       (``common/scan_stitch.tcl``) and checks for unconstrained endpoints,
       illegal macros and unconnected supplies (``place_checks.tcl``).
   * - Placement
     - ``common/wire_length.tcl`` (``POST_RESIZE_TCL``)
     - Cuts wires longer than ``MAX_WIRE_LENGTH`` (140 um) after the flow's
       own repair of slew and load.
   * - Placement
     - ``common/place_repair.tcl``, run after the flow's detailed
       placement in place of its own repair
     - Repairs setup alone with 100 ps in hand, with the don't-use cells
       barred, and writes ``3_6_place_repair_timing.odb``, the placed
       database.
   * - Clock tree
     - ``common/cts_prepare.tcl`` (``PRE_CTS_TCL``)
     - Takes the macro clock pins off the clock net, so that the tree is
       built over the registers alone.
   * - Clock tree
     - ``CTS_ARGS``, in the layout tool's make include
     - Builds the tree from the clock buffer list with a 40 ps skew bound,
       because without it the repair after the tree moved port registers up
       to 36 ps from the mean arrival that the port budgets count from.
   * - Clock tree
     - ``cts_finish.tcl`` (``POST_CTS_TCL``), with the flow's own repair
       skipped (``SKIP_CTS_REPAIR_TIMING``)
     - Gives each macro a clock buffer beside its pin on the register tree,
       at its aim ahead of the mean register arrival, reads the constraints
       again on the built tree, repairs setup to 70 ps, aims the macros again,
       repairs setup, then hold with the delay cells freed, then slew with
       them barred again, and hold once more.
   * - Global routing
     - ``common/global_route.tcl`` (``PRE_GLOBAL_ROUTE_TCL``)
     - Reserves 25% of M2 to M4 and 10% of M5 to M7, sets the repair
       after global routing to aim at 40 ps and to repair hold after setup
       with the delay cells freed, and sources the tool set's hook
       for the estimate after global routing (``GRT_ESTIMATE_TCL``), which
       foretells extraction from the kit's rule file scaled to OpenRCX. It
       first removes the congestion reports of an earlier run.
   * - Detailed routing
     - ``common/eco_limits.tcl``, run between the router and the fill
       (``make route-eco``, part of ``make route``)
     - Routes, then extracts the routed layout with OpenRCX as sign-off does
       and repairs the pins within ``ECO_SLEW_MARGIN`` (5%) of their slew or
       load limit: the new and resized cells are placed with every other cell
       held, and the nets at them are routed again. Then fills the rows from
       the fill list and checks that neither routing left a violation.
   * - Final
     - ``common/final_rc.tcl`` (``PRE_FINAL_REPORT_TCL``)
     - Gives M8 and M9 resistance for the grid analysis of the final report.
       The stage then extracts, writes the GDS and times the extracted
       layout.

Every layout session loads ``common/wire_rc.tcl`` through
``LAYER_PARASITICS_FILE``. Global routing on M5 to M7 keeps the smaller
reserve because cell pins are reached on M1 to M3 and the macros have no pins
above M4. With 25% there, M6 over the macro columns, the only horizontal
layer over them, came out short on 900 gcell edges that still had free
tracks (*First clock tree and routing passes*). The run still ends over the
reserve, by 1 to 4 tracks before the drive and slew plan and by 8 on 7
edges with it (b47), on edges in channel 1 and at the gap of column B that
move with every change to the floorplan (records *Global routing overflow,
last tracks* and *Global routing overflow, crossing of column B*).

Restarting a stage
------------------

A stage target runs its stage again whenever it is called, since the stages'
own rules see no change of a script or a setting, and it reads the database
that the stage before it left, whether or not that database is current. After
a change, the stage that reads the change and every stage after it are run
again in order. A change to ``cts_finish.tcl``, for example, is taken up by::

   make cts grt route final

``make place`` always runs the floorplan again before placement, so a change
to the floorplan, pins or grid is taken up by ``make layout``. A new netlist
needs ``make synth`` first, and a change to the constraints or to
``block_rc.tcl`` reaches synthesis too.

Functional patch
================

No tool computes a functional patch, so ``make eco-patch`` derives it
(``eco/netlist_patch.py``) from the released routed netlist
(``6_final.v``), its DEF for the cells' places, and the netlist that
synthesis makes of the ECO's RTL (``make eco-synth``, the release's script
and settings). Both netlists are simulated on the same 16,384 patterns of
register states, inputs and macro outputs, a quarter each with even odds,
with every bit set by its bus index alone (so that equal fields are equal
and set compares and decoders are hit), mostly zero and mostly one. The
scan enable is held low and the scan outputs are left out. The endpoints
are the registers' data pins, the clock gate enables, the macro inputs and
the outputs. An endpoint is changed when its values differ, and every
endpoint behind a register that the ECO removes is derived again, since
its cone must no longer read that register.

Changed endpoints are put right first at substitution points. A point is a
routed net behind the removed register, or behind a changed register of
small fan-out, whose loads all move to a net of the ECO's function. It is
taken when holding that one net at a value chosen per pattern puts every
endpoint behind it right on every pattern, and when a net of the
synthesized netlist (copied with its cone) or of the routed netlist agrees
with those values wherever they matter. The SAT solver (z3) must then prove
every endpoint behind the point equal to its synthesized function before
the point is accepted. Endpoints that no point serves, and those named in
``eco/timing_endpoints.txt``, take their whole cone from the synthesized
netlist, copied down to nets that the routed netlist already has. A routed
net is reused only when the solver proves it equal to the synthesized net,
because nets that agreed on every pattern were seen to differ on a rare
state. Cells whose outputs no longer reach a load are removed, and what the
removed register's output still drove on its scan link takes the net of
its scan input.

The script checks the patched netlist on the patterns and writes it to
``build/eco/patch/patched.v``. ``make eco-patch-equiv`` proves it equal to
the synthesized netlist register by register, which is the patch's
acceptance. ``make eco-frozen`` writes sign-off's ``[frozen]`` table from
the patch (``signoff/uop_cache_eco_frozen.toml``: every released cell keeps
its place but the removed ones), and ``make eco-frozen-check`` fails when
the committed table is not the patch's.

A substitution point feeds the ECO's late signal into the head of released
logic that was built for the register it replaces. The cleared bit of a
beat's set arrives behind the west edge's 500 ps input delay and a 64-way
select, so the endpoints in ``eco/timing_endpoints.txt``, which missed
setup that way after repair, take the synthesized cones instead, which
synthesis built for the late bit (record *Invalidation ECO, patch and
layout*).

Functional ECO on the routed layout
===================================

A functional ECO is laid out on the released routed database, so that the
released RTL, scripts and database stay as they are and ``make`` still builds
the release. ``make eco-layout`` applies a functional patch to
``6_final.odb`` of the release and takes it to GDS, and the ECO's synthesis
(``make eco-synth``) gives the netlist that the patch is taken from. The
patch is read from ``build/eco/patch/patch.json``, or from the file named by
``ECO_PATCH``. It is one JSON object:

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Key
     - Contents
   * - ``nets``
     - names of the new nets
   * - ``remove``
     - instances of the release to delete: dead logic, and registers that
       the new RTL no longer has, in a scan chain or not
   * - ``add``
     - new combinational or tie cells, each with ``name``, ``master`` and
       ``connections`` (every signal pin to a released or new net)
   * - ``flops``
     - new registers, each with the register name of synthesis, a plain
       ``DFFHQN`` master, the nets of ``D`` and ``QN``, and ``clock``:
       ``clk`` for the ungated clock, or the instance of the clock gate
       whose gated clock it takes
   * - ``reconnect``
     - pins of the release (``inst``, ``pin``) to move onto ``net``

Other keys may hold plain text, such as the netlists that the patch was taken
from, and are printed and passed over.

Steps
-----

Each step is a make target that reads the database of the step before it,
and ``make eco-layout`` runs them in order and stops at the first that
fails. Every step writes a few lines of counts and timing to
``build/eco/layout/STEP.txt`` (``edit``, ``repair``, ``route``; the limits
and fill steps append to ``route.txt``).

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Target
     - What it does
   * - ``eco-edit``
     - Reads ``6_final.odb``, removes the fill cells and applies the patch
       (``flow/eco/edit.tcl``). Every name must resolve, every new or
       reconnected net must end with exactly one driver, and no net may keep
       a load without a driver. Any miss stops the step and lists every
       problem found. New registers become their ``SDFH`` scan twins, take
       the scan enable net of the nearest released flip-flop, and join the
       chains (below). New cells are placed (below), then legalised with
       every released cell locked.
   * - ``eco-repair``
     - Repairs slew and load, setup and hold on the estimate after global
       routing, with the flow's settings for global routing but the setup
       margin: hold to ``HOLD_SLACK_MARGIN`` (27 ps) with the delay cells
       freed for hold repair alone, slew with ``SLEW_MARGIN`` (15%), and
       setup to ``ECO_REPAIR_MARGIN``, twice the flow's 40 ps. Only the
       patch's cells and nets, the cells on those nets, and the endpoints
       that the patch took below a margin with their worst paths are open to
       repair. New and resized cells are placed and their nets routed
       globally after every repair. Flip-flops that still miss take a later
       clock (below), and released cells on paths that still miss take
       their SLVT twin of the same outline in place. Before each hold
       repair, every endpoint below the hold margin opens its own net for
       delay cells.
   * - ``eco-route``
     - Routes the nets that are new, have other pins than in the release or
       reach a new, moved or resized cell, each pass stopping after
       ``ECO_ROUTE_TIME`` seconds (1800). The nets of the violations left are
       routed anew in up to two more passes. Clock nets go to the router
       first and give way last, because incremental global routing takes
       the wires of released nets beside the changes, clock tree nets among
       them. The routed layout is then extracted with OpenRCX.
   * - ``eco-limits``
     - Holds the routed layout to its slew and load limits on OpenRCX's
       parasitics, less ``ECO_SLEW_MARGIN`` (5%), as the release's own step
       after routing does, but with every released cell held
       (``flow/eco/limits.tcl``). The repair buffers no net whose driver is
       held, so each load pin of such a net that is still over the limit
       gets a buffer of the driver's master halfway along it, clock nets
       excepted. The new cells are then sized for setup to the flow's
       40 ps, with no new buffers and no moves, because the slew repair
       slows the paths that it buffers. The layout is extracted again after
       each round, since rerouted nets change their neighbours' loads, and
       the rounds go on while a pin is over the limit itself, up to
       ``ECO_LIMIT_ROUNDS`` (6). The rows are then filled, and the result is
       written as ``5_route.odb`` of the flow variant ``eco``. The step
       fails when either router report lists a violation.
   * - ``eco-final``
     - Runs the flow's own finishing and GDS steps on the variant and copies
       the DEF, GDS and netlist to ``build/eco/final``.
   * - ``eco-routed-timing``
     - Extracts the final DEF with OpenRCX and times it.
   * - ``eco-scan-shift``
     - The chain check and the shift simulation of ``make scan-shift`` on
       the ECO's netlist and chain record.
   * - ``eco-release-timing``
     - Times the release's own layout in the same way, on the estimate and
       on OpenRCX, for comparison.
   * - ``eco-layout-bad``
     - Runs the edit on the bad patches of ``tests/cases/eco_layout_bad``
       and the route check on a report with a violation, and passes only
       where each fails with its own message.

Timing is reported in mode ``func`` at both corners with the flow's own
constraints of the release (``5_route.sdc``) and ``scan_en`` held low. These
keep the port budgets counted from the released tree. On the release itself
they read +41.7 ps of setup and +21.3 ps of hold on OpenRCX, where sign-off
read +40.7 and +21.4 ps. The constraints read afresh count the budgets from
the layout's present mean clock arrival and read 27.5 ps of setup on the
same layout.

The repair is held to the patch because the released layout was last
repaired on extracted parasitics. On the estimate after global routing it
meets both margins exactly (+43.2 ps setup, +27.0 ps hold in mode ``func``),
and some of its nets lie between the slew repair's aim and the limit. Left
free, the repair of the two-flop test patch resized 55 released cells, port
buffers among them, and added 47 hold cells, most of them far from the patch.

Placement and useful skew
-------------------------

New cells start at the mean of their nets, each net counted at the mean of
its other pins so that a wide decode net does not outweigh a cell's other
inputs, and settle over ``ECO_PLACE_PASSES`` (40) passes in which every new
cell moves to that mean again, as a quadratic placement of the new cells
alone would. The edit then times the layout on the placement estimate, gives
each net on a path below the setup margin a weight of up to
``1 + ECO_PLACE_WEIGHT`` (9) in proportion to how far its path misses, and
lets the cells settle again, twice. A single pass had spread one path of 25
new cells over more than 700 um in eco-02e, and without the weights the
cleared-set register of the invalidation ECO settled beside the lookup
unit's decode of the invalidated set, 90 um from the fill unit that reads
it.

A flip-flop that still misses setup after the repair, while the paths that
it launches keep at least 60 ps more than the margin and its hold at least
10 ps more, takes its clock through one more buffer of its leaf's master,
placed among the flip-flops that it drives, and its scan input net is
opened for hold cells. This is done at most three times for a flip-flop,
and only while its arrival, with the delay of its leaf's own buffer added,
stays ``ECO_SKEW_MARGIN`` (15 ps) inside the window of 5% of the period
after the mean arrival that sign-off gives a register on a port path.
Released flip-flops keep their place. The fill unit's state registers,
which capture the cleared bit behind the west edge's 500 ps input delay,
were clocked 47 ps before the mean arrival that the input delay counts
from.

Scan and clock of new registers
-------------------------------

A removed register is cut out of its chain. The part of the link behind it
that serves the link alone, with its hold cells, is moved onto the net that
fed the removed register's scan input, or onto the net ahead of the first
link cell that the patch removes with it. New registers go into the chains
so that every chain ends with the new total over the 16 chains or one more.
They are taken in order of distance to the nearest released chain flip-flop
whose chain still has room, and each is put behind that flip-flop: it takes
its scan input from the net that feeds the flip-flop's own link, and the
last new flip-flop there drives that link. The new chain order is written to
``build/eco/layout/scan_chains.txt`` in the format of the release's record,
and the edit traces every chain in the layout against it.

New registers hang on the clock leaf of the nearest released flip-flop
clocked from the same source, through a copy of that leaf's buffer fed from
the same tree net and placed beside it, in groups no larger than the
largest released leaf of that buffer, cut across the longer side of the
new registers' box. Hung on the released leaves
themselves, the 64 registers of the invalidation ECO all went onto one
leaf, which grew from 16 sinks to 80, and with a cap at the largest leaf
they still broke the slew limit by 17 ps, because the nearest register on
the ungated clock lay far from them. Where a leaf is driven by a clock gate
and not a buffer, the new registers join the leaf itself.

Hand-off and own checks
-----------------------

``make eco-handoff`` writes the ECO's views into ``build/eco/handoff`` by the
release's own hand-off rules, with the ECO's final database, DEF, GDS and
chain record in place of the release's. The views are the same as the
release's: the GDS, the LEF abstract, a Liberty model at SS, TT and FF (one
session a corner, from the functional constraints without
``set_driving_cell``), the netlist, the SPEF of each corner and the SDC of
both modes, with the tables of the integration notes. Every corner's SPEF is
a copy of the OpenRCX extraction of ``build/eco/final/uop_cache.def`` in
``build/eco/layout_checks``, which the per-layer RC check below also reads.
The release's hand-off checks then read every view back, and the GDS must be
a copy of ``build/eco/final/uop_cache.gds``. The abstract and the models
carry the line ``generated by make eco-handoff``. None of these views is
committed, so the ECO's sign-off configuration has no ``[[rebuilt]]`` table.

``make eco-checks`` runs those of the release's own checks that judge a
finished layout, each on the ECO's files, and every check runs when one
fails.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Check
     - On the ECO's layout
   * - ``eco-utilization``
     - The starting utilization is judged again on the released floorplan,
       which the ECO keeps with the frozen outline. The ECO's final figure is
       reported, and fails only when a cell is not placed.
   * - ``eco-slvt-share``
     - The SLVT share of the ECO's final database against 28%.
   * - ``eco-rc-correlation``
     - The per-layer R and C of ``flow/tech/block_rc.tcl`` against OpenRCX on
       the routed nets of the ECO's final DEF.
   * - ``eco-reset-x-final``
     - The four-state reset run of ``make eco-reset-x`` on the ECO's RTL and
       on its routed netlist ``build/eco/final/uop_cache.v``.
   * - ``eco-scan-shift``
     - The chain trace and the shift simulation of the ECO's routed netlist
       against its chain record, as in ``make eco-layout``.

Three of the release's checks are left out, because the ECO's layout has no
placement, tree or global routing stage of the flow. The stage margins are
measured on those stages, and the ECO's steps report their own timing in
``build/eco/layout`` instead. The global routing overflow is read from the
global routing stage's report, while the ECO's router works on the changed
nets among the released routes and fails the step on any violation that it
leaves. The slack after global routing against extraction needs the global
routing stage's database.

``make signoff`` goes on to the ECO after the release's steps, its sign-off
and its own checks (``make eco-signoff``, left out with ``SIGNOFF_ECO=0``).
It runs ``eco-sources``, ``eco-synth``, ``eco-patch``, ``eco-patch-equiv``,
``eco-frozen-check``, ``eco-layout`` and ``eco-handoff``, then the sign-off
command on ``signoff/uop_cache_eco.toml`` into
``build/signoff/uop_cache_eco`` with ``SIGNOFF_ARGS``, and then the checks
above. A step is not run when a step whose result it needs has failed, and
the views, the sign-off command and the checks all need ``eco-layout``.
The patch's proof and the frozen table's check stop nothing, because the
layout does not read their results. The ECO is not run at all when the
release's layout was not built, since it starts from that layout. Every miss
is listed with the release's in ``build/signoff/misses.txt``.

``make eco-handoff`` and ``make eco-checks`` were run on the layout of the
two-flop test patch, where every view read back and every check passed. The
broken copies of ``make handoff-check-bad``, made from its views, failed
their checks, except the SPEF without its first loaded net (*uop_cache
integration*, section *Checks*). ``make signoff`` with the ECO has not been
run whole.

Runs
----

The first runs of the stage are recorded in *Invalidation ECO on the routed
layout, first runs*. The test patch passed every step. The patch that the
netlist comparison wrote for the invalidation ECO stopped the edit at the
driver check, on a load of the removed register ``u_fill/stale_beats`` that
it leaves undriven. A trial with a copy of that patch amended in the build
folder routed clean after 32 minutes, and then ended with 169 router
violations in the slew and load step after routing, in the little room
around the fill unit.

Starting a new block
====================

A new block on ASAP7 takes ``flow/common`` and the checks in ``scripts/`` as
they are, and ``flow/tech`` with the three choices named below, and writes
its own block files. The scripts of
``flow/common`` find their objects by query and make these assumptions of the
block:

- the clock port and the clock are named ``clk``, and every macro has a pin
  ``clk`` on the clock port's net
- every register is a ``DFFHQNx*`` or ``DFFLQNx*`` cell with a scan twin, and
  clock gates are kept from synthesis inside a wrapper
- the scan ports are ``scan_en``, ``scan_in[i]`` and ``scan_out[i]``, with
  each scan output tied low in the RTL until the chains are stitched
- the constraints read the Tcl variable ``clock_tree_built``, which the tree
  stage sets to 1 before it reads them again, and leave ``scan_en`` free when
  ``FLOW_SCAN_EN_FREE`` is set
- ``BUFFER_PORTS_ARGS`` names a buffer with ``-buffer_cell``, which also
  drives each scan output

``flow/tech`` holds three choices of the block. The flavours are
``TECH_FLAVOURS`` in ``flow/tech/tech.mk``, main flavour first, and must
agree with ``ASAP7_USE_VT`` in ``flow/config.mk``. The macro masters are the
list ``macros`` in ``flow/tech/generate.tcl``, and a block with other macros
changes it and runs ``make tech-update``. ``flow/tech/block_rc.tcl`` holds
this block's fitted wire values. A new block on the same kit starts from
them and refits them to its own first routed runs, as in section *Refitting
the values*. The factors of ``flow/tech/forecast_factors.txt`` repeated
within 0.3% on two layouts of this block, which points to the two
extractors rather than to a layout. A new block starts from them and
measures them again with ``make forecast-calibrate`` on its own first routed
runs.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - File
     - What the block sets
   * - ``flow/config.mk``
     - ``DESIGN_NAME`` and ``DESIGN_NICKNAME``, the macro Liberty files in
       ``ADDITIONAL_LIBS``, the macro halos (``MACRO_ROWS_HALO_X``,
       ``MACRO_ROWS_HALO_Y``, ``MACRO_PLACE_HALO``), the signal layers
       (``MIN_ROUTING_LAYER``, ``MAX_ROUTING_LAYER``), ``PLACE_DENSITY``,
       ``BUFFER_PORTS_ARGS``, ``HOLD_SLACK_MARGIN``, ``SLEW_MARGIN`` and
       ``MAX_WIRE_LENGTH``. ``HOLD_CELLS`` names the hold cell list of the
       set-up, which the hooks free for hold repair. The hook paths stay.
   * - ``constraints/``
     - The slew limit (``set_max_transition``), derived for the block's
       period and correlation as in section *Drive and slew*, with the
       figures that ``make slew-plan`` prints.
   * - ``flow/outline.tcl``
     - The core's width and height, the core-to-die margin, and the starting
       utilization with its tolerance. The outline is derived as below.
   * - ``flow/macro_place.tcl``
     - The macro columns (name, orientation, instance paths from the north
       edge down), the macro masters, the channel and merge widths, the gaps
       inside and between columns, the column step (0.432 um, eight sites or
       nine M5 tracks) and the blockages.
   * - ``flow/floorplan.tcl``, ``flow/global_place.tcl``
     - Which scripts run after the floorplan and after global placement.
       Keep ``common/scan_replace.tcl``, ``common/scan_stitch.tcl`` and the
       placement checks.
   * - ``flow/pins.tcl``
     - The pin groups, each an edge, a span and its port patterns, the pin
       layers of each edge, and the scan pairs.
   * - ``flow/pdn.tcl``
     - The M9 strap width, pitch and offset, the M8 strap pitch and offset,
       the narrower M9 straps over the macros, and the macro masters of the
       macro grid. The pitches are chosen by the
       block's static drop against its limit.
   * - ``flow/cts_finish.tcl``
     - The aim of each macro group ahead of the mean register arrival
       (``macro_aim``), and the tree stage's repair margin.
   * - ``flow/place_checks.tcl``
     - The macros' pin layer (M4 here) and the allowed orientations.
   * - ``flow/picture_groups.tcl``
     - Units, macro labels and pin groups of the pictures.
   * - ``scripts/check_targets.tcl``
     - The block's floorplan and scan targets: macro count, starting
       utilization, aspect, signal layers and channel width.
   * - Layout and synthesis make includes (tools README)
     - The top module's name, and the design name in the paths of the
       netlist and of the flow's results.

The outline follows from the synthesized area, macros counted by their LEF
footprints, which are larger than their Liberty areas. The floorplan prints
that area on its ``outline:`` line, also when it stops. At the starting
utilization the core area is the synthesized area over the utilization. The
height is the square root of the core area over the aspect, rounded to a
whole number of 2.16 um steps (eight 0.27 um rows, or 45 M4 tracks), and the
width is the core area over that height, rounded to a whole number of
0.432 um steps, so that macros flush with the core's edges keep their M4 pins
on tracks. For this block 25,973.2 um2 at 50% and 1.5 to 1 give a height of
186.09 um, rounded to 185.760 um, and a width of 279.64 um, rounded to
279.504 um, which reproduces the frozen outline of *uop_cache
specification*, section *Floorplan*.

A new block then runs ``make tech``, ``make synth`` and ``make floorplan``
until the floorplan passes its own checks, and ``make ci`` holds the placed
design to the floorplan and scan targets.

Runs behind this manual
=======================

The figures of sections *Wire RC before routing* and *Stage margins* come
from the layout runs and sign-off runs named with them, as recorded in
*Stage margins and fitted wire values*, *Predictor paths into the macro
addresses and the grid's drop*, *First whole sign-off run* and *Second whole
sign-off run*. For this manual the capacitance and resistance comparison of
b22 was run again on b22's kept extraction, with the same result, the count
of endpoints that lost slack from global routing to extraction was taken from
the endpoint lists of b22's slack correlation, and the barred cells were
counted in b22's saved DEF files of the floorplan, of each placement step
and of the final layout.

The steps of section *Running the flow* were run from a clean clone of commit
7854c0c, the first version of this manual, with an empty ``build/`` and on
two threads: ``make tech``, ``make synth`` (50,759 cells, 416 of them SLVT)
and ``make floorplan``, which gave the lines quoted there. In the same clone a
committed list with one cell added failed ``make tech`` until ``make
tech-update`` had copied it back, a core width of 300.024 um stopped the
floorplan at 46.60% starting utilization after printing the area, and ``make
rc-calibrate`` on the kept extraction of runs b20 and b21 wrote
``block_rc.tcl`` again byte for byte. The set-up also stopped with no word of
the missing variable when ``FLOW_HOME`` was unset, and passed against stale
lists after a change of ``TECH_FLAVOURS``, which the set-up's make rules now
prevent. Placement and the later stages, the layout checks and sign-off were
not run for this manual.

The figures of sections *Drive and slew* and *Price of the hold margin* come
from layout runs b39 and b47, counted with ``make repair-cells`` and
``make slew-plan`` and read from the runs' extracted layouts (record *Drive
and slew plan*). The routed ECO and the cut resistances of the reference
extraction come from the two clean-checkout attempts of run signoff-05 on
layouts b50 and b52 (record *Sign-off run on layout b52*).
