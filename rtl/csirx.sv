// Opaleye-CSIRX top level: eight sensor port tiles, the shared engine and the registers
module csirx #(
  parameter int PIXEL_LANES = 16
) (
  input  logic         p0_byte_clk,
  input  logic         p0_rst_n,
  input  logic [31:0]  p0_rx_byte_hs,
  input  logic [3:0]   p0_rx_valid_hs,
  input  logic [3:0]   p0_rx_active_hs,
  input  logic [3:0]   p0_rx_sync_hs,
  input  logic [3:0]   p0_rx_err_sot_sync_hs,

  input  logic         p1_byte_clk,
  input  logic         p1_rst_n,
  input  logic [31:0]  p1_rx_byte_hs,
  input  logic [3:0]   p1_rx_valid_hs,
  input  logic [3:0]   p1_rx_active_hs,
  input  logic [3:0]   p1_rx_sync_hs,
  input  logic [3:0]   p1_rx_err_sot_sync_hs,

  input  logic         p2_byte_clk,
  input  logic         p2_rst_n,
  input  logic [31:0]  p2_rx_byte_hs,
  input  logic [3:0]   p2_rx_valid_hs,
  input  logic [3:0]   p2_rx_active_hs,
  input  logic [3:0]   p2_rx_sync_hs,
  input  logic [3:0]   p2_rx_err_sot_sync_hs,

  input  logic         p3_byte_clk,
  input  logic         p3_rst_n,
  input  logic [31:0]  p3_rx_byte_hs,
  input  logic [3:0]   p3_rx_valid_hs,
  input  logic [3:0]   p3_rx_active_hs,
  input  logic [3:0]   p3_rx_sync_hs,
  input  logic [3:0]   p3_rx_err_sot_sync_hs,

  input  logic         p4_byte_clk,
  input  logic         p4_rst_n,
  input  logic [31:0]  p4_rx_byte_hs,
  input  logic [3:0]   p4_rx_valid_hs,
  input  logic [3:0]   p4_rx_active_hs,
  input  logic [3:0]   p4_rx_sync_hs,
  input  logic [3:0]   p4_rx_err_sot_sync_hs,

  input  logic         p5_byte_clk,
  input  logic         p5_rst_n,
  input  logic [31:0]  p5_rx_byte_hs,
  input  logic [3:0]   p5_rx_valid_hs,
  input  logic [3:0]   p5_rx_active_hs,
  input  logic [3:0]   p5_rx_sync_hs,
  input  logic [3:0]   p5_rx_err_sot_sync_hs,

  input  logic         p6_byte_clk,
  input  logic         p6_rst_n,
  input  logic [31:0]  p6_rx_byte_hs,
  input  logic [3:0]   p6_rx_valid_hs,
  input  logic [3:0]   p6_rx_active_hs,
  input  logic [3:0]   p6_rx_sync_hs,
  input  logic [3:0]   p6_rx_err_sot_sync_hs,

  input  logic         p7_byte_clk,
  input  logic         p7_rst_n,
  input  logic [31:0]  p7_rx_byte_hs,
  input  logic [3:0]   p7_rx_valid_hs,
  input  logic [3:0]   p7_rx_active_hs,
  input  logic [3:0]   p7_rx_sync_hs,
  input  logic [3:0]   p7_rx_err_sot_sync_hs,

  input  logic         clk_core,
  input  logic         core_rst_n,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  output logic [255:0] m_axis_tdata,
  output logic [31:0]  m_axis_tkeep,
  output logic         m_axis_tlast,
  output logic [48:0]  m_axis_tuser,

  input  logic         reg_clk,
  input  logic         reg_rst_n,
  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [11:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  input  logic         scan_en,
  input  logic         scan_mode,
  // Chains are stitched after placement
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [24:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [24:0]  scan_out
);

  assign scan_out = '0;

  // Only 16 pixel lanes are built. Below 16 the engine takes residue passes that raise the
  // hold, and without a burst-deep buffer at its input they break the grant bound.
  if (PIXEL_LANES != 16) begin : g_lanes_refused
    $fatal(1, "csirx: PIXEL_LANES is %0d, and 16 is the only value built", PIXEL_LANES);
  end

  // Core and register resets
  logic core_rst_n_sync;
  logic reg_rst_n_sync;
  logic rst;
  logic reg_rst;

  csirx_reset_sync u_core_reset (
    .clk       (clk_core),
    .rst_n     (core_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_rst_n_sync)
  );

  csirx_reset_sync u_reg_reset (
    .clk       (reg_clk),
    .rst_n     (reg_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (reg_rst_n_sync)
  );

  assign rst = ~core_rst_n_sync;
  assign reg_rst = ~reg_rst_n_sync;

  // Sensor ports, bit n or slice n for port n
  logic [7:0]       byte_clk;
  logic [7:0]       port_rst_n;
  logic [255:0]     rx_byte;
  logic [31:0]      rx_valid;
  logic [31:0]      rx_active;
  logic [31:0]      rx_sync;
  logic [31:0]      rx_err_sot_sync;

  assign byte_clk = {
    p7_byte_clk,
    p6_byte_clk,
    p5_byte_clk,
    p4_byte_clk,
    p3_byte_clk,
    p2_byte_clk,
    p1_byte_clk,
    p0_byte_clk
  };

  assign port_rst_n = {
    p7_rst_n,
    p6_rst_n,
    p5_rst_n,
    p4_rst_n,
    p3_rst_n,
    p2_rst_n,
    p1_rst_n,
    p0_rst_n
  };

  assign rx_byte = {
    p7_rx_byte_hs,
    p6_rx_byte_hs,
    p5_rx_byte_hs,
    p4_rx_byte_hs,
    p3_rx_byte_hs,
    p2_rx_byte_hs,
    p1_rx_byte_hs,
    p0_rx_byte_hs
  };

  assign rx_valid = {
    p7_rx_valid_hs,
    p6_rx_valid_hs,
    p5_rx_valid_hs,
    p4_rx_valid_hs,
    p3_rx_valid_hs,
    p2_rx_valid_hs,
    p1_rx_valid_hs,
    p0_rx_valid_hs
  };

  assign rx_active = {
    p7_rx_active_hs,
    p6_rx_active_hs,
    p5_rx_active_hs,
    p4_rx_active_hs,
    p3_rx_active_hs,
    p2_rx_active_hs,
    p1_rx_active_hs,
    p0_rx_active_hs
  };

  assign rx_sync = {
    p7_rx_sync_hs,
    p6_rx_sync_hs,
    p5_rx_sync_hs,
    p4_rx_sync_hs,
    p3_rx_sync_hs,
    p2_rx_sync_hs,
    p1_rx_sync_hs,
    p0_rx_sync_hs
  };

  assign rx_err_sot_sync = {
    p7_rx_err_sot_sync_hs,
    p6_rx_err_sot_sync_hs,
    p5_rx_err_sot_sync_hs,
    p4_rx_err_sot_sync_hs,
    p3_rx_err_sot_sync_hs,
    p2_rx_err_sot_sync_hs,
    p1_rx_err_sot_sync_hs,
    p0_rx_err_sot_sync_hs
  };

  // Port tiles
  logic [7:0]       byte_rst;
  logic [15:0]      lane_count;
  logic [7:0]       lane_count_valid;
  logic [7:0]       sot_err_toggle;
  logic [7:0]       overflow_toggle;
  logic [55:0]      port_avail;
  logic [7:0]       port_ready;
  logic [7:0]       port_reset;
  logic [7:0]       port_flush;
  logic [7:0]       rd_valid;
  logic [1023:0]    rd_data;
  logic [55:0]      rd_tag;
  logic [7:0]       rd_first;
  logic             hold;
  logic             grant_valid;
  logic [2:0]       grant_port;
  logic [3:0]       grant_len;
  logic [7:0]       head_gap;
  logic [7:0]       tail_gap;
  logic [127:0]     line_sync;

  for (genvar n = 0; n < 8; n++) begin : g_port
    logic         align_valid;
    logic [31:0]  align_data;
    logic [2:0]   align_count;
    logic         align_end;
    logic         beat_valid;
    logic [127:0] beat_data;
    logic [6:0]   beat_tag;

    csirx_lane_align u_lane_align (
      .clk                (byte_clk[n]),
      .rst                (byte_rst[n]),
      .scan_en            (scan_en),
      .lane_count         (lane_count[2*n +: 2]),
      .lane_count_valid   (lane_count_valid[n]),
      .rx_byte_hs         (rx_byte[32*n +: 32]),
      .rx_valid_hs        (rx_valid[4*n +: 4]),
      .rx_active_hs       (rx_active[4*n +: 4]),
      .rx_sync_hs         (rx_sync[4*n +: 4]),
      .rx_err_sot_sync_hs (rx_err_sot_sync[4*n +: 4]),
      .out_valid          (align_valid),
      .out_data           (align_data),
      .out_count          (align_count),
      .out_end            (align_end),
      .sot_err_toggle     (sot_err_toggle[n])
    );

    csirx_beat_pack u_beat_pack (
      .clk       (byte_clk[n]),
      .rst       (byte_rst[n]),
      .scan_en   (scan_en),
      .in_valid  (align_valid),
      .in_data   (align_data),
      .in_count  (align_count),
      .in_end    (align_end),
      .out_valid (beat_valid),
      .out_data  (beat_data),
      .out_tag   (beat_tag)
    );

    csirx_port_fifo #(
      .PORT (3'(n))
    ) u_port_fifo (
      .byte_clk        (byte_clk[n]),
      .port_rst_n      (port_rst_n[n]),
      .core_rst_n      (core_rst_n),
      .scan_mode       (scan_mode),
      .byte_rst        (byte_rst[n]),
      .in_valid        (beat_valid),
      .in_data         (beat_data),
      .in_tag          (beat_tag),
      .overflow_toggle (overflow_toggle[n]),
      .clk             (clk_core),
      .rst             (rst),
      .scan_en         (scan_en),
      .hold            (hold),
      .port_flush      (port_flush[n]),
      .grant_valid     (grant_valid),
      .grant_port      (grant_port),
      .grant_len       (grant_len),
      .line_sync       (line_sync[16*n +: 16]),
      .head_gap        (head_gap[n]),
      .tail_gap        (tail_gap[n]),
      .port_avail      (port_avail[7*n +: 7]),
      .port_ready      (port_ready[n]),
      .port_reset      (port_reset[n]),
      .rd_valid        (rd_valid[n]),
      .rd_data         (rd_data[128*n +: 128]),
      .rd_tag          (rd_tag[7*n +: 7]),
      .rd_first        (rd_first[n])
    );
  end

  // Arbiter and read merge
  logic [7:0]   port_backlog;
  logic         in_valid;
  logic [127:0] in_data;
  logic [6:0]   in_tag;
  logic [2:0]   in_port;
  logic         in_first;

  csirx_arbiter u_arbiter (
    .clk          (clk_core),
    .rst          (rst),
    .hold         (hold),
    .head_gap     (head_gap),
    .tail_gap     (tail_gap),
    .port_avail   (port_avail),
    .port_ready   (port_ready),
    .grant_valid  (grant_valid),
    .grant_port   (grant_port),
    .grant_len    (grant_len),
    .port_backlog (port_backlog)
  );

  csirx_read_merge u_read_merge (
    .clk      (clk_core),
    .rst      (rst),
    .scan_en  (scan_en),
    .hold     (hold),
    .rd_valid (rd_valid),
    .rd_data  (rd_data),
    .rd_tag   (rd_tag),
    .rd_first (rd_first),
    .in_valid (in_valid),
    .in_data  (in_data),
    .in_tag   (in_tag),
    .in_port  (in_port),
    .in_first (in_first)
  );

  // Engine
  logic [127:0] vc_enable;
  logic [5:0]   event_valid;
  logic [17:0]  event_port;
  logic         perf_accept;
  logic         perf_first;
  logic         perf_lat_valid;
  logic [7:0]   perf_lat;

  csirx_engine #(
    .PIXEL_LANES (PIXEL_LANES)
  ) u_engine (
    .clk            (clk_core),
    .rst            (rst),
    .scan_en        (scan_en),
    .in_valid       (in_valid),
    .in_data        (in_data),
    .in_tag         (in_tag),
    .in_port        (in_port),
    .in_first       (in_first),
    .grant_valid    (grant_valid),
    .grant_port     (grant_port),
    .hold           (hold),
    .port_reset     (port_reset),
    .port_flush     (port_flush),
    .vc_enable      (vc_enable),
    .line_sync      (line_sync),
    .event_valid    (event_valid),
    .event_port     (event_port),
    .perf_accept    (perf_accept),
    .perf_first     (perf_first),
    .perf_lat_valid (perf_lat_valid),
    .perf_lat       (perf_lat),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (m_axis_tready),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tkeep   (m_axis_tkeep),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tuser   (m_axis_tuser)
  );

  // Registers
  csirx_regs #(
    .PIXEL_LANES (PIXEL_LANES)
  ) u_regs (
    .reg_clk          (reg_clk),
    .reg_rst          (reg_rst),
    .reg_req          (reg_req),
    .reg_we           (reg_we),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_ack          (reg_ack),
    .reg_rdata        (reg_rdata),
    .clk              (clk_core),
    .rst              (rst),
    .scan_en          (scan_en),
    .vc_enable        (vc_enable),
    .line_sync        (line_sync),
    .event_valid      (event_valid),
    .event_port       (event_port),
    .overflow_toggle  (overflow_toggle),
    .sot_err_toggle   (sot_err_toggle),
    .port_reset       (port_reset),
    .port_ready       (port_ready),
    .port_backlog     (port_backlog),
    .m_axis_tready    (m_axis_tready),
    .grant_valid      (grant_valid),
    .grant_port       (grant_port),
    .hold             (hold),
    .perf_accept      (perf_accept),
    .perf_first       (perf_first),
    .perf_lat_valid   (perf_lat_valid),
    .perf_lat         (perf_lat),
    .byte_clk         (byte_clk),
    .byte_rst         (byte_rst),
    .lane_count       (lane_count),
    .lane_count_valid (lane_count_valid)
  );

endmodule
