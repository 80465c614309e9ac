// Credit arbiter for the eight port FIFOs.
// A port's count of available beats reflects every grant its tile took up to the previous
// edge, so only the grant in G0 and the grant taken at the last edge are missing from it.
// A new grant can only follow those within one or two cycles when they used up the port's
// whole credit, so their ports are simply left out of that decision. Ports with beats are
// served round-robin in bursts of up to 8 beats, and the next grant follows a burst of L
// beats L cycles later, or L + 1 cycles later when the burst's last beat ends a packet.
// Nothing is granted while the engine holds.
module csirx_arbiter (
  input  logic        clk,
  input  logic        rst,
  input  logic        hold,
  input  logic [7:0]  head_gap,
  input  logic [7:0]  tail_gap,
  input  logic [55:0] port_avail,
  input  logic [7:0]  port_ready,
  output logic        grant_valid,
  output logic [2:0]  grant_port,
  output logic [3:0]  grant_len,
  output logic [7:0]  port_backlog
);

  logic [2:0] busy;
  logic [7:0] above_last;
  logic       taken_valid;
  logic [2:0] taken_port;
  logic [3:0] taken_len;

  // Requests
  logic [7:0] in_g0;
  logic [7:0] in_taken;
  logic [7:0] request;
  logic [3:0] burst [8];

  for (genvar p = 0; p < 8; p++) begin : g_request
    logic [6:0] avail;

    assign avail = port_avail[7*p +: 7];
    assign in_g0[p] = grant_valid & (grant_port == 3'(p));
    assign in_taken[p] = taken_valid & (taken_port == 3'(p));
    assign request[p] = port_ready[p] & (avail != 7'd0) & ~in_g0[p] & ~in_taken[p];
    assign burst[p] = (avail[6:3] != 4'd0) ? 4'd8 : avail[3:0];
  end

  // Round-robin pick: ports above the last one granted first, then from port 0
  logic [7:0] upper;
  logic [7:0] first_upper;
  logic [7:0] first_any;
  logic [7:0] pick;
  logic       decide;
  logic [2:0] pick_port;
  logic [3:0] pick_len;

  assign upper = request & above_last;
  assign first_upper = upper & ~(upper - 8'd1);
  assign first_any = request & ~(request - 8'd1);
  assign pick = (upper != 8'd0) ? first_upper : first_any;
  // The next grant waits a cycle when the burst's last beat ends a packet: known ahead
  // from the tile, or from the granted tile's next beat for a one-beat burst.
  logic last_gap;

  assign last_gap = (tail_gap != 8'd0) | (grant_valid & (grant_len == 4'd1) & head_gap[grant_port]);
  assign decide = ~hold & ~last_gap & (busy == 3'd0) & (request != 8'd0);

  always_comb begin
    pick_port = 3'd0;
    pick_len = 4'd0;
    for (int p = 0; p < 8; p++) begin
      pick_port = pick_port | (pick[p] ? 3'(p) : 3'd0);
      pick_len = pick_len | (pick[p] ? burst[p] : 4'd0);
    end
  end

  // G0 grant register
  always_ff @(posedge clk) begin
    if (rst) begin
      grant_valid <= 1'b0;
      grant_port <= '0;
      grant_len <= '0;
      busy <= '0;
      above_last <= '1;
    end else if (~hold) begin
      grant_valid <= decide;
      if (decide) begin
        grant_port <= pick_port;
        grant_len <= pick_len;
        busy <= pick_len[2:0] - 3'd1;
        above_last <= ~((pick << 1) - 8'd1);
      end else if (busy != 3'd0) begin
        busy <= busy - 3'd1;
      end
    end
  end

  // Grant taken by its tile at this edge, in port_avail from the next cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      taken_valid <= 1'b0;
      taken_port <= '0;
      taken_len <= '0;
    end else begin
      taken_valid <= grant_valid & ~hold;
      taken_port <= grant_port;
      taken_len <= grant_len;
    end
  end

  // Ports holding at least 8 beats not yet granted
  for (genvar p = 0; p < 8; p++) begin : g_backlog
    logic [4:0] pending;

    assign pending = (in_g0[p] ? {1'b0, grant_len} : 5'd0) + (in_taken[p] ? {1'b0, taken_len} : 5'd0);

    always_ff @(posedge clk) begin
      if (rst) begin
        port_backlog[p] <= 1'b0;
      end else begin
        port_backlog[p] <= port_ready[p] & ({1'b0, port_avail[7*p +: 7]} >= ({3'd0, pending} + 8'd8));
      end
    end
  end

endmodule
