`timescale 1ns / 1ps

// Counts the unknown samples of each control output while the reset is held (phase 0), in the clear that follows
// its release (phase 1) and in the traffic after that (phase 2).
module unknown_monitor #(
  parameter int OUTPUTS = 1,
  parameter string NAMES [OUTPUTS] = '{"output"}
) (
  input logic               clk,
  input logic               enable,
  input logic [OUTPUTS-1:0] values,
  input int                 phase
);

  localparam string PHASES [3] = '{"reset", "clear", "traffic"};
  int checked [3][OUTPUTS] = '{default: 0};
  int unknown [3][OUTPUTS] = '{default: 0};
  realtime first [3][OUTPUTS] = '{default: -1.0};

  always @(posedge clk) begin
    if (enable) begin
      for (int index = 0; index < OUTPUTS; index++) begin
        checked[phase][index]++;
        if ($isunknown(values[index])) begin
          if (unknown[phase][index] == 0)
            first[phase][index] = $realtime;
          unknown[phase][index]++;
        end
      end
    end
  end

  function automatic void report();
    for (int stage = 0; stage < 3; stage++)
      for (int index = 0; index < OUTPUTS; index++)
        $display("reset result %s %s %0d %0d %0.3f", NAMES[index], PHASES[stage], checked[stage][index],
                 unknown[stage][index], first[stage][index]);
  endfunction

endmodule

module reset_top_tb;

  import dtu_pkg::*;

  // 66 cycles of summary clear and a margin
  localparam int CLEAR_LIMIT = 86;

  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'bx;
  logic reg_rst_n = 1'bx;

  always #0.5 clk = ~clk;

  // reg_clk is asynchronous to clk
  initial begin
    #1.37;
    forever #2.5 reg_clk = ~reg_clk;
  end

  logic wr_valid = 1'b0;
  logic wr_ready;
  logic [ADDR_BITS-1:0] wr_addr = '0;
  logic [LEN_BITS-1:0] wr_len = '0;
  logic [FUNC_BITS-1:0] wr_func = '0;
  logic axi_awvalid;
  logic [47:0] axi_awaddr;
  logic [7:0] axi_awlen;
  logic axi_wvalid;
  logic [511:0] axi_wdata;
  logic axi_wlast;
  logic axi_bvalid = 1'b0;
  logic axi_bready;
  logic reg_req = 1'b0;
  logic reg_we = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic [SCAN_CHAINS-1:0] scan_out;

  sirente_dtu dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .reg_clk    (reg_clk),
    .reg_rst_n  (reg_rst_n),
    .wr_valid   (wr_valid),
    .wr_ready   (wr_ready),
    .wr_addr    (wr_addr),
    .wr_len     (wr_len),
    .wr_func    (wr_func),
    .axi_awvalid(axi_awvalid),
    .axi_awready(1'b1),
    .axi_awaddr (axi_awaddr),
    .axi_awlen  (axi_awlen),
    .axi_wvalid (axi_wvalid),
    .axi_wready (1'b1),
    .axi_wdata  (axi_wdata),
    .axi_wlast  (axi_wlast),
    .axi_bvalid (axi_bvalid),
    .axi_bready (axi_bready),
    .axi_bresp  (2'b00),
    .reg_req    (reg_req),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .test_mode  (1'b0),
    .scan_en    (1'b0),
    .scan_in    ('0),
    .scan_out   (scan_out),
    .bist_mode  (1'b0)
  );

  // control outputs by clock
  // The reg_clk chain ends on a flop that only the register port reset defines, so its scan output is sampled with
  // reg_ack.
  localparam int CLK_CHAINS = SCAN_CHAINS - REG_SCAN_CHAINS;
  localparam string CORE_NAMES [6] = '{"wr_ready", "axi_awvalid", "axi_wvalid", "axi_wlast", "axi_bready",
                                       "scan_out[43:0]"};
  localparam string PORT_NAMES [2] = '{"reg_ack", "scan_out[44]"};
  int core_phase = 0;
  int port_phase = 0;
  logic core_checking = 1'b0;
  logic port_checking = 1'b0;

  unknown_monitor #(.OUTPUTS(6), .NAMES(CORE_NAMES)) core_monitor (
    .clk   (clk),
    .enable(core_checking),
    .values({^scan_out[CLK_CHAINS-1:0], axi_bready, axi_wlast, axi_wvalid, axi_awvalid, wr_ready}),
    .phase (core_phase)
  );

  unknown_monitor #(.OUTPUTS(2), .NAMES(PORT_NAMES)) port_monitor (
    .clk   (reg_clk),
    .enable(port_checking),
    .values({^scan_out[SCAN_CHAINS-1:CLK_CHAINS], reg_ack}),
    .phase (port_phase)
  );

  // one OKAY response for each burst, from the cycle after its last beat
  int responses_due = 0;
  int bursts = 0;

  always @(posedge clk) begin
    if (axi_wvalid === 1'b1 && axi_wlast === 1'b1) begin
      responses_due++;
      bursts++;
    end
    if (axi_bvalid && axi_bready === 1'b1)
      responses_due--;
  end

  always @(negedge clk)
    axi_bvalid <= responses_due > 0;

  task automatic register_access(input logic write, input logic [15:0] address, input logic [31:0] data,
                                 output logic [31:0] read_data);
    @(negedge reg_clk);
    reg_req = 1'b1;
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    fork : wait_ack
      begin
        do @(posedge reg_clk); while (reg_ack !== 1'b1);
        read_data = reg_rdata;
      end
      begin
        repeat (400) @(posedge reg_clk);
        $error("no reg_ack for address %h", address);
      end
    join_any
    disable wait_ack;
    @(negedge reg_clk);
    reg_req = 1'b0;
  endtask

  task automatic register_write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    register_access(1'b1, address, data, ignored);
  endtask

  int release_cycle;
  int writes_accepted = 0;

  initial begin
    string skipped;
    logic [31:0] events;
    if (!$value$plusargs("skip_reset=%s", skipped))
      skipped = "";

    // power-up with the resets unknown
    repeat (5) @(posedge clk);

    // Both resets are asserted together, and sampling starts once each has passed its synchronizer and the
    // registers behind it. reg_rst_n is held for 8 reg_clk cycles and rst_n until after that.
    @(negedge clk);
    rst_n = skipped == "core" ? 1'b1 : 1'b0;
    reg_rst_n = skipped == "reg" ? 1'b1 : 1'b0;
    fork
      begin
        repeat (8) @(negedge clk);
        core_checking = 1'b1;
      end
      begin
        repeat (4) @(negedge reg_clk);
        port_checking = 1'b1;
        repeat (4) @(negedge reg_clk);
        reg_rst_n = 1'b1;
        port_phase = 1;
      end
    join
    @(negedge clk);
    rst_n = 1'b1;
    core_phase = 1;
    release_cycle = 0;

    // clear, then wr_ready
    while (wr_ready !== 1'b1 && release_cycle < CLEAR_LIMIT) begin
      @(negedge clk);
      release_cycle++;
    end
    $display("reset wr_ready %0d", wr_ready === 1'b1 ? release_cycle : -1);

    // tracking on for functions 0 to 31, a ring of 64 lines
    core_phase = 2;
    port_phase = 2;
    register_write(16'h0020, 32'hffff_ffff);
    register_write(16'h0040, 32'h0001_0000);
    register_write(16'h0048, 32'd6);
    register_write(16'h0008, 32'd1);

    for (int index = 0; index < 24; index++) begin
      @(negedge clk);
      wr_valid = 1'b1;
      wr_addr = {9'(index * 37), 27'(index * 5), 12'(index * 160)};
      wr_len = 13'(64 + index * 200);
      wr_func = 8'(index % 4);
      for (int wait_cycles = 0; wait_cycles < 200; wait_cycles++) begin
        @(posedge clk);
        if (wr_ready === 1'b1) begin
          writes_accepted++;
          break;
        end
      end
    end
    @(negedge clk);
    wr_valid = 1'b0;

    // a harvest writes every summary to the ring
    register_write(16'h0014, 32'd1);
    events = '0;
    for (int poll = 0; poll < 20 && events[0] !== 1'b1; poll++)
      register_access(1'b0, 16'h0010, 32'd0, events);
    $display("reset traffic %0d writes %0d bursts harvest_done %0d", writes_accepted, bursts, events[0] === 1'b1);
    $display("reset done");
    finish_run();
  end

  task automatic finish_run();
    $display("reset scan_out %b", scan_out);
    core_monitor.report();
    port_monitor.report();
    $finish;
  endtask

  initial begin
    #200us;
    $display("reset timeout");
    finish_run();
  end

endmodule

module reset_slice_tb;

  import dtu_pkg::*;

  localparam int CLEAR_LIMIT = 86;

  logic clk = 1'b0;
  logic rst_n = 1'bx;

  always #0.5 clk = ~clk;

  logic rec_valid = 1'b0;
  logic rec_marker = 1'b0;
  logic rec_epoch = 1'b0;
  logic [HPN_BITS-1:0] rec_hpn = '0;
  logic [PAGE_BITS-1:0] rec_page = '0;
  logic rec_credit;
  logic ev_valid;
  logic ev_last;
  logic [WORD_BITS-1:0] ev_data;
  logic ev_credit = 1'b0;
  logic ctl_init_done;
  logic [2:0] bist_fail;
  logic [SLICE_SCAN_CHAINS-1:0] scan_out;

  dtu_slice dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .rec_valid     (rec_valid),
    .rec_marker    (rec_marker),
    .rec_epoch     (rec_epoch),
    .rec_hpn       (rec_hpn),
    .rec_page      (rec_page),
    .rec_credit    (rec_credit),
    .ev_valid      (ev_valid),
    .ev_last       (ev_last),
    .ev_data       (ev_data),
    .ev_credit     (ev_credit),
    .ctl_init_done (ctl_init_done),
    .bist_mode     (1'b0),
    .bist_en       (1'b0),
    .bist_we       (1'b0),
    .bist_addr     (6'd0),
    .bist_pattern  (2'd0),
    .bist_clear    (1'b0),
    .bist_fail     (bist_fail),
    .scan_en       (1'b0),
    .scan_test_mode(1'b0),
    .scan_in       ('0),
    .scan_out      (scan_out)
  );

  localparam string NAMES [8] = '{"rec_credit", "ev_valid", "ev_last", "ctl_init_done", "bist_fail[0]",
                                  "bist_fail[1]", "bist_fail[2]", "scan_out"};
  int phase = 0;
  logic checking = 1'b0;

  unknown_monitor #(.OUTPUTS(8), .NAMES(NAMES)) monitor (
    .clk   (clk),
    .enable(checking),
    .values({^scan_out, bist_fail, ctl_init_done, ev_last, ev_valid, rec_credit}),
    .phase (phase)
  );

  // the top's side of both credit loops
  int record_credits = 4;
  int words = 0;
  int tokens = 0;

  always @(posedge clk) begin
    if (rec_valid)
      record_credits--;
    if (rec_credit === 1'b1)
      record_credits++;
    if (ev_valid === 1'b1) begin
      words++;
      if (ev_last === 1'b1 && ev_data[127:125] === WORD_TOKEN)
        tokens++;
    end
  end

  always @(negedge clk)
    ev_credit <= ev_valid === 1'b1;

  task automatic send(input logic marker, input logic epoch, input logic [HPN_BITS-1:0] hpn,
                      input logic [PAGE_BITS-1:0] page);
    @(negedge clk);
    for (int wait_cycles = 0; wait_cycles < 200 && record_credits <= 0; wait_cycles++)
      @(negedge clk);
    rec_valid = 1'b1;
    rec_marker = marker;
    rec_epoch = epoch;
    rec_hpn = hpn;
    rec_page = page;
    @(negedge clk);
    rec_valid = 1'b0;
  endtask

  initial begin
    string skipped;
    int cycles;
    if (!$value$plusargs("skip_reset=%s", skipped))
      skipped = "";

    // power-up with the reset unknown, then 16 cycles of reset sampled from the ninth
    repeat (5) @(posedge clk);
    @(negedge clk);
    rst_n = skipped == "core" ? 1'b1 : 1'b0;
    repeat (8) @(negedge clk);
    checking = 1'b1;
    repeat (8) @(negedge clk);
    rst_n = 1'b1;
    phase = 1;

    // clear
    cycles = 0;
    while (ctl_init_done !== 1'b1 && cycles < CLEAR_LIMIT) begin
      @(negedge clk);
      cycles++;
    end
    $display("reset ctl_init_done %0d", ctl_init_done === 1'b1 ? cycles : -1);

    // records that hit, miss and split, then a harvest marker and its sweep
    phase = 2;
    for (int index = 0; index < 24; index++)
      send(1'b0, 1'b0, HPN_BITS'(index % 6), PAGE_BITS'(index * 53));
    send(1'b1, 1'b1, '0, '0);
    cycles = 0;
    while (tokens == 0 && cycles < 3000) begin
      @(negedge clk);
      cycles++;
    end
    $display("reset traffic %0d words %0d tokens", words, tokens);
    $display("reset done");
    $display("reset scan_out %b", scan_out);
    monitor.report();
    $finish;
  end

  initial begin
    #100us;
    $display("reset timeout");
    monitor.report();
    $finish;
  end

endmodule
