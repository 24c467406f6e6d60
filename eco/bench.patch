diff --git a/tb/dtu_ref_pkg.sv b/tb/dtu_ref_pkg.sv
index 2887f97..6a07db6 100644
--- a/tb/dtu_ref_pkg.sv
+++ b/tb/dtu_ref_pkg.sv
@@ -20,6 +20,7 @@ package dtu_ref_pkg;
   localparam logic [15:0] REG_RING_WR_PTR = 16'h004C;
   localparam logic [15:0] REG_RING_RD_PTR = 16'h0050;
   localparam logic [15:0] REG_RING_RESTART = 16'h0054;
+  localparam logic [15:0] REG_RING_WATERMARK = 16'h0058;
   localparam logic [15:0] REG_CNT_WRITES = 16'h0060;
   localparam logic [15:0] REG_CNT_DROPPED = 16'h0064;
   localparam logic [15:0] REG_CNT_WORDS = 16'h0068;
@@ -37,9 +38,11 @@ package dtu_ref_pkg;
   localparam int STATUS_RING_FULL = 4;
   localparam int STATUS_LOG_IDLE = 5;
   localparam int STATUS_BIST_BUSY = 6;
+  localparam int STATUS_RING_ABOVE_WATERMARK = 7;
   localparam int EVENT_HARVEST_DONE = 0;
   localparam int EVENT_HARVEST_REFUSED = 1;
   localparam int EVENT_CONFIG_REFUSED = 2;
+  localparam int EVENT_RING_WATERMARK = 3;
 
   localparam logic [31:0] ID_VALUE = 32'h5344_5455;
   localparam logic [31:0] STATUS_IDLE = 32'h0000_0021;
@@ -57,6 +60,7 @@ package dtu_ref_pkg;
       REG_CNT_WRITES, REG_CNT_DROPPED, REG_CNT_WORDS, REG_CNT_DISCARDED, REG_CNT_HARVESTS: return ACCESS_RO;
       REG_BIST_STATUS, REG_BIST_FAIL_MAP: return ACCESS_RO;
       REG_CONTROL, REG_RING_BASE_LO, REG_RING_BASE_HI, REG_RING_SIZE, REG_RING_RD_PTR: return ACCESS_RW;
+      REG_RING_WATERMARK: return ACCESS_RW;
       REG_BIST_CONTROL: return ACCESS_RW;
       REG_EVENTS: return ACCESS_W1C;
       REG_HARVEST, REG_REARM: return ACCESS_WO;
@@ -85,7 +89,7 @@ package dtu_ref_pkg;
       REG_RING_BASE_LO: return 32'hFFFF_F000;
       REG_RING_BASE_HI: return 32'h0000_FFFF;
       REG_RING_SIZE: return 32'h0000_001F;
-      REG_RING_RD_PTR: return 32'h001F_FFFF;
+      REG_RING_RD_PTR, REG_RING_WATERMARK: return 32'h001F_FFFF;
       default: return 32'd0;
     endcase
   endfunction
@@ -109,6 +113,7 @@ package dtu_ref_pkg;
       REG_RING_WR_PTR: return "RING_WR_PTR";
       REG_RING_RD_PTR: return "RING_RD_PTR";
       REG_RING_RESTART: return "RING_RESTART";
+      REG_RING_WATERMARK: return "RING_WATERMARK";
       REG_CNT_WRITES: return "CNT_WRITES";
       REG_CNT_DROPPED: return "CNT_DROPPED";
       REG_CNT_WORDS: return "CNT_WORDS";
@@ -383,4 +388,164 @@ package dtu_ref_pkg;
 
   endclass
 
