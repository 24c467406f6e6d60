diff -ru a/tb/dtu_ref_pkg.sv b/tb/dtu_ref_pkg.sv
--- a/tb/dtu_ref_pkg.sv
+++ b/tb/dtu_ref_pkg.sv
@@ -43,6 +43,7 @@
   localparam int EVENT_HARVEST_REFUSED = 1;
   localparam int EVENT_CONFIG_REFUSED = 2;
   localparam int EVENT_RING_WATERMARK = 3;
+  localparam int EVENT_RING_FULL = 4;
 
   localparam logic [31:0] ID_VALUE = 32'h5344_5455;
   localparam logic [31:0] STATUS_IDLE = 32'h0000_0021;
@@ -404,7 +405,13 @@
     return (difference > size) ? 0 : difference;
   endfunction
 
-  typedef enum int {WM_LEVEL, WM_READ_POINTER, WM_CLEAR, WM_RING_CONFIG, WM_RESTART} watermark_cause_t;
+  typedef enum int {WM_LEVEL, WM_READ_POINTER, WM_CLEAR, WM_RING_CONFIG, WM_RESTART, WM_FULL_CLEAR} watermark_cause_t;
+
+  // beats that the master buffers
+  localparam int BUFFER_BEATS = 4;
+
+  // a ring-full level or event that the bench cannot know; the bench runs in two-state simulators too
+  typedef enum bit [1:0] {LOW = 2'd0, HIGH = 2'd1, UNKNOWN = 2'd2} level_t;
 
   typedef struct {
     longint unsigned edge_number;
@@ -418,6 +425,8 @@
     bit event_set;
     int unsigned write_line;
     int unsigned level;
+    level_t ring_full;
+    level_t full_event;
   } watermark_state_t;
 
   // Fill watermark on the core clock. Register writes are posted with the edge at which they take effect, and
@@ -439,6 +448,19 @@
 
     int rises;
     bit clear_wins = 1'b0;
+
+    // Ring-full event. The master's fill pointer lies between the lines whose address the bench has seen and
+    // BUFFER_BEATS more, so the full condition, RING_FULL and the event may be unknown.
+    int unsigned issue_line;
+    level_t full_condition[3];
+    bit full_stale[3];
+    bit reloaded;
+    level_t reload_condition;
+    level_t ring_full;
+    level_t full_event;
+    bit full_span_from_low;
+    bit full_span_cleared;
+    int full_rises;
     watermark_write_t pending[$];
     watermark_state_t history[HISTORY];
 
@@ -462,6 +484,18 @@
       above = 1'b0;
       event_set = 1'b0;
       rises = 0;
+      issue_line = 0;
+      foreach (full_condition[i]) begin
+        full_condition[i] = LOW;
+        full_stale[i] = 1'b0;
+      end
+      reloaded = 1'b0;
+      reload_condition = LOW;
+      ring_full = LOW;
+      full_event = LOW;
+      full_span_from_low = 1'b0;
+      full_span_cleared = 1'b0;
+      full_rises = 0;
       pending.delete();
       unsure_until = 0;
     endfunction
@@ -478,12 +512,74 @@
       return (32'd2 << size_log2) - 1;
     endfunction
 
-    function void step(longint unsigned edge_number, int unsigned okay_lines, bit error, bit in_reset);
+    // full when the fill pointer leads RING_RD_PTR by the size; a lead above the size is an empty ring
+    function level_t full_against(int unsigned size);
+      int unsigned lead = (issue_line - read_line) & pointer_mask();
+      if (lead == size)
+        return HIGH;
+      for (int beats = 1; beats <= BUFFER_BEATS; beats++)
+        if (((lead + beats) & pointer_mask()) == size)
+          return UNKNOWN;
+      return LOW;
+    endfunction
+
+    function level_t fill_full();
+      return full_against(32'd1 << size_log2);
+    endfunction
+
+    // RING_FULL takes the condition 3 edges late, and the event is set at the edge of its rise; a rise wins over a
+    // clear at the same edge. A rise somewhere in a span of unknown levels is certain once the level is known
+    // to have gone from 0 to 1. The level that comes from the old pointers against the new size, 2 edges after a
+    // reload, sets no event.
+    function void full_step(int unsigned aw_lines, bit clear);
+      level_t level = full_condition[2];
+      level_t rise;
+      if (level == LOW || ring_full == HIGH || full_stale[2])
+        rise = LOW;
+      else if (level == HIGH && ring_full == LOW)
+        rise = HIGH;
+      else if (level == HIGH && full_span_from_low && !full_span_cleared && !clear)
+        rise = HIGH;
+      else
+        rise = UNKNOWN;
+      if (level == UNKNOWN) begin
+        if (full_stale[2])
+          full_span_from_low = 1'b0;
+        else if (ring_full != UNKNOWN) begin
+          full_span_from_low = ring_full == LOW;
+          full_span_cleared = 1'b0;
+        end
+        if (clear)
+          full_span_cleared = 1'b1;
+      end
+      if (rise == HIGH) begin
+        full_event = HIGH;
+        full_rises++;
+      end else if (clear)
+        full_event = rise;
+      else if (rise == UNKNOWN && full_event == LOW)
+        full_event = UNKNOWN;
+      ring_full = level;
+      issue_line = (issue_line + aw_lines) & pointer_mask();
+      full_condition[2] = full_condition[1];
+      full_condition[1] = full_condition[0];
+      full_condition[0] = fill_full();
+      full_stale[2] = full_stale[1];
+      full_stale[1] = reloaded;
+      full_stale[0] = 1'b0;
+      if (reloaded)
+        full_condition[1] = reload_condition;
+      reloaded = 1'b0;
+    endfunction
+
+    function void step(longint unsigned edge_number, int unsigned okay_lines, bit error, bit in_reset,
+                       int unsigned aw_lines = 0);
       int unsigned fill_next;
       int unsigned level_before = level;
       bit above_next;
       bit rise;
       bit clear = 1'b0;
+      bit full_clear = 1'b0;
       if (in_reset) begin
         reset();
       end else begin
@@ -500,11 +596,16 @@
               WM_LEVEL: level = pending[i].value & 32'h001F_FFFF;
               WM_READ_POINTER: read_line = pending[i].value & 32'h001F_FFFF;
               WM_CLEAR: clear = 1'b1;
+              WM_FULL_CLEAR: full_clear = 1'b1;
               WM_RING_CONFIG: begin
+                reload_condition = full_against(32'd1 << ((pending[i].value != '1) ? ring_log2_of(pending[i].value)
+                                                                                     : size_log2));
+                reloaded = 1'b1;
                 if (pending[i].value != '1)
                   size_log2 = ring_log2_of(pending[i].value);
                 write_line = 0;
                 read_line = 0;
+                issue_line = 0;
               end
               WM_RESTART: begin
                 write_line = pending[i].value & pointer_mask();
@@ -530,12 +631,15 @@
         fill = fill_next;
         level_seen = level_before;
         above = above_next;
+        full_step(aw_lines, full_clear);
       end
       history[edge_number % HISTORY].edge_number = edge_number;
       history[edge_number % HISTORY].above = above;
       history[edge_number % HISTORY].event_set = event_set;
       history[edge_number % HISTORY].write_line = write_line;
       history[edge_number % HISTORY].level = level;
+      history[edge_number % HISTORY].ring_full = ring_full;
+      history[edge_number % HISTORY].full_event = full_event;
     endfunction
 
     function bit known(longint unsigned edge_number);
diff -ru a/tb/dtu_tb.sv b/tb/dtu_tb.sv
--- a/tb/dtu_tb.sv
+++ b/tb/dtu_tb.sv
@@ -403,7 +403,7 @@
       if (!watermark_on)
         return;
       for (int i = 0; i < port_delays * port_offsets; i++)
-        watermark[i].step(vif.cycle, b_okay_lines, b_error, !vif.rst_n);
+        watermark[i].step(vif.cycle, b_okay_lines, b_error, !vif.rst_n, aw_lines);
     endfunction
 
     function void watermark_write(reg_op op);
@@ -420,6 +420,9 @@
           master = 1'b0;
         end
         REG_EVENTS: begin
+          if (op.wdata[EVENT_RING_FULL])
+            for (int i = 0; i < port_delays * port_offsets; i++)
+              watermark[i].post(op.start_cycle + longint'(write_delay(i)), WM_FULL_CLEAR, 0);
           if (!op.wdata[EVENT_RING_WATERMARK])
             return;
           cause = WM_CLEAR;
@@ -439,10 +442,13 @@
         watermark[i].post(op.start_cycle + longint'(master ? master_delay(i) : write_delay(i)), cause, value);
     endfunction
 
+    // a ring-full bit that the model does not know is not judged
     function bit watermark_matches(logic [15:0] word, logic [31:0] data, watermark_state_t state);
       case (word)
-        REG_STATUS: return data[STATUS_RING_ABOVE_WATERMARK] == state.above;
-        REG_EVENTS: return data[EVENT_RING_WATERMARK] == state.event_set;
+        REG_STATUS: return data[STATUS_RING_ABOVE_WATERMARK] == state.above &&
+                           (state.ring_full == UNKNOWN || data[STATUS_RING_FULL] == state.ring_full[0]);
+        REG_EVENTS: return data[EVENT_RING_WATERMARK] == state.event_set &&
+                           (state.full_event == UNKNOWN || data[EVENT_RING_FULL] == state.full_event[0]);
         REG_RING_WR_PTR: return data == 32'(state.write_line);
         default: return data == 32'(state.level);
       endcase
@@ -450,8 +456,8 @@
 
     function string watermark_expected(logic [15:0] word, watermark_state_t state);
       case (word)
-        REG_STATUS: return $sformatf("RING_ABOVE_WATERMARK %0d", state.above);
-        REG_EVENTS: return $sformatf("RING_WATERMARK event %0d", state.event_set);
+        REG_STATUS: return $sformatf("RING_ABOVE_WATERMARK %0d, RING_FULL %s", state.above, state.ring_full.name());
+        REG_EVENTS: return $sformatf("RING_WATERMARK event %0d, RING_FULL event %s", state.event_set, state.full_event.name());
         REG_RING_WR_PTR: return $sformatf("RING_WR_PTR %0d", state.write_line);
         default: return $sformatf("LEVEL %0d", state.level);
       endcase
@@ -512,6 +518,17 @@
           watermark[i].unsure_until = last_edge;
     endfunction
 
+    // the first timing still in play
+    function void port_timing_of(output int write, output int master, output int read);
+      for (int i = port_delays * port_offsets - 1; i >= 0; i--)
+        for (int r = port_delays - 1; r >= 0; r--)
+          if (port_timing[i][r]) begin
+            write = write_delay(i);
+            master = master_delay(i);
+            read = r;
+          end
+    endfunction
+
     // (watermark write delay, AXI master write delay, read delay) of every timing still in play
     function string port_timing_text(output int timings);
       string text = "";
@@ -690,6 +707,9 @@
     int b_grant = 0;
     longint unsigned b_grant_edge = 0;
 
+    // lines whose burst address was taken at this edge
+    int unsigned aw_lines = 0;
+
     // responses completed at this edge
     int unsigned b_okay_lines = 0;
     bit b_error = 1'b0;
@@ -766,6 +786,7 @@
     endfunction
 
     function void axi_step();
+      aw_lines = 0;
       b_okay_lines = 0;
       b_error = 1'b0;
       if (!vif.rst_n) begin
@@ -818,6 +839,7 @@
           b.index = bursts_issued;
           b.due = 0;
           aw_queue.push_back(b);
+          aw_lines = b.beats;
           bursts_issued++;
           issue_ptr = (issue_ptr + longint'(b.beats)) & ptr_mask();
         end
@@ -3430,9 +3452,327 @@
       wait_init();
       reg_expect(REG_RING_WATERMARK, '1, 32'd0, "after the core reset");
       expect_watermark(1'b0, 1'b0, "after the core reset");
+      ring_full_event();
       note($sformatf("%0d reads judged against the watermark model", watermark_reads));
     endtask
 
+    task expect_full(bit full, bit event_set, string what);
+      reg_expect(REG_STATUS, 32'd1 << STATUS_RING_FULL, 32'(full) << STATUS_RING_FULL, what);
+      reg_expect(REG_EVENTS, 32'd1 << EVENT_RING_FULL, 32'(event_set) << EVENT_RING_FULL, what);
+    endtask
+
+    task clear_full_event();
+      reg_write(REG_EVENTS, 32'd1 << EVENT_RING_FULL);
+    endtask
+
+    // Single-page writes to new huge pages in sets 48 to 51 of every slice. The first 128 after a reset or a
+    // harvest take the ways, and every later one evicts one range word.
+    int word_writes = 0;
+
+    function void push_words(int words);
+      int writes = words + ((word_writes < 128) ? 128 - word_writes : 0);
+      for (int i = 0; i < writes; i++) begin
+        push_page(fresh_hpn(word_writes % NUM_SLICES, 48 + (word_writes / NUM_SLICES) % 4), random_below(512),
+                  tracked_func());
+        word_writes++;
+      end
+    endfunction
+
+    // the trigger of a timed trial evicts one range word from set 52 of slice 0, once four writes fill it
+    function void push_trigger();
+      push_page(fresh_hpn(0, 52), random_below(512), tracked_func());
+    endfunction
+
+    // one free line and three words waiting in the packer, so that the next word fills the ring
+    task full_trial_ready(bit ring_full);
+      if (ring_full)
+        reg_write(REG_RING_RD_PTR, 32'((rd_ptr_posted + 1) & ptr_mask()));
+      clear_full_event();
+      push_words(3);
+      wait_writes_taken(1000);
+      wait_cycles(300);
+    endtask
+
+    // Timed trials of the ring-full event. The trigger write is offered trigger_wait clk edges after a reg_clk edge,
+    // and op is presented request_wait + 1 reg_clk edges after it. The offset is the edge that takes the trigger
+    // write less the edge of the request; reg_clk is 5 clk periods, so every offset can be reached.
+    int full_base = 0;
+    bit full_outcome[string][int];
+
+    task full_probe(string probe, int offset, output int taken);
+      reg_op op;
+      logic [31:0] data;
+      int delta = offset - full_base;
+      int request_wait = (delta < 1) ? (5 - delta) / 5 : 0;
+      int trigger_wait = delta + 5 * request_wait;
+      bit outcome;
+      case (probe)
+        "status": op = new_op(1'b0, REG_STATUS, 0);
+        "clear": op = new_op(1'b1, REG_EVENTS, 32'd1 << EVENT_RING_FULL);
+        "others": op = new_op(1'b1, REG_EVENTS, 32'h0000_000F);
+        default: op = new_op(1'b1, REG_RING_RD_PTR, 32'((rd_ptr_posted + 1) & ptr_mask()));
+      endcase
+      @(posedge vif.reg_clk);
+      fork
+        begin
+          wait_cycles(trigger_wait);
+          push_trigger();
+        end
+        begin
+          repeat (request_wait + 1)
+            @(posedge vif.reg_clk);
+          #0.5;
+          reg_queue.push_back(op);
+        end
+      join
+      reg_wait(op);
+      wait_writes_taken(1000);
+      taken = int'(longint'(ref_model.log[$].cycle) - longint'(op.start_cycle));
+      if (probe == "status")
+        outcome = op.rdata[STATUS_RING_FULL];
+      else begin
+        reg_read(REG_EVENTS, data);
+        outcome = data[EVENT_RING_FULL];
+      end
+      if (full_outcome.exists(probe) && full_outcome[probe].exists(taken) && full_outcome[probe][taken] != outcome)
+        fail($sformatf("ring-full %s trial at offset %0d gave %0d, and %0d before", probe, taken, outcome,
+                       full_outcome[probe][taken]));
+      full_outcome[probe][taken] = outcome;
+      full_trial_ready(probe != "pulse");
+    endtask
+
+    // The first offset at which a probe gives the other outcome. The offsets tried before it give first_outcome,
+    // those from it on the other one, and the offset just before it was tried.
+    function int full_boundary(string probe, bit first_outcome);
+      int boundary = 0;
+      int changes = 0;
+      bit last = first_outcome;
+      string outcomes = "";
+      int offsets[$];
+      foreach (full_outcome[probe][offset]) begin
+        int place = 0;
+        while (place < offsets.size() && offsets[place] < offset)
+          place++;
+        offsets.insert(place, offset);
+      end
+      foreach (offsets[i]) begin
+        outcomes = {outcomes, $sformatf(" %0d:%0d", offsets[i], full_outcome[probe][offsets[i]])};
+        if (full_outcome[probe][offsets[i]] != last) begin
+          changes++;
+          boundary = offsets[i];
+          last = full_outcome[probe][offsets[i]];
+        end
+      end
+      note($sformatf("ring-full %s trials (offset:outcome):%s", probe, outcomes));
+      if (changes != 1 || !full_outcome[probe].exists(boundary - 1))
+        fail($sformatf("the ring-full %s trials do not change once from %0d between two neighbouring offsets",
+                       probe, first_outcome));
+      return boundary;
+    endfunction
+
+    // every offset from centre - span to centre + span
+    task full_sweep(string probe, int centre, int span);
+      int taken;
+      for (int offset = centre - span; offset <= centre + span; offset++)
+        full_probe(probe, offset, taken);
+    endtask
+
+    task ring_full_event();
+      logic [31:0] data;
+      logic [31:0] status;
+      int bursts;
+      int write_edge;
+      int master_edge;
+      int read_edge;
+      int low;
+      int high;
+      int rise_edge;
+      int event_edge;
+      int fill_edge;
+      int boundary;
+      consumer_on = 1'b0;
+      ring_config(6);
+      write_level(0);
+      reg_write(REG_EVENTS, 32'h0000_001F);
+      word_writes = 0;
+      push_words(0);
+      for (int i = 0; i < 4; i++)
+        push_trigger();
+      wait_writes_taken(4000);
+      wait_log_idle(4000);
+      reg_expect(REG_RING_WR_PTR, '1, 32'd0, "ways taken, no word logged");
+      expect_full(1'b0, 1'b0, "empty ring");
+
+      // filled by the log path with eight words waiting; writes of 0 and of the other bits leave the event
+      push_words(4 * 64 + 8);
+      wait_writes_taken(8000);
+      wait_cycles(500);
+      reg_expect(REG_RING_WR_PTR, '1, 32'd64, "ring filled");
+      expect_full(1'b1, 1'b1, "ring filled by the log path");
+      reg_write(REG_EVENTS, 32'd0);
+      expect_full(1'b1, 1'b1, "write of 0 to EVENTS bit 4");
+      reg_write(REG_EVENTS, 32'h0000_000F);
+      expect_full(1'b1, 1'b1, "write of 1 to EVENTS bits 0 to 3");
+      clear_full_event();
+      expect_full(1'b1, 1'b0, "event cleared while RING_FULL holds");
+      wait_cycles(300);
+      expect_full(1'b1, 1'b0, "RING_FULL held");
+
+      // a freed line that waiting words fill again at once: RING_FULL falls and rises again
+      reg_write(REG_RING_RD_PTR, 32'd1);
+      wait_cycles(100);
+      expect_full(1'b1, 1'b1, "RING_FULL fell and rose again after the event was cleared");
+      reg_write(REG_RING_RD_PTR, 32'd2);
+      wait_cycles(100);
+      expect_full(1'b1, 1'b1, "RING_FULL fell and rose again with the event set");
+      clear_full_event();
+
+      // Timed trials. The RING_FULL rise is found against the STATUS read, and from it the edge at which a clear
+      // must meet the rise and the edge at which a RING_RD_PTR write must meet the fill.
+      port_timing_of(write_edge, master_edge, read_edge);
+      full_trial_ready(1'b1);
+      reg_idle_gaps = 1'b0;
+      full_base = 0;
+      full_probe("status", 1, full_base);
+      full_base--;
+      full_probe("status", -200, low);
+      full_probe("status", 20, high);
+      if (!full_outcome["status"][low] || full_outcome["status"][high])
+        fail("the ring-full status trials do not bracket the rise of RING_FULL");
+      while (high - low > 1) begin
+        int middle;
+        full_probe("status", (low + high) / 2, middle);
+        if (middle <= low || middle >= high)
+          fail($sformatf("ring-full status trial aimed between offsets %0d and %0d taken at %0d", low, high, middle));
+        if (full_outcome["status"][middle])
+          low = middle;
+        else
+          high = middle;
+      end
+      full_probe("status", low - 1, boundary);
+      full_probe("status", high + 1, boundary);
+      boundary = full_boundary("status", 1'b1);
+      rise_edge = read_edge - (boundary - 1);
+      full_sweep("clear", write_edge - rise_edge, 3);
+      event_edge = write_edge - full_boundary("clear", 1'b0);
+      full_sweep("others", write_edge - rise_edge, 3);
+      foreach (full_outcome["others"][offset])
+        if (!full_outcome["others"][offset])
+          fail($sformatf("a write of 1 to EVENTS bits 0 to 3 cleared the ring-full event (offset %0d)", offset));
+      full_sweep("pulse", master_edge - rise_edge + 3, 3);
+      fill_edge = master_edge - full_boundary("pulse", 1'b1);
+      reg_idle_gaps = 1'b1;
+      note($sformatf("after the trigger write: fill pointer at edge %0d, RING_FULL rises at %0d, event set at %0d",
+                     fill_edge, rise_edge, event_edge));
+      if (rise_edge - fill_edge != 3)
+        fail($sformatf("RING_FULL rises %0d edges after the fill pointer leaves no free line, expected 3",
+                       rise_edge - fill_edge));
+      if (event_edge != rise_edge)
+        fail($sformatf("the ring-full event is set %0d edges after the rise of RING_FULL, expected at the rise with the rise winning over a clear",
+                       event_edge - rise_edge));
+
+      // filled and drained between two reads of STATUS
+      push_words(1);
+      wait_writes_taken(1000);
+      wait_log_idle(4000);
+      reg_write(REG_RING_RD_PTR, 32'((issue_ptr - 64 + 3) & ptr_mask()));
+      clear_full_event();
+      expect_full(1'b0, 1'b0, "three free lines");
+      push_words(12);
+      wait_writes_taken(2000);
+      wait_cycles(400);
+      reg_write(REG_RING_RD_PTR, 32'((rd_ptr_posted + 3) & ptr_mask()));
+      expect_full(1'b0, 1'b1, "ring filled and drained between two reads of STATUS");
+
+      // a ring configuration write taken while the event is set
+      push_words(12);
+      wait_writes_taken(2000);
+      wait_log_idle(4000);
+      expect_full(1'b1, 1'b1, "ring full again");
+      ring_config(6);
+      reg_expect(REG_RING_WR_PTR, '1, 32'd0, "ring write taken with the ring full");
+      expect_full(1'b0, 1'b1, "ring write taken while the event is set");
+      clear_full_event();
+      expect_full(1'b0, 1'b0, "event cleared after a ring write");
+
+      // A RING_SIZE write alone, taken with as many lines in use as the new size. For one cycle the ring room
+      // comes from the old pointers against the new size and RING_FULL reads 1, which must set no event.
+      ring_config(7);
+      push_words(4 * 64);
+      wait_writes_taken(8000);
+      wait_log_idle(4000);
+      set_tracking(1'b0);
+      wait_log_idle(4000);
+      reg_expect(REG_RING_WR_PTR, '1, 32'd64, "64 lines in a ring of 128");
+      reg_write(REG_EVENTS, 32'h0000_001F);
+      reg_expect(REG_EVENTS, '1, 32'd0, "events cleared before the RING_SIZE write");
+      reg_read(REG_STATUS, status);
+      if (status[STATUS_RING_FULL] || !status[STATUS_LOG_IDLE])
+        fail($sformatf("STATUS 0x%08h before the RING_SIZE write, expected RING_FULL 0 and LOG_IDLE 1", status));
+      bursts = bursts_issued;
+      ring_config_taken = 1'b1;
+      reg_write(REG_RING_SIZE, 32'd6);
+      ring_config_taken = 1'b0;
+      ring_log2 = 6;
+      issue_ptr = 0;
+      read_ptr = 0;
+      rd_ptr_posted = 0;
+      memory.delete();
+      acked_ptr.delete();
+      parser_restart(harvests);
+      reg_expect(REG_EVENTS, '1, 32'd0, "RING_SIZE write with the lines in use equal to the new size");
+      wait_cycles(200);
+      reg_expect(REG_EVENTS, '1, 32'd0, "200 cycles after the RING_SIZE write");
+      reg_expect(REG_STATUS, '1, status, "after the RING_SIZE write");
+      reg_expect(REG_RING_SIZE, '1, 32'd6, "after the RING_SIZE write");
+      reg_expect(REG_RING_WR_PTR, '1, 32'd0, "after the RING_SIZE write");
+      reg_expect(REG_RING_RD_PTR, '1, 32'd0, "after the RING_SIZE write");
+      reg_expect(REG_RING_WATERMARK, '1, 32'd0, "after the RING_SIZE write");
+      if (bursts_issued != bursts)
+        fail($sformatf("%0d bursts issued after the RING_SIZE write with tracking off", bursts_issued - bursts));
+      set_tracking(1'b1);
+
+      // a rise during a harvest, which waits for ring room
+      push_words(4 * 48);
+      wait_writes_taken(8000);
+      wait_log_idle(4000);
+      expect_full(1'b0, 1'b0, "48 lines in the ring");
+      start_harvest();
+      wait_cycles(2000);
+      reg_expect(REG_STATUS, (32'd1 << STATUS_HARVEST_BUSY) | (32'd1 << STATUS_RING_FULL),
+                 (32'd1 << STATUS_HARVEST_BUSY) | (32'd1 << STATUS_RING_FULL), "harvest held by a full ring");
+      reg_expect(REG_EVENTS, 32'd1 << EVENT_RING_FULL, 32'd1 << EVENT_RING_FULL, "ring filled during a harvest");
+      reg_write(REG_RING_RD_PTR, 32'(issue_ptr));
+      wait_harvest_done(20000);
+      harvests++;
+      word_writes = 0;
+      expect_full(1'b0, 1'b1, "harvest done after the ring had room");
+      clear_full_event();
+
+      // a rise in the log-lost state, from a RING_RD_PTR write exactly the size behind the issued lines
+      error_for[bursts_issued + 1] = 2'b10;
+      push_words(40);
+      wait_writes_taken(8000);
+      wait_cycles(500);
+      if (!error_seen)
+        fail("no burst reached the scripted error response");
+      reg_expect(REG_STATUS, 32'd1 << STATUS_LOG_LOST, 32'd1 << STATUS_LOG_LOST, "after an error response");
+      expect_full(1'b0, 1'b0, "log-lost state");
+      reg_write(REG_RING_RD_PTR, 32'((issue_ptr - 64) & ptr_mask()));
+      expect_full(1'b1, 1'b1, "rise in the log-lost state");
+
+      // reg_rst_n alone keeps the event; rst_n clears it, and the rise of RING_FULL after the reset sets none
+      #0.7;
+      vif.reg_rst_n = 1'b0;
+      repeat (4) @(posedge vif.reg_clk);
+      #1.3;
+      vif.reg_rst_n = 1'b1;
+      expect_full(1'b1, 1'b1, "after reg_rst_n");
+      core_reset(1'b0, 8);
+      wait_init();
+      expect_full(1'b0, 1'b0, "after the core reset");
+    endtask
+
     task run();
       int seed = 1;
       int limit_us = 400;
