`timescale 1ns / 1ps

interface dtu_tb_pins;
  import dtu_pkg::*;

  logic clk;
  logic reg_clk;
  longint unsigned cycle;

  logic rst_n;
  logic reg_rst_n;

  logic wr_valid;
  logic wr_ready;
  logic [ADDR_BITS-1:0] wr_addr;
  logic [LEN_BITS-1:0] wr_len;
  logic [FUNC_BITS-1:0] wr_func;

  logic axi_awvalid;
  logic axi_awready;
  logic [47:0] axi_awaddr;
  logic [7:0] axi_awlen;
  logic axi_wvalid;
  logic axi_wready;
  logic [511:0] axi_wdata;
  logic axi_wlast;
  logic axi_bvalid;
  logic axi_bready;
  logic [1:0] axi_bresp;

  logic reg_req;
  logic reg_we;
  logic [15:0] reg_addr;
  logic [31:0] reg_wdata;
  logic reg_ack;
  logic [31:0] reg_rdata;

  logic test_mode;
  logic scan_en;
  logic [SCAN_CHAINS-1:0] scan_in;
  logic [SCAN_CHAINS-1:0] scan_out;
  logic bist_mode;
endinterface

module dtu_tb;

  import dtu_pkg::*;
  import dtu_ref_pkg::*;

  dtu_tb_pins pins();

  sirente_dtu dut (
    .clk        (pins.clk),
    .rst_n      (pins.rst_n),
    .reg_clk    (pins.reg_clk),
    .reg_rst_n  (pins.reg_rst_n),
    .wr_valid   (pins.wr_valid),
    .wr_ready   (pins.wr_ready),
    .wr_addr    (pins.wr_addr),
    .wr_len     (pins.wr_len),
    .wr_func    (pins.wr_func),
    .axi_awvalid(pins.axi_awvalid),
    .axi_awready(pins.axi_awready),
    .axi_awaddr (pins.axi_awaddr),
    .axi_awlen  (pins.axi_awlen),
    .axi_wvalid (pins.axi_wvalid),
    .axi_wready (pins.axi_wready),
    .axi_wdata  (pins.axi_wdata),
    .axi_wlast  (pins.axi_wlast),
    .axi_bvalid (pins.axi_bvalid),
    .axi_bready (pins.axi_bready),
    .axi_bresp  (pins.axi_bresp),
    .reg_req    (pins.reg_req),
    .reg_we     (pins.reg_we),
    .reg_addr   (pins.reg_addr),
    .reg_wdata  (pins.reg_wdata),
    .reg_ack    (pins.reg_ack),
    .reg_rdata  (pins.reg_rdata),
    .test_mode  (pins.test_mode),
    .scan_en    (pins.scan_en),
    .scan_in    (pins.scan_in),
    .scan_out   (pins.scan_out),
    .bist_mode  (pins.bist_mode)
  );

  // clocks
  real period_ns = 1.0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    pins.clk = 1'b0;
    forever #(period_ns / 2.0) pins.clk = ~pins.clk;
  end

  // reg_clk runs at 200 MHz with a phase that never lines up with clk
  initial begin
    pins.reg_clk = 1'b0;
    #1.37;
    forever #2.5 pins.reg_clk = ~pins.reg_clk;
  end

  initial
    pins.cycle = 0;

  always @(posedge pins.clk)
    pins.cycle <= pins.cycle + 1;

  // inputs at rest
  initial begin
    pins.rst_n = 1'b0;
    pins.reg_rst_n = 1'b0;
    pins.wr_valid = 1'b0;
    pins.wr_addr = '0;
    pins.wr_len = '0;
    pins.wr_func = '0;
    pins.axi_awready = 1'b0;
    pins.axi_wready = 1'b0;
    pins.axi_bvalid = 1'b0;
    pins.axi_bresp = 2'b00;
    pins.reg_req = 1'b0;
    pins.reg_we = 1'b0;
    pins.reg_addr = '0;
    pins.reg_wdata = '0;
    pins.test_mode = 1'b0;
    pins.scan_en = 1'b0;
    pins.scan_in = '0;
    pins.bist_mode = 1'b0;
  end

  typedef struct packed {
    logic [ADDR_BITS-1:0] addr;
    logic [LEN_BITS-1:0] len;
    logic [FUNC_BITS-1:0] func;
  } dma_write_t;

  typedef struct {
    longint unsigned ptr;
    int beats;
    int received;
    int index;
    longint unsigned due;
  } burst_t;

  class reg_op;
    bit write;
    logic [15:0] addr;
    logic [31:0] wdata;
    logic [31:0] rdata;
    bit started;
    bit done;
    bit abandoned;
    longint unsigned start_cycle;
    longint unsigned ack_cycle;
  endclass

  class dtu_bench;

    virtual dtu_tb_pins vif;
    real period_ns;

    function new(virtual dtu_tb_pins pins, real period);
      vif = pins;
      period_ns = period;
    endfunction

    // verdict
    string test_name = "workload";
    bit finished = 1'b0;

    // +corrupt=NAME falsifies one expectation or stimulus of the bench, so that a run shows its check failing
    string corrupt = "";

    function void fail(string reason);
      if (!finished) begin
        finished = 1'b1;
        $display("BENCH FAIL %s: %s (at %0t ps)", test_name, reason, $time);
        $finish;
      end
    endfunction

    // a failure that leaves later checks sound is reported at the end of the run
    string deferred = "";

    function void fail_later(string reason);
      $display("  error: %s", reason);
      if (deferred == "")
        deferred = reason;
    endfunction

    function void note(string text);
      $display("  %s", text);
    endfunction

    // random numbers, independent of the simulator's own generator
    logic [63:0] random_state = 64'h9E37_79B9_7F4A_7C15;

    function int unsigned random32();
      random_state ^= random_state << 13;
      random_state ^= random_state >> 7;
      random_state ^= random_state << 17;
      return random_state[47:16];
    endfunction

    function int unsigned random_below(int unsigned limit);
      return (limit == 0) ? 0 : random32() % limit;
    endfunction

    function bit chance(int unsigned percent);
      return random_below(100) < percent;
    endfunction

    dtu_ref ref_model = new();

    task wait_cycles(int n);
      repeat (n) @(posedge vif.clk);
    endtask

    // reset sequencing and port quietness

    longint unsigned reset_release_cycle = 0;
    longint unsigned init_done_cycle = 0;
    bit init_done = 1'b0;
    int reset_low_edges = 0;
    int cycles_since_release = 0;

    function void monitor_step();

      // outputs quiet in reset and through the summary clear
      if ((!vif.rst_n && reset_low_edges >= 4) || (vif.rst_n && cycles_since_release < 64)) begin
        if (vif.wr_ready)
          fail("wr_ready high during reset or the summary clear");
        if (vif.axi_awvalid || vif.axi_wvalid)
          fail("AXI valid high during reset or the summary clear");
        if (vif.axi_bready)
          fail("axi_bready high during reset or the summary clear");
      end

      if (vif.rst_n && init_done && !vif.axi_bready)
        fail("axi_bready low while the block is out of reset");

      if (vif.bist_mode && vif.wr_ready && cycles_since_release > 2)
        fail("wr_ready high in mbist mode");

      if (vif.rst_n && !init_done && vif.wr_ready && !vif.bist_mode) begin
        init_done = 1'b1;
        init_done_cycle = vif.cycle;
      end

      if (!vif.rst_n) begin
        reset_low_edges++;
        cycles_since_release = 0;
        init_done = 1'b0;
      end else begin
        reset_low_edges = 0;
        cycles_since_release++;
      end
    endfunction

    // register port driver

    reg_op reg_queue[$];
    reg_op reg_current;
    bit reg_ack_last = 1'b0;
    bit reg_idle_gaps = 1'b1;
    int reg_reset_edges = 0;
    int reg_acks = 0;
    longint unsigned rd_ptr_posted = 0;

    // the idle pins carry a write to one of FUNC_MASK4 to FUNC_MASK7, so that a request the port makes up is seen
    bit idle_writes = 1'b0;

    // a test that drives the register pins itself also checks reg_ack itself
    bit reg_pins_direct = 1'b0;

    function void reg_step();
      if (reg_pins_direct)
        return;
      if (!vif.reg_rst_n) begin
        reg_reset_edges++;
        if (vif.reg_ack && reg_reset_edges >= 3)
          fail("reg_ack during reg_rst_n");
        if (reg_current != null) begin
          reg_current.abandoned = 1'b1;
          reg_current.done = 1'b1;
          reg_current = null;
        end
        vif.reg_req <= 1'b0;
      end else begin
        reg_reset_edges = 0;
        if (vif.reg_ack) begin
          if (reg_ack_last)
            fail("reg_ack high for two reg_clk cycles");
          if (reg_current == null)
            fail("reg_ack with no request outstanding");
          else begin
            if (!vif.rst_n && reset_low_edges > 25)
              fail("reg_ack while the core is in reset");
            if (vif.rst_n && !init_done && !vif.bist_mode && cycles_since_release > 20)
              fail("reg_ack before the summary clear finished");
            reg_current.rdata = vif.reg_rdata;
            reg_current.ack_cycle = vif.cycle;
            reg_current.done = 1'b1;
            reg_acks++;
            watermark_read(reg_current);
            reg_current = null;
          end
        end
        // the watermark monitor takes every request as presented with the port idle, so none follows an ack at once
        if (reg_current == null && reg_queue.size() > 0 && !(reg_idle_gaps && !vif.reg_ack && chance(30)) &&
            !(watermark_on && vif.reg_ack)) begin
          reg_current = reg_queue.pop_front();
          reg_current.started = 1'b1;
          reg_current.start_cycle = vif.cycle;
          watermark_write(reg_current);
          vif.reg_req <= 1'b1;
          vif.reg_we <= reg_current.write;
          vif.reg_addr <= reg_current.addr;
          vif.reg_wdata <= reg_current.write ? reg_current.wdata : random32();
        end else if (reg_current == null) begin
          vif.reg_req <= 1'b0;
          vif.reg_we <= idle_writes;
          vif.reg_addr <= idle_writes ? REG_FUNC_MASK0 + 16'(4 * (4 + random_below(4))) : 16'(random32());
          vif.reg_wdata <= random32();
        end
      end
      reg_ack_last = vif.reg_ack && vif.reg_rst_n;
    endfunction

    function reg_op reg_post(bit write, logic [15:0] addr, logic [31:0] data);
      reg_op op = new();
      op.write = write;
      op.addr = addr;
      op.wdata = data;
      reg_queue.push_back(op);
      return op;
    endfunction

    task reg_wait(reg_op op);
      int waited = 0;
      while (!op.done) begin
        @(posedge vif.reg_clk);
        waited++;
        if (waited > 4000)
          fail($sformatf("no reg_ack for %s of %s", op.write ? "write" : "read", reg_name(op.addr)));
      end
    endtask

    task reg_write(logic [15:0] addr, logic [31:0] data);
      reg_op op;
      if (addr == REG_RING_RD_PTR)
        rd_ptr_posted = data;
      op = reg_post(1'b1, addr, data);
      reg_wait(op);
      if (op.abandoned)
        fail($sformatf("write of %s abandoned", reg_name(addr)));
    endtask

    task reg_read(logic [15:0] addr, output logic [31:0] data);
      reg_op op;
      op = reg_post(1'b0, addr, 32'd0);
      reg_wait(op);
      if (op.abandoned)
        fail($sformatf("read of %s abandoned", reg_name(addr)));
      data = op.rdata;
    endtask

    task reg_expect(logic [15:0] addr, logic [31:0] mask, logic [31:0] value, string what);
      logic [31:0] data;
      reg_read(addr, data);
      if ((data & mask) !== (value & mask))
        fail($sformatf("%s: %s reads 0x%08h, expected 0x%08h under mask 0x%08h",
                       what, reg_name(addr), data, value, mask));
    endtask

    // Fill watermark monitor. The register port's latency in clk edges is not specified, so one reference runs for
    // every write delay of the watermark's own registers and every offset of the AXI master's registers from it,
    // and each read is compared at every read delay. A timing stays in play while every read matches it, and the
    // bench fails once none is left. The delays are variables so that the simulator keeps these loops rolled.
    int port_delays = 40;
    int port_offsets = 5;

    bit watermark_on = 1'b0;
    bit ring_config_taken = 1'b0;
    watermark_ref watermark[];
    bit port_timing[][];
    int watermark_reads = 0;
    int port_span = 1000;

    function int write_delay(int i);
      return i / port_offsets;
    endfunction

    function int master_delay(int i);
      return i / port_offsets + i % port_offsets - port_offsets / 2;
    endfunction

    function void watermark_start();
      watermark = new[port_delays * port_offsets];
      port_timing = new[port_delays * port_offsets];
      for (int i = 0; i < port_delays * port_offsets; i++) begin
        watermark[i] = new();
        watermark[i].clear_wins = corrupt == "watermark";
        port_timing[i] = new[port_delays];
        for (int r = 0; r < port_delays; r++)
          port_timing[i][r] = master_delay(i) >= 0;
      end
      watermark_on = 1'b1;
    endfunction

    function void watermark_step();
      if (!watermark_on)
        return;
      for (int i = 0; i < port_delays * port_offsets; i++)
        watermark[i].step(vif.cycle, b_okay_lines, b_error, !vif.rst_n, aw_lines);
    endfunction

    function void watermark_write(reg_op op);
      watermark_cause_t cause;
      int unsigned value;
      bit master;
      if (!watermark_on || !op.write)
        return;
      value = op.wdata;
      master = 1'b1;
      case ({op.addr[15:2], 2'b00})
        REG_RING_WATERMARK: begin
          cause = WM_LEVEL;
          master = 1'b0;
        end
        REG_EVENTS: begin
          if (op.wdata[EVENT_RING_FULL])
            for (int i = 0; i < port_delays * port_offsets; i++)
              watermark[i].post(op.start_cycle + longint'(write_delay(i)), WM_FULL_CLEAR, 0);
          if (!op.wdata[EVENT_RING_WATERMARK])
            return;
          cause = WM_CLEAR;
          master = 1'b0;
        end
        REG_RING_RD_PTR: cause = WM_READ_POINTER;
        REG_RING_SIZE, REG_RING_BASE_LO, REG_RING_BASE_HI: begin
          if (!ring_config_taken)
            return;
          cause = WM_RING_CONFIG;
          if (op.addr[15:2] != REG_RING_SIZE[15:2])
            value = '1;
        end
        default: return;
      endcase
      for (int i = 0; i < port_delays * port_offsets; i++)
        watermark[i].post(op.start_cycle + longint'(master ? master_delay(i) : write_delay(i)), cause, value);
    endfunction

    // a ring-full bit that the model does not know is not judged
    function bit watermark_matches(logic [15:0] word, logic [31:0] data, watermark_state_t state);
      case (word)
        REG_STATUS: return data[STATUS_RING_ABOVE_WATERMARK] == state.above &&
                           (state.ring_full == UNKNOWN || data[STATUS_RING_FULL] == state.ring_full[0]);
        REG_EVENTS: return data[EVENT_RING_WATERMARK] == state.event_set &&
                           (state.full_event == UNKNOWN || data[EVENT_RING_FULL] == state.full_event[0]);
        REG_RING_WR_PTR: return data == 32'(state.write_line);
        default: return data == 32'(state.level);
      endcase
    endfunction

    function string watermark_expected(logic [15:0] word, watermark_state_t state);
      case (word)
        REG_STATUS: return $sformatf("RING_ABOVE_WATERMARK %0d, RING_FULL %s", state.above, state.ring_full.name());
        REG_EVENTS: return $sformatf("RING_WATERMARK event %0d, RING_FULL event %s", state.event_set, state.full_event.name());
        REG_RING_WR_PTR: return $sformatf("RING_WR_PTR %0d", state.write_line);
        default: return $sformatf("LEVEL %0d", state.level);
      endcase
    endfunction

    function void watermark_read(reg_op op);
      logic [15:0] word = {op.addr[15:2], 2'b00};
      int first = -1;
      int first_read = -1;
      int left = 0;
      if (op.write || op.abandoned)
        return;

      // with the watermark off in every other test, the new bits stay low
      if (!watermark_on) begin
        if (word == REG_STATUS && op.rdata[STATUS_RING_ABOVE_WATERMARK])
          fail($sformatf("STATUS 0x%08h with RING_ABOVE_WATERMARK set while LEVEL is 0", op.rdata));
        if (word == REG_EVENTS && op.rdata[EVENT_RING_WATERMARK])
          fail($sformatf("EVENTS 0x%08h with RING_WATERMARK set while LEVEL is 0", op.rdata));
        return;
      end
      if (word != REG_STATUS && word != REG_EVENTS && word != REG_RING_WR_PTR && word != REG_RING_WATERMARK)
        return;
      if (op.ack_cycle - op.start_cycle < longint'(port_span))
        port_span = int'(op.ack_cycle - op.start_cycle);
      watermark_reads++;

      for (int i = 0; i < port_delays * port_offsets; i++)
        for (int r = 0; r < port_delays; r++)
          if (port_timing[i][r]) begin
            longint unsigned sampled = op.start_cycle + longint'(r);
            if (first < 0) begin
              first = i;
              first_read = r;
            end
            if (sampled >= op.ack_cycle)
              port_timing[i][r] = 1'b0;
            else if (sampled > watermark[i].unsure_until && watermark[i].known(sampled) &&
                     !watermark_matches(word, op.rdata, watermark[i].at(sampled)))
              port_timing[i][r] = 1'b0;
            if (port_timing[i][r])
              left++;
          end
      if (left == 0) begin
        string expected = "no timing left";
        if (first >= 0 && watermark[first].known(op.start_cycle + longint'(first_read)))
          expected = watermark_expected(word, watermark[first].at(op.start_cycle + longint'(first_read)));
        fail($sformatf("%s read 0x%08h at cycle %0d (request at %0d)%s matches the watermark model at no register port timing; with writes at %0d and %0d and reads at %0d edges it expects %s",
                       reg_name(word), op.rdata, op.ack_cycle, op.start_cycle, trial, write_delay(first), master_delay(first),
                       first_read, expected));
      end
    endfunction

    // reads sampled up to last_edge are not judged
    function void watermark_unsure(longint unsigned last_edge);
      if (watermark_on)
        for (int i = 0; i < port_delays * port_offsets; i++)
          watermark[i].unsure_until = last_edge;
    endfunction

    // the first timing still in play
    function void port_timing_of(output int write, output int master, output int read);
      for (int i = port_delays * port_offsets - 1; i >= 0; i--)
        for (int r = port_delays - 1; r >= 0; r--)
          if (port_timing[i][r]) begin
            write = write_delay(i);
            master = master_delay(i);
            read = r;
          end
    endfunction

    // (watermark write delay, AXI master write delay, read delay) of every timing still in play
    function string port_timing_text(output int timings);
      string text = "";
      timings = 0;
      for (int i = 0; i < port_delays * port_offsets; i++)
        for (int r = 0; r < port_delays; r++)
          if (port_timing[i][r]) begin
            timings++;
            text = {text, (text == "") ? "" : ", ", $sformatf("(%0d, %0d, %0d)", write_delay(i), master_delay(i), r)};
          end
      return text;
    endfunction

    // write-record driver

    dma_write_t write_queue[$];
    bit window_on = 1'b0;
    longint unsigned window_cycles = 0;
    longint unsigned window_writes = 0;
    longint unsigned accepted_total = 0;
    bit write_in_first_cycle = 1'b0;
    bit first_cycle_write_seen = 1'b0;

    // log words that accepted writes owe through their victims, against the words seen on the W channel
    bit owed_on = 1'b0;
    int owed_queue[$];
    longint unsigned owed_words = 0;

    // pages written to each huge page while records are checked one by one
    bit exact_on = 1'b0;
    logic [511:0] pages_written[logic [HPN_BITS-1:0]];

    function void write_step();
      if (vif.wr_valid && vif.wr_ready && vif.rst_n) begin
        ref_model.accept(vif.wr_addr, vif.wr_len, vif.wr_func, vif.cycle);
        accepted_total++;
        if (write_queue.size() > 0)
          void'(write_queue.pop_front());
        if (owed_queue.size() > 0)
          owed_words += longint'(owed_queue.pop_front());
        if (write_in_first_cycle)
          first_cycle_write_seen = 1'b1;
      end
      if (window_on && vif.wr_valid) begin
        window_cycles++;
        if (vif.wr_ready)
          window_writes++;
      end
      if (write_queue.size() > 0) begin
        vif.wr_valid <= 1'b1;
        vif.wr_addr <= write_queue[0].addr;
        vif.wr_len <= write_queue[0].len;
        vif.wr_func <= write_queue[0].func;
      end else begin
        vif.wr_valid <= 1'b0;
        vif.wr_addr <= {random32(), random32()};
        vif.wr_len <= 13'(random32());
        vif.wr_func <= 8'(random32());
      end
    endfunction

    // writes already offered stay offered until accepted
    task wait_writes_taken(int limit);
      int waited = 0;
      while (write_queue.size() > 0) begin
        @(posedge vif.clk);
        waited++;
        if (waited > limit)
          fail($sformatf("%0d writes still waiting after %0d cycles (wr_ready stuck low)",
                         write_queue.size(), limit));
      end
      @(posedge vif.clk);
    endtask

    function void push_write(logic [ADDR_BITS-1:0] addr, int unsigned len, logic [FUNC_BITS-1:0] func);
      dma_write_t w;
      w.addr = addr;
      w.len = LEN_BITS'(len);
      w.func = func;
      write_queue.push_back(w);
      if (owed_on)
        owed_queue.push_back(0);
      if (exact_on)
        for (int k = 0; k < page_count(w.addr, w.len); k++) begin
          longint unsigned page = longint'(w.addr[47:12]) + longint'(k);
          logic [HPN_BITS-1:0] hpn = hpn_of_page(page);
          if (!pages_written.exists(hpn))
            pages_written[hpn] = '0;
          pages_written[hpn][page[PAGE_BITS-1:0]] = 1'b1;
          watched[hpn] = 1'b1;
        end
    endfunction

    // functions 0 to 63 and 128 to 191 are tracked in every run that enables tracking
    localparam logic [255:0] TRACKED_FUNCS = {64'd0, {64{1'b1}}, 64'd0, {64{1'b1}}};

    function logic [FUNC_BITS-1:0] tracked_func();
      return FUNC_BITS'(random_below(64) + (chance(50) ? 128 : 0));
    endfunction

    function logic [FUNC_BITS-1:0] untracked_func();
      return FUNC_BITS'(64 + random_below(64));
    endfunction

    // huge page number in a given slice and set
    function logic [HPN_BITS-1:0] hpn_in(int slice, int set, int unsigned start);
      logic [HPN_BITS-1:0] hpn;
      for (int unsigned tag = start; tag < start + 4096; tag++) begin
        hpn = {TAG_BITS'(tag), SET_BITS'(set)};
        if (int'(slice_of(hpn)) == slice)
          return hpn;
      end
      return '0;
    endfunction

    function int unsigned tag_after(logic [HPN_BITS-1:0] hpn);
      return int'(hpn[HPN_BITS-1:SET_BITS]) + 1;
    endfunction

    // a huge page not handed out before, in a given slice and set
    int unsigned tag_cursor[int];

    function logic [HPN_BITS-1:0] fresh_hpn(int slice, int set);
      logic [HPN_BITS-1:0] hpn;
      int key;
      key = slice * 64 + set;
      if (!tag_cursor.exists(key))
        tag_cursor[key] = 1 + random_below(1 << 20);
      hpn = hpn_in(slice, set, tag_cursor[key]);
      tag_cursor[key] = tag_after(hpn);
      return hpn;
    endfunction

    // a huge page with a random tag over every tag bit, in a given slice and set
    bit handed_out[logic [HPN_BITS-1:0]];

    function logic [HPN_BITS-1:0] random_hpn(int slice, int set);
      logic [HPN_BITS-1:0] hpn;
      int unsigned start = random32();
      for (int unsigned k = 0; k < 4096; k++) begin
        hpn = {TAG_BITS'(start + k), SET_BITS'(set)};
        if (int'(slice_of(hpn)) == slice && !handed_out.exists(hpn)) begin
          handed_out[hpn] = 1'b1;
          return hpn;
        end
      end
      fail($sformatf("no huge page found for slice %0d, set %0d", slice, set));
      return '0;
    endfunction

    // a page write of random length that stays inside its page
    function void push_page(logic [HPN_BITS-1:0] hpn, int unsigned page, logic [FUNC_BITS-1:0] func);
      int unsigned offset = random_below(4096);
      push_write(addr_of(hpn, page) + ADDR_BITS'(offset), 1 + random_below(4096 - offset), func);
    endfunction

    // a write over the end of a page into the next one
    function void push_two_pages(logic [HPN_BITS-1:0] hpn, int unsigned page, logic [FUNC_BITS-1:0] func);
      int unsigned offset = 2048 + random_below(2048);
      push_write(addr_of(hpn, page) + ADDR_BITS'(offset), 4097 - offset + random_below(offset - 1), func);
    endfunction

    // AXI slave with the log ring's memory

    int aw_ready_pct = 100;
    int w_ready_pct = 100;
    int b_valid_pct = 100;
    int b_latency_min = 2;
    int b_latency_spread = 0;
    bit axi_stall = 1'b0;
    bit axi_aw_stall = 1'b0;
    bit axi_b_stall = 1'b0;
    int aw_handshakes = 0;

    // while axi_b_stall holds the responses, b_grant of them still complete, the first at edge b_grant_edge
    int b_grant = 0;
    longint unsigned b_grant_edge = 0;

    // lines whose burst address was taken at this edge
    int unsigned aw_lines = 0;

    // responses completed at this edge
    int unsigned b_okay_lines = 0;
    bit b_error = 1'b0;
    int unsigned okay_lines_total = 0;
    bit watch_markers = 1'b0;
    bit marker_beat_seen = 1'b0;

    logic [47:0] ring_base = '0;
    int ring_log2 = 6;
    longint unsigned issue_ptr = 0;
    logic [511:0] memory[longint unsigned];
    longint unsigned acked_ptr[longint unsigned];

    burst_t aw_queue[$];
    burst_t b_queue[$];
    int outstanding = 0;
    int bursts_issued = 0;
    logic [1:0] error_for[int];
    bit error_seen = 1'b0;
    bit rearm_posted = 1'b0;
    longint unsigned error_cycle = 0;
    longint unsigned first_error_ptr = 0;
    int errors_sent = 0;

    // log words seen on the W channel, null pads left out; the count follows the record structure, so it
    // starts at a record boundary
    longint unsigned w_words = 0;
    int w_data_left = 0;

    function void count_beat(logic [511:0] beat);
      bit padding = 1'b0;
      for (int k = 0; k < 4; k++) begin
        logic [2:0] kind = beat[128*k+125 +: 3];
        if (w_data_left > 0) begin
          w_words++;
          w_data_left--;
        end else if (!padding && kind != WORD_NULL) begin
          w_words++;
          if (kind == WORD_BITMAP)
            w_data_left = 4;
          if (kind == WORD_MARKER)
            padding = 1'b1;
        end
      end
    endfunction

    logic last_awvalid = 1'b0;
    logic last_awready = 1'b0;
    logic [47:0] last_awaddr;
    logic [7:0] last_awlen;
    logic last_wvalid = 1'b0;
    logic last_wready = 1'b0;
    logic [511:0] last_wdata;
    logic last_wlast;

    function longint unsigned ring_lines();
      return longint'(1) << ring_log2;
    endfunction

    function longint unsigned ptr_mask();
      return (longint'(1) << (ring_log2 + 1)) - 1;
    endfunction

    function void axi_clear();
      aw_queue.delete();
      b_queue.delete();
      outstanding = 0;
      issue_ptr = 0;
      error_seen = 1'b0;
      rearm_posted = 1'b0;
      memory.delete();
      acked_ptr.delete();
      w_data_left = 0;
    endfunction

    function void axi_step();
      aw_lines = 0;
      b_okay_lines = 0;
      b_error = 1'b0;
      if (!vif.rst_n) begin
        axi_clear();
        vif.axi_awready <= 1'b0;
        vif.axi_wready <= 1'b0;
        vif.axi_bvalid <= 1'b0;
        last_awvalid = 1'b0;
        last_wvalid = 1'b0;
      end else begin

        // handshake rules
        if (last_awvalid && !last_awready &&
            (!vif.axi_awvalid || vif.axi_awaddr !== last_awaddr || vif.axi_awlen !== last_awlen))
          fail("AW changed or dropped before axi_awready");
        if (last_wvalid && !last_wready &&
            (!vif.axi_wvalid || vif.axi_wdata !== last_wdata || vif.axi_wlast !== last_wlast))
          fail("W changed or dropped before axi_wready");

        // address
        if (vif.axi_awvalid && error_seen && !rearm_posted && vif.cycle > error_cycle + 1 &&
            (!last_awvalid || last_awready))
          fail_later($sformatf("burst at 0x%012h started %0d cycles after an error response",
                               vif.axi_awaddr, vif.cycle - error_cycle));
        if (vif.axi_awvalid && vif.axi_awready) begin
          burst_t b;
          longint unsigned offset;
          longint unsigned ring_index;
          if (vif.axi_awaddr[5:0] != 6'd0 || vif.axi_awlen[7:4] != 4'd0)
            fail($sformatf("burst address 0x%012h or length %0d out of form", vif.axi_awaddr, vif.axi_awlen));
          if ((vif.axi_awaddr[11:6] + 7'(vif.axi_awlen)) > 7'd63)
            fail($sformatf("burst at 0x%012h of %0d beats crosses 4 KB", vif.axi_awaddr, vif.axi_awlen + 1));
          ring_index = issue_ptr & (ring_lines() - 1);
          offset = longint'(vif.axi_awaddr - ring_base) >> 6;
          if (vif.axi_awaddr < ring_base || offset != ring_index)
            fail($sformatf("burst at 0x%012h, expected the next ring line at 0x%012h",
                           vif.axi_awaddr, ring_base + 48'(ring_index << 6)));
          if (ring_index + longint'(vif.axi_awlen) + 1 > ring_lines())
            fail("burst crosses the end of the ring");
          if (((issue_ptr + longint'(vif.axi_awlen) + 1 - rd_ptr_posted) & ptr_mask()) > ring_lines())
            fail($sformatf("burst of lines %0d to %0d overwrites lines not yet consumed (read pointer %0d)",
                           issue_ptr, issue_ptr + vif.axi_awlen, rd_ptr_posted));
          outstanding++;
          aw_handshakes++;
          if (outstanding > AXI_OUTSTANDING)
            fail($sformatf("more than %0d bursts outstanding", AXI_OUTSTANDING));
          b.ptr = issue_ptr;
          b.beats = int'(vif.axi_awlen) + 1;
          b.received = 0;
          b.index = bursts_issued;
          b.due = 0;
          aw_queue.push_back(b);
          aw_lines = b.beats;
          bursts_issued++;
          issue_ptr = (issue_ptr + longint'(b.beats)) & ptr_mask();
        end

        // data
        if (vif.axi_wvalid && vif.axi_wready) begin
          if (aw_queue.size() == 0)
            fail("write data beat before its burst address");
          else begin
            longint unsigned line_ptr;
            line_ptr = (aw_queue[0].ptr + longint'(aw_queue[0].received)) & ptr_mask();
            memory[line_ptr & (ring_lines() - 1)] = vif.axi_wdata;
            count_beat(vif.axi_wdata);
            if (watch_markers)
              for (int k = 0; k < 4; k++)
                if (vif.axi_wdata[128*k+125 +: 3] == WORD_MARKER)
                  marker_beat_seen = 1'b1;
            aw_queue[0].received++;
            if (vif.axi_wlast != (aw_queue[0].received == aw_queue[0].beats))
              fail($sformatf("axi_wlast %0d on beat %0d of %0d", vif.axi_wlast, aw_queue[0].received,
                             aw_queue[0].beats));
            if (aw_queue[0].received == aw_queue[0].beats) begin
              burst_t done;
              done = aw_queue.pop_front();
              done.due = vif.cycle + longint'(b_latency_min) + longint'(random_below(b_latency_spread + 1));
              b_queue.push_back(done);
            end
          end
        end else if (!vif.axi_wvalid && vif.axi_wready && aw_queue.size() > 0 && aw_queue[0].received > 0)
          fail("axi_wvalid dropped inside a burst while axi_wready was high");

        // response
        if (vif.axi_bvalid && vif.axi_bready) begin
          burst_t done;
          done = b_queue.pop_front();
          outstanding--;
          if (axi_b_stall && b_grant > 0)
            b_grant--;
          if (vif.axi_bresp[1])
            b_error = 1'b1;
          else begin
            b_okay_lines = done.beats;
            okay_lines_total += done.beats;
          end
          if (vif.axi_bresp[1]) begin
            if (!error_seen) begin
              error_seen = 1'b1;
              error_cycle = vif.cycle;
              first_error_ptr = done.ptr;
            end
            errors_sent++;
          end
          for (int i = 0; i < done.beats; i++) begin
            longint unsigned line_ptr;
            line_ptr = (done.ptr + longint'(i)) & ptr_mask();
            if (vif.axi_bresp[1])
              acked_ptr.delete(line_ptr & (ring_lines() - 1));
            else
              acked_ptr[line_ptr & (ring_lines() - 1)] = line_ptr;
          end
        end

        last_awvalid = vif.axi_awvalid;
        last_awready = vif.axi_awready;
        last_awaddr = vif.axi_awaddr;
        last_awlen = vif.axi_awlen;
        last_wvalid = vif.axi_wvalid;
        last_wready = vif.axi_wready;
        last_wdata = vif.axi_wdata;
        last_wlast = vif.axi_wlast;

        vif.axi_awready <= !axi_stall && !axi_aw_stall && chance(aw_ready_pct);
        vif.axi_wready <= !axi_stall && chance(w_ready_pct);
        if (!(vif.axi_bvalid && !vif.axi_bready)) begin
          if (b_queue.size() > 0 && b_queue[0].due <= vif.cycle &&
              (!axi_b_stall || (b_grant > 0 && vif.cycle + 1 >= b_grant_edge)) && chance(b_valid_pct)) begin
            vif.axi_bvalid <= 1'b1;
            vif.axi_bresp <= error_for.exists(b_queue[0].index) ? error_for[b_queue[0].index] : 2'(random_below(2));
          end else begin
            vif.axi_bvalid <= 1'b0;
            vif.axi_bresp <= 2'(random32());
          end
        end
      end
    endfunction

    // ring consumer and log parser

    bit consumer_on = 1'b0;
    bit consumer_busy = 1'b0;
    int consumer_period = 40;
    longint unsigned read_ptr = 0;
    int interval_of_epoch[2];
    logic [WORD_BITS-1:0] bitmap_words[$];
    logic [WORD_BITS-1:0] bitmap_header;
    int bitmap_order;
    bit in_bitmap = 1'b0;
    bit marker_seen[int];
    int words_logged = 0;
    int records_logged = 0;
    int bitmap_records = 0;
    int slice_bitmaps[NUM_SLICES];

    // victims of the second workload window, counted as the ring receives them
    bit victim_window[logic [HPN_BITS-1:0]];
    int victim_ranges = 0;
    int victim_bitmaps = 0;

    // records of watched huge pages, kept in ring order
    typedef struct {
      logic [HPN_BITS-1:0] hpn;
      int interval;
      bit bitmap;
      logic [511:0] pages;
      int order;
    } record_entry_t;

    bit watched[logic [HPN_BITS-1:0]];
    record_entry_t watched_records[$];

    function void catalogue(logic [HPN_BITS-1:0] hpn, int h, bit bitmap, logic [511:0] pages, int order);
      record_entry_t r;
      if (!watched.exists(hpn))
        return;
      r.hpn = hpn;
      r.interval = h;
      r.bitmap = bitmap;
      r.pages = pages;
      r.order = order;
      watched_records.push_back(r);
    endfunction

    function logic [511:0] page_bits(int list[$]);
      logic [511:0] bits = '0;
      foreach (list[i])
        bits[list[i]] = 1'b1;
      return bits;
    endfunction

    function string page_list(logic [511:0] bits);
      string text = "";
      for (int p = 0; p < 512; p++)
        if (bits[p])
          text = {text, (text == "") ? "" : " ", $sformatf("%0d", p)};
      return (text == "") ? "none" : text;
    endfunction

    // ring position of the first record of a watched huge page in interval h, -1 when none
    function int first_record(logic [HPN_BITS-1:0] hpn, int h);
      foreach (watched_records[i])
        if (watched_records[i].hpn == hpn && watched_records[i].interval == h)
          return watched_records[i].order;
      return -1;
    endfunction

    function void expect_ranges(logic [HPN_BITS-1:0] hpn, int h, string what);
      foreach (watched_records[i])
        if (watched_records[i].hpn == hpn && watched_records[i].interval == h && watched_records[i].bitmap)
          fail($sformatf("%s: huge page 0x%07h logged as a bitmap record, expected range records only", what, hpn));
    endfunction

    function int bitmap_records_of(logic [HPN_BITS-1:0] hpn, int h);
      int found = 0;
      foreach (watched_records[i])
        if (watched_records[i].hpn == hpn && watched_records[i].interval == h && watched_records[i].bitmap)
          found++;
      return found;
    endfunction

    // count below zero accepts any number of records
    function void expect_records(logic [HPN_BITS-1:0] hpn, int h, int count, logic [511:0] pages, string what);
      int found = 0;
      logic [511:0] seen = '0;
      foreach (watched_records[i])
        if (watched_records[i].hpn == hpn && watched_records[i].interval == h) begin
          found++;
          seen |= watched_records[i].pages;
        end
      if ((count >= 0 && found != count) || (count < 0 && found == 0))
        fail($sformatf("%s: huge page 0x%07h has %0d records with epoch %0d, expected %s",
                       what, hpn, found, h % 2, (count < 0) ? "at least one" : $sformatf("%0d", count)));
      if (seen != pages)
        fail($sformatf("%s: huge page 0x%07h logged with pages {%s} in epoch %0d, expected {%s}",
                       what, hpn, page_list(seen), h % 2, page_list(pages)));
    endfunction

    function void parser_restart(int current);
      in_bitmap = 1'b0;
      bitmap_words.delete();
      interval_of_epoch[current % 2] = current;
      interval_of_epoch[(current + 1) % 2] = current + 1;
    endfunction

    function int interval_for(logic epoch, string what);
      int h = interval_of_epoch[epoch];
      if (h > ref_model.flips)
        fail($sformatf("%s of epoch %0d after the marker that closed it", what, epoch));
      return h;
    endfunction

    function void parse_line(logic [511:0] line);
      bit padding = 1'b0;
      for (int k = 0; k < 4; k++) begin
        logic [WORD_BITS-1:0] word;
        log_word_t d;
        string problem;
        word = line[128*k +: 128];
        if (in_bitmap) begin
          bitmap_words.push_back(word);
          if (bitmap_words.size() == 4) begin
            int h;
            d = decode_word(bitmap_header);
            h = interval_for(d.epoch, "bitmap record");
            for (int j = 0; j < 512; j++)
              if (bitmap_words[j / 128][j % 128])
                ref_model.log_page(h, page_of(d.hpn, j));
            catalogue(d.hpn, h, 1'b1, {bitmap_words[3], bitmap_words[2], bitmap_words[1], bitmap_words[0]}, bitmap_order);
            in_bitmap = 1'b0;
            bitmap_words.delete();
          end
          continue;
        end
        if (padding) begin
          if (word != '0)
            fail($sformatf("word %0d after a harvest marker is not a null pad: %032h", k, word));
          continue;
        end
        problem = word_error(word);
        if (problem != "")
          fail(problem);
        d = decode_word(word);
        if (d.kind != WORD_NULL)
          words_logged++;
        case (d.kind)
          WORD_NULL:
            fail("null word outside the padding of a harvest marker");
          WORD_RANGE: begin
            int h;
            logic [511:0] pages;
            h = interval_for(d.epoch, "range record");
            pages = '0;
            for (int p = int'(d.first); p <= int'(d.last); p++) begin
              ref_model.log_page(h, page_of(d.hpn, p));
              pages[p] = 1'b1;
            end
            catalogue(d.hpn, h, 1'b0, pages, records_logged);
            records_logged++;
            if (victim_window.exists(d.hpn))
              victim_ranges++;
          end
          WORD_BITMAP: begin
            in_bitmap = 1'b1;
            bitmap_header = word;
            bitmap_order = records_logged;
            records_logged++;
            bitmap_records++;
            slice_bitmaps[slice_of(decode_word(word).hpn)]++;
            words_logged += 4;
            if (victim_window.exists(d.hpn))
              victim_bitmaps++;
          end
          WORD_MARKER: begin
            int h;
            h = interval_for(d.epoch, "harvest marker");
            if (d.count != 32'(h))
              fail($sformatf("marker of epoch %0d carries harvest count %0d, expected %0d", d.epoch, d.count, h));
            if (d.lost)
              fail("marker written with the log-lost bit set");
            marker_seen[h] = 1'b1;
            interval_of_epoch[d.epoch] = h + 2;
            padding = 1'b1;
          end
          default: ;
        endcase
      end
    endfunction

    task consume();
      logic [31:0] write_ptr;
      int waited = 0;
      while (consumer_busy) begin
        @(posedge vif.clk);
        waited++;
        if (waited > 100000)
          fail("ring consumer blocked");
      end
      consumer_busy = 1'b1;
      reg_read(REG_RING_WR_PTR, write_ptr);
      while (read_ptr != longint'(write_ptr)) begin
        longint unsigned index;
        index = read_ptr & (ring_lines() - 1);
        if (!acked_ptr.exists(index) || acked_ptr[index] != read_ptr)
          fail($sformatf("RING_WR_PTR %0d covers line %0d, which has no OKAY response yet", write_ptr, read_ptr));
        parse_line(memory[index]);
        read_ptr = (read_ptr + 1) & ptr_mask();
      end
      if (read_ptr != rd_ptr_posted)
        reg_write(REG_RING_RD_PTR, 32'(read_ptr));
      consumer_busy = 1'b0;
    endtask

    task consumer_loop();
      forever begin
        wait_cycles(consumer_period);
        if (consumer_on && vif.rst_n)
          consume();
      end
    endtask

    // configuration, harvest and scoreboard

    int harvests = 0;
    bit lost_state = 1'b0;

    task core_reset(bit bist, int low_cycles);
      @(posedge vif.clk);
      #(period_ns * 0.37);
      vif.rst_n = 1'b0;
      wait_cycles(2);
      vif.bist_mode = bist;
      wait_cycles(low_cycles);
      #(period_ns * 0.41);
      vif.rst_n = 1'b1;
      @(posedge vif.clk);
      reset_release_cycle = vif.cycle;
      ref_model.reset();
      harvests = 0;
      marker_seen.delete();
      watched.delete();
      watched_records.delete();
      foreach (slice_bitmaps[k])
        slice_bitmaps[k] = 0;
      foreach (victim_way[key])
        victim_way[key] = 0;
      read_ptr = 0;
      rd_ptr_posted = 0;
      ring_log2 = 6;
      ring_base = '0;
      error_for.delete();
      lost_state = 1'b0;
      words_logged = 0;
      parser_restart(0);
    endtask

    task wait_init();
      int waited = 0;
      while (!init_done) begin
        @(posedge vif.clk);
        waited++;
        if (waited > 2000)
          fail("wr_ready never rose after the core reset");
      end
      if (init_done_cycle < reset_release_cycle + 64)
        fail($sformatf("wr_ready rose %0d cycles after reset, before the 64-cycle clear",
                       init_done_cycle - reset_release_cycle));
    endtask

    task configure(int size_log2, logic [47:0] base, logic [255:0] mask);
      reg_write(REG_CONTROL, 32'd0);
      reg_write(REG_RING_BASE_LO, {base[31:12], 12'h000});
      reg_write(REG_RING_BASE_HI, {16'h0000, base[47:32]});
      reg_write(REG_RING_SIZE, 32'(size_log2));
      ring_base = {base[47:12], 12'h000};
      ring_log2 = size_log2;
      issue_ptr = 0;
      read_ptr = 0;
      rd_ptr_posted = 0;
      memory.delete();
      acked_ptr.delete();
      for (int k = 0; k < 8; k++)
        reg_write(REG_FUNC_MASK0 + 16'(4 * k), mask[32*k +: 32]);
      reg_write(REG_CONTROL, 32'd1);
      ref_model.func_mask = mask;
      ref_model.track_en = 1'b1;
    endtask

    task set_tracking(bit enable);
      reg_write(REG_CONTROL, {31'd0, enable});
      ref_model.track_en = enable;
    endtask

    task wait_harvest_done(int limit);
      logic [31:0] events;
      longint unsigned start = vif.cycle;
      do begin
        reg_read(REG_EVENTS, events);
        if (vif.cycle - start > longint'(limit))
          fail($sformatf("harvest %0d not done after %0d cycles", harvests, limit));
      end while (!events[EVENT_HARVEST_DONE]);
      reg_write(REG_EVENTS, 32'd1 << EVENT_HARVEST_DONE);
    endtask

    task start_harvest();
      ref_model.harvest_requested(harvests);
      reg_write(REG_HARVEST, 32'd1);
      ref_model.harvest_acknowledged(harvests);
    endtask

    task check_harvest();
      string result;
      int matched;
      int pages;
      consume();
      if (!lost_state && !marker_seen.exists(harvests))
        fail($sformatf("HARVEST_DONE without the marker of harvest %0d in the ring", harvests));
      result = ref_model.check_interval(harvests, matched, pages);
      if (result != "")
        fail(result);
      note($sformatf("harvest %0d: epoch %0d, %0d pages match%s", harvests, harvests % 2, pages,
                     ref_model.interval_lossy[harvests] ? " (log lost, subset)" : ""));
      harvests++;
      if (lost_state)
        ref_model.log_lost(harvests);
    endtask

    task harvest(int limit = 20000);
      start_harvest();
      wait_harvest_done(limit);
      check_harvest();
    endtask

    // harvest and parse, leaving the scoreboard check to the caller
    task harvest_collect(int limit = 20000);
      start_harvest();
      wait_harvest_done(limit);
      consume();
    endtask

    task check_counters(string what);
      reg_expect(REG_CNT_WRITES, '1, ref_model.writes, what);
      reg_expect(REG_CNT_DROPPED, '1, ref_model.dropped, what);
      reg_expect(REG_CNT_HARVESTS, '1, harvests, what);
      reg_expect(REG_STATUS, (32'd1 << STATUS_EPOCH) | (32'd1 << STATUS_HARVEST_BUSY), 32'(harvests % 2) << STATUS_EPOCH, what);
    endtask

    task bring_up(int size_log2 = 12);
      core_reset(1'b0, 8);
      vif.reg_rst_n = 1'b1;
      wait_init();
      configure(size_log2, 48'h00A5_4321_0000, TRACKED_FUNCS);
      consumer_on = 1'b1;
    endtask

    // traffic

    logic [HPN_BITS-1:0] recent[$];
    int recent_page[$];

    // mostly new huge pages, some growth and splits of recent ones, some two-page writes
    function void push_mixed(int count, int new_pct);
      for (int i = 0; i < count; i++) begin
        int unsigned r = random_below(100);
        if (r < new_pct || recent.size() < 16) begin
          logic [HPN_BITS-1:0] hpn = HPN_BITS'(random32());
          int unsigned page = random_below(512);
          push_page(hpn, page, tracked_func());
          recent.push_back(hpn);
          recent_page.push_back(page);
          if (recent.size() > 256) begin
            void'(recent.pop_front());
            void'(recent_page.pop_front());
          end
        end else if (r < new_pct + (100 - new_pct) * 4 / 10) begin
          int unsigned k = random_below(recent.size());
          recent_page[k] = (recent_page[k] + 1) % 512;
          push_page(recent[k], recent_page[k], tracked_func());
        end else if (r < new_pct + (100 - new_pct) * 8 / 10) begin
          int unsigned k = random_below(recent.size());
          push_page(recent[k], random_below(512), tracked_func());
        end else if (r < 98) begin
          int unsigned k = random_below(recent.size());
          push_two_pages(recent[k], random_below(512), tracked_func());
        end else if (r < 99) begin
          push_write({random32(), random32()}, 0, tracked_func());
        end else begin
          push_page(HPN_BITS'(random32()), random_below(512), untracked_func());
        end
      end
    endfunction

    // writes confined to a pool of huge pages, so that harvests meet live entries
    function void push_pool(logic [HPN_BITS-1:0] pool[$], int count);
      for (int i = 0; i < count; i++) begin
        logic [HPN_BITS-1:0] hpn = pool[random_below(pool.size())];
        if (chance(10))
          push_two_pages(hpn, random_below(512), tracked_func());
        else
          push_page(hpn, random_below(512), tracked_func());
      end
    endfunction

    // every write evicts, and a quarter of the victims are split entries
    localparam int SET_KEYS = NUM_SLICES << SET_BITS;

    int set_allocations[SET_KEYS];
    logic [HPN_BITS-1:0] set_residents[SET_KEYS][$];
    bit set_waiting[SET_KEYS];
    int split_phase[SET_KEYS];
    int waiting_sets[$];
    bit split_entry[logic [HPN_BITS-1:0]];

    // way that each set's round-robin pointer names, known from a core reset on
    int victim_way[SET_KEYS];

    function int set_key(logic [HPN_BITS-1:0] hpn);
      return (int'(slice_of(hpn)) << SET_BITS) + int'(hpn[SET_BITS-1:0]);
    endfunction

    // the next huge page is kept back for the write that will split this one
    function logic [HPN_BITS-1:0] splittable_hpn(int slice, int set);
      logic [HPN_BITS-1:0] hpn;
      do
        hpn = random_hpn(slice, set);
      while (handed_out.exists(hpn + 1));
      handed_out[hpn + 1] = 1'b1;
      return hpn;
    endfunction

    // split_of in every split_in victims of a set are split entries
    int split_of = 1;
    int split_in = WAYS;

    function bit split_pattern(int key, int allocations);
      return (allocations + split_in - split_phase[key]) % split_in < split_of;
    endfunction

    // in a full set the round-robin victim is the oldest of the four once the set has replaced all
    // four ways, so the oldest is split when the pattern picks the allocation count, just before the
    // next allocation evicts it, and the set holds one split at most
    function bit will_split(int key);
      return split_pattern(key, set_allocations[key]);
    endfunction

    // the entry allocated next is the oldest after WAYS more allocations
    function bit split_ahead(int key);
      return split_pattern(key, set_allocations[key] + WAYS);
    endfunction

    function void allocate(logic [HPN_BITS-1:0] hpn);
      int key = set_key(hpn);
      if (set_allocations[key] >= WAYS) begin
        logic [HPN_BITS-1:0] victim = set_residents[key].pop_front();
        victim_way[key] = (victim_way[key] + 1) % WAYS;
        if (owed_on)
          owed_queue[$] = (split_entry.exists(victim) || corrupt == "owed") ? 5 : 1;
      end
      set_residents[key].push_back(hpn);
      victim_window[hpn] = 1'b1;
      set_allocations[key]++;
      if (set_allocations[key] >= WAYS && will_split(key)) begin
        set_waiting[key] = 1'b1;
        waiting_sets.push_back(key);
      end
    endfunction

    // four ranges in every set of every slice, one of them split, so every sub-bitmap is taken
    function void push_split_fill();
      logic [HPN_BITS-1:0] chosen[SET_KEYS];
      int chosen_way[SET_KEYS];
      foreach (chosen_way[key]) begin
        chosen_way[key] = random_below(WAYS);
        split_phase[key] = random_below(WAYS);
        set_allocations[key] = 0;
        set_residents[key].delete();
        set_waiting[key] = 1'b0;
      end
      waiting_sets.delete();
      victim_window.delete();
      split_entry.delete();
      for (int way = 0; way < WAYS; way++)
        for (int set = 0; set < 64; set++)
          for (int slice = 0; slice < NUM_SLICES; slice++) begin
            int key = (slice << SET_BITS) + set;
            logic [HPN_BITS-1:0] hpn = random_hpn(slice, set);
            victim_window[hpn] = 1'b1;
            push_page(hpn, random_below(510), tracked_func());
            if (way == chosen_way[key])
              chosen[key] = hpn;
          end
      for (int set = 0; set < 64; set++)
        for (int slice = 0; slice < NUM_SLICES; slice++) begin
          int key = (slice << SET_BITS) + set;
          push_page(chosen[key], 511, tracked_func());
          split_entry[chosen[key]] = 1'b1;
        end
    endfunction

    // a write from page 511 of a waiting set's oldest entry into page 0 of the next huge page splits
    // the one and evicts a victim for the other; the rest are single pages of new huge pages
    function void push_split_quarter(int count);
      for (int n = 0; n < count; n++) begin
        bit crossed = 1'b0;
        for (int i = 0; i < waiting_sets.size(); i++) begin
          int key = waiting_sets[i];
          logic [HPN_BITS-1:0] oldest = set_residents[key][0];
          int target = set_key(oldest + 1);
          if (set_waiting[target])
            continue;
          if (split_ahead(target)) begin
            if (handed_out.exists(oldest + 2))
              continue;
            handed_out[oldest + 2] = 1'b1;
          end
          push_two_pages(oldest, 511, tracked_func());
          split_entry[oldest] = 1'b1;
          set_waiting[key] = 1'b0;
          waiting_sets.delete(i);
          allocate(oldest + 1);
          crossed = 1'b1;
          break;
        end
        if (!crossed) begin
          int slice;
          int set;
          int key;
          logic [HPN_BITS-1:0] hpn;
          if (waiting_sets.size() == SET_KEYS) begin
            fail("every set waits for a split that no write can make");
            return;
          end
          do begin
            slice = random_below(NUM_SLICES);
            set = random_below(64);
            key = (slice << SET_BITS) + set;
          end while (set_waiting[key]);
          hpn = split_ahead(key) ? splittable_hpn(slice, set) : random_hpn(slice, set);
          push_page(hpn, random_below(510), tracked_func());
          allocate(hpn);
        end
      end
    endfunction

    // runs

    task run_workload();
      int fill = 6000;
      int window = 12000;
      real rate;
      logic [HPN_BITS-1:0] pool[$];
      bring_up(14);
      consumer_period = 64;
      push_mixed(fill + window, 80);
      while (write_queue.size() > window)
        @(posedge vif.clk);
      window_cycles = 0;
      window_writes = 0;
      window_on = 1'b1;
      wait_writes_taken(4 * (fill + window));
      window_on = 1'b0;
      rate = real'(window_writes) / real'(window_cycles);
      $display("FIGURE writes_per_cycle %0.4f", rate);
      note($sformatf("%0d writes in %0d cycles with wr_valid high, %0d log words so far",
                     window_writes, window_cycles, words_logged));
      harvest();

      // about 96 huge pages a slice, so that splits outnumber the sub-bitmaps
      for (int i = 0; i < 768; i++)
        pool.push_back(HPN_BITS'(random32()));
      push_pool(pool, 3000);
      wait_writes_taken(8000);
      harvest();
      split_quarter_window(16384);
      replacement_order(1'b0);
      check_counters("after the workload");
      reg_expect(REG_CNT_WORDS, '1, words_logged, "after the workload");

      // more bitmap records than sub-bitmaps means that evicted ones were freed
      foreach (slice_bitmaps[k]) begin
        note($sformatf("slice %0d: %0d bitmap records", k, slice_bitmaps[k]));
        if (slice_bitmaps[k] <= BITMAPS)
          fail($sformatf("slice %0d logged %0d bitmap records, no more than its %0d sub-bitmaps",
                         k, slice_bitmaps[k], BITMAPS));
      end
    endtask

    // the cache is empty after a harvest; the fill takes every sub-bitmap before the window opens
    task split_quarter_window(int window);
      real rate;
      real share;
      int victims;
      int expected_bitmaps;
      push_split_fill();
      push_split_quarter(window);
      while (write_queue.size() > window)
        @(posedge vif.clk);
      window_cycles = 0;
      window_writes = 0;
      victim_ranges = 0;
      victim_bitmaps = 0;
      window_on = 1'b1;
      wait_writes_taken(8 * window);
      window_on = 1'b0;
      rate = real'(window_writes) / real'(window_cycles);
      $display("FIGURE writes_per_cycle_bitmap_quarter %0.4f", rate);

      // the entries still held are logged by the sweep and are no victims
      expected_bitmaps = 0;
      foreach (set_residents[key]) begin
        if (set_allocations[key] < WAYS)
          fail($sformatf("slice %0d, set %0d took %0d writes in the window, fewer than its ways",
                         key >> SET_BITS, key % 64, set_allocations[key]));
        foreach (set_residents[key][i])
          victim_window.delete(set_residents[key][i]);
      end
      foreach (victim_window[hpn])
        if (split_entry.exists(hpn))
          expected_bitmaps++;
      harvest_collect();
      victims = victim_ranges + victim_bitmaps;
      share = real'(victim_bitmaps) / real'(victims);
      note($sformatf("%0d writes in %0d cycles with wr_valid high, %0d victims, %0d of them bitmap records (share %0.4f)",
                     window_writes, window_cycles, victims, victim_bitmaps, share));
      if (victims != window || victim_bitmaps != expected_bitmaps)
        fail($sformatf("the window's %0d writes logged %0d range and %0d bitmap victims, expected %0d and %0d",
                       window, victim_ranges, victim_bitmaps, window - expected_bitmaps, expected_bitmaps));
      victim_window.delete();
      check_harvest();
    endtask

    // The log path holds about 900 words: 142 records in the skid buffer, lanes, dispatch queues, slice
    // FIFOs and pipelines, each owing up to 5 words, and 198 words in the eviction buffers, merge queues,
    // packer and beat buffer. Accepted writes may owe at most twice that ahead of the W channel, so a
    // block that took writes faster than it logs them would fail within a few thousand cycles.
    localparam longint BACKLOG_WORDS = 2048;
    longint backlog_peak = 0;
    longint unsigned w_words_base = 0;
    bit backlog_failed = 1'b0;

    function void backlog_step();
      longint backlog;
      if (!owed_on)
        return;
      backlog = longint'(owed_words) - longint'(w_words - w_words_base);
      if (backlog > backlog_peak)
        backlog_peak = backlog;
      if (backlog > BACKLOG_WORDS && !backlog_failed) begin
        backlog_failed = 1'b1;
        fail_later($sformatf("accepted writes owe %0d log words that the W channel has not carried, more than the log path holds (%0d)",
                             backlog, BACKLOG_WORDS));
      end
    endfunction

    // four single-page ranges in every set of every slice of an empty cache; they take the ways in
    // order, so each set evicts them from the way its pointer names, and the ones that the pattern
    // will split are kept splittable
    function void push_envelope_fill();
      logic [HPN_BITS-1:0] filled[SET_KEYS][WAYS];
      foreach (set_allocations[key]) begin
        split_phase[key] = random_below(split_in);
        set_allocations[key] = WAYS;
        set_residents[key].delete();
        set_waiting[key] = 1'b0;
      end
      waiting_sets.delete();
      victim_window.delete();
      split_entry.delete();
      for (int way = 0; way < WAYS; way++)
        for (int set = 0; set < 64; set++)
          for (int slice = 0; slice < NUM_SLICES; slice++) begin
            int key = (slice << SET_BITS) + set;
            int order = (way + WAYS - victim_way[key]) % WAYS;
            logic [HPN_BITS-1:0] hpn;
            hpn = split_pattern(key, WAYS + order) ? splittable_hpn(slice, set) : random_hpn(slice, set);
            filled[key][way] = hpn;
            victim_window[hpn] = 1'b1;
            push_page(hpn, random_below(510), tracked_func());
          end
      foreach (set_residents[key]) begin
        for (int i = 0; i < WAYS; i++)
          set_residents[key].push_back(filled[key][(victim_way[key] + i) % WAYS]);
        if (will_split(key)) begin
          set_waiting[key] = 1'b1;
          waiting_sets.push_back(key);
        end
      end
    endfunction

    // every huge page written since the last check is in exactly one record of interval h, a bitmap
    // record when it was split and a range record otherwise, with exactly the pages written to it
    function void expect_exact(int h, string what);
      int found[logic [HPN_BITS-1:0]];
      logic [511:0] seen[logic [HPN_BITS-1:0]];
      bit as_bitmap[logic [HPN_BITS-1:0]];
      int faults = 0;
      bit corrupted = 1'b0;
      foreach (watched_records[i])
        if (watched_records[i].interval == h) begin
          logic [HPN_BITS-1:0] hpn = watched_records[i].hpn;
          if (!found.exists(hpn)) begin
            found[hpn] = 0;
            seen[hpn] = '0;
          end
          found[hpn]++;
          seen[hpn] |= watched_records[i].pages;
          as_bitmap[hpn] = watched_records[i].bitmap;
        end
      foreach (pages_written[hpn]) begin
        logic [511:0] expected = pages_written[hpn];
        string problem = "";
        if (corrupt == "records" && !corrupted) begin
          expected[510] = ~expected[510];
          corrupted = 1'b1;
        end
        if (!found.exists(hpn))
          problem = "has no record";
        else if (found[hpn] != 1)
          problem = $sformatf("has %0d records", found[hpn]);
        else if (seen[hpn] != expected)
          problem = $sformatf("is logged with pages {%s}, expected {%s}", page_list(seen[hpn]), page_list(expected));
        else if (as_bitmap[hpn] != split_entry.exists(hpn))
          problem = as_bitmap[hpn] ? "is a bitmap record, expected a range record" : "is a range record, expected a bitmap record";
        if (problem != "") begin
          faults++;
          if (faults <= 3)
            fail_later($sformatf("%s: huge page 0x%07h %s in epoch %0d", what, hpn, problem, h % 2));
        end
      end
      if (faults > 3)
        note($sformatf("%s: %0d huge pages in all not logged as written", what, faults));
    endfunction

    // One point of the rate envelope. The cache is full, every write of the window takes a new huge page
    // and evicts one victim, and split_of in split_in of the victims are bitmap records.
    task envelope_point(string name, int bitmaps, int victims_per, int window);
      real rate;
      real share;
      int victims;
      int expected_bitmaps;
      int h = harvests;
      split_of = bitmaps;
      split_in = victims_per;
      w_data_left = 0;
      w_words_base = w_words;
      owed_words = 0;
      owed_queue.delete();
      backlog_peak = 0;
      owed_on = 1'b1;
      exact_on = 1'b1;
      push_envelope_fill();
      push_split_quarter(window);
      while (write_queue.size() > window)
        @(posedge vif.clk);
      window_cycles = 0;
      window_writes = 0;
      victim_ranges = 0;
      victim_bitmaps = 0;
      window_on = 1'b1;
      wait_writes_taken(8 * window);
      window_on = 1'b0;
      owed_on = 1'b0;
      exact_on = 1'b0;
      rate = real'(window_writes) / real'(window_cycles);
      $display("FIGURE writes_per_cycle_bitmap_%s %0.4f", name, rate);

      // entries still held are swept at the harvest, and are no victims
      expected_bitmaps = 0;
      foreach (set_residents[key])
        foreach (set_residents[key][i])
          victim_window.delete(set_residents[key][i]);
      foreach (victim_window[hpn])
        if (split_entry.exists(hpn))
          expected_bitmaps++;
      if (corrupt == "victims")
        expected_bitmaps++;
      harvest_collect();
      victims = victim_ranges + victim_bitmaps;
      share = real'(victim_bitmaps) / real'(victims);
      $display("FIGURE bitmap_share_%s %0.4f", name, share);
      note($sformatf("%0d writes in %0d cycles with wr_valid high, %0d victims, %0d of them bitmap records; at most %0d log words owed ahead of the W channel",
                     window_writes, window_cycles, victims, victim_bitmaps, backlog_peak));
      if (victims != window || victim_bitmaps != expected_bitmaps)
        fail_later($sformatf("%s: the window's %0d writes logged %0d range and %0d bitmap victims, expected %0d and %0d",
                             name, window, victim_ranges, victim_bitmaps, window - expected_bitmaps, expected_bitmaps));
      expect_exact(h, $sformatf("rate envelope, %s", name));
      watched.delete();
      watched_records.delete();
      pages_written.delete();
      victim_window.delete();
      check_harvest();
    endtask

    // The ring never fills in a point, and the consumer stays off so that no write of RING_RD_PTR holds
    // back the beat buffer inside a window.
    task run_rate_envelope();
      bring_up(16);
      consumer_on = 1'b0;
      envelope_point("0", 0, 1, 8192);
      envelope_point("eighth", 1, 8, 8192);
      envelope_point("fifth", 1, 5, 8192);
      envelope_point("quarter", 1, 4, 8192);
      envelope_point("half", 1, 2, 8192);
      split_of = 1;
      split_in = WAYS;
      check_counters("after the rate envelope");
      reg_expect(REG_CNT_WORDS, '1, words_logged, "after the rate envelope");
    endtask

    // macro models by slice and by macro (0 summary, 1 bitmap_lo, 2 bitmap_hi), found by their hierarchical names
    int macro_of[NUM_SLICES][3];
    longint unsigned macro_reads_before[NUM_SLICES][3];
    longint unsigned macro_writes_before[NUM_SLICES][3];
    longint unsigned macro_edges_before[NUM_SLICES][3];

    function bit path_has(string path, string text);
      for (int c = 0; c + text.len() <= path.len(); c++)
        if (path.substr(c, c + text.len() - 1) == text)
          return 1'b1;
      return 1'b0;
    endfunction

    function void find_macros();
      string kinds[3] = '{"summary", "bitmap_lo", "bitmap_hi"};
      for (int k = 0; k < NUM_SLICES; k++)
        for (int m = 0; m < 3; m++)
          macro_of[k][m] = -1;
      foreach (dtu_sram_fault_pkg::macro_path[i])
        for (int k = 0; k < NUM_SLICES; k++)
          if (path_has(dtu_sram_fault_pkg::macro_path[i], $sformatf("u_slice%0d", k)))
            for (int m = 0; m < 3; m++)
              if (path_has(dtu_sram_fault_pkg::macro_path[i], kinds[m]))
                macro_of[k][m] = i;
      for (int k = 0; k < NUM_SLICES; k++)
        for (int m = 0; m < 3; m++)
          if (macro_of[k][m] < 0)
            fail($sformatf("no %s macro model found in slice %0d", kinds[m], k));
    endfunction

    function void macro_snapshot();
      find_macros();
      for (int k = 0; k < NUM_SLICES; k++)
        for (int m = 0; m < 3; m++) begin
          macro_reads_before[k][m] = dtu_sram_fault_pkg::macro_reads[macro_of[k][m]];
          macro_writes_before[k][m] = dtu_sram_fault_pkg::macro_writes[macro_of[k][m]];
          macro_edges_before[k][m] = dtu_sram_fault_pkg::macro_edges[macro_of[k][m]];
        end
    endfunction

    // A harvest of a cache that holds only ranges: the sweep reads each set once for each way and writes back each
    // way that it evicts, and neither the marker nor the token reads the summary.
    function void expect_sweep_accesses(int evicted, string what);
      for (int k = 0; k < NUM_SLICES; k++) begin
        longint unsigned reads = dtu_sram_fault_pkg::macro_reads[macro_of[k][0]] - macro_reads_before[k][0];
        longint unsigned writes = dtu_sram_fault_pkg::macro_writes[macro_of[k][0]] - macro_writes_before[k][0];
        if (reads != 256 || writes != longint'(evicted))
          fail($sformatf("%s: slice %0d read its summary %0d times and wrote it %0d times, expected 256 and %0d",
                         what, k, reads, writes, evicted));
        for (int m = 1; m < 3; m++)
          if (dtu_sram_fault_pkg::macro_reads[macro_of[k][m]] != macro_reads_before[k][m] ||
              dtu_sram_fault_pkg::macro_writes[macro_of[k][m]] != macro_writes_before[k][m])
            fail($sformatf("%s: slice %0d used a bitmap macro with no split entry", what, k));
      end
    endfunction

    // a slice with nothing to do has its entry gate closed, so its macros see no clock edge
    task expect_idle_clocks(string what);
      wait_cycles(100);
      macro_snapshot();
      wait_cycles(400);
      for (int k = 0; k < NUM_SLICES; k++)
        for (int m = 0; m < 3; m++)
          if (dtu_sram_fault_pkg::macro_edges[macro_of[k][m]] != macro_edges_before[k][m])
            fail($sformatf("%s: a macro of idle slice %0d saw %0d clock edges in 400 cycles", what, k,
                           dtu_sram_fault_pkg::macro_edges[macro_of[k][m]] - macro_edges_before[k][m]));
    endtask

    // Every way of every slice holds a range when the harvest starts, so every slice sweeps 256 ranges at once.
    // The merges serve their inputs round robin, so each slice's first record is near the head of the harvest.
    localparam int FAIR_SPAN = 32;

    task full_cache_harvest();
      int h = harvests;
      int first[NUM_SLICES];
      int start = -1;
      for (int way = 0; way < WAYS; way++)
        for (int set = 0; set < 64; set++)
          for (int slice = 0; slice < NUM_SLICES; slice++) begin
            logic [HPN_BITS-1:0] hpn = random_hpn(slice, set);
            watched[hpn] = 1'b1;
            push_page(hpn, random_below(512), tracked_func());
          end
      wait_writes_taken(8000);
      wait_cycles(200);
      macro_snapshot();
      harvest_collect(40000);
      expect_sweep_accesses(256, "harvest of a full cache");
      foreach (first[k])
        first[k] = -1;
      foreach (watched_records[i])
        if (watched_records[i].interval == h) begin
          int k = int'(slice_of(watched_records[i].hpn));
          if (first[k] < 0 || watched_records[i].order < first[k])
            first[k] = watched_records[i].order;
          if (start < 0 || watched_records[i].order < start)
            start = watched_records[i].order;
        end
      foreach (first[k])
        if (first[k] < 0 || first[k] - start > FAIR_SPAN)
          fail($sformatf("harvest of a full cache: the first record of slice %0d is record %0d of the harvest, beyond the first %0d",
                         k, first[k] - start, FAIR_SPAN));
      note($sformatf("harvest of a full cache: first records of slices 0 to 7 at %0d %0d %0d %0d %0d %0d %0d %0d",
                     first[0] - start, first[1] - start, first[2] - start, first[3] - start,
                     first[4] - start, first[5] - start, first[6] - start, first[7] - start));
      watched.delete();
      watched_records.delete();
      check_harvest();
    endtask

    task run_harvest_idle();
      logic [31:0] data;
      bring_up(8);

      // no traffic at all
      wait_cycles(100);
      macro_snapshot();
      harvest();
      expect_sweep_accesses(0, "harvest of an empty cache");
      reg_expect(REG_STATUS, 32'd1 << STATUS_EPOCH, 32'd1 << STATUS_EPOCH, "after an empty harvest");
      full_cache_harvest();

      // writes, then DMA stops and the harvest follows at once
      push_mixed(300, 60);
      wait_writes_taken(3000);
      harvest();

      // writes, a pause, then a harvest with tracking off
      push_mixed(200, 60);
      wait_writes_taken(3000);
      wait_cycles(500);
      set_tracking(1'b0);
      push_mixed(50, 60);
      wait_writes_taken(1000);
      harvest();
      set_tracking(1'b1);

      // a second HARVEST while one runs is refused
      push_mixed(200, 60);
      wait_writes_taken(3000);
      reg_write(REG_EVENTS, '1);
      reg_idle_gaps = 1'b0;
      begin
        reg_op first;
        reg_op second;
        reg_op status;
        ref_model.harvest_requested(harvests);
        first = reg_post(1'b1, REG_HARVEST, 32'd1);
        second = reg_post(1'b1, REG_HARVEST, 32'd1);
        status = reg_post(1'b0, REG_STATUS, 32'd0);
        reg_wait(first);
        ref_model.harvest_acknowledged(harvests);
        reg_wait(second);
        reg_wait(status);
        if (!status.rdata[STATUS_HARVEST_BUSY])
          note("harvest already finished when STATUS was read");
      end
      reg_idle_gaps = 1'b1;
      wait_harvest_done(20000);
      reg_expect(REG_EVENTS, 32'd1 << EVENT_HARVEST_REFUSED, 32'd1 << EVENT_HARVEST_REFUSED,
                 "second HARVEST during a harvest");
      check_harvest();
      wait_cycles(2000);
      reg_expect(REG_EVENTS, 32'd1 << EVENT_HARVEST_DONE, 32'd0, "refused HARVEST started a harvest");
      reg_write(REG_EVENTS, '1);
      check_counters("after the idle harvests");
      reg_read(REG_STATUS, data);
      if (!data[STATUS_LOG_IDLE])
        fail("LOG_IDLE low with DMA stopped and every harvest done");
      expect_idle_clocks("DMA stopped and every harvest done");
    endtask

    // writes offered from here are accepted after the epoch flip
    task wait_flip();
      int waited = 0;
      while (vif.wr_ready) begin
        @(posedge vif.clk);
        waited++;
        if (waited > 2000)
          fail("wr_ready did not fall after a write to HARVEST");
      end
      while (!vif.wr_ready) begin
        @(posedge vif.clk);
        waited++;
        if (waited > 2000)
          fail("wr_ready did not rise again after the epoch flip");
      end
    endtask

    // DR-3: a huge page at set 0, way 0 of each of two slices is written again right after the flip,
    // the first on every cycle from a delay that grows by one in each trial
    task race_sweep(int trials);
      logic [HPN_BITS-1:0] ahead;
      logic [HPN_BITS-1:0] behind;
      logic [HPN_BITS-1:0] previous_ahead;
      logic [HPN_BITS-1:0] previous_behind;
      logic [511:0] stream;
      int h;
      reg_op op;
      stream = '0;
      for (int p = 1; p <= 24; p++)
        stream[p] = 1'b1;
      for (int trial = 0; trial <= trials; trial++) begin
        int slice = (trial % 2 == 0) ? 4 : 6;
        h = harvests;
        if (trial < trials) begin
          ahead = fresh_hpn(slice, 0);
          behind = fresh_hpn(slice + 1, 0);
          watched[ahead] = 1'b1;
          watched[behind] = 1'b1;
          push_page(ahead, 0, tracked_func());
          push_page(behind, 0, tracked_func());
          wait_writes_taken(1000);
          wait_cycles(30);
          ref_model.harvest_requested(h);
          op = reg_post(1'b1, REG_HARVEST, 32'd1);
          wait_flip();
          push_page(behind, 0, tracked_func());
          wait_cycles(trial);
          for (int p = 1; p <= 24; p++)
            push_page(ahead, p, tracked_func());
          reg_wait(op);
          ref_model.harvest_acknowledged(h);
          wait_harvest_done(20000);
          wait_writes_taken(2000);
          consume();
          expect_records(ahead, h, 1, page_bits('{0}), "DR-3 record behind the sweep");
          expect_records(behind, h, 1, page_bits('{0}), "DR-3 sweep behind a record");
        end else
          harvest_collect();
        if (trial > 0) begin
          expect_records(previous_ahead, h, -1, stream, "DR-3 writes after the flip");
          expect_ranges(previous_ahead, h, "DR-3 writes after the flip");
          expect_records(previous_behind, h, 1, page_bits('{0}), "DR-3 write after the flip");
        end
        check_harvest();
        previous_ahead = ahead;
        previous_behind = behind;
      end
    endtask

    task run_harvest_traffic();
      logic [HPN_BITS-1:0] pool[$];
      logic [HPN_BITS-1:0] slice_a;
      logic [HPN_BITS-1:0] slice_b;
      int accepted_before;
      bring_up(12);
      race_sweep(6);

      // several huge pages in every set of every slice
      for (int i = 0; i < 768; i++)
        pool.push_back(HPN_BITS'(random32()));
      push_pool(pool, 3000);
      wait_writes_taken(12000);

      // harvests under full traffic to the same huge pages
      for (int round = 0; round < 3; round++) begin
        push_pool(pool, 3000);
        wait_cycles(300 + random_below(600));
        start_harvest();
        wait_harvest_done(20000);
        check_harvest();
        wait_writes_taken(12000);
      end

      // writes held in the skid buffer behind a full queue when the harvest is written
      axi_stall = 1'b1;
      for (int i = 0; i < 220; i++) begin
        slice_a = fresh_hpn(2, 17);
        push_page(slice_a, random_below(512), tracked_func());
        slice_b = hpn_in(6, random_below(64), random_below(100000));
        push_page(slice_b, random_below(512), tracked_func());
      end
      begin
        int low = 0;
        int waited = 0;
        while (low < 60) begin
          @(posedge vif.clk);
          low = vif.wr_ready ? 0 : low + 1;
          waited++;
          if (waited > 20000)
            fail("wr_ready did not fall with the AXI port stalled");
        end
      end
      accepted_before = int'(accepted_total);
      start_harvest();
      wait_cycles(200);
      if (accepted_total != longint'(accepted_before))
        fail("a write was accepted while its queue was full");
      axi_stall = 1'b0;
      wait_writes_taken(20000);
      wait_harvest_done(30000);
      check_harvest();
      push_pool(pool, 500);
      wait_writes_taken(4000);
      harvest();
      check_counters("after harvests under traffic");
    endtask

    // nine huge pages through sets 21 and 42 of every slice, which hold each set bit at 0 and at 1;
    // both sets must be empty, and away from reset the round-robin pointer may name any way first
    task replacement_order(bit after_reset);
      logic [HPN_BITS-1:0] hpns[16][9];
      logic [511:0] grown;
      int growth[5] = '{100, 99, 101, 98, 102};
      int h;
      h = harvests;
      grown = '0;
      for (int p = 98; p <= 102; p++)
        grown[p] = 1'b1;
      for (int k = 0; k < 16; k++)
        for (int i = 0; i < 9; i++) begin
          hpns[k][i] = random_hpn(k / 2, (k % 2 == 0) ? 21 : 42);
          watched[hpns[k][i]] = 1'b1;
          if (i >= 4 && i < 8)
            watched[hpns[k][i] - 1] = 1'b1;
        end

      // four ways filled on the first lane, each range grown both ways
      for (int i = 0; i < 4; i++)
        for (int j = 0; j < 5; j++)
          for (int k = 0; k < 16; k++)
            push_page(hpns[k][i], growth[j], tracked_func());
      wait_writes_taken(2000);

      // four misses on the second lane evict the ways in allocation order; the first pages of these
      // writes fill set 20 or 41 of another slice without an eviction
      for (int i = 4; i < 8; i++)
        for (int k = 0; k < 16; k++)
          push_two_pages(hpns[k][i] - 1, 511, tracked_func());
      wait_writes_taken(2000);
      wait_cycles(300);
      consume();
      for (int k = 0; k < 16; k++) begin
        int first_way = 0;
        for (int i = 0; i < 4; i++) begin
          expect_records(hpns[k][i], h, 1, grown, $sformatf("eviction %0d in slice %0d, set %0d", i, k / 2, (k % 2 == 0) ? 21 : 42));
          expect_ranges(hpns[k][i], h, "range grown at both ends");
          if (first_record(hpns[k][i], h) < first_record(hpns[k][first_way], h))
            first_way = i;
        end
        if (after_reset && first_way != 0)
          fail($sformatf("slice %0d, set %0d: way %0d evicted first after reset", k / 2, (k % 2 == 0) ? 21 : 42, first_way));
        for (int j = 1; j < 4; j++)
          if (first_record(hpns[k][(first_way + j) % 4], h) < first_record(hpns[k][(first_way + j - 1) % 4], h))
            fail($sformatf("slice %0d, set %0d: way %0d evicted ahead of way %0d", k / 2, (k % 2 == 0) ? 21 : 42,
                           (first_way + j) % 4, (first_way + j - 1) % 4));
      end

      // one more miss takes the way of the first eviction
      for (int k = 0; k < 16; k++)
        push_page(hpns[k][8], 0, tracked_func());
      wait_writes_taken(2000);
      harvest_collect();
      for (int k = 0; k < 16; k++) begin
        for (int i = 4; i < 9; i++) begin
          expect_records(hpns[k][i], h, 1, page_bits('{0}), "miss after four evictions");
          if (i > 4 && first_record(hpns[k][i], h) < first_record(hpns[k][4], h))
            fail($sformatf("slice %0d, set %0d: the fifth miss did not take the oldest way", k / 2,
                           (k % 2 == 0) ? 21 : 42));
        end
        for (int i = 4; i < 8; i++)
          expect_records(hpns[k][i] - 1, h, 1, page_bits('{511}), "first page of a write over a huge-page boundary");
      end
      check_harvest();
    endtask

    // five huge pages in each set of every slice but sets 21, 42 and kept_set, where no way has been
    // replaced since reset, so the round-robin pointer still names way 0
    task victim_order(int kept_set);
      logic [HPN_BITS-1:0] hpns[NUM_SLICES][64][5];
      int h;
      h = harvests;
      for (int i = 0; i < 5; i++)
        for (int set = 0; set < 64; set++)
          for (int k = 0; k < NUM_SLICES; k++)
            if (set != 21 && set != 42 && set != kept_set) begin
              hpns[k][set][i] = random_hpn(k, set);
              watched[hpns[k][set][i]] = 1'b1;
              push_page(hpns[k][set][i], i, tracked_func());
            end
      wait_writes_taken(8000);
      harvest_collect();
      for (int k = 0; k < NUM_SLICES; k++)
        for (int set = 0; set < 64; set++)
          if (set != 21 && set != 42 && set != kept_set)
            for (int i = 0; i < 5; i++) begin
              expect_records(hpns[k][set][i], h, 1, page_bits('{i}), "victim order");
              if (i > 0 && i < 4 && first_record(hpns[k][set][i], h) < first_record(hpns[k][set][0], h))
                fail($sformatf("slice %0d, set %0d: way %0d evicted in place of way 0", k, set, i));
            end
      check_harvest();
    endtask

    task run_pipeline();
      logic [HPN_BITS-1:0] split[$];
      logic [HPN_BITS-1:0] hpn;
      logic [HPN_BITS-1:0] set_hpns[$];
      int slice = 3;
      logic [HPN_BITS-1:0] dr1;
      logic [HPN_BITS-1:0] dr2[$];
      int h;
      bring_up(12);
      replacement_order(1'b1);
      victim_order(12);

      // DR-1: three read-modify-writes of one bitmap_lo row on consecutive cycles
      dr1 = fresh_hpn(5, 11);
      watched[dr1] = 1'b1;
      push_page(dr1, 0, tracked_func());
      push_page(dr1, 300, tracked_func());
      wait_writes_taken(1000);
      wait_cycles(20);
      push_page(dr1, 5, tracked_func());
      push_page(dr1, 9, tracked_func());
      push_page(dr1, 13, tracked_func());
      wait_writes_taken(1000);
      if (ref_model.log[$].cycle - ref_model.log[$-2].cycle != 2)
        note("DR-1 writes not accepted on consecutive cycles");

      // DR-2: the victim's bitmap read right behind its last update
      for (int i = 0; i < 5; i++) begin
        dr2.push_back(fresh_hpn(5, 12));
        watched[dr2[i]] = 1'b1;
      end
      for (int i = 0; i < 4; i++)
        push_page(dr2[i], 0, tracked_func());
      wait_writes_taken(1000);
      push_page(dr2[0], 300, tracked_func());
      wait_writes_taken(1000);
      wait_cycles(20);
      push_page(dr2[0], 7, tracked_func());
      push_page(dr2[4], 0, tracked_func());
      wait_writes_taken(1000);
      if (ref_model.log[$].cycle - ref_model.log[$-1].cycle != 1)
        note("DR-2 writes not accepted on consecutive cycles");

      // back-to-back writes into split entries of one half
      for (int i = 0; i < 3; i++) begin
        hpn = fresh_hpn(slice, 7 + i);
        split.push_back(hpn);
        push_page(hpn, 10, tracked_func());
        push_page(hpn, 100, tracked_func());
      end
      wait_writes_taken(1000);
      for (int round = 0; round < 4; round++)
        for (int i = 0; i < 3; i++)
          push_page(split[i], 20 + 7 * round + i, tracked_func());
      wait_writes_taken(1000);
      for (int round = 0; round < 3; round++)
        for (int i = 0; i < 3; i++)
          push_page(split[i], 300 + 5 * round + i, tracked_func());
      wait_writes_taken(1000);

      // a write into a split entry, then at once a miss in its set that evicts it
      set_hpns.delete();
      for (int i = 0; i < 4; i++) begin
        hpn = fresh_hpn(slice, 21);
        set_hpns.push_back(hpn);
        push_page(hpn, 50, tracked_func());
      end
      wait_writes_taken(1000);
      push_page(set_hpns[0], 200, tracked_func());
      wait_writes_taken(1000);
      push_page(set_hpns[0], 400, tracked_func());
      hpn = fresh_hpn(slice, 21);
      push_page(hpn, 5, tracked_func());
      wait_writes_taken(1000);
      push_page(set_hpns[1], 77, tracked_func());
      push_page(set_hpns[1], 300, tracked_func());
      push_page(set_hpns[1], 301, tracked_func());
      hpn = fresh_hpn(slice, 21);
      push_page(hpn, 6, tracked_func());
      wait_writes_taken(1000);

      // range growth at both ends
      hpn = hpn_in(slice, 30, 900);
      push_page(hpn, 100, tracked_func());
      push_page(hpn, 99, tracked_func());
      push_page(hpn, 101, tracked_func());
      push_page(hpn, 98, tracked_func());
      push_page(hpn, 102, tracked_func());
      push_page(hpn, 100, tracked_func());
      wait_writes_taken(1000);
      h = harvests;
      harvest_collect();
      expect_records(dr2[0], h, 1, page_bits('{0, 7, 300}), "DR-2 victim");
      for (int i = 1; i < 5; i++)
        expect_records(dr2[i], h, 1, page_bits('{0}), "DR-2");
      for (int i = 1; i < 4; i++)
        if (first_record(dr2[i], h) < first_record(dr2[0], h))
          fail($sformatf("DR-2: way %0d logged ahead of the least recently allocated way", i));
      expect_records(dr1, h, 1, page_bits('{0, 5, 9, 13, 300}), "DR-1");
      check_harvest();

      // 66 splits in every slice for 64 sub-bitmaps, twice, so that the second round needs every
      // sub-bitmap freed by the sweep of the first
      for (int round = 0; round < 2; round++) begin
        split.delete();
        for (int i = 0; i < 66; i++)
          for (int k = 0; k < NUM_SLICES; k++) begin
            hpn = fresh_hpn(k, i % 64);
            split.push_back(hpn);
            watched[hpn] = 1'b1;
            push_page(hpn, 1, tracked_func());
            push_page(hpn, 3 + random_below(500), tracked_func());
          end
        wait_writes_taken(4000);
        foreach (split[i])
          push_page(split[i], 511 - ((i / NUM_SLICES) % 8), tracked_func());
        wait_writes_taken(4000);
        h = harvests;
        harvest_collect();
        for (int k = 0; k < NUM_SLICES; k++) begin
          int bitmaps = 0;
          for (int i = k; i < split.size(); i += NUM_SLICES)
            bitmaps += bitmap_records_of(split[i], h);
          if (bitmaps != BITMAPS)
            fail($sformatf("slice %0d, round %0d: %0d of 66 split huge pages logged as bitmap records with %0d sub-bitmaps",
                           k, round, bitmaps, BITMAPS));
        end
        check_harvest();
      end

      // six huge pages in one set, round robin
      set_hpns.delete();
      for (int i = 0; i < 6; i++) begin
        hpn = fresh_hpn(slice, 40);
        set_hpns.push_back(hpn);
      end
      for (int round = 0; round < 5; round++)
        for (int i = 0; i < 6; i++)
          push_page(set_hpns[(i + round) % 6], random_below(512), tracked_func());
      wait_writes_taken(2000);

      // lengths above 4096 from the start of a page stay in that page
      for (int i = 0; i < 24; i++)
        push_write(addr_of(HPN_BITS'(random32()), random_below(512)), 4097 + random_below(4095), tracked_func());
      wait_writes_taken(2000);

      // two-page writes over a huge-page boundary into another slice
      for (int i = 0; i < 40; i++) begin
        hpn = HPN_BITS'(random32());
        while (slice_of(hpn) == slice_of(hpn + 1))
          hpn++;
        push_write(addr_of(hpn, 511) + ADDR_BITS'(2048 + random_below(2048)), 4096, tracked_func());
      end
      wait_writes_taken(2000);
      harvest();
      harvest();
      check_counters("after the pipeline cases");
    endtask

    // Records that hit inside the range of their huge page write no macro, so one slice takes a write every cycle.
    // Thirty-two huge pages in as many sets of slice 0 are grown to pages 0 to 63 first, one page a write.
    task run_slice_rate();
      logic [HPN_BITS-1:0] hpns[32];
      real rate;
      int window = 2048;
      bring_up(12);
      foreach (hpns[i])
        hpns[i] = random_hpn(0, 2 * i + random_below(2));
      for (int page = 0; page < 64; page++)
        foreach (hpns[i])
          push_page(hpns[i], page, tracked_func());
      wait_writes_taken(8000);
      wait_cycles(100);

      // every write hits inside a range
      for (int i = 0; i < window; i++)
        push_page(hpns[i % 32], random_below(64), tracked_func());
      window_cycles = 0;
      window_writes = 0;
      window_on = 1'b1;
      wait_writes_taken(8 * window);
      window_on = 1'b0;
      rate = real'(window_writes) / real'(window_cycles);
      $display("FIGURE writes_per_cycle_one_slice %0.4f", rate);
      note($sformatf("%0d writes to one slice in %0d cycles with wr_valid high", window_writes, window_cycles));
      if (rate < 0.98)
        fail($sformatf("one slice took %0.4f writes a cycle on records that write no macro, expected at least 0.98",
                       rate));
      reg_expect(REG_CNT_WORDS, '1, 32'd0, "ranges grown and hit in one slice");
      harvest();
      check_counters("after one slice at full rate");
    endtask

    task run_ring_full();
      logic [31:0] data;
      logic [HPN_BITS-1:0] hpn;
      int first;
      int last;
      bit blocked;
      bring_up(6);
      consumer_on = 1'b0;
      b_latency_min = 20;
      b_latency_spread = 60;

      // every write to one set evicts a range, so the small ring fills fast
      for (int i = 0; i < 200; i++) begin
        hpn = fresh_hpn(i % 8, 33);
        push_page(hpn, random_below(512), tracked_func());
      end

      // two-page writes into each slice in turn, behind the full ring
      for (int i = 0; i < 300; i++) begin
        hpn = fresh_hpn((4 + i / 38) % NUM_SLICES, 33);
        push_two_pages(hpn, random_below(511), tracked_func());
      end
      begin
        int low = 0;
        int waited = 0;
        while (low < 300) begin
          @(posedge vif.clk);
          low = vif.wr_ready ? 0 : low + 1;
          waited++;
          if (waited > 30000)
            fail("wr_ready did not fall with the ring full");
        end
      end
      reg_read(REG_STATUS, data);
      if (!data[STATUS_RING_FULL])
        fail($sformatf("STATUS 0x%08h without RING_FULL while the ring is full", data));
      reg_read(REG_RING_WR_PTR, data);
      if (data != 32'(ring_lines()))
        fail($sformatf("RING_WR_PTR %0d with the ring full, expected %0d", data, ring_lines()));

      // consumer resumes, nothing lost
      consumer_period = 20;
      consumer_on = 1'b1;
      wait_writes_taken(40000);
      harvest(60000);
      push_mixed(300, 70);
      wait_writes_taken(10000);
      harvest(60000);
      reg_expect(REG_STATUS, 32'd1 << STATUS_RING_FULL, 32'd0, "after the consumer caught up");
      check_counters("after the ring-full case");
      reg_expect(REG_CNT_WORDS, '1, words_logged, "after the ring-full case");

      // empty harvests with the consumer stopped until a marker finds the ring full
      consumer_on = 1'b0;
      while (consumer_busy)
        @(posedge vif.clk);
      first = harvests;
      blocked = 1'b0;
      while (!blocked) begin
        longint unsigned start;
        if (harvests - first > 2 * int'(ring_lines()))
          fail("harvest markers never filled the ring");
        start_harvest();
        start = vif.cycle;
        do
          reg_read(REG_EVENTS, data);
        while (!data[EVENT_HARVEST_DONE] && vif.cycle - start < 3000);
        if (data[EVENT_HARVEST_DONE]) begin
          reg_write(REG_EVENTS, 32'd1 << EVENT_HARVEST_DONE);
          harvests++;
        end else
          blocked = 1'b1;
      end
      reg_expect(REG_STATUS, (32'd1 << STATUS_RING_FULL) | (32'd1 << STATUS_HARVEST_BUSY),
                 (32'd1 << STATUS_RING_FULL) | (32'd1 << STATUS_HARVEST_BUSY), "marker waiting for a full ring");
      note($sformatf("ring full after %0d empty harvests", harvests - first));

      // the consumer frees the ring and the waiting harvest completes
      last = harvests;
      harvests = first;
      consumer_on = 1'b1;
      while (harvests < last)
        check_harvest();
      wait_harvest_done(20000);
      check_harvest();
      check_counters("after the harvests that filled the ring");
    endtask

    task lost_round(int errors, logic [1:0] response, logic [HPN_BITS-1:0] pool[$]);
      logic [31:0] data;
      logic [31:0] discarded_before;
      int next;
      longint unsigned accepted_before;
      int waited;

      // error responses on consecutive bursts from a few bursts ahead
      reg_read(REG_CNT_DISCARDED, discarded_before);
      next = bursts_issued + 2;
      for (int i = 0; i < errors; i++)
        error_for[next + i] = (response == 2'b00) ? 2'(2 + random_below(2)) : response;
      push_pool(pool, 2500);
      waited = 0;
      while (!error_seen) begin
        @(posedge vif.clk);
        waited++;
        if (waited > 30000)
          fail("no burst reached the scripted error response");
      end
      lost_state = 1'b1;
      ref_model.log_lost(harvests);
      reg_expect(REG_STATUS, 32'd1 << STATUS_LOG_LOST, 32'd1 << STATUS_LOG_LOST, "after an error response");

      // tracking keeps moving, and a harvest still completes
      accepted_before = accepted_total;
      push_pool(pool, 1500);
      wait_writes_taken(30000);
      if (accepted_total - accepted_before < 1500)
        fail("writes stopped in the log-lost state");
      harvest(40000);
      wait_cycles(300);
      reg_expect(REG_STATUS, (32'd1 << STATUS_LOG_IDLE) | (32'd1 << STATUS_LOG_LOST),
                 (32'd1 << STATUS_LOG_IDLE) | (32'd1 << STATUS_LOG_LOST), "in the log-lost state with DMA stopped");
      reg_read(REG_CNT_DISCARDED, data);
      if (data == discarded_before)
        fail("CNT_DISCARDED did not count in the log-lost state");
      reg_expect(REG_RING_WR_PTR, '1, 32'(first_error_ptr), "after the first error response");

      rearm(pool);
    endtask

    task rearm(logic [HPN_BITS-1:0] pool[$]);
      logic [31:0] data;
      logic [31:0] restart;
      longint unsigned expected_restart;
      int waited;

      // the consumer finishes what was written before the error
      consumer_on = 1'b0;
      while (consumer_busy)
        @(posedge vif.clk);
      consume();

      // a bitmap record cut off by the failed burst is never completed, and is dropped
      if (in_bitmap)
        $display("note: dropped a bitmap record cut off at RING_WR_PTR by the error");

      // re-arm and resume parsing at the restart line
      expected_restart = issue_ptr;
      rearm_posted = 1'b1;
      reg_write(REG_REARM, 32'd1);
      waited = 0;
      do begin
        reg_read(REG_STATUS, data);
        waited++;
        if (waited > 200)
          fail("LOG_LOST still set after REARM");
      end while (data[STATUS_LOG_LOST]);
      ref_model.rearmed(harvests);
      reg_read(REG_RING_RESTART, restart);
      reg_expect(REG_RING_WR_PTR, '1, restart, "after REARM");
      if (longint'(restart) != expected_restart)
        fail($sformatf("RING_RESTART %0d, expected the line after the last issued line, %0d", restart, expected_restart));
      read_ptr = restart;
      reg_write(REG_RING_RD_PTR, restart);
      parser_restart(harvests);
      error_seen = 1'b0;
      rearm_posted = 1'b0;
      lost_state = 1'b0;
      error_for.delete();
      consumer_on = 1'b1;

      // pages written after the re-arm are logged
      push_pool(pool, 1500);
      wait_writes_taken(8000);
      harvest(40000);
    endtask

    // the harvest marker is packed behind four outstanding bursts and the first of them fails;
    // unless the packed marker line is discarded at that response, HARVEST_BUSY never clears
    task lost_marker_round(logic [HPN_BITS-1:0] pool[$]);
      int groups = 0;
      int handshakes_before;
      int waited;
      longint unsigned accepted_before = accepted_total;
      longint unsigned w_words_before = w_words;
      longint unsigned owed;
      logic [31:0] discarded;

      // four single-line bursts, responses held
      aw_ready_pct = 100;
      w_ready_pct = 100;
      b_valid_pct = 100;
      b_latency_min = 2;
      b_latency_spread = 0;
      axi_b_stall = 1'b1;
      for (int i = 0; i < 4; i++)
        push_page(fresh_hpn(2, 5), random_below(512), tracked_func());
      wait_writes_taken(1000);
      while (outstanding < AXI_OUTSTANDING) begin
        if (groups == 4 * AXI_OUTSTANDING)
          fail($sformatf("only %0d bursts outstanding with the responses held", outstanding));
        for (int i = 0; i < 4; i++)
          push_page(fresh_hpn(2, 5), random_below(512), tracked_func());
        wait_writes_taken(1000);
        wait_cycles(60);
        groups++;
      end
      if (b_queue.size() != AXI_OUTSTANDING)
        fail($sformatf("%0d of the %0d outstanding bursts have all their data", b_queue.size(), AXI_OUTSTANDING));
      note($sformatf("%0d bursts outstanding after %0d groups of evictions", AXI_OUTSTANDING, groups));

      // address channel closed, DMA stopped, marker packed behind them
      axi_aw_stall = 1'b1;
      watch_markers = 1'b1;
      marker_beat_seen = 1'b0;
      start_harvest();
      wait_cycles(2000);
      reg_expect(REG_STATUS, (32'd1 << STATUS_HARVEST_BUSY) | (32'd1 << STATUS_LOG_LOST),
                 32'd1 << STATUS_HARVEST_BUSY, "harvest with its marker behind four outstanding bursts");

      // SLVERR on the oldest, OKAY on the rest, then the address channel opens
      foreach (b_queue[i])
        error_for[b_queue[i].index] = (i == 0 && corrupt != "okay") ? 2'b10 : 2'b00;
      handshakes_before = aw_handshakes;
      axi_b_stall = 1'b0;
      waited = 0;
      while (outstanding > 0) begin
        @(posedge vif.clk);
        waited++;
        if (waited > 1000)
          fail("responses released but bursts still outstanding");
      end
      lost_state = 1'b1;
      ref_model.log_lost(harvests);

      // HARVEST_DONE comes with the error response, while the address channel is still closed
      wait_harvest_done(400);
      wait_cycles(100);
      axi_aw_stall = 1'b0;
      wait_cycles(200);
      if (aw_handshakes != handshakes_before)
        fail($sformatf("%0d bursts issued after the error response", aw_handshakes - handshakes_before));
      if (marker_beat_seen)
        fail("harvest marker written to the ring after an error response");
      watch_markers = 1'b0;
      reg_expect(REG_STATUS, (32'd1 << STATUS_HARVEST_BUSY) | (32'd1 << STATUS_LOG_LOST),
                 32'd1 << STATUS_LOG_LOST, "harvest done after the error that held its marker");

      // the writes filled one set and then evicted a range each, and the sweep adds four ranges and the
      // marker; what the W channel did not carry is discarded
      owed = accepted_total - accepted_before + ((corrupt == "discard") ? 2 : 1);
      reg_read(REG_CNT_DISCARDED, discarded);
      if (longint'(discarded) != owed - (w_words - w_words_before))
        fail_later($sformatf("CNT_DISCARDED %0d after the error that held the marker, expected %0d (%0d words owed, %0d on the W channel)",
                             discarded, owed - (w_words - w_words_before), owed, w_words - w_words_before));
      check_harvest();
      reg_expect(REG_RING_WR_PTR, '1, 32'(first_error_ptr), "after the error on the oldest outstanding burst");
      rearm(pool);
    endtask

    // R3-5 with the ring full: the ring has room for one line, which the sweep's four range words fill,
    // so the marker waits for ring room when the burst ahead of it fails
    task lost_marker_ring_round(logic [HPN_BITS-1:0] pool[$]);
      logic [31:0] data;
      logic [31:0] discarded_before;
      logic [31:0] expected_discarded;
      longint unsigned start;
      int first;
      int last;
      int handshakes_before;
      int waited;

      // a ring of 64 lines, filled to one line short by empty harvests with the consumer stopped
      consumer_on = 1'b0;
      while (consumer_busy)
        @(posedge vif.clk);
      consume();
      configure(6, 48'h0000_0040_0000, TRACKED_FUNCS);
      reg_expect(REG_RING_SIZE, '1, 32'd6, "ring of 64 lines for the marker held back by a full ring");
      parser_restart(harvests);
      first = harvests;
      for (int i = 0; i < 63; i++) begin
        start_harvest();
        wait_harvest_done(3000);
        harvests++;
      end
      last = harvests;

      // four ranges, swept into the last free line, whose burst waits for its response
      for (int slice = 0; slice < 4; slice++)
        push_page(random_hpn(slice, 9), 3, tracked_func());
      wait_writes_taken(1000);
      wait_cycles(100);
      axi_b_stall = 1'b1;
      watch_markers = 1'b1;
      marker_beat_seen = 1'b0;
      reg_read(REG_CNT_DISCARDED, discarded_before);
      handshakes_before = aw_handshakes;
      start_harvest();
      wait_cycles(2000);
      if (aw_handshakes != handshakes_before + 1 || b_queue.size() != 1)
        fail($sformatf("%0d bursts issued and %0d complete for the sweep, expected the one burst of the last free line",
                       aw_handshakes - handshakes_before, b_queue.size()));
      reg_expect(REG_STATUS, (32'd1 << STATUS_HARVEST_BUSY) | (32'd1 << STATUS_RING_FULL) | (32'd1 << STATUS_LOG_LOST),
                 (32'd1 << STATUS_HARVEST_BUSY) | (32'd1 << STATUS_RING_FULL), "marker held back by a full ring");

      // SLVERR on that burst, with the ring left full
      error_for[b_queue[0].index] = (corrupt == "ring_okay") ? 2'b00 : 2'b10;
      axi_b_stall = 1'b0;
      waited = 0;
      while (outstanding > 0) begin
        @(posedge vif.clk);
        waited++;
        if (waited > 1000)
          fail("response released but the burst still outstanding");
      end
      start = vif.cycle;
      do
        reg_read(REG_EVENTS, data);
      while (!data[EVENT_HARVEST_DONE] && vif.cycle - start < 400);
      if (!data[EVENT_HARVEST_DONE])
        fail("no HARVEST_DONE within 400 cycles of the error response, with the marker held back by the full ring");
      reg_write(REG_EVENTS, 32'd1 << EVENT_HARVEST_DONE);
      reg_expect(REG_STATUS, (32'd1 << STATUS_HARVEST_BUSY) | (32'd1 << STATUS_LOG_LOST),
                 32'd1 << STATUS_LOG_LOST, "harvest done at the error response that discarded its marker");

      // the marker's line holds the marker and null pads alone, so one word is discarded
      expected_discarded = discarded_before + ((corrupt == "discard") ? 2 : 1);
      reg_expect(REG_CNT_DISCARDED, '1, expected_discarded, "marker discarded with its line");
      reg_expect(REG_RING_WR_PTR, '1, 32'(first_error_ptr), "after the error on the burst ahead of the marker");
      wait_cycles(200);
      if (aw_handshakes != handshakes_before + 1)
        fail($sformatf("%0d bursts issued after the error response", aw_handshakes - handshakes_before - 1));
      if (marker_beat_seen)
        fail("harvest marker written to the ring after an error response");
      watch_markers = 1'b0;

      // the empty harvests' markers, then the lost one
      harvests = first;
      while (harvests < last)
        check_harvest();
      lost_state = 1'b1;
      ref_model.log_lost(harvests);
      check_harvest();
      check_counters("after the marker held back by a full ring");
      rearm(pool);
    endtask

    task run_axi_error();
      logic [HPN_BITS-1:0] pool[$];
      bring_up(10);
      for (int i = 0; i < 3000; i++)
        pool.push_back(HPN_BITS'(random32()));
      lost_marker_round(pool);
      aw_ready_pct = 60;
      w_ready_pct = 70;
      b_valid_pct = 60;
      b_latency_min = 4;
      b_latency_spread = 30;
      push_pool(pool, 2500);
      wait_writes_taken(10000);
      lost_round(1, 2'b10, pool);
      lost_round(2, 2'b11, pool);
      lost_round(4, 2'b00, pool);
      push_pool(pool, 1000);
      wait_writes_taken(5000);
      harvest(40000);
      lost_marker_ring_round(pool);
    endtask

    task run_reset_core();
      logic [31:0] data;
      reg_op held;
      logic [HPN_BITS-1:0] pool[$];
      int idle_slice = 5;
      bring_up(10);
      replacement_order(1'b1);
      victim_order(-1);

      // traffic to every slice but one
      for (int i = 0; pool.size() < 400; i++) begin
        logic [HPN_BITS-1:0] hpn = HPN_BITS'(random32());
        if (slice_of(hpn) != idle_slice)
          pool.push_back(hpn);
      end
      push_pool(pool, 3000);
      wait_cycles(1500);

      // reset alone in mid-traffic, with a register read waiting through it
      consumer_on = 1'b0;
      while (consumer_busy)
        @(posedge vif.clk);
      write_queue.delete();
      fork
        core_reset(1'b0, 30);
        begin
          wait_cycles(10);
          held = reg_post(1'b0, REG_ID, 32'd0);
        end
        begin
          wait_cycles(6);
          vif.test_mode = 1'b1;
          wait_cycles(12);
          vif.test_mode = 1'b0;
        end
      join
      reg_wait(held);
      if (held.abandoned || held.rdata != ID_VALUE)
        fail($sformatf("read of ID held through the core reset returned 0x%08h", held.rdata));
      if (held.ack_cycle < reset_release_cycle + 64)
        fail("register read answered before the summary clear");
      wait_init();
      check_counters("after the core reset");
      reg_expect(REG_RING_WR_PTR, '1, 32'd0, "after the core reset");
      reg_expect(REG_CONTROL, '1, 32'd0, "after the core reset");

      // a write and a register access in the first cycle after the reset ends
      begin
        reg_op first;
        logic [HPN_BITS-1:0] hpn = hpn_in(idle_slice, 3, 77);
        fork
          core_reset(1'b0, 12);
        join_none
        @(negedge vif.rst_n);
        wait_cycles(4);
        write_in_first_cycle = 1'b1;
        first_cycle_write_seen = 1'b0;
        push_page(hpn, 9, tracked_func());
        reg_idle_gaps = 1'b0;
        @(posedge vif.rst_n);
        first = reg_post(1'b0, REG_CNT_WRITES, 32'd0);
        reg_wait(first);
        reg_idle_gaps = 1'b1;
        wait_init();
        wait_writes_taken(500);
        write_in_first_cycle = 1'b0;
        if (!first_cycle_write_seen)
          fail("write offered at the end of the reset was not accepted");
        if (first.rdata > 1)
          fail($sformatf("CNT_WRITES read 0x%08h right after the reset", first.rdata));
        check_counters("after the first write following a reset");
      end

      // full function again, the idle slice included, with every round-robin pointer back at way 0
      configure(10, 48'h0000_7700_0000, TRACKED_FUNCS);
      consumer_on = 1'b1;
      replacement_order(1'b1);
      victim_order(-1);
      push_mixed(2000, 70);
      wait_writes_taken(8000);
      harvest();
      push_mixed(500, 70);
      wait_writes_taken(3000);
      harvest();
      check_counters("after the core resets");
    endtask

    // One access on the register pins, raised at reg_clk edge 0, with reg_rst_n low for low_edges edges after edge
    // fall_edge. The requester drops reg_req when it sees reg_ack, or else at drop_edge, and from then on the idle
    // pins carry a write of idle_data to idle_addr, though not before idle_edge unless it saw reg_ack. reg_ack may
    // rise once, and only up to the first edge after the fall. answered gives the edge where it rose, or -1.
    task reg_pin_access(bit write, logic [15:0] addr, logic [31:0] data, int fall_edge, int low_edges, int drop_edge,
                        int idle_edge, logic [15:0] idle_addr, logic [31:0] idle_data, int quiet_edges, string what,
                        output int answered, output logic [31:0] rdata);
      int release_edge = fall_edge + low_edges;
      bit held = 1'b1;

      answered = -1;
      rdata = '0;
      while (reg_current != null || reg_queue.size() > 0)
        @(posedge vif.reg_clk);
      reg_pins_direct = 1'b1;

      // port idle again after the last access
      repeat (4) @(posedge vif.reg_clk);
      vif.reg_req <= 1'b1;
      vif.reg_we <= write;
      vif.reg_addr <= addr;
      vif.reg_wdata <= data;

      for (int n = 0; n < release_edge + quiet_edges; n++) begin
        if (n == fall_edge) begin
          #1.1;
          vif.reg_rst_n = 1'b0;
        end
        if (n == release_edge) begin
          #1.3;
          vif.reg_rst_n = 1'b1;
        end

        // reg_ack as it stands from edge n
        @(negedge vif.reg_clk);
        if (vif.reg_ack !== 1'b0) begin
          if (n > release_edge)
            fail($sformatf("%s: reg_ack %b from edge %0d, %0d edges after the release, with reg_rdata 0x%08h, expected none from edge %0d, the second after the fall",
                           what, vif.reg_ack, n, n - release_edge, vif.reg_rdata, fall_edge + 2));
          else if (n > fall_edge + 1)
            fail($sformatf("%s: reg_ack %b from edge %0d, %0d edges after the fall, with reg_rdata 0x%08h, expected none from edge %0d, the second after the fall",
                           what, vif.reg_ack, n, n - fall_edge, vif.reg_rdata, fall_edge + 2));
          if (answered >= 0)
            fail($sformatf("%s: reg_ack again from edge %0d after edge %0d, expected one pulse", what, n, answered));
          answered = n;
          rdata = vif.reg_rdata;
          reg_acks++;
        end

        @(posedge vif.reg_clk);
        if (held && (answered >= 0 || n + 1 == drop_edge)) begin
          held = 1'b0;
          vif.reg_req <= 1'b0;
        end
        if (!held && (answered >= 0 || n + 1 >= idle_edge)) begin
          vif.reg_we <= 1'b1;
          vif.reg_addr <= idle_addr;
          vif.reg_wdata <= idle_data;
        end
      end
      reg_pins_direct = 1'b0;
    endtask

    // reg_rst_n falls after each reg_clk edge of one access in turn, from edge 0, where reg_req rises, until the access
    // is answered before the fall, and is held low for 5 edges. The requester drops reg_req at the first edge after the
    // fall and keeps the fields until the release, where the idle pins take a write of FUNC_MASK6. A normal access
    // follows 12 quiet edges after each release.
    task reg_reset_sweep(bit write);
      logic [15:0] held_addr = write ? REG_FUNC_MASK0 + 16'h1C : REG_ID;
      logic [15:0] idle_addr = REG_FUNC_MASK0 + 16'h18;
      logic [31:0] held_kept = ID_VALUE;
      logic [31:0] idle_kept;
      logic [31:0] rdata;
      logic [31:0] data;
      string kind = write ? "write" : "read";
      int before_fall = 0;
      int after_fall = 0;
      int abandoned = 0;
      int answered;
      int fall_edge = 0;

      reg_read(idle_addr, idle_kept);
      if (write)
        reg_read(held_addr, held_kept);
      do begin
        string what = $sformatf("%s of %s, reg_rst_n falling after reg_clk edge %0d of the request", kind,
                                reg_name(held_addr), fall_edge);
        if (fall_edge > 20)
          fail($sformatf("%s: the access is still not answered before the fall", what));
        reg_pin_access(write, held_addr, write ? ~held_kept : 32'd0, fall_edge, 5, fall_edge + 1, fall_edge + 5,
                       idle_addr, ~idle_kept, 12, what, answered, rdata);
        if (answered < 0)
          abandoned++;
        else if (answered <= fall_edge)
          before_fall++;
        else
          after_fall++;

        if (!write) begin
          if (answered >= 0 && rdata != ID_VALUE)
            fail($sformatf("%s: reg_rdata 0x%08h with reg_ack from edge %0d, expected 0x%08h", what, rdata, answered,
                           ID_VALUE));
          reg_expect(REG_ID, '1, ID_VALUE, $sformatf("first access after the %s", what));
        end else begin
          reg_read(held_addr, data);
          if (answered >= 0 && data != ~held_kept)
            fail($sformatf("%s: %s reads 0x%08h after reg_ack from edge %0d, expected 0x%08h", what,
                           reg_name(held_addr), data, answered, ~held_kept));
          if (answered < 0 && data != ~held_kept && data != held_kept)
            fail($sformatf("%s: %s reads 0x%08h after the abandoned write, expected 0x%08h or 0x%08h", what,
                           reg_name(held_addr), data, held_kept, ~held_kept));
          if (data != held_kept)
            reg_write(held_addr, held_kept);
        end
        fall_edge++;
      end while (answered < 0 || answered >= fall_edge);

      reg_expect(idle_addr, '1, idle_kept, $sformatf("after reg_rst_n in each cycle of a %s", kind));
      reg_expect(held_addr, '1, held_kept, $sformatf("after reg_rst_n in each cycle of a %s", kind));
      note($sformatf("%s of %s, reg_rst_n after reg_clk edges 0 to %0d of the request: %0d abandoned, %0d answered at the first edge after the fall, %0d before it",
                     kind, reg_name(held_addr), fall_edge - 1, abandoned, after_fall, before_fall));
    endtask

    // A write that the requester holds through the second reg_clk edge after reg_rst_n falls, and drops at each later
    // edge before the release in turn. The idle pins then carry a write of FUNC_MASK6, which the port must not take
    // up when it leaves reset.
    task reg_reset_held();
      logic [15:0] held_addr = REG_FUNC_MASK0 + 16'h1C;
      logic [15:0] idle_addr = REG_FUNC_MASK0 + 16'h18;
      logic [31:0] held_kept;
      logic [31:0] idle_kept;
      logic [31:0] rdata;
      logic [31:0] data;
      int answered;

      reg_read(held_addr, held_kept);
      reg_read(idle_addr, idle_kept);
      for (int drop_edge = 3; drop_edge <= 9; drop_edge++) begin
        string what = $sformatf("write of %s held to reg_clk edge %0d of the request, reg_rst_n falling after edge 1",
                                reg_name(held_addr), drop_edge);
        reg_pin_access(1'b1, held_addr, ~held_kept, 1, 8, drop_edge, drop_edge, idle_addr, ~idle_kept, 20, what,
                       answered, rdata);
        reg_expect(idle_addr, '1, idle_kept, what);
      end

      // the abandoned writes may or may not have taken effect
      reg_read(held_addr, data);
      if (data != ~held_kept && data != held_kept)
        fail($sformatf("after the writes held into reg_rst_n: %s reads 0x%08h, expected 0x%08h or 0x%08h",
                       reg_name(held_addr), data, held_kept, ~held_kept));
      if (data != held_kept)
        reg_write(held_addr, held_kept);
      reg_expect(held_addr, '1, held_kept, "after the writes held into reg_rst_n");
    endtask

    task run_reset_reg();
      logic [31:0] data;
      reg_op pending;
      reg_op first;
      logic [HPN_BITS-1:0] pool[$];
      longint unsigned accepted_before;
      bring_up(10);
      for (int i = 0; i < 500; i++)
        pool.push_back(HPN_BITS'(random32()));
      push_pool(pool, 3000);
      wait_cycles(400);

      // reg_rst_n alone while a request is in flight, with a write that repeats the value in force
      consumer_on = 1'b0;
      while (consumer_busy)
        @(posedge vif.clk);
      accepted_before = accepted_total;
      pending = reg_post(1'b1, REG_FUNC_MASK0 + 16'h4, TRACKED_FUNCS[63:32]);
      @(posedge vif.reg_clk);
      @(posedge vif.reg_clk);
      @(posedge vif.reg_clk);
      #1.1;
      vif.reg_rst_n = 1'b0;
      repeat (5) @(posedge vif.reg_clk);
      reg_idle_gaps = 1'b0;
      #2.9;
      vif.reg_rst_n = 1'b1;
      if (!pending.abandoned && pending.done)
        note("request completed before reg_rst_n");
      first = reg_post(1'b0, REG_ID, 32'd0);
      reg_wait(first);
      reg_idle_gaps = 1'b1;
      if (first.abandoned || first.rdata != ID_VALUE)
        fail($sformatf("read of ID in the first reg_clk cycle after reg_rst_n returned 0x%08h", first.rdata));
      reg_expect(REG_FUNC_MASK0 + 16'h4, '1, TRACKED_FUNCS[63:32], "after reg_rst_n");
      reg_write(REG_FUNC_MASK0 + 16'h8, 32'd0);
      reg_expect(REG_FUNC_MASK0 + 16'h8, '1, 32'd0, "after reg_rst_n");
      consumer_on = 1'b1;

      // tracking went on through it
      if (accepted_total - accepted_before < 50)
        fail("writes stalled during reg_rst_n");
      wait_writes_taken(12000);
      harvest();

      // a second reset with the port idle
      #0.7;
      vif.reg_rst_n = 1'b0;
      repeat (4) @(posedge vif.reg_clk);
      reg_idle_gaps = 1'b0;
      #1.3;
      vif.reg_rst_n = 1'b1;
      first = reg_post(1'b1, REG_FUNC_MASK0 + 16'h8, 32'hFFFF_FFFF);
      reg_wait(first);
      reg_idle_gaps = 1'b1;
      reg_expect(REG_FUNC_MASK0 + 16'h8, '1, 32'hFFFF_FFFF, "write right after reg_rst_n");
      reg_write(REG_FUNC_MASK0 + 16'h8, 32'd0);
      push_pool(pool, 800);
      wait_writes_taken(4000);
      harvest();
      check_counters("after the register resets");

      // reg_rst_n in each cycle of an access, and into a request held through it
      consumer_on = 1'b0;
      while (consumer_busy)
        @(posedge vif.clk);
      reg_reset_sweep(1'b0);
      reg_reset_sweep(1'b1);
      reg_reset_held();
      consumer_on = 1'b1;
    endtask

    // The ring fills until the issue pointer leads RING_RD_PTR by the whole ring with the last bursts outstanding,
    // they all fail, and REARM follows while the log path discards. The restarted log finds the ring full, so no
    // burst may start until RING_RD_PTR moves.
    task rearm_full_ring();
      logic [31:0] data;
      logic [31:0] restart;
      longint unsigned expected_restart;
      longint unsigned rearm_cycle;
      int handshakes_before;
      int low = 0;
      int waited = 0;

      // eviction traffic, with the responses held for the last lines of the ring
      if (write_queue.size() < 1200)
        push_evictions(1200 - write_queue.size());
      while (low < 200) begin
        @(posedge vif.clk);
        if (((issue_ptr - rd_ptr_posted) & ptr_mask()) >= ring_lines() - 8)
          axi_b_stall = 1'b1;
        low = vif.wr_ready ? 0 : low + 1;
        waited++;
        if (waited > 20000)
          fail("wr_ready did not fall with the ring filling");
      end
      if (((issue_ptr - rd_ptr_posted) & ptr_mask()) != ring_lines() || b_queue.size() == 0 || aw_queue.size() != 0)
        fail($sformatf("ring not filled to %0d lines with bursts waiting for their responses: lines %0d to %0d issued, %0d bursts outstanding",
                       ring_lines(), rd_ptr_posted, issue_ptr, outstanding));
      reg_expect(REG_STATUS, 32'd1 << STATUS_RING_FULL, 32'd1 << STATUS_RING_FULL, "ring filled for the re-arm");

      // SLVERR on every outstanding burst
      foreach (b_queue[i])
        error_for[b_queue[i].index] = 2'b10;
      axi_b_stall = 1'b0;
      waited = 0;
      while (outstanding > 0) begin
        @(posedge vif.clk);
        waited++;
        if (waited > 20000)
          fail("responses released but bursts still outstanding");
      end
      lost_state = 1'b1;
      ref_model.log_lost(harvests);

      // REARM with the discarded traffic still flowing
      rearm_cycle = error_cycle + 100 + random_below(401);
      while (vif.cycle < rearm_cycle)
        @(posedge vif.clk);
      handshakes_before = aw_handshakes;
      expected_restart = issue_ptr;
      rearm_posted = 1'b1;
      reg_write(REG_REARM, 32'd1);
      waited = 0;
      do begin
        reg_read(REG_STATUS, data);
        waited++;
        if (waited > 200)
          fail("LOG_LOST still set after REARM");
      end while (data[STATUS_LOG_LOST]);
      ref_model.rearmed(harvests);
      error_seen = 1'b0;
      rearm_posted = 1'b0;
      lost_state = 1'b0;
      error_for.delete();
      reg_read(REG_RING_RESTART, restart);
      if (longint'(restart) != expected_restart)
        fail($sformatf("RING_RESTART %0d, expected the line after the last issued line, %0d", restart, expected_restart));
      reg_expect(REG_RING_WR_PTR, '1, restart, "after REARM with the ring full");

      // the restart line is a whole ring ahead of RING_RD_PTR
      wait_cycles(3000);
      if (aw_handshakes != handshakes_before)
        fail($sformatf("%0d bursts after REARM with the ring full and RING_RD_PTR at %0d", aw_handshakes - handshakes_before,
                       rd_ptr_posted));
      reg_expect(REG_STATUS, 32'd1 << STATUS_RING_FULL, 32'd1 << STATUS_RING_FULL, "after REARM with the ring full");

      // parsing resumes at the restart line
      read_ptr = restart;
      reg_write(REG_RING_RD_PTR, restart);
      parser_restart(harvests);
    endtask

    // Whether the packer has a word at the edge where the re-arm takes effect depends on the traffic, so the
    // episode runs six times.
    task run_rearm_full();
      bring_up(6);
      consumer_on = 1'b0;
      while (consumer_busy)
        @(posedge vif.clk);
      for (int i = 0; i < 6; i++)
        rearm_full_ring();
      consumer_on = 1'b1;
      wait_writes_taken(40000);
      harvest(40000);
      check_counters("after REARM with the ring full");
    endtask

    // A core reset that falls delay cycles after a held access was presented, just after the clk side performed it,
    // and stays low for 6 to 12 cycles. After the clear first_read is read, unless it is FUNC_MASK0, and then
    // FUNC_MASK0 is written and read back. With back_to_back the write of FUNC_MASK0 follows the held access in the
    // cycle after its reg_ack instead.
    task access_through_reset(bit held_write, logic [15:0] held_addr, int delay, bit back_to_back,
                              logic [15:0] first_read = REG_FUNC_MASK0);
      reg_op held;
      reg_op next;
      int low_cycles = 6 + random_below(7);
      logic [31:0] held_data = random32();
      logic [31:0] data;
      longint unsigned writes_before;
      string what = $sformatf("%s held through a core reset %0d cycles after its request, %0d cycles low",
                              reg_name(held_addr), delay, low_cycles);

      what = held_write ? {"write of ", what} : {"read of ", what};

      // a few writes for CNT_WRITES to count
      for (int i = 0; i < 3; i++)
        push_page(HPN_BITS'(random32()), random_below(512), tracked_func());
      wait_writes_taken(200);
      writes_before = ref_model.writes;

      held = reg_post(held_write, held_addr, held_data);
      if (back_to_back)
        next = reg_post(1'b1, REG_FUNC_MASK0, 32'hA5A5_A5A5);

      // rst_n falls delay cycles after the request
      while (!held.started)
        @(posedge vif.clk);
      while (vif.cycle + 1 < held.start_cycle + longint'(delay))
        @(posedge vif.clk);
      core_reset(1'b0, low_cycles - 2);
      wait_init();
      reg_wait(held);
      if (held.abandoned)
        fail($sformatf("%s: abandoned", what));
      if (!held_write && held_addr == REG_ID && held.rdata != ID_VALUE)
        fail($sformatf("%s: returned 0x%08h", what, held.rdata));
      if (!held_write && held_addr == REG_CNT_WRITES && held.rdata != 32'(writes_before) && held.rdata != 0)
        fail($sformatf("%s: returned 0x%08h, expected %0d from before the reset or 0 after it", what, held.rdata,
                       writes_before));

      // the accesses after the clear take their own fields
      if (back_to_back) begin
        reg_wait(next);
        if (next.ack_cycle < reset_release_cycle + 64)
          fail($sformatf("%s: the write of FUNC_MASK0 behind it answered before the clear", what));
      end else begin
        if (first_read != REG_FUNC_MASK0)
          reg_expect(first_read, '1, (first_read == REG_STATUS) ? STATUS_IDLE : reg_reset(first_read),
                     $sformatf("first access after the %s", what));
        reg_write(REG_FUNC_MASK0, 32'hA5A5_A5A5);
      end
      reg_expect(REG_FUNC_MASK0, '1, 32'hA5A5_A5A5, $sformatf("after the %s", what));
      if (held_write) begin
        reg_read(held_addr, data);
        if (data != 0 && data != held_data)
          fail($sformatf("%s: %s reads 0x%08h, neither 0 nor the value written", what, reg_name(held_addr), data));
      end

      // nobody addressed the registers on the idle pins
      for (int k = 4; k < 8; k++)
        reg_expect(REG_FUNC_MASK0 + 16'(4 * k), '1, 32'd0, $sformatf("after the %s", what));
    endtask

    // The core reset falls in each clk cycle of one held access in turn, from the first after reg_req rises until
    // the access is answered before the fall. The access must be answered within 4 reg_clk edges of the fall, having
    // taken effect before the reset, or else only after the clear, performed then.
    task reset_sweep(bit held_write);
      logic [15:0] held_addr = held_write ? REG_FUNC_MASK0 + 16'h4 : REG_ID;
      string kind = held_write ? "write" : "read";
      int before_reset = 0;
      int in_window = 0;
      int after_clear = 0;
      int edges = -1;
      int delay;

      for (delay = 1; edges != 0; delay++) begin
        reg_op held;
        logic [31:0] held_data;
        logic [31:0] expected;
        logic [31:0] data;
        realtime fall;
        bit fallen;
        bit acked;
        string what;

        held_data = random32() | 32'd1;
        fall = 0.0;
        fallen = 1'b0;
        acked = 1'b0;
        edges = 0;
        what = $sformatf("%s of %s held with rst_n falling %0d clk cycles after reg_req",
                         kind, reg_name(held_addr), delay);
        if (delay > 60)
          fail($sformatf("%s: the access is still not answered before the reset", what));

        held = reg_post(held_write, held_addr, held_data);
        fork
          // The request can be presented at this same reg_clk edge, before or after this branch starts, so its
          // start is polled on the falling clk edge, which leads to the same rising edge in both cases.
          begin
            while (!held.started)
              @(negedge vif.clk);
            repeat (delay - 1)
              @(posedge vif.clk);
            core_reset(1'b0, 4);
            wait_init();
            reg_wait(held);
          end
          begin
            @(negedge vif.rst_n);
            fall = $realtime;
            fallen = 1'b1;
          end
          // rst_n can fall at a reg_clk edge, so reg_ack is read between edges and an edge at the fall is not counted
          begin
            while (!acked) begin
              @(negedge vif.reg_clk);
              acked = vif.reg_ack;
              @(posedge vif.reg_clk);
              if (fallen && $realtime > fall)
                edges++;
            end
          end
        join

        // when it was answered
        if (edges == 0)
          before_reset++;
        else if (edges <= 4)
          in_window++;
        else if (held.ack_cycle > init_done_cycle)
          after_clear++;
        else
          fail($sformatf("%s: reg_ack %0d reg_clk edges after the fall and before wr_ready rose, expected within 4 edges or after the clear",
                         what, edges));

        // what it returned or left
        if (!held_write && held.rdata != ID_VALUE)
          fail($sformatf("%s: reg_rdata 0x%08h, expected 0x%08h", what, held.rdata, ID_VALUE));
        // a write answered by the fall or within the window took effect before the reset, which undid it
        if (held_write) begin
          expected = (edges > 4) ? held_data : 32'd0;
          reg_read(held_addr, data);
          if (data != expected)
            fail($sformatf("%s: %s reads 0x%08h after reg_ack %0d reg_clk edges after the fall, expected 0x%08h",
                           what, reg_name(held_addr), data, edges, expected));
        end
      end

      note($sformatf("held %s of %s, rst_n 1 to %0d clk cycles after reg_req: %0d answered after the clear, %0d within 4 reg_clk edges of the fall, %0d before it",
                     kind, reg_name(held_addr), delay - 1, after_clear, in_window, before_reset));
    endtask

    task run_reset_access();
      core_reset(1'b0, 8);
      vif.reg_rst_n = 1'b1;
      wait_init();
      idle_writes = 1'b1;
      for (int delay = 18; delay <= 22; delay++) begin
        access_through_reset(1'b0, (delay % 2 == 0) ? REG_ID : REG_CNT_WRITES, delay, 1'b0);
        access_through_reset(1'b0, (delay % 2 == 0) ? REG_CNT_WRITES : REG_ID, delay, 1'b0, REG_STATUS);
        access_through_reset(1'b1, REG_FUNC_MASK0 + 16'hC, delay, 1'b0, REG_ID);
        access_through_reset(1'b0, REG_ID, delay, 1'b1);
      end
      idle_writes = 1'b0;
      check_counters("after the core resets during register accesses");

      // every clk cycle of a held read and a held write
      idle_writes = 1'b1;
      reset_sweep(1'b0);
      reset_sweep(1'b1);
      idle_writes = 1'b0;
      for (int k = 4; k < 8; k++)
        reg_expect(REG_FUNC_MASK0 + 16'(4 * k), '1, 32'd0, "after the reset sweeps");
    endtask

    task run_registers();
      logic [31:0] data;
      logic [15:0] unmapped[$] = '{16'h001C, 16'h005C, 16'h0074, 16'h007C, 16'h008C, 16'h0100, 16'h4000, 16'hFFFC};
      logic [15:0] all[$];
      reg_op ops[$];
      core_reset(1'b0, 8);
      vif.reg_rst_n = 1'b1;
      wait_init();
      wait_cycles(20);

      // reset values
      for (int a = 0; a < 16'h90; a += 4)
        if (reg_access(16'(a)) != ACCESS_NONE)
          all.push_back(16'(a));
      foreach (all[i]) begin
        logic [31:0] expected = reg_reset(all[i]);
        if (all[i] == REG_STATUS)
          expected = STATUS_IDLE;
        reg_expect(all[i], '1, expected, "reset value");
      end
      foreach (unmapped[i])
        reg_expect(unmapped[i], '1, 32'd0, "unmapped read");
      reg_expect(16'h0003, '1, ID_VALUE, "read with address bits 1:0 set");

      // writes of all ones
      foreach (all[i]) begin
        access_t kind = reg_access(all[i]);
        if (kind == ACCESS_RW && all[i] != REG_BIST_CONTROL && all[i] != REG_CONTROL && all[i] != REG_RING_RD_PTR) begin
          reg_write(all[i], '1);
          reg_expect(all[i], '1, (all[i] == REG_RING_SIZE) ? 32'd20 : reg_writable(all[i]), "write of all ones");
          reg_write(all[i], 32'd0);
          reg_expect(all[i], '1, (all[i] == REG_RING_SIZE) ? 32'd6 : 32'd0, "write of zero");
        end else if (kind == ACCESS_RO) begin
          logic [31:0] previous;
          reg_read(all[i], previous);
          reg_write(all[i], '1);
          reg_expect(all[i], '1, previous, "write to a read-only register");
        end
      end
      reg_write(REG_CONTROL, '1);
      reg_expect(REG_CONTROL, '1, 32'd1, "write of all ones");
      reg_write(REG_CONTROL, 32'd0);
      reg_write(REG_RING_SIZE, 32'd3);
      reg_expect(REG_RING_SIZE, '1, 32'd6, "RING_SIZE below 6");
      reg_write(REG_RING_SIZE, 32'd9);
      reg_expect(REG_RING_SIZE, '1, 32'd9, "RING_SIZE");
      reg_write(REG_RING_RD_PTR, 32'd5);
      reg_expect(REG_RING_RD_PTR, '1, 32'd5, "RING_RD_PTR");
      reg_write(REG_RING_RD_PTR, 32'd0);
      foreach (unmapped[i])
        reg_write(unmapped[i], '1);
      reg_write(REG_HARVEST + 16'h0100, '1);
      foreach (all[i]) begin
        logic [31:0] expected = reg_reset(all[i]);
        if (all[i] == REG_STATUS)
          expected = STATUS_IDLE;
        if (all[i] == REG_RING_SIZE)
          expected = 32'd9;
        reg_expect(all[i], '1, expected, "after writes to unmapped and read-only addresses");
      end

      // BIST start outside mbist mode
      reg_write(REG_BIST_CONTROL, 32'd1);
      reg_expect(REG_BIST_CONTROL, '1, 32'd0, "BIST_CONTROL outside mbist mode");
      wait_cycles(100);
      reg_expect(REG_BIST_STATUS, '1, 32'h0000_1F00, "BIST_CONTROL.START outside mbist mode");

      // back-to-back requests with reg_req held high
      reg_idle_gaps = 1'b0;
      for (int k = 0; k < 8; k++) begin
        ops.push_back(reg_post(1'b1, REG_FUNC_MASK0 + 16'(4 * k), random32()));
        ops.push_back(reg_post(1'b0, REG_FUNC_MASK0 + 16'(4 * k), 32'd0));
        ops.push_back(reg_post(1'b0, REG_ID, 32'd0));
      end
      foreach (ops[i])
        reg_wait(ops[i]);
      reg_idle_gaps = 1'b1;
      for (int k = 0; k < 8; k++) begin
        if (ops[3 * k + 1].rdata != ops[3 * k].wdata)
          fail($sformatf("back-to-back read of FUNC_MASK%0d returned 0x%08h after a write of 0x%08h",
                         k, ops[3 * k + 1].rdata, ops[3 * k].wdata));
        if (ops[3 * k + 2].rdata != ID_VALUE)
          fail($sformatf("back-to-back read of ID returned 0x%08h", ops[3 * k + 2].rdata));
      end

      // ring registers refused while tracking
      configure(9, 48'h0000_0012_3000, TRACKED_FUNCS);
      consumer_on = 1'b1;
      reg_write(REG_RING_SIZE, 32'd12);
      reg_write(REG_RING_BASE_LO, 32'h7777_7000);
      reg_write(REG_RING_BASE_HI, 32'h0000_0077);
      reg_expect(REG_RING_SIZE, '1, 32'd9, "RING_SIZE written while tracking");
      reg_expect(REG_RING_BASE_LO, '1, 32'h0012_3000, "RING_BASE_LO written while tracking");
      reg_expect(REG_RING_BASE_HI, '1, 32'd0, "RING_BASE_HI written while tracking");
      reg_expect(REG_EVENTS, '1, 32'd1 << EVENT_CONFIG_REFUSED, "ring write while tracking");
      reg_write(REG_EVENTS, 32'd0);
      reg_expect(REG_EVENTS, '1, 32'd1 << EVENT_CONFIG_REFUSED, "W1C write of zero");

      // ring registers refused while the log path is busy
      push_mixed(300, 60);
      wait_writes_taken(3000);
      set_tracking(1'b0);
      axi_stall = 1'b1;
      consumer_on = 1'b0;
      start_harvest();
      wait_cycles(1500);
      reg_expect(REG_STATUS, 32'd1 << STATUS_LOG_IDLE, 32'd0, "AXI stalled with a harvest pending");
      reg_write(REG_RING_SIZE, 32'd11);
      reg_expect(REG_RING_SIZE, '1, 32'd9, "RING_SIZE written with the log path busy");
      axi_stall = 1'b0;
      wait_harvest_done(20000);
      check_harvest();
      consumer_on = 1'b1;

      // every event set, then cleared one by one
      start_harvest();
      reg_write(REG_HARVEST, 32'd1);
      wait_cycles(3000);
      reg_expect(REG_EVENTS, '1, 32'h7, "three events");
      reg_write(REG_EVENTS, 32'h2);
      reg_expect(REG_EVENTS, '1, 32'h5, "W1C of HARVEST_REFUSED");
      reg_write(REG_EVENTS, 32'h5);
      reg_expect(REG_EVENTS, '1, 32'h0, "W1C of the rest");
      check_harvest();

      // a taken ring write clears the pointers
      wait_cycles(500);
      consumer_on = 1'b0;
      while (consumer_busy)
        @(posedge vif.clk);
      reg_read(REG_RING_WR_PTR, data);
      if (data == 0)
        fail("RING_WR_PTR still 0 after two harvests");
      reg_write(REG_RING_SIZE, 32'd7);
      reg_expect(REG_RING_WR_PTR, '1, 32'd0, "after a ring write");
      reg_expect(REG_RING_RD_PTR, '1, 32'd0, "after a ring write");
      reg_expect(REG_RING_RESTART, '1, 32'd0, "after a ring write");
      ring_log2 = 7;
      issue_ptr = 0;
      read_ptr = 0;
      rd_ptr_posted = 0;
      memory.delete();
      acked_ptr.delete();
      parser_restart(harvests);
      consumer_on = 1'b1;

      // a harvest between mask writes, all on one back-to-back sequence
      reg_idle_gaps = 1'b0;
      ops.delete();
      ref_model.harvest_requested(harvests);
      ops.push_back(reg_post(1'b1, REG_FUNC_MASK0, 32'h0000_FFFF));
      ops.push_back(reg_post(1'b1, REG_CONTROL, 32'd1));
      ops.push_back(reg_post(1'b1, REG_HARVEST, 32'd1));
      ops.push_back(reg_post(1'b1, REG_FUNC_MASK0, 32'hFFFF_0000));
      foreach (ops[i])
        reg_wait(ops[i]);
      reg_idle_gaps = 1'b1;
      ref_model.harvest_acknowledged(harvests);
      ref_model.track_en = 1'b1;
      ref_model.func_mask[31:0] = 32'hFFFF_0000;
      wait_harvest_done(20000);
      check_harvest();
      for (int i = 0; i < 200; i++)
        push_page(HPN_BITS'(random32()), random_below(512), FUNC_BITS'(random_below(32)));
      wait_writes_taken(2000);
      harvest();
      check_counters("after the register cases");
    endtask

    task wait_bist_done(output logic [31:0] status, output longint unsigned done_cycle);
      int polls = 0;
      reg_idle_gaps = 1'b0;
      do begin
        reg_read(REG_BIST_STATUS, status);
        polls++;
        if (!status[0] && !status[2] && polls > 3)
          fail($sformatf("BIST_STATUS 0x%08h neither busy nor done", status));
        if (polls > 400)
          fail("BIST not done after 400 reads of BIST_STATUS");
      end while (!status[0]);
      done_cycle = vif.cycle;
      reg_idle_gaps = 1'b1;
    endtask

    function void inject_fault(int fault_slice, int fault_kind);
      string macro;
      case (fault_kind)
        0: macro = "u_summary";
        1: macro = "u_bitmap_lo";
        default: macro = "u_bitmap_hi";
      endcase
      dtu_sram_fault_pkg::fault_path = $sformatf("dtu_tb.dut.u_slice%0d.%s.u_macro", fault_slice, macro);
      dtu_sram_fault_pkg::fault_row = random_below(64);
      dtu_sram_fault_pkg::fault_bit = random_below(256);
      dtu_sram_fault_pkg::fault_value = random_below(2);
      dtu_sram_fault_pkg::fault_enable = 1'b1;
      note($sformatf("stuck-at-%0d at row %0d bit %0d of %s", dtu_sram_fault_pkg::fault_value,
                     dtu_sram_fault_pkg::fault_row, dtu_sram_fault_pkg::fault_bit, dtu_sram_fault_pkg::fault_path));
    endfunction

    task run_mbist(bit inject);
      logic [31:0] status;
      longint unsigned done_cycle;
      int fault_slice;
      int fault_kind;
      int index;
      fault_slice = random_below(8);
      fault_kind = random_below(3);
      index = 3 * fault_slice + fault_kind;
      if (inject)
        inject_fault(fault_slice, fault_kind);

      core_reset(1'b1, 8);
      vif.reg_rst_n = 1'b1;
      push_page(HPN_BITS'(random32()), 1, tracked_func());
      wait_bist_done(status, done_cycle);
      if (!inject)
        $display("FIGURE bist_cycles %0d", done_cycle - reset_release_cycle);
      note($sformatf("BIST done within %0d cycles of the reset release", done_cycle - reset_release_cycle));
      if (!inject) begin
        reg_expect(REG_BIST_STATUS, '1, BIST_STATUS_PASS, "March test on fault-free macros");
        reg_expect(REG_BIST_FAIL_MAP, '1, 32'd0, "March test on fault-free macros");
      end else begin
        reg_expect(REG_BIST_STATUS, '1, 32'h0000_0003 | (32'(index) << 8), "March test with an injected fault");
        reg_expect(REG_BIST_FAIL_MAP, '1, 32'd1 << index, "March test with an injected fault");
      end
      reg_expect(REG_STATUS, 32'd1 << STATUS_BIST_BUSY, 32'd0, "BIST done");

      // a second run on request
      reg_write(REG_BIST_CONTROL, 32'd1);
      wait_bist_done(status, done_cycle);
      if (status[1] != inject)
        fail($sformatf("second March test gives BIST_STATUS 0x%08h", status));
      if (write_queue.size() != 1)
        fail("write accepted in mbist mode");
      write_queue.delete();
      dtu_sram_fault_pkg::fault_enable = 1'b0;

      // functional again after a core reset
      core_reset(1'b0, 8);
      wait_init();
      reg_expect(REG_BIST_STATUS, '1, 32'h0000_1F00, "after the reset that ends BIST");
      configure(9, 48'h0000_0003_0000, TRACKED_FUNCS);
      consumer_on = 1'b1;
      push_mixed(600, 70);
      wait_writes_taken(3000);
      harvest();
      check_counters("after BIST");
    endtask

    // single-page writes to new huge pages in 32 sets; once the sets are full every write evicts one range word
    int eviction_writes = 0;

    function void push_evictions(int count);
      for (int i = 0; i < count; i++) begin
        push_page(fresh_hpn(eviction_writes % NUM_SLICES, 40 + (eviction_writes / NUM_SLICES) % 4),
                  random_below(512), tracked_func());
        eviction_writes++;
      end
    endfunction

    task wait_log_idle(int limit);
      logic [31:0] data;
      longint unsigned start = vif.cycle;
      do begin
        reg_read(REG_STATUS, data);
        if (vif.cycle - start > longint'(limit))
          fail("LOG_IDLE did not rise");
      end while (!data[STATUS_LOG_IDLE]);
    endtask

    // fill as the bench knows it: RING_WR_PTR from the responses, RING_RD_PTR as last written
    function int unsigned known_fill();
      return ring_fill(watermark[0].write_line, int'(rd_ptr_posted), ring_log2);
    endfunction

    task write_level(int unsigned level);
      reg_write(REG_RING_WATERMARK, level);
    endtask

    task expect_watermark(bit above, bit event_set, string what);
      reg_expect(REG_STATUS, 32'd1 << STATUS_RING_ABOVE_WATERMARK, 32'(above) << STATUS_RING_ABOVE_WATERMARK, what);
      reg_expect(REG_EVENTS, 32'd1 << EVENT_RING_WATERMARK, 32'(event_set) << EVENT_RING_WATERMARK, what);
    endtask

    task clear_watermark_event();
      reg_write(REG_EVENTS, 32'd1 << EVENT_RING_WATERMARK);
    endtask

    // the bench's view of the ring restarts with a configuration write that is taken
    task ring_config(int size_log2);
      ring_config_taken = 1'b1;
      configure(size_log2, 48'h0000_5800_0000, TRACKED_FUNCS);
      ring_config_taken = 1'b0;
      parser_restart(harvests);
    endtask

    // One timed trial. A burst with all its data waits for its response, which completes offset edges after the
    // edge that follows the request of op.
    task timed_response(reg_op op, int offset);
      int waited = 0;
      while (b_queue.size() == 0 || b_queue[0].due >= vif.cycle) begin
        @(posedge vif.clk);
        waited++;
        if (waited > 5000)
          fail("no burst waits for its response for a timed trial");
      end
      reg_queue.push_back(op);
      while (!op.started)
        @(posedge vif.clk);
      b_grant_edge = op.start_cycle + longint'(offset);
      b_grant = 1;
      reg_wait(op);
      waited = 0;
      while (b_grant != 0) begin
        @(posedge vif.clk);
        waited++;
        if (waited > 200)
          fail("timed response not taken");
      end
    endtask

    function reg_op new_op(bit write, logic [15:0] addr, logic [31:0] data);
      reg_op op = new();
      op.write = write;
      op.addr = addr;
      op.wdata = data;
      if (write && addr == REG_RING_RD_PTR)
        rd_ptr_posted = data;
      return op;
    endfunction

    // outcome of each probe at each offset, so that a sweep is seen to cross its boundary
    string probes[$] = '{"pointer", "status", "level", "read_pointer", "clear", "pulse"};
    bit probe_low[string];
    bit probe_high[string];

    function void probe_outcome(string probe, bit outcome);
      if (outcome)
        probe_high[probe] = 1'b1;
      else
        probe_low[probe] = 1'b1;
    endfunction

    // the timed trial under way, named in a failure
    string trial = "";

    task probe_sweep(string probe, int offset);
      reg_op op;
      logic [31:0] data;
      int unsigned lines = 0;
      int unsigned fill;
      while (b_queue.size() == 0)
        @(posedge vif.clk);
      lines = b_queue[0].beats;
      fill = known_fill();
      trial = $sformatf(" (%s trial, response %0d edges after the request)", probe, offset);
      case (probe)

        // the pointer read and the status read see one response 2 edges apart
        "pointer": begin
          op = new_op(1'b0, REG_RING_WR_PTR, 0);
          timed_response(op, offset);
          probe_outcome(probe, op.rdata != 32'(watermark[0].write_line) - lines);
        end
        "status": begin
          write_level(fill + lines);
          op = new_op(1'b0, REG_STATUS, 0);
          timed_response(op, offset);
          probe_outcome(probe, op.rdata[STATUS_RING_ABOVE_WATERMARK]);
        end

        // a LEVEL or RING_RD_PTR write lowers the condition 2 edges after the bus writes it, and the response
        // raises it again 2 edges after its own; the event shows whether the condition fell between
        "level": begin
          write_level(fill);
          clear_watermark_event();
          op = new_op(1'b1, REG_RING_WATERMARK, fill + lines);
          timed_response(op, offset);
          reg_read(REG_EVENTS, data);
          probe_outcome(probe, data[EVENT_RING_WATERMARK]);
        end
        "read_pointer": begin
          write_level(fill);
          clear_watermark_event();
          op = new_op(1'b1, REG_RING_RD_PTR, 32'(rd_ptr_posted) + lines);
          timed_response(op, offset);
          reg_read(REG_EVENTS, data);
          probe_outcome(probe, data[EVENT_RING_WATERMARK]);
        end

        // the response raises the condition and a W1C write clears the event; at the same edge the rise wins
        "clear": begin
          write_level(fill);
          write_level(fill + lines);
          op = new_op(1'b1, REG_EVENTS, 32'd1 << EVENT_RING_WATERMARK);
          timed_response(op, offset);
          reg_read(REG_EVENTS, data);
          probe_outcome(probe, data[EVENT_RING_WATERMARK]);
          clear_watermark_event();
        end

        // the response raises the condition and a RING_RD_PTR write drops it again, down to a pulse of one
        // cycle between two register accesses
        "pulse": begin
          write_level(fill + lines);
          clear_watermark_event();
          op = new_op(1'b1, REG_RING_RD_PTR, 32'(rd_ptr_posted) + lines);
          timed_response(op, offset);
          reg_read(REG_STATUS, data);
          if (data[STATUS_RING_ABOVE_WATERMARK])
            fail("RING_ABOVE_WATERMARK still set after the fill fell below LEVEL");
          reg_read(REG_EVENTS, data);
          probe_outcome(probe, data[EVENT_RING_WATERMARK]);
        end
        default: fail($sformatf("unknown probe %s", probe));
      endcase
    endtask

    task run_ring_watermark();
      logic [31:0] data;
      logic [31:0] restart;
      int unsigned fill;
      int unsigned lines;
      int unsigned level;
      int unsigned wraps;
      int timings;
      string timing;
      watermark_start();
      ring_config_taken = 1'b1;
      bring_up(6);
      ring_config_taken = 1'b0;
      consumer_on = 1'b0;
      expect_watermark(1'b0, 1'b0, "after reset");
      reg_expect(REG_RING_WATERMARK, '1, 32'd0, "after reset");

      // LEVEL 0 is off whatever the fill
      push_evictions(128 + 80);
      wait_writes_taken(4000);
      wait_log_idle(4000);
      reg_expect(REG_RING_WR_PTR, '1, 32'd20, "twenty lines in the ring");
      expect_watermark(1'b0, 1'b0, "LEVEL 0 with a fill of 20");

      // LEVEL equal to the fill, written while the fill stands
      write_level(20);
      reg_expect(REG_RING_WATERMARK, '1, 32'd20, "LEVEL read back");
      expect_watermark(1'b1, 1'b1, "LEVEL written equal to the fill");
      clear_watermark_event();
      expect_watermark(1'b1, 1'b0, "event cleared while the condition holds");
      write_level(21);
      expect_watermark(1'b0, 1'b0, "LEVEL one above the fill");
      write_level(20);
      expect_watermark(1'b1, 1'b1, "condition fell and rose again");
      clear_watermark_event();

      // LEVEL equal to the ring size, reached as the ring fills
      write_level(64);
      expect_watermark(1'b0, 1'b0, "LEVEL equal to the ring size, ring not full");
      push_evictions(176);
      wait_writes_taken(8000);
      wait_log_idle(4000);
      reg_expect(REG_RING_WR_PTR, '1, 32'd64, "ring full");
      reg_expect(REG_STATUS, 32'd1 << STATUS_RING_FULL, 32'd1 << STATUS_RING_FULL, "ring full");
      expect_watermark(1'b1, 1'b1, "LEVEL equal to the ring size with the ring full");
      clear_watermark_event();

      // above the ring size, and 0, neither is ever reached
      write_level(65);
      expect_watermark(1'b0, 1'b0, "LEVEL above the ring size with the ring full");
      wait_cycles(300);
      write_level(32'h001F_FFFF);
      expect_watermark(1'b0, 1'b0, "largest LEVEL with the ring full");
      write_level(0);
      expect_watermark(1'b0, 1'b0, "LEVEL 0 with the ring full");

      // RING_RD_PTR ahead of RING_WR_PTR, with nothing waiting to be issued, and written back
      write_level(10);
      expect_watermark(1'b1, 1'b1, "fill 64 at LEVEL 10");
      clear_watermark_event();
      reg_write(REG_RING_RD_PTR, 64 + 5);
      expect_watermark(1'b0, 1'b0, "RING_RD_PTR ahead of RING_WR_PTR");
      reg_write(REG_RING_RD_PTR, 128 - 1);
      expect_watermark(1'b0, 1'b0, "RING_RD_PTR far ahead of RING_WR_PTR");
      reg_write(REG_RING_RD_PTR, 64 + 64);
      expect_watermark(1'b1, 1'b1, "RING_RD_PTR exactly the ring size ahead, a full ring");
      clear_watermark_event();
      reg_write(REG_RING_RD_PTR, 64 + 3);
      expect_watermark(1'b0, 1'b0, "RING_RD_PTR ahead of RING_WR_PTR");
      reg_write(REG_RING_RD_PTR, 64 - 30);
      expect_watermark(1'b1, 1'b1, "RING_RD_PTR written back to a fill of 30");
      clear_watermark_event();
      write_level(30);
      write_level(1);
      expect_watermark(1'b1, 1'b0, "LEVEL moved while the fill stays above it");

      // RING_RD_PTR between RING_WR_PTR and the lines issued but not acknowledged
      reg_write(REG_RING_RD_PTR, 64);
      expect_watermark(1'b0, 1'b0, "empty ring");
      axi_b_stall = 1'b1;
      push_evictions(64);
      wait_writes_taken(4000);
      wait_cycles(200);
      lines = int'((issue_ptr - longint'(watermark[0].write_line)) & ptr_mask());
      if (lines < 8)
        fail($sformatf("only %0d lines issued with the responses held", lines));
      reg_write(REG_RING_RD_PTR, watermark[0].write_line + lines / 2);
      write_level(lines - lines / 2);
      expect_watermark(1'b0, 1'b0, "RING_RD_PTR among the lines not acknowledged");
      axi_b_stall = 1'b0;
      wait_log_idle(4000);
      reg_expect(REG_RING_WR_PTR, '1, 32'(issue_ptr), "all responses in");
      expect_watermark(1'b1, 1'b1, "acknowledged lines passed RING_RD_PTR");
      clear_watermark_event();

      // a ring configuration write that is taken keeps LEVEL, and one that is refused changes nothing
      write_level(4);
      ring_config(7);
      reg_expect(REG_RING_WR_PTR, '1, 32'd0, "after a ring write");
      reg_expect(REG_RING_WATERMARK, '1, 32'd4, "LEVEL after a ring write");
      expect_watermark(1'b0, 1'b0, "ring write taken");
      push_evictions(32);
      wait_writes_taken(4000);
      wait_log_idle(4000);
      expect_watermark(1'b1, 1'b1, "fill of 8 at LEVEL 4 in the new ring");
      clear_watermark_event();
      reg_write(REG_RING_SIZE, 32'd9);
      reg_expect(REG_EVENTS, 32'd1 << EVENT_CONFIG_REFUSED, 32'd1 << EVENT_CONFIG_REFUSED, "ring write while tracking");
      reg_write(REG_EVENTS, 32'd1 << EVENT_CONFIG_REFUSED);
      reg_expect(REG_RING_WR_PTR, '1, 32'd8, "after a refused ring write");
      expect_watermark(1'b1, 1'b0, "refused ring write");

      // timed trials on a large ring with every response held until its trial
      ring_config(12);
      push_evictions(3600);
      axi_b_stall = 1'b1;
      wait_cycles(500);
      note($sformatf("register accesses take at least %0d cycles", port_span));
      for (int p = 0; p < probes.size(); p++)
        for (int offset = 2; offset <= port_span + 2; offset++)
          probe_sweep(probes[p], offset);
      for (int p = 0; p < probes.size(); p++)
        if (!probe_low.exists(probes[p]) || !probe_high.exists(probes[p]))
          fail($sformatf("the %s trials never crossed their boundary", probes[p]));
      trial = "";
      timing = port_timing_text(timings);
      note($sformatf("register port timing in edges after the request (LEVEL write, RING_RD_PTR write, read): %s", timing));
      if (timings != 1)
        fail($sformatf("the timed trials leave %0d register port timings in play", timings));
      axi_b_stall = 1'b0;
      consumer_on = 1'b1;
      wait_writes_taken(40000);
      wait_log_idle(8000);
      consumer_on = 1'b0;
      while (consumer_busy)
        @(posedge vif.clk);
      write_level(0);

      // pointers wrapping past twice the ring size, with the consumer moving RING_RD_PTR
      ring_config(6);
      write_level(16);
      consumer_on = 1'b1;
      consumer_period = 30;
      wraps = watermark[0].rises;
      lines = okay_lines_total;
      for (int burst = 0; burst < 32; burst++) begin
        consumer_period = 10 + random_below(120);
        push_evictions(64);
        wait_cycles(50 + random_below(200));
        reg_read(REG_STATUS, data);
        reg_read(REG_EVENTS, data);
        if (chance(60))
          clear_watermark_event();
        if (chance(25))
          write_level(chance(10) ? 0 : chance(10) ? 65 : 1 + random_below(24));
      end
      wait_writes_taken(20000);
      wait_log_idle(20000);
      consume();
      lines = okay_lines_total - lines;
      note($sformatf("%0d rises in %0d lines through a ring of 64", watermark[0].rises - wraps, lines));
      if (watermark[0].rises - wraps < 10 || lines < 4 * 64)
        fail("fewer than 10 rises, or RING_WR_PTR did not wrap twice");
      consumer_on = 1'b0;
      while (consumer_busy)
        @(posedge vif.clk);

      // an error response stops RING_WR_PTR; a harvest in the log-lost state, then REARM moves it to the
      // restart line, a jump over LEVEL
      ring_config(6);
      write_level(0);
      error_for[bursts_issued + 2] = 2'b10;
      push_evictions(160);
      wait_writes_taken(8000);
      wait_cycles(300);
      if (!error_seen)
        fail("no burst reached the scripted error response");
      reg_expect(REG_STATUS, 32'd1 << STATUS_LOG_LOST, 32'd1 << STATUS_LOG_LOST, "after an error response");
      reg_expect(REG_RING_WR_PTR, '1, 32'(first_error_ptr), "after the first error response");
      fill = known_fill();
      write_level(fill);
      expect_watermark(fill != 0, fill != 0, "in the log-lost state");
      clear_watermark_event();
      push_evictions(40);
      wait_writes_taken(4000);
      start_harvest();
      wait_harvest_done(20000);
      harvests++;
      reg_expect(REG_RING_WR_PTR, '1, 32'(first_error_ptr), "after a harvest in the log-lost state");
      level = int'((issue_ptr - longint'(first_error_ptr)) & ptr_mask()) + fill;
      write_level(level);
      expect_watermark(1'b0, 1'b0, "LEVEL at the restart line");
      watermark_unsure('1);
      rearm_posted = 1'b1;
      reg_write(REG_REARM, 32'd1);
      do
        reg_read(REG_STATUS, data);
      while (data[STATUS_LOG_LOST]);
      reg_read(REG_RING_RESTART, restart);
      if (longint'(restart) != issue_ptr)
        fail($sformatf("RING_RESTART %0d, expected %0d", restart, issue_ptr));
      for (int i = 0; i < port_delays * port_offsets; i++)
        watermark[i].post(vif.cycle, WM_RESTART, restart);
      wait_cycles(1);
      watermark_unsure(vif.cycle + 3);
      error_seen = 1'b0;
      rearm_posted = 1'b0;
      error_for.delete();
      reg_expect(REG_RING_WR_PTR, '1, restart, "after REARM");
      expect_watermark(1'b1, 1'b1, "RING_WR_PTR jumped to the restart line at LEVEL");

      // reg_rst_n alone leaves the watermark, the core reset clears it
      #0.7;
      vif.reg_rst_n = 1'b0;
      repeat (4) @(posedge vif.reg_clk);
      #1.3;
      vif.reg_rst_n = 1'b1;
      reg_expect(REG_RING_WATERMARK, '1, level, "after reg_rst_n");
      expect_watermark(1'b1, 1'b1, "after reg_rst_n");
      core_reset(1'b0, 8);
      wait_init();
      reg_expect(REG_RING_WATERMARK, '1, 32'd0, "after the core reset");
      expect_watermark(1'b0, 1'b0, "after the core reset");
      ring_full_event();
      note($sformatf("%0d reads judged against the watermark model", watermark_reads));
    endtask

    task expect_full(bit full, bit event_set, string what);
      reg_expect(REG_STATUS, 32'd1 << STATUS_RING_FULL, 32'(full) << STATUS_RING_FULL, what);
      reg_expect(REG_EVENTS, 32'd1 << EVENT_RING_FULL, 32'(event_set) << EVENT_RING_FULL, what);
    endtask

    task clear_full_event();
      reg_write(REG_EVENTS, 32'd1 << EVENT_RING_FULL);
    endtask

    // Single-page writes to new huge pages in sets 48 to 51 of every slice. The first 128 after a reset or a
    // harvest take the ways, and every later one evicts one range word.
    int word_writes = 0;

    function void push_words(int words);
      int writes = words + ((word_writes < 128) ? 128 - word_writes : 0);
      for (int i = 0; i < writes; i++) begin
        push_page(fresh_hpn(word_writes % NUM_SLICES, 48 + (word_writes / NUM_SLICES) % 4), random_below(512),
                  tracked_func());
        word_writes++;
      end
    endfunction

    // the trigger of a timed trial evicts one range word from set 52 of slice 0, once four writes fill it
    function void push_trigger();
      push_page(fresh_hpn(0, 52), random_below(512), tracked_func());
    endfunction

    // one free line and three words waiting in the packer, so that the next word fills the ring
    task full_trial_ready(bit ring_full);
      if (ring_full)
        reg_write(REG_RING_RD_PTR, 32'((rd_ptr_posted + 1) & ptr_mask()));
      clear_full_event();
      push_words(3);
      wait_writes_taken(1000);
      wait_cycles(300);
    endtask

    // Timed trials of the ring-full event. The trigger write is offered trigger_wait clk edges after a reg_clk edge,
    // and op is presented request_wait + 1 reg_clk edges after it. The offset is the edge that takes the trigger
    // write less the edge of the request; reg_clk is 5 clk periods, so every offset can be reached.
    int full_base = 0;
    bit full_outcome[string][int];

    task full_probe(string probe, int offset, output int taken);
      reg_op op;
      logic [31:0] data;
      int delta = offset - full_base;
      int request_wait = (delta < 1) ? (5 - delta) / 5 : 0;
      int trigger_wait = delta + 5 * request_wait;
      bit outcome;
      case (probe)
        "status": op = new_op(1'b0, REG_STATUS, 0);
        "clear": op = new_op(1'b1, REG_EVENTS, 32'd1 << EVENT_RING_FULL);
        "others": op = new_op(1'b1, REG_EVENTS, 32'h0000_000F);
        default: op = new_op(1'b1, REG_RING_RD_PTR, 32'((rd_ptr_posted + 1) & ptr_mask()));
      endcase
      @(posedge vif.reg_clk);
      fork
        begin
          wait_cycles(trigger_wait);
          push_trigger();
        end
        begin
          repeat (request_wait + 1)
            @(posedge vif.reg_clk);
          #0.5;
          reg_queue.push_back(op);
        end
      join
      reg_wait(op);
      wait_writes_taken(1000);
      taken = int'(longint'(ref_model.log[$].cycle) - longint'(op.start_cycle));
      if (probe == "status")
        outcome = op.rdata[STATUS_RING_FULL];
      else begin
        reg_read(REG_EVENTS, data);
        outcome = data[EVENT_RING_FULL];
      end
      if (full_outcome.exists(probe) && full_outcome[probe].exists(taken) && full_outcome[probe][taken] != outcome)
        fail($sformatf("ring-full %s trial at offset %0d gave %0d, and %0d before", probe, taken, outcome,
                       full_outcome[probe][taken]));
      full_outcome[probe][taken] = outcome;
      full_trial_ready(probe != "pulse");
    endtask

    // The first offset at which a probe gives the other outcome. The offsets tried before it give first_outcome,
    // those from it on the other one, and the offset just before it was tried.
    function int full_boundary(string probe, bit first_outcome);
      int boundary = 0;
      int changes = 0;
      bit last = first_outcome;
      string outcomes = "";
      int offsets[$];
      foreach (full_outcome[probe][offset]) begin
        int place = 0;
        while (place < offsets.size() && offsets[place] < offset)
          place++;
        offsets.insert(place, offset);
      end
      foreach (offsets[i]) begin
        outcomes = {outcomes, $sformatf(" %0d:%0d", offsets[i], full_outcome[probe][offsets[i]])};
        if (full_outcome[probe][offsets[i]] != last) begin
          changes++;
          boundary = offsets[i];
          last = full_outcome[probe][offsets[i]];
        end
      end
      note($sformatf("ring-full %s trials (offset:outcome):%s", probe, outcomes));
      if (changes != 1 || !full_outcome[probe].exists(boundary - 1))
        fail($sformatf("the ring-full %s trials do not change once from %0d between two neighbouring offsets",
                       probe, first_outcome));
      return boundary;
    endfunction

    // every offset from centre - span to centre + span
    task full_sweep(string probe, int centre, int span);
      int taken;
      for (int offset = centre - span; offset <= centre + span; offset++)
        full_probe(probe, offset, taken);
    endtask

    task ring_full_event();
      logic [31:0] data;
      logic [31:0] status;
      int bursts;
      int write_edge;
      int master_edge;
      int read_edge;
      int low;
      int high;
      int rise_edge;
      int event_edge;
      int fill_edge;
      int boundary;
      consumer_on = 1'b0;
      ring_config(6);
      write_level(0);
      reg_write(REG_EVENTS, 32'h0000_001F);
      word_writes = 0;
      push_words(0);
      for (int i = 0; i < 4; i++)
        push_trigger();
      wait_writes_taken(4000);
      wait_log_idle(4000);
      reg_expect(REG_RING_WR_PTR, '1, 32'd0, "ways taken, no word logged");
      expect_full(1'b0, 1'b0, "empty ring");

      // filled by the log path with eight words waiting; writes of 0 and of the other bits leave the event
      push_words(4 * 64 + 8);
      wait_writes_taken(8000);
      wait_cycles(500);
      reg_expect(REG_RING_WR_PTR, '1, 32'd64, "ring filled");
      expect_full(1'b1, 1'b1, "ring filled by the log path");
      reg_write(REG_EVENTS, 32'd0);
      expect_full(1'b1, 1'b1, "write of 0 to EVENTS bit 4");
      reg_write(REG_EVENTS, 32'h0000_000F);
      expect_full(1'b1, 1'b1, "write of 1 to EVENTS bits 0 to 3");
      clear_full_event();
      expect_full(1'b1, 1'b0, "event cleared while RING_FULL holds");
      wait_cycles(300);
      expect_full(1'b1, 1'b0, "RING_FULL held");

      // a freed line that waiting words fill again at once: RING_FULL falls and rises again
      reg_write(REG_RING_RD_PTR, 32'd1);
      wait_cycles(100);
      expect_full(1'b1, 1'b1, "RING_FULL fell and rose again after the event was cleared");
      reg_write(REG_RING_RD_PTR, 32'd2);
      wait_cycles(100);
      expect_full(1'b1, 1'b1, "RING_FULL fell and rose again with the event set");
      clear_full_event();

      // Timed trials. The RING_FULL rise is found against the STATUS read, and from it the edge at which a clear
      // must meet the rise and the edge at which a RING_RD_PTR write must meet the fill.
      port_timing_of(write_edge, master_edge, read_edge);
      full_trial_ready(1'b1);
      reg_idle_gaps = 1'b0;
      full_base = 0;
      full_probe("status", 1, full_base);
      full_base--;
      full_probe("status", -200, low);
      full_probe("status", 20, high);
      if (!full_outcome["status"][low] || full_outcome["status"][high])
        fail("the ring-full status trials do not bracket the rise of RING_FULL");
      while (high - low > 1) begin
        int middle;
        full_probe("status", (low + high) / 2, middle);
        if (middle <= low || middle >= high)
          fail($sformatf("ring-full status trial aimed between offsets %0d and %0d taken at %0d", low, high, middle));
        if (full_outcome["status"][middle])
          low = middle;
        else
          high = middle;
      end
      full_probe("status", low - 1, boundary);
      full_probe("status", high + 1, boundary);
      boundary = full_boundary("status", 1'b1);
      rise_edge = read_edge - (boundary - 1);
      full_sweep("clear", write_edge - rise_edge, 3);
      event_edge = write_edge - full_boundary("clear", 1'b0);
      full_sweep("others", write_edge - rise_edge, 3);
      foreach (full_outcome["others"][offset])
        if (!full_outcome["others"][offset])
          fail($sformatf("a write of 1 to EVENTS bits 0 to 3 cleared the ring-full event (offset %0d)", offset));
      full_sweep("pulse", master_edge - rise_edge + 3, 3);
      fill_edge = master_edge - full_boundary("pulse", 1'b1);
      reg_idle_gaps = 1'b1;
      note($sformatf("after the trigger write: fill pointer at edge %0d, RING_FULL rises at %0d, event set at %0d",
                     fill_edge, rise_edge, event_edge));
      if (rise_edge - fill_edge != 3)
        fail($sformatf("RING_FULL rises %0d edges after the fill pointer leaves no free line, expected 3",
                       rise_edge - fill_edge));
      if (event_edge != rise_edge)
        fail($sformatf("the ring-full event is set %0d edges after the rise of RING_FULL, expected at the rise with the rise winning over a clear",
                       event_edge - rise_edge));

      // filled and drained between two reads of STATUS
      push_words(1);
      wait_writes_taken(1000);
      wait_log_idle(4000);
      reg_write(REG_RING_RD_PTR, 32'((issue_ptr - 64 + 3) & ptr_mask()));
      clear_full_event();
      expect_full(1'b0, 1'b0, "three free lines");
      push_words(12);
      wait_writes_taken(2000);
      wait_cycles(400);
      reg_write(REG_RING_RD_PTR, 32'((rd_ptr_posted + 3) & ptr_mask()));
      expect_full(1'b0, 1'b1, "ring filled and drained between two reads of STATUS");

      // a ring configuration write taken while the event is set
      push_words(12);
      wait_writes_taken(2000);
      wait_log_idle(4000);
      expect_full(1'b1, 1'b1, "ring full again");
      ring_config(6);
      reg_expect(REG_RING_WR_PTR, '1, 32'd0, "ring write taken with the ring full");
      expect_full(1'b0, 1'b1, "ring write taken while the event is set");
      clear_full_event();
      expect_full(1'b0, 1'b0, "event cleared after a ring write");

      // A RING_SIZE write alone, taken with as many lines in use as the new size. For one cycle the ring room
      // comes from the old pointers against the new size and RING_FULL reads 1, which must set no event.
      ring_config(7);
      push_words(4 * 64);
      wait_writes_taken(8000);
      wait_log_idle(4000);
      set_tracking(1'b0);
      wait_log_idle(4000);
      reg_expect(REG_RING_WR_PTR, '1, 32'd64, "64 lines in a ring of 128");
      reg_write(REG_EVENTS, 32'h0000_001F);
      reg_expect(REG_EVENTS, '1, 32'd0, "events cleared before the RING_SIZE write");
      reg_read(REG_STATUS, status);
      if (status[STATUS_RING_FULL] || !status[STATUS_LOG_IDLE])
        fail($sformatf("STATUS 0x%08h before the RING_SIZE write, expected RING_FULL 0 and LOG_IDLE 1", status));
      bursts = bursts_issued;
      ring_config_taken = 1'b1;
      reg_write(REG_RING_SIZE, 32'd6);
      ring_config_taken = 1'b0;
      ring_log2 = 6;
      issue_ptr = 0;
      read_ptr = 0;
      rd_ptr_posted = 0;
      memory.delete();
      acked_ptr.delete();
      parser_restart(harvests);
      reg_expect(REG_EVENTS, '1, 32'd0, "RING_SIZE write with the lines in use equal to the new size");
      wait_cycles(200);
      reg_expect(REG_EVENTS, '1, 32'd0, "200 cycles after the RING_SIZE write");
      reg_expect(REG_STATUS, '1, status, "after the RING_SIZE write");
      reg_expect(REG_RING_SIZE, '1, 32'd6, "after the RING_SIZE write");
      reg_expect(REG_RING_WR_PTR, '1, 32'd0, "after the RING_SIZE write");
      reg_expect(REG_RING_RD_PTR, '1, 32'd0, "after the RING_SIZE write");
      reg_expect(REG_RING_WATERMARK, '1, 32'd0, "after the RING_SIZE write");
      if (bursts_issued != bursts)
        fail($sformatf("%0d bursts issued after the RING_SIZE write with tracking off", bursts_issued - bursts));
      set_tracking(1'b1);

      // a rise during a harvest, which waits for ring room
      push_words(4 * 48);
      wait_writes_taken(8000);
      wait_log_idle(4000);
      expect_full(1'b0, 1'b0, "48 lines in the ring");
      start_harvest();
      wait_cycles(2000);
      reg_expect(REG_STATUS, (32'd1 << STATUS_HARVEST_BUSY) | (32'd1 << STATUS_RING_FULL),
                 (32'd1 << STATUS_HARVEST_BUSY) | (32'd1 << STATUS_RING_FULL), "harvest held by a full ring");
      reg_expect(REG_EVENTS, 32'd1 << EVENT_RING_FULL, 32'd1 << EVENT_RING_FULL, "ring filled during a harvest");
      reg_write(REG_RING_RD_PTR, 32'(issue_ptr));
      wait_harvest_done(20000);
      harvests++;
      word_writes = 0;
      expect_full(1'b0, 1'b1, "harvest done after the ring had room");
      clear_full_event();

      // a rise in the log-lost state, from a RING_RD_PTR write exactly the size behind the issued lines
      error_for[bursts_issued + 1] = 2'b10;
      push_words(40);
      wait_writes_taken(8000);
      wait_cycles(500);
      if (!error_seen)
        fail("no burst reached the scripted error response");
      reg_expect(REG_STATUS, 32'd1 << STATUS_LOG_LOST, 32'd1 << STATUS_LOG_LOST, "after an error response");
      expect_full(1'b0, 1'b0, "log-lost state");
      reg_write(REG_RING_RD_PTR, 32'((issue_ptr - 64) & ptr_mask()));
      expect_full(1'b1, 1'b1, "rise in the log-lost state");

      // reg_rst_n alone keeps the event; rst_n clears it, and the rise of RING_FULL after the reset sets none
      #0.7;
      vif.reg_rst_n = 1'b0;
      repeat (4) @(posedge vif.reg_clk);
      #1.3;
      vif.reg_rst_n = 1'b1;
      expect_full(1'b1, 1'b1, "after reg_rst_n");
      core_reset(1'b0, 8);
      wait_init();
      expect_full(1'b0, 1'b0, "after the core reset");
    endtask

    task run();
      int seed = 1;
      int limit_us = 400;
      void'($value$plusargs("test=%s", test_name));
      void'($value$plusargs("seed=%d", seed));
      void'($value$plusargs("corrupt=%s", corrupt));
      random_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'h0000_0100_0000_01B3);
      void'(random32());
      $display("  test %s, seed %0d, clk period %0.3f ns", test_name, seed, period_ns);

      fork
        consumer_loop();
        begin
          #(real'(limit_us) * 1000.0 * period_ns);
          fail($sformatf("watchdog: run not finished after %0d us of simulated time", limit_us));
        end
      join_none

      // tests joined by '+' run one after another in one run, each from its own core reset
      begin
        string tests[$];
        int start = 0;
        string all_tests = test_name;
        for (int i = 0; i <= all_tests.len(); i++)
          if (i == all_tests.len() || all_tests[i] == "+") begin
            tests.push_back(all_tests.substr(start, i - 1));
            start = i + 1;
          end
        foreach (tests[i]) begin
          test_name = tests[i];
          if (i > 0)
            between_tests();
          run_test();
        end
        test_name = all_tests;
      end

      if (deferred != "")
        fail(deferred);
      if (!finished) begin
        finished = 1'b1;
        $display("  %0d cycles, %0d writes accepted, %0d log words, %0d register accesses",
                 vif.cycle, accepted_total, words_logged, reg_acks);
        $display("BENCH PASS");
        $finish;
      end
    endtask

    // the bench's own state back to what a run starts with
    task between_tests();
      consumer_on = 1'b0;
      while (consumer_busy)
        @(posedge vif.clk);
      wait_writes_taken(20000);
      consumer_period = 40;
      reg_idle_gaps = 1'b1;
      axi_stall = 1'b0;
      axi_aw_stall = 1'b0;
      axi_b_stall = 1'b0;
      aw_ready_pct = 100;
      w_ready_pct = 100;
      b_valid_pct = 100;
      b_latency_min = 2;
      b_latency_spread = 0;
      watermark_on = 1'b0;
      note($sformatf("test %s", test_name));
    endtask

    task run_test();
      case (test_name)
        "workload": run_workload();
        "mbist": run_mbist(1'b0);
        "mbist_fault": run_mbist(1'b1);
        "harvest_idle": run_harvest_idle();
        "harvest_traffic": run_harvest_traffic();
        "reset_core": run_reset_core();
        "reset_reg": run_reset_reg();
        "reset_access": run_reset_access();
        "rearm_full": run_rearm_full();
        "slice_rate": run_slice_rate();
        "ring_full": run_ring_full();
        "axi_error": run_axi_error();
        "pipeline": run_pipeline();
        "registers": run_registers();
        "rate_envelope": run_rate_envelope();
        "ring_watermark": run_ring_watermark();
        default: fail($sformatf("unknown test %s", test_name));
      endcase
    endtask

    function void clk_step();
      monitor_step();
      write_step();
      axi_step();
      watermark_step();
      backlog_step();
    endfunction

  endclass

  dtu_bench bench;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    bench = new(pins, period_ns);
    bench.run();
  end

  always @(posedge pins.clk)
    if (bench != null)
      bench.clk_step();

  always @(posedge pins.reg_clk)
    if (bench != null)
      bench.reg_step();

endmodule
