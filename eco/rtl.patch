diff -ru a/rtl/dtu_axi_master.sv b/rtl/dtu_axi_master.sv
--- a/rtl/dtu_axi_master.sv
+++ b/rtl/dtu_axi_master.sv
@@ -40,6 +40,7 @@
   output logic [5:0]           written_words,
   output logic [5:0]           dropped_words,
   output logic                 ring_full,
+  output logic                 ring_full_rise,
   output logic                 idle,
 
   output logic [20:0]          write_line,
@@ -473,13 +474,21 @@
     end
   end
 
-  // status
+  // Status, and the edge at which RING_FULL rises. In the cycle after a reload the ring room is still taken from
+  // the lead of the old pointers against the new size, so RING_FULL can rise there for one cycle, and that rise
+  // is no event.
+  logic room_stale;
+
+  assign ring_full_rise = ring_room == '0 && !ring_full && !room_stale;
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       ring_full <= 1'b0;
+      room_stale <= 1'b0;
       idle <= 1'b0;
     end else begin
       ring_full <= ring_room == '0;
+      room_stale <= reload;
       idle <= packer_idle && complete_pointer == send_pointer && !axi_wvalid && !axi_awvalid
               && outstanding == '0;
     end
diff -ru a/rtl/dtu_registers.sv b/rtl/dtu_registers.sv
--- a/rtl/dtu_registers.sv
+++ b/rtl/dtu_registers.sv
@@ -26,6 +26,7 @@
   input  logic        epoch,
   input  logic        log_lost,
   input  logic        ring_full,
+  input  logic        ring_full_rise,
   input  logic        axi_idle,
   input  logic        merge_idle,
   input  logic        bist_busy,
@@ -49,6 +50,7 @@
   logic [31:0] words;
   logic [31:0] discarded;
   logic [2:0] events;
+  logic ring_full_event;
   logic log_idle;
   logic [31:0] own_data;
   logic read_stage;
@@ -122,6 +124,19 @@
       events <= events | event_set;
   end
 
+  // Ring-full event on the ungated clock, so that a fill and drain between two accesses is seen. RING_FULL rises
+  // for one cycle as the ring room leaves its reset value, while the summaries clear, and that rise is no event.
+  logic ring_full_clear;
+
+  assign ring_full_clear = bus_valid && bus_write && bus_addr == REGISTER_EVENTS && bus_wdata[4];
+
+  always_ff @(posedge clk) begin
+    if (!rst_n)
+      ring_full_event <= 1'b0;
+    else
+      ring_full_event <= (ring_full_rise && init_done) || (ring_full_event && !ring_full_clear);
+  end
+
   // counters, clocked only in a cycle that counts
   logic count_clk;
 
@@ -164,7 +179,7 @@
           REGISTER_ID: own_data <= BLOCK_ID;
           REGISTER_CONFIG: own_data <= 32'(NUM_SLICES);
           REGISTER_STATUS: own_data <= status;
-          REGISTER_EVENTS: own_data <= {29'd0, events};
+          REGISTER_EVENTS: own_data <= {27'd0, ring_full_event, 1'b0, events};
           REGISTER_CNT_WRITES: own_data <= writes;
           REGISTER_CNT_DROPPED: own_data <= dropped;
           REGISTER_CNT_WORDS: own_data <= words;
diff -ru a/rtl/sirente_dtu.sv b/rtl/sirente_dtu.sv
--- a/rtl/sirente_dtu.sv
+++ b/rtl/sirente_dtu.sv
@@ -120,6 +120,7 @@
   logic config_refused;
   logic log_lost;
   logic ring_full;
+  logic ring_full_rise;
   logic axi_idle;
   logic merge_idle;
   logic bist_busy;
@@ -154,6 +155,7 @@
     .epoch          (epoch),
     .log_lost       (log_lost),
     .ring_full      (ring_full),
+    .ring_full_rise (ring_full_rise),
     .axi_idle       (axi_idle),
     .merge_idle     (merge_idle),
     .bist_busy      (bist_busy),
@@ -445,6 +447,7 @@
     .written_words (written_words),
     .dropped_words (dropped_words),
     .ring_full     (ring_full),
+    .ring_full_rise(ring_full_rise),
     .idle          (axi_idle),
     .write_line    (write_line),
     .read_line     (read_line),
