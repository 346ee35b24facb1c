.. list-table::
   :header-rows: 1
   :widths: 32 8 8 8 8 8 8 10

   * - Sinks
     - Corner
     - Count
     - Mean
     - Lowest
     - Highest
     - Skew
     - Off mean
   * - Flip-flops on ``clk``
     - SS
     - 8,573
     - 282.1
     - 263.1
     - 325.6
     - 62.4
     - -
   * - Flip-flops on ``clk``
     - FF
     - 8,573
     - 168.3
     - 153.4
     - 194.6
     - 41.2
     - -
   * - Flip-flops on ``ctl_clk``
     - SS
     - 106
     - 277.8
     - 277.1
     - 278.6
     - 1.5
     - -
   * - Flip-flops on ``ctl_clk``
     - FF
     - 106
     - 168.6
     - 167.8
     - 169.5
     - 1.7
     - -
   * - Predictor port registers
     - SS
     - 377
     - 289.8
     - 223.1
     - 325.6
     - 102.5
     - 59.1
   * - Predictor port registers
     - FF
     - 377
     - 172.3
     - 133.1
     - 194.6
     - 61.5
     - 35.2
   * - Fill port registers
     - SS
     - 614
     - 288.0
     - 272.1
     - 316.1
     - 44.0
     - 33.9
   * - Fill port registers
     - FF
     - 614
     - 170.7
     - 162.4
     - 194.6
     - 32.2
     - 26.4
   * - Rename port registers
     - SS
     - 1,411
     - 278.4
     - 268.3
     - 325.6
     - 57.3
     - 43.4
   * - Rename port registers
     - FF
     - 1,411
     - 165.8
     - 157.4
     - 194.0
     - 36.6
     - 25.8
   * - Invalidation port registers
     - SS
     - 105
     - 298.1
     - 272.3
     - 325.6
     - 53.3
     - 43.4
   * - Invalidation port registers
     - FF
     - 105
     - 178.0
     - 162.6
     - 194.0
     - 31.4
     - 25.8
   * - Control port registers
     - SS
     - 106
     - 277.8
     - 277.1
     - 278.6
     - 1.5
     - 0.8
   * - Control port registers
     - FF
     - 106
     - 168.6
     - 167.8
     - 169.5
     - 1.7
     - 0.9
   * - Reset port registers
     - SS
     - 1,484
     - 293.4
     - 272.0
     - 325.6
     - 53.6
     - 43.4
   * - Reset port registers
     - FF
     - 1,484
     - 176.1
     - 162.3
     - 194.6
     - 32.3
     - 26.4
   * - Macros
     - SS
     - 12
     - 245.4
     - 223.1
     - 267.2
     - 44.1
     - 59.1
   * - Macros
     - FF
     - 12
     - 147.4
     - 133.1
     - 162.1
     - 29.0
     - 35.2
