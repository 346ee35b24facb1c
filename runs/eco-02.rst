Invalidation ECO, patch and layout
==================================

The invalidation ECO of release 1.3 is a functional patch of the routed database of release 1.2 (layout
b52, as run signoff-05 rebuilt it), taken from the netlist that synthesis makes of the ECO's RTL (``make
eco-synth``: 51,984 cells, 8,679 registers, from the release's script and settings) by ``make eco-patch``
(*uop_cache layout flow*, section *Functional patch*), and laid out by ``make eco-layout``. Every figure
below comes from the patch reports in ``build/eco/patch``, from the equivalence reports, and from the
lines that each layout step wrote to ``build/eco/layout``, on eight to twelve threads.

Patch
-----

Both netlists are simulated on the same patterns, and the endpoints whose values differ are changed. The
first patches reused any routed net that agreed with the synthesized net on every pattern. The patched
netlist then agreed with the synthesized one on all 16,384 patterns, but the equivalence check, with the
registers paired by name, found one register input that differs::

   diagnosis: points that differ, with registers paired by name or behaviour (1): u_lookup/data_ce_q[1]$_SDFF_PP0_:data
   diagnosis: suspect: remap34024 (AO32x1_ASAP7_75t_SL) net _049395_, should be the golden's _053177_

A substitution point had given ``remap34024`` a routed net that agreed on the patterns and not on a rare
state. Copying whole cones with no reuse at all was proved equal, but added 8,519 cells. Reusing only nets
of the same structure (the same registers, inputs and macro pins through cells of the same function) added
7,227, since the two syntheses share little structure. The patch that stands has the SAT solver (z3) prove
every reused net and every substitution point before it is taken.

.. list-table:: Patches of the released routed netlist (83,679 instances)
   :header-rows: 1

   * - Patch
     - Changed endpoints
     - Cells added
     - Cells removed
     - Register by register against the synthesized netlist
   * - reuse on the patterns
     - 449
     - 561 and 64 registers
     - 226
     - not equal (``u_lookup/data_ce_q[1]``)
   * - whole cones, no reuse
     - 449
     - 8,519 and 64 registers
     - 2,646
     - equal
   * - reuse of equal structure
     - 449
     - 7,227 and 64 registers
     - 3,614
     - not run
   * - reuse and points proved by the solver
     - 449
     - 565 and 64 registers
     - 227
     - equal
   * - the same, with 29 cones from synthesis (below)
     - 449
     - 838 and 64 registers
     - 320
     - equal
   * - the same, an input's copy taken nearest its port (the committed script)
     - 449
     - 838 and 64 registers
     - 322
     - equal

The cleared bit of a beat's set is read through a 64-way select of the new register by
``fill_addr[10:5]``, behind the west edge's 500 ps input delay. The first substitution point takes that bit
into released logic that was built for the stale-beat register, an early signal, so the late bit runs
through the whole of it.

Layout
------

.. list-table:: Mode func on the estimate after global routing (SS setup, FF hold)
   :header-rows: 1

   * - Run
     - Repair
     - Cells added, removed, resized, moved
     - Setup WNS (ps)
     - Hold WNS (ps)
   * - eco-02a, 565-cell patch
     - released cells open on failing paths
     - 1,549, 273, 458, 151
     - +4.5
     - +27.0
   * - eco-02b, 565-cell patch
     - released cells held
     - 1,531, 227, 0, 0
     - -137.1
     - +27.0
   * - eco-02c, 565-cell patch
     - held, SLVT twins in place on failing paths
     - 1,590, 227, 51, 0
     - -116.2
     - +23.2
   * - eco-02d, 838-cell patch (320 removed)
     - held, SLVT twins in place
     - 2,019, 320, 27, 0
     - -78.9
     - +23.3
   * - eco-02e, the committed script's patch (322 removed)
     - held, SLVT twins in place
     - 2,019, 322, 37, 0
     - -31.8
     - +23.2

