diff --git a/rtl/dsu_result_buf.sv b/rtl/dsu_result_buf.sv
index 4511fb8..03cc33e 100644
--- a/rtl/dsu_result_buf.sv
+++ b/rtl/dsu_result_buf.sv
@@ -60,6 +60,9 @@ module dsu_result_buf
   logic [15:0]          pending_mask;
   logic                 pending_last;
   logic                 pending_empty;
+  logic [LINE_BITS-1:0] last_address;
+  logic                 sram_read;
+  logic [LINE_BITS-1:0] sram_address;
   logic                 st_empty;
   logic                 load;
   logic [15:0]          beat_mask;
@@ -71,9 +74,9 @@ module dsu_result_buf
   // Job walk
   // ---------------------------------------------------------------------------
 
-  // The SRAM holds its read data while no new read is issued, so a read is
-  // issued only when the data of the previous one leaves in this cycle. An
-  // idle drain reads the first line of a new job in the cycle it arrives.
+  // A read is issued only when the data of the previous one leaves in this
+  // cycle. An idle drain reads the first line of a new job in the cycle it
+  // arrives.
   assign end_byte = {5'd0, job_offset} + job_length - 9'd1;
 
   always_comb begin
@@ -165,6 +168,15 @@ module dsu_result_buf
     end
   end
 
+  // SRAM read data are valid for one cycle only, so while a read word waits
+  // for the store register, its line is read again in every cycle.
+  always_ff @(posedge clk) begin
+    last_address <= sram_address;
+  end
+
+  assign sram_read    = read_line | ~read_slot;
+  assign sram_address = read_slot ? read_address : last_address;
+
   // ---------------------------------------------------------------------------
   // Store channel
   // ---------------------------------------------------------------------------
@@ -210,8 +222,8 @@ module dsu_result_buf
 
   dsu_sram_2p u_sram_low (
     .clk           (clk),
-    .read_enable   (read_line),
-    .read_address  (read_address),
+    .read_enable   (sram_read),
+    .read_address  (sram_address),
     .read_data     (read_data_low),
     .write_enable  (write_enable),
     .write_address (write_address_low),
@@ -221,8 +233,8 @@ module dsu_result_buf
 
   dsu_sram_2p u_sram_high (
     .clk           (clk),
-    .read_enable   (read_line),
-    .read_address  (read_address),
+    .read_enable   (sram_read),
+    .read_address  (sram_address),
     .read_data     (read_data_high),
     .write_enable  (write_enable),
     .write_address (write_address_high),
diff --git a/rtl/dsu_seq.sv b/rtl/dsu_seq.sv
index fc696f3..7e750ae 100644
--- a/rtl/dsu_seq.sv
+++ b/rtl/dsu_seq.sv
@@ -1118,12 +1118,31 @@ module dsu_seq
 
   assign freeze = freeze_q;
 
-  assign a_read_enable       = stage0.a.read & ~freeze_q;
-  assign a_read_address_low  = stage0.a.address_low;
-  assign a_read_address_high = stage0.a.address_high;
-  assign b_read_enable       = stage0.b.read & ~freeze_q;
-  assign b_read_address_low  = stage0.b.address_low;
-  assign b_read_address_high = stage0.b.address_high;
+  // ---------------------------------------------------------------------------
+  // Reads again while frozen
+  // ---------------------------------------------------------------------------
+
+  // SRAM read data are valid for one cycle only. While the pipes are frozen,
+  // both streams read again the lines of the last cycle before the freeze,
+  // which the read stage holds, so that its word is valid when it ends.
+  logic [LINE_BITS-1:0] a_last_low;
+  logic [LINE_BITS-1:0] a_last_high;
+  logic [LINE_BITS-1:0] b_last_low;
+  logic [LINE_BITS-1:0] b_last_high;
+
+  always_ff @(posedge clk) begin
+    a_last_low  <= a_read_address_low;
+    a_last_high <= a_read_address_high;
+    b_last_low  <= b_read_address_low;
+    b_last_high <= b_read_address_high;
+  end
+
+  assign a_read_enable       = stage0.a.read | freeze_q;
+  assign a_read_address_low  = freeze_q ? a_last_low : stage0.a.address_low;
+  assign a_read_address_high = freeze_q ? a_last_high : stage0.a.address_high;
+  assign b_read_enable       = stage0.b.read | freeze_q;
+  assign b_read_address_low  = freeze_q ? b_last_low : stage0.b.address_low;
+  assign b_read_address_high = freeze_q ? b_last_high : stage0.b.address_high;
 
   assign a_release_valid = stage0.release_lines & ~freeze_q;
   assign a_release_lines = COUNT_BITS'(stage0.a_release);
diff --git a/tb/models/fakeregfile_128x64.sv b/tb/models/fakeregfile_128x64.sv
index b392d1a..8a79d87 100644
--- a/tb/models/fakeregfile_128x64.sv
+++ b/tb/models/fakeregfile_128x64.sv
@@ -1,8 +1,10 @@
 // =============================================================================
-// fakeregfile_128x64.sv  Simulation model of the two-port 128x64 SRAM
+// fakeregfile_128x64.sv  Strict simulation model of the two-port 128x64 SRAM
 // =============================================================================
 
-// Read data is registered at rclk and holds while ren_in is low. A read of the
+// A read-clock edge with ren_in low leaves the read data invalid: unknown in
+// a four-state simulator, and the complement of the last word read in a
+// two-state one, so that no read can rely on its data holding. A read of the
 // word written at the same edge returns the old contents.
 module fakeregfile_128x64 (
   input  logic        rclk,
@@ -17,10 +19,23 @@ module fakeregfile_128x64 (
 );
 
   logic [63:0] memory [0:127];
+  logic [63:0] word_read;
+
+  always_ff @(posedge rclk) begin
+    if (ren_in) begin
+      word_read <= memory[raddr_in];
+    end
+  end
 
   always_ff @(posedge rclk) begin
     if (ren_in) begin
       rdata_out <= memory[raddr_in];
+    end else begin
+`ifdef VERILATOR
+      rdata_out <= ~word_read;
+`else
+      rdata_out <= 'x;
+`endif
     end
   end
 
