// =============================================================================
// dsu_rf.sv  Register file, 16 words, four reads and two writes
// =============================================================================

module dsu_rf #(
  parameter int LANES = 16
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,
  input  logic [3:0]         raddr0,
  input  logic [3:0]         raddr1,
  input  logic [3:0]         raddr2,
  input  logic [3:0]         raddr3,
  output logic [4*LANES-1:0] rdata0,
  output logic [4*LANES-1:0] rdata1,
  output logic [4*LANES-1:0] rdata2,
  output logic [4*LANES-1:0] rdata3,
  input  logic               we0,
  input  logic [3:0]         waddr0,
  input  logic [4*LANES-1:0] wdata0,
  input  logic               we1,
  input  logic [3:0]         waddr1,
  input  logic [4*LANES-1:0] wdata1
);

  localparam int ENTRIES = 16;
  localparam int W       = 4 * LANES;

  // ===========================================================================
  // Entries
  // ===========================================================================

  logic [ENTRIES-1:0][W-1:0] stored;

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic         hit0;
    logic         hit1;
    logic         gated_clk;
    logic [W-1:0] value_q;

    assign hit0 = we0 && waddr0 == 4'(e);
    assign hit1 = we1 && waddr1 == 4'(e);

    // Reset opens the gate only, and the entry then takes port 0's data
    dsu_clock_gate u_gate (
      .clk     (clk),
      .en      (hit0 | hit1 | rst),
      .test_en (scan_en),
      .gclk    (gated_clk)
    );

    // Port 1 wins a double write
    always_ff @(posedge gated_clk) begin
      value_q <= hit1 ? wdata1 : wdata0;
    end

    assign stored[e] = value_q;
  end

  // ===========================================================================
  // Read ports
  // ===========================================================================

  assign rdata0 = stored[raddr0];
  assign rdata1 = stored[raddr1];
  assign rdata2 = stored[raddr2];
  assign rdata3 = stored[raddr3];

  // ===========================================================================
  // Assertions
  // ===========================================================================

`ifndef SYNTHESIS
  assert property (@(posedge clk) disable iff (rst) !$isunknown({we0, we1}))
    else $error("dsu_rf: write enable unknown");

  assert property (@(posedge clk) disable iff (rst) we0 |-> !$isunknown(waddr0))
    else $error("dsu_rf: port 0 write address unknown");

  assert property (@(posedge clk) disable iff (rst) we1 |-> !$isunknown(waddr1))
    else $error("dsu_rf: port 1 write address unknown");
`endif

endmodule
