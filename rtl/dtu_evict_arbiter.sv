module dtu_evict_arbiter
  import dtu_pkg::*;
#(
  parameter int DEPTH = 2
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_mode,

  input  logic [2:0]           in_valid,
  input  logic [2:0]           in_last,
  input  logic [WORD_BITS-1:0] in_data [3],
  output logic [2:0]           in_pop,

  output logic                 out_valid,
  output logic [WORD_BITS-1:0] out_data [2],
  output logic [1:0]           out_last,
  output logic [1:0]           out_present,
  output logic [3:0]           out_count,
  input  logic [1:0]           out_pop
);

  logic [WORD_BITS-1:0] entry_data [DEPTH];
  logic [DEPTH-1:0] entry_last;
  logic [3:0] count;

  logic locked;
  logic [2:0] owner;
  logic [2:0] first_choice;

  // grant at record boundaries, round robin, one-hot
  function automatic logic [2:0] rotate(input logic [2:0] grant);
    return {grant[1:0], grant[2]};
  endfunction

  logic [2:0] grant;
  logic [2:0] second_choice;
  logic [2:0] third_choice;

  assign second_choice = rotate(first_choice);
  assign third_choice = rotate(second_choice);

  always_comb begin
    if (locked)
      grant = owner;
    else if ((in_valid & first_choice) != '0)
      grant = first_choice;
    else if ((in_valid & second_choice) != '0)
      grant = second_choice;
    else
      grant = third_choice;
  end

  logic chosen_valid;
  logic chosen_last;
  logic [WORD_BITS-1:0] chosen_data;

  always_comb begin
    chosen_data = '0;
    for (int i = 0; i < 3; i++)
      if (grant[i])
        chosen_data = in_data[i];
  end

  assign chosen_valid = (in_valid & grant) != '0;
  assign chosen_last = (in_last & grant) != '0;

  // the merge takes a clock only while it holds a word, a word waits at its inputs or a reset is on
  logic gate_enable;
  logic gated_clk;

  assign gate_enable = !rst_n || in_valid != '0 || count != '0;

  dtu_clock_gate u_gate (
    .clk        (clk),
    .enable     (gate_enable),
    .test_enable(test_mode),
    .gated_clk  (gated_clk)
  );

  logic space;
  logic move;

  assign space = count < 4'(DEPTH);
  assign move = chosen_valid && space;
  assign in_pop = move ? grant : 3'b000;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      locked <= 1'b0;
      owner <= 3'b001;
      first_choice <= 3'b001;
    end else if (move) begin
      locked <= !chosen_last;
      owner <= grant;
      if (chosen_last)
        first_choice <= rotate(grant);
    end
  end

  // The queue shifts toward its head, so the packer reads two words straight from flops.
  logic [1:0] popped;
  logic [1:0] pop_count;
  logic [3:0] kept;

  assign popped = out_pop & out_present;
  assign pop_count = {1'b0, popped[0]} + {1'b0, popped[1]};
  assign kept = count - {2'd0, pop_count};

  always_ff @(posedge gated_clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (move && kept == 4'(i)) begin
        entry_data[i] <= chosen_data;
        entry_last[i] <= chosen_last;
      end else if (pop_count == 2'd1 && i + 1 < DEPTH) begin
        entry_data[i] <= entry_data[i + 1];
        entry_last[i] <= entry_last[i + 1];
      end else if (pop_count == 2'd2 && i + 2 < DEPTH) begin
        entry_data[i] <= entry_data[i + 2];
        entry_last[i] <= entry_last[i + 2];
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n)
      count <= '0;
    else
      count <= kept + {3'd0, move};
  end

  assign out_valid = count != 4'd0;
  assign out_present = {count >= 4'd2, count >= 4'd1};
  assign out_count = count;
  assign out_data[0] = entry_data[0];
  assign out_data[1] = entry_data[1];
  assign out_last[0] = entry_last[0];
  assign out_last[1] = entry_last[1];

endmodule
