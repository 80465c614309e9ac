.. Written by scripts/integration_figures.tcl (make integration-figures) from 6_final.odb, the hand-off SPEF of each corner and scan_chains.txt; do not edit.

The die is 274.752 um wide and 138.510 um high, with its origin at the lower left corner. Coordinates are pin centres.

South edge, 400 pins, west to east:

.. list-table::
   :header-rows: 1
   :widths: 34 8 18 18 10 12

   * - Pins
     - Layer
     - First (x, y)
     - Last (x, y)
     - Pitch
     - Size
   * - ``p0_rst_n``
     - M5
     - 3.996, 0.096
     - 
     - 
     - 0.024 x 0.192
   * - ``p0_rx_byte_hs[0]`` to ``[22]``
     - M5
     - 4.572, 0.096
     - 17.244, 0.096
     - 0.576
     - 0.024 x 0.192
   * - ``p0_byte_clk``
     - M5
     - 17.820, 0.096
     - 
     - 
     - 0.024 x 0.192
   * - ``p0_rx_byte_hs[23]`` to ``[31]``
     - M5
     - 18.396, 0.096
     - 23.004, 0.096
     - 0.576
     - 0.024 x 0.192
   * - ``p0_rx_valid_hs[0]`` to ``[3]``
     - M5
     - 23.580, 0.096
     - 25.308, 0.096
     - 0.576
     - 0.024 x 0.192
   * - ``p0_rx_active_hs[0]`` to ``[3]``
     - M5
     - 25.884, 0.096
     - 27.612, 0.096
     - 0.576
     - 0.024 x 0.192
   * - ``p0_rx_sync_hs[0]`` to ``[3]``
     - M5
     - 28.188, 0.096
     - 29.916, 0.096
     - 0.576
     - 0.024 x 0.192
   * - ``p0_rx_err_sot_sync_hs[0]`` to ``[3]``
     - M5
     - 30.492, 0.096
     - 32.220, 0.096
     - 0.576
     - 0.024 x 0.192
   * - ``p1_rst_n``
     - M5
     - 38.076, 0.096
     - 
     - 
     - 0.024 x 0.192
   * - ``p1_rx_byte_hs[0]`` to ``[22]``
     - M5
     - 38.652, 0.096
     - 51.324, 0.096
     - 0.576
     - 0.024 x 0.192
   * - ``p1_byte_clk``
     - M5
     - 51.900, 0.096
     - 
     - 
     - 0.024 x 0.192
   * - ``p1_rx_byte_hs[23]`` to ``[31]``
     - M5
     - 52.476, 0.096
     - 57.084, 0.096
     - 0.576
     - 0.024 x 0.192
   * - ``p1_rx_valid_hs[0]`` to ``[3]``
     - M5
     - 57.660, 0.096
     - 59.388, 0.096
     - 0.576
     - 0.024 x 0.192
   * - ``p1_rx_active_hs[0]`` to ``[3]``
     - M5
     - 59.964, 0.096
     - 61.692, 0.096
     - 0.576
     - 0.024 x 0.192
   * - ``p1_rx_sync_hs[0]`` to ``[3]``
     - M5
     - 62.268, 0.096
     - 63.996, 0.096
     - 0.576
     - 0.024 x 0.192
   * - ``p1_rx_err_sot_sync_hs[0]`` to ``[3]``
     - M5
     - 64.572, 0.096
     - 66.300, 0.096
     - 0.576
     - 0.024 x 0.192
   * - ``p2_rst_n``
     - M5
     - 72.156, 0.096
     - 
     - 
     - 0.024 x 0.192
   * - ``p2_rx_byte_hs[0]`` to ``[22]``
     - M5
     - 72.732, 0.096
     - 85.404, 0.096
     - 0.576
     - 0.024 x 0.192
   * - ``p2_byte_clk``
     - M5
     - 85.980, 0.096
     - 
     - 
     - 0.024 x 0.192
   * - ``p2_rx_byte_hs[23]`` to ``[31]``
     - M5
     - 86.556, 0.096
     - 91.164, 0.096
     - 0.576
     - 0.024 x 0.192
   * - ``p2_rx_valid_hs[0]`` to ``[3]``
     - M5
     - 91.740, 0.096
     - 93.468, 0.096
     - 0.576
     - 0.024 x 0.192
   * - ``p2_rx_active_hs[0]`` to ``[3]``
     - M5
     - 94.044, 0.096
     - 95.772, 0.096
     - 0.576
     - 0.024 x 0.192
   * - ``p2_rx_sync_hs[0]`` to ``[3]``
     - M5
     - 96.348, 0.096
     - 98.076, 0.096
     - 0.576
     - 0.024 x 0.192
   * - ``p2_rx_err_sot_sync_hs[0]`` to ``[3]``
     - M5
     - 98.652, 0.096
     - 100.380, 0.096
     - 0.576
     - 0.024 x 0.192
   * - ``p3_rst_n``
     - M5
     - 106.236, 0.096
     - 
     - 
     - 0.024 x 0.192
   * - ``p3_rx_byte_hs[0]`` to ``[22]``
     - M5
     - 106.812, 0.096
     - 119.484, 0.096
     - 0.576
     - 0.024 x 0.192
   * - ``p3_byte_clk``
     - M5
     - 120.060, 0.096
     - 
     - 
     - 0.024 x 0.192
   * - ``p3_rx_byte_hs[23]`` to ``[31]``
     - M5
     - 120.636, 0.096
     - 125.244, 0.096
     - 0.576
     - 0.024 x 0.192
   * - ``p3_rx_valid_hs[0]`` to ``[3]``
     - M5
     - 125.820, 0.096
     - 127.548, 0.096
     - 0.576
     - 0.024 x 0.192
   * - ``p3_rx_active_hs[0]`` to ``[3]``
     - M5
     - 128.124, 0.096
     - 129.852, 0.096
     - 0.576
     - 0.024 x 0.192
   * - ``p3_rx_sync_hs[0]`` to ``[3]``
     - M5
     - 130.428, 0.096
     - 132.156, 0.096
     - 0.576
     - 0.024 x 0.192
   * - ``p3_rx_err_sot_sync_hs[0]`` to ``[3]``
     - M5
     - 132.732, 0.096
     - 134.460, 0.096
     - 0.576
     - 0.024 x 0.192
   * - ``p4_rst_n``
     - M5
     - 140.316, 0.096
     - 
     - 
     - 0.024 x 0.192
   * - ``p4_rx_byte_hs[0]`` to ``[22]``
     - M5
     - 140.892, 0.096
     - 153.564, 0.096
     - 0.576
     - 0.024 x 0.192
   * - ``p4_byte_clk``
     - M5
     - 154.140, 0.096
     - 
     - 
     - 0.024 x 0.192
   * - ``p4_rx_byte_hs[23]`` to ``[31]``
     - M5
     - 154.716, 0.096
     - 159.324, 0.096
     - 0.576
     - 0.024 x 0.192
   * - ``p4_rx_valid_hs[0]`` to ``[3]``
     - M5
     - 159.900, 0.096
     - 161.628, 0.096
     - 0.576
     - 0.024 x 0.192
   * - ``p4_rx_active_hs[0]`` to ``[3]``
     - M5
     - 162.204, 0.096
     - 163.932, 0.096
     - 0.576
     - 0.024 x 0.192
   * - ``p4_rx_sync_hs[0]`` to ``[3]``
     - M5
     - 164.508, 0.096
     - 166.236, 0.096
     - 0.576
     - 0.024 x 0.192
   * - ``p4_rx_err_sot_sync_hs[0]`` to ``[3]``
     - M5
     - 166.812, 0.096
     - 168.540, 0.096
     - 0.576
     - 0.024 x 0.192
   * - ``p5_rst_n``
     - M5
     - 174.396, 0.096
     - 
     - 
     - 0.024 x 0.192
   * - ``p5_rx_byte_hs[0]`` to ``[22]``
     - M5
     - 174.972, 0.096
     - 187.644, 0.096
     - 0.576
     - 0.024 x 0.192
   * - ``p5_byte_clk``
     - M5
     - 188.220, 0.096
     - 
     - 
     - 0.024 x 0.192
   * - ``p5_rx_byte_hs[23]`` to ``[31]``
     - M5
     - 188.796, 0.096
     - 193.404, 0.096
     - 0.576
     - 0.024 x 0.192
   * - ``p5_rx_valid_hs[0]`` to ``[3]``
     - M5
     - 193.980, 0.096
     - 195.708, 0.096
     - 0.576
     - 0.024 x 0.192
   * - ``p5_rx_active_hs[0]`` to ``[3]``
     - M5
     - 196.284, 0.096
     - 198.012, 0.096
     - 0.576
     - 0.024 x 0.192
   * - ``p5_rx_sync_hs[0]`` to ``[3]``
     - M5
     - 198.588, 0.096
     - 200.316, 0.096
     - 0.576
     - 0.024 x 0.192
   * - ``p5_rx_err_sot_sync_hs[0]`` to ``[3]``
     - M5
     - 200.892, 0.096
     - 202.620, 0.096
     - 0.576
     - 0.024 x 0.192
   * - ``p6_rst_n``
     - M5
     - 208.428, 0.096
     - 
     - 
     - 0.024 x 0.192
   * - ``p6_rx_byte_hs[0]`` to ``[22]``
     - M5
     - 209.004, 0.096
     - 221.676, 0.096
     - 0.576
     - 0.024 x 0.192
   * - ``p6_byte_clk``
     - M5
     - 222.252, 0.096
     - 
     - 
     - 0.024 x 0.192
   * - ``p6_rx_byte_hs[23]`` to ``[31]``
     - M5
     - 222.828, 0.096
     - 227.436, 0.096
     - 0.576
     - 0.024 x 0.192
   * - ``p6_rx_valid_hs[0]`` to ``[3]``
     - M5
     - 228.012, 0.096
     - 229.740, 0.096
     - 0.576
     - 0.024 x 0.192
   * - ``p6_rx_active_hs[0]`` to ``[3]``
     - M5
     - 230.316, 0.096
     - 232.044, 0.096
     - 0.576
     - 0.024 x 0.192
   * - ``p6_rx_sync_hs[0]`` to ``[3]``
     - M5
     - 232.620, 0.096
     - 234.348, 0.096
     - 0.576
     - 0.024 x 0.192
   * - ``p6_rx_err_sot_sync_hs[0]`` to ``[3]``
     - M5
     - 234.924, 0.096
     - 236.652, 0.096
     - 0.576
     - 0.024 x 0.192
   * - ``p7_rst_n``
     - M5
     - 242.508, 0.096
     - 
     - 
     - 0.024 x 0.192
   * - ``p7_rx_byte_hs[0]`` to ``[22]``
     - M5
     - 243.084, 0.096
     - 255.756, 0.096
     - 0.576
     - 0.024 x 0.192
   * - ``p7_byte_clk``
     - M5
     - 256.332, 0.096
     - 
     - 
     - 0.024 x 0.192
   * - ``p7_rx_byte_hs[23]`` to ``[31]``
     - M5
     - 256.908, 0.096
     - 261.516, 0.096
     - 0.576
     - 0.024 x 0.192
   * - ``p7_rx_valid_hs[0]`` to ``[3]``
     - M5
     - 262.092, 0.096
     - 263.820, 0.096
     - 0.576
     - 0.024 x 0.192
   * - ``p7_rx_active_hs[0]`` to ``[3]``
     - M5
     - 264.396, 0.096
     - 266.124, 0.096
     - 0.576
     - 0.024 x 0.192
   * - ``p7_rx_sync_hs[0]`` to ``[3]``
     - M5
     - 266.700, 0.096
     - 268.428, 0.096
     - 0.576
     - 0.024 x 0.192
   * - ``p7_rx_err_sot_sync_hs[0]`` to ``[3]``
     - M5
     - 269.004, 0.096
     - 270.732, 0.096
     - 0.576
     - 0.024 x 0.192

