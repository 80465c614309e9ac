.. Written by scripts/integration_figures.tcl (make integration-figures) from 6_final.odb, the hand-off SPEF of each corner and scan_chains.txt; do not edit.

.. list-table::
   :header-rows: 1
   :widths: 12 30 22 14

   * - Chain
     - Pins
     - Clock
     - Flops
   * - 0
     - ``scan_in[0]`` to ``scan_out[0]``
     - ``clk_core``
     - 532
   * - 1
     - ``scan_in[1]`` to ``scan_out[1]``
     - ``clk_core``
     - 532
   * - 2
     - ``scan_in[2]`` to ``scan_out[2]``
     - ``clk_core``
     - 533
   * - 3
     - ``scan_in[3]`` to ``scan_out[3]``
     - ``clk_core``
     - 532
   * - 4
     - ``scan_in[4]`` to ``scan_out[4]``
     - ``clk_core``
     - 532
   * - 5
     - ``scan_in[5]`` to ``scan_out[5]``
     - ``clk_core``
     - 533
   * - 6
     - ``scan_in[6]`` to ``scan_out[6]``
     - ``clk_core``
     - 532
   * - 7
     - ``scan_in[7]`` to ``scan_out[7]``
     - ``clk_core``
     - 533
   * - 8
     - ``scan_in[8]`` to ``scan_out[8]``
     - ``clk_core``
     - 532
   * - 9
     - ``scan_in[9]`` to ``scan_out[9]``
     - ``clk_core``
     - 532
   * - 10
     - ``scan_in[10]`` to ``scan_out[10]``
     - ``clk_core``
     - 533
   * - 11
     - ``scan_in[11]`` to ``scan_out[11]``
     - ``clk_core``
     - 532
   * - 12
     - ``scan_in[12]`` to ``scan_out[12]``
     - ``clk_core``
     - 532
   * - 13
     - ``scan_in[13]`` to ``scan_out[13]``
     - ``clk_core``
     - 533
   * - 14
     - ``scan_in[14]`` to ``scan_out[14]``
     - ``clk_core``
     - 532
   * - 15
     - ``scan_in[15]`` to ``scan_out[15]``
     - ``clk_core``
     - 533
   * - 16
     - ``scan_in[16]`` to ``scan_out[16]``
     - ``p0_byte_clk``
     - 837
   * - 17
     - ``scan_in[17]`` to ``scan_out[17]``
     - ``p1_byte_clk``
     - 837
   * - 18
     - ``scan_in[18]`` to ``scan_out[18]``
     - ``p2_byte_clk``
     - 837
   * - 19
     - ``scan_in[19]`` to ``scan_out[19]``
     - ``p3_byte_clk``
     - 837
   * - 20
     - ``scan_in[20]`` to ``scan_out[20]``
     - ``p4_byte_clk``
     - 837
   * - 21
     - ``scan_in[21]`` to ``scan_out[21]``
     - ``p5_byte_clk``
     - 837
   * - 22
     - ``scan_in[22]`` to ``scan_out[22]``
     - ``p6_byte_clk``
     - 837
   * - 23
     - ``scan_in[23]`` to ``scan_out[23]``
     - ``p7_byte_clk``
     - 837
   * - 24
     - ``scan_in[24]`` to ``scan_out[24]``
     - ``reg_clk``
     - 806

From a change at its pin, the last load of each test control settles after:

.. list-table::
   :header-rows: 1
   :widths: 20 16 16 16

   * - Control
     - Loads
     - Slow (ps)
     - Fast (ps)
   * - ``scan_en``
     - 16917
     - 4724
     - 2767
   * - ``scan_mode``
     - 26
     - 308
     - 212
