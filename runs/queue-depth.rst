Queue depth from the first synthesis
====================================

The queue depth is the one parameter that moves the size of the block. It was chosen after the first
synthesis of the complete RTL (commit b9abbe5, the first with every unit), by synthesizing the whole
block at several depths with the project's synthesis script and counting the cells of the netlist,
buffers and ties included, macros excluded.

.. list-table::
   :header-rows: 1

   * - QUEUE_DEPTH
     - Cells
     - Flip-flops
   * - 28
     - 45,100
     - 6,955
   * - 30
     - 45,767
     - 7,139
   * - 34
     - 49,057
     - 7,507
   * - 35
     - 49,311
     - 7,599
   * - 36
     - 49,018
     - 7,691
   * - 37
     - 50,698
     - 7,783

Depth 35 came nearest the size estimate of 50,000 instances (689 cells under it) and is above the least
depth of 24 that the four-cycle credit loop needs for six micro-ops a cycle. The count does not grow
evenly with the depth because synthesis restructures the read crossbar differently at each depth (depth
36 came out smaller than 35), so differences of a few hundred cells between neighbouring depths are
noise. The depth is the default of the top's parameter and of the Makefile.
