// =============================================================================
// dsu_sram_2p.sv  Two-port 128x64 SRAM wrapper with clock gates
// =============================================================================

module dsu_sram_2p (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        read_clock_enable,
  input  logic        read_enable,
  input  logic [6:0]  read_address,
  output logic [63:0] read_data,
  input  logic        write_clock_enable,
  input  logic        write_enable,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask
);

  logic read_clock;
  logic write_clock;

  // ---------------------------------------------------------------------------
  // Port clock gates
  // ---------------------------------------------------------------------------

  // The macro's model charges every clock edge whatever its enables, so each
  // port is clocked only in cycles that may access it.
  dsu_clock_gate u_read_gate (
    .clk     (clk),
    .en      (read_clock_enable),
    .test_en (scan_en),
    .gclk    (read_clock)
  );

  dsu_clock_gate u_write_gate (
    .clk     (clk),
    .en      (write_clock_enable),
    .test_en (scan_en),
    .gclk    (write_clock)
  );

  // ---------------------------------------------------------------------------
  // Macro
  // ---------------------------------------------------------------------------

  fakeregfile_128x64 u_sram (
    .rclk      (read_clock),
    .ren_in    (read_enable),
    .raddr_in  (read_address),
    .rdata_out (read_data),
    .wclk      (write_clock),
    .wen_in    (write_enable),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  (write_mask)
  );

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------

`ifndef SYNTHESIS
  assert property (@(posedge clk) read_enable |-> read_clock_enable)
    else $error("dsu_sram_2p: read with the read clock gated");

  assert property (@(posedge clk) write_enable |-> write_clock_enable)
    else $error("dsu_sram_2p: write with the write clock gated");
`endif

endmodule
