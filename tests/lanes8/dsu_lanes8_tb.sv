// =============================================================================
// dsu_lanes8_tb.sv  Bench top around an eight-lane DSU
// =============================================================================

`timescale 1ns/1ps

module dsu_lanes8_tb;

  logic         clk;
  logic         rst_n;
  logic         desc_valid;
  logic [127:0] desc_data;
  logic         desc_ready;
  logic         cpl_valid;
  logic [31:0]  cpl_data;
  logic         cpl_ready;
  logic         opa_valid;
  logic [127:0] opa_data;
  logic         opa_ready;
  logic         opb_valid;
  logic [127:0] opb_data;
  logic         opb_ready;
  logic         st_valid;
  logic [127:0] st_data;
  logic [15:0]  st_mask;
  logic         st_last;
  logic         st_ready;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  dsu #(.LANES(8)) dut (
    .clk        (clk),
    .rst_n      (rst_n),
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
    .st_ready   (st_ready),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  dsu_tb_env env (.*);

endmodule
