diff --git a/rtl/dsu_result_buf.sv b/rtl/dsu_result_buf.sv
index 4511fb8..f464828 100644
--- a/rtl/dsu_result_buf.sv
+++ b/rtl/dsu_result_buf.sv
@@ -60,6 +60,10 @@ module dsu_result_buf
   logic [15:0]          pending_mask;
   logic                 pending_last;
   logic                 pending_empty;
+  logic [LINE_BITS-1:0] pending_address;
+  logic                 read_again;
+  logic                 sram_read;
+  logic [LINE_BITS-1:0] sram_address;
   logic                 st_empty;
   logic                 load;
   logic [15:0]          beat_mask;
@@ -71,9 +75,9 @@ module dsu_result_buf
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
@@ -165,6 +169,18 @@ module dsu_result_buf
     end
   end
 
+  // SRAM read data are valid for one cycle only, so a line that waits for the
+  // store register is read again in every cycle that it waits.
+  always_ff @(posedge clk) begin
+    if (read_issue) begin
+      pending_address <= read_address;
+    end
+  end
+
+  assign read_again   = ~read_slot & ~pending_empty;
+  assign sram_read    = read_line | read_again;
+  assign sram_address = read_again ? pending_address : read_address;
+
   // ---------------------------------------------------------------------------
   // Store channel
   // ---------------------------------------------------------------------------
@@ -210,8 +226,8 @@ module dsu_result_buf
 
   dsu_sram_2p u_sram_low (
     .clk           (clk),
-    .read_enable   (read_line),
-    .read_address  (read_address),
+    .read_enable   (sram_read),
+    .read_address  (sram_address),
     .read_data     (read_data_low),
     .write_enable  (write_enable),
     .write_address (write_address_low),
@@ -221,8 +237,8 @@ module dsu_result_buf
 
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
index fc696f3..f10a227 100644
--- a/rtl/dsu_seq.sv
+++ b/rtl/dsu_seq.sv
@@ -1118,17 +1118,58 @@ module dsu_seq
 
   assign freeze = freeze_q;
 
-  assign a_read_enable       = stage0.a.read & ~freeze_q;
-  assign a_read_address_low  = stage0.a.address_low;
-  assign a_read_address_high = stage0.a.address_high;
-  assign b_read_enable       = stage0.b.read & ~freeze_q;
-  assign b_read_address_low  = stage0.b.address_low;
-  assign b_read_address_high = stage0.b.address_high;
-
-  assign a_release_valid = stage0.release_lines & ~freeze_q;
-  assign a_release_lines = COUNT_BITS'(stage0.a_release);
-  assign b_release_valid = stage0.release_lines & ~freeze_q;
-  assign b_release_lines = COUNT_BITS'(stage0.b_release);
+  // ---------------------------------------------------------------------------
+  // Read stage reads and line release
+  // ---------------------------------------------------------------------------
+
+  // SRAM read data are valid for one cycle only, so while the pipes are
+  // frozen each stream reads the read stage's lines again in every cycle.
+  // The lines of an operation are released when its last slot leaves the
+  // read stage, so that no line is written while it may still be read again.
+  logic                 read_stage_a_read;
+  logic [LINE_BITS-1:0] read_stage_a_low;
+  logic [LINE_BITS-1:0] read_stage_a_high;
+  logic                 read_stage_b_read;
+  logic [LINE_BITS-1:0] read_stage_b_low;
+  logic [LINE_BITS-1:0] read_stage_b_high;
+  logic                 read_stage_release;
+  logic [5:0]           read_stage_a_release;
+  logic [5:0]           read_stage_b_release;
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      read_stage_a_read  <= 1'b0;
+      read_stage_b_read  <= 1'b0;
+      read_stage_release <= 1'b0;
+    end else if (!freeze_q) begin
+      read_stage_a_read  <= stage0.a.read;
+      read_stage_b_read  <= stage0.b.read;
+      read_stage_release <= stage0.release_lines;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (!freeze_q) begin
+      read_stage_a_low     <= stage0.a.address_low;
+      read_stage_a_high    <= stage0.a.address_high;
+      read_stage_b_low     <= stage0.b.address_low;
+      read_stage_b_high    <= stage0.b.address_high;
+      read_stage_a_release <= stage0.a_release;
+      read_stage_b_release <= stage0.b_release;
+    end
+  end
+
+  assign a_read_enable       = freeze_q ? read_stage_a_read : stage0.a.read;
+  assign a_read_address_low  = freeze_q ? read_stage_a_low : stage0.a.address_low;
+  assign a_read_address_high = freeze_q ? read_stage_a_high : stage0.a.address_high;
+  assign b_read_enable       = freeze_q ? read_stage_b_read : stage0.b.read;
+  assign b_read_address_low  = freeze_q ? read_stage_b_low : stage0.b.address_low;
+  assign b_read_address_high = freeze_q ? read_stage_b_high : stage0.b.address_high;
+
+  assign a_release_valid = read_stage_release & ~freeze_q;
+  assign a_release_lines = COUNT_BITS'(read_stage_a_release);
+  assign b_release_valid = read_stage_release & ~freeze_q;
+  assign b_release_lines = COUNT_BITS'(read_stage_b_release);
 
   assign s0_valid         = stage0.valid;
   assign s0_word_end      = stage0.word_end;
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
 
