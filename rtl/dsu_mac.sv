// =============================================================================
// dsu_mac.sv  Decimal multiply-accumulate and multiple build adder
// =============================================================================

module dsu_mac #(
  parameter int LANES = 16
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 clear,
  input  logic                 mult_load,
  input  logic [4*LANES-1:0]   mult_in,
  input  logic                 step,
  input  logic                 build_valid,
  input  logic [4*LANES-1:0]   build_a,
  input  logic [4*LANES-1:0]   build_b,
  output logic [4*LANES+3:0]   acc_q,
  output logic [4*LANES-1:0]   prod_q,
  output logic                 build_out_valid,
  output logic [4*LANES-1:0]   build_sum
);

  localparam int W      = 4 * LANES;
  localparam int DIGITS = LANES + 1;

  // ===========================================================================
  // Decimal adder
  // ===========================================================================

  // Sum of two DIGITS-digit words, carry out dropped
  function automatic logic [4*DIGITS-1:0] decimal_sum(
    input logic [4*DIGITS-1:0] x,
    input logic [4*DIGITS-1:0] y
  );
    logic [DIGITS-1:0][4:0] raw;
    logic [DIGITS-1:0][3:0] digit_plus0;
    logic [DIGITS-1:0][3:0] digit_plus1;
    logic [DIGITS-1:0]      carry_generate;
    logic [DIGITS-1:0]      carry_propagate;
    logic [4*DIGITS-1:0]    total;

    // Both digit results are formed beside the carry, which only selects
    for (int i = 0; i < DIGITS; i++) begin
      raw[i]             = {1'b0, x[4*i +: 4]} + {1'b0, y[4*i +: 4]};
      carry_generate[i]  = raw[i] >= 5'd10;
      carry_propagate[i] = raw[i] == 5'd9;
      digit_plus0[i]     = raw[i] >= 5'd10 ? 4'(raw[i] - 5'd10) : raw[i][3:0];
      digit_plus1[i]     = raw[i] >= 5'd9  ? 4'(raw[i] - 5'd9)  : 4'(raw[i] + 5'd1);
    end

    // Group i spans digits 0..i after the prefix
    for (int span = 1; span < DIGITS; span = span * 2) begin
      for (int i = DIGITS - 1; i >= span; i--) begin
        carry_generate[i]  = carry_generate[i] | carry_propagate[i] & carry_generate[i - span];
        carry_propagate[i] = carry_propagate[i] & carry_propagate[i - span];
      end
    end

    total[3:0] = digit_plus0[0];
    for (int i = 1; i < DIGITS; i++) begin
      total[4*i +: 4] = carry_generate[i-1] ? digit_plus1[i] : digit_plus0[i];
    end

    return total;
  endfunction

  // ===========================================================================
  // Accumulation loop
  // ===========================================================================

  // The loop is acc_q and mult_q through this adder only
  logic [W-1:0]        mult_q;
  logic [4*DIGITS-1:0] acc_total;

  assign acc_total = decimal_sum(acc_q, {4'd0, mult_q});

  always_ff @(posedge clk) begin
    if (mult_load) begin
      mult_q <= mult_in;
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      acc_q  <= '0;
      prod_q <= '0;
    end else if (step) begin
      acc_q  <= {4'd0, acc_total[4*DIGITS-1:4]};
      prod_q <= {acc_total[3:0], prod_q[W-1:4]};
    end
  end

  // ===========================================================================
  // Build adder
  // ===========================================================================

  // Kept apart from the loop adder, so no register file read reaches acc_q
  logic [4*DIGITS-1:0] build_total;

  assign build_total = decimal_sum({4'd0, build_a}, {4'd0, build_b});

  always_ff @(posedge clk) begin
    if (build_valid) begin
      build_sum <= build_total[W-1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      build_out_valid <= 1'b0;
    end else begin
      build_out_valid <= build_valid;
    end
  end

  // ===========================================================================
  // Assertions
  // ===========================================================================

`ifndef SYNTHESIS
  assert property (@(posedge clk) disable iff (rst) !$isunknown({clear, mult_load, step, build_valid}))
    else $error("dsu_mac: control unknown");

  assert property (@(posedge clk) disable iff (rst) !(build_valid && step))
    else $error("dsu_mac: build and step in one cycle");

  assert property (@(posedge clk) disable iff (rst) !(clear && step))
    else $error("dsu_mac: clear and step in one cycle");
`endif

endmodule
