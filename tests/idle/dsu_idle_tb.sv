// =============================================================================
// dsu_idle_tb.sv  Idle activity of the routed DSU netlist
// =============================================================================

`timescale 1ps/1ps

module dsu_idle_tb;

  localparam int RESET_CYCLES  = 4;
  localparam int SETTLE_CYCLES = 16;

  int unsigned period_ps   = 1111;
  int unsigned idle_cycles = 1000;
  string       vcd_file    = "idle.vcd";

  // ---------------------------------------------------------------------------
  // Ports
  // ---------------------------------------------------------------------------

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  logic         desc_valid = 1'b0;
  logic [127:0] desc_data = '0;
  logic         desc_ready;
  logic         cpl_valid;
  logic [31:0]  cpl_data;
  logic         cpl_ready = 1'b1;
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
  logic         st_ready = 1'b1;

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
  // Clock
  // ---------------------------------------------------------------------------

  // The high phase takes the odd picosecond, so the period is exact.
  initial begin
    void'($value$plusargs("period_ps=%d", period_ps));
    void'($value$plusargs("idle_cycles=%d", idle_cycles));
    void'($value$plusargs("vcd=%s", vcd_file));
    forever begin
      #(period_ps - period_ps / 2) clk = 1'b1;
      #(period_ps / 2) clk = 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Reset, idle window and checks
  // ---------------------------------------------------------------------------

  // rst_n changes half a period before the edge that samples it. The reset
  // sequence ends at the second edge that samples rst_n high, and the window
  // opens SETTLE_CYCLES later on a rising edge.
  int unsigned errors = 0;
  int unsigned unknown = 0;
  logic        window = 1'b0;

  // Clock edges at the SRAMs in the window. With +sram_clocks_gated every
  // SRAM clock must stay still while the unit is idle.
  int unsigned sram_edges = 0;
  always @(posedge u_dsu.\u_abuf.u_sram_low.u_sram .rclk)  sram_edges += window;
  always @(posedge u_dsu.\u_abuf.u_sram_low.u_sram .wclk)  sram_edges += window;
  always @(posedge u_dsu.\u_abuf.u_sram_high.u_sram .rclk) sram_edges += window;
  always @(posedge u_dsu.\u_abuf.u_sram_high.u_sram .wclk) sram_edges += window;
  always @(posedge u_dsu.\u_bbuf.u_sram_low.u_sram .rclk)  sram_edges += window;
  always @(posedge u_dsu.\u_bbuf.u_sram_low.u_sram .wclk)  sram_edges += window;
  always @(posedge u_dsu.\u_bbuf.u_sram_high.u_sram .rclk) sram_edges += window;
  always @(posedge u_dsu.\u_bbuf.u_sram_high.u_sram .wclk) sram_edges += window;
  always @(posedge u_dsu.\u_rbuf.u_sram_low.u_sram .rclk)  sram_edges += window;
  always @(posedge u_dsu.\u_rbuf.u_sram_low.u_sram .wclk)  sram_edges += window;
  always @(posedge u_dsu.\u_rbuf.u_sram_high.u_sram .rclk) sram_edges += window;
  always @(posedge u_dsu.\u_rbuf.u_sram_high.u_sram .wclk) sram_edges += window;

  initial begin
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk) rst_n = 1'b1;
    repeat (2 + SETTLE_CYCLES) @(posedge clk);

    $dumpfile(vcd_file);
    $dumpvars(2, u_dsu);
    $display("IDLE window %0d cycles of %0d ps from %0t ps", idle_cycles, period_ps, $time);
    window = 1'b1;

    for (int cycle = 0; cycle < idle_cycles; cycle++) begin
      @(negedge clk);
      if ($isunknown({desc_ready, opa_ready, opb_ready, st_valid, cpl_valid})) begin
        unknown++;
      end
      if (desc_ready !== 1'b1 || opa_ready !== 1'b1 || opb_ready !== 1'b1) begin
        errors++;
      end
      if (st_valid !== 1'b0 || cpl_valid !== 1'b0) begin
        errors++;
      end
    end

    @(posedge clk);
    window = 1'b0;
    $dumpflush;
    $display("IDLE window ends at %0t ps", $time);
    $display("IDLE SRAM clock edges in the window %0d", sram_edges);
    if (errors != 0 || unknown != 0) begin
      $display("IDLE FAIL %0d cycles with a channel not idle, %0d with an unknown output", errors, unknown);
      $fatal(1);
    end
    if ($test$plusargs("sram_clocks_gated") && sram_edges != 0) begin
      $display("IDLE FAIL %0d SRAM clock edges while the unit is idle", sram_edges);
      $fatal(1);
    end
    $display("IDLE PASS %0d cycles, every channel idle and ready", idle_cycles);
    $finish;
  end

endmodule