North edge, 342 pins, west to east:

.. list-table::
   :header-rows: 1
   :widths: 34 8 18 18 10 12

   * - Pins
     - Layer
     - First (x, y)
     - Last (x, y)
     - Pitch
     - Size
   * - ``m_axis_tdata[0]`` to ``[15]``
     - M5
     - 22.812, 138.414
     - 32.892, 138.414
     - 0.672
     - 0.024 x 0.192
   * - ``m_axis_tkeep[0]`` to ``[1]``
     - M5
     - 33.564, 138.414
     - 34.236, 138.414
     - 0.672
     - 0.024 x 0.192
   * - ``m_axis_tdata[16]`` to ``[31]``
     - M5
     - 34.908, 138.414
     - 44.988, 138.414
     - 0.672
     - 0.024 x 0.192
   * - ``m_axis_tkeep[2]`` to ``[3]``
     - M5
     - 45.660, 138.414
     - 46.332, 138.414
     - 0.672
     - 0.024 x 0.192
   * - ``m_axis_tdata[32]`` to ``[47]``
     - M5
     - 47.004, 138.414
     - 57.084, 138.414
     - 0.672
     - 0.024 x 0.192
   * - ``m_axis_tkeep[4]`` to ``[5]``
     - M5
     - 57.756, 138.414
     - 58.428, 138.414
     - 0.672
     - 0.024 x 0.192
   * - ``m_axis_tdata[48]`` to ``[63]``
     - M5
     - 59.100, 138.414
     - 69.180, 138.414
     - 0.672
     - 0.024 x 0.192
   * - ``m_axis_tkeep[6]`` to ``[7]``
     - M5
     - 69.852, 138.414
     - 70.524, 138.414
     - 0.672
     - 0.024 x 0.192
   * - ``m_axis_tdata[64]`` to ``[79]``
     - M5
     - 71.196, 138.414
     - 81.276, 138.414
     - 0.672
     - 0.024 x 0.192
   * - ``m_axis_tkeep[8]`` to ``[9]``
     - M5
     - 81.948, 138.414
     - 82.620, 138.414
     - 0.672
     - 0.024 x 0.192
   * - ``m_axis_tdata[80]`` to ``[95]``
     - M5
     - 83.292, 138.414
     - 93.372, 138.414
     - 0.672
     - 0.024 x 0.192
   * - ``m_axis_tkeep[10]`` to ``[11]``
     - M5
     - 94.044, 138.414
     - 94.716, 138.414
     - 0.672
     - 0.024 x 0.192
   * - ``m_axis_tdata[96]`` to ``[111]``
     - M5
     - 95.388, 138.414
     - 105.468, 138.414
     - 0.672
     - 0.024 x 0.192
   * - ``m_axis_tkeep[12]`` to ``[13]``
     - M5
     - 106.140, 138.414
     - 106.812, 138.414
     - 0.672
     - 0.024 x 0.192
   * - ``m_axis_tdata[112]`` to ``[127]``
     - M5
     - 107.484, 138.414
     - 117.564, 138.414
     - 0.672
     - 0.024 x 0.192
   * - ``m_axis_tkeep[14]`` to ``[15]``
     - M5
     - 118.236, 138.414
     - 118.908, 138.414
     - 0.672
     - 0.024 x 0.192
   * - ``m_axis_tvalid``
     - M5
     - 119.580, 138.414
     - 
     - 
     - 0.024 x 0.192
   * - ``m_axis_tready``
     - M5
     - 120.252, 138.414
     - 
     - 
     - 0.024 x 0.192
   * - ``m_axis_tlast``
     - M5
     - 120.924, 138.414
     - 
     - 
     - 0.024 x 0.192
   * - ``m_axis_tuser[0]`` to ``[23]``
     - M5
     - 121.596, 138.414
     - 137.052, 138.414
     - 0.672
     - 0.024 x 0.192
   * - ``clk_core``
     - M5
     - 137.724, 138.414
     - 
     - 
     - 0.024 x 0.192
   * - ``core_rst_n``
     - M5
     - 138.396, 138.414
     - 
     - 
     - 0.024 x 0.192
   * - ``m_axis_tuser[24]`` to ``[48]``
     - M5
     - 139.068, 138.414
     - 155.196, 138.414
     - 0.672
     - 0.024 x 0.192
   * - ``m_axis_tdata[128]`` to ``[143]``
     - M5
     - 155.868, 138.414
     - 165.948, 138.414
     - 0.672
     - 0.024 x 0.192
   * - ``m_axis_tkeep[16]`` to ``[17]``
     - M5
     - 166.620, 138.414
     - 167.292, 138.414
     - 0.672
     - 0.024 x 0.192
   * - ``m_axis_tdata[144]`` to ``[159]``
     - M5
     - 167.964, 138.414
     - 178.044, 138.414
     - 0.672
     - 0.024 x 0.192
   * - ``m_axis_tkeep[18]`` to ``[19]``
     - M5
     - 178.716, 138.414
     - 179.388, 138.414
     - 0.672
     - 0.024 x 0.192
   * - ``m_axis_tdata[160]`` to ``[175]``
     - M5
     - 180.060, 138.414
     - 190.140, 138.414
     - 0.672
     - 0.024 x 0.192
   * - ``m_axis_tkeep[20]`` to ``[21]``
     - M5
     - 190.812, 138.414
     - 191.484, 138.414
     - 0.672
     - 0.024 x 0.192
   * - ``m_axis_tdata[176]`` to ``[191]``
     - M5
     - 192.156, 138.414
     - 202.236, 138.414
     - 0.672
     - 0.024 x 0.192
   * - ``m_axis_tkeep[22]`` to ``[23]``
     - M5
     - 202.908, 138.414
     - 203.580, 138.414
     - 0.672
     - 0.024 x 0.192
   * - ``m_axis_tdata[192]`` to ``[207]``
     - M5
     - 204.252, 138.414
     - 214.332, 138.414
     - 0.672
     - 0.024 x 0.192
   * - ``m_axis_tkeep[24]`` to ``[25]``
     - M5
     - 215.004, 138.414
     - 215.676, 138.414
     - 0.672
     - 0.024 x 0.192
   * - ``m_axis_tdata[208]`` to ``[223]``
     - M5
     - 216.348, 138.414
     - 226.428, 138.414
     - 0.672
     - 0.024 x 0.192
   * - ``m_axis_tkeep[26]`` to ``[27]``
     - M5
     - 227.100, 138.414
     - 227.772, 138.414
     - 0.672
     - 0.024 x 0.192
   * - ``m_axis_tdata[224]`` to ``[239]``
     - M5
     - 228.444, 138.414
     - 238.524, 138.414
     - 0.672
     - 0.024 x 0.192
   * - ``m_axis_tkeep[28]`` to ``[29]``
     - M5
     - 239.196, 138.414
     - 239.868, 138.414
     - 0.672
     - 0.024 x 0.192
   * - ``m_axis_tdata[240]`` to ``[255]``
     - M5
     - 240.540, 138.414
     - 250.620, 138.414
     - 0.672
     - 0.024 x 0.192
   * - ``m_axis_tkeep[30]`` to ``[31]``
     - M5
     - 251.292, 138.414
     - 251.964, 138.414
     - 0.672
     - 0.024 x 0.192

