// =============================================================================
// add_carry_context.sv  Sum plus one read only after carry in 0
// =============================================================================

module add_carry_context #(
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

  logic [63:0] sum_p1;
  logic        carry_in;
  logic        carry_in_zero;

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
    .out_sum    (out_sum),
    .out_sum_p1 (sum_p1),
    .out_carry  (out_carry),
    .out_nines  (out_nines)
  );

  // Carry into the word now in the output registers
  assign carry_in = in_first ? in_carry : out_carry;

  always_ff @(posedge clk) begin
    if (rst) begin
      carry_in_zero <= 1'b0;
    end else if (in_valid) begin
      carry_in_zero <= ~carry_in;
    end
  end

  // Read point
  assign out_sum_p1 = carry_in_zero | ~CONTEXT ? sum_p1 : '0;

endmodule
