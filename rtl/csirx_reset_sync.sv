// Reset synchronizer: asynchronous assert, synchronous release
module csirx_reset_sync #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic rst_n_out
);

  logic [STAGES-1:0] stage;
  logic [STAGES-1:0] stage_next;

  if (STAGES > 1) begin : g_chain
    assign stage_next = {stage[STAGES-2:0], 1'b1};
  end else begin : g_single
    assign stage_next = 1'b1;
  end

  // These are the only asynchronous-reset flops in the design and stay out of scan.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage <= '0;
    end else begin
      stage <= stage_next;
    end
  end

  // scan_mode keeps every domain released during test
  assign rst_n_out = stage[STAGES-1] | scan_mode;

endmodule
