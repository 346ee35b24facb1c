Trial placements of the full netlist
====================================

The first two runs took the whole block, all twelve macros and every unit at full size, from
synthesis through global placement, detailed placement and the flow's post-placement timing repair,
at the required 800 MHz from the first run. Both netlists were synthesized from the working tree
while the fill unit was not yet committed, so they are trials and not release figures.

Before repair, the worst paths began at ``pred_valid`` and ended in the slot choice of the lookup
unit: the macro chip enables and addresses, the slot owner flags and ``pred_ready``.

::

   pred_valid -> u_lookup/data_ce_q     -433 ps   (place-02, detailed placement)
   pred_valid -> u_lookup/tag_addr_q    -426 ps
   pred_valid -> u_queue/credits        -208 ps
   u_tag0/u_macro/rd_out[186] -> u_read/s2_fields   -150 ps
   pred_flush -> u_queue/count          -101 ps

``pred_valid`` arrives 810 ps into the 1,250 ps period, so any logic between it and a macro pin
beyond the one slot multiplexer cannot fit. The lookup unit was changed to take credits for every
lookup slot, so that ``pred_valid`` no longer chooses the slot owner (commit 378179c). The repair
left only the ``pred_valid`` paths, at -21.6 ps on place-02.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS after detailed placement (ps)
     - WNS after repair (ps)
     - TNS after repair (ps)
     - Failing endpoints
   * - place-01
     - -224.1
     - -53.5
     - -1,116
     - not recorded
   * - place-02
     - -433.2
     - -21.6
     - -345.1
     - 26

The scan shift mode met 10 ns with more than 5.9 ns of slack in both runs. The early sign-off run
on the placed DEF of place-02 passed its lock, sdc, constrained, exceptions and tap checks
(SIGNOFF PARTIAL). Clock tree, routing, hold and IR were not run.
