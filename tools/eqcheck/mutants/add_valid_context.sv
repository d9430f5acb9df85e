// =============================================================================
// add_valid_context.sv  Adder outputs read only after a valid word
// =============================================================================

module add_valid_context #(
  parameter bit CONTEXT = 1'b1
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        in_valid,
  input  logic        in_first,
  input  logic        in_carry,
  input  logic        in_sub,
  input  logic [63:0] in_a,
  input  logic [63:0] in_b,
  output logic        out_valid,
  output logic [63:0] out_sum,
  output logic [63:0] out_sum_p1,
  output logic        out_carry,
  output logic        out_nines
);

  logic [63:0] sum;
  logic [63:0] sum_p1;
  logic        nines;
  logic        seen;

  dsu_add #(
    .LANES (16)
  ) u_add (
    .clk        (clk),
    .rst        (rst),
    .in_valid   (in_valid),
    .in_first   (in_first),
    .in_carry   (in_carry),
    .in_sub     (in_sub),
    .in_a       (in_a),
    .in_b       (in_b),
    .out_valid  (out_valid),
    .out_sum    (sum),
    .out_sum_p1 (sum_p1),
    .out_carry  (out_carry),
    .out_nines  (nines)
  );

  // Read points
  assign seen       = out_valid | ~CONTEXT;
  assign out_sum    = seen ? sum : '0;
  assign out_sum_p1 = seen ? sum_p1 : '0;
  assign out_nines  = seen & nines;

endmodule
