diff -ruN a/rtl/dtu_axi_master.sv b/rtl/dtu_axi_master.sv
--- a/rtl/dtu_axi_master.sv
+++ b/rtl/dtu_axi_master.sv
@@ -40,7 +40,12 @@
   output logic [5:0]           written_words,
   output logic [5:0]           dropped_words,
   output logic                 ring_full,
-  output logic                 idle
+  output logic                 idle,
+
+  output logic [20:0]          write_line,
+  output logic [20:0]          read_line,
+  output logic [20:0]          ring_size,
+  output logic [20:0]          ring_mask
 );
 
   localparam int LINE_BITS = LINE_PTR_BITS;
@@ -55,12 +60,8 @@
   // ring registers
   logic [47:12] base;
   logic [4:0] size_log2;
-  logic [LINE_BITS-1:0] ring_size;
-  logic [LINE_BITS-1:0] ring_mask;
   logic [LINE_BITS-1:0] issue_line;
   logic [LINE_BITS-1:0] fill_line;
-  logic [LINE_BITS-1:0] write_line;
-  logic [LINE_BITS-1:0] read_line;
   logic [LINE_BITS-1:0] restart_line;
   logic [47:6] issue_address;
   logic reload;
diff -ruN a/rtl/dtu_registers.sv b/rtl/dtu_registers.sv
--- a/rtl/dtu_registers.sv
+++ b/rtl/dtu_registers.sv
@@ -19,6 +19,7 @@
   input  logic [31:0] ingest_data,
   input  logic [31:0] axi_data,
   input  logic [31:0] bist_data,
+  input  logic [20:0] watermark_data,
 
   input  logic        init_done,
   input  logic        harvest_busy,
@@ -92,7 +93,7 @@
       read_stage <= bus_valid;
       access_done <= read_stage;
       if (read_stage)
-        access_rdata <= own_data | ingest_data | axi_data | bist_data;
+        access_rdata <= own_data | ingest_data | axi_data | bist_data | {11'd0, watermark_data};
     end
   end
 
diff -ruN a/rtl/dtu_ring_watermark.sv b/rtl/dtu_ring_watermark.sv
--- a/rtl/dtu_ring_watermark.sv
+++ b/rtl/dtu_ring_watermark.sv
@@ -0,0 +1,105 @@
+module dtu_ring_watermark
+  import dtu_pkg::*;
+(
+  input  logic                     clk,
+  input  logic                     rst_n,
+  input  logic                     test_mode,
+
+  input  logic [LINE_PTR_BITS-1:0] write_line,
+  input  logic [LINE_PTR_BITS-1:0] read_line,
+  input  logic [LINE_PTR_BITS-1:0] ring_size,
+  input  logic [LINE_PTR_BITS-1:0] ring_mask,
+
+  input  logic                     bus_valid,
+  input  logic                     bus_write,
+  input  logic [13:0]              bus_addr,
+  input  logic [31:0]              bus_wdata,
+  output logic [LINE_PTR_BITS-1:0] read_data
+);
+
+  localparam logic [13:0] REGISTER_RING_WATERMARK = 14'h0016;
+
+  logic [LINE_PTR_BITS-1:0] level;
+  logic [LINE_PTR_BITS-1:0] fill;
+  logic above;
+  logic watermark_event;
+
+  // level and read data, clocked only in reset, on bus cycles and at the level's load
+  logic level_write;
+  logic register_clk;
+
+  dtu_clock_gate u_register_gate (
+    .clk        (clk),
+    .enable     (!rst_n || bus_valid || level_write),
+    .test_enable(test_mode),
+    .gated_clk  (register_clk)
+  );
+
+  // The level is loaded one edge after the bus write, so that it meets the fill of the same edge in stage 2. The
+  // bus data holds until the port's next access, at least three cycles later.
+  always_ff @(posedge register_clk) begin
+    if (!rst_n) begin
+      level_write <= 1'b0;
+      level <= '0;
+    end else begin
+      level_write <= bus_valid && bus_write && bus_addr == REGISTER_RING_WATERMARK;
+      if (level_write)
+        level <= bus_wdata[LINE_PTR_BITS-1:0];
+    end
+  end
+
+  // fill from the acknowledged pointers
+  logic [LINE_PTR_BITS-1:0] lead;
+  logic ahead;
+
+  assign lead = (write_line - read_line) & ring_mask;
+
+  // A lead above the ring size means the read pointer was written ahead of the write pointer, and the fill is then 0.
+  // The size is a power of two and the mask spans twice the size, so such a lead has the size bit and a lower bit set.
+  // This test takes the place of a comparator behind the subtractor, to keep the path short on the core clock.
+  assign ahead = (lead & ring_size) != '0 && (lead & (ring_mask >> 1)) != '0;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n)
+      fill <= '0;
+    else
+      fill <= ahead ? '0 : lead;
+  end
+
+  // condition and event, a rise wins over a clear in the same cycle
+  logic above_next;
+  logic rise;
+  logic event_clear;
+
+  assign above_next = level != '0 && fill >= level;
+  assign rise = above_next && !above;
+  assign event_clear = bus_valid && bus_write && bus_addr == REGISTER_EVENTS && bus_wdata[3];
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      above <= 1'b0;
+      watermark_event <= 1'b0;
+    end else begin
+      above <= above_next;
+      watermark_event <= rise || (watermark_event && !event_clear);
+    end
+  end
+
+  // reads
+  always_ff @(posedge register_clk) begin
+    if (!rst_n) begin
+      read_data <= '0;
+    end else begin
+      read_data <= '0;
+      if (bus_valid && !bus_write) begin
+        case (bus_addr)
+          REGISTER_RING_WATERMARK: read_data <= level;
+          REGISTER_STATUS: read_data <= LINE_PTR_BITS'({above, 7'd0});
+          REGISTER_EVENTS: read_data <= LINE_PTR_BITS'({watermark_event, 3'd0});
+          default: read_data <= '0;
+        endcase
+      end
+    end
+  end
+
+endmodule
diff -ruN a/rtl/sirente_dtu.sv b/rtl/sirente_dtu.sv
--- a/rtl/sirente_dtu.sv
+++ b/rtl/sirente_dtu.sv
@@ -81,6 +81,7 @@
   logic [31:0] ingest_data;
   logic [31:0] axi_data;
   logic [31:0] bist_data;
