// Beat packing of one sensor port.
// Merged bytes fill a 16-byte beat from byte 0 up, and a packet always starts a new beat.
// A full beat is held until the next bytes or the burst end arrive, so that the last beat
// of a packet always carries eop and its byte count. The beat register is also the FIFO's
// write data, and a packet's last beat is written in the cycle after its end. A burst of
// fewer than 4 bytes holds no header and is never written.
module csirx_beat_pack (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         in_valid,
  input  logic [31:0]  in_data,
  input  logic [2:0]   in_count,
  input  logic         in_end,
  output logic         out_valid,
  output logic [127:0] out_data,
  output logic [6:0]   out_tag
);

  logic [127:0] beat;
  logic [4:0]   fill;
  logic         first;
  logic         tail_pending;

  // Byte insertion
  logic       emit_full;
  logic [3:0] base;
  logic [4:0] fill_next;

  assign emit_full = (fill == 5'd16) & (in_valid | in_end);
  assign base = emit_full ? 4'd0 : fill[3:0];
  assign fill_next = {1'b0, base} + (in_valid ? {2'b00, in_count} : 5'd0);

  // One clock gate per byte of the beat register
  for (genvar j = 0; j < 16; j++) begin : g_byte
    logic [3:0] offset;
    logic       load;
    logic       byte_clk;
    logic [7:0] stored;

    assign offset = 4'(j) - base;
    assign load = in_valid & (offset < {1'b0, in_count});

    csirx_clock_gate u_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_en),
      .gclk        (byte_clk)
    );

    always_ff @(posedge byte_clk) begin
      stored <= in_data[8*offset[1:0] +: 8];
    end

    assign beat[8*j +: 8] = stored;
  end

  // Beat assembly
  always_ff @(posedge clk) begin
    if (rst) begin
      fill <= '0;
      first <= 1'b1;
      tail_pending <= 1'b0;
    end else if (tail_pending) begin
      fill <= '0;
      first <= 1'b1;
      tail_pending <= 1'b0;
    end else if (emit_full) begin
      fill <= fill_next;
      first <= in_end & ~in_valid;
      tail_pending <= in_valid & in_end;
    end else if (in_end) begin
      fill <= fill_next;
      tail_pending <= 1'b1;
    end else if (in_valid) begin
      fill <= fill_next;
    end
  end

  // Output towards the FIFO write. Bytes that a beat does not write keep the packet before,
  // so a burst shorter than a header is dropped rather than decoded from them.
  logic runt;

  assign runt = first & (fill < 5'd4);
  assign out_valid = (tail_pending & ~runt) | emit_full;
  assign out_data = beat;
  assign out_tag = tail_pending ? {first, 1'b1, 1'b0, fill[3:0]} : {first, in_end & ~in_valid, 1'b0, 4'd0};

endmodule
