.. list-table::
   :header-rows: 1
   :widths: 20 20 8 22 30

   * - Check
     - Paths
     - Ports
     - Range
     - Largest
   * - Setup, SS
     - port to register
     - 670
     - -10.15 to +4.39
     - -10.15 (``axi_araddr[10]``)
   * - Setup, SS
     - register to port
     - 581
     - -1.52 to +0.20
     - -1.52 (``ren_uop[67]``)
   * - Hold, FF
     - port to register
     - 670
     - -4.94 to +0.84
     - -4.94 (``fill_last``)
   * - Hold, FF
     - register to port
     - 581
     - -7.42 to +0.09
     - -7.42 (``ren_imm[135]``)
