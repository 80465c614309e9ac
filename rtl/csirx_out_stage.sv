// Output stage at the north edge: a queue of three output entries, and the output port
// register. The port register loads whenever it is empty or m_axis_tready is high. A slot
// brings one word, or two at a line end that makes two, and the third entry lets the
// second word wait in the queue while the words behind it keep coming. m_axis_tready goes only
// to the port register's clock gate, the queue pointers and the registered hold. The hold
// is raised when the words of the slot due next would not fit after the edge.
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
  input  logic         word_second,
  input  logic [255:0] second_data,
  input  logic [4:0]   second_keep,
  input  logic [48:0]  second_user,
  input  logic         next_valid,
  input  logic         next_second,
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

  localparam int DEPTH = 3;
  localparam int ENTRY = 320;

  function automatic logic [1:0] after(input logic [1:0] pointer);
    after = (pointer == 2'(DEPTH - 1)) ? 2'd0 : pointer + 2'd1;
  endfunction

  // Queue
  logic [ENTRY-1:0] entry [DEPTH];
  logic [1:0]       write_ptr;
  logic [1:0]       second_ptr;
  logic [1:0]       read_ptr;
  logic [1:0]       count;
  logic [1:0]       count_next;
  logic             push;
  logic             push_second;
  logic             load;
  logic             pop;
  logic [1:0]       arriving;
  logic [2:0]       demand;

  assign push = word_valid & ~out_hold;
  assign push_second = push & word_second;
  assign second_ptr = after(write_ptr);
  assign load = ~m_axis_tvalid | m_axis_tready;
  assign pop = load & (count != 2'd0);
  assign count_next = count + {1'b0, push} + {1'b0, push_second} - {1'b0, pop};

  // Words at E6 after the edge: the held slot's again, or the next slot's. The entries
  // they need are counted before the pop, so m_axis_tready, which arrives late, only
  // selects between the two outcomes.
  assign arriving = out_hold ? {word_valid & word_second, word_valid & ~word_second}
                             : {next_valid & next_second, next_valid & ~next_second};
  assign demand = {1'b0, count} + {2'b00, push} + {2'b00, push_second} + {1'b0, arriving};
  assign out_hold_next = pop ? (demand > 3'(DEPTH + 1)) : (demand > 3'(DEPTH));

  always_ff @(posedge clk) begin
    if (rst) begin
      write_ptr <= '0;
      read_ptr <= '0;
      count <= '0;
      out_hold <= 1'b0;
    end else begin
      if (push) begin
        write_ptr <= push_second ? after(second_ptr) : second_ptr;
      end
      if (pop) begin
        read_ptr <= after(read_ptr);
      end
      count <= count_next;
      out_hold <= out_hold_next;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (push && write_ptr == 2'(i)) begin
        entry[i] <= {word_stamp, word_first, word_user, word_last, word_keep, word_data};
      end else if (push_second && second_ptr == 2'(i)) begin
        entry[i] <= {word_stamp, 1'b0, second_user, 1'b1, second_keep, second_data};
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
