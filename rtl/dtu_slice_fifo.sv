module dtu_slice_fifo
  import dtu_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic        in_valid,
  input  logic        in_marker,
  input  logic        in_epoch,
  input  logic [26:0] in_hpn,
  input  logic [8:0]  in_page,
  input  logic        pop,
  output logic        head_valid,
  output logic        head_marker,
  output logic        head_epoch,
  output logic [26:0] head_hpn,
  output logic [8:0]  head_page,
  output logic        busy
);

  localparam int ENTRY_BITS = 1 + 1 + 27 + 9;

  // one entry for each record credit of the top
  localparam int DEPTH = REC_CREDITS;
  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  logic [ENTRY_BITS-1:0] entries [DEPTH];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [COUNT_BITS-1:0] count;

  logic empty;
  logic push;
  logic pop_entry;
  logic [ENTRY_BITS-1:0] head;

  assign empty = (count == '0);

  // an empty queue passes the input register straight to issue
  assign push = in_valid & ~(pop & empty);
  assign pop_entry = pop & ~empty;

  assign head = empty ? {in_marker, in_epoch, in_hpn, in_page} : entries[read_pointer];
  assign head_valid = in_valid | ~empty;
  assign {head_marker, head_epoch, head_hpn, head_page} = head;
  assign busy = ~empty;

  always_ff @(posedge clk) begin
    if (push)
      entries[write_pointer] <= {in_marker, in_epoch, in_hpn, in_page};
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (push)
        write_pointer <= (write_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      if (pop_entry)
        read_pointer <= (read_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      count <= count + COUNT_BITS'(push) - COUNT_BITS'(pop_entry);
    end
  end

endmodule