+  logic [LINE_PTR_BITS-1:0] watermark_data;
 
   dtu_reg_port u_reg_port (
     .reg_clk     (reg_clk),
@@ -143,6 +144,7 @@
     .ingest_data    (ingest_data),
     .axi_data       (axi_data),
     .bist_data      (bist_data),
+    .watermark_data (watermark_data),
     .init_done      (init_done),
     .harvest_busy   (harvest_busy),
     .epoch          (epoch),
@@ -371,6 +373,11 @@
     .idle         (packer_idle)
   );
 
+  logic [LINE_PTR_BITS-1:0] write_line;
+  logic [LINE_PTR_BITS-1:0] read_line;
+  logic [LINE_PTR_BITS-1:0] ring_size;
+  logic [LINE_PTR_BITS-1:0] ring_mask;
+
   // The AXI master is clocked while it has work or one of its registers or a beat is on its way, and for seven cycles
   // after, in which its ring room, beat flags, status and one-cycle outputs settle. A write response comes only for
   // an outstanding burst, while the master is not idle, so axi_bvalid, which arrives late from its port, is no term.
@@ -434,7 +441,27 @@
     .written_words (written_words),
     .dropped_words (dropped_words),
     .ring_full     (ring_full),
-    .idle          (axi_idle)
+    .idle          (axi_idle),
+    .write_line    (write_line),
+    .read_line     (read_line),
+    .ring_size     (ring_size),
+    .ring_mask     (ring_mask)
+  );
+
+  // fill watermark
+  dtu_ring_watermark u_ring_watermark (
+    .clk       (clk),
+    .rst_n     (core_rst_n),
+    .test_mode (test_mode),
+    .write_line(write_line),
+    .read_line (read_line),
+    .ring_size (ring_size),
+    .ring_mask (ring_mask),
+    .bus_valid (bus_valid),
+    .bus_write (bus_write),
+    .bus_addr  (bus_addr),
+    .bus_wdata (bus_wdata),
+    .read_data (watermark_data)
   );
 
   // memory test
