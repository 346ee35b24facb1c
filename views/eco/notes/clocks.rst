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
     - 281.9
     - 263.6
     - 339.6
     - 76.0
     - -
   * - Flip-flops on ``clk``
     - FF
     - 8,573
     - 167.9
     - 153.6
     - 204.4
     - 50.8
     - -
   * - Flip-flops on ``ctl_clk``
     - SS
     - 106
     - 278.3
     - 277.6
     - 279.1
     - 1.5
     - -
   * - Flip-flops on ``ctl_clk``
     - FF
     - 106
     - 168.8
     - 168.0
     - 169.7
     - 1.7
     - -
   * - Predictor port registers
     - SS
     - 377
     - 289.8
     - 225.0
     - 339.6
     - 114.6
     - 57.8
   * - Predictor port registers
     - FF
     - 377
     - 172.4
     - 133.3
     - 204.4
     - 71.1
     - 36.5
   * - Fill port registers
     - SS
     - 614
     - 289.5
     - 270.6
     - 317.0
     - 46.4
     - 35.1
   * - Fill port registers
     - FF
     - 614
     - 171.9
     - 162.0
     - 196.7
     - 34.7
     - 28.8
   * - Rename port registers
     - SS
     - 1,410
     - 278.7
     - 268.8
     - 305.3
     - 36.5
     - 23.4
   * - Rename port registers
     - FF
     - 1,410
     - 165.9
     - 157.6
     - 182.5
     - 24.9
     - 14.5
   * - Invalidation port registers
     - SS
     - 105
     - 296.8
     - 270.9
     - 339.6
     - 68.7
     - 57.8
   * - Invalidation port registers
     - FF
     - 105
     - 177.0
     - 162.4
     - 204.4
     - 42.0
     - 36.5
   * - Control port registers
     - SS
     - 106
     - 278.3
     - 277.6
     - 279.1
     - 1.5
     - 0.8
   * - Control port registers
     - FF
     - 106
     - 168.8
     - 168.0
     - 169.7
     - 1.7
     - 0.9
   * - Reset port registers
     - SS
     - 1,484
     - 288.1
     - 270.4
     - 339.6
     - 69.2
     - 57.8
   * - Reset port registers
     - FF
     - 1,484
     - 171.4
     - 161.8
     - 204.4
     - 42.6
     - 36.5
   * - Macros
     - SS
     - 12
     - 245.5
     - 225.0
     - 268.8
     - 43.8
     - 56.9
   * - Macros
     - FF
     - 12
     - 147.4
     - 133.3
     - 163.5
     - 30.2
     - 34.7
