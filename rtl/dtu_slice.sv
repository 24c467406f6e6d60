module dtu_slice
  import dtu_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 rec_valid,
  input  logic                 rec_marker,
  input  logic                 rec_epoch,
  input  logic [HPN_BITS-1:0]  rec_hpn,
  input  logic [PAGE_BITS-1:0] rec_page,
  output logic                 rec_credit,

  output logic                 ev_valid,
  output logic                 ev_last,
  output logic [WORD_BITS-1:0] ev_data,
  input  logic                 ev_credit,

  output logic                 ctl_init_done,

  input  logic                 bist_mode,
  input  logic                 bist_en,
  input  logic                 bist_we,
  input  logic [5:0]           bist_addr,
  input  logic [1:0]           bist_pattern,
  input  logic                 bist_clear,
  output logic [2:0]           bist_fail,

  input  logic                 scan_en,
  input  logic                 scan_test_mode,
  input  logic [SLICE_SCAN_CHAINS-1:0] scan_in,
  output logic [SLICE_SCAN_CHAINS-1:0] scan_out
);

  logic reset_n_q;
  logic reset;

  logic in_valid;
  logic in_marker;
  logic in_epoch;
  logic [26:0] in_hpn;
  logic [8:0] in_page;

  logic ev_credit_q;
  logic [2:0] ev_credits;

  logic bist_mode_q;
  logic bist_en_q;
  logic bist_we_q;
  logic [5:0] bist_addr_q;
  logic [1:0] bist_pattern_q;
  logic bist_clear_q;
  logic bist_check_valid;
  logic [1:0] bist_check_expected;

  logic gate_enable;
  logic gated_clk;
  logic input_clk;
  logic output_clk;
  logic bist_clk;

  logic fifo_busy;
  logic head_valid;
  logic head_marker;
  logic head_epoch;
  logic [26:0] head_hpn;
  logic [8:0] head_page;
  logic head_pop;

  logic sweep_valid;
  logic sweep_token;
  logic [5:0] sweep_set;
  logic [1:0] sweep_way;
  logic sweep_epoch;
  logic sweep_busy;
  logic sweep_advance;
  logic sweep_start;
  logic sweep_start_epoch;

  logic issue_block;
  logic reserve;
  logic reserve_ok;
  logic issue_ce;
  logic issue_we;
  logic [5:0] issue_addr;
  logic clearing;

  logic c_valid;
  logic c_page_record;
  logic c_marker;
  logic c_sweep;
  logic c_token;
  logic [5:0] c_set;
  logic [20:0] c_tag;
  logic [8:0] c_page;
  logic [9:0] c_page_up;
  logic [9:0] c_page_down;
  logic c_epoch;
  logic [1:0] c_way;

  logic d_valid;
  logic d_marker;
  logic d_token;
  logic [5:0] d_set;
  logic d_epoch;
  logic d_summary_write;
  logic [191:0] d_row;
  logic d_rmw;
  logic d_split;
  logic [5:0] d_index;
  logic [8:0] d_page;
  logic [8:0] d_lo;
  logic [8:0] d_hi;
  logic d_evict_range;
  logic d_evict_bitmap;
  logic d_victim_epoch;
  logic [20:0] d_victim_tag;
  logic d_perform;
  logic free_valid;
  logic [5:0] free_index;

  logic e_valid;
  logic evict_one;
  logic evict_five;
  logic [127:0] evict_first;
  logic evict_busy;
  logic evict_pop;
  logic [127:0] evict_word;
  logic evict_last;

  logic summary_ce, summary_we;
  logic [5:0] summary_addr;
  logic [255:0] summary_wd, summary_rd;
  logic low_ce, low_we;
  logic [5:0] low_addr;
  logic [255:0] low_wd, low_rd;
  logic high_ce, high_we;
  logic [5:0] high_addr;
  logic [255:0] high_wd, high_rd;

  logic summary_macro_ce, summary_macro_we;
  logic [5:0] summary_macro_addr;
  logic [255:0] summary_macro_wd;
  logic low_macro_ce, low_macro_we;
  logic [5:0] low_macro_addr;
  logic [255:0] low_macro_wd;
  logic high_macro_ce, high_macro_we;
  logic [5:0] high_macro_addr;
  logic [255:0] high_macro_wd;

  // Port registers, each group behind a gate of its own. The port gate also opens on the reset pin, which the
  // reset flop behind it has to see.
  logic port_enable;
  logic port_clk;

  assign port_enable = ~rst_n | reset | rec_valid | in_valid | head_pop | rec_credit | ev_credit | ev_credit_q |
                       evict_pop | ev_valid | (ctl_init_done == clearing);

  dtu_clock_gate u_port_gate (
    .clk        (clk),
    .enable     (port_enable),
    .test_enable(scan_test_mode),
    .gated_clk  (port_clk)
  );

  always_ff @(posedge port_clk) begin
    reset_n_q <= rst_n;
  end

  assign reset = ~reset_n_q;

  always_ff @(posedge port_clk) begin
    if (reset) begin
      in_valid <= 1'b0;
      ev_credit_q <= 1'b0;
      rec_credit <= 1'b0;
      ctl_init_done <= 1'b0;
      ev_valid <= 1'b0;
      ev_credits <= 3'(EV_CREDITS);
    end else begin
      in_valid <= rec_valid;
      ev_credit_q <= ev_credit;
      rec_credit <= head_pop;
      ctl_init_done <= ~clearing;
      ev_valid <= evict_pop;
      ev_credits <= ev_credits + {2'b00, ev_credit_q} - {2'b00, evict_pop};
    end
  end

  // input record, loaded with its valid bit
  dtu_clock_gate u_input_gate (
    .clk        (clk),
    .enable     (rec_valid | reset),
    .test_enable(scan_test_mode),
    .gated_clk  (input_clk)
  );

  always_ff @(posedge input_clk) begin
    in_marker <= rec_marker;
    in_epoch <= rec_epoch;
    in_hpn <= rec_hpn;
    in_page <= rec_page;
  end

  // eviction word, loaded with its valid bit
  dtu_clock_gate u_output_gate (
    .clk        (clk),
    .enable     (evict_pop | reset),
    .test_enable(scan_test_mode),
    .gated_clk  (output_clk)
  );

  always_ff @(posedge output_clk) begin
    if (reset)
      ev_last <= 1'b0;
    else
      ev_last <= evict_last;
  end

  always_ff @(posedge output_clk) begin
    ev_data <= evict_word;
  end

  // Memory test bus and collars. The registered mode keeps the gate open until the mode has fallen.
  dtu_clock_gate u_bist_gate (
    .clk        (clk),
    .enable     (bist_mode | bist_mode_q | reset),
    .test_enable(scan_test_mode),
    .gated_clk  (bist_clk)
  );

  always_ff @(posedge bist_clk) begin
    if (reset) begin
      bist_mode_q <= 1'b0;
      bist_en_q <= 1'b0;
      bist_clear_q <= 1'b0;
      bist_check_valid <= 1'b0;
    end else begin
      bist_mode_q <= bist_mode;
      bist_en_q <= bist_en;
      bist_clear_q <= bist_clear;
      bist_check_valid <= bist_mode_q & bist_en_q & ~bist_we_q;
    end
  end

  always_ff @(posedge bist_clk) begin
    bist_we_q <= bist_we;
    bist_addr_q <= bist_addr;
    bist_pattern_q <= bist_pattern;
    bist_check_expected[0] <= bist_pattern_q[1] ^ (bist_pattern_q[0] & bist_addr_q[0]);
    bist_check_expected[1] <= bist_pattern_q[1] ^ (bist_pattern_q[0] & ~bist_addr_q[0]);
  end

  // chains are stitched after placement
  assign scan_out = '0;

  // entry clock gate
  assign gate_enable = reset | in_valid | fifo_busy | c_valid | d_valid | e_valid |
                       sweep_busy | evict_busy | clearing | bist_mode_q;

  dtu_clock_gate u_entry_gate (
    .clk        (clk),
    .enable     (gate_enable),
    .test_enable(scan_test_mode),
    .gated_clk  (gated_clk)
  );

  dtu_slice_fifo u_fifo (
    .clk        (gated_clk),
    .reset      (reset),
    .in_valid   (in_valid),
    .in_marker  (in_marker),
    .in_epoch   (in_epoch),
    .in_hpn     (in_hpn),
    .in_page    (in_page),
    .pop        (head_pop),
    .head_valid (head_valid),
    .head_marker(head_marker),
    .head_epoch (head_epoch),
    .head_hpn   (head_hpn),
    .head_page  (head_page),
    .busy       (fifo_busy)
  );

  dtu_slice_sweep u_sweep (
    .clk            (gated_clk),
    .reset          (reset),
    .start          (sweep_start),
    .start_epoch    (sweep_start_epoch),
    .advance        (sweep_advance),
    .candidate_valid(sweep_valid),
    .candidate_token(sweep_token),
    .candidate_set  (sweep_set),
    .candidate_way  (sweep_way),
    .epoch          (sweep_epoch),
    .busy           (sweep_busy)
  );

  dtu_slice_issue u_issue (
    .clk               (gated_clk),
    .reset             (reset),
    .head_valid        (head_valid),
    .head_marker       (head_marker),
    .head_epoch        (head_epoch),
    .head_hpn          (head_hpn),
    .head_page         (head_page),
    .head_pop          (head_pop),
    .sweep_valid       (sweep_valid),
    .sweep_token       (sweep_token),
    .sweep_set         (sweep_set),
    .sweep_way         (sweep_way),
    .sweep_epoch       (sweep_epoch),
    .sweep_busy        (sweep_busy),
    .sweep_advance     (sweep_advance),
    .action_block      (issue_block),
    .reserve_ok        (reserve_ok),
    .marker_in_decision(d_marker),
    .reserve           (reserve),
    .summary_ce        (issue_ce),
    .summary_we        (issue_we),
    .summary_addr      (issue_addr),
    .clearing          (clearing),
    .c_valid           (c_valid),
    .c_page_record     (c_page_record),
    .c_marker          (c_marker),
    .c_sweep           (c_sweep),
    .c_token           (c_token),
    .c_set             (c_set),
    .c_tag             (c_tag),
    .c_page            (c_page),
    .c_page_up         (c_page_up),
    .c_page_down       (c_page_down),
    .c_epoch           (c_epoch),
    .c_way             (c_way)
  );

  dtu_slice_lookup u_lookup (
    .clk            (gated_clk),
    .ungated_clk    (clk),
    .reset          (reset),
    .test_mode      (scan_test_mode),
    .c_valid        (c_valid),
    .c_page_record  (c_page_record),
    .c_marker       (c_marker),
    .c_sweep        (c_sweep),
    .c_token        (c_token),
    .c_set          (c_set),
    .c_tag          (c_tag),
    .c_page         (c_page),
    .c_page_up      (c_page_up),
    .c_page_down    (c_page_down),
    .c_epoch        (c_epoch),
    .c_way          (c_way),
    .summary_rd     (summary_rd),
    .d_perform      (d_perform),
    .free_valid     (free_valid),
    .free_index     (free_index),
    .d_valid        (d_valid),
    .d_marker       (d_marker),
    .d_token        (d_token),
    .d_set          (d_set),
    .d_epoch        (d_epoch),
    .d_summary_write(d_summary_write),
    .d_row          (d_row),
    .d_rmw          (d_rmw),
    .d_split        (d_split),
    .d_index        (d_index),
    .d_page         (d_page),
    .d_lo           (d_lo),
    .d_hi           (d_hi),
    .d_evict_range  (d_evict_range),
    .d_evict_bitmap (d_evict_bitmap),
    .d_victim_epoch (d_victim_epoch),
    .d_victim_tag   (d_victim_tag)
  );

  dtu_slice_action u_action (
    .clk            (gated_clk),
    .reset          (reset),
    .d_valid        (d_valid),
    .d_marker       (d_marker),
    .d_token        (d_token),
    .d_set          (d_set),
    .d_epoch        (d_epoch),
    .d_summary_write(d_summary_write),
    .d_row          (d_row),
    .d_rmw          (d_rmw),
    .d_split        (d_split),
    .d_index        (d_index),
    .d_page         (d_page),
    .d_lo           (d_lo),
    .d_hi           (d_hi),
    .d_evict_range  (d_evict_range),
    .d_evict_bitmap (d_evict_bitmap),
    .d_victim_epoch (d_victim_epoch),
    .d_victim_tag   (d_victim_tag),
    .d_perform      (d_perform),
    .issue_block    (issue_block),
    .sweep_start    (sweep_start),
    .sweep_epoch    (sweep_start_epoch),
    .free_valid     (free_valid),
    .free_index     (free_index),
    .issue_ce       (issue_ce),
    .issue_we       (issue_we),
    .issue_addr     (issue_addr),
    .summary_ce     (summary_ce),
    .summary_we     (summary_we),
    .summary_addr   (summary_addr),
    .summary_wd     (summary_wd),
    .low_rd         (low_rd),
    .low_ce         (low_ce),
    .low_we         (low_we),
    .low_addr       (low_addr),
    .low_wd         (low_wd),
    .high_rd        (high_rd),
    .high_ce        (high_ce),
    .high_we        (high_we),
    .high_addr      (high_addr),
    .high_wd        (high_wd),
    .e_valid        (e_valid),
    .evict_one      (evict_one),
    .evict_five     (evict_five),
    .evict_first    (evict_first)
  );

  // A returned credit is spent in the cycle it is registered, so the credit loop is four cycles
  // and four credits let one slice send a word every cycle.
  dtu_slice_evict u_evict (
    .clk          (gated_clk),
    .reset        (reset),
    .reserve      (reserve),
    .reserve_ok   (reserve_ok),
    .release_valid(d_perform),
    .keep_one     (d_evict_range | d_token),
    .keep_five    (d_evict_bitmap),
    .write_one    (evict_one),
    .write_five   (evict_five),
    .first_word   (evict_first),
    .low_data     (low_rd),
    .high_data    (high_rd),
    .credit_ok    (ev_credits != 3'd0 || ev_credit_q),
    .pop          (evict_pop),
    .head_word    (evict_word),
    .head_last    (evict_last),
    .busy         (evict_busy)
  );

  // macros and their collars
  dtu_bist_collar u_summary_collar (
    .clk           (bist_clk),
    .reset         (reset),
    .bist_mode     (bist_mode_q),
    .bist_en       (bist_en_q),
    .bist_we       (bist_we_q),
    .bist_addr     (bist_addr_q),
    .bist_pattern  (bist_pattern_q),
    .bist_clear    (bist_clear_q),
    .check_valid   (bist_check_valid),
    .check_expected(bist_check_expected),
    .ce            (summary_ce),
    .we            (summary_we),
    .addr          (summary_addr),
    .wd            (summary_wd),
    .macro_ce      (summary_macro_ce),
    .macro_we      (summary_macro_we),
    .macro_addr    (summary_macro_addr),
    .macro_wd      (summary_macro_wd),
    .macro_rd      (summary_rd),
    .fail          (bist_fail[0])
  );

  dtu_sram_64x256 u_summary (
    .clk (gated_clk),
    .ce  (summary_macro_ce),
    .we  (summary_macro_we),
    .addr(summary_macro_addr),
    .wd  (summary_macro_wd),
    .rd  (summary_rd)
  );

  dtu_bist_collar u_bitmap_lo_collar (
    .clk           (bist_clk),
    .reset         (reset),
    .bist_mode     (bist_mode_q),
    .bist_en       (bist_en_q),
    .bist_we       (bist_we_q),
    .bist_addr     (bist_addr_q),
    .bist_pattern  (bist_pattern_q),
    .bist_clear    (bist_clear_q),
    .check_valid   (bist_check_valid),
    .check_expected(bist_check_expected),
    .ce            (low_ce),
    .we            (low_we),
    .addr          (low_addr),
    .wd            (low_wd),
    .macro_ce      (low_macro_ce),
    .macro_we      (low_macro_we),
    .macro_addr    (low_macro_addr),
    .macro_wd      (low_macro_wd),
    .macro_rd      (low_rd),
    .fail          (bist_fail[1])
  );

  dtu_sram_64x256 u_bitmap_lo (
    .clk (gated_clk),
    .ce  (low_macro_ce),
    .we  (low_macro_we),
    .addr(low_macro_addr),
    .wd  (low_macro_wd),
    .rd  (low_rd)
  );

  dtu_bist_collar u_bitmap_hi_collar (
    .clk           (bist_clk),
    .reset         (reset),
    .bist_mode     (bist_mode_q),
    .bist_en       (bist_en_q),
    .bist_we       (bist_we_q),
    .bist_addr     (bist_addr_q),
    .bist_pattern  (bist_pattern_q),
    .bist_clear    (bist_clear_q),
    .check_valid   (bist_check_valid),
    .check_expected(bist_check_expected),
    .ce            (high_ce),
    .we            (high_we),
    .addr          (high_addr),
    .wd            (high_wd),
    .macro_ce      (high_macro_ce),
    .macro_we      (high_macro_we),
    .macro_addr    (high_macro_addr),
    .macro_wd      (high_macro_wd),
    .macro_rd      (high_rd),
    .fail          (bist_fail[2])
  );

  dtu_sram_64x256 u_bitmap_hi (
    .clk (gated_clk),
    .ce  (high_macro_ce),
    .we  (high_macro_we),
    .addr(high_macro_addr),
    .wd  (high_macro_wd),
    .rd  (high_rd)
  );

endmodule
