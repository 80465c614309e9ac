// Stream engine. Beats are registered at E0, have their header decoded and their bytes
// counted per port into E1, and merge with their context's line state into E2. The
// unpacker (E3, E4), the packer (E3 to E6) and the output stage follow. Each part of a
// context loops in its own stage and takes the newest copy of the context from a later
// stage, the last write of its group, or the macro read issued one cycle before.
module csirx_engine #(
  parameter int PIXEL_LANES = 16
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         in_valid,
  input  logic [127:0] in_data,
  input  logic [6:0]   in_tag,
  input  logic [2:0]   in_port,
  input  logic         in_first,

  // The context is read at E0, one cycle ahead of the merge, so the grant is not needed
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         grant_valid,
  input  logic [2:0]   grant_port,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         hold,

  input  logic [7:0]   port_reset,
  output logic [7:0]   port_flush,

  input  logic [127:0] vc_enable,
  input  logic [127:0] line_sync,

  output logic [5:0]   event_valid,
  output logic [17:0]  event_port,

  output logic         perf_accept,
  output logic         perf_first,
  output logic         perf_lat_valid,
  output logic [7:0]   perf_lat,

  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  output logic [255:0] m_axis_tdata,
  output logic [31:0]  m_axis_tkeep,
  output logic         m_axis_tlast,
  output logic [48:0]  m_axis_tuser
);

  localparam int P = PIXEL_LANES;
  localparam int RESIDUE_BYTES = (P < 16) ? 10 : 6;
  localparam int RESIDUE_INDEX = $clog2(RESIDUE_BYTES + 1);
  localparam int BEAT = 146;
  localparam int MERGE_BITS = 43;
  localparam int UNPACK_BITS = 53;

  // Data type to unpacking class
  function automatic logic [2:0] class_of(input logic [5:0] data_type);
    case (data_type)
      6'h2B: class_of = 3'd1;
      6'h2C: class_of = 3'd2;
      6'h2D: class_of = 3'd3;
      6'h2E: class_of = 3'd4;
      default: class_of = 3'd0;
    endcase
  endfunction

  function automatic logic supported(input logic [5:0] data_type);
    case (data_type)
      6'h1E, 6'h24, 6'h2A, 6'h2B, 6'h2C, 6'h2D, 6'h2E: supported = 1'b1;
      default: supported = 1'b0;
    endcase
  endfunction

  // Whole groups of the residue and a beat's payload, at most one word of components, as
  // a constant table for each residue count, indexed by class and payload count:
  // {bytes consumed, whole groups left, any components, components, residue}
  localparam int STEP_BITS = 16;
  localparam int RESIDUE_SLOTS = 2**RESIDUE_INDEX;

  function automatic logic [RESIDUE_SLOTS*5*32*STEP_BITS-1:0] build_steps();
    logic [RESIDUE_SLOTS*5*32*STEP_BITS-1:0] table_bits;
    for (int c = 0; c < 5; c++) begin
      int group_bytes;
      int group_components;
      case (c)
        0: begin
          group_bytes = 1;
          group_components = 1;
        end
        1: begin
          group_bytes = 5;
          group_components = 4;
        end
        2: begin
          group_bytes = 3;
          group_components = 2;
        end
        3: begin
          group_bytes = 7;
          group_components = 4;
        end
        default: begin
          group_bytes = 2;
          group_components = 1;
        end
      endcase
      for (int r = 0; r < RESIDUE_SLOTS; r++) begin
        for (int n = 0; n < 32; n++) begin
          int window;
          int groups;
          int left;
          window = r + n;
          groups = window / group_bytes;
          if (groups > P / group_components) begin
            groups = P / group_components;
          end
          left = window - groups * group_bytes;
          table_bits[STEP_BITS*(160*r+32*c+n) +: STEP_BITS] = {5'(groups * group_bytes),
                                                               1'(left >= group_bytes),
                                                               1'(groups != 0),
                                                               5'(groups * group_components),
                                                               4'(left)};
        end
      end
    end
    return table_bits;
  endfunction

  localparam logic [RESIDUE_SLOTS*5*32*STEP_BITS-1:0] STEP = build_steps();

  // We look steps up in a copy of the table with 256 entries for each residue count, indexed
  // by {residue, class, payload}, which Yosys reads as a multiplexer tree. A variable
  // part-select of the flat table becomes a shifter as wide as the table, and the read for
  // the RTL equivalence check runs out of memory on it. The entries of classes 5 to 7, which
  // never occur, continue the flat order into the next residue count, so each index reads
  // the entry that the flat table holds there. Past the flat table's end they repeat class 4
  // rather than X, which synthesis and the RTL check would each fill in their own way. Zeros
  // there made the residue loop 70 ps slower after synthesis.
  function automatic logic [RESIDUE_SLOTS*256*STEP_BITS-1:0] build_lookup();
    logic [RESIDUE_SLOTS*256*STEP_BITS-1:0] lookup;
    for (int r = 0; r < RESIDUE_SLOTS; r++) begin
      for (int i = 0; i < 256; i++) begin
        if (160 * r + i < RESIDUE_SLOTS * 160) begin
          lookup[STEP_BITS*(256*r+i) +: STEP_BITS] = STEP[STEP_BITS*(160*r+i) +: STEP_BITS];
        end else begin
          lookup[STEP_BITS*(256*r+i) +: STEP_BITS] = STEP[STEP_BITS*(160*r+128+i%32) +: STEP_BITS];
        end
      end
    end
    return lookup;
  endfunction

  logic [RESIDUE_SLOTS*256-1:0][STEP_BITS-1:0] step_lookup;

  assign step_lookup = build_lookup();

  // Pipeline clock, stopped by the hold. Only the core reset opens it.
  logic out_hold;
  logic out_hold_next;
  logic moving;
  logic pipe_clk;

  assign moving = ~out_hold;

  csirx_clock_gate u_pipe_gate (
    .clk         (clk),
    .enable      (moving | rst),
    .test_enable (scan_en),
    .gclk        (pipe_clk)
  );

  logic [7:0] cycle;

  always_ff @(posedge clk) begin
    if (rst) begin
      cycle <= '0;
    end else begin
      cycle <= cycle + 8'd1;
    end
  end

  //--------------------------------------------------------------------------------------
  // E0 input register and its skid entry
  //--------------------------------------------------------------------------------------

  logic            store;
  logic [BEAT-1:0] incoming;
  logic            head_valid;
  logic [BEAT-1:0] head;
  logic            skid_valid;
  logic [BEAT-1:0] skid;
  logic            take_head;
  logic            pop;
  logic            head_free;
  logic [1:0]      level;
  logic [1:0]      level_next;

  assign store = in_valid & ~hold & ~port_flush[in_port];
  assign incoming = {cycle + 8'd1, in_port, in_tag, in_data};
  assign pop = head_valid & take_head;
  assign head_free = ~head_valid | pop;

  always_ff @(posedge pipe_clk) begin
    if (rst) begin
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (head_free) begin
        head_valid <= skid_valid | store;
        skid_valid <= skid_valid & store;
      end else begin
        skid_valid <= skid_valid | store;
      end
    end
  end

  always_ff @(posedge pipe_clk) begin
    if (head_free) begin
      head <= skid_valid ? skid : incoming;
    end
    if (store && (skid_valid || !head_free)) begin
      skid <= incoming;
    end
  end

  // The hold is registered, so it is raised as the skid entry fills and the front end
  // stops before a third beat arrives. A header that will replay at E1 raises it a cycle
  // early, so the beat behind it waits in the front end, not at E0, where its wait would
  // add to that of a queued second word.
  logic replay_ahead;

  assign level = {1'b0, head_valid} + {1'b0, skid_valid};
  assign level_next = level + {1'b0, store} - {1'b0, pop};

  always_ff @(posedge clk) begin
    if (rst) begin
      hold <= 1'b0;
    end else begin
      hold <= out_hold_next | ((moving ? level_next : level) == 2'd2) | (moving & replay_ahead);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      perf_accept <= 1'b0;
      perf_first <= 1'b0;
    end else begin
      perf_accept <= in_valid & ~hold;
      perf_first <= in_valid & ~hold & in_first;
    end
  end

  //--------------------------------------------------------------------------------------
  // E1 header decode and byte count per port
  //--------------------------------------------------------------------------------------

  logic [127:0] head_data;
  logic [6:0]   head_tag;
  logic [2:0]   head_port;
  logic [7:0]   head_stamp;
  logic [5:0]   head_type;
  logic [3:0]   head_vc;
  logic [15:0]  head_count;
  logic         head_corrected;
  logic         head_uncorrectable;

  assign head_data = head[127:0];
  assign head_tag = head[134:128];
  assign head_port = head[137:135];
  assign head_stamp = head[145:138];

  csirx_hdr_decode u_hdr_decode (
    .header        (head_data[31:0]),
    .data_type     (head_type),
    .vc            (head_vc),
    .word_count    (head_count),
    .corrected     (head_corrected),
    .uncorrectable (head_uncorrectable)
  );

  // Per port: bytes still to come of the open packet (payload and CRC) and the channel
  // of its last header
  logic [16:0] port_left [8];
  logic [7:0]  port_long;
  logic [2:0]  port_class [8];
  logic [7:0]  port_sync;
  logic [3:0]  port_vc [8];
  logic [7:0]  discard;

  // E1 slot
  logic         e1_valid;
  logic         e1_term;
  logic [2:0]   e1_port;
  logic [3:0]   e1_vc;
  logic         e1_sop;
  logic         e1_eop;
  logic         e1_err;
  logic [3:0]   e1_bytes;
  logic [5:0]   e1_type;
  logic [3:0]   e1_header_vc;
  logic [15:0]  e1_count;
  logic         e1_corrected;
  logic         e1_uncorrectable;
  logic         e1_fields_fixed;
  logic         e1_replayed;
  logic         e1_enabled;
  logic         e1_sync;
  logic         e1_long;
  logic         e1_packet_end;
  logic         e1_crc_done;
  logic         e1_length_error;
  logic         e1_overflow;
  logic [2:0]   e1_class;
  logic [4:0]   e1_payload;
  logic [4:0]   e1_crc_count;
  logic [127:0] e1_data;
  logic [7:0]   e1_stamp;

  // A header runs through E1 once more, at the cost of one bubble, when its correction
  // changed the channel bits that addressed the context read, or the type or word count of
  // a long packet, from which its byte counts were taken. A frame or line boundary takes
  // its corrected type and number from the decoder at E1 and is not replayed.
  logic e2_valid;
  logic e2_extra;
  logic replay;
  logic e1_keep;
  logic e1_free;
  logic term_request;
  logic term_inject;
  logic [2:0] term_port;
  logic [3:0] term_vc;

  assign replay = e1_valid & ~e1_term & e1_sop & e1_corrected & ~e1_replayed
                & ((e1_header_vc != e1_vc) | (e1_fields_fixed & (e1_type >= 6'h10)));
  assign e1_keep = e1_valid & (e2_extra | replay);
  assign e1_free = ~e1_keep;
  assign term_inject = term_request & e1_free;
  assign take_head = e1_free & ~term_inject;

  // Byte counts of a beat. A packet has WC payload bytes and 2 CRC bytes after its
  // header, and we count what is left of both. At a header the count starts from WC + 2,
  // which is WC with 2 taken off the beat's bytes instead, so one subtraction serves
  // every beat. It is split at bit 5 with the upper part worked out ahead for each carry.
  // Result: {bytes left, payload, CRC bytes, CRC done, too short, too long}
  function automatic logic [29:0] count_bytes(input logic sop, input logic eop, input logic err,
                                              input logic [3:0] bytes, input logic is_long,
                                              input logic [16:0] left_base);
    logic [4:0]  avail_raw;
    logic [4:0]  avail;
    logic [6:0]  take;
    logic [6:0]  low;
    logic [11:0] high;
    logic        negative;
    logic        empty_after;
    logic [5:0]  left_small;
    logic        payload_all;
    logic [4:0]  payload_take;
    logic        too_short;
    avail_raw = (eop && bytes != 4'd0) ? {1'b0, bytes} : 5'd16;
    if (err) begin
      avail = 5'd0;
    end else if (sop) begin
      avail = (avail_raw > 5'd4) ? avail_raw - 5'd4 : 5'd0;
    end else begin
      avail = avail_raw;
    end
    take = sop ? 7'(avail) - 7'd2 : 7'(avail);

    // left_base - take, with the low part from -16 to 33
    low = {2'b00, left_base[4:0]} - take;
    if (low[6]) begin
      high = left_base[16:5] - 12'd1;
    end else if (low[5]) begin
      high = left_base[16:5] + 12'd1;
    end else begin
      high = left_base[16:5];
    end
    negative = low[6] & (left_base[16:5] == 12'd0);
    empty_after = negative | ({high, low[4:0]} == 17'd0);

    // bytes left before this beat when they are fewer than the beat brings
    left_small = 6'(avail) + low[5:0];
    payload_all = ~negative & ~((high == 12'd0) & (low[4:0] < 5'd2));
    payload_take = payload_all ? avail : ((left_small >= 6'd2) ? 5'(left_small - 6'd2) : 5'd0);
    too_short = is_long & eop & ~err & ~empty_after;

    if (!is_long) begin
      count_bytes = '0;
    end else begin
      count_bytes = {negative ? 17'd0 : {high, low[4:0]},
                     too_short ? avail : payload_take,
                     negative ? left_small[4:0] : avail,
                     (sop | (left_base != 17'd0)) & empty_after,
                     too_short,
                     eop & ~err & negative};
    end
  endfunction

  // Byte count and long-packet flag of the head beat's port, see below
  logic [16:0] head_port_left;
  logic        head_port_long;

  // The buffer head
  logic        head_sop;
  logic [3:0]  head_ctx_vc;
  logic        head_long;
  logic [16:0] head_left;
  logic [29:0] head_counts;
  logic [2:0]  head_class;
  logic        head_enabled;
  logic        head_sync;

  assign head_sop = head_tag[6];
  assign head_ctx_vc = head_sop ? {head_data[31:30], head_data[7:6]} : port_vc[head_port];
  assign head_long = head_sop ? (head_data[5:0] >= 6'h10) : head_port_long;
  assign head_left = head_sop ? {1'b0, head_data[23:8]} : head_port_left;
  assign head_counts = count_bytes(head_sop, head_tag[5], head_tag[4], head_tag[3:0], head_long, head_left);
  assign head_class = head_sop ? class_of(head_data[5:0]) : port_class[head_port];
  assign head_enabled = vc_enable[{head_port, head_ctx_vc}];
  assign head_sync = head_sop ? line_sync[{head_port, head_ctx_vc}] : port_sync[head_port];

  // The replay condition of E1, taken on the head beat as it moves there
  assign replay_ahead = take_head & head_valid & ~port_flush[head_port] & head_sop & head_corrected
                      & ((head_vc != head_ctx_vc)
                         | (((head_type != head_data[5:0]) | (head_count != head_data[23:8]))
                            & (head_type >= 6'h10)));

  // The replayed header, with its corrected fields, all from E1 registers
  logic        replay_long;
  logic [29:0] replay_counts;

  assign replay_long = e1_type >= 6'h10;
  assign replay_counts = count_bytes(1'b1, e1_eop, e1_err, e1_bytes, replay_long, {1'b0, e1_count});

  // Beat into E1
  logic        src_sop;
  logic        src_eop;
  logic        src_err;
  logic [3:0]  src_bytes;
  logic [2:0]  src_port;
  logic [3:0]  src_vc;
  logic        is_long;
  logic [29:0] counts;
  logic [2:0]  src_class;
  logic        src_enabled;
  logic        src_sync;

  assign src_port = replay ? e1_port : head_port;
  assign src_vc = replay ? e1_header_vc : head_ctx_vc;
  assign src_sop = replay | head_sop;
  assign src_eop = replay ? e1_eop : head_tag[5];
  assign src_err = replay ? e1_err : head_tag[4];
  assign src_bytes = replay ? e1_bytes : head_tag[3:0];
  assign is_long = replay ? replay_long : head_long;
  assign counts = replay ? replay_counts : head_counts;
  assign src_class = replay ? class_of(e1_type) : head_class;
  assign src_enabled = replay ? vc_enable[{e1_port, e1_header_vc}] : head_enabled;
  assign src_sync = replay ? line_sync[{e1_port, e1_header_vc}] : head_sync;

  logic load_beat;

  assign load_beat = replay | (take_head & head_valid & ~port_flush[head_port]);

  // The head beat's byte count and long-packet flag are registered a cycle ahead, so that
  // the port select stays off the byte count. What the beat leaving the head writes at the
  // same edge is forwarded.
  logic [2:0] next_port;
  logic       next_hit;

  assign next_port = head_free ? (skid_valid ? skid[137:135] : in_port) : head_port;
  assign next_hit = load_beat & (src_port == next_port);

  always_ff @(posedge pipe_clk) begin
    if (rst || port_flush[next_port]) begin
      head_port_long <= 1'b0;
    end else if (next_hit) begin
      head_port_long <= is_long & ~src_eop;
    end else begin
      head_port_long <= port_long[next_port];
    end
    head_port_left <= next_hit ? counts[29:13] : port_left[next_port];
  end

  always_ff @(posedge pipe_clk) begin
    if (rst) begin
      e1_valid <= 1'b0;
    end else if (replay | e1_keep) begin
      e1_valid <= 1'b1;
    end else if (term_inject) begin
      e1_valid <= 1'b1;
    end else begin
      e1_valid <= head_valid & ~port_flush[head_port];
    end
  end

  always_ff @(posedge pipe_clk) begin
    if (replay | ~(e1_keep | term_inject)) begin
      e1_term <= 1'b0;
      e1_port <= src_port;
      e1_vc <= src_vc;
      e1_sop <= src_sop;
      e1_eop <= src_eop;
      e1_err <= src_err;
      e1_bytes <= src_bytes;
      e1_replayed <= replay;
      e1_enabled <= src_enabled;
      e1_sync <= src_sync;
      e1_long <= is_long;
      e1_packet_end <= is_long & src_eop;
      e1_crc_done <= counts[2];
      e1_length_error <= counts[1] | counts[0];
      e1_overflow <= is_long & src_eop & src_err;
      e1_class <= src_class;
      e1_payload <= counts[12:8];
      e1_crc_count <= counts[7:3];
    end else if (term_inject) begin
      e1_term <= 1'b1;
      e1_port <= term_port;
      e1_vc <= term_vc;
      e1_sop <= 1'b0;
      e1_replayed <= 1'b0;
    end
    if (~(replay | e1_keep | term_inject)) begin
      e1_type <= head_type;
      e1_header_vc <= head_vc;
      e1_count <= head_count;
      e1_corrected <= head_corrected;
      e1_uncorrectable <= head_uncorrectable;
      e1_fields_fixed <= (head_type != head_data[5:0]) | (head_count != head_data[23:8]);
      e1_data <= head_tag[6] ? {32'd0, head_data[127:32]} : head_data;
      e1_stamp <= head_stamp;
    end
  end

  // Per-port state, cleared while the port flushes
  always_ff @(posedge pipe_clk) begin
    if (rst) begin
      port_long <= '0;
      for (int n = 0; n < 8; n++) begin
        port_vc[n] <= '0;
      end
    end else begin
      if (load_beat) begin
        port_long[src_port] <= is_long & ~src_eop;
        if (src_sop) begin
          port_vc[src_port] <= src_vc;
        end
      end
      for (int n = 0; n < 8; n++) begin
        if (port_flush[n]) begin
          port_long[n] <= 1'b0;
          port_vc[n] <= '0;
        end
      end
    end
  end

  always_ff @(posedge pipe_clk) begin
    if (load_beat) begin
      port_left[src_port] <= counts[29:13];
      port_class[src_port] <= src_class;
      port_sync[src_port] <= src_sync;
    end
  end

  //--------------------------------------------------------------------------------------
  // E2 context merge
  //--------------------------------------------------------------------------------------

  // Merge state layout, also the macro 0 word
  localparam int FRAME = 0;
  localparam int LINE = 16;
  localparam int LINE_TYPE = 32;
  localparam int OPEN = 38;
  localparam int RESIDUE = 39;

  logic [MERGE_BITS-1:0] merge_view;
  logic [6:0]            e2_ctx;
  logic [MERGE_BITS-1:0] e2_state;
  logic                  e3_valid;
  logic [6:0]            e3_ctx;
  logic [MERGE_BITS-1:0] e3_state;
  logic                  e4_valid;
  logic [6:0]            e4_ctx;
  logic [MERGE_BITS-1:0] e4_state;
  logic                  e2_end_due;
  logic [2:0]            e2_class;
  logic [7:0]            e2_stamp;

  // Slot into E2: the next slot of the E2 context when E2 asks for one, else E1
  logic       merge_pseudo;
  logic       merge_beat;
  logic       merge_valid;
  logic [6:0] e1_ctx;
  logic [6:0] merge_ctx;

  assign e1_ctx = {e1_port, e1_vc};
  assign merge_pseudo = e2_extra;
  assign merge_beat = ~e2_extra & e1_valid & ~replay & (e1_term | ~port_flush[e1_port]);
  assign merge_valid = merge_pseudo | merge_beat;
  assign merge_ctx = merge_pseudo ? e2_ctx : e1_ctx;

  // Newest merge state of the context. The matches with E2 to E4 are registered (see
  // the context matches further down), and the line number is incremented on each copy
  // ahead of the select, to keep the adder off the macro read path.
  logic                  select_e2;
  logic                  next_hit_e3;
  logic                  next_hit_e4;
  logic [MERGE_BITS-1:0] state;
  logic [15:0]           line_plus;

  always_comb begin
    if (select_e2) begin
      state = e2_state;
      line_plus = e2_state[LINE +: 16] + 16'd1;
    end else if (next_hit_e3) begin
      state = e3_state;
      line_plus = e3_state[LINE +: 16] + 16'd1;
    end else if (next_hit_e4) begin
      state = e4_state;
      line_plus = e4_state[LINE +: 16] + 16'd1;
    end else begin
      state = merge_view;
      line_plus = merge_view[LINE +: 16] + 16'd1;
    end
  end

  // Packet of the E1 beat
  logic       short_type;
  logic       header_enabled;
  logic       header_long;
  logic       header_short;
  logic       active;
  logic       frame_start;
  logic       frame_end;
  logic       line_start_packet;
  logic       line_end_packet;
  logic       long_begin;
  logic       line_begin;
  logic       beat;

  assign beat = merge_beat & ~e1_term;
  assign short_type = e1_type < 6'h10;
  assign header_enabled = e1_sop & ~e1_uncorrectable & e1_enabled;
  assign header_long = header_enabled & ~short_type & supported(e1_type);
  assign header_short = beat & header_enabled & short_type;
  assign active = beat & (e1_sop ? header_long : (e1_long & ~discard[e1_port]));

  assign frame_start = header_short & (e1_type == 6'h00);
  assign frame_end = header_short & (e1_type == 6'h01);
  assign line_start_packet = header_short & (e1_type == 6'h02) & e1_sync;
  assign line_end_packet = header_short & (e1_type == 6'h03) & e1_sync;
  assign long_begin = active & e1_sop & ~(e1_sync & state[OPEN]);
  assign line_begin = long_begin | (line_end_packet & ~state[OPEN]);

  // Residue loop: every residue count is worked out ahead, the state only selects.
  localparam int STEP_USED = (P < 16) ? STEP_BITS : 11;

  logic [STEP_USED-1:0] step [RESIDUE_SLOTS];
  logic [STEP_USED-1:0] pseudo_step;

  // Bits 10:9 (groups left, any components) serve only the residue passes below 16 lanes
  /* verilator lint_off UNUSEDSIGNAL */
  logic [10:0]          step_sel;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [3:0]           residue;
  logic                 slot_active;
  logic [4:0]           components;
  logic [3:0]           residue_next;

  // Slots of the E1 beat, one for each residue count
  always_comb begin
    for (int r = 0; r < RESIDUE_SLOTS; r++) begin
      step[r] = STEP_USED'(step_lookup[{RESIDUE_INDEX'(r), e1_class, e1_payload}]);
    end
  end

  // A slot asked for by E2 has no payload, and its residue is a register
  logic [RESIDUE_INDEX-1:0] e2_residue_next;

  assign e2_residue_next = e2_state[RESIDUE +: RESIDUE_INDEX];
  assign pseudo_step = STEP_USED'(step_lookup[{e2_residue_next, e2_class, 5'd0}]);

  // A line end packet finds less than a group in the residue, see the residue pass
  // below, so it unpacks nothing. The step is selected on each copy of the residue, so
  // that only the macro's copy goes through the table select after the read.
  logic [10:0] step_e2;
  logic [10:0] step_e3;
  logic [10:0] step_e4;
  logic [10:0] step_view;

  assign step_e2 = step[e2_state[RESIDUE +: RESIDUE_INDEX]][10:0];
  assign step_e3 = step[e3_state[RESIDUE +: RESIDUE_INDEX]][10:0];
  assign step_e4 = step[e4_state[RESIDUE +: RESIDUE_INDEX]][10:0];
  assign step_view = step[merge_view[RESIDUE +: RESIDUE_INDEX]][10:0];

  always_comb begin
    if (merge_pseudo) begin
      step_sel = pseudo_step[10:0];
    end else if (select_e2) begin
      step_sel = step_e2;
    end else if (next_hit_e3) begin
      step_sel = step_e3;
    end else if (next_hit_e4) begin
      step_sel = step_e4;
    end else begin
      step_sel = step_view;
    end
  end

  assign residue = state[RESIDUE +: 4];
  assign slot_active = merge_pseudo | active;
  assign components = slot_active ? step_sel[8:4] : 5'd0;
  assign residue_next = slot_active ? step_sel[3:0] : residue;

  // Line end: a line's last beat ends the line in its own slot, also when it makes two
  // words, which the packer sends out from that one slot.
  logic end_due;
  logic terminate;
  logic split;
  logic line_end;
  logic extra;

  assign end_due = merge_pseudo ? e2_end_due : ((active & e1_packet_end & ~e1_sync) | line_end_packet);
  assign terminate = merge_beat & e1_term;
  assign line_end = terminate | (end_due & ~split);

  // Whole groups must not stay in the residue past a packet, since the next packet may
  // have another data type. Below 16 lanes the window also limits the residue to 6 bytes
  // before a full beat. Either takes a residue pass in the next slot, and a line end waits
  // for the last pass. At 16 lanes a beat never leaves a whole group behind, so there are
  // no residue passes.
  if (P < 16) begin : g_residue_pass
    logic groups_left;

    assign groups_left = active & e1_packet_end & step_sel[10];
    assign split = end_due & slot_active & step_sel[9] & step_sel[10];
    assign extra = split | (merge_valid & ~end_due & ~terminate & (groups_left | (residue_next > 4'd6)));
  end else begin : g_no_residue_pass
    assign split = 1'b0;
    assign extra = 1'b0;
  end

  logic [MERGE_BITS-1:0] state_next;

  always_comb begin
    state_next = state;
    if (frame_start) begin
      state_next[FRAME +: 16] = e1_count;
      state_next[LINE +: 16] = 16'd0;
    end else if (line_start_packet) begin
      state_next[LINE +: 16] = e1_count;
    end else if (long_begin && !e1_sync) begin
      state_next[LINE +: 16] = line_plus;
    end
    if (long_begin) begin
      state_next[LINE_TYPE +: 6] = e1_type;
    end
    state_next[OPEN] = ~line_end & (state[OPEN] | long_begin);
    state_next[RESIDUE +: 4] = line_end ? 4'd0 : residue_next;
  end

  // Per-port discard of a packet's remaining beats
  always_ff @(posedge pipe_clk) begin
    if (rst) begin
      discard <= '0;
    end else begin
      if (beat) begin
        if (e1_sop) begin
          discard[e1_port] <= ~header_long & ~e1_eop;
        end else if (e1_eop) begin
          discard[e1_port] <= 1'b0;
        end
      end
      for (int n = 0; n < 8; n++) begin
        if (port_flush[n]) begin
          discard[n] <= 1'b0;
        end
      end
    end
  end

  // E2 registers
  logic [127:0] e2_data;
  logic [4:0]   e2_payload;
  logic [3:0]   e2_residue;
  logic [4:0]   e2_components;
  logic         e2_line_end;
  logic         e2_terminate;
  logic         e2_frame_start;
  logic         e2_frame_end;
  logic         e2_line_begin;
  logic         e2_inherit;
  logic         e2_first;
  logic         e2_error;
  logic [5:0]   e2_type;
  logic [15:0]  e2_frame;
  logic [15:0]  e2_line;
  logic         e2_sop;
  logic [4:0]   e2_crc_count;
  logic         e2_crc_done;
  logic [15:0]  e2_crc_prev;
  logic [15:0]  crc_out;
  logic [15:0]  port_crc_value [8];

  always_ff @(posedge pipe_clk) begin
    if (rst) begin
      e2_valid <= 1'b0;
      e2_extra <= 1'b0;
    end else begin
      e2_valid <= merge_valid;
      e2_extra <= merge_valid & extra;
    end
  end

  always_ff @(posedge pipe_clk) begin
    e2_ctx <= merge_ctx;
    e2_state <= state_next;
    e2_end_due <= split;
    e2_class <= merge_pseudo ? e2_class : e1_class;
    e2_stamp <= merge_pseudo ? e2_stamp : e1_stamp;
    e2_data <= e1_data;
    e2_payload <= active ? e1_payload : 5'd0;
    e2_residue <= residue;
    e2_components <= components;
    e2_line_end <= line_end;
    e2_terminate <= terminate;
    e2_frame_start <= frame_start;
    e2_frame_end <= frame_end;
    e2_line_begin <= line_begin;
    e2_inherit <= merge_pseudo;
    e2_first <= beat;
    e2_error <= active & (e1_length_error | e1_overflow);
    e2_type <= frame_start ? 6'h00 : frame_end ? 6'h01 : state_next[LINE_TYPE +: 6];
    e2_frame <= (frame_start | frame_end) ? e1_count : state_next[FRAME +: 16];
    e2_line <= (frame_start | frame_end) ? 16'd0 : state_next[LINE +: 16];
    e2_sop <= beat & e1_sop;
    e2_crc_count <= beat ? e1_crc_count : 5'd0;
    e2_crc_done <= active & e1_crc_done;
    if (e2_valid && e2_ctx[6:4] == merge_ctx[6:4]) begin
      e2_crc_prev <= crc_out;
    end else begin
      e2_crc_prev <= port_crc_value[merge_ctx[6:4]];
    end
  end

  //--------------------------------------------------------------------------------------
  // E3 and E4: CRC, and the merge state carried to its write-back
  //--------------------------------------------------------------------------------------

  // Running CRC per port, a one-cycle loop around E2 for beats of one port. A slot
  // without CRC bytes (count 0) passes the value on.
  csirx_crc16 u_crc (
    .crc_in  (e2_sop ? 16'hFFFF : e2_crc_prev),
    .data    (e2_data),
    .count   (e2_crc_count),
    .crc_out (crc_out)
  );

  always_ff @(posedge pipe_clk) begin
    if (e2_valid) begin
      port_crc_value[e2_ctx[6:4]] <= crc_out;
    end
  end

  logic        e3_crc_done;
  logic [15:0] e3_crc;
  logic        e4_crc_bad;

  always_ff @(posedge pipe_clk) begin
    if (rst) begin
      e3_valid <= 1'b0;
      e4_valid <= 1'b0;
    end else begin
      e3_valid <= e2_valid;
      e4_valid <= e3_valid;
    end
  end

  always_ff @(posedge pipe_clk) begin
    e3_ctx <= e2_ctx;
    e3_state <= e2_state;
    e3_crc_done <= e2_valid & e2_crc_done;
    e3_crc <= crc_out;
    e4_ctx <= e3_ctx;
    e4_state <= e3_state;
  end

  // CRC check: the CRC of payload and received CRC together is zero
  logic crc_bad;

  assign crc_bad = e3_crc_done & (e3_crc != 16'd0);

  always_ff @(posedge pipe_clk) begin
    e4_crc_bad <= crc_bad;
  end

  // E5 and E6 tags for the group B write-back
  logic       e5_valid;
  logic [6:0] e5_ctx;
  logic       e6_valid;
  logic [6:0] e6_ctx;

  always_ff @(posedge pipe_clk) begin
    if (rst) begin
      e5_valid <= 1'b0;
      e6_valid <= 1'b0;
    end else begin
      e5_valid <= e4_valid;
      e6_valid <= e5_valid;
    end
  end

  always_ff @(posedge pipe_clk) begin
    e5_ctx <= e4_ctx;
    e6_ctx <= e5_ctx;
  end

  // Context read for the slot entering E1, one cycle ahead of the merge: the slot E1
  // holds (replayed with its corrected channel), or the next one
  logic [6:0] read_held;
  logic [6:0] read_new;

  assign read_held = replay ? {e1_port, e1_header_vc} : e1_ctx;
  assign read_new = term_request ? {term_port, term_vc} : {head_port, head_ctx_vc};

  // Context matches between neighbouring slots, registered a cycle ahead. The pipeline
  // moves one stage per clock, so the slot entering a stage meets next cycle what is one
  // stage ahead of it now. Both candidates for the next E1 slot are compared and the
  // late hold only chooses.
  logic       hit_e3;
  logic       hit_e4;
  logic       hit_e6;
  logic [2:0] held_hits;
  logic [2:0] new_hits;
  logic [2:0] next_hits;

  assign held_hits = {e3_valid & (read_held == e3_ctx),
                      e2_valid & (read_held == e2_ctx),
                      merge_valid & (read_held == merge_ctx)};
  assign new_hits = {e3_valid & (read_new == e3_ctx),
                     e2_valid & (read_new == e2_ctx),
                     merge_valid & (read_new == merge_ctx)};
  assign next_hits = e1_keep ? held_hits : new_hits;

  always_ff @(posedge pipe_clk) begin
    if (rst) begin
      next_hit_e3 <= 1'b0;
      next_hit_e4 <= 1'b0;
      select_e2 <= 1'b0;
      hit_e3 <= 1'b0;
      hit_e4 <= 1'b0;
      hit_e6 <= 1'b0;
    end else begin
      next_hit_e3 <= next_hits[1];
      next_hit_e4 <= next_hits[2];
      select_e2 <= next_hits[0] | (merge_valid & extra);
      hit_e3 <= e2_valid & (merge_ctx == e2_ctx);
      hit_e4 <= e3_valid & (merge_ctx == e3_ctx);
      hit_e6 <= e5_valid & (e4_ctx == e5_ctx);
    end
  end

  //--------------------------------------------------------------------------------------
  // Context store, unpacker, packer, output stage
  //--------------------------------------------------------------------------------------

  logic [UNPACK_BITS-1:0] unpack_view;
  logic [16*P-16:0]       word_view;
  logic                   a_write;
  logic                   b_write;
  logic [47:0]            residue_out;
  logic [3:0]             e4_count;
  logic                   e4_emitted;
  logic [16*P-16:0]       partial_out;
  logic                   invalidate;
  logic [2:0]             seq_port;

  // A context part is written back as the last slot of a run of its context leaves
  assign a_write = e4_valid & ~(e3_valid & (e3_ctx == e4_ctx));
  assign b_write = e6_valid & ~(e5_valid & (e5_ctx == e6_ctx));

  csirx_ctx_store #(
    .MERGE_BITS  (MERGE_BITS),
    .UNPACK_BITS (UNPACK_BITS),
    .WORD_BITS   (16 * P - 15)
  ) u_ctx_store (
    .clk                 (clk),
    .pipe_clk            (pipe_clk),
    .rst                 (rst),
    .moving              (moving),
    .merge_read_held     (read_held),
    .merge_read_new      (read_new),
    .merge_read_hold     (e1_keep),
    .merge_view          (merge_view),
    .unpack_read_address (e1_ctx),
    .unpack_view         (unpack_view),
    .word_read_address   (e4_ctx),
    .word_view           (word_view),
    .a_write             (a_write),
    .a_address           (e4_ctx),
    .a_merge             (e4_state),
    .a_unpack            ({e4_emitted, e4_count, residue_out}),
    .b_write             (b_write),
    .b_address           (e6_ctx),
    .b_data              (partial_out),
    .invalidate          (invalidate),
    .invalidate_port     (seq_port)
  );

  logic [16*P-1:0] unpacked;

  csirx_unpack #(
    .PIXEL_LANES (P)
  ) u_unpack (
    .clk           (pipe_clk),
    .payload       (e2_data),
    .payload_count (e2_payload),
    .residue_count (e2_residue),
    .data_class    (e2_class),
    .hit_e3        (hit_e3),
    .hit_e4        (hit_e4),
    .residue_view  (unpack_view[47:0]),
    .components    (unpacked),
    .residue_out   (residue_out)
  );

  logic         word_valid;
  logic         word_line;
  logic [255:0] word_data;
  logic [4:0]   word_keep;
  logic         word_last;
  logic [48:0]  word_user;
  logic         word_first;
  logic [7:0]   word_stamp;
  logic         word_second;
  logic [255:0] second_data;
  logic [4:0]   second_keep;
  logic [48:0]  second_user;
  logic         next_valid;
  logic         next_second;

  csirx_out_pack #(
    .PIXEL_LANES (P)
  ) u_out_pack (
    .clk              (pipe_clk),
    .rst              (rst),
    .slot_valid       (e2_valid),
    .slot_components  (e2_components),
    .slot_line_end    (e2_line_end),
    .slot_terminate   (e2_terminate),
    .slot_frame_start (e2_frame_start),
    .slot_frame_end   (e2_frame_end),
    .slot_line_begin  (e2_line_begin),
    .slot_inherit     (e2_inherit),
    .slot_first       (e2_first),
    .slot_error       (e2_error),
    .slot_stamp       (e2_stamp),
    .slot_port        (e2_ctx[6:4]),
    .slot_vc          (e2_ctx[3:0]),
    .slot_data_type   (e2_type),
    .slot_frame       (e2_frame),
    .slot_line        (e2_line),
    .hit_e3           (hit_e3),
    .hit_e4           (hit_e4),
    .count_view       (unpack_view[52:48]),
    .components       (unpacked),
    .crc_error        (e4_crc_bad),
    .e4_count         (e4_count),
    .e4_emitted       (e4_emitted),
    .hit_e6           (hit_e6),
    .word_view        (word_view),
    .partial_out      (partial_out),
    .next_valid       (next_valid),
    .next_second      (next_second),
    .word_valid       (word_valid),
    .word_line        (word_line),
    .word_data        (word_data),
    .word_keep        (word_keep),
    .word_last        (word_last),
    .word_user        (word_user),
    .word_first       (word_first),
    .word_stamp       (word_stamp),
    .word_second      (word_second),
    .second_data      (second_data),
    .second_keep      (second_keep),
    .second_user      (second_user)
  );

  csirx_out_stage u_out_stage (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .word_valid     (word_valid),
    .word_data      (word_data),
    .word_keep      (word_keep),
    .word_last      (word_last),
    .word_user      (word_user),
    .word_first     (word_first),
    .word_stamp     (word_stamp),
    .word_second    (word_second),
    .second_data    (second_data),
    .second_keep    (second_keep),
    .second_user    (second_user),
    .next_valid     (next_valid),
    .next_second    (next_second),
    .cycle          (cycle),
    .out_hold       (out_hold),
    .out_hold_next  (out_hold_next),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (m_axis_tready),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tkeep   (m_axis_tkeep),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tuser   (m_axis_tuser),
    .perf_lat_valid (perf_lat_valid),
    .perf_lat       (perf_lat)
  );

  //--------------------------------------------------------------------------------------
  // Open lines and port reset
  //--------------------------------------------------------------------------------------

  // A context's line is open on the output from its first word to its last
  logic [127:0] open_line;

  always_ff @(posedge pipe_clk) begin
    if (rst) begin
      open_line <= '0;
    end else begin
      if (word_valid && word_line) begin
        open_line[e6_ctx] <= ~(word_last | word_second);
      end
      if (invalidate) begin
        open_line[16*seq_port +: 16] <= '0;
      end
    end
  end

  // A port reset is latched in port_flush at once, also during a hold. Its beats are
  // dropped from E0 to E2 entry, beats already merged run out, each open line of the
  // port is then ended by a terminating slot, and its contexts are invalidated.
  localparam logic [1:0] SEQ_IDLE = 2'd0;
  localparam logic [1:0] SEQ_DRAIN = 2'd1;
  localparam logic [1:0] SEQ_TERM = 2'd2;
  localparam logic [1:0] SEQ_WAIT = 2'd3;

  logic [1:0]  seq_state;
  logic [15:0] seq_mask;
  logic [7:0]  flush_done;
  logic [7:0]  pending;
  logic [2:0]  pending_port;
  logic        merged_present;
  logic        port_present;
  logic        sequence_done;
  logic [3:0]  quiet [8];

  assign pending = port_flush & ~flush_done;

  always_comb begin
    pending_port = 3'd0;
    for (int n = 7; n >= 0; n--) begin
      if (pending[n]) begin
        pending_port = 3'(n);
      end
    end
  end

  always_comb begin
    term_vc = 4'd0;
    for (int v = 15; v >= 0; v--) begin
      if (seq_mask[v]) begin
        term_vc = 4'(v);
      end
    end
  end

  assign term_port = seq_port;
  assign term_request = (seq_state == SEQ_TERM) & (seq_mask != 16'd0);

  always_comb begin
    merged_present = (e2_valid & (e2_ctx[6:4] == seq_port))
                   | (e3_valid & (e3_ctx[6:4] == seq_port))
                   | (e4_valid & (e4_ctx[6:4] == seq_port))
                   | (e5_valid & (e5_ctx[6:4] == seq_port))
                   | (e6_valid & (e6_ctx[6:4] == seq_port));
    port_present = merged_present
                 | (e1_valid & (e1_port == seq_port))
                 | (head_valid & (head_port == seq_port))
                 | (skid_valid & (skid[137:135] == seq_port));
  end

  assign invalidate = (seq_state == SEQ_WAIT) & ~port_present;
  assign sequence_done = invalidate;

  always_ff @(posedge pipe_clk) begin
    if (rst) begin
      seq_state <= SEQ_IDLE;
      seq_port <= '0;
      seq_mask <= '0;
    end else begin
      case (seq_state)
        SEQ_IDLE: begin
          if (pending != 8'd0) begin
            seq_state <= SEQ_DRAIN;
            seq_port <= pending_port;
          end
        end
        SEQ_DRAIN: begin
          if (!merged_present) begin
            seq_state <= SEQ_TERM;
            seq_mask <= open_line[16*seq_port +: 16];
          end
        end
        SEQ_TERM: begin
          if (seq_mask == 16'd0) begin
            seq_state <= SEQ_WAIT;
          end else if (term_inject) begin
            seq_mask[term_vc] <= 1'b0;
          end
        end
        default: begin
          if (!port_present) begin
            seq_state <= SEQ_IDLE;
          end
        end
      endcase
    end
  end

  // port_flush clears once the sequence is done and the port has been out of reset for
  // eight cycles in which the front end moved, so no beat of it can still arrive.
  always_ff @(posedge clk) begin
    if (rst) begin
      port_flush <= '0;
      flush_done <= '0;
      for (int n = 0; n < 8; n++) begin
        quiet[n] <= '0;
      end
    end else begin
      for (int n = 0; n < 8; n++) begin
        if (port_reset[n]) begin
          quiet[n] <= '0;
        end else if (!hold && quiet[n] != 4'd8) begin
          quiet[n] <= quiet[n] + 4'd1;
        end

        if (port_flush[n] && flush_done[n] && quiet[n] == 4'd8 && !port_reset[n]) begin
          port_flush[n] <= 1'b0;
          flush_done[n] <= 1'b0;
        end else begin
          if (port_reset[n]) begin
            port_flush[n] <= 1'b1;
          end
          if (moving && sequence_done && seq_port == 3'(n)) begin
            flush_done[n] <= 1'b1;
          end
        end
      end
    end
  end

  //--------------------------------------------------------------------------------------
  // Events
  //--------------------------------------------------------------------------------------

  logic [5:0] event_next;

  assign event_next[0] = beat & e1_sop & e1_corrected;
  assign event_next[1] = beat & e1_sop & e1_uncorrectable;
  assign event_next[2] = crc_bad;
  assign event_next[3] = active & e1_length_error;
  assign event_next[4] = beat & e1_sop & ~e1_uncorrectable & ~e1_enabled;
  assign event_next[5] = beat & e1_sop & ~e1_uncorrectable & e1_enabled & ~short_type & ~supported(e1_type);

  always_ff @(posedge clk) begin
    if (rst) begin
      event_valid <= '0;
    end else begin
      event_valid <= moving ? event_next : 6'd0;
    end
    event_port <= {e1_port, e1_port, e1_port, e3_ctx[6:4], e1_port, e1_port};
  end

endmodule
