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
     - 8558
     - 242
     - 284
     - 343
     - 153
     - 181
     - 227
   * - ``p0_byte_clk``
     - 842
     - 171
     - 189
     - 198
     - 102
     - 115
     - 124
   * - ``p1_byte_clk``
     - 842
     - 179
     - 194
     - 206
     - 106
     - 117
     - 125
   * - ``p2_byte_clk``
     - 842
     - 177
     - 193
     - 201
     - 106
     - 116
     - 121
   * - ``p3_byte_clk``
     - 842
     - 168
     - 185
     - 191
     - 100
     - 112
     - 119
   * - ``p4_byte_clk``
     - 842
     - 165
     - 186
     - 201
     - 98
     - 113
     - 125
   * - ``p5_byte_clk``
     - 842
     - 183
     - 202
     - 226
     - 109
     - 123
     - 142
   * - ``p6_byte_clk``
     - 842
     - 178
     - 195
     - 204
     - 105
     - 117
     - 125
   * - ``p7_byte_clk``
     - 842
     - 175
     - 189
     - 194
     - 104
     - 113
     - 121
   * - ``reg_clk``
     - 808
     - 207
     - 235
     - 302
     - 127
     - 149
     - 208
