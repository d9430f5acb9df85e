// =============================================================================
// dsu_operand.sv  Operand selection for the adder, MAC and edit unit
// =============================================================================

module dsu_operand
  import dsu_pkg::*;
#(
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
  input  logic [2:0]         file_write0_select,
  input  logic [2:0]         file_write1_select,
  input  logic               product_pair,

  // Collector and pipeline registers
  input  logic               mul_collect,
  input  logic [1:0]         mul_collect_word,
  input  logic               digit_fetch,
  input  logic [3:0]         digit_lane,
  input  logic               product_load,
  input  logic               source_load,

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
  logic [2*PRODUCTS*W-1:0] product_digits;
  logic [W-1:0]            product_even;
  logic [W-1:0]            product_odd;

  assign product_digits = (2*PRODUCTS*W)'({accumulator, product[63:4]});

  // Pair select by constant slices, so no read passes the end of the vector
  always_comb begin
    product_even = '0;
    product_odd  = '0;
    for (int k = 0; k < 2; k++) begin
      if (32'(product_pair) == k && 2 * k < PRODUCTS) begin
        product_even = product_digits[W*2*k +: W];
        product_odd  = product_digits[W*(2*k+1) +: W];
      end
    end
  end

  // The packer takes product words from a register behind read port 1
  logic [W-1:0] product_q;

  always_ff @(posedge clk) begin
    if (product_load) begin
      product_q <= file_data1[W-1:0];
    end
  end

  assign product_out = product_q;

  // ===========================================================================
  // Multiplier digit and multiplicand
  // ===========================================================================

  // The digit register drives read port 3's address, one digit ahead of
  // the multiple register's load. An invalid digit takes the zero multiple,
  // so that no entry outside the multiples is read as one. Its operation
  // ends with a data exception and stores nothing.
  logic [3:0] digit_fetched;
  logic [3:0] digit_q;

  always_comb begin
    digit_fetched = '0;
    for (int j = 0; j < LANES; j++) begin
      if (digit_lane == 4'(j)) begin
        digit_fetched = file_data0[4*j +: 4];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (digit_fetch) begin
      digit_q <= digit_fetched > 4'd9 ? 4'd0 : digit_fetched;
    end
  end

  assign multiplier_digit = digit_q;

  logic [63:0] multiplicand;

  if (FAST_MUL) begin : g_fast
    assign multiplicand = 64'(align_a);
  end else begin : g_slow
    // The 1x multiple takes two words below 16 lanes
    always_ff @(posedge clk) begin
      if (mul_collect) begin
        if (mul_collect_word == 2'd0) begin
          multiplicand <= '0;
        end

        for (int w = 0; w < 2; w++) begin
          for (int j = 0; j < LANES; j++) begin
            if (mul_collect_word == 2'(w) && LANES * w + j < 16) begin
              multiplicand[4*(LANES*w + j) +: 4] <= align_a[4*j +: 4];
            end
          end
        end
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
      build_a = build_a_select == 2'd0 ? adder_sum : build_sum;
      build_b = file_data2;
      mult_in = mult_select == 2'd1 ? adder_sum : file_data3;
    end
  end else begin : g_slow_select
    always_comb begin
      add_a   = align_a;
      add_b   = align_b;
      build_a = build_a_select == 2'd2 ? multiplicand : build_sum;
      build_b = build_b_select ? multiplicand : file_data2;
      mult_in = mult_select == 2'd2 ? build_sum : file_data3;
    end
  end

  // ===========================================================================
  // Register file write data
  // ===========================================================================

  always_comb begin
    case (file_write0_select)
      WRITE_ADDER:      file_write0 = FAST_MUL ? 64'(adder_sum) : '0;
      WRITE_SOURCE:     file_write0 = 64'(align_a);
      WRITE_MULTIPLIER: file_write0 = 64'(align_b);
      WRITE_PRODUCT:    file_write0 = 64'(product_odd);
      default:          file_write0 = '0;
    endcase
    case (file_write1_select)
      WRITE_BUILD:        file_write1 = build_sum;
      WRITE_MULTIPLICAND: file_write1 = multiplicand;
      WRITE_PRODUCT:      file_write1 = 64'(product_even);
      default:            file_write1 = '0;
    endcase
  end

  // ===========================================================================
  // Edit source
  // ===========================================================================

  // Source word k is read from entry 10 + k through read port k. The words
  // pass a register before the edit unit, because its start-cycle bypass and
  // digit window would else follow the read muxes in one cycle.
  logic [4*W-1:0] source_words;

  assign source_words = {file_data3[W-1:0], file_data2[W-1:0], file_data1[W-1:0], file_data0[W-1:0]};

  logic [123:0] source_q;

  always_ff @(posedge clk) begin
    if (source_load) begin
      source_q <= source_words[123:0];
    end
  end

  assign edit_source      = source_q;
  assign edit_source_zero = source_words[123:0] == '0;

endmodule
