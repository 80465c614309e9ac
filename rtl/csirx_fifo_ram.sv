// Port FIFO data store, 64 x 128 bits in two register-file macros
module csirx_fifo_ram (
  input  logic         wclk,
  input  logic         wen,
  input  logic [5:0]   waddr,
  input  logic [127:0] wdata,
  input  logic         rclk,
  input  logic         ren,
  input  logic [5:0]   raddr,
  output logic [127:0] rdata
);

  // Bits 63:0
  fakeregfile_64x64 u_ram_low (
    .wclk      (wclk),
    .rclk      (rclk),
    .wen_in    (wen),
    .ren_in    (ren),
    .waddr_in  (waddr),
    .raddr_in  (raddr),
    .wdata_in  (wdata[63:0]),
    .wmask_in  ({64{1'b1}}),
    .rdata_out (rdata[63:0])
  );

  // Bits 127:64
  fakeregfile_64x64 u_ram_high (
    .wclk      (wclk),
    .rclk      (rclk),
    .wen_in    (wen),
    .ren_in    (ren),
    .waddr_in  (waddr),
    .raddr_in  (raddr),
    .wdata_in  (wdata[127:64]),
    .wmask_in  ({64{1'b1}}),
    .rdata_out (rdata[127:64])
  );

endmodule
