// =============================================================================
// dsu_operand.sv  Operand selection for the adder, MAC and edit unit
// =============================================================================

module dsu_operand #(
  parameter int LANES = 16
) (
  input  logic               clk,

  // Sources
  input  logic [4*LANES-1:0] align_a,
  input  logic [4*LANES-1:0] align_b,
  input  logic [4*LANES-1:0] adder_sum,
  input  logic [63:0]        build_sum,
  input  logic [67:0]        accumulator,
  input  logic [63:0]        product,
  input  logic [63:0]        file_data0,
  input  logic [63:0]        file_data1,
  input  logic [63:0]        file_data2,
  input  logic [63:0]        file_data3,

  // Selects
  input  logic [1:0]         add_a_select,
  input  logic [2:0]         add_b_select,
  input  logic [1:0]         build_a_select,
  input  logic               build_b_select,
  input  logic [1:0]         mult_select,
  input  logic               file_data0_select,
  input  logic               file_data1_select,
  input  logic [2:0]         product_word,

  // Collectors
  input  logic               mul_collect,
  input  logic [1:0]         mul_collect_word,
  input  logic               multiplier_shift,
  input  logic               edit_collect,
  input  logic [1:0]         edit_collect_word,

  // Operands
  output logic [4*LANES-1:0] add_a,
  output logic [4*LANES-1:0] add_b,
  output logic [4*LANES-1:0] product_out,
  output logic [63:0]        build_a,
  output logic [63:0]        build_b,
  output logic [63:0]        mult_in,
  output logic [63:0]        file_write0,
  output logic [63:0]        file_write1,
  output logic [3:0]         multiplier_digit,
  output logic [123:0]       edit_source,
  output logic               edit_source_zero
);

  localparam int  W        = 4 * LANES;
  localparam bit  FAST_MUL = LANES == 16;
  localparam int  PRODUCTS = (128 + W - 1) / W;

  // ===========================================================================
  // Product words
  // ===========================================================================

  // Fifteen steps leave product digit 0 in digit 1 of the product register
  logic [PRODUCTS*W-1:0] product_digits;
  logic [W-1:0]          product_selected;

  assign product_digits = (PRODUCTS*W)'({accumulator, product[63:4]});

  // Word select by constant slices, so no read passes the end of the vector
  always_comb begin
    product_selected = '0;
    for (int k = 0; k < PRODUCTS; k++) begin
      if (product_word == 3'(k)) begin
        product_selected = product_digits[W*k +: W];
      end
    end
  end

  assign product_out = product_selected;

  // ===========================================================================
  // Multiplier and multiplicand
  // ===========================================================================

  logic [63:0] multiplier;
  logic [63:0] multiplicand;

  assign multiplier_digit = multiplier[3:0];

  if (FAST_MUL) begin : g_fast
    always_ff @(posedge clk) begin
      if (mul_collect) begin
        multiplier <= align_b;
      end else if (multiplier_shift) begin
        multiplier <= {4'd0, multiplier[63:4]};
      end
    end

    assign multiplicand = align_a;
  end else begin : g_slow
    // Operands of up to 15 digits take two words below 16 lanes
    always_ff @(posedge clk) begin
      if (mul_collect) begin
        if (mul_collect_word == 2'd0) begin
          multiplier   <= '0;
          multiplicand <= '0;
        end

        for (int w = 0; w < 2; w++) begin
          for (int j = 0; j < LANES; j++) begin
            if (mul_collect_word == 2'(w) && LANES * w + j < 16) begin
              multiplier[4*(LANES*w + j) +: 4]   <= align_b[4*j +: 4];
              multiplicand[4*(LANES*w + j) +: 4] <= align_a[4*j +: 4];
            end
          end
        end
      end else if (multiplier_shift) begin
        multiplier <= {4'd0, multiplier[63:4]};
      end
    end
  end

  // ===========================================================================
  // Adder operands
  // ===========================================================================

  if (FAST_MUL) begin : g_fast_select
    always_comb begin
      case (add_a_select)
        2'd0:    add_a = align_a;
        2'd1:    add_a = adder_sum;
        default: add_a = file_data0;
      endcase
      case (add_b_select)
        3'd0:    add_b = align_b;
        3'd1:    add_b = align_a;
        3'd2:    add_b = adder_sum;
        3'd3:    add_b = build_sum;
        3'd4:    add_b = file_data1;
        default: add_b = '0;
      endcase
      build_a     = build_a_select == 2'd0 ? adder_sum : build_sum;
      build_b     = file_data2;
      file_write0 = file_data0_select ? adder_sum : align_a;
      file_write1 = build_sum;
      case (mult_select)
        2'd0:    mult_in = file_data3;
        2'd1:    mult_in = adder_sum;
        default: mult_in = '0;
      endcase
    end
  end else begin : g_slow_select
    always_comb begin
      add_a       = align_a;
      add_b       = align_b;
      build_a     = build_a_select == 2'd2 ? multiplicand : build_sum;
      build_b     = build_b_select ? multiplicand : file_data2;
      file_write0 = build_sum;
      file_write1 = file_data1_select ? multiplicand : build_sum;
      case (mult_select)
        2'd0:    mult_in = file_data3;
        2'd2:    mult_in = build_sum;
        default: mult_in = '0;
      endcase
    end
  end

  // ===========================================================================
  // Edit source
  // ===========================================================================

  logic [127:0] source;

  always_ff @(posedge clk) begin
    if (edit_collect) begin
      if (edit_collect_word == 2'd0) begin
        source <= '0;
      end

      for (int w = 0; w < 4; w++) begin
        for (int j = 0; j < LANES; j++) begin
          if (edit_collect_word == 2'(w) && LANES * w + j < 32) begin
            source[4*(LANES*w + j) +: 4] <= align_a[4*j +: 4];
          end
        end
      end
    end
  end

  assign edit_source      = source[123:0];
  assign edit_source_zero = source[123:0] == '0;

endmodule
