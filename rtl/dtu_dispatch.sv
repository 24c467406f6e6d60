module dtu_dispatch
  import dtu_pkg::*;
#(
  parameter int SLICE = 0
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_mode,

  input  logic [1:0]            lane_valid,
  input  logic [SLICE_BITS-1:0] lane_slice [2],
  input  record_t               lane_record [2],
  output logic                  released,

  output logic                  rec_valid,
  output record_t               rec_data,
  input  logic                  rec_credit
);

  localparam int POINTER_BITS = $clog2(QUEUE_DEPTH);
  localparam int COUNT_BITS = $clog2(QUEUE_DEPTH + 1);

  record_t entry [QUEUE_DEPTH];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [COUNT_BITS-1:0] count;
  logic [2:0] credits;
  logic credit_in;

  // records of this slice on the two lanes; a marker on lane 0 goes to every slice
  logic first_hit;
  logic second_hit;
  record_t first_in;
  logic any_in;
  logic two_in;

  assign first_hit = lane_valid[0] && (lane_record[0].marker || lane_slice[0] == SLICE_BITS'(SLICE));
  assign second_hit = lane_valid[1] && lane_slice[1] == SLICE_BITS'(SLICE);
  assign first_in = first_hit ? lane_record[0] : lane_record[1];
  assign any_in = first_hit || second_hit;
  assign two_in = first_hit && second_hit;

  // one record a cycle under credits, bypassing an empty queue
  logic can_send;
  logic queued;
  logic bypass;
  logic pop;
  logic send;
  logic push_one;
  logic push_two;

  assign can_send = credits != 3'd0;
  assign queued = count != '0;
  assign bypass = !queued && can_send;
  assign pop = can_send && queued;
  assign send = pop || (bypass && any_in);
  assign push_one = bypass ? two_in : any_in;
  assign push_two = !bypass && two_in;

  // The queue takes a clock only while a record, a credit or a reset is on its way. Every register below changes
  // only under one of these terms.
  logic gate_enable;
  logic gated_clk;

  assign gate_enable = !rst_n || any_in || queued || released || rec_valid || rec_credit || credit_in;

  dtu_clock_gate u_gate (
    .clk        (clk),
    .enable     (gate_enable),
    .test_enable(test_mode),
    .gated_clk  (gated_clk)
  );

  // Two pushes always land in entries of opposite parity, so each parity takes its
  // data from one multiplexer instead of one per entry.
  record_t bank_in [2];
  logic lane_zero_first;

  assign lane_zero_first = first_hit && !bypass;

  always_comb begin
    for (int p = 0; p < 2; p++)
      bank_in[p] = (lane_zero_first && write_pointer[0] == p[0]) ? lane_record[0] : lane_record[1];
  end

  always_ff @(posedge gated_clk) begin
    for (int i = 0; i < QUEUE_DEPTH; i++)
      if ((push_one && write_pointer == POINTER_BITS'(i))
          || (push_two && write_pointer + 1'b1 == POINTER_BITS'(i)))
        entry[i] <= bank_in[i % 2];
  end

  logic [1:0] pushes;

  assign pushes = {1'b0, push_one} + {1'b0, push_two};

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      released <= 1'b0;
    end else begin
      write_pointer <= write_pointer + POINTER_BITS'(pushes);
      read_pointer <= read_pointer + POINTER_BITS'(pop);
      count <= count - COUNT_BITS'(pop) + COUNT_BITS'(pushes);
      released <= send;
    end
  end

  // slice port register
  always_ff @(posedge gated_clk) begin
    if (send)
      rec_data <= queued ? entry[read_pointer] : first_in;
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      rec_valid <= 1'b0;
      credit_in <= 1'b0;
      credits <= 3'(REC_CREDITS);
    end else begin
      rec_valid <= send;
      credit_in <= rec_credit;
      credits <= credits - 3'(send) + 3'(credit_in);
    end
  end

endmodule
