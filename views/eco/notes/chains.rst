.. list-table::
   :header-rows: 1

   * - Chain
     - Scan in (edge, layer, um)
     - Scan out (edge, layer, um)
     - Flip-flops
     - Data at scan_out
   * - 0
     - south M5 10.908
     - south M7 10.896
     - 542
     - true
   * - 1
     - south M5 28.380
     - south M7 28.304
     - 542
     - true
   * - 2
     - south M5 45.852
     - south M7 45.840
     - 543
     - inverted
   * - 3
     - south M5 63.324
     - south M7 63.248
     - 543
     - inverted
   * - 4
     - south M5 80.796
     - south M7 80.784
     - 543
     - inverted
   * - 5
     - south M5 98.268
     - south M7 98.192
     - 543
     - inverted
   * - 6
     - south M5 115.740
     - south M7 115.728
     - 543
     - inverted
   * - 7
     - south M5 133.212
     - south M7 133.136
     - 543
     - inverted
   * - 8
     - south M5 150.684
     - south M7 150.672
     - 543
     - inverted
   * - 9
     - south M5 168.156
     - south M7 168.080
     - 542
     - true
   * - 10
     - south M5 185.628
     - south M7 185.616
     - 542
     - true
   * - 11
     - south M5 203.100
     - south M7 203.024
     - 542
     - true
   * - 12
     - south M5 220.476
     - south M7 220.560
     - 542
     - true
   * - 13
     - south M5 237.948
     - south M7 238.096
     - 542
     - true
   * - 14
     - south M5 255.420
     - south M7 255.504
     - 542
     - true
   * - 15
     - south M5 272.892
     - south M7 272.912
     - 542
     - true
