// Register file, configuration hand-off, error counters and performance figures.
// Register accesses are answered on reg_clk. Configuration goes to the core and to each
// byte side as a held value behind a request toggle that the receiver returns, and the
// sender sends again whenever the value changed or a receiver was reset. Counter and
// performance reads, counter clears and PERF_CTRL share one toggle channel to the core,
// so a clear written before a read is always applied before that read. Each counter type
// has one shared saturating incrementer, because an engine event names one port a cycle and
// the byte-side events are rare; the counters themselves sit behind clock gates.
module csirx_regs #(
  parameter int PIXEL_LANES = 16
) (
  // register side
  input  logic         reg_clk,
  input  logic         reg_rst,
  input  logic         reg_req,
  input  logic         reg_we,
  // Address bits 1:0 and the upper write data are ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  // core side
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  output logic [127:0] vc_enable,
  output logic [127:0] line_sync,
  input  logic [5:0]   event_valid,
  input  logic [17:0]  event_port,
  input  logic [7:0]   overflow_toggle,
  input  logic [7:0]   sot_err_toggle,
  input  logic [7:0]   port_reset,
  input  logic [7:0]   port_ready,
  input  logic [7:0]   port_backlog,
  input  logic         m_axis_tready,
  input  logic         grant_valid,
  input  logic [2:0]   grant_port,
  input  logic         hold,
  input  logic         perf_accept,
  input  logic         perf_first,
  input  logic         perf_lat_valid,
  input  logic [7:0]   perf_lat,

  // byte sides
  input  logic [7:0]   byte_clk,
  input  logic [7:0]   byte_rst,
  output logic [15:0]  lane_count,
  output logic [7:0]   lane_count_valid
);

  localparam logic [31:0] ID_VALUE = 32'h43535258;
  localparam logic [31:0] PARAMS_VALUE = {20'd0, 4'd8, 8'(PIXEL_LANES)};
  localparam logic [1:0] PORT_CFG_RESET = 2'd2;
  localparam logic [15:0] VC_ENABLE_RESET = 16'hFFFF;

  // Channel payload: clear mask bit 8N+i for counter i of port N, bit 64 for PERF_CTRL.
  // Read address {0, N, i} for a counter, {1, 0000, k} for performance word k.
  localparam int CLEARS = 65;

  // Toggles returned by the core
  logic chan_ack;
  logic core_cfg_ack;

  //======================================================================================
  // Register side
  //======================================================================================

  // Resets of the receiving sides
  logic       core_reset_seen;
  logic [7:0] byte_reset_seen;

  csirx_sync u_core_reset_seen (
    .clk (reg_clk),
    .rst (1'b0),
    .d   (rst),
    .q   (core_reset_seen)
  );

  csirx_sync #(
    .WIDTH (8)
  ) u_byte_reset_seen (
    .clk (reg_clk),
    .rst (1'b0),
    .d   (byte_rst),
    .q   (byte_reset_seen)
  );

  // Address decode
  logic       in_port_range;
  logic [2:0] port_index;
  logic       is_id;
  logic       is_params;
  logic       is_perf_ctrl;
  logic       is_perf_read;
  logic       is_port_cfg;
  logic       is_vc_enable;
  logic       is_line_sync;
  logic       is_counter;
  logic       core_read;
  logic [6:0] core_addr;

  // Port N occupies 100h + 40h N, so N is {addr[9], addr[7:6]} where addr[9:8] is 01 or 10
  assign in_port_range = reg_addr[11:10] == 2'b00 && (reg_addr[9] ^ reg_addr[8]);
  assign port_index = {reg_addr[9], reg_addr[7:6]};

  assign is_id = reg_addr[11:2] == 10'h000;
  assign is_params = reg_addr[11:2] == 10'h001;
  assign is_perf_ctrl = reg_addr[11:2] == 10'h004;
  assign is_perf_read = reg_addr[11:4] == 8'h01 && reg_addr[3:2] != 2'b00;
  assign is_port_cfg = in_port_range && reg_addr[5:2] == 4'h0;
  assign is_vc_enable = in_port_range && reg_addr[5:2] == 4'h1;
  assign is_line_sync = in_port_range && reg_addr[5:2] == 4'h2;
  assign is_counter = in_port_range && reg_addr[5];

  assign core_read = !reg_we && (is_perf_read || is_counter);
  assign core_addr = is_counter ? {1'b0, port_index, reg_addr[4:2]} : {5'b10000, reg_addr[3:2]};

  // Configuration registers
  logic [7:0][1:0]  port_cfg;
  logic [7:0][15:0] vc_enable_reg;
  logic [7:0][15:0] line_sync_reg;
  logic             access;
  logic             write;

  typedef enum logic [1:0] {
    IDLE = 2'd0,
    READ = 2'd1,
    DONE = 2'd2
  } access_state_t;

  access_state_t state;

  assign access = state == IDLE && reg_req;
  assign write = access && reg_we;

  // Configuration writes land one cycle after the access, from registers. A gate enable
  // formed straight from the register port inputs would be missed by Verilator when a
  // testbench drives those inputs on the clock edge.
  logic        config_write;
  logic [2:0]  config_target;
  logic [2:0]  config_port;
  logic [15:0] config_data;

  always_ff @(posedge reg_clk) begin
    if (reg_rst) begin
      config_write <= 1'b0;
    end else begin
      config_write <= write && (is_port_cfg || is_vc_enable || is_line_sync);
    end
    config_target <= {is_line_sync, is_vc_enable, is_port_cfg};
    config_port <= port_index;
    config_data <= reg_wdata[15:0];
  end

  // One gate per register, open for a write or the reset
  for (genvar n = 0; n < 8; n++) begin : g_config
    logic        port_cfg_clk;
    logic        vc_enable_clk;
    logic        line_sync_clk;
    logic        selected;
    logic [1:0]  port_cfg_q;
    logic [15:0] vc_enable_q;
    logic [15:0] line_sync_q;

    assign selected = config_write && config_port == 3'(n);

    csirx_clock_gate u_port_cfg_gate (
      .clk         (reg_clk),
      .enable      (reg_rst || (selected && config_target[0])),
      .test_enable (scan_en),
      .gclk        (port_cfg_clk)
    );

    csirx_clock_gate u_vc_enable_gate (
      .clk         (reg_clk),
      .enable      (reg_rst || (selected && config_target[1])),
      .test_enable (scan_en),
      .gclk        (vc_enable_clk)
    );

    csirx_clock_gate u_line_sync_gate (
      .clk         (reg_clk),
      .enable      (reg_rst || (selected && config_target[2])),
      .test_enable (scan_en),
      .gclk        (line_sync_clk)
    );

    always_ff @(posedge port_cfg_clk) begin
      port_cfg_q <= reg_rst ? PORT_CFG_RESET : config_data[1:0];
    end

    always_ff @(posedge vc_enable_clk) begin
      vc_enable_q <= reg_rst ? VC_ENABLE_RESET : config_data;
    end

    always_ff @(posedge line_sync_clk) begin
      line_sync_q <= reg_rst ? 16'd0 : config_data;
    end

    assign port_cfg[n] = port_cfg_q;
    assign vc_enable_reg[n] = vc_enable_q;
    assign line_sync_reg[n] = line_sync_q;
  end

  // Local read data
  logic [31:0] local_data;

  always_comb begin
    local_data = '0;
    if (!reg_we) begin
      if (is_id) begin
        local_data = ID_VALUE;
      end
      if (is_params) begin
        local_data = PARAMS_VALUE;
      end
      if (is_port_cfg) begin
        local_data = {30'd0, port_cfg[port_index]};
      end
      if (is_vc_enable) begin
        local_data = {16'd0, vc_enable_reg[port_index]};
      end
      if (is_line_sync) begin
        local_data = {16'd0, line_sync_reg[port_index]};
      end
    end
  end

  // Clears written, posted to the core. A request during a register reset is never
  // acknowledged, so it clears nothing.
  logic              clear_write;
  logic [CLEARS-1:0] clear_written;

  assign clear_write = write && !reg_rst;

  always_comb begin
    clear_written = '0;
    if (clear_write && is_counter) begin
      clear_written[{1'b0, port_index, reg_addr[4:2]}] = 1'b1;
    end
    if (clear_write && is_perf_ctrl) begin
      clear_written[64] = reg_wdata[0];
    end
  end

  // Core channel sender
  logic              chan_toggle;
  logic              chan_ack_seen;
  logic              chan_busy;
  logic              chan_send;
  logic [CLEARS-1:0] chan_clear;
  logic              chan_read;
  logic [6:0]        chan_addr;
  logic [CLEARS-1:0] clear_pending;
  logic              read_pending;
  logic              read_sent;
  logic [6:0]        read_addr;
  logic              read_done;
  logic [31:0]       core_data;

  csirx_sync u_chan_ack_seen (
    .clk (reg_clk),
    .rst (core_reset_seen),
    .d   (chan_ack),
    .q   (chan_ack_seen)
  );

  assign chan_busy = chan_toggle != chan_ack_seen;
  assign chan_send = !core_reset_seen && !chan_busy && (read_pending || clear_pending != '0);
  assign read_done = read_sent && !chan_busy;

  // The toggle and the held payload are cleared only by a core reset. A register reset
  // leaves a transfer in flight to finish, so the two sides never disagree on the toggle.
  always_ff @(posedge reg_clk) begin
    if (core_reset_seen) begin
      chan_toggle <= 1'b0;
      clear_pending <= '0;
    end else begin
      if (chan_send) begin
        chan_toggle <= ~chan_toggle;
        clear_pending <= clear_written;
      end else begin
        clear_pending <= clear_pending | clear_written;
      end
    end
  end

  always_ff @(posedge reg_clk) begin
    if (chan_send) begin
      chan_clear <= clear_pending;
      chan_read <= read_pending;
      chan_addr <= read_addr;
    end
  end

  always_ff @(posedge reg_clk) begin
    if (reg_rst || core_reset_seen) begin
      read_pending <= 1'b0;
      read_sent <= 1'b0;
    end else begin
      if (access && core_read) begin
        read_pending <= 1'b1;
      end else if (chan_send) begin
        read_pending <= 1'b0;
      end
      if (chan_send) begin
        read_sent <= read_pending;
      end else if (read_done) begin
        read_sent <= 1'b0;
      end
    end
  end

  always_ff @(posedge reg_clk) begin
    if (access && core_read) begin
      read_addr <= core_addr;
    end
  end

  // Access sequence
  logic ack_raw;

  always_ff @(posedge reg_clk) begin
    if (reg_rst) begin
      state <= IDLE;
      ack_raw <= 1'b0;
      reg_rdata <= '0;
    end else begin
      ack_raw <= 1'b0;
      case (state)
        IDLE: begin
          if (reg_req) begin
            if (core_read && !core_reset_seen) begin
              state <= READ;
            end else begin
              state <= DONE;
              ack_raw <= 1'b1;
              reg_rdata <= local_data;
            end
          end
        end
        READ: begin
          if (core_reset_seen) begin
            state <= DONE;
            ack_raw <= 1'b1;
            reg_rdata <= '0;
          end else if (read_done) begin
            state <= DONE;
            ack_raw <= 1'b1;
            reg_rdata <= core_data;
          end
        end
        default: begin
          if (!reg_req) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // reg_ack drops as soon as the reset is asserted, not at the next edge
  assign reg_ack = ack_raw & ~reg_rst;

  // Configuration senders: one to the core, one to each byte side
  logic         core_cfg_toggle;
  logic         core_cfg_ack_seen;
  logic         core_cfg_dirty;
  logic         core_cfg_send;
  logic [255:0] core_cfg_held;
  logic         core_cfg_write;

  assign core_cfg_write = config_write && (config_target[1] || config_target[2]);

  csirx_sync u_core_cfg_ack_seen (
    .clk (reg_clk),
    .rst (core_reset_seen),
    .d   (core_cfg_ack),
    .q   (core_cfg_ack_seen)
  );

  assign core_cfg_send = !core_reset_seen && core_cfg_toggle == core_cfg_ack_seen && core_cfg_dirty;

  always_ff @(posedge reg_clk) begin
    if (reg_rst || core_reset_seen || core_cfg_write) begin
      core_cfg_dirty <= 1'b1;
    end else if (core_cfg_send) begin
      core_cfg_dirty <= 1'b0;
    end
  end

  always_ff @(posedge reg_clk) begin
    if (core_reset_seen) begin
      core_cfg_toggle <= 1'b0;
    end else if (core_cfg_send) begin
      core_cfg_toggle <= ~core_cfg_toggle;
    end
  end

  logic core_cfg_held_clk;

  csirx_clock_gate u_core_cfg_held_gate (
    .clk         (reg_clk),
    .enable      (core_cfg_send),
    .test_enable (scan_en),
    .gclk        (core_cfg_held_clk)
  );

  always_ff @(posedge core_cfg_held_clk) begin
    core_cfg_held <= {line_sync_reg, vc_enable_reg};
  end

  logic [7:0]      byte_cfg_toggle;
  logic [7:0]      byte_cfg_ack_seen;
  logic [7:0]      byte_cfg_dirty;
  logic [7:0]      byte_cfg_send;
  logic [7:0][1:0] byte_cfg_held;
  logic [7:0]      byte_cfg_ack;

  for (genvar n = 0; n < 8; n++) begin : g_byte_sender
    csirx_sync u_ack_seen (
      .clk (reg_clk),
      .rst (byte_reset_seen[n]),
      .d   (byte_cfg_ack[n]),
      .q   (byte_cfg_ack_seen[n])
    );

    assign byte_cfg_send[n] = !byte_reset_seen[n] && byte_cfg_toggle[n] == byte_cfg_ack_seen[n] && byte_cfg_dirty[n];

    always_ff @(posedge reg_clk) begin
      if (reg_rst || byte_reset_seen[n] || (config_write && config_target[0] && config_port == 3'(n))) begin
        byte_cfg_dirty[n] <= 1'b1;
      end else if (byte_cfg_send[n]) begin
        byte_cfg_dirty[n] <= 1'b0;
      end
    end

    always_ff @(posedge reg_clk) begin
      if (byte_reset_seen[n]) begin
        byte_cfg_toggle[n] <= 1'b0;
      end else if (byte_cfg_send[n]) begin
        byte_cfg_toggle[n] <= ~byte_cfg_toggle[n];
      end
    end

    always_ff @(posedge reg_clk) begin
      if (byte_cfg_send[n]) begin
        byte_cfg_held[n] <= port_cfg[n];
      end
    end
  end

  //======================================================================================
  // Byte sides: lane count receivers
  //======================================================================================

  for (genvar n = 0; n < 8; n++) begin : g_byte_receiver
    logic       request;
    logic       ack;
    logic       taken;
    logic [1:0] lanes;

    csirx_sync u_request (
      .clk (byte_clk[n]),
      .rst (byte_rst[n]),
      .d   (byte_cfg_toggle[n]),
      .q   (request)
    );

    always_ff @(posedge byte_clk[n]) begin
      if (byte_rst[n]) begin
        ack <= 1'b0;
        taken <= 1'b0;
        lanes <= PORT_CFG_RESET;
      end else if (request != ack) begin
        ack <= request;
        taken <= 1'b1;
        lanes <= byte_cfg_held[n];
      end
    end

    assign byte_cfg_ack[n] = ack;
    assign lane_count_valid[n] = taken;
    assign lane_count[2*n +: 2] = lanes;
  end

  //======================================================================================
  // Core side
  //======================================================================================

  // Configuration receiver
  logic core_cfg_request;

  csirx_sync u_core_cfg_request (
    .clk (clk),
    .rst (rst),
    .d   (core_cfg_toggle),
    .q   (core_cfg_request)
  );

  logic core_cfg_take;
  logic core_cfg_clk;

  assign core_cfg_take = core_cfg_request != core_cfg_ack;

  always_ff @(posedge clk) begin
    if (rst) begin
      core_cfg_ack <= 1'b0;
    end else if (core_cfg_take) begin
      core_cfg_ack <= core_cfg_request;
    end
  end

  csirx_clock_gate u_core_cfg_gate (
    .clk         (clk),
    .enable      (rst || core_cfg_take),
    .test_enable (scan_en),
    .gclk        (core_cfg_clk)
  );

  always_ff @(posedge core_cfg_clk) begin
    vc_enable <= rst ? {8{VC_ENABLE_RESET}} : core_cfg_held[127:0];
    line_sync <= rst ? 128'd0 : core_cfg_held[255:128];
  end

  // Channel receiver: clears in the first cycle, the read in the second
  logic              chan_request;
  logic              chan_step;
  logic              chan_take;
  logic [CLEARS-1:0] clear_now;

  csirx_sync u_chan_request (
    .clk (clk),
    .rst (rst),
    .d   (chan_toggle),
    .q   (chan_request)
  );

  assign chan_take = chan_request != chan_ack && !chan_step;
  assign clear_now = chan_take ? chan_clear : '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      chan_ack <= 1'b0;
      chan_step <= 1'b0;
    end else begin
      chan_step <= chan_take;
      if (chan_step) begin
        chan_ack <= ~chan_ack;
      end
    end
  end

  // Event inputs, registered once on their way from the engine and the ports
  logic [5:0]  event_valid_q;
  logic [17:0] event_port_q;
  logic [7:0]  overflow_sync;
  logic [7:0]  overflow_prev;
  logic [7:0]  sot_err_sync;
  logic [7:0]  sot_err_prev;

  always_ff @(posedge clk) begin
    if (rst) begin
      event_valid_q <= '0;
    end else begin
      event_valid_q <= event_valid;
    end
    event_port_q <= event_port;
  end

  csirx_sync #(
    .WIDTH (8)
  ) u_overflow_sync (
    .clk (clk),
    .rst (rst),
    .d   (overflow_toggle),
    .q   (overflow_sync)
  );

  csirx_sync #(
    .WIDTH (8)
  ) u_sot_err_sync (
    .clk (clk),
    .rst (rst),
    .d   (sot_err_toggle),
    .q   (sot_err_sync)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      overflow_prev <= '0;
      sot_err_prev <= '0;
    end else begin
      overflow_prev <= overflow_sync;
      sot_err_prev <= sot_err_sync;
    end
  end

  // Events by counter type. The engine's six types name one port each. The two byte-side
  // types wait as pending bits, and the lowest pending port of each is picked into a
  // register, so the pick stays off the incrementer path. A bit waits at most 8 cycles,
  // less than the time between two toggles of one port (a beat or a burst takes at least
  // 4 byte clocks), so no event is lost.
  logic [7:0]      overflow_edge;
  logic [7:0]      sot_err_edge;
  logic [7:0]      overflow_pending;
  logic [7:0]      sot_err_pending;
  logic [7:0]      overflow_pick;
  logic [7:0]      sot_err_pick;
  logic [1:0]      pick_valid;
  logic [1:0][2:0] pick_port;
  logic [7:0]      type_valid;
  logic [7:0][2:0] type_port;

  assign overflow_edge = (overflow_sync ^ overflow_prev) & ~port_reset;
  assign sot_err_edge = (sot_err_sync ^ sot_err_prev) & ~port_reset;

  // Lowest set bit
  assign overflow_pick = overflow_pending & (~overflow_pending + 8'd1);
  assign sot_err_pick = sot_err_pending & (~sot_err_pending + 8'd1);

  assign type_valid = {pick_valid, event_valid_q};
  assign type_port = {pick_port, event_port_q};

  always_ff @(posedge clk) begin
    if (rst) begin
      overflow_pending <= '0;
      sot_err_pending <= '0;
      pick_valid <= '0;
    end else begin
      overflow_pending <= (overflow_pending & ~overflow_pick) | overflow_edge;
      sot_err_pending <= (sot_err_pending & ~sot_err_pick) | sot_err_edge;
      pick_valid[0] <= overflow_pending != 8'd0;
      pick_valid[1] <= sot_err_pending != 8'd0;
    end
  end

  always_ff @(posedge clk) begin
    pick_port <= '0;
    for (int n = 0; n < 8; n++) begin
      if (overflow_pick[n]) begin
        pick_port[0] <= 3'(n);
      end
      if (sot_err_pick[n]) begin
        pick_port[1] <= 3'(n);
      end
    end
  end

  // Error counters, one saturating incrementer per type
  logic [63:0][15:0] counter;
  logic [7:0][15:0]  type_sum;

  for (genvar i = 0; i < 8; i++) begin : g_type
    logic [7:0][15:0] by_port;
    logic [15:0]      current;

    for (genvar n = 0; n < 8; n++) begin : g_by_port
      assign by_port[n] = counter[8*n + i];
    end

    assign current = by_port[type_port[i]];

    // Carries as flat AND terms, which keeps the increment shallow after the port mux
    assign type_sum[i][0] = ~current[0] | (&current);
    for (genvar b = 1; b < 16; b++) begin : g_bit
      assign type_sum[i][b] = (current[b] ^ (&current[b-1:0])) | (&current);
    end

    for (genvar n = 0; n < 8; n++) begin : g_port
      logic        hit;
      logic        restart;
      logic        counter_clk;
      logic [15:0] count;

      assign hit = type_valid[i] && type_port[i] == 3'(n);
      assign restart = rst || clear_now[8*n + i];

      csirx_clock_gate u_gate (
        .clk         (clk),
        .enable      (restart || hit),
        .test_enable (scan_en),
        .gclk        (counter_clk)
      );

      // A clear in the cycle of an increment leaves 1
      always_ff @(posedge counter_clk) begin
        count <= restart ? {15'd0, hit & ~rst} : type_sum[i];
      end

      assign counter[8*n + i] = count;
    end
  end

  // Backlog cycles and beats
  logic        perf_clear;
  logic        backlog_q;
  logic        tready_q;
  logic        accept_q;
  logic [31:0] perf_cycles;
  logic [31:0] perf_beats;

  assign perf_clear = clear_now[64];

  always_ff @(posedge clk) begin
    if (rst) begin
      backlog_q <= 1'b0;
      tready_q <= 1'b0;
      accept_q <= 1'b0;
    end else begin
      backlog_q <= &port_backlog;
      tready_q <= m_axis_tready;
      accept_q <= perf_accept;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || perf_clear) begin
      perf_cycles <= '0;
      perf_beats <= '0;
    end else if (backlog_q && tready_q) begin
      perf_cycles <= perf_cycles + 32'd1;
      if (accept_q) begin
        perf_beats <= perf_beats + 32'd1;
      end
    end
  end

  // Cycles with m_axis_tready high, up to 16. A sample taken in cycle c passes when
  // m_axis_tready was high in cycles c-17 to c-2, which are the 16 cycles before the
  // cycle in which a grant event or an engine event ends.
  logic [4:0] ready_run;
  logic       quiet;

  always_ff @(posedge clk) begin
    if (rst || !tready_q) begin
      ready_run <= '0;
    end else if (ready_run != 5'd16) begin
      ready_run <= ready_run + 5'd1;
    end
  end

  assign quiet = ready_run == 5'd16;

  // Grant timestamps in core cycles, as the engine counts its latency. A grant that finds
  // its port in reset is never read, so it is not queued, and a port entering reset may
  // lose bursts already granted; the queue is then marked out of step and emptied once no
  // grant has been taken for 16 cycles without hold, when every burst granted before has
  // reached E0.
  logic [7:0]      stamp;
  logic [7:0][7:0] stamp_queue;
  logic [2:0]      queue_head;
  logic [2:0]      queue_tail;
  logic [3:0]      queue_count;
  logic            grant_stale;
  logic            grant_taken;
  logic            queue_push;
  logic            queue_pop;
  logic [7:0]      ready_prev;
  logic            in_step;
  logic [4:0]      grant_idle;
  logic            queue_flush;

  assign grant_taken = grant_valid & ~hold;
  assign queue_push = grant_taken && !grant_stale && port_ready[grant_port] && queue_count != 4'd8;
  assign queue_pop = perf_first && queue_count != 4'd0;
  assign queue_flush = grant_idle == 5'd16 && !grant_taken;

  always_ff @(posedge clk) begin
    if (rst) begin
      stamp <= '0;
    end else begin
      stamp <= stamp + 8'd1;
    end
  end

  // Mirror of the tiles' rule: a grant seen in G0 while its port was in reset is never taken
  always_ff @(posedge clk) begin
    if (rst || grant_taken) begin
      grant_stale <= 1'b0;
    end else if (grant_valid && !port_ready[grant_port]) begin
      grant_stale <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || grant_taken) begin
      grant_idle <= '0;
    end else if (!hold && !queue_flush) begin
      grant_idle <= grant_idle + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_prev <= '0;
      in_step <= 1'b1;
    end else begin
      ready_prev <= port_ready;
      if ((ready_prev & ~port_ready) != 8'd0 || (grant_taken && queue_count == 4'd8)) begin
        in_step <= 1'b0;
      end else if (queue_flush) begin
        in_step <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || queue_flush) begin
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
    end else begin
      if (queue_push) begin
        queue_tail <= queue_tail + 3'd1;
      end
      if (queue_pop) begin
        queue_head <= queue_head + 3'd1;
      end
      queue_count <= queue_count + 4'(queue_push) - 4'(queue_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (queue_push) begin
      stamp_queue[queue_tail] <= stamp;
    end
  end

  // Latency samples, registered before the maxima
  logic       grant_sample_valid;
  logic [7:0] grant_sample;
  logic       engine_sample_valid;
  logic [7:0] engine_sample;
  logic [7:0] grant_max;
  logic [7:0] engine_max;

  always_ff @(posedge clk) begin
    if (rst) begin
      grant_sample_valid <= 1'b0;
      engine_sample_valid <= 1'b0;
    end else begin
      grant_sample_valid <= queue_pop && in_step && quiet && !perf_clear;
      engine_sample_valid <= perf_lat_valid && quiet && !perf_clear;
    end
    grant_sample <= stamp - stamp_queue[queue_head];
    engine_sample <= perf_lat;
  end

  always_ff @(posedge clk) begin
    if (rst || perf_clear) begin
      grant_max <= '0;
      engine_max <= '0;
    end else begin
      if (grant_sample_valid && grant_sample > grant_max) begin
        grant_max <= grant_sample;
      end
      if (engine_sample_valid && engine_sample > engine_max) begin
        engine_max <= engine_sample;
      end
    end
  end

  // Read data, held for the register side until the next request
  always_ff @(posedge clk) begin
    if (rst) begin
      core_data <= '0;
    end else if (chan_step && chan_read) begin
      if (chan_addr[6]) begin
        case (chan_addr[1:0])
          2'd1: core_data <= perf_cycles;
          2'd2: core_data <= perf_beats;
          2'd3: core_data <= {16'd0, engine_max, grant_max};
          default: core_data <= '0;
        endcase
      end else begin
        core_data <= {16'd0, counter[chan_addr[5:0]]};
      end
    end
  end

endmodule
