// CRC-16 (x^16 + x^12 + x^5 + 1, reflected) over 0 to 16 bytes
module csirx_crc16 (
  input  logic [15:0]  crc_in,
  input  logic [127:0] data,
  input  logic [4:0]   count,
  output logic [15:0]  crc_out
);

  // Each result bit after c bytes is the parity of a fixed set of the 144 input bits
  // (crc_in above data). We build those sets at elaboration by running the serial
  // register on bit masks, so every byte count gets its own flat XOR matrix and
  // synthesis sees balanced parity trees instead of a 128-step chain.
  // Row i of count c is at bit 144 * (16 * c + i).
  localparam int ROWS = 17 * 16;

  function automatic logic [ROWS*144-1:0] build_matrix();
    logic [ROWS*144-1:0] result;
    logic [16*144-1:0]   state;
    logic [143:0]        feedback;

    state = '0;
    for (int i = 0; i < 16; i++) begin
      state[144 * i + 128 + i] = 1'b1;
    end
    result[0 +: 16 * 144] = state;

    for (int k = 0; k < 16; k++) begin
      for (int b = 0; b < 8; b++) begin
        feedback = state[0 +: 144];
        feedback[8 * k + b] = ~feedback[8 * k + b];
        state = state >> 144;
        state[144 * 15 +: 144] = feedback;
        state[144 * 10 +: 144] = state[144 * 10 +: 144] ^ feedback;
        state[144 * 3 +: 144] = state[144 * 3 +: 144] ^ feedback;
      end
      result[16 * 144 * (k + 1) +: 16 * 144] = state;
    end

    return result;
  endfunction

  localparam logic [ROWS*144-1:0] MATRIX = build_matrix();

  logic [16:0][15:0] partial;
  logic [16:0]       select;

  // One result per byte count. The data and crc_in parities are written apart, so an
  // instance with data tied to zero reduces to the small crc_in matrices alone.
  for (genvar c = 0; c < 17; c++) begin : g_count
    for (genvar i = 0; i < 16; i++) begin : g_bit
      assign partial[c][i] = ^(data & MATRIX[144 * (16 * c + i) +: 128]) ^ ^(crc_in & MATRIX[144 * (16 * c + i) + 128 +: 16]);
    end
  end

  // AND-OR select by count
  always_comb begin
    for (int c = 0; c < 17; c++) begin
      select[c] = count == 5'(c);
    end
  end

  always_comb begin
    crc_out = '0;
    for (int c = 0; c < 17; c++) begin
      crc_out = crc_out | (partial[c] & {16{select[c]}});
    end
  end

endmodule
