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
diff --git a/tb/dsu_tb.sv b/tb/dsu_tb.sv
index a59e828..9eb5571 100644
--- a/tb/dsu_tb.sv
+++ b/tb/dsu_tb.sv
@@ -42,6 +42,7 @@ module dsu_tb_env (
   localparam int KIND_OPERATION = 'h01;
   localparam int KIND_RESET     = 'h02;
   localparam int KIND_HOLD      = 'h03;
+  localparam int KIND_PAUSE     = 'h04;
   localparam int KIND_END       = 'hFF;
 
   localparam int FLAG_WAIT_STORE     = 0;
@@ -91,6 +92,11 @@ module dsu_tb_env (
   int rec_beats   [MAX_RECORDS];
   int rec_cycles  [MAX_RECORDS];
   int rec_delayed [MAX_RECORDS];
+  int rec_b_delayed[MAX_RECORDS];
+  int rec_b_cycles[MAX_RECORDS];
+  int rec_pause_beat  [MAX_RECORDS];
+  int rec_pause_cycles[MAX_RECORDS];
+  bit pause_started   [MAX_RECORDS];
   bit rec_hold_st [MAX_RECORDS];
   bit rec_hold_cpl[MAX_RECORDS];
   int rec_base    [MAX_RECORDS];
@@ -205,9 +211,12 @@ module dsu_tb_env (
     int           word;
     int           kind;
     int           lines;
+    int           pause_beat;
+    int           pause_cycles;
     logic [127:0] header;
 
-    word = 0;
+    word         = 0;
+    pause_cycles = 0;
     forever begin
       if (word >= MEM_WORDS || record_count >= MAX_RECORDS) begin
         $display("ERROR case file has no end record within %0d words", MEM_WORDS);
@@ -233,6 +242,11 @@ module dsu_tb_env (
       rec_hold_st[record_count]  = header[96];
       rec_hold_cpl[record_count] = header[97];
       rec_delayed[record_count]  = header[111:104];
+      rec_b_delayed[record_count] = header[103:98];
+      rec_b_cycles[record_count] = header[127:112];
+      rec_pause_beat[record_count]   = 0;
+      rec_pause_cycles[record_count] = 0;
+      pause_started[record_count]    = 0;
       rec_base[record_count]     = word + 1;
       rec_op[record_count]       = op_total;
       presented[record_count]    = 0;
@@ -244,12 +258,25 @@ module dsu_tb_env (
           word  = word + 3 + lines + 2 * header[79:64];
           op_total = op_total + 1;
           if (header[8+FLAG_DELAY_A] || header[8+FLAG_DELAY_B])
-            watchdog = watchdog + header[95:80];
+            watchdog = watchdog + header[95:80] + header[127:112];
+          if (pause_cycles > 0 && header[79:64] > 0) begin
+            rec_pause_beat[record_count]   = pause_beat;
+            rec_pause_cycles[record_count] = pause_cycles;
+            pause_cycles = 0;
+          end
         end
         KIND_RESET, KIND_HOLD: begin
           watchdog = watchdog + 2 * header[95:80];
           word = word + 1;
         end
+
+        // A pause belongs to the next operation that stores
+        KIND_PAUSE: begin
+          pause_beat   = header[111:104];
+          pause_cycles = header[95:80];
+          watchdog = watchdog + 2 * header[95:80];
+          word = word + 1;
+        end
         default: begin
           $display("ERROR case file word %0d has unknown record kind %02h", word, kind);
           return 0;
@@ -389,6 +416,10 @@ module dsu_tb_env (
               case (rec_kind[desc_r])
                 KIND_OPERATION:
                   desc_state = desc_presented ? D_PRESENT : D_OPERANDS;
+                KIND_PAUSE: begin
+                  desc_r = desc_r + 1;
+                  issued = desc_r;
+                end
                 KIND_HOLD: begin
                   if (rec_hold_st[desc_r])
                     hold_st_until <= cycle + rec_cycles[desc_r] + 1;
@@ -526,11 +557,22 @@ module dsu_tb_env (
     return next_random(state) % 2 == 0;
   endfunction
 
-  // A delayed line waits for its cycles after the descriptor was accepted
+  // A delayed line waits for its cycles after the descriptor was accepted.
+  // Where both streams are delayed, B has a line and cycles of its own.
   function automatic bit line_held_back(int r, int index, bit stream_b);
-    if (!rec_flags[r][stream_b ? FLAG_DELAY_B : FLAG_DELAY_A] || index != rec_delayed[r])
+    int line;
+    int cycles;
+    if (!rec_flags[r][stream_b ? FLAG_DELAY_B : FLAG_DELAY_A])
+      return 0;
+    line   = rec_delayed[r];
+    cycles = rec_cycles[r];
+    if (stream_b && rec_flags[r][FLAG_DELAY_A]) begin
+      line   = rec_b_delayed[r];
+      cycles = rec_b_cycles[r];
+    end
+    if (index != line)
       return 0;
-    return desc_rec <= r || cycle < accept_cycle[r] + rec_cycles[r];
+    return desc_rec <= r || cycle < accept_cycle[r] + cycles;
   endfunction
 
   // A line may be presented when its wait_store, starve, late and delay conditions allow
@@ -674,6 +716,7 @@ module dsu_tb_env (
   int unsigned cpl_random;
   int          st_pause  = 0;
   int          cpl_pause = 0;
+  int          pause_until = 0;
 
   initial begin
     st_ready  = 1'b1;
@@ -695,10 +738,20 @@ module dsu_tb_env (
   always @(posedge clk) begin : ready_generator
     bit st_low;
     bit cpl_low;
+    int r;
 
     if (loaded) begin
       st_low  = 0;
       cpl_low = 0;
+
+      // A pause starts at the edge that accepts its beat
+      r = next_store_record(st_rec);
+      if (rst_n === 1'b1 && st_valid === 1'b1 && st_ready === 1'b1 && r < record_count
+          && rec_pause_cycles[r] > 0 && !pause_started[r] && st_beat == rec_pause_beat[r]) begin
+        pause_started[r] = 1;
+        pause_until = cycle + rec_pause_cycles[r];
+      end
+
       if (seeded) begin
         if (st_pause > 0)
           st_pause = st_pause - 1;
@@ -711,7 +764,7 @@ module dsu_tb_env (
           cpl_pause = draw_pause(cpl_random);
         cpl_low = cpl_pause > 0;
       end
-      st_ready  <= !(cycle < hold_st_until)  && !st_low;
+      st_ready  <= !(cycle < hold_st_until) && !(cycle < pause_until) && !st_low;
       cpl_ready <= !(cycle < hold_cpl_until) && !cpl_low;
     end
   end
@@ -913,6 +966,8 @@ module dsu_tb_env (
             expected = mem[rec_base[r] + 1][31:0];
             if (cpl_data !== expected)
               fail(r, $sformatf("completion %08h, expected %08h", cpl_data, expected));
+            if (rec_pause_cycles[r] > 0 && !pause_started[r])
+              fail(r, $sformatf("store pause at beat %0d never started", rec_pause_beat[r]));
             completions = completions + 1;
             r = next_operation_record(r + 1);
           end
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
 
