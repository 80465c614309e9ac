// Read bus merge: one G4 station per half of the south band (ports 0-3 west, 4-7 east)
module csirx_read_merge (
  input  logic          clk,
  input  logic          rst,
  input  logic          scan_en,
  input  logic          hold,
  input  logic [7:0]    rd_valid,
  input  logic [1023:0] rd_data,
  input  logic [55:0]   rd_tag,
  input  logic [7:0]    rd_first,
  output logic          in_valid,
  output logic [127:0]  in_data,
  output logic [6:0]    in_tag,
  output logic [2:0]    in_port,
  output logic          in_first
);

  // Stations are frozen by hold, and only the core reset opens their gates.
  logic         valid_half [2];
  logic [127:0] data_half [2];
  logic [6:0]   tag_half [2];
  logic [2:0]   port_half [2];
  logic         first_half [2];

  for (genvar h = 0; h < 2; h++) begin : g_half
    logic         station_clk;
    logic [127:0] data_or;
    logic [6:0]   tag_or;
    logic [1:0]   index;
    logic         station_valid;
    logic [127:0] station_data;
    logic [6:0]   station_tag;
    logic [2:0]   station_port;
    logic         station_first;

    csirx_clock_gate u_gate (
      .clk         (clk),
      .enable      (~hold | rst),
      .test_enable (scan_en),
      .gclk        (station_clk)
    );

    // AND-OR merge, the tile stations are zero when empty
    always_comb begin
      data_or = '0;
      tag_or = '0;
      index = 2'd0;
      for (int t = 0; t < 4; t++) begin
        data_or = data_or | rd_data[128*(4*h+t) +: 128];
        tag_or = tag_or | rd_tag[7*(4*h+t) +: 7];
        if (rd_valid[4*h+t]) begin
          index = index | 2'(t);
        end
      end
    end

    always_ff @(posedge station_clk) begin
      if (rst) begin
        station_valid <= 1'b0;
        station_first <= 1'b0;
        station_port <= '0;
      end else begin
        station_valid <= |rd_valid[4*h +: 4];
        station_first <= |rd_first[4*h +: 4];
        station_port <= (|rd_valid[4*h +: 4]) ? {1'(h), index} : 3'd0;
      end
      station_data <= data_or;
      station_tag <= tag_or;
    end

    assign valid_half[h] = station_valid;
    assign data_half[h] = station_data;
    assign tag_half[h] = station_tag;
    assign port_half[h] = station_port;
    assign first_half[h] = station_first;
  end

  // E0 input, combined
  assign in_valid = valid_half[0] | valid_half[1];
  assign in_data = data_half[0] | data_half[1];
  assign in_tag = tag_half[0] | tag_half[1];
  assign in_port = port_half[0] | port_half[1];
  assign in_first = first_half[0] | first_half[1];

endmodule
