.. Written by scripts/integration_figures.tcl (make integration-figures) from 6_final.odb, the hand-off SPEF of each corner and scan_chains.txt; do not edit.

.. list-table::
   :header-rows: 1
   :widths: 22 14 12 12 12 12 12 12

   * - Clock
     - Registers
     - Slow min
     - Slow mean
     - Slow max
     - Fast min
     - Fast mean
     - Fast max
   * - ``clk_core``
     - 8245
     - 244
     - 303
     - 380
     - 155
     - 192
     - 254
   * - ``p0_byte_clk``
     - 840
     - 168
     - 181
     - 185
     - 100
     - 109
     - 117
   * - ``p1_byte_clk``
     - 840
     - 183
     - 196
     - 201
     - 109
     - 117
     - 122
   * - ``p2_byte_clk``
     - 840
     - 171
     - 190
     - 203
     - 101
     - 117
     - 128
   * - ``p3_byte_clk``
     - 840
     - 170
     - 189
     - 199
     - 102
     - 115
     - 125
   * - ``p4_byte_clk``
     - 840
     - 168
     - 186
     - 196
     - 99
     - 112
     - 121
   * - ``p5_byte_clk``
     - 840
     - 182
     - 205
     - 220
     - 108
     - 124
     - 135
   * - ``p6_byte_clk``
     - 840
     - 180
     - 194
     - 203
     - 106
     - 116
     - 123
   * - ``p7_byte_clk``
     - 840
     - 175
     - 189
     - 195
     - 103
     - 113
     - 121
   * - ``reg_clk``
     - 808
     - 215
     - 237
     - 336
     - 134
     - 151
     - 244