+  // RING_SIZE as stored
+  function automatic int ring_log2_of(logic [31:0] data);
+    if (data[4:0] < 5'd6)
+      return 6;
+    if (data[4:0] > 5'd20)
+      return 20;
+    return int'(data[4:0]);
+  endfunction
+
+  // lines written and not consumed; a read pointer ahead of the write pointer counts as an empty ring
+  function automatic int unsigned ring_fill(int unsigned write_line, int unsigned read_line, int size_log2);
+    int unsigned size = 32'd1 << size_log2;
+    int unsigned difference = (write_line - read_line) & (2 * size - 1);
+    return (difference > size) ? 0 : difference;
+  endfunction
+
+  typedef enum int {WM_LEVEL, WM_READ_POINTER, WM_CLEAR, WM_RING_CONFIG, WM_RESTART} watermark_cause_t;
+
+  typedef struct {
+    longint unsigned edge_number;
+    watermark_cause_t cause;
+    int unsigned value;
+  } watermark_write_t;
+
+  typedef struct {
+    longint unsigned edge_number;
+    bit above;
+    bit event_set;
+    int unsigned write_line;
+    int unsigned level;
+  } watermark_state_t;
+
+  // Fill watermark on the core clock. Register writes are posted with the edge at which they take effect, and
+  // step() runs once at every edge with the B responses of that edge.
+  class watermark_ref;
+
+    localparam int HISTORY = 512;
+
+    int unsigned level;
+    int unsigned write_line;
+    int unsigned read_line;
+    int size_log2;
+    bit lost;
+
+    int unsigned fill;
+    int unsigned level_seen;
+    bit above;
+    bit event_set;
+
+    int rises;
+    bit clear_wins = 1'b0;
+    watermark_write_t pending[$];
+    watermark_state_t history[HISTORY];
+
+    // reads sampled up to this edge are not judged, after a change whose edge the bench cannot know
+    longint unsigned unsure_until;
+
+    function new();
+      reset();
+      foreach (history[i])
+        history[i].edge_number = '1;
+    endfunction
+
+    function void reset();
+      level = 0;
+      write_line = 0;
+      read_line = 0;
+      size_log2 = 6;
+      lost = 1'b0;
+      fill = 0;
+      level_seen = 0;
+      above = 1'b0;
+      event_set = 1'b0;
+      rises = 0;
+      pending.delete();
+      unsure_until = 0;
+    endfunction
+
+    function void post(longint unsigned edge_number, watermark_cause_t cause, int unsigned value);
+      watermark_write_t w;
+      w.edge_number = edge_number;
+      w.cause = cause;
+      w.value = value;
+      pending.push_back(w);
+    endfunction
+
+    function int unsigned pointer_mask();
+      return (32'd2 << size_log2) - 1;
+    endfunction
+
+    function void step(longint unsigned edge_number, int unsigned okay_lines, bit error, bit in_reset);
+      int unsigned fill_next;
+      int unsigned level_before = level;
+      bit above_next;
+      bit rise;
+      bit clear = 1'b0;
+      if (in_reset) begin
+        reset();
+      end else begin
+
+        // LEVEL is staged with the fill, so both reach the compare 2 edges after their registers change
+        fill_next = ring_fill(write_line, read_line, size_log2);
+        above_next = (level_seen != 0) && (fill >= level_seen);
+        rise = above_next && !above;
+
+        // register writes of this edge
+        for (int i = 0; i < pending.size(); i++)
+          if (pending[i].edge_number <= edge_number) begin
+            case (pending[i].cause)
+              WM_LEVEL: level = pending[i].value & 32'h001F_FFFF;
+              WM_READ_POINTER: read_line = pending[i].value & 32'h001F_FFFF;
+              WM_CLEAR: clear = 1'b1;
+              WM_RING_CONFIG: begin
+                if (pending[i].value != '1)
+                  size_log2 = ring_log2_of(pending[i].value);
+                write_line = 0;
+                read_line = 0;
+              end
+              WM_RESTART: begin
+                write_line = pending[i].value & pointer_mask();
+                lost = 1'b0;
+              end
+            endcase
+            pending.delete(i);
+            i--;
+          end
+
+        // RING_WR_PTR stands still from the first error response to the re-arm
+        if (error)
+          lost = 1'b1;
+        else if (okay_lines != 0 && !lost)
+          write_line = (write_line + okay_lines) & pointer_mask();
+
+        // a rise wins over a clear at the same edge
+        if (rise && !(clear && clear_wins)) begin
+          event_set = 1'b1;
+          rises++;
+        end else if (clear)
+          event_set = 1'b0;
+        fill = fill_next;
+        level_seen = level_before;
+        above = above_next;
+      end
+      history[edge_number % HISTORY].edge_number = edge_number;
+      history[edge_number % HISTORY].above = above;
+      history[edge_number % HISTORY].event_set = event_set;
+      history[edge_number % HISTORY].write_line = write_line;
+      history[edge_number % HISTORY].level = level;
+    endfunction
+
+    function bit known(longint unsigned edge_number);
+      return history[edge_number % HISTORY].edge_number == edge_number;
+    endfunction
+
+    function watermark_state_t at(longint unsigned edge_number);
+      return history[edge_number % HISTORY];
+    endfunction
+
+  endclass
+
 endpackage
diff --git a/tb/dtu_tb.sv b/tb/dtu_tb.sv
index 6003b58..d84f824 100644
--- a/tb/dtu_tb.sv
+++ b/tb/dtu_tb.sv
@@ -146,8 +146,10 @@ module dtu_tb;
     logic [15:0] addr;
     logic [31:0] wdata;
     logic [31:0] rdata;
+    bit started;
     bit done;
     bit abandoned;
+    longint unsigned start_cycle;
     longint unsigned ack_cycle;
   endclass
 
@@ -291,11 +293,17 @@ module dtu_tb;
             reg_current.ack_cycle = vif.cycle;
             reg_current.done = 1'b1;
             reg_acks++;
+            watermark_read(reg_current);
             reg_current = null;
           end
         end
-        if (reg_current == null && reg_queue.size() > 0 && !(reg_idle_gaps && !vif.reg_ack && chance(30))) begin
+        // the watermark monitor takes every request as presented with the port idle, so none follows an ack at once
+        if (reg_current == null && reg_queue.size() > 0 && !(reg_idle_gaps && !vif.reg_ack && chance(30)) &&
+            !(watermark_on && vif.reg_ack)) begin
           reg_current = reg_queue.pop_front();
+          reg_current.started = 1'b1;
+          reg_current.start_cycle = vif.cycle;
+          watermark_write(reg_current);
           vif.reg_req <= 1'b1;
           vif.reg_we <= reg_current.write;
           vif.reg_addr <= reg_current.addr;
@@ -356,6 +364,167 @@ module dtu_tb;
                        what, reg_name(addr), data, value, mask));
     endtask
 
+    // Fill watermark monitor. The register port's latency in clk edges is not specified, so one reference runs for
+    // every write delay of the watermark's own registers and every offset of the AXI master's registers from it,
+    // and each read is compared at every read delay. A timing stays in play while every read matches it, and the
+    // bench fails once none is left. The delays are variables so that the simulator keeps these loops rolled.
+    int port_delays = 40;
+    int port_offsets = 5;
+
+    bit watermark_on = 1'b0;
+    bit ring_config_taken = 1'b0;
+    watermark_ref watermark[];
+    bit port_timing[][];
+    int watermark_reads = 0;
+    int port_span = 1000;
+
+    function int write_delay(int i);
+      return i / port_offsets;
+    endfunction
+
+    function int master_delay(int i);
+      return i / port_offsets + i % port_offsets - port_offsets / 2;
+    endfunction
+
+    function void watermark_start();
+      watermark = new[port_delays * port_offsets];
+      port_timing = new[port_delays * port_offsets];
+      for (int i = 0; i < port_delays * port_offsets; i++) begin
+        watermark[i] = new();
+        watermark[i].clear_wins = corrupt == "watermark";
+        port_timing[i] = new[port_delays];
+        for (int r = 0; r < port_delays; r++)
+          port_timing[i][r] = master_delay(i) >= 0;
+      end
+      watermark_on = 1'b1;
+    endfunction
+
+    function void watermark_step();
+      if (!watermark_on)
+        return;
+      for (int i = 0; i < port_delays * port_offsets; i++)
+        watermark[i].step(vif.cycle, b_okay_lines, b_error, !vif.rst_n);
+    endfunction
+
+    function void watermark_write(reg_op op);
+      watermark_cause_t cause;
+      int unsigned value;
+      bit master;
+      if (!watermark_on || !op.write)
+        return;
+      value = op.wdata;
+      master = 1'b1;
+      case ({op.addr[15:2], 2'b00})
+        REG_RING_WATERMARK: begin
+          cause = WM_LEVEL;
+          master = 1'b0;
+        end
+        REG_EVENTS: begin
+          if (!op.wdata[EVENT_RING_WATERMARK])
+            return;
+          cause = WM_CLEAR;
+          master = 1'b0;
+        end
+        REG_RING_RD_PTR: cause = WM_READ_POINTER;
+        REG_RING_SIZE, REG_RING_BASE_LO, REG_RING_BASE_HI: begin
+          if (!ring_config_taken)
+            return;
+          cause = WM_RING_CONFIG;
+          if (op.addr[15:2] != REG_RING_SIZE[15:2])
+            value = '1;
+        end
+        default: return;
+      endcase
+      for (int i = 0; i < port_delays * port_offsets; i++)
+        watermark[i].post(op.start_cycle + longint'(master ? master_delay(i) : write_delay(i)), cause, value);
+    endfunction
+
+    function bit watermark_matches(logic [15:0] word, logic [31:0] data, watermark_state_t state);
+      case (word)
+        REG_STATUS: return data[STATUS_RING_ABOVE_WATERMARK] == state.above;
+        REG_EVENTS: return data[EVENT_RING_WATERMARK] == state.event_set;
+        REG_RING_WR_PTR: return data == 32'(state.write_line);
+        default: return data == 32'(state.level);
+      endcase
+    endfunction
+
+    function string watermark_expected(logic [15:0] word, watermark_state_t state);
+      case (word)
+        REG_STATUS: return $sformatf("RING_ABOVE_WATERMARK %0d", state.above);
+        REG_EVENTS: return $sformatf("RING_WATERMARK event %0d", state.event_set);
+        REG_RING_WR_PTR: return $sformatf("RING_WR_PTR %0d", state.write_line);
+        default: return $sformatf("LEVEL %0d", state.level);
+      endcase
+    endfunction
+
+    function void watermark_read(reg_op op);
+      logic [15:0] word = {op.addr[15:2], 2'b00};
+      int first = -1;
+      int first_read = -1;
+      int left = 0;
+      if (op.write || op.abandoned)
+        return;
+
+      // with the watermark off in every other test, the new bits stay low
+      if (!watermark_on) begin
+        if (word == REG_STATUS && op.rdata[STATUS_RING_ABOVE_WATERMARK])
+          fail($sformatf("STATUS 0x%08h with RING_ABOVE_WATERMARK set while LEVEL is 0", op.rdata));
+        if (word == REG_EVENTS && op.rdata[EVENT_RING_WATERMARK])
+          fail($sformatf("EVENTS 0x%08h with RING_WATERMARK set while LEVEL is 0", op.rdata));
+        return;
+      end
+      if (word != REG_STATUS && word != REG_EVENTS && word != REG_RING_WR_PTR && word != REG_RING_WATERMARK)
+        return;
+      if (op.ack_cycle - op.start_cycle < longint'(port_span))
+        port_span = int'(op.ack_cycle - op.start_cycle);
+      watermark_reads++;
+
+      for (int i = 0; i < port_delays * port_offsets; i++)
+        for (int r = 0; r < port_delays; r++)
+          if (port_timing[i][r]) begin
+            longint unsigned sampled = op.start_cycle + longint'(r);
+            if (first < 0) begin
+              first = i;
+              first_read = r;
+            end
+            if (sampled >= op.ack_cycle)
+              port_timing[i][r] = 1'b0;
+            else if (sampled > watermark[i].unsure_until && watermark[i].known(sampled) &&
+                     !watermark_matches(word, op.rdata, watermark[i].at(sampled)))
+              port_timing[i][r] = 1'b0;
+            if (port_timing[i][r])
+              left++;
+          end
+      if (left == 0) begin
+        string expected = "no timing left";
+        if (first >= 0 && watermark[first].known(op.start_cycle + longint'(first_read)))
+          expected = watermark_expected(word, watermark[first].at(op.start_cycle + longint'(first_read)));
+        fail($sformatf("%s read 0x%08h at cycle %0d (request at %0d)%s matches the watermark model at no register port timing; with writes at %0d and %0d and reads at %0d edges it expects %s",
+                       reg_name(word), op.rdata, op.ack_cycle, op.start_cycle, trial, write_delay(first), master_delay(first),
+                       first_read, expected));
+      end
+    endfunction
+
+    // reads sampled up to last_edge are not judged
+    function void watermark_unsure(longint unsigned last_edge);
+      if (watermark_on)
+        for (int i = 0; i < port_delays * port_offsets; i++)
+          watermark[i].unsure_until = last_edge;
+    endfunction
+
+    // (watermark write delay, AXI master write delay, read delay) of every timing still in play
+    function string port_timing_text(output int timings);
+      string text = "";
+      timings = 0;
+      for (int i = 0; i < port_delays * port_offsets; i++)
+        for (int r = 0; r < port_delays; r++)
+          if (port_timing[i][r]) begin
+            timings++;
+            text = {text, (text == "") ? "" : ", ", $sformatf("(%0d, %0d, %0d)", write_delay(i), master_delay(i), r)};
+          end
+      return text;
+    endfunction
+
     // write-record driver
 
     dma_write_t write_queue[$];
@@ -516,6 +685,15 @@ module dtu_tb;
     bit axi_aw_stall = 1'b0;
     bit axi_b_stall = 1'b0;
     int aw_handshakes = 0;
+
+    // while axi_b_stall holds the responses, b_grant of them still complete, the first at edge b_grant_edge
+    int b_grant = 0;
+    longint unsigned b_grant_edge = 0;
+
+    // responses completed at this edge
+    int unsigned b_okay_lines = 0;
+    bit b_error = 1'b0;
+    int unsigned okay_lines_total = 0;
     bit watch_markers = 1'b0;
     bit marker_beat_seen = 1'b0;
 
@@ -588,6 +766,8 @@ module dtu_tb;
     endfunction
 
     function void axi_step();
+      b_okay_lines = 0;
+      b_error = 1'b0;
       if (!vif.rst_n) begin
         axi_clear();
         vif.axi_awready <= 1'b0;
@@ -674,6 +854,14 @@ module dtu_tb;
           burst_t done;
           done = b_queue.pop_front();
           outstanding--;
+          if (axi_b_stall && b_grant > 0)
+            b_grant--;
+          if (vif.axi_bresp[1])
+            b_error = 1'b1;
+          else begin
+            b_okay_lines = done.beats;
+            okay_lines_total += done.beats;
+          end
           if (vif.axi_bresp[1]) begin
             if (!error_seen) begin
               error_seen = 1'b1;
@@ -705,7 +893,7 @@ module dtu_tb;
         vif.axi_wready <= !axi_stall && chance(w_ready_pct);
         if (!(vif.axi_bvalid && !vif.axi_bready)) begin
           if (b_queue.size() > 0 && b_queue[0].due <= vif.cycle &&
-              !axi_b_stall && chance(b_valid_pct)) begin
+              (!axi_b_stall || (b_grant > 0 && vif.cycle + 1 >= b_grant_edge)) && chance(b_valid_pct)) begin
             vif.axi_bvalid <= 1'b1;
             vif.axi_bresp <= error_for.exists(b_queue[0].index) ? error_for[b_queue[0].index] : 2'(random_below(2));
           end else begin
@@ -1527,13 +1715,127 @@ module dtu_tb;
       reg_expect(REG_CNT_WORDS, '1, words_logged, "after the rate envelope");
     endtask
 
+    // macro models by slice and by macro (0 summary, 1 bitmap_lo, 2 bitmap_hi), found by their hierarchical names
+    int macro_of[NUM_SLICES][3];
+    longint unsigned macro_reads_before[NUM_SLICES][3];
+    longint unsigned macro_writes_before[NUM_SLICES][3];
+    longint unsigned macro_edges_before[NUM_SLICES][3];
+
+    function bit path_has(string path, string text);
+      for (int c = 0; c + text.len() <= path.len(); c++)
+        if (path.substr(c, c + text.len() - 1) == text)
+          return 1'b1;
+      return 1'b0;
+    endfunction
+
+    function void find_macros();
+      string kinds[3] = '{"summary", "bitmap_lo", "bitmap_hi"};
+      for (int k = 0; k < NUM_SLICES; k++)
+        for (int m = 0; m < 3; m++)
+          macro_of[k][m] = -1;
+      foreach (dtu_sram_fault_pkg::macro_path[i])
+        for (int k = 0; k < NUM_SLICES; k++)
+          if (path_has(dtu_sram_fault_pkg::macro_path[i], $sformatf("u_slice%0d", k)))
+            for (int m = 0; m < 3; m++)
+              if (path_has(dtu_sram_fault_pkg::macro_path[i], kinds[m]))
+                macro_of[k][m] = i;
+      for (int k = 0; k < NUM_SLICES; k++)
+        for (int m = 0; m < 3; m++)
+          if (macro_of[k][m] < 0)
+            fail($sformatf("no %s macro model found in slice %0d", kinds[m], k));
+    endfunction
+
+    function void macro_snapshot();
+      find_macros();
+      for (int k = 0; k < NUM_SLICES; k++)
+        for (int m = 0; m < 3; m++) begin
+          macro_reads_before[k][m] = dtu_sram_fault_pkg::macro_reads[macro_of[k][m]];
+          macro_writes_before[k][m] = dtu_sram_fault_pkg::macro_writes[macro_of[k][m]];
+          macro_edges_before[k][m] = dtu_sram_fault_pkg::macro_edges[macro_of[k][m]];
+        end
+    endfunction
+
+    // A harvest of a cache that holds only ranges: the sweep reads each set once for each way and writes back each
+    // way that it evicts, and neither the marker nor the token reads the summary.
+    function void expect_sweep_accesses(int evicted, string what);
+      for (int k = 0; k < NUM_SLICES; k++) begin
+        longint unsigned reads = dtu_sram_fault_pkg::macro_reads[macro_of[k][0]] - macro_reads_before[k][0];
+        longint unsigned writes = dtu_sram_fault_pkg::macro_writes[macro_of[k][0]] - macro_writes_before[k][0];
+        if (reads != 256 || writes != longint'(evicted))
+          fail($sformatf("%s: slice %0d read its summary %0d times and wrote it %0d times, expected 256 and %0d",
+                         what, k, reads, writes, evicted));
+        for (int m = 1; m < 3; m++)
+          if (dtu_sram_fault_pkg::macro_reads[macro_of[k][m]] != macro_reads_before[k][m] ||
+              dtu_sram_fault_pkg::macro_writes[macro_of[k][m]] != macro_writes_before[k][m])
+            fail($sformatf("%s: slice %0d used a bitmap macro with no split entry", what, k));
+      end
+    endfunction
+
+    // a slice with nothing to do has its entry gate closed, so its macros see no clock edge
+    task expect_idle_clocks(string what);
+      wait_cycles(100);
+      macro_snapshot();
+      wait_cycles(400);
+      for (int k = 0; k < NUM_SLICES; k++)
+        for (int m = 0; m < 3; m++)
+          if (dtu_sram_fault_pkg::macro_edges[macro_of[k][m]] != macro_edges_before[k][m])
+            fail($sformatf("%s: a macro of idle slice %0d saw %0d clock edges in 400 cycles", what, k,
+                           dtu_sram_fault_pkg::macro_edges[macro_of[k][m]] - macro_edges_before[k][m]));
+    endtask
+
+    // Every way of every slice holds a range when the harvest starts, so every slice sweeps 256 ranges at once.
+    // The merges serve their inputs round robin, so each slice's first record is near the head of the harvest.
+    localparam int FAIR_SPAN = 32;
+
+    task full_cache_harvest();
+      int h = harvests;
+      int first[NUM_SLICES];
+      int start = -1;
+      for (int way = 0; way < WAYS; way++)
+        for (int set = 0; set < 64; set++)
+          for (int slice = 0; slice < NUM_SLICES; slice++) begin
+            logic [HPN_BITS-1:0] hpn = random_hpn(slice, set);
+            watched[hpn] = 1'b1;
+            push_page(hpn, random_below(512), tracked_func());
+          end
+      wait_writes_taken(8000);
+      wait_cycles(200);
+      macro_snapshot();
+      harvest_collect(40000);
+      expect_sweep_accesses(256, "harvest of a full cache");
+      foreach (first[k])
+        first[k] = -1;
+      foreach (watched_records[i])
+        if (watched_records[i].interval == h) begin
+          int k = int'(slice_of(watched_records[i].hpn));
+          if (first[k] < 0 || watched_records[i].order < first[k])
+            first[k] = watched_records[i].order;
+          if (start < 0 || watched_records[i].order < start)
+            start = watched_records[i].order;
+        end
+      foreach (first[k])
+        if (first[k] < 0 || first[k] - start > FAIR_SPAN)
+          fail($sformatf("harvest of a full cache: the first record of slice %0d is record %0d of the harvest, beyond the first %0d",
+                         k, first[k] - start, FAIR_SPAN));
+      note($sformatf("harvest of a full cache: first records of slices 0 to 7 at %0d %0d %0d %0d %0d %0d %0d %0d",
+                     first[0] - start, first[1] - start, first[2] - start, first[3] - start,
+                     first[4] - start, first[5] - start, first[6] - start, first[7] - start));
+      watched.delete();
+      watched_records.delete();
+      check_harvest();
+    endtask
+
     task run_harvest_idle();
       logic [31:0] data;
       bring_up(8);
 
       // no traffic at all
+      wait_cycles(100);
+      macro_snapshot();
       harvest();
+      expect_sweep_accesses(0, "harvest of an empty cache");
       reg_expect(REG_STATUS, 32'd1 << STATUS_EPOCH, 32'd1 << STATUS_EPOCH, "after an empty harvest");
+      full_cache_harvest();
 
       // writes, then DMA stops and the harvest follows at once
       push_mixed(300, 60);
@@ -1582,6 +1884,7 @@ module dtu_tb;
       reg_read(REG_STATUS, data);
       if (!data[STATUS_LOG_IDLE])
         fail("LOG_IDLE low with DMA stopped and every harvest done");
+      expect_idle_clocks("DMA stopped and every harvest done");
     endtask
 
     // writes offered from here are accepted after the epoch flip
@@ -1982,9 +2285,9 @@ module dtu_tb;
         push_page(hpn, random_below(512), tracked_func());
       end
 
-      // two-page writes into one slice, behind the full ring
+      // two-page writes into each slice in turn, behind the full ring
       for (int i = 0; i < 300; i++) begin
-        hpn = fresh_hpn(4, 33);
+        hpn = fresh_hpn((4 + i / 38) % NUM_SLICES, 33);
         push_two_pages(hpn, random_below(511), tracked_func());
       end
       begin
@@ -2487,7 +2790,7 @@ module dtu_tb;
 
     task run_registers();
       logic [31:0] data;
-      logic [15:0] unmapped[$] = '{16'h001C, 16'h0058, 16'h005C, 16'h0074, 16'h007C, 16'h008C, 16'h0100, 16'h4000, 16'hFFFC};
+      logic [15:0] unmapped[$] = '{16'h001C, 16'h005C, 16'h0074, 16'h007C, 16'h008C, 16'h0100, 16'h4000, 16'hFFFC};
       logic [15:0] all[$];
       reg_op ops[$];
       core_reset(1'b0, 8);
@@ -2735,6 +3038,401 @@ module dtu_tb;
       check_counters("after BIST");
     endtask
 
+    // single-page writes to new huge pages in 32 sets; once the sets are full every write evicts one range word
+    int eviction_writes = 0;
+
+    function void push_evictions(int count);
+      for (int i = 0; i < count; i++) begin
+        push_page(fresh_hpn(eviction_writes % NUM_SLICES, 40 + (eviction_writes / NUM_SLICES) % 4),
+                  random_below(512), tracked_func());
+        eviction_writes++;
+      end
+    endfunction
+
+    task wait_log_idle(int limit);
+      logic [31:0] data;
+      longint unsigned start = vif.cycle;
+      do begin
+        reg_read(REG_STATUS, data);
+        if (vif.cycle - start > longint'(limit))
+          fail("LOG_IDLE did not rise");
+      end while (!data[STATUS_LOG_IDLE]);
+    endtask
+
+    // fill as the bench knows it: RING_WR_PTR from the responses, RING_RD_PTR as last written
+    function int unsigned known_fill();
+      return ring_fill(watermark[0].write_line, int'(rd_ptr_posted), ring_log2);
+    endfunction
+
+    task write_level(int unsigned level);
+      reg_write(REG_RING_WATERMARK, level);
+    endtask
+
+    task expect_watermark(bit above, bit event_set, string what);
+      reg_expect(REG_STATUS, 32'd1 << STATUS_RING_ABOVE_WATERMARK, 32'(above) << STATUS_RING_ABOVE_WATERMARK, what);
+      reg_expect(REG_EVENTS, 32'd1 << EVENT_RING_WATERMARK, 32'(event_set) << EVENT_RING_WATERMARK, what);
+    endtask
+
+    task clear_watermark_event();
+      reg_write(REG_EVENTS, 32'd1 << EVENT_RING_WATERMARK);
+    endtask
+
+    // the bench's view of the ring restarts with a configuration write that is taken
+    task ring_config(int size_log2);
+      ring_config_taken = 1'b1;
+      configure(size_log2, 48'h0000_5800_0000, TRACKED_FUNCS);
+      ring_config_taken = 1'b0;
+      parser_restart(harvests);
+    endtask
+
+    // One timed trial. A burst with all its data waits for its response, which completes offset edges after the
+    // edge that follows the request of op.
+    task timed_response(reg_op op, int offset);
+      int waited = 0;
+      while (b_queue.size() == 0 || b_queue[0].due >= vif.cycle) begin
+        @(posedge vif.clk);
+        waited++;
+        if (waited > 5000)
+          fail("no burst waits for its response for a timed trial");
+      end
+      reg_queue.push_back(op);
+      while (!op.started)
+        @(posedge vif.clk);
+      b_grant_edge = op.start_cycle + longint'(offset);
+      b_grant = 1;
+      reg_wait(op);
+      waited = 0;
+      while (b_grant != 0) begin
+        @(posedge vif.clk);
+        waited++;
+        if (waited > 200)
+          fail("timed response not taken");
+      end
+    endtask
+
+    function reg_op new_op(bit write, logic [15:0] addr, logic [31:0] data);
+      reg_op op = new();
+      op.write = write;
+      op.addr = addr;
+      op.wdata = data;
+      if (write && addr == REG_RING_RD_PTR)
+        rd_ptr_posted = data;
+      return op;
+    endfunction
+
+    // outcome of each probe at each offset, so that a sweep is seen to cross its boundary
+    string probes[$] = '{"pointer", "status", "level", "read_pointer", "clear", "pulse"};
+    bit probe_low[string];
+    bit probe_high[string];
+
+    function void probe_outcome(string probe, bit outcome);
+      if (outcome)
+        probe_high[probe] = 1'b1;
+      else
+        probe_low[probe] = 1'b1;
+    endfunction
+
+    // the timed trial under way, named in a failure
+    string trial = "";
+
+    task probe_sweep(string probe, int offset);
+      reg_op op;
+      logic [31:0] data;
+      int unsigned lines = 0;
+      int unsigned fill;
+      while (b_queue.size() == 0)
+        @(posedge vif.clk);
+      lines = b_queue[0].beats;
+      fill = known_fill();
+      trial = $sformatf(" (%s trial, response %0d edges after the request)", probe, offset);
+      case (probe)
+
+        // the pointer read and the status read see one response 2 edges apart
+        "pointer": begin
+          op = new_op(1'b0, REG_RING_WR_PTR, 0);
+          timed_response(op, offset);
+          probe_outcome(probe, op.rdata != 32'(watermark[0].write_line) - lines);
+        end
+        "status": begin
+          write_level(fill + lines);
+          op = new_op(1'b0, REG_STATUS, 0);
+          timed_response(op, offset);
+          probe_outcome(probe, op.rdata[STATUS_RING_ABOVE_WATERMARK]);
+        end
+
+        // a LEVEL or RING_RD_PTR write lowers the condition 2 edges after the bus writes it, and the response
+        // raises it again 2 edges after its own; the event shows whether the condition fell between
+        "level": begin
+          write_level(fill);
+          clear_watermark_event();
+          op = new_op(1'b1, REG_RING_WATERMARK, fill + lines);
+          timed_response(op, offset);
+          reg_read(REG_EVENTS, data);
+          probe_outcome(probe, data[EVENT_RING_WATERMARK]);
+        end
+        "read_pointer": begin
+          write_level(fill);
+          clear_watermark_event();
+          op = new_op(1'b1, REG_RING_RD_PTR, 32'(rd_ptr_posted) + lines);
+          timed_response(op, offset);
+          reg_read(REG_EVENTS, data);
+          probe_outcome(probe, data[EVENT_RING_WATERMARK]);
+        end
+
+        // the response raises the condition and a W1C write clears the event; at the same edge the rise wins
+        "clear": begin
+          write_level(fill);
+          write_level(fill + lines);
+          op = new_op(1'b1, REG_EVENTS, 32'd1 << EVENT_RING_WATERMARK);
+          timed_response(op, offset);
+          reg_read(REG_EVENTS, data);
+          probe_outcome(probe, data[EVENT_RING_WATERMARK]);
+          clear_watermark_event();
+        end
+
+        // the response raises the condition and a RING_RD_PTR write drops it again, down to a pulse of one
+        // cycle between two register accesses
+        "pulse": begin
+          write_level(fill + lines);
+          clear_watermark_event();
+          op = new_op(1'b1, REG_RING_RD_PTR, 32'(rd_ptr_posted) + lines);
+          timed_response(op, offset);
+          reg_read(REG_STATUS, data);
+          if (data[STATUS_RING_ABOVE_WATERMARK])
+            fail("RING_ABOVE_WATERMARK still set after the fill fell below LEVEL");
+          reg_read(REG_EVENTS, data);
+          probe_outcome(probe, data[EVENT_RING_WATERMARK]);
+        end
+        default: fail($sformatf("unknown probe %s", probe));
+      endcase
+    endtask
+
+    task run_ring_watermark();
+      logic [31:0] data;
+      logic [31:0] restart;
+      int unsigned fill;
+      int unsigned lines;
+      int unsigned level;
+      int unsigned wraps;
+      int timings;
+      string timing;
+      watermark_start();
+      ring_config_taken = 1'b1;
+      bring_up(6);
+      ring_config_taken = 1'b0;
+      consumer_on = 1'b0;
+      expect_watermark(1'b0, 1'b0, "after reset");
+      reg_expect(REG_RING_WATERMARK, '1, 32'd0, "after reset");
+
+      // LEVEL 0 is off whatever the fill
+      push_evictions(128 + 80);
+      wait_writes_taken(4000);
+      wait_log_idle(4000);
+      reg_expect(REG_RING_WR_PTR, '1, 32'd20, "twenty lines in the ring");
+      expect_watermark(1'b0, 1'b0, "LEVEL 0 with a fill of 20");
+
+      // LEVEL equal to the fill, written while the fill stands
+      write_level(20);
+      reg_expect(REG_RING_WATERMARK, '1, 32'd20, "LEVEL read back");
+      expect_watermark(1'b1, 1'b1, "LEVEL written equal to the fill");
+      clear_watermark_event();
+      expect_watermark(1'b1, 1'b0, "event cleared while the condition holds");
+      write_level(21);
+      expect_watermark(1'b0, 1'b0, "LEVEL one above the fill");
+      write_level(20);
+      expect_watermark(1'b1, 1'b1, "condition fell and rose again");
+      clear_watermark_event();
+
+      // LEVEL equal to the ring size, reached as the ring fills
+      write_level(64);
+      expect_watermark(1'b0, 1'b0, "LEVEL equal to the ring size, ring not full");
+      push_evictions(176);
+      wait_writes_taken(8000);
+      wait_log_idle(4000);
+      reg_expect(REG_RING_WR_PTR, '1, 32'd64, "ring full");
+      reg_expect(REG_STATUS, 32'd1 << STATUS_RING_FULL, 32'd1 << STATUS_RING_FULL, "ring full");
+      expect_watermark(1'b1, 1'b1, "LEVEL equal to the ring size with the ring full");
+      clear_watermark_event();
+
+      // above the ring size, and 0, neither is ever reached
+      write_level(65);
+      expect_watermark(1'b0, 1'b0, "LEVEL above the ring size with the ring full");
+      wait_cycles(300);
+      write_level(32'h001F_FFFF);
+      expect_watermark(1'b0, 1'b0, "largest LEVEL with the ring full");
+      write_level(0);
+      expect_watermark(1'b0, 1'b0, "LEVEL 0 with the ring full");
+
+      // RING_RD_PTR ahead of RING_WR_PTR, with nothing waiting to be issued, and written back
+      write_level(10);
+      expect_watermark(1'b1, 1'b1, "fill 64 at LEVEL 10");
+      clear_watermark_event();
+      reg_write(REG_RING_RD_PTR, 64 + 5);
+      expect_watermark(1'b0, 1'b0, "RING_RD_PTR ahead of RING_WR_PTR");
+      reg_write(REG_RING_RD_PTR, 128 - 1);
+      expect_watermark(1'b0, 1'b0, "RING_RD_PTR far ahead of RING_WR_PTR");
+      reg_write(REG_RING_RD_PTR, 64 + 64);
+      expect_watermark(1'b1, 1'b1, "RING_RD_PTR exactly the ring size ahead, a full ring");
+      clear_watermark_event();
+      reg_write(REG_RING_RD_PTR, 64 + 3);
+      expect_watermark(1'b0, 1'b0, "RING_RD_PTR ahead of RING_WR_PTR");
+      reg_write(REG_RING_RD_PTR, 64 - 30);
+      expect_watermark(1'b1, 1'b1, "RING_RD_PTR written back to a fill of 30");
+      clear_watermark_event();
+      write_level(30);
+      write_level(1);
+      expect_watermark(1'b1, 1'b0, "LEVEL moved while the fill stays above it");
+
+      // RING_RD_PTR between RING_WR_PTR and the lines issued but not acknowledged
+      reg_write(REG_RING_RD_PTR, 64);
+      expect_watermark(1'b0, 1'b0, "empty ring");
+      axi_b_stall = 1'b1;
+      push_evictions(64);
+      wait_writes_taken(4000);
+      wait_cycles(200);
+      lines = int'((issue_ptr - longint'(watermark[0].write_line)) & ptr_mask());
+      if (lines < 8)
+        fail($sformatf("only %0d lines issued with the responses held", lines));
+      reg_write(REG_RING_RD_PTR, watermark[0].write_line + lines / 2);
+      write_level(lines - lines / 2);
+      expect_watermark(1'b0, 1'b0, "RING_RD_PTR among the lines not acknowledged");
+      axi_b_stall = 1'b0;
+      wait_log_idle(4000);
+      reg_expect(REG_RING_WR_PTR, '1, 32'(issue_ptr), "all responses in");
+      expect_watermark(1'b1, 1'b1, "acknowledged lines passed RING_RD_PTR");
+      clear_watermark_event();
+
+      // a ring configuration write that is taken keeps LEVEL, and one that is refused changes nothing
+      write_level(4);
+      ring_config(7);
+      reg_expect(REG_RING_WR_PTR, '1, 32'd0, "after a ring write");
+      reg_expect(REG_RING_WATERMARK, '1, 32'd4, "LEVEL after a ring write");
+      expect_watermark(1'b0, 1'b0, "ring write taken");
+      push_evictions(32);
+      wait_writes_taken(4000);
+      wait_log_idle(4000);
+      expect_watermark(1'b1, 1'b1, "fill of 8 at LEVEL 4 in the new ring");
+      clear_watermark_event();
+      reg_write(REG_RING_SIZE, 32'd9);
+      reg_expect(REG_EVENTS, 32'd1 << EVENT_CONFIG_REFUSED, 32'd1 << EVENT_CONFIG_REFUSED, "ring write while tracking");
+      reg_write(REG_EVENTS, 32'd1 << EVENT_CONFIG_REFUSED);
+      reg_expect(REG_RING_WR_PTR, '1, 32'd8, "after a refused ring write");
+      expect_watermark(1'b1, 1'b0, "refused ring write");
+
+      // timed trials on a large ring with every response held until its trial
+      ring_config(12);
+      push_evictions(3600);
+      axi_b_stall = 1'b1;
+      wait_cycles(500);
+      note($sformatf("register accesses take at least %0d cycles", port_span));
+      for (int p = 0; p < probes.size(); p++)
+        for (int offset = 2; offset <= port_span + 2; offset++)
+          probe_sweep(probes[p], offset);
+      for (int p = 0; p < probes.size(); p++)
+        if (!probe_low.exists(probes[p]) || !probe_high.exists(probes[p]))
+          fail($sformatf("the %s trials never crossed their boundary", probes[p]));
+      trial = "";
+      timing = port_timing_text(timings);
+      note($sformatf("register port timing in edges after the request (LEVEL write, RING_RD_PTR write, read): %s", timing));
+      if (timings != 1)
+        fail($sformatf("the timed trials leave %0d register port timings in play", timings));
+      axi_b_stall = 1'b0;
+      consumer_on = 1'b1;
+      wait_writes_taken(40000);
+      wait_log_idle(8000);
+      consumer_on = 1'b0;
+      while (consumer_busy)
+        @(posedge vif.clk);
+      write_level(0);
+
+      // pointers wrapping past twice the ring size, with the consumer moving RING_RD_PTR
+      ring_config(6);
+      write_level(16);
+      consumer_on = 1'b1;
+      consumer_period = 30;
+      wraps = watermark[0].rises;
+      lines = okay_lines_total;
+      for (int burst = 0; burst < 32; burst++) begin
+        consumer_period = 10 + random_below(120);
+        push_evictions(64);
+        wait_cycles(50 + random_below(200));
+        reg_read(REG_STATUS, data);
+        reg_read(REG_EVENTS, data);
+        if (chance(60))
+          clear_watermark_event();
+        if (chance(25))
+          write_level(chance(10) ? 0 : chance(10) ? 65 : 1 + random_below(24));
+      end
+      wait_writes_taken(20000);
+      wait_log_idle(20000);
+      consume();
+      lines = okay_lines_total - lines;
+      note($sformatf("%0d rises in %0d lines through a ring of 64", watermark[0].rises - wraps, lines));
+      if (watermark[0].rises - wraps < 10 || lines < 4 * 64)
+        fail("fewer than 10 rises, or RING_WR_PTR did not wrap twice");
+      consumer_on = 1'b0;
+      while (consumer_busy)
+        @(posedge vif.clk);
+
+      // an error response stops RING_WR_PTR; a harvest in the log-lost state, then REARM moves it to the
+      // restart line, a jump over LEVEL
+      ring_config(6);
+      write_level(0);
+      error_for[bursts_issued + 2] = 2'b10;
+      push_evictions(160);
+      wait_writes_taken(8000);
+      wait_cycles(300);
+      if (!error_seen)
+        fail("no burst reached the scripted error response");
+      reg_expect(REG_STATUS, 32'd1 << STATUS_LOG_LOST, 32'd1 << STATUS_LOG_LOST, "after an error response");
+      reg_expect(REG_RING_WR_PTR, '1, 32'(first_error_ptr), "after the first error response");
+      fill = known_fill();
+      write_level(fill);
+      expect_watermark(fill != 0, fill != 0, "in the log-lost state");
+      clear_watermark_event();
+      push_evictions(40);
+      wait_writes_taken(4000);
+      start_harvest();
+      wait_harvest_done(20000);
+      harvests++;
+      reg_expect(REG_RING_WR_PTR, '1, 32'(first_error_ptr), "after a harvest in the log-lost state");
+      level = int'((issue_ptr - longint'(first_error_ptr)) & ptr_mask()) + fill;
+      write_level(level);
+      expect_watermark(1'b0, 1'b0, "LEVEL at the restart line");
+      watermark_unsure('1);
+      rearm_posted = 1'b1;
+      reg_write(REG_REARM, 32'd1);
+      do
+        reg_read(REG_STATUS, data);
+      while (data[STATUS_LOG_LOST]);
+      reg_read(REG_RING_RESTART, restart);
+      if (longint'(restart) != issue_ptr)
+        fail($sformatf("RING_RESTART %0d, expected %0d", restart, issue_ptr));
+      for (int i = 0; i < port_delays * port_offsets; i++)
+        watermark[i].post(vif.cycle, WM_RESTART, restart);
+      wait_cycles(1);
+      watermark_unsure(vif.cycle + 3);
+      error_seen = 1'b0;
+      rearm_posted = 1'b0;
+      error_for.delete();
+      reg_expect(REG_RING_WR_PTR, '1, restart, "after REARM");
+      expect_watermark(1'b1, 1'b1, "RING_WR_PTR jumped to the restart line at LEVEL");
+
+      // reg_rst_n alone leaves the watermark, the core reset clears it
+      #0.7;
+      vif.reg_rst_n = 1'b0;
+      repeat (4) @(posedge vif.reg_clk);
+      #1.3;
+      vif.reg_rst_n = 1'b1;
+      reg_expect(REG_RING_WATERMARK, '1, level, "after reg_rst_n");
+      expect_watermark(1'b1, 1'b1, "after reg_rst_n");
+      core_reset(1'b0, 8);
+      wait_init();
+      reg_expect(REG_RING_WATERMARK, '1, 32'd0, "after the core reset");
+      expect_watermark(1'b0, 1'b0, "after the core reset");
+      note($sformatf("%0d reads judged against the watermark model", watermark_reads));
+    endtask
+
     task run();
       int seed = 1;
       int limit_us = 400;
@@ -2753,6 +3451,57 @@ module dtu_tb;
         end
       join_none
 
+      // tests joined by '+' run one after another in one run, each from its own core reset
+      begin
+        string tests[$];
+        int start = 0;
+        string all_tests = test_name;
+        for (int i = 0; i <= all_tests.len(); i++)
+          if (i == all_tests.len() || all_tests[i] == "+") begin
+            tests.push_back(all_tests.substr(start, i - 1));
+            start = i + 1;
+          end
+        foreach (tests[i]) begin
+          test_name = tests[i];
+          if (i > 0)
+            between_tests();
+          run_test();
+        end
+        test_name = all_tests;
+      end
+
+      if (deferred != "")
+        fail(deferred);
+      if (!finished) begin
+        finished = 1'b1;
+        $display("  %0d cycles, %0d writes accepted, %0d log words, %0d register accesses",
+                 vif.cycle, accepted_total, words_logged, reg_acks);
+        $display("BENCH PASS");
+        $finish;
+      end
+    endtask
+
+    // the bench's own state back to what a run starts with
+    task between_tests();
+      consumer_on = 1'b0;
+      while (consumer_busy)
+        @(posedge vif.clk);
+      wait_writes_taken(20000);
+      consumer_period = 40;
+      reg_idle_gaps = 1'b1;
+      axi_stall = 1'b0;
+      axi_aw_stall = 1'b0;
+      axi_b_stall = 1'b0;
+      aw_ready_pct = 100;
+      w_ready_pct = 100;
+      b_valid_pct = 100;
+      b_latency_min = 2;
+      b_latency_spread = 0;
+      watermark_on = 1'b0;
+      note($sformatf("test %s", test_name));
+    endtask
+
+    task run_test();
       case (test_name)
         "workload": run_workload();
         "mbist": run_mbist(1'b0);
@@ -2766,24 +3515,16 @@ module dtu_tb;
         "pipeline": run_pipeline();
         "registers": run_registers();
         "rate_envelope": run_rate_envelope();
+        "ring_watermark": run_ring_watermark();
         default: fail($sformatf("unknown test %s", test_name));
       endcase
-
-      if (deferred != "")
-        fail(deferred);
-      if (!finished) begin
-        finished = 1'b1;
-        $display("  %0d cycles, %0d writes accepted, %0d log words, %0d register accesses",
-                 vif.cycle, accepted_total, words_logged, reg_acks);
-        $display("BENCH PASS");
-        $finish;
-      end
     endtask
 
     function void clk_step();
       monitor_step();
       write_step();
       axi_step();
+      watermark_step();
       backlog_step();
     endfunction
 
diff --git a/tb/models/dtu_sram_fault_pkg.sv b/tb/models/dtu_sram_fault_pkg.sv
index 90f9c73..b500fb3 100644
--- a/tb/models/dtu_sram_fault_pkg.sv
+++ b/tb/models/dtu_sram_fault_pkg.sv
@@ -9,4 +9,19 @@ package dtu_sram_fault_pkg;
   int fault_bit = 0;
   bit fault_value = 1'b0;
 
+  // Clock edges, reads and writes that each macro model has seen, in the order the models enrolled, so that the bench
+  // can check which macros a slice clocks and uses.
+  string macro_path[$];
+  longint unsigned macro_edges[$];
+  longint unsigned macro_reads[$];
+  longint unsigned macro_writes[$];
+
+  function automatic int enrol(string path);
+    macro_path.push_back(path);
+    macro_edges.push_back(0);
+    macro_reads.push_back(0);
+    macro_writes.push_back(0);
+    return macro_path.size() - 1;
+  endfunction
+
 endpackage
diff --git a/tb/models/fakeram7_64x256.sv b/tb/models/fakeram7_64x256.sv
index 8980efc..c9d55e7 100644
--- a/tb/models/fakeram7_64x256.sv
+++ b/tb/models/fakeram7_64x256.sv
@@ -9,6 +9,7 @@ module fakeram7_64x256 (
 
   reg [255:0] memory [0:63];
   string own_path;
+  int own_index;
 
   // A flattened netlist names the macro as one escaped identifier, and the netlist simulation may prefix that name and
   // the names of hardened blocks above it. The escapes are dropped, and the fault path is matched scope by scope, each
@@ -52,6 +53,7 @@ module fakeram7_64x256 (
 
   initial begin
     own_path = plain($sformatf("%m"));
+    own_index = dtu_sram_fault_pkg::enrol(own_path);
   end
 
   function automatic logic [255:0] faulty(input logic [5:0] row, input logic [255:0] data);
@@ -72,4 +74,12 @@ module fakeram7_64x256 (
     end
   end
 
+  always @(posedge clk) begin
+    dtu_sram_fault_pkg::macro_edges[own_index]++;
+    if (ce_in && we_in)
+      dtu_sram_fault_pkg::macro_writes[own_index]++;
+    else if (ce_in)
+      dtu_sram_fault_pkg::macro_reads[own_index]++;
+  end
+
 endmodule
