// Lane alignment of one sensor port.
// Each used lane's bytes enter a four-byte buffer from its sync byte on, and the lanes are
// merged once every used lane holds a byte, which removes up to 3 byte clocks of skew. A
// burst is dropped before any byte leaves when a used lane reports a SoT sync error or has
// not synchronized 3 cycles after the first lane. The lane count is taken only between bursts.
module csirx_lane_align (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic [1:0]  lane_count,
  input  logic        lane_count_valid,
  input  logic [31:0] rx_byte_hs,
  input  logic [3:0]  rx_valid_hs,
  input  logic [3:0]  rx_active_hs,
  input  logic [3:0]  rx_sync_hs,
  input  logic [3:0]  rx_err_sot_sync_hs,
  output logic        out_valid,
  output logic [31:0] out_data,
  output logic [2:0]  out_count,
  output logic        out_end,
  output logic        sot_err_toggle
);

  typedef enum logic [1:0] {
    WAIT_IDLE = 2'd0,
    SYNC      = 2'd1,
    RUN       = 2'd2
  } state_t;

  // PPI input registers
  logic [31:0] byte_q;
  logic [3:0]  valid_q;
  logic [3:0]  active_q;
  logic [3:0]  sync_q;
  logic [3:0]  err_q;

  always_ff @(posedge clk) begin
    byte_q <= rx_byte_hs;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_q <= '0;
      active_q <= '0;
      sync_q <= '0;
      err_q <= '0;
    end else begin
      valid_q <= rx_valid_hs;
      active_q <= rx_active_hs;
      sync_q <= rx_sync_hs;
      err_q <= rx_err_sot_sync_hs;
    end
  end

  // Lane configuration
  state_t     state;
  logic [1:0] lanes_q;
  logic       config_ok;
  logic [3:0] used;

  always_comb begin
    case (lanes_q)
      2'd0:    used = 4'b0001;
      2'd1:    used = 4'b0011;
      default: used = 4'b1111;
    endcase
  end

  // Burst tracking
  logic [3:0] synced;
  logic [1:0] timer;
  logic [3:0] sync_now;
  logic [3:0] synced_next;
  logic       all_synced;
  logic       any_err;
  logic       burst_live;
  logic       take_config;

  assign sync_now = sync_q & valid_q & used & ~synced;
  assign synced_next = synced | sync_now;
  assign all_synced = ((synced_next & used) == used);
  assign any_err = |(err_q & used);
  assign burst_live = (|(active_q & used)) | (|synced) | (|sync_now);
  assign take_config = (state == WAIT_IDLE) | ((state == SYNC) & ~burst_live);

  // Skew buffers
  logic [7:0] lane_byte [4];
  logic [1:0] wr_ptr [4];
  logic [1:0] rd_ptr [4];
  logic [2:0] fill [4];
  logic [3:0] have;
  logic [3:0] last_or_empty;
  logic [3:0] finished;

  for (genvar k = 0; k < 4; k++) begin : g_status
    assign have[k] = (fill[k] != 3'd0);
    assign last_or_empty[k] = (fill[k] <= 3'd1);
  end

  assign finished = ~active_q;

  // Merge and end of burst
  logic       pop_all;
  logic       pop_tail;
  logic       pop_any;
  logic [3:0] pop;
  logic       burst_end;

  assign pop_all = ((have & used) == used);
  assign pop_tail = (((have | finished) & used) == used) & (|(have & used));
  assign pop_any = (state == RUN) & (pop_all | pop_tail);
  assign pop = pop_any ? (have & used) : 4'b0000;
  assign burst_end = (state == RUN) & (((finished & last_or_empty) & used) == used);

  // Drop decisions
  logic drop_silent;
  logic drop_error;
  logic start_run;
  logic clear;

  assign drop_silent = (state == SYNC) & burst_live & ~config_ok;
  assign drop_error = (state == SYNC) & burst_live & config_ok
                    & (any_err | (~all_synced & (|synced) & (timer == 2'd3)));
  assign start_run = (state == SYNC) & burst_live & config_ok & ~drop_error & all_synced;
  assign clear = (state == WAIT_IDLE) | ((state == SYNC) & ~burst_live)
               | drop_silent | drop_error | burst_end;

  // A dropped burst lasts at least 3 byte clocks past the dropping byte, since a used lane
  // may still start that late inside the skew and must not open a burst of its own.
  logic [1:0] settle;

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= WAIT_IDLE;
      settle <= '0;
    end else if (drop_silent | drop_error) begin
      state <= WAIT_IDLE;
      settle <= 2'd2;
    end else if (start_run) begin
      state <= RUN;
    end else if (burst_end) begin
      state <= SYNC;
    end else if (state == WAIT_IDLE) begin
      if (settle != 2'd0) begin
        settle <= settle - 2'd1;
      end else if (~(|(active_q & used))) begin
        state <= SYNC;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      lanes_q <= 2'd2;
      config_ok <= 1'b0;
    end else if (take_config) begin
      lanes_q <= lane_count;
      config_ok <= lane_count_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (rst | clear) begin
      synced <= '0;
      timer <= '0;
    end else begin
      synced <= synced_next;
      if ((|synced_next) & (timer != 2'd3)) begin
        timer <= timer + 2'd1;
      end
    end
  end

  // Per-lane buffers, one clock gate per entry
  for (genvar k = 0; k < 4; k++) begin : g_lane
    logic       write;
    logic [7:0] entry [4];

    assign write = valid_q[k] & synced_next[k] & used[k] & ((state == SYNC) | (state == RUN));

    for (genvar e = 0; e < 4; e++) begin : g_entry
      logic       entry_clk;
      logic [7:0] stored;

      csirx_clock_gate u_gate (
        .clk         (clk),
        .enable      (write & (wr_ptr[k] == 2'(e))),
        .test_enable (scan_en),
        .gclk        (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        stored <= byte_q[8*k +: 8];
      end

      assign entry[e] = stored;
    end

    assign lane_byte[k] = entry[rd_ptr[k]];

    always_ff @(posedge clk) begin
      if (rst | clear) begin
        wr_ptr[k] <= '0;
        rd_ptr[k] <= '0;
        fill[k] <= '0;
      end else begin
        if (write) begin
          wr_ptr[k] <= wr_ptr[k] + 2'd1;
        end
        if (pop[k]) begin
          rd_ptr[k] <= rd_ptr[k] + 2'd1;
        end
        fill[k] <= fill[k] + {2'b00, write} - {2'b00, pop[k]};
      end
    end
  end

  // Merged bytes
  for (genvar k = 0; k < 4; k++) begin : g_out
    assign out_data[8*k +: 8] = lane_byte[k];
  end

  assign out_valid = pop_any;
  assign out_count = pop[3] ? 3'd4 : pop[2] ? 3'd3 : pop[1] ? 3'd2 : 3'd1;
  assign out_end = burst_end;

  always_ff @(posedge clk) begin
    if (rst) begin
      sot_err_toggle <= 1'b0;
    end else if (drop_error) begin
      sot_err_toggle <= ~sot_err_toggle;
    end
  end

endmodule
