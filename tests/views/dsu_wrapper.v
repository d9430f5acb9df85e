// =============================================================================
// dsu_wrapper.v  Macro as a timing black box between ports
// =============================================================================

module dsu_wrapper (
  clk,
  rst_n,
  scan_en,
  scan_in,
  scan_out,
  desc_valid,
  desc_ready,
  desc_data,
  cpl_valid,
  cpl_ready,
  cpl_data,
  opa_valid,
  opa_ready,
  opa_data,
  opb_valid,
  opb_ready,
  opb_data,
  st_valid,
  st_ready,
  st_data,
  st_mask,
  st_last
);

  input            clk;
  input            rst_n;
  input            scan_en;
  input  [15:0]    scan_in;
  output [15:0]    scan_out;
  input            desc_valid;
  output           desc_ready;
  input  [127:0]   desc_data;
  output           cpl_valid;
  input            cpl_ready;
  output [31:0]    cpl_data;
  input            opa_valid;
  output           opa_ready;
  input  [127:0]   opa_data;
  input            opb_valid;
  output           opb_ready;
  input  [127:0]   opb_data;
  output           st_valid;
  input            st_ready;
  output [127:0]   st_data;
  output [15:0]    st_mask;
  output           st_last;

  dsu u_dsu (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .desc_valid (desc_valid),
    .desc_ready (desc_ready),
    .desc_data  (desc_data),
    .cpl_valid  (cpl_valid),
    .cpl_ready  (cpl_ready),
    .cpl_data   (cpl_data),
    .opa_valid  (opa_valid),
    .opa_ready  (opa_ready),
    .opa_data   (opa_data),
    .opb_valid  (opb_valid),
    .opb_ready  (opb_ready),
    .opb_data   (opb_data),
    .st_valid   (st_valid),
    .st_ready   (st_ready),
    .st_data    (st_data),
    .st_mask    (st_mask),
    .st_last    (st_last)
  );

endmodule
