module dtu_packer
  import dtu_pkg::*;
#(
  parameter int START_WORDS = 3
) (
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic [1:0]           half_present [2],
  input  logic [1:0]           half_last [2],
  input  logic [WORD_BITS-1:0] half_data [2][2],
  input  logic [3:0]           half_count [2],
  output logic [1:0]           half_pop [2],

  input  logic                 log_lost,
  input  logic                 beat_allowed,
  input  logic                 spill_allowed,
  input  logic                 marker_epoch,
  input  logic [31:0]          harvest_count,

  output logic [3:0]           slot_write,
  output logic [WORD_BITS-1:0] slot_data [4],
  output logic                 spill_write,
  output logic                 beat_done,
  output logic [2:0]           beat_words,
  output logic                 beat_marker,

  output logic [2:0]           discard_words,
  output logic                 lost_marker,
  output logic                 idle
);

  logic [1:0] fill;
  logic locked;
  logic lock_half;
  logic lock_discard;
  logic prefer;
  logic [3:0] tokens;

  // record starts at the heads
  logic [1:0] token;
  logic [1:0] deep;
  logic [1:0] head_start;
  logic [1:0] next_start;

  // A bitmap record may start once its half holds START_WORDS words at the centre, counting a
  // last word ahead of its header, because the rest normally arrive one a cycle in time.
  always_comb begin
    for (int h = 0; h < 2; h++) begin
      token[h] = half_present[h][0] && half_data[h][0][127:125] == WORD_TOKEN;
      deep[h] = half_count[h] >= 4'(START_WORDS);
      head_start[h] = half_present[h][0] && !token[h] && (half_last[h][0] || deep[h]);
      next_start[h] = half_present[h][1] && half_last[h][0]
                      && half_data[h][1][127:125] != WORD_TOKEN && (half_last[h][1] || deep[h]);
    end
  end

  logic room;
  logic room_two;
  logic clear_partial;

  // a second word at the last slot spills into the next beat
  assign room = (fill != 2'd0) || beat_allowed;
  assign room_two = (fill != 2'd3) || spill_allowed;
  assign clear_partial = !locked && log_lost && (fill != 2'd0);

  // first word, then a second from either half
  logic first;
  logic take_one;
  logic take_two;
  logic second_same;
  logic second_half;
  logic take_token;
  logic final_token;
  logic discard;
  logic next_record;
  logic ends_record;

  always_comb begin
    first = prefer;
    discard = log_lost;
    take_one = 1'b0;
    take_token = 1'b0;
    if (locked) begin
      first = lock_half;
      discard = lock_discard;
      take_one = half_present[first][0] && (discard || room);
    end else begin
      if (!head_start[prefer] && !token[prefer])
        first = !prefer;
      if (token[first])
        take_token = discard || room || tokens != 4'(NUM_SLICES - 1);
      else
        take_one = head_start[first] && (discard || room);
    end
  end

  // a record that starts beside the last word of another keeps the same discard choice
  assign next_record = half_last[first][0] && discard == log_lost;

  always_comb begin
    take_two = 1'b0;
    second_same = 1'b1;
    if (take_one && (discard || room_two)) begin
      if (!half_last[first][0]) begin
        take_two = half_present[first][1];
      end else if (next_record) begin
        take_two = head_start[!first] || next_start[first];
        second_same = !head_start[!first];
      end
    end
  end

  assign second_half = second_same ? first : !first;
  assign ends_record = take_two ? (second_same ? half_last[first][1] : half_last[!first][0])
                                : half_last[first][0];
  assign final_token = take_token && (tokens == 4'(NUM_SLICES - 1));

  always_comb begin
    half_pop[0] = '0;
    half_pop[1] = '0;
    half_pop[first][0] = take_one || take_token;
    half_pop[first][1] = take_two && second_same;
    if (take_two && !second_same)
      half_pop[!first][0] = 1'b1;
  end

  // placement into the beat being filled
  logic [WORD_BITS-1:0] word_a;
  logic [WORD_BITS-1:0] word_b;
  logic [WORD_BITS-1:0] marker_word;
  logic [1:0] taken;
  logic [1:0] placed;
  logic place_marker;

  assign marker_word = {WORD_MARKER, marker_epoch, 91'd0, log_lost, harvest_count};
  assign word_a = half_data[first][0];
  assign word_b = second_same ? half_data[first][1] : half_data[!first][0];
  assign place_marker = final_token && !discard;
  assign taken = take_two ? 2'd2 : {1'b0, take_one};
  assign placed = discard ? 2'd0 : taken;

  logic [2:0] filled;

  assign filled = {1'b0, fill} + {1'b0, placed};

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      slot_write[k] = 1'b0;
      slot_data[k] = word_a;
      if (place_marker) begin
        slot_write[k] = k >= int'(fill);
        slot_data[k] = (k == int'(fill)) ? marker_word : '0;
      end else if (placed != 2'd0) begin
        slot_write[k] = (k == int'(fill)) || (placed == 2'd2 && k == int'(fill) + 1);
        slot_data[k] = (k == int'(fill)) ? word_a : word_b;
      end
    end
    // slot 0 of the next entry, written with word_b
    spill_write = (placed == 2'd2) && (fill == 2'd3);
  end

  // the beat buffer moves to its next entry at the edge that completes a beat
  assign beat_done = place_marker
                     || (!discard && take_one && (fill == 2'd3 || (fill == 2'd2 && take_two)));
  assign beat_words = place_marker ? {1'b0, fill} + 3'd1 : (filled[2] ? 3'd4 : filled);
  assign beat_marker = place_marker;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill <= '0;
      locked <= 1'b0;
      lock_half <= 1'b0;
      lock_discard <= 1'b0;
      prefer <= 1'b0;
      tokens <= '0;
      discard_words <= '0;
      lost_marker <= 1'b0;
    end else begin
      lost_marker <= final_token && discard;

      if (place_marker || clear_partial)
        fill <= '0;
      else
        fill <= filled[1:0];

      if (take_one) begin
        locked <= !ends_record;
        lock_half <= take_two ? second_half : first;
        lock_discard <= discard;
      end
      if (take_token || (take_one && ends_record))
        prefer <= take_two ? !second_half : !first;

      if (final_token)
        tokens <= '0;
      else if (take_token)
        tokens <= tokens + 4'd1;

      discard_words <= (clear_partial ? {1'b0, fill} : 3'd0)
                       + (discard ? {1'b0, taken} + {2'd0, final_token} : 3'd0);
    end
  end

  assign idle = (fill == 2'd0) && !locked;

endmodule
