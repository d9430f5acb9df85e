// =============================================================================
// fakeregfile_128x64.sv  Strict simulation model of the two-port 128x64 SRAM
// =============================================================================

// A read-clock edge with ren_in low leaves the read data invalid: unknown in
// a four-state simulator, and the complement of the last word read in a
// two-state one, so that no read can rely on its data holding. A read of the
// word written at the same edge returns the old contents.
module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] memory [0:127];
  logic [63:0] word_read;

  always_ff @(posedge rclk) begin
    if (ren_in) begin
      word_read <= memory[raddr_in];
    end
  end

  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= memory[raddr_in];
    end else begin
`ifdef VERILATOR
      rdata_out <= ~word_read;
`else
      rdata_out <= 'x;
`endif
    end
  end

  always_ff @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

endmodule
