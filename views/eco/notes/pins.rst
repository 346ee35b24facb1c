.. list-table::
   :header-rows: 1
   :widths: 16 24 6 6 8 10 10 10

   * - Interface
     - Port
     - Dir
     - Bits
     - Edge
     - Layers
     - From (um)
     - To (um)
   * - Predictor
     - ``pred_addr[47:0]``
     - in
     - 48
     - north
     - M5, M7
     - 35.580
     - 53.776
   * - Predictor
     - ``pred_exit[4:0]``
     - in
     - 5
     - north
     - M5, M7
     - 54.204
     - 55.740
   * - Predictor
     - ``pred_flush``
     - in
     - 1
     - north
     - M7
     - 56.208
     - 56.208
   * - Predictor
     - ``pred_ftq[5:0]``
     - in
     - 6
     - north
     - M5, M7
     - 56.508
     - 58.512
   * - Predictor
     - ``pred_ready``
     - out
     - 1
     - north
     - M5
     - 58.908
     - 58.908
   * - Predictor
     - ``pred_resp_ftq[5:0]``
     - out
     - 6
     - north
     - M5, M7
     - 59.280
     - 61.212
   * - Predictor
     - ``pred_resp_hit``
     - out
     - 1
     - north
     - M7
     - 61.584
     - 61.584
   * - Predictor
     - ``pred_resp_offset[5:0]``
     - out
     - 6
     - north
     - M5, M7
     - 61.980
     - 63.888
   * - Predictor
     - ``pred_resp_valid``
     - out
     - 1
     - north
     - M5
     - 64.284
     - 64.284
   * - Predictor
     - ``pred_restart``
     - in
     - 1
     - north
     - M7
     - 64.656
     - 64.656
   * - Predictor
     - ``pred_seq``
     - in
     - 1
     - north
     - M5
     - 65.052
     - 65.052
   * - Predictor
     - ``pred_valid``
     - in
     - 1
     - north
     - M7
     - 65.424
     - 65.424
   * - Rename
     - ``ren_ftq[35:0]``
     - out
     - 36
     - east
     - M4
     - 2.364
     - 15.036
   * - Rename
     - ``ren_imm[191:0]``
     - out
     - 192
     - east
     - M4
     - 15.420
     - 84.828
   * - Rename
     - ``ren_imm_high[5:0]``
     - out
     - 6
     - east
     - M4
     - 85.212
     - 87.036
   * - Rename
     - ``ren_offset[29:0]``
     - out
     - 30
     - east
     - M4
     - 87.420
     - 97.980
   * - Rename
     - ``ren_ready``
     - in
     - 1
     - east
     - M4
     - 98.268
     - 98.268
   * - Rename
     - ``ren_uop[239:0]``
     - out
     - 240
     - east
     - M4
     - 98.652
     - 185.532
   * - Rename
     - ``ren_valid[5:0]``
     - out
     - 6
     - east
     - M4
     - 185.916
     - 187.740
   * - Decoder fill
     - ``fill_addr[47:5]``
     - in
     - 43
     - west
     - M4
     - 2.364
     - 16.476
   * - Decoder fill
     - ``fill_branch[5:0]``
     - in
     - 6
     - west
     - M4
     - 16.764
     - 18.492
   * - Decoder fill
     - ``fill_count[2:0]``
     - in
     - 3
     - west
     - M4
     - 18.780
     - 19.452
   * - Decoder fill
     - ``fill_end[5:0]``
     - in
     - 6
     - west
     - M4
     - 19.836
     - 21.468
   * - Decoder fill
     - ``fill_entry[4:0]``
     - in
     - 5
     - west
     - M4
     - 21.852
     - 23.196
   * - Decoder fill
     - ``fill_first[5:0]``
     - in
     - 6
     - west
     - M4
     - 23.484
     - 25.212
   * - Decoder fill
     - ``fill_imm64[5:0]``
     - in
     - 6
     - west
     - M4
     - 25.596
     - 27.228
   * - Decoder fill
     - ``fill_imm[191:0]``
     - in
     - 192
     - west
     - M4, M6
     - 27.612
     - 91.792
   * - Decoder fill
     - ``fill_last``
     - in
     - 1
     - west
     - M6
     - 92.176
     - 92.176
   * - Decoder fill
     - ``fill_microcoded[5:0]``
     - in
     - 6
     - west
     - M6
     - 92.560
     - 94.224
   * - Decoder fill
     - ``fill_offset[29:0]``
     - in
     - 30
     - west
     - M6
     - 94.480
     - 104.336
   * - Decoder fill
     - ``fill_ready``
     - out
     - 1
     - west
     - M6
     - 104.592
     - 104.592
   * - Decoder fill
     - ``fill_uncond[5:0]``
     - in
     - 6
     - west
     - M6
     - 104.976
     - 106.640
   * - Decoder fill
     - ``fill_uop[239:0]``
     - in
     - 240
     - west
     - M6
     - 107.024
     - 187.408
   * - Decoder fill
     - ``fill_valid``
     - in
     - 1
     - west
     - M6
     - 187.792
     - 187.792
   * - Invalidation
     - ``inv_addr[47:5]``
     - in
     - 43
     - south
     - M5, M7
     - 2.844
     - 62.172
   * - Invalidation
     - ``inv_all``
     - in
     - 1
     - south
     - M7
     - 63.504
     - 63.504
   * - Invalidation
     - ``inv_valid``
     - in
     - 1
     - south
     - M5
     - 64.956
     - 64.956
   * - AXI4-Lite
     - ``axi_araddr[11:0]``
     - in
     - 12
     - south
     - M5, M7
     - 197.244
     - 202.000
   * - AXI4-Lite
     - ``axi_aresetn``
     - in
     - 1
     - south
     - M5
     - 202.428
     - 202.428
   * - AXI4-Lite
     - ``axi_arready``
     - out
     - 1
     - south
     - M7
     - 202.896
     - 202.896
   * - AXI4-Lite
     - ``axi_arvalid``
     - in
     - 1
     - south
     - M5
     - 203.388
     - 203.388
   * - AXI4-Lite
     - ``axi_awaddr[11:0]``
     - in
     - 12
     - south
     - M5, M7
     - 203.792
     - 208.572
   * - AXI4-Lite
     - ``axi_awready``
     - out
     - 1
     - south
     - M7
     - 209.040
     - 209.040
   * - AXI4-Lite
     - ``axi_awvalid``
     - in
     - 1
     - south
     - M5
     - 209.532
     - 209.532
   * - AXI4-Lite
     - ``axi_bready``
     - in
     - 1
     - south
     - M7
     - 209.936
     - 209.936
   * - AXI4-Lite
     - ``axi_bresp[1:0]``
     - out
     - 2
     - south
     - M5, M7
     - 210.396
     - 210.832
   * - AXI4-Lite
     - ``axi_bvalid``
     - out
     - 1
     - south
     - M5
     - 211.260
     - 211.260
   * - AXI4-Lite
     - ``axi_rdata[31:0]``
     - out
     - 32
     - south
     - M5, M7
     - 211.728
     - 225.276
   * - AXI4-Lite
     - ``axi_rready``
     - in
     - 1
     - south
     - M7
     - 225.680
     - 225.680
   * - AXI4-Lite
     - ``axi_rresp[1:0]``
     - out
     - 2
     - south
     - M5, M7
     - 226.140
     - 226.576
   * - AXI4-Lite
     - ``axi_rvalid``
     - out
     - 1
     - south
     - M5
     - 227.004
     - 227.004
   * - AXI4-Lite
     - ``axi_wdata[31:0]``
     - in
     - 32
     - south
     - M5, M7
     - 227.472
     - 241.116
   * - AXI4-Lite
     - ``axi_wready``
     - out
     - 1
     - south
     - M7
     - 241.552
     - 241.552
   * - AXI4-Lite
     - ``axi_wstrb[3:0]``
     - in
     - 4
     - south
     - M5, M7
     - 241.980
     - 243.344
   * - AXI4-Lite
     - ``axi_wvalid``
     - in
     - 1
     - south
     - M5
     - 243.708
     - 243.708
   * - Clock and reset
     - ``clk``
     - in
     - 1
     - south
     - M5
     - 141.180
     - 141.180
   * - Clock and reset
     - ``rst_n``
     - in
     - 1
     - south
     - M7
     - 141.712
     - 141.712
   * - Clock and reset
     - ``ctl_clk_en``
     - in
     - 1
     - south
     - M5
     - 142.140
     - 142.140
   * - Scan
     - ``scan_out[15:0]``
     - out
     - 16
     - south
     - M7
     - 10.896
     - 272.912
   * - Scan
     - ``scan_in[15:0]``
     - in
     - 16
     - south
     - M5
     - 10.908
     - 272.892
   * - Scan
     - ``scan_en``
     - in
     - 1
     - south
     - M7
     - 142.608
     - 142.608
