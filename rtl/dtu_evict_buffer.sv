module dtu_evict_buffer
  import dtu_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_mode,

  input  logic                 ev_valid,
  input  logic                 ev_last,
  input  logic [WORD_BITS-1:0] ev_data,
  output logic                 ev_credit,

  output logic                 head_valid,
  output logic                 head_last,
  output logic [WORD_BITS-1:0] head_data,
  input  logic                 head_pop
);

  localparam int POINTER_BITS = (EV_BUFFER_DEPTH > 1) ? $clog2(EV_BUFFER_DEPTH) : 1;
  localparam int COUNT_BITS = $clog2(EV_BUFFER_DEPTH + 1);

  function automatic logic [POINTER_BITS-1:0] following(input logic [POINTER_BITS-1:0] pointer);
    return (pointer == POINTER_BITS'(EV_BUFFER_DEPTH - 1)) ? '0 : pointer + 1'b1;
  endfunction

  logic in_valid;
  logic in_last;
  logic [WORD_BITS-1:0] in_data;

  logic [EV_BUFFER_DEPTH-1:0] entry_last;
  logic [WORD_BITS-1:0] entry_data [EV_BUFFER_DEPTH];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [COUNT_BITS-1:0] count;

  // the buffer takes a clock only while a word, a credit or a reset is on its way
  logic gate_enable;
  logic gated_clk;

  assign gate_enable = !rst_n || ev_valid || in_valid || count != '0 || ev_credit;

  dtu_clock_gate u_gate (
    .clk        (clk),
    .enable     (gate_enable),
    .test_enable(test_mode),
    .gated_clk  (gated_clk)
  );

  // An empty buffer hands the port register straight to the arbiter, which returns
  // the credit a cycle sooner. Only a word that is not taken at once is written.
  // The slice holds one credit more than the buffer has entries, so a word that
  // finds the buffer full stays in the port register until the head is taken.
  logic stored;
  logic full;
  logic pop;
  logic write;

  assign stored = count != '0;
  assign full = count == COUNT_BITS'(EV_BUFFER_DEPTH);
  assign pop = head_pop && head_valid;
  assign write = in_valid && (stored || !pop) && (!full || pop);

  // port register
  always_ff @(posedge gated_clk) begin
    if (ev_valid) begin
      in_last <= ev_last;
      in_data <= ev_data;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n)
      in_valid <= 1'b0;
    else
      in_valid <= ev_valid || (in_valid && full && !pop);
  end

  always_ff @(posedge gated_clk) begin
    for (int i = 0; i < EV_BUFFER_DEPTH; i++)
      if (write && write_pointer == POINTER_BITS'(i)) begin
        entry_last[i] <= in_last;
        entry_data[i] <= in_data;
      end
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      ev_credit <= 1'b0;
    end else begin
      if (write)
        write_pointer <= following(write_pointer);
      if (pop && stored)
        read_pointer <= following(read_pointer);
      count <= count + COUNT_BITS'(write) - COUNT_BITS'(pop && stored);
      ev_credit <= pop;
    end
  end

  assign head_valid = stored || in_valid;
  assign head_last = stored ? entry_last[read_pointer] : in_last;
  assign head_data = stored ? entry_data[read_pointer] : in_data;

endmodule
