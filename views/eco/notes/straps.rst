.. list-table::
   :header-rows: 1

   * - Net
     - Layer
     - Direction
     - Straps
     - Shapes
     - Width (um)
     - Pitch (um)
     - First centre, or every centre (um)
     - Reach (um)
   * - ``VDD``
     - M8
     - horizontal
     - 8
     - 26
     - 0.136
     - 22.140
     - 17.685
     - 2.160 to 281.664
   * - ``VDD``
     - M9
     - vertical
     - 26
     - 26
     - 1.600
     - 10.800
     - 10.260
     - 2.151 to 187.929
   * - ``VDD``
     - M9
     - vertical
     - 9
     - 9
     - 0.700
     - uneven
     - 12.960, 23.760, 77.760, 88.560, 110.160, 120.960, 174.960, 185.760, 239.760
     - 2.160 to 187.920
   * - ``VSS``
     - M8
     - horizontal
     - 9
     - 29
     - 0.136
     - 22.140
     - 6.615
     - 2.160 to 281.664
   * - ``VSS``
     - M9
     - vertical
     - 26
     - 26
     - 1.600
     - 10.800
     - 4.860
     - 2.120 to 187.960
   * - ``VSS``
     - M9
     - vertical
     - 13
     - 13
     - 0.700
     - uneven
     - 7.560, 18.360, 29.160, 72.360, 83.160, 93.960, 104.760, 115.560, 126.360, 169.560, 180.360, 191.160, 234.360
     - 2.160 to 187.920
