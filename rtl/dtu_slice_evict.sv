module dtu_slice_evict (
  input  logic         clk,
  input  logic         reset,

  input  logic         reserve,
  output logic         reserve_ok,

  input  logic         release_valid,
  input  logic         keep_one,
  input  logic         keep_five,
  input  logic         write_one,
  input  logic         write_five,
  input  logic [127:0] first_word,
  input  logic [255:0] low_data,
  input  logic [255:0] high_data,

  input  logic         credit_ok,
  output logic         pop,
  output logic [127:0] head_word,
  output logic         head_last,
  output logic         busy
);

  localparam int DEPTH = 16;
  localparam int RESERVE_WORDS = 5;

  logic [127:0] words [DEPTH];
  logic [DEPTH-1:0] last;
  logic [4:0] write_pointer;
  logic [4:0] read_pointer;
  logic [4:0] committed;

  logic empty;
  logic [127:0] source_word [8];
  logic [7:0] source_last;
  logic [2:0] written;
  logic [2:0] kept;
  logic [4:0] committed_up;
  logic [4:0] committed_down;

  assign empty = (write_pointer == read_pointer);
  assign pop = ~empty & credit_ok;
  assign head_word = words[read_pointer[3:0]];
  assign head_last = last[read_pointer[3:0]];
  assign busy = ~empty;

  // Every issued record holds five words of space until its decision performs, and from then on only the
  // words that it writes, so a record never waits for space after issue.
  assign reserve_ok = (committed <= 5'(DEPTH - RESERVE_WORDS));
  assign written = write_five ? 3'd5 : write_one ? 3'd1 : 3'd0;
  assign kept = keep_five ? 3'd5 : keep_one ? 3'd1 : 3'd0;
  assign committed_up = reserve ? 5'(RESERVE_WORDS) : 5'd0;
  assign committed_down = (release_valid ? 5'(RESERVE_WORDS) - {2'b00, kept} : 5'd0) + {4'd0, pop};

  always_ff @(posedge clk) begin
    if (reset)
      committed <= 5'd0;
    else
      committed <= committed + committed_up - committed_down;
  end

  // record words in order
  assign source_word[0] = first_word;
  assign source_word[1] = low_data[127:0];
  assign source_word[2] = low_data[255:128];
  assign source_word[3] = high_data[127:0];
  assign source_word[4] = high_data[255:128];
  assign source_word[5] = '0;
  assign source_word[6] = '0;
  assign source_word[7] = '0;
  assign source_last = {3'b000, 1'b1, 3'b000, write_one};

  always_ff @(posedge clk) begin
    for (int j = 0; j < DEPTH; j++) begin
      logic [3:0] offset;
      offset = 4'(j) - write_pointer[3:0];
      if (offset < 4'(written)) begin
        words[j] <= source_word[offset[2:0]];
        last[j] <= source_last[offset[2:0]];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= 5'd0;
      read_pointer <= 5'd0;
    end else begin
      write_pointer <= write_pointer + {2'b00, written};
      if (pop)
        read_pointer <= read_pointer + 5'd1;
    end
  end

endmodule
