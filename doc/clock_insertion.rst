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
     - 246
     - 310
     - 373
     - 156
     - 196
     - 246
   * - ``p0_byte_clk``
     - 840
     - 167
     - 181
     - 185
     - 100
     - 109
     - 117
   * - ``p1_byte_clk``
     - 840
     - 181
     - 194
     - 200
     - 108
     - 117
     - 123
   * - ``p2_byte_clk``
     - 840
     - 171
     - 191
     - 204
     - 101
     - 117
     - 129
   * - ``p3_byte_clk``
     - 840
     - 169
     - 187
     - 197
     - 101
     - 114
     - 124
   * - ``p4_byte_clk``
     - 840
     - 169
     - 185
     - 195
     - 100
     - 112
     - 120
   * - ``p5_byte_clk``
     - 840
     - 179
     - 203
     - 218
     - 105
     - 123
     - 133
   * - ``p6_byte_clk``
     - 840
     - 180
     - 194
     - 203
     - 106
     - 117
     - 123
   * - ``p7_byte_clk``
     - 840
     - 173
     - 188
     - 194
     - 102
     - 113
     - 120
   * - ``reg_clk``
     - 808
     - 206
     - 233
     - 334
     - 131
     - 149
     - 243
