// =============================================================================
// dsu_scan_tb.sv  Shift flush of every scan chain in the netlist
// =============================================================================

`timescale 1ns/1ps

module dsu_scan_tb;

  // Chain count, lengths and inversions, written from the netlist
  `include "scan_chains.svh"

  localparam real PERIOD_NS     = 10.0;
  localparam int  WARMUP_CYCLES = 4;
  localparam int  REPORT_LIMIT  = 8;

  // ---------------------------------------------------------------------------
  // Ports
  // ---------------------------------------------------------------------------

  logic         clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         scan_en = 1'b1;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  logic         desc_valid = 1'b0;
  logic [127:0] desc_data = '0;
  logic         desc_ready;
  logic         cpl_valid;
  logic [31:0]  cpl_data;
  logic         cpl_ready = 1'b0;
  logic         opa_valid = 1'b0;
  logic [127:0] opa_data = '0;
  logic         opa_ready;
  logic         opb_valid = 1'b0;
  logic [127:0] opb_data = '0;
  logic         opb_ready;
  logic         st_valid;
  logic [127:0] st_data;
  logic [15:0]  st_mask;
  logic         st_last;
  logic         st_ready = 1'b0;

  always #(PERIOD_NS / 2.0) clk = ~clk;

  dsu u_dsu (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .desc_valid (desc_valid),
    .desc_data  (desc_data),
    .desc_ready (desc_ready),
    .cpl_valid  (cpl_valid),
    .cpl_data   (cpl_data),
    .cpl_ready  (cpl_ready),
    .opa_valid  (opa_valid),
    .opa_data   (opa_data),
    .opa_ready  (opa_ready),
    .opb_valid  (opb_valid),
    .opb_data   (opb_data),
    .opb_ready  (opb_ready),
    .st_valid   (st_valid),
    .st_data    (st_data),
    .st_mask    (st_mask),
    .st_last    (st_last),
    .st_ready   (st_ready)
  );

  // ---------------------------------------------------------------------------
  // Shift and compare
  // ---------------------------------------------------------------------------

  // Each chain gets 0011 for one longest chain's length, then a sequence of
  // its own from a 32-bit xorshift generator for two more. At least the first
  // two lengths of that stream come out again and are compared.
  int unsigned longest;
  int unsigned total_cycles;
  bit          pattern [SCAN_CHAINS][$];
  int unsigned errors [SCAN_CHAINS];
  int unsigned compared [SCAN_CHAINS];
  int unsigned state;
  int unsigned failed_chains;
  logic        expected;
  string       polarity [SCAN_CHAINS];

  initial begin
    if (SCAN_CHAINS != $bits(scan_in)) begin
      $display("SCAN FAIL netlist has %0d chains, the testbench %0d ports", SCAN_CHAINS, $bits(scan_in));
      $fatal(1);
    end

    longest = 0;
    for (int k = 0; k < SCAN_CHAINS; k++) begin
      if (SCAN_LENGTH[k] == 0) begin
        $display("SCAN FAIL chain %0d has no length", k);
        $fatal(1);
      end
      if (SCAN_LENGTH[k] > longest) longest = SCAN_LENGTH[k];
    end
    total_cycles = 3 * longest;

    // Patterns
    for (int k = 0; k < SCAN_CHAINS; k++) begin
      state = 32'h9E37_79B9 ^ (32'h0101_0101 * (k + 1));
      for (int t = 0; t < total_cycles; t++) begin
        if (t < longest) begin
          pattern[k].push_back(((t + k) >> 1) & 1);
        end else begin
          state ^= state << 13;
          state ^= state >> 17;
          state ^= state << 5;
          pattern[k].push_back(state[31]);
        end
      end
      errors[k] = 0;
      compared[k] = 0;
      polarity[k] = SCAN_INVERT[k] ? "inverting" : "not inverting";
    end

    // Warm-up shift cycles, so that every clock gate's latch has opened
    repeat (WARMUP_CYCLES) @(negedge clk);

    for (int t = 0; t < total_cycles; t++) begin
      @(negedge clk);
      for (int k = 0; k < SCAN_CHAINS; k++) begin
        if (t >= SCAN_LENGTH[k]) begin
          expected = pattern[k][t - SCAN_LENGTH[k]] ^ SCAN_INVERT[k];
          compared[k]++;
          if ($isunknown(scan_out[k]) || scan_out[k] !== expected) begin
            errors[k]++;
            if (errors[k] <= REPORT_LIMIT) begin
              $display("SCAN FAIL chain %0d cycle %0d: scan_out %b, expected %b (bit %0d shifted in, length %0d, %s)",
                       k, t, scan_out[k], expected, t - SCAN_LENGTH[k], SCAN_LENGTH[k], polarity[k]);
            end
          end
        end
        scan_in[k] = pattern[k][t];
      end
    end

    // Verdict
    failed_chains = 0;
    for (int k = 0; k < SCAN_CHAINS; k++) begin
      $display("chain %2d  length %4d  inverting %s  compared %5d  mismatches %5d", k, SCAN_LENGTH[k],
               SCAN_INVERT[k] ? "yes" : "no ", compared[k], errors[k]);
      if (errors[k] != 0) failed_chains++;
    end
    if (failed_chains != 0) begin
      $display("SCAN FAIL %0d of %0d chains mismatch over %0d shift cycles", failed_chains, SCAN_CHAINS, total_cycles);
      $fatal(1);
    end
    $display("SCAN PASS %0d chains flushed over %0d shift cycles at %0.1f ns", SCAN_CHAINS, total_cycles, PERIOD_NS);
    $finish;
  end

endmodule
