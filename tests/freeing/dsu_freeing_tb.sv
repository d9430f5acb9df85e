// =============================================================================
// dsu_freeing_tb.sv  Bench top with the result line freeing check
// =============================================================================

`timescale 1ns/1ps

module dsu_freeing_tb;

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

  dsu dut (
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

  // Hierarchical references into the drain and the sequencer, which only a project simulation may use
  dsu_freeing_check check (
    .clk                (clk),
    .rst_n              (rst_n),
    .rst                (dut.rst),
    .read_issue         (dut.u_rbuf.read_issue),
    .read_address       (dut.u_rbuf.read_address),
    .read_empty         (dut.u_rbuf.read_empty),
    .read_lines         (dut.u_rbuf.read_lines),
    .pending            (dut.u_rbuf.pending),
    .pending_empty      (dut.u_rbuf.pending_empty),
    .write_enable_low   (dut.u_rbuf.write_enable_low),
    .write_enable_high  (dut.u_rbuf.write_enable_high),
    .write_address_low  (dut.u_rbuf.write_address_low),
    .write_address_high (dut.u_rbuf.write_address_high),
    .result_alloc       (dut.u_seq.result_alloc),
    .result_freed       (dut.u_seq.result_freed),
    .st_valid           (st_valid),
    .st_mask            (st_mask),
    .st_ready           (st_ready),
    .desc_valid         (desc_valid),
    .desc_ready         (desc_ready)
  );

endmodule
