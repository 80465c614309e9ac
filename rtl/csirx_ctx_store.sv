// Context store: 128 contexts in six macros, with a valid bit per context in flops.
// Group A (macros 0 and 1) holds the merge and unpacker state, group B (macros 2 to 5)
// the partial output word. Each read is issued one cycle before its stage uses it, and
// the last write of the group stands in for the macro word when it hit the same context,
// since a read at the edge of that write is undefined. Invalid contexts read as zero.
module csirx_ctx_store #(
  parameter int MERGE_BITS = 43,
  parameter int UNPACK_BITS = 53,
  parameter int WORD_BITS = 241
) (
  input  logic                   clk,
  input  logic                   pipe_clk,
  input  logic                   rst,
  input  logic                   moving,

  input  logic [6:0]             merge_read_held,
  input  logic [6:0]             merge_read_new,
  input  logic                   merge_read_hold,
  output logic [MERGE_BITS-1:0]  merge_view,
  input  logic [6:0]             unpack_read_address,
  output logic [UNPACK_BITS-1:0] unpack_view,
  input  logic [6:0]             word_read_address,
  output logic [WORD_BITS-1:0]   word_view,

  input  logic                   a_write,
  input  logic [6:0]             a_address,
  input  logic [MERGE_BITS-1:0]  a_merge,
  input  logic [UNPACK_BITS-1:0] a_unpack,
  input  logic                   b_write,
  input  logic [6:0]             b_address,
  input  logic [WORD_BITS-1:0]   b_data,

  input  logic                   invalidate,
  input  logic [2:0]             invalidate_port
);

  // The merge read is the held E1 slot's context or the next slot's. Both are known
  // early and the choice late, so each gets its valid bit looked up.
  logic [6:0] merge_read_address;

  assign merge_read_address = merge_read_hold ? merge_read_held : merge_read_new;

  // Macros, words padded with zeros
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0]  merge_rdata;
  logic [63:0]  unpack_rdata;
  logic [255:0] word_rdata;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [255:0] word_wdata;

  assign word_wdata = 256'(b_data);

  csirx_ctx_ram u_merge_ram (
    .clk           (clk),
    .write_enable  (moving & a_write),
    .write_address (a_address),
    .write_data    (64'(a_merge)),
    .read_enable   (moving),
    .read_address  (merge_read_address),
    .read_data     (merge_rdata)
  );

  csirx_ctx_ram u_unpack_ram (
    .clk           (clk),
    .write_enable  (moving & a_write),
    .write_address (a_address),
    .write_data    (64'(a_unpack)),
    .read_enable   (moving),
    .read_address  (unpack_read_address),
    .read_data     (unpack_rdata)
  );

  for (genvar m = 0; m < 4; m++) begin : g_word_ram
    csirx_ctx_ram u_word_ram (
      .clk           (clk),
      .write_enable  (moving & b_write),
      .write_address (b_address),
      .write_data    (word_wdata[64*m +: 64]),
      .read_enable   (moving),
      .read_address  (word_read_address),
      .read_data     (word_rdata[64*m +: 64])
    );
  end

  // Last write of each group
  logic                   a_last_valid;
  logic [6:0]             a_last_address;
  logic [MERGE_BITS-1:0]  a_last_merge;
  logic [UNPACK_BITS-1:0] a_last_unpack;
  logic                   b_last_valid;
  logic [6:0]             b_last_address;
  logic [WORD_BITS-1:0]   b_last_data;

  always_ff @(posedge pipe_clk) begin
    if (rst) begin
      a_last_valid <= 1'b0;
      b_last_valid <= 1'b0;
    end else begin
      a_last_valid <= a_last_valid | a_write;
      b_last_valid <= b_last_valid | b_write;
    end
  end

  always_ff @(posedge pipe_clk) begin
    if (a_write) begin
      a_last_address <= a_address;
      a_last_merge <= a_merge;
      a_last_unpack <= a_unpack;
    end
    if (b_write) begin
      b_last_address <= b_address;
      b_last_data <= b_data;
    end
  end

  // Valid bits. A group A write marks the context valid, a port reset clears its 16.
  // The bit of each group A read is looked up with the read and registered, as it will
  // stand after that edge, to keep the 128-way select out of the merge stage.
  logic [127:0] valid;
  logic         merge_valid;
  logic         unpack_valid;

  always_ff @(posedge pipe_clk) begin
    if (rst) begin
      valid <= '0;
    end else begin
      for (int c = 0; c < 128; c++) begin
        if (invalidate && (c / 16) == int'(invalidate_port)) begin
          valid[c] <= 1'b0;
        end else if (a_write && a_address == 7'(c)) begin
          valid[c] <= 1'b1;
        end
      end
    end
  end

  logic held_valid;
  logic new_valid;

  assign held_valid = ~(invalidate & (merge_read_held[6:4] == invalidate_port))
                    & (valid[merge_read_held] | (a_write & (a_address == merge_read_held)));
  assign new_valid = ~(invalidate & (merge_read_new[6:4] == invalidate_port))
                   & (valid[merge_read_new] | (a_write & (a_address == merge_read_new)));

  always_ff @(posedge pipe_clk) begin
    merge_valid <= merge_read_hold ? held_valid : new_valid;
    unpack_valid <= ~(invalidate & (unpack_read_address[6:4] == invalidate_port))
                  & (valid[unpack_read_address] | (a_write & (a_address == unpack_read_address)));
  end

  // Whether the last write of the group, as it stands after the read edge, is for the
  // address read, also registered with the read
  logic [6:0] a_next_address;
  logic [6:0] b_next_address;
  logic       merge_hit;
  logic       unpack_hit;
  logic       word_hit;

  assign a_next_address = a_write ? a_address : a_last_address;
  assign b_next_address = b_write ? b_address : b_last_address;

  always_ff @(posedge pipe_clk) begin
    if (rst) begin
      merge_hit <= 1'b0;
      unpack_hit <= 1'b0;
      word_hit <= 1'b0;
    end else begin
      merge_hit <= (a_write | a_last_valid)
                 & (merge_read_hold ? (a_next_address == merge_read_held)
                                    : (a_next_address == merge_read_new));
      unpack_hit <= (a_write | a_last_valid) & (a_next_address == unpack_read_address);
      word_hit <= (b_write | b_last_valid) & (b_next_address == word_read_address);
    end
  end

  // Views

  always_comb begin
    if (!merge_valid) begin
      merge_view = '0;
    end else if (merge_hit) begin
      merge_view = a_last_merge;
    end else begin
      merge_view = merge_rdata[MERGE_BITS-1:0];
    end
  end

  always_comb begin
    if (!unpack_valid) begin
      unpack_view = '0;
    end else if (unpack_hit) begin
      unpack_view = a_last_unpack;
    end else begin
      unpack_view = unpack_rdata[UNPACK_BITS-1:0];
    end
  end

  assign word_view = word_hit ? b_last_data : word_rdata[WORD_BITS-1:0];

endmodule
