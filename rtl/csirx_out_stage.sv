// Output stage at the north edge: the output register with one skid entry behind it, and
// the output port register. The port register loads whenever it is empty or
// m_axis_tready is high. m_axis_tready goes only to the port register's clock gate, the
// queue pointers and the registered hold, which is raised when the queue is full after
// the edge, so that a word still on its way finds the skid entry free.
module csirx_out_stage (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         word_valid,
  input  logic [255:0] word_data,
  input  logic [4:0]   word_keep,
  input  logic         word_last,
  input  logic [48:0]  word_user,
  input  logic         word_first,
  input  logic [7:0]   word_stamp,
  input  logic [7:0]   cycle,

  output logic         out_hold,
  output logic         out_hold_next,

  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  output logic [255:0] m_axis_tdata,
  output logic [31:0]  m_axis_tkeep,
  output logic         m_axis_tlast,
  output logic [48:0]  m_axis_tuser,

  output logic         perf_lat_valid,
  output logic [7:0]   perf_lat
);

  localparam int DEPTH = 2;
  localparam int ENTRY = 320;

  // Queue
  logic [ENTRY-1:0] entry [DEPTH];
  logic             write_ptr;
  logic             read_ptr;
  logic [1:0]       count;
  logic [1:0]       count_next;
  logic             push;
  logic             load;
  logic             pop;

  assign push = word_valid & ~out_hold;
  assign load = ~m_axis_tvalid | m_axis_tready;
  assign pop = load & (count != 2'd0);
  assign count_next = count + {1'b0, push} - {1'b0, pop};
  assign out_hold_next = count_next == 2'(DEPTH);

  always_ff @(posedge clk) begin
    if (rst) begin
      write_ptr <= '0;
      read_ptr <= '0;
      count <= '0;
      out_hold <= 1'b0;
    end else begin
      if (push) begin
        write_ptr <= ~write_ptr;
      end
      if (pop) begin
        read_ptr <= ~read_ptr;
      end
      count <= count_next;
      out_hold <= out_hold_next;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (push && write_ptr == 1'(i)) begin
        entry[i] <= {word_stamp, word_first, word_user, word_last, word_keep, word_data};
      end
    end
  end

  // Output port register
  logic             port_clk;
  logic [ENTRY-1:0] head;
  logic             port_first;
  logic [7:0]       port_stamp;

  csirx_clock_gate u_port_gate (
    .clk         (clk),
    .enable      (load | rst),
    .test_enable (scan_en),
    .gclk        (port_clk)
  );

  assign head = entry[read_ptr];

  // Word fields load only with a word, so they are never unknown after reset
  always_ff @(posedge port_clk) begin
    if (rst) begin
      m_axis_tvalid <= 1'b0;
      m_axis_tkeep <= '0;
      m_axis_tlast <= 1'b0;
      m_axis_tuser <= '0;
      port_first <= 1'b0;
    end else begin
      m_axis_tvalid <= count != 2'd0;
      if (count != 2'd0) begin
        for (int i = 0; i < 16; i++) begin
          m_axis_tkeep[2*i +: 2] <= {2{5'(i) < head[260:256]}};
        end
        m_axis_tlast <= head[261];
        m_axis_tuser <= head[310:262];
        port_first <= head[311];
      end
    end
  end

  always_ff @(posedge port_clk) begin
    if (count != 2'd0) begin
      m_axis_tdata <= head[255:0];
      port_stamp <= head[319:312];
    end
  end

  // Engine latency of a beat's first word, counted to the cycle it is taken
  always_ff @(posedge clk) begin
    if (rst) begin
      perf_lat_valid <= 1'b0;
    end else begin
      perf_lat_valid <= m_axis_tvalid & m_axis_tready & port_first;
    end
    perf_lat <= cycle - port_stamp;
  end

endmodule
