// Packet header ECC check and correction, field extraction
module csirx_hdr_decode (
  input  logic [31:0] header,
  output logic [5:0]  data_type,
  output logic [3:0]  vc,
  output logic [15:0] word_count,
  output logic        corrected,
  output logic        uncorrectable
);

  // Syndrome column of each protected bit D0 to D25
  localparam logic [155:0] COLUMN = {
    6'h3E, 6'h3D,
    6'h3B, 6'h37, 6'h2F, 6'h1F, 6'h38, 6'h34, 6'h32, 6'h31,
    6'h2C, 6'h2A, 6'h29, 6'h26, 6'h25, 6'h23, 6'h1C, 6'h1A,
    6'h19, 6'h16, 6'h15, 6'h13, 6'h0E, 6'h0D, 6'h0B, 6'h07
  };

  logic [25:0] data_bits;
  logic [5:0]  parity;
  logic [5:0]  syndrome;
  logic [25:0] flip;
  logic [25:0] fixed_bits;
  logic        single_bit;

  assign data_bits = {header[31:30], header[23:0]};

  // Parity over the received bits
  always_comb begin
    for (int j = 0; j < 6; j++) begin
      parity[j] = 1'b0;
      for (int i = 0; i < 26; i++) begin
        if (COLUMN[6 * i + j]) begin
          parity[j] = parity[j] ^ data_bits[i];
        end
      end
    end
  end

  assign syndrome = parity ^ header[29:24];

  // Data bit to flip
  always_comb begin
    for (int i = 0; i < 26; i++) begin
      flip[i] = syndrome == COLUMN[6 * i +: 6];
    end
  end

  assign fixed_bits = data_bits ^ flip;

  // An error in the ECC bits themselves leaves exactly one syndrome bit set
  assign single_bit = syndrome != 6'd0 && (syndrome & (syndrome - 6'd1)) == 6'd0;

  assign corrected = single_bit || flip != 26'd0;
  assign uncorrectable = syndrome != 6'd0 && !corrected;

  assign data_type = fixed_bits[5:0];
  assign vc = {fixed_bits[25:24], fixed_bits[7:6]};
  assign word_count = fixed_bits[23:8];

endmodule
