// =============================================================================
// dsu_add.sv  One-word decimal adder with sum and sum plus one
// =============================================================================

module dsu_add #(
  parameter int LANES = 16
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               in_valid,
  input  logic               in_first,
  input  logic               in_carry,
  input  logic               in_sub,
  input  logic [4*LANES-1:0] in_a,
  input  logic [4*LANES-1:0] in_b,
  output logic               out_valid,
  output logic [4*LANES-1:0] out_sum,
  output logic [4*LANES-1:0] out_sum_p1,
  output logic               out_carry,
  output logic               out_nines
);

  // ===========================================================================
  // Digit sums
  // ===========================================================================

  // Each digit gives its sum plus 0, 1 and 2, reduced modulo 10
  logic [LANES-1:0][3:0] addend;
  logic [LANES-1:0][4:0] raw_sum;
  logic [LANES-1:0][3:0] digit_plus0;
  logic [LANES-1:0][3:0] digit_plus1;
  logic [LANES-1:0][3:0] digit_plus2;
  logic [LANES-1:0]      digit_generate;
  logic [LANES-1:0]      digit_propagate;

  for (genvar i = 0; i < LANES; i++) begin : g_digit
    assign addend[i]          = in_sub ? 4'd9 - in_b[4*i +: 4] : in_b[4*i +: 4];
    assign raw_sum[i]         = {1'b0, in_a[4*i +: 4]} + {1'b0, addend[i]};
    assign digit_generate[i]  = raw_sum[i] >= 5'd10;
    assign digit_propagate[i] = raw_sum[i] == 5'd9;
    assign digit_plus0[i]     = raw_sum[i] >= 5'd10 ? 4'(raw_sum[i] - 5'd10) : raw_sum[i][3:0];
    assign digit_plus1[i]     = raw_sum[i] >= 5'd9  ? 4'(raw_sum[i] - 5'd9)  : 4'(raw_sum[i] + 5'd1);
    assign digit_plus2[i]     = raw_sum[i] >= 5'd18 ? 4'(raw_sum[i] - 5'd18) :
                                raw_sum[i] >= 5'd8  ? 4'(raw_sum[i] - 5'd8)  : 4'(raw_sum[i] + 5'd2);
  end

  // ===========================================================================
  // Carry prefix
  // ===========================================================================

  // Group i spans digits 0..i, and carries are formed for carry in 0 and 1
  logic [LANES-1:0] group_generate;
  logic [LANES-1:0] group_propagate;

  always_comb begin
    group_generate  = digit_generate;
    group_propagate = digit_propagate;
    for (int span = 1; span < LANES; span = span * 2) begin
      for (int i = LANES - 1; i >= span; i--) begin
        group_generate[i]  = group_generate[i] | group_propagate[i] & group_generate[i - span];
        group_propagate[i] = group_propagate[i] & group_propagate[i - span];
      end
    end
  end

  logic [1:0][LANES:0] carry;

  assign carry[0][0] = 1'b0;
  assign carry[1][0] = 1'b1;

  for (genvar i = 0; i < LANES; i++) begin : g_carry
    assign carry[0][i+1] = group_generate[i];
    assign carry[1][i+1] = group_generate[i] | group_propagate[i];
  end

  // ===========================================================================
  // Nines prefix
  // ===========================================================================

  // For each carry into a group, whether the group's digits all sum to nine and
  // the carry that leaves it. This gives the nines flags and the increment of
  // the carry-in-1 sum without waiting for that sum.
  logic [LANES-1:0][1:0] nines_ok;
  logic [LANES-1:0][1:0] nines_carry;
  logic [1:0]            upper_ok;
  logic [1:0]            upper_carry;

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      nines_ok[i][0]    = raw_sum[i] == 5'd9;
      nines_carry[i][0] = 1'b0;
      nines_ok[i][1]    = raw_sum[i] == 5'd8 || raw_sum[i] == 5'd18;
      nines_carry[i][1] = raw_sum[i] == 5'd18;
    end
    for (int span = 1; span < LANES; span = span * 2) begin
      for (int i = LANES - 1; i >= span; i--) begin
        upper_ok    = nines_ok[i];
        upper_carry = nines_carry[i];
        for (int k = 0; k < 2; k++) begin
          nines_ok[i][k]    = nines_ok[i - span][k] & upper_ok[nines_carry[i - span][k]];
          nines_carry[i][k] = upper_carry[nines_carry[i - span][k]];
        end
      end
    end
  end

  // ===========================================================================
  // Candidate sums
  // ===========================================================================

  logic [1:0][LANES-1:0][3:0] candidate;
  logic [LANES-1:0][3:0]      candidate_next;
  logic [LANES-1:0]           nines_below;

  assign nines_below[0] = 1'b1;

  for (genvar i = 1; i < LANES; i++) begin : g_nines_below
    assign nines_below[i] = nines_ok[i-1][1];
  end

  for (genvar i = 0; i < LANES; i++) begin : g_candidate
    assign candidate[0][i]   = carry[0][i] ? digit_plus1[i] : digit_plus0[i];
    assign candidate[1][i]   = carry[1][i] ? digit_plus1[i] : digit_plus0[i];
    assign candidate_next[i] = carry[1][i] ? (nines_below[i] ? digit_plus2[i] : digit_plus1[i])
                                           : (nines_below[i] ? digit_plus1[i] : digit_plus0[i]);
  end

  // ===========================================================================
  // Word carry loop and output registers
  // ===========================================================================

  // The carry loop is out_carry through this select only
  logic carry_in;

  assign carry_in = in_first ? in_carry : out_carry;

  always_ff @(posedge clk) begin
    if (rst) begin
      out_carry <= 1'b0;
    end else if (in_valid) begin
      out_carry <= carry_in ? carry[1][LANES] : carry[0][LANES];
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      out_sum    <= carry_in ? candidate[1] : candidate[0];
      out_sum_p1 <= carry_in ? candidate_next : candidate[1];
      out_nines  <= carry_in ? nines_ok[LANES-1][1] : nines_ok[LANES-1][0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= in_valid;
    end
  end

  // ===========================================================================
  // Assertions
  // ===========================================================================

`ifndef SYNTHESIS
  // Set by the first word after reset, so a stale carry is never used
  logic chain_open;

  always_ff @(posedge clk) begin
    if (rst) begin
      chain_open <= 1'b0;
    end else if (in_valid) begin
      chain_open <= 1'b1;
    end
  end

  assert property (@(posedge clk) disable iff (rst) !$isunknown(in_valid))
    else $error("dsu_add: in_valid unknown");

  assert property (@(posedge clk) disable iff (rst) in_valid |-> !$isunknown({in_first, in_carry, in_sub}))
    else $error("dsu_add: control unknown on a valid word");

  assert property (@(posedge clk) disable iff (rst) in_valid && !in_first |-> chain_open)
    else $error("dsu_add: first word after reset without in_first");
`endif

endmodule