West edge, 133 pins, north to south:

.. list-table::
   :header-rows: 1
   :widths: 34 8 18 18 10 12

   * - Pins
     - Layer
     - First (x, y)
     - Last (x, y)
     - Pitch
     - Size
   * - ``reg_clk``
     - M4
     - 0.096, 119.964
     - 
     - 
     - 0.192 x 0.024
   * - ``reg_rst_n``
     - M4
     - 0.096, 119.196
     - 
     - 
     - 0.192 x 0.024
   * - ``reg_req``
     - M4
     - 0.096, 118.428
     - 
     - 
     - 0.192 x 0.024
   * - ``reg_we``
     - M4
     - 0.096, 117.660
     - 
     - 
     - 0.192 x 0.024
   * - ``reg_addr[0]`` to ``[11]``
     - M4
     - 0.096, 116.892
     - 0.096, 108.444
     - 0.768
     - 0.192 x 0.024
   * - ``reg_wdata[0]`` to ``[31]``
     - M4
     - 0.096, 107.676
     - 0.096, 83.868
     - 0.768
     - 0.192 x 0.024
   * - ``reg_ack``
     - M4
     - 0.096, 83.100
     - 
     - 
     - 0.192 x 0.024
   * - ``reg_rdata[0]`` to ``[31]``
     - M4
     - 0.096, 82.332
     - 0.096, 58.524
     - 0.768
     - 0.192 x 0.024
   * - ``scan_en``
     - M4
     - 0.096, 57.756
     - 
     - 
     - 0.192 x 0.024
   * - ``scan_mode``
     - M4
     - 0.096, 56.988
     - 
     - 
     - 0.192 x 0.024
   * - ``scan_in[0]`` to ``[24]``
     - M4
     - 0.096, 56.220
     - 0.096, 37.788
     - 0.768
     - 0.192 x 0.024
   * - ``scan_out[0]`` to ``[24]``
     - M4
     - 0.096, 37.020
     - 0.096, 18.588
     - 0.768
     - 0.192 x 0.024

Supply pins, each a set of straps across the core:

.. list-table::
   :header-rows: 1
   :widths: 10 8 12 44 12 14

   * - Net
     - Layer
     - Straps
     - Centres (x)
     - Pitch
     - Size
   * - VDD
     - M9
     - 25
     - 9.376 to 268.576
     - 10.800
     - 1.600 x 136.368
   * - VSS
     - M9
     - 25
     - 6.176 to 265.376
     - 10.800
     - 1.600 x 136.368
