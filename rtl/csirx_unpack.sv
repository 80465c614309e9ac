// Unpacker, stages E3 and E4. A slot's window is the context's residue followed by the
// beat's payload, and E4 cuts it into 16-bit components by data type. The residue is
// kept right-aligned, its newest byte on top, so its update is a byte shift by the
// payload count alone and does not wait for the group arithmetic of the merge stage.
module csirx_unpack #(
  parameter int PIXEL_LANES = 16
) (
  input  logic                      clk,

  input  logic [127:0]              payload,
  input  logic [4:0]                payload_count,
  input  logic [3:0]                residue_count,
  input  logic [2:0]                data_class,
  input  logic                      hit_e3,
  input  logic                      hit_e4,
  input  logic [47:0]               residue_view,

  output logic [16*PIXEL_LANES-1:0] components,
  output logic [47:0]               residue_out
);

  localparam int RESIDUE_BYTES = (PIXEL_LANES < 16) ? 10 : 6;
  localparam int SPAN = RESIDUE_BYTES + 16;

  // Bytes the lane wiring reaches, the window zero-extended to them
  function automatic int reach();
    int bytes;
    bytes = 22;
    for (int i = 0; i < PIXEL_LANES; i++) begin
      int last14;
      last14 = 7 * (i / 4) + 4 + (6 * (i % 4) + 5) / 8;
      bytes = (2 * i + 2 > bytes) ? 2 * i + 2 : bytes;
      bytes = (last14 + 1 > bytes) ? last14 + 1 : bytes;
      bytes = (3 * (i / 2) + 3 > bytes) ? 3 * (i / 2) + 3 : bytes;
    end
    return bytes;
  endfunction

  localparam int WIDE = reach();

  // E3 and E4 registers
  logic [175:0]                 e3_window;
  logic [8*RESIDUE_BYTES-1:0]   e3_residue;
  logic [2:0]                   e3_class;
  logic [8*RESIDUE_BYTES-1:0]   e4_residue;

  // Newest residue of the context
  logic [8*RESIDUE_BYTES-1:0] residue;
  logic [8*SPAN-1:0]          stream;
  logic [175:0]               window;
  logic [8*RESIDUE_BYTES-1:0] residue_next;

  always_comb begin
    if (hit_e3) begin
      residue = e3_residue;
    end else if (hit_e4) begin
      residue = e4_residue;
    end else begin
      residue = '0;
      residue[8*RESIDUE_BYTES-1 -: 48] = residue_view;
    end
  end

  // Window from the oldest residue byte on, and the last residue bytes after the payload
  assign stream = {payload, residue};
  assign window = 176'(((8*RESIDUE_BYTES+176)'(stream) << (8 * int'(residue_count))) >> (8*RESIDUE_BYTES));
  assign residue_next = (8*RESIDUE_BYTES)'(stream >> (8 * int'(payload_count)));

  always_ff @(posedge clk) begin
    e3_window <= window;
    e3_residue <= residue_next;
    e3_class <= data_class;
    e4_residue <= e3_residue;
  end

  // Components by data type
  logic [8*WIDE-1:0] wide;

  assign wide = (8*WIDE)'(e3_window);

  for (genvar i = 0; i < PIXEL_LANES; i++) begin : g_lane
    localparam int Q4 = i / 4;
    localparam int R4 = i % 4;
    localparam int Q2 = i / 2;
    localparam int R2 = i % 2;

    logic [15:0] component;

    always_comb begin
      case (e3_class)
        3'd0: component = {8'd0, wide[8*i +: 8]};
        3'd1: component = {6'd0, wide[8*(5*Q4+R4) +: 8], wide[8*(5*Q4+4)+2*R4 +: 2]};
        3'd2: component = {4'd0, wide[8*(3*Q2+R2) +: 8], wide[8*(3*Q2+2)+4*R2 +: 4]};
        3'd3: component = {2'd0, wide[8*(7*Q4+R4) +: 8], wide[8*(7*Q4+4)+6*R4 +: 6]};
        default: component = wide[16*i +: 16];
      endcase
    end

    always_ff @(posedge clk) begin
      components[16*i +: 16] <= component;
    end
  end

  assign residue_out = e4_residue[8*RESIDUE_BYTES-1 -: 48];

endmodule
