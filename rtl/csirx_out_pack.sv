// Output packer, stages E3 to E6. E3 counts the components in the context's partial word
// and decides what each slot emits, E5 rotates the slot's components to that count, and
// E6 merges them with the partial word. A slot emits one word, except a line end whose
// components run past a whole word: it emits the full word and, beside it, the rest of
// the rotated components as the line's last word, which the output stage queues behind.
module csirx_out_pack #(
  parameter int PIXEL_LANES = 16
) (
  input  logic                      clk,
  input  logic                      rst,

  // slot from E2
  input  logic                      slot_valid,
  input  logic [4:0]                slot_components,
  input  logic                      slot_line_end,
  input  logic                      slot_terminate,
  input  logic                      slot_frame_start,
  input  logic                      slot_frame_end,
  input  logic                      slot_line_begin,
  input  logic                      slot_inherit,
  input  logic                      slot_first,
  input  logic                      slot_error,
  input  logic [7:0]                slot_stamp,
  input  logic [2:0]                slot_port,
  input  logic [3:0]                slot_vc,
  input  logic [5:0]                slot_data_type,
  input  logic [15:0]               slot_frame,
  input  logic [15:0]               slot_line,

  // newest count of the context at E3 entry
  input  logic                      hit_e3,
  input  logic                      hit_e4,
  input  logic [4:0]                count_view,

  // E4
  input  logic [16*PIXEL_LANES-1:0] components,
  input  logic                      crc_error,
  output logic [3:0]                e4_count,
  output logic                      e4_emitted,

  // newest partial word at E6 entry
  input  logic                      hit_e6,
  input  logic [16*PIXEL_LANES-16:0] word_view,
  output logic [16*PIXEL_LANES-16:0] partial_out,

  // words arriving at E6 in the next moving cycle
  output logic                      next_valid,
  output logic                      next_second,

  // E6 word, and the line's last word when a line end makes two
  output logic                      word_valid,
  output logic                      word_line,
  output logic [255:0]              word_data,
  output logic [4:0]                word_keep,
  output logic                      word_last,
  output logic [48:0]               word_user,
  output logic                      word_first,
  output logic [7:0]                word_stamp,
  output logic                      word_second,
  output logic [255:0]              second_data,
  output logic [4:0]                second_keep,
  output logic [48:0]               second_user
);

  localparam int P = PIXEL_LANES;

  // E3 count state
  logic [4:0] e3_count;
  logic       e3_emitted;
  logic       e3_first_after;
  logic [4:0] e4_count_full;

  logic [4:0] count_sel;
  logic       emitted_sel;
  logic [4:0] base;
  logic       base_emitted;
  logic       first;
  logic [5:0] total;

  always_comb begin
    if (hit_e3) begin
      count_sel = e3_count;
      emitted_sel = e3_emitted;
    end else if (hit_e4) begin
      count_sel = e4_count_full;
      emitted_sel = e4_emitted;
    end else begin
      count_sel = {1'b0, count_view[3:0]};
      emitted_sel = count_view[4];
    end
  end

  assign base = slot_line_begin ? 5'd0 : count_sel;
  assign base_emitted = slot_line_begin ? 1'b0 : emitted_sel;
  assign first = slot_inherit ? e3_first_after : slot_first;
  assign total = 6'(base) + 6'(slot_components);

  // Word decision
  logic       emit;
  logic [4:0] keep;
  logic [4:0] from_partial;
  logic       take_rotated;
  logic [3:0] rotate;
  logic [4:0] count_next;
  logic       emitted_next;
  logic       line_start;
  logic       second;

  always_comb begin
    emit = 1'b0;
    keep = 5'd0;
    from_partial = 5'(P);
    take_rotated = 1'b0;
    rotate = 4'd0;
    count_next = base;
    emitted_next = base_emitted;
    line_start = 1'b0;
    second = 1'b0;

    if (slot_frame_start | slot_frame_end) begin
      emit = 1'b1;
    end else if (slot_line_end) begin
      emit = 1'b1;
      keep = slot_terminate ? 5'd0 : total[4:0];
      if (slot_components != 5'd0) begin
        from_partial = base;
        rotate = base[3:0];
      end

      // Two words: the rest of the components stay rotated in the partial word register
      if (total > 6'(P)) begin
        keep = 5'(P);
        take_rotated = 1'b1;
        second = 1'b1;
      end
      count_next = 5'd0;
      emitted_next = 1'b0;
      line_start = ~base_emitted;
    end else begin
      from_partial = base;
      rotate = base[3:0];
      if (total >= 6'(P)) begin
        emit = 1'b1;
        keep = 5'(P);
        take_rotated = 1'b1;
        count_next = 5'(total - 6'(P));
        emitted_next = 1'b1;
        line_start = ~base_emitted;
      end else begin
        count_next = total[4:0];
      end
    end
  end

  // E3 to E5 controls
  logic        e3_emit;
  logic        e3_line;
  logic [4:0]  e3_keep;
  logic        e3_last;
  logic        e3_second;
  logic [4:0]  e3_second_keep;
  logic [4:0]  e3_from_partial;
  logic        e3_take_rotated;
  logic [3:0]  e3_rotate;
  logic        e3_first;
  logic        e3_error;
  logic        e3_begin;
  logic        e3_end;
  logic        e3_terminate;
  logic [32:0] e3_fields;
  logic [7:0]  e3_stamp;
  logic [14:0] e3_user_low;

  always_ff @(posedge clk) begin
    if (rst) begin
      e3_emit <= 1'b0;
      e3_second <= 1'b0;
    end else begin
      e3_emit <= slot_valid & emit;
      e3_second <= slot_valid & second;
    end
  end

  always_ff @(posedge clk) begin
    e3_count <= count_next;
    e3_emitted <= emitted_next;
    e3_first_after <= first & ~emit;
    e3_line <= ~(slot_frame_start | slot_frame_end);
    e3_keep <= keep;
    e3_last <= slot_line_end & ~second;
    e3_second_keep <= 5'(total - 6'(P));
    e3_from_partial <= from_partial;
    e3_take_rotated <= take_rotated;
    e3_rotate <= rotate;
    e3_first <= first & emit;
    e3_error <= slot_error;
    e3_begin <= slot_line_begin;
    e3_end <= slot_line_end;
    e3_terminate <= slot_terminate;
    e3_fields <= {slot_line, slot_frame, line_start};
    e3_user_low <= {slot_frame_end, slot_frame_start, slot_data_type, slot_vc, slot_port};
    e3_stamp <= slot_stamp;
  end

  logic        e4_emit;
  logic        e4_line;
  logic [4:0]  e4_keep;
  logic        e4_last;
  logic        e4_second;
  logic [4:0]  e4_second_keep;
  logic [4:0]  e4_from_partial;
  logic        e4_take_rotated;
  logic [3:0]  e4_rotate;
  logic        e4_first;
  logic        e4_error;
  logic        e4_begin;
  logic        e4_end;
  logic        e4_terminate;
  logic [32:0] e4_fields;
  logic [7:0]  e4_stamp;
  logic [14:0] e4_user_low;

  always_ff @(posedge clk) begin
    if (rst) begin
      e4_emit <= 1'b0;
      e4_second <= 1'b0;
    end else begin
      e4_emit <= e3_emit;
      e4_second <= e3_second;
    end
  end

  always_ff @(posedge clk) begin
    e4_count_full <= e3_count;
    e4_emitted <= e3_emitted;
    e4_line <= e3_line;
    e4_keep <= e3_keep;
    e4_last <= e3_last;
    e4_second_keep <= e3_second_keep;
    e4_from_partial <= e3_from_partial;
    e4_take_rotated <= e3_take_rotated;
    e4_rotate <= e3_rotate;
    e4_first <= e3_first;
    e4_error <= e3_error;
    e4_begin <= e3_begin;
    e4_end <= e3_end;
    e4_terminate <= e3_terminate;
    e4_fields <= e3_fields;
    e4_user_low <= e3_user_low;
    e4_stamp <= e3_stamp;
  end

  assign e4_count = e4_count_full[3:0];

  // E5 rotation by the partial count, modulo the lane count
  logic [16*P-1:0] rotated;

  for (genvar k = 0; k <= 4; k++) begin : g_rotate
    logic [16*P-1:0] lanes;

    if (k == 0) begin : g_in
      assign lanes = components;
    end else begin : g_step
      for (genvar i = 0; i < P; i++) begin : g_lane
        localparam int FROM = (i + P - ((1 << (k - 1)) % P)) % P;
        assign lanes[16*i +: 16] = e4_rotate[k-1] ? g_rotate[k-1].lanes[16*FROM +: 16]
                                                  : g_rotate[k-1].lanes[16*i +: 16];
      end
    end
  end

  assign rotated = g_rotate[4].lanes;

  logic [15:0] e5_rotated [P];
  logic [P-2:0] e5_mask;
  logic        e5_emit;
  logic        e5_line;
  logic [4:0]  e5_keep;
  logic        e5_last;
  logic        e5_second;
  logic [4:0]  e5_second_keep;
  logic        e5_take_rotated;
  logic        e5_first;
  logic        e5_error;
  logic        e5_begin;
  logic        e5_end;
  logic        e5_terminate;
  logic [32:0] e5_fields;
  logic [7:0]  e5_stamp;
  logic [14:0] e5_user_low;

  always_ff @(posedge clk) begin
    if (rst) begin
      e5_emit <= 1'b0;
      e5_second <= 1'b0;
    end else begin
      e5_emit <= e4_emit;
      e5_second <= e4_second;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < P; i++) begin
      e5_rotated[i] <= rotated[16*i +: 16];
    end
    for (int i = 0; i < P - 1; i++) begin
      e5_mask[i] <= 5'(i) < e4_from_partial;
    end
    e5_line <= e4_line;
    e5_keep <= e4_keep;
    e5_last <= e4_last;
    e5_second_keep <= e4_second_keep;
    e5_take_rotated <= e4_take_rotated;
    e5_first <= e4_first;
    e5_error <= e4_error | crc_error;
    e5_begin <= e4_begin;
    e5_end <= e4_end;
    e5_terminate <= e4_terminate;
    e5_fields <= e4_fields;
    e5_user_low <= e4_user_low;
    e5_stamp <= e4_stamp;
  end

  // E6 merge with the newest partial word
  logic [15:0]      e6_partial [P-1];
  logic             e6_error;
  logic [16*P-1:0]  e6_word;
  logic [15:0] partial_sel [P-1];
  logic        error_sel;
  logic [15:0] merged [P];
  logic        error_line;

  // A partial word has at most P-1 components, so the top lane is always rotated
  for (genvar i = 0; i < P; i++) begin : g_merge
    if (i < P - 1) begin : g_stored
      assign partial_sel[i] = hit_e6 ? e6_partial[i] : word_view[16*i +: 16];
      assign merged[i] = e5_mask[i] ? partial_sel[i] : e5_rotated[i];
    end else begin : g_top
      assign merged[i] = e5_rotated[i];
    end
  end

  assign error_sel = hit_e6 ? e6_error : word_view[16*(P-1)];
  assign error_line = (~e5_begin & error_sel) | e5_error | e5_terminate;

  always_ff @(posedge clk) begin
    if (rst) begin
      word_valid <= 1'b0;
      word_second <= 1'b0;
    end else begin
      word_valid <= e5_emit;
      word_second <= e5_second;
    end
  end

  logic second_error;

  always_ff @(posedge clk) begin
    for (int i = 0; i < P - 1; i++) begin
      e6_partial[i] <= e5_take_rotated ? e5_rotated[i] : merged[i];
    end
    for (int i = 0; i < P; i++) begin
      e6_word[16*i +: 16] <= merged[i];
    end
    e6_error <= ~e5_end & error_line;
    second_keep <= e5_second_keep;
    second_error <= error_line;
    word_line <= e5_line;
    word_keep <= e5_keep;
    word_last <= e5_last;
    word_user <= {e5_fields[32:1], e5_last & error_line, e5_fields[0], e5_user_low};
    word_first <= e5_first;
    word_stamp <= e5_stamp;
  end

  assign word_data = 256'(e6_word);
  assign next_valid = e5_emit;
  assign next_second = e5_second;

  // The line's last word of a two-word line end, from the partial word register
  assign second_data = 256'(partial_out[16*P-17:0]);
  assign second_user = {word_user[48:17], second_error, 1'b0, word_user[14:0]};

  // Group B write data: partial lanes 0 to P-2, then the line's error
  always_comb begin
    for (int i = 0; i < P - 1; i++) begin
      partial_out[16*i +: 16] = e6_partial[i];
    end
    partial_out[16*(P-1)] = e6_error;
  end

endmodule