In eco-02a the repair sized and moved released cells and removed 46 more, which the ECO's frozen placement
does not allow, and its router was stopped with about 100 violations left after 40 iterations. From
eco-02b on, released cells stay as they are but for an SLVT twin of the same outline in place. The 27
endpoints that missed setup in eco-02c, with the two tag enables that kept less than the 30 ps margin, take
their cones from the synthesized netlist (``eco/timing_endpoints.txt``), which synthesis built for the late
bit. The worst path of eco-02d still runs from ``fill_addr[5]`` through the released input buffers (about
150 ps to their last load) into the select::

   fill_addr[5] (in) -> input230 (BUFx2) -> rebuffer1463 -> rebuffer35825 -> ... -> eco_cell_647 (OA331x2)
   -> ... -> eco_cell_1139 (AO331x2) -> ... -> u_fill/fill_ready$_SDFF_PP0_/D      slack -78.94

Routing of eco-02d
------------------

Incremental global routing of the 2,867 changed nets started from 1,281 tracks of overflow, and the
detailed router took 38 rounds (944 s on twelve threads) to come down to 83 violations, which two more
passes on their nets cleared::

   route: 2867 nets routed again, 0 router violations after 2 more passes, 0 nets over antenna rules

The release's slew and load step on OpenRCX then found 22 pins over the limit less 5%, changed 38 cells
and routed 56 nets again, and its router held one M6 spacing violation through more than 200 rounds, so
the run was stopped before fill, finish and GDS. On the routed database with OpenRCX parasitics, before
that step, mode func reads::

   routed: func setup WNS -118.8 ps TNS -1470.6 ps (slow), hold WNS -2.2 ps TNS -2.2 ps (fast), 18 slew or load violations (slow)

The worst endpoints are the fill unit's carry offset, ``read_pending``, ``beat_valid`` and ``fill_ready``,
all behind the cleared-bit select. The layout adds 2,019 cells (838 from the patch, 64 registers, 714
repair buffers, 30 hold cells and the rest cloned or sized new logic) where the ECO's own goal allows
1,200.

Input copies near the port
--------------------------

In eco-02d the select read ``fill_addr`` through three released buffers and a released decode gate. The
committed patch script takes, among routed nets that are proved equal, the copy of an input with the
fewest buffers from its port, and removes two more released cells. Run eco-02e, edit and repair only on
that patch, ends at -31.8 ps on the estimate after repair, with the same endpoints worst::

   repair: func setup WNS -31.8 ps TNS -251.0 ps (slow), hold WNS 23.2 ps TNS 0.0 ps (fast), 6 slew or load violations (slow)

Its worst path still takes 49 ps of skew: the input delay counts from the mean clock arrival (307 ps on
this path) and ``u_fill/fill_ready`` is clocked at 258 ps.

eco-02e was then routed and finished. The router left no violation in its first call; the release's slew
and load step found 27 pins over the limit less 5%, changed 32 cells and routed 67 nets again with no
violation left; the flow's own finish wrote the DEF, GDS and netlist to ``build/eco/final``. On OpenRCX::

   route: func setup WNS -92.3 ps TNS -1180.4 ps (slow), hold WNS 21.4 ps TNS 0.0 ps (fast), 5 slew or load violations (slow)
   fill: 2031 cells added (1221 other cells, 64 flip-flops, 720 buffers, 26 hold cells), 322 removed, 44 resized, 10 moved against the release
   scan-chains: PASS, the netlist's chains match the record
   scan-shift: PASS, all 16 chains returned 256 pattern bits after exactly their length

Sign-off's frozen check (``signoff run signoff/uop_cache_eco.toml --only frozen``) passed five of its six
items and failed placement on exactly those 10 cells, released cells that the release's slew and load
step resized and its legalisation shifted by 0.05 to 0.27 um; the 322 removals of the patch were
accepted by the table::

   FAIL  frozen       5 of 6 items passed, 217 s
           fail placement: 10 changes: _055195_ (was 58.428 119.34 R0, is 58.158 119.34 R0), ...
           note: placement: frozen.except allows 322 changes

That step locks only the cells that kept their master; the ECO's own repair holds resized released cells
in place, and the step after routing must do the same.

Not done
--------

For eco-02d, fill, finish and GDS were not run. For eco-02e, the hand-off views, the ECO's sign-off run
but its frozen check, and its own checks but the scan shift were not run. Two causes are left to work on: the select's fill address is read behind released
input buffers and decode gates, about 110 ps after the pin, where the patch could read the pins and build
its own decode; and the placement puts new cells up to 44 um from their logic, since the fill unit's rows
are full, so that the repair adds long-wire buffers and global routing starts over its capacity.
