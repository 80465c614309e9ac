// Simulation model of the 64 x 64 two-clock register file, pins as in its LEF
module fakeregfile_64x64 (
  wclk,
  rclk,
  wen_in,
  ren_in,
  waddr_in,
  raddr_in,
  wdata_in,
  wmask_in,
  rdata_out
);

  input         wclk;
  input         rclk;
  input         wen_in;
  input         ren_in;
  input  [5:0]  waddr_in;
  input  [5:0]  raddr_in;
  input  [63:0] wdata_in;
  input  [63:0] wmask_in;
  output [63:0] rdata_out;

  reg [63:0] mem [0:63];
  reg [63:0] rdata_q;

  // Write port, per-bit mask
  always @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= (wdata_in & wmask_in) | (mem[waddr_in] & ~wmask_in);
    end
  end

  // Read port, output register holds while ren_in is low
  always @(posedge rclk) begin
    if (ren_in) begin
      rdata_q <= mem[raddr_in];
    end
  end

  assign rdata_out = rdata_q;

endmodule
