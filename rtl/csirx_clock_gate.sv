// Latch-based clock gate, mapped to ICGx1_ASAP7_75t_R in synthesis
module csirx_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gclk
);

  logic enable_latched;

  // Transparent while clk is low, so the enable cannot glitch the high phase
  always_latch begin
    if (!clk) begin
      enable_latched = enable | test_enable;
    end
  end

  assign gclk = clk & enable_latched;

endmodule
