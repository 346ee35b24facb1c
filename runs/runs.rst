Runs
====

One row per run of the layout flow that decided something. Timing is at the slow corner (SS,
0.63 V, 100 C) in the functional mode, with 5% OCV, 40 ps setup uncertainty and the 10% derate on
the typical-only macro views, so every slack here is an estimate. Hold is at the fast corner once
the clock tree exists. Area is the placed standard-cell area reported by the flow.

.. list-table::
   :header-rows: 1

   * - Run
     - Netlist
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - place-01
     - working tree at 22:43, 47,221 cells, depth 32
     - placement repair
     - -53.5
     - -1,116
     - not run
     - not run
     - not run
     - not recorded
     - :doc:`place-01`
   * - place-02
     - working tree at 23:01, 45,514 cells, depth 32
     - placement repair
     - -21.6
     - -345.1
     - not run
     - not run
     - not run
     - 26,314 (design area, cells and macros)
     - :doc:`place-01`
