// Dual-clock beat FIFO of one sensor port, 64 beats.
// The byte side writes beats and their tags and handles overflow, and its write pointer
// reaches the core in Gray code. The core side turns granted bursts into read addresses
// (G1), reads the macros (G2) and registers the beat in the tile read station (G3). When a
// burst's last beat ends a packet, the read slot after it stays empty, which gives the
// output a cycle for a line end's second word. The read pointer sent back counts only
// beats captured at G3, so a held read never frees an entry early. The core side keeps
// the port in reset until reset-done arrives from the byte side, which only rises after
// byte-clock edges have cleared the write pointer.
module csirx_port_fifo #(
  parameter logic [2:0] PORT = 3'd0
) (
  // byte side
  input  logic         byte_clk,
  input  logic         port_rst_n,
  input  logic         core_rst_n,
  input  logic         scan_mode,
  output logic         byte_rst,
  input  logic         in_valid,
  input  logic [127:0] in_data,
  input  logic [6:0]   in_tag,
  output logic         overflow_toggle,

  // core side
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         hold,
  input  logic         port_flush,
  input  logic         grant_valid,
  input  logic [2:0]   grant_port,
  input  logic [3:0]   grant_len,
  input  logic [15:0]  line_sync,
  output logic         head_gap,
  output logic         tail_gap,
  output logic [6:0]   port_avail,
  output logic         port_ready,
  output logic         port_reset,
  output logic         rd_valid,
  output logic [127:0] rd_data,
  output logic [6:0]   rd_tag,
  output logic         rd_first
);

  // Byte-side reset and reset-done
  logic both_rst_n;
  logic byte_rst_n;
  logic reset_done;

  assign both_rst_n = port_rst_n & core_rst_n;

  csirx_reset_sync u_byte_reset (
    .clk       (byte_clk),
    .rst_n     (both_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (byte_rst_n)
  );

  // Reset-done is released one byte-clock edge after the byte reset, by a third stage, so
  // at least one byte-clock edge has cleared the write pointer before it rises. Both
  // chains are cleared by the raw resets alone, so a port whose byte clock has never run
  // still reads reset-done low.
  csirx_reset_sync #(
    .STAGES (3)
  ) u_reset_done (
    .clk       (byte_clk),
    .rst_n     (both_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (reset_done)
  );

  assign byte_rst = ~byte_rst_n;

  // Write pointer and read pointer from the core
  logic [6:0] write_ptr;
  logic [6:0] write_gray;
  logic [6:0] read_gray;
  logic [6:0] read_gray_byte;
  logic [6:0] read_ptr_byte;
  logic [6:0] used;
  logic       full;

  csirx_sync #(
    .WIDTH (7)
  ) u_read_sync (
    .clk (byte_clk),
    .rst (byte_rst),
    .d   (read_gray),
    .q   (read_gray_byte)
  );

  always_comb begin
    for (int i = 0; i < 7; i++) begin
      read_ptr_byte[i] = ^(read_gray_byte >> i);
    end
  end

  assign used = write_ptr - read_ptr_byte;
  assign full = (used == 7'd64);

  // Overflow handling
  logic beat_sop;
  logic beat_eop;
  logic dropping;
  logic err_pending;
  logic skip_beat;
  logic write_beat;
  logic write_err;
  logic drop_beat;
  logic write_enable;
  logic [6:0] write_tag;

  assign beat_sop = in_tag[6];
  assign beat_eop = in_tag[5];
  assign skip_beat = in_valid & dropping & ~beat_sop;
  assign write_err = err_pending & ~full;
  assign write_beat = in_valid & ~skip_beat & ~full & ~err_pending;
  assign drop_beat = in_valid & ~skip_beat & ~write_beat;
  assign write_enable = write_beat | write_err;
  assign write_tag = write_err ? 7'b0110000 : in_tag;

  always_ff @(posedge byte_clk) begin
    if (byte_rst) begin
      dropping <= 1'b0;
      err_pending <= 1'b0;
      overflow_toggle <= 1'b0;
    end else begin
      if (skip_beat) begin
        dropping <= ~beat_eop;
      end else if (in_valid) begin
        dropping <= drop_beat & ~beat_eop;
      end

      // A packet that already has beats in the FIFO gets an eop+err beat, a packet
      // that lost its first beat is gone whole.
      if (drop_beat & ~beat_sop) begin
        err_pending <= 1'b1;
      end else if (write_err) begin
        err_pending <= 1'b0;
      end

      if (drop_beat) begin
        overflow_toggle <= ~overflow_toggle;
      end
    end
  end

  always_ff @(posedge byte_clk) begin
    if (byte_rst) begin
      write_ptr <= '0;
      write_gray <= '0;
    end else if (write_enable) begin
      write_ptr <= write_ptr + 7'd1;
      write_gray <= (write_ptr + 7'd1) ^ ((write_ptr + 7'd1) >> 1);
    end
  end

  // Tag array, one clock gate per entry
  logic [6:0] tag_mem [64];

  for (genvar i = 0; i < 64; i++) begin : g_tag
    logic       tag_clk;
    logic [6:0] stored;

    csirx_clock_gate u_gate (
      .clk         (byte_clk),
      .enable      (write_enable & (write_ptr[5:0] == 6'(i))),
      .test_enable (scan_en),
      .gclk        (tag_clk)
    );

    always_ff @(posedge tag_clk) begin
      stored <= write_tag;
    end

    assign tag_mem[i] = stored;
  end

  // Data macros
  logic [5:0]   g1_addr;
  logic         g1_ren;
  logic [127:0] ram_rdata;

  csirx_fifo_ram u_ram (
    .wclk  (byte_clk),
    .wen   (write_enable),
    .waddr (write_ptr[5:0]),
    .wdata (in_data),
    .rclk  (clk),
    .ren   (g1_ren & ~hold),
    .raddr (g1_addr),
    .rdata (ram_rdata)
  );

  // Core-side port reset
  logic port_rst_core_n;
  logic done_core;
  logic tile_reset;

  csirx_reset_sync u_port_reset (
    .clk       (clk),
    .rst_n     (port_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (port_rst_core_n)
  );

  csirx_sync u_done_sync (
    .clk (clk),
    .rst (rst),
    .d   (reset_done),
    .q   (done_core)
  );

  always_ff @(posedge clk) begin
    tile_reset <= rst | ~port_rst_core_n | ~done_core | port_flush;
  end

  assign port_ready = ~tile_reset;
  assign port_reset = ~port_rst_core_n | ~done_core;

  // Write pointer in the core
  logic [6:0] write_gray_core;
  logic [6:0] write_ptr_core;

  csirx_sync #(
    .WIDTH (7)
  ) u_write_sync (
    .clk (clk),
    .rst (tile_reset),
    .d   (write_gray),
    .q   (write_gray_core)
  );

  always_comb begin
    for (int i = 0; i < 7; i++) begin
      write_ptr_core[i] = ^(write_gray_core >> i);
    end
  end

  // Read stations, stopped by hold through the tile clock gate
  logic read_clk;

  csirx_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (~hold | tile_reset),
    .test_enable (scan_en),
    .gclk        (read_clk)
  );

  logic       take;
  logic       stale_grant;
  logic [6:0] reserved;
  logic [6:0] read_issue;
  logic [3:0] pending;
  logic [3:0] pending_next;
  logic       first_due;
  logic       issue;
  logic [6:0] issue_next;
  logic       next_eop;
  logic       g1_first;
  logic       g2_valid;
  logic [5:0] g2_addr;
  logic       g2_first;
  logic [6:0] read_done;

  assign take = grant_valid & (grant_port == PORT) & ~stale_grant;

  // A burst whose last beat ends a packet is followed by an empty read slot. The arbiter
  // makes it by waiting a cycle before its next grant, told ahead by head_gap and tail_gap.
  // On a port with line sync, a long packet that continues a line makes a word from its
  // header beat, so words can follow a line end's second word up to the burst's end. There
  // the slot follows every burst that ended a packet anywhere.
  logic synced;
  logic burst_ended;

  assign synced = line_sync != 16'd0;
  assign issue = take | (pending != 4'd0);
  assign pending_next = (take ? grant_len : pending) - {3'd0, issue};
  assign issue_next = read_issue + {6'd0, issue};
  assign next_eop = tag_mem[issue_next[5:0]][5];
  assign tail_gap = (pending == 4'd1) & (head_gap | (synced & burst_ended));

  // G1 read address. A grant that was already in G0 while the port was in reset is
  // never taken, because the arbiter can hold it there through a long hold.
  always_ff @(posedge read_clk) begin
    if (tile_reset) begin
      stale_grant <= grant_valid & (grant_port == PORT);
      reserved <= '0;
      read_issue <= '0;
      pending <= '0;
      first_due <= 1'b0;
      g1_ren <= 1'b0;
      g1_first <= 1'b0;
      head_gap <= 1'b0;
      burst_ended <= 1'b0;
    end else begin
      stale_grant <= 1'b0;
      if (take) begin
        reserved <= reserved + {3'b000, grant_len};
      end
      read_issue <= issue_next;
      pending <= pending_next;
      first_due <= (take | first_due) & ~issue;
      g1_ren <= issue;
      g1_first <= issue & (take | first_due);
      head_gap <= next_eop;
      if (issue) begin
        burst_ended <= (burst_ended & ~take) | head_gap;
      end
    end
  end

  always_ff @(posedge read_clk) begin
    if (issue) begin
      g1_addr <= read_issue[5:0];
    end
  end

  // G2 macro read
  always_ff @(posedge read_clk) begin
    if (tile_reset) begin
      g2_valid <= 1'b0;
      g2_first <= 1'b0;
    end else begin
      g2_valid <= g1_ren;
      g2_first <= g1_first;
    end
    g2_addr <= g1_addr;
  end

  // G3 read station, zero when empty for the AND-OR merge
  logic capture;

  assign capture = g2_valid & ~tile_reset;

  always_ff @(posedge read_clk) begin
    rd_valid <= capture;
    rd_first <= capture & g2_first;
    rd_data <= capture ? ram_rdata : '0;
    rd_tag <= capture ? tag_mem[g2_addr] : '0;
  end

  always_ff @(posedge read_clk) begin
    if (tile_reset) begin
      read_done <= '0;
      read_gray <= '0;
    end else if (g2_valid) begin
      read_done <= read_done + 7'd1;
      read_gray <= (read_done + 7'd1) ^ ((read_done + 7'd1) >> 1);
    end
  end

  // Available beats, one station towards the arbiter
  always_ff @(posedge clk) begin
    if (tile_reset) begin
      port_avail <= '0;
    end else begin
      port_avail <= write_ptr_core - reserved;
    end
  end

endmodule
