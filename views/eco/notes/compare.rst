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
     - -10.15 to +4.40
     - -10.15 (``axi_araddr[10]``)
   * - Setup, SS
     - register to port
     - 581
     - -1.53 to +0.19
     - -1.53 (``ren_uop[67]``)
   * - Hold, FF
     - port to register
     - 670
     - -5.36 to +0.84
     - -5.36 (``fill_entry[4]``)
   * - Hold, FF
     - register to port
     - 581
     - -7.42 to +0.09
     - -7.42 (``ren_imm[135]``)
