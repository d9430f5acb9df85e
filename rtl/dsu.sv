// =============================================================================
// dsu.sv  Decimal string unit top level
// =============================================================================

module dsu
  import dsu_pkg::*;
#(
  parameter int LANES = 16
) (
  input  logic         clk,
  input  logic         rst_n,

  // Descriptor channel
  input  logic         desc_valid,
  input  logic [127:0] desc_data,
  output logic         desc_ready,

  // Completion channel
  output logic         cpl_valid,
  output logic [31:0]  cpl_data,
  input  logic         cpl_ready,

  // Operand return channels
  input  logic         opa_valid,
  input  logic [127:0] opa_data,
  output logic         opa_ready,
  input  logic         opb_valid,
  input  logic [127:0] opb_data,
  output logic         opb_ready,

  // Store channel
  output logic         st_valid,
  output logic [127:0] st_data,
  output logic [15:0]  st_mask,
  output logic         st_last,
  input  logic         st_ready,

  // Scan
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  localparam int W     = 4 * LANES;
  localparam int A_TAG = $bits(word_tag_t);
  localparam int B_TAG = $bits(group_tag_t);

  // ===========================================================================
  // Internal reset
  // ===========================================================================

  // Port flops clear on rst_n and the first reset register only, so the
  // readies rise one edge before the internal reset ends, as the reset
  // sequence requires.
  logic reset_first;
  logic reset_second;
  logic rst;

  always_ff @(posedge clk) begin
    reset_first  <= ~rst_n;
    reset_second <= reset_first;
  end

  assign rst = reset_first | reset_second;

  // ===========================================================================
  // Stream buffers
  // ===========================================================================

  logic                  a_read_enable;
  logic [LINE_BITS-1:0]  a_read_address_low;
  logic [LINE_BITS-1:0]  a_read_address_high;
  logic [63:0]           a_read_data_low;
  logic [63:0]           a_read_data_high;
  logic                  a_release_valid;
  logic [COUNT_BITS-1:0] a_release_lines;
  logic [COUNT_BITS-1:0] a_written_next;

  logic                  b_read_enable;
  logic [LINE_BITS-1:0]  b_read_address_low;
  logic [LINE_BITS-1:0]  b_read_address_high;
  logic [63:0]           b_read_data_low;
  logic [63:0]           b_read_data_high;
  logic                  b_release_valid;
  logic [COUNT_BITS-1:0] b_release_lines;
  logic [COUNT_BITS-1:0] b_written_next;

  dsu_stream_buf u_abuf (
    .clk               (clk),
    .rst_n             (rst_n),
    .rst_port          (reset_first),
    .rst               (rst),
    .scan_en           (scan_en),
    .in_valid          (opa_valid),
    .in_data           (opa_data),
    .in_ready          (opa_ready),
    .read_enable       (a_read_enable),
    .read_address_low  (a_read_address_low),
    .read_address_high (a_read_address_high),
    .read_data_low     (a_read_data_low),
    .read_data_high    (a_read_data_high),
    .release_valid     (a_release_valid),
    .release_lines     (a_release_lines),
    .written_next      (a_written_next)
  );

  dsu_stream_buf u_bbuf (
    .clk               (clk),
    .rst_n             (rst_n),
    .rst_port          (reset_first),
    .rst               (rst),
    .scan_en           (scan_en),
    .in_valid          (opb_valid),
    .in_data           (opb_data),
    .in_ready          (opb_ready),
    .read_enable       (b_read_enable),
    .read_address_low  (b_read_address_low),
    .read_address_high (b_read_address_high),
    .read_data_low     (b_read_data_low),
    .read_data_high    (b_read_data_high),
    .release_valid     (b_release_valid),
    .release_lines     (b_release_lines),
    .written_next      (b_written_next)
  );

  // ===========================================================================
  // Sequencer
  // ===========================================================================

  logic                 in_flight;
  logic                 freeze;
  logic                 s0_valid;
  logic                 s0_word_end;
  logic                 s0_clear;
  logic                 s0_emit;
  logic                 s0_short;
  logic [3:0]           s0_shift;
  logic [3:0]           s0_zone;
  logic                 s0_mask_zone;
  logic                 a_s0_zoned;
  logic                 a_s0_sign;
  logic [4:0]           a_s0_count;
  logic                 a_s0_swap;
  logic [3:0]           a_s0_rotate;
  logic [4:0]           a_s0_zone_low;
  logic                 a_s0_sign_region;
  word_tag_t            a_s0_tag;
  logic                 b_s0_zoned;
  logic                 b_s0_raw;
  logic                 b_s0_sign;
  logic [4:0]           b_s0_count;
  logic                 b_s0_swap;
  logic [3:0]           b_s0_rotate;
  logic [4:0]           b_s0_zone_low;
  logic                 b_s0_sign_region;
  group_tag_t           b_s0_tag;

  logic                 a_valid;
  logic [W-1:0]         a_digits;
  logic [3:0]           a_round;
  logic                 a_minus;
  logic                 a_error;
  word_tag_t            a_tag;
  logic                 a_busy;
  logic                 b_valid;
  logic [W-1:0]         b_digits;
  logic [3:0]           b_round;
  logic                 b_minus;
  logic                 b_error;
  group_tag_t           b_tag;
  logic                 b_busy;

  logic                 add_valid;
  logic                 add_first;
  logic                 add_carry;
  logic                 add_subtract;
  logic [1:0]           add_a_select;
  logic [2:0]           add_b_select;
  logic [W-1:0]         add_a;
  logic [W-1:0]         add_b;
  logic                 sum_valid;
  logic [W-1:0]         sum;
  logic [W-1:0]         sum_p1;
  logic                 sum_carry;
  logic                 sum_nines;

  logic                 word_valid;
  logic [OP_BITS-1:0]   word_op;
  logic [3:0]           word_index;
  logic                 word_first;
  logic                 word_last;
  logic                 word_subtract;
  logic                 word_minus;
  logic                 word_error;
  logic                 word_product;
  logic [W-1:0]         product_out;
  logic [W-1:0]         pack_sum;
  logic                 pack_carry;

  logic [3:0]           rf_raddr0;
  logic [3:0]           rf_raddr1;
  logic [3:0]           rf_raddr2;
  logic [3:0]           rf_raddr3;
  logic [63:0]          rf_rdata0;
  logic [63:0]          rf_rdata1;
  logic [63:0]          rf_rdata2;
  logic [63:0]          rf_rdata3;
  logic                 rf_we0;
  logic [3:0]           rf_waddr0;
  logic [2:0]           rf_wdata0_select;
  logic [63:0]          rf_wdata0;
  logic                 rf_we1;
  logic [3:0]           rf_waddr1;
  logic [2:0]           rf_wdata1_select;
  logic [63:0]          rf_wdata1;
  logic                 mac_enable;
  logic                 mac_clock;
  logic                 mac_clear;
  logic                 mac_mult_load;
  logic                 mac_step;
  logic                 mac_build_valid;
  logic [1:0]           build_a_select;
  logic                 build_b_select;
  logic [1:0]           mult_select;
  logic [63:0]          build_a;
  logic [63:0]          build_b;
  logic [63:0]          mult_in;
  logic [67:0]          accumulator;
  logic [63:0]          product;
  logic                 build_valid_q;
  logic [63:0]          build_sum;
  logic                 mul_collect;
  logic [1:0]           mul_collect_word;
  logic                 digit_fetch;
  logic [3:0]           digit_lane;
  logic                 product_load;
  logic                 product_pair;
  logic [3:0]           multiplier_digit;

  logic                 edit_enable;
  logic                 edit_clock;
  logic                 edit_start;
  logic                 edit_load;
  logic [4:0]           edit_ndigits;
  logic                 edit_minus;
  logic [3:0]           edit_zone;
  logic [123:0]         edit_source;
  logic                 edit_source_zero;
  logic                 pat_valid;
  logic                 pat_first;
  logic [2:0]           pat_count;
  logic [31:0]          pat_bytes;
  logic                 edited_valid;
  logic [31:0]          edited_bytes;
  logic [2:0]           edited_count;
  logic [OP_BITS-1:0]   edit_op;
  logic [3:0]           edit_offset;
  logic [LINE_BITS-1:0] edit_base;
  logic [6:0]           edit_groups;
  logic [1:0]           edit_cc;
  logic                 edit_data_exc;

  logic                 word_store;
  logic                 word_compare;
  logic [4:0]           word_stored;
  logic                 word_last_stored;
  logic                 word_zoned;
  logic signed [9:0]    word_window_end;
  logic [LINE_BITS-1:0] word_base;
  logic [3:0]           word_plus_code;
  logic [3:0]           word_minus_code;
  logic [3:0]           word_zone_code;
  logic                 word_mask_ovf;
  logic                 early_done;
  logic [OP_BITS-1:0]   early_op;
  logic [1:0]           early_cc;
  logic                 early_data_exc;
  logic                 late_done;
  logic [OP_BITS-1:0]   late_op;
  logic [1:0]           late_cc;
  logic                 late_data_exc;
  logic                 late_ovf_exc;
  logic                 pack_busy;

  logic                 r_write_clock_enable;
  logic                 r_write_enable;
  logic [LINE_BITS-1:0] r_write_address_low;
  logic [LINE_BITS-1:0] r_write_address_high;
  logic [63:0]          r_write_data_low;
  logic [63:0]          r_write_data_high;
  logic [63:0]          r_write_mask_low;
  logic [63:0]          r_write_mask_high;
  logic                 job_valid;
  logic [LINE_BITS-1:0] job_base;
  logic [4:0]           job_lines;
  logic [3:0]           job_offset;
  logic [8:0]           job_length;
  logic                 job_empty;
  logic                 job_take;
  logic [4:0]           lines_freed;
  logic                 result_stored;

  dsu_seq #(
    .LANES (LANES)
  ) u_seq (
    .clk                 (clk),
    .rst_n               (rst_n),
    .rst_port            (reset_first),
    .rst                 (rst),
    .scan_en             (scan_en),
    .in_flight           (in_flight),
    .desc_valid          (desc_valid),
    .desc_data           (desc_data),
    .desc_ready          (desc_ready),
    .cpl_valid           (cpl_valid),
    .cpl_data            (cpl_data),
    .cpl_ready           (cpl_ready),
    .a_written_next      (a_written_next),
    .b_written_next      (b_written_next),
    .a_release_valid     (a_release_valid),
    .a_release_lines     (a_release_lines),
    .b_release_valid     (b_release_valid),
    .b_release_lines     (b_release_lines),
    .a_read_enable       (a_read_enable),
    .a_read_address_low  (a_read_address_low),
    .a_read_address_high (a_read_address_high),
    .b_read_enable       (b_read_enable),
    .b_read_address_low  (b_read_address_low),
    .b_read_address_high (b_read_address_high),
    .freeze              (freeze),
    .s0_valid            (s0_valid),
    .s0_word_end         (s0_word_end),
    .s0_clear            (s0_clear),
    .s0_emit             (s0_emit),
    .s0_short            (s0_short),
    .s0_shift            (s0_shift),
    .s0_zone             (s0_zone),
    .s0_mask_zone        (s0_mask_zone),
    .a_s0_zoned          (a_s0_zoned),
    .a_s0_sign           (a_s0_sign),
    .a_s0_count          (a_s0_count),
    .a_s0_swap           (a_s0_swap),
    .a_s0_rotate         (a_s0_rotate),
    .a_s0_zone_low       (a_s0_zone_low),
    .a_s0_sign_region    (a_s0_sign_region),
    .a_s0_tag            (a_s0_tag),
    .b_s0_zoned          (b_s0_zoned),
    .b_s0_raw            (b_s0_raw),
    .b_s0_sign           (b_s0_sign),
    .b_s0_count          (b_s0_count),
    .b_s0_swap           (b_s0_swap),
    .b_s0_rotate         (b_s0_rotate),
    .b_s0_zone_low       (b_s0_zone_low),
    .b_s0_sign_region    (b_s0_sign_region),
    .b_s0_tag            (b_s0_tag),
    .a_valid             (a_valid),
    .a_round             (a_round),
    .a_minus             (a_minus),
    .a_error             (a_error),
    .a_tag               (a_tag),
    .a_busy              (a_busy),
    .b_valid             (b_valid),
    .b_minus             (b_minus),
    .b_error             (b_error),
    .b_tag               (b_tag),
    .b_busy              (b_busy),
    .add_valid           (add_valid),
    .add_first           (add_first),
    .add_carry           (add_carry),
    .add_subtract        (add_subtract),
    .add_a_select        (add_a_select),
    .add_b_select        (add_b_select),
    .word_valid          (word_valid),
    .word_op             (word_op),
    .word_index          (word_index),
    .word_first          (word_first),
    .word_last           (word_last),
    .word_subtract       (word_subtract),
    .word_minus          (word_minus),
    .word_error          (word_error),
    .word_product        (word_product),
    .rf_raddr0           (rf_raddr0),
    .rf_raddr1           (rf_raddr1),
    .rf_raddr2           (rf_raddr2),
    .rf_raddr3           (rf_raddr3),
    .rf_we0              (rf_we0),
    .rf_waddr0           (rf_waddr0),
    .rf_wdata0_select    (rf_wdata0_select),
    .rf_we1              (rf_we1),
    .rf_waddr1           (rf_waddr1),
    .rf_wdata1_select    (rf_wdata1_select),
    .product_pair        (product_pair),
    .mac_enable          (mac_enable),
    .mac_clear           (mac_clear),
    .mac_mult_load       (mac_mult_load),
    .mac_step            (mac_step),
    .mac_build_valid     (mac_build_valid),
    .build_a_select      (build_a_select),
    .build_b_select      (build_b_select),
    .mult_select         (mult_select),
    .mul_collect         (mul_collect),
    .mul_collect_word    (mul_collect_word),
    .digit_fetch         (digit_fetch),
    .digit_lane          (digit_lane),
    .product_load        (product_load),
    .multiplier_digit    (multiplier_digit),
    .edit_enable         (edit_enable),
    .edit_start          (edit_start),
    .edit_load           (edit_load),
    .edit_ndigits        (edit_ndigits),
    .edit_minus          (edit_minus),
    .edit_zone           (edit_zone),
    .edit_source_zero    (edit_source_zero),
    .pat_valid           (pat_valid),
    .pat_first           (pat_first),
    .pat_count           (pat_count),
    .edit_op             (edit_op),
    .edit_offset         (edit_offset),
    .edit_base           (edit_base),
    .edit_groups         (edit_groups),
    .edit_cc             (edit_cc),
    .edit_data_exc       (edit_data_exc),
    .word_store          (word_store),
    .word_compare        (word_compare),
    .word_stored         (word_stored),
    .word_last_stored    (word_last_stored),
    .word_zoned          (word_zoned),
    .word_window_end     (word_window_end),
    .word_base           (word_base),
    .word_plus_code      (word_plus_code),
    .word_minus_code     (word_minus_code),
    .word_zone_code      (word_zone_code),
    .word_mask_ovf       (word_mask_ovf),
    .early_done          (early_done),
    .early_op            (early_op),
    .early_cc            (early_cc),
    .early_data_exc      (early_data_exc),
    .late_done           (late_done),
    .late_op             (late_op),
    .late_cc             (late_cc),
    .late_data_exc       (late_data_exc),
    .late_ovf_exc        (late_ovf_exc),
    .pack_busy           (pack_busy),
    .job_valid           (job_valid),
    .job_base            (job_base),
    .job_lines           (job_lines),
    .job_offset          (job_offset),
    .job_length          (job_length),
    .job_empty           (job_empty),
    .job_take            (job_take),
    .lines_freed         (lines_freed),
    .result_stored       (result_stored)
  );

  // ===========================================================================
  // Alignment pipes
  // ===========================================================================

  dsu_align #(
    .LANES    (LANES),
    .TAG_BITS (A_TAG)
  ) u_align_a (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .freeze         (freeze),
    .s0_valid       (s0_valid),
    .s0_word_end    (s0_word_end),
    .s0_zoned       (a_s0_zoned),
    .s0_raw         (1'b0),
    .s0_short       (s0_short),
    .s0_sign        (a_s0_sign),
    .s0_count       (a_s0_count),
    .s0_swap        (a_s0_swap),
    .s0_rotate      (a_s0_rotate),
    .s0_zone_low    (a_s0_zone_low),
    .s0_sign_region (a_s0_sign_region),
    .s0_zone        (s0_zone),
    .s0_mask_zone   (s0_mask_zone),
    .s0_clear       (s0_clear),
    .s0_emit        (s0_emit),
    .s0_shift       (s0_shift),
    .s0_tag         (a_s0_tag),
    .read_data_low  (a_read_data_low),
    .read_data_high (a_read_data_high),
    .out_valid      (a_valid),
    .out_digits     (a_digits),
    .out_round      (a_round),
    .out_minus      (a_minus),
    .out_error      (a_error),
    .out_tag        (a_tag),
    .busy           (a_busy)
  );

  dsu_align #(
    .LANES    (LANES),
    .TAG_BITS (B_TAG)
  ) u_align_b (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .freeze         (freeze),
    .s0_valid       (s0_valid),
    .s0_word_end    (s0_word_end),
    .s0_zoned       (b_s0_zoned),
    .s0_raw         (b_s0_raw),
    .s0_short       (s0_short),
    .s0_sign        (b_s0_sign),
    .s0_count       (b_s0_count),
    .s0_swap        (b_s0_swap),
    .s0_rotate      (b_s0_rotate),
    .s0_zone_low    (b_s0_zone_low),
    .s0_sign_region (b_s0_sign_region),
    .s0_zone        (s0_zone),
    .s0_mask_zone   (s0_mask_zone),
    .s0_clear       (s0_clear),
    .s0_emit        (s0_emit),
    .s0_shift       (4'(LANES - 1)),
    .s0_tag         (b_s0_tag),
    .read_data_low  (b_read_data_low),
    .read_data_high (b_read_data_high),
    .out_valid      (b_valid),
    .out_digits     (b_digits),
    .out_round      (b_round),
    .out_minus      (b_minus),
    .out_error      (b_error),
    .out_tag        (b_tag),
    .busy           (b_busy)
  );

  // ===========================================================================
  // Operand selection
  // ===========================================================================

  // The operand and adder registers load only for a word of an operation in
  // flight, so both units stop while the unit is idle.
  logic operand_clock;
  logic add_clock;

  dsu_clock_gate u_operand_gate (
    .clk     (clk),
    .en      (rst | in_flight),
    .test_en (scan_en),
    .gclk    (operand_clock)
  );

  dsu_operand #(
    .LANES (LANES)
  ) u_operand (
    .clk                (operand_clock),
    .align_a            (a_digits),
    .align_b            (b_digits),
    .adder_sum          (sum),
    .build_sum          (build_sum),
    .accumulator        (accumulator),
    .product            (product),
    .file_data0         (rf_rdata0),
    .file_data1         (rf_rdata1),
    .file_data2         (rf_rdata2),
    .file_data3         (rf_rdata3),
    .add_a_select       (add_a_select),
    .add_b_select       (add_b_select),
    .build_a_select     (build_a_select),
    .build_b_select     (build_b_select),
    .mult_select        (mult_select),
    .file_write0_select (rf_wdata0_select),
    .file_write1_select (rf_wdata1_select),
    .product_pair       (product_pair),
    .mul_collect        (mul_collect),
    .mul_collect_word   (mul_collect_word),
    .digit_fetch        (digit_fetch),
    .digit_lane         (digit_lane),
    .product_load       (product_load),
    .source_load        (edit_load),
    .add_a              (add_a),
    .add_b              (add_b),
    .product_out        (product_out),
    .build_a            (build_a),
    .build_b            (build_b),
    .mult_in            (mult_in),
    .file_write0        (rf_wdata0),
    .file_write1        (rf_wdata1),
    .multiplier_digit   (multiplier_digit),
    .edit_source        (edit_source),
    .edit_source_zero   (edit_source_zero)
  );

  // ===========================================================================
  // Register file, adder and multiply-accumulate
  // ===========================================================================

  dsu_rf #(
    .LANES (16)
  ) u_rf (
    .clk     (clk),
    .rst     (rst),
    .scan_en (scan_en),
    .raddr0  (rf_raddr0),
    .raddr1  (rf_raddr1),
    .raddr2  (rf_raddr2),
    .raddr3  (rf_raddr3),
    .rdata0  (rf_rdata0),
    .rdata1  (rf_rdata1),
    .rdata2  (rf_rdata2),
    .rdata3  (rf_rdata3),
    .we0     (rf_we0),
    .waddr0  (rf_waddr0),
    .wdata0  (rf_wdata0),
    .we1     (rf_we1),
    .waddr1  (rf_waddr1),
    .wdata1  (rf_wdata1)
  );

  dsu_clock_gate u_add_gate (
    .clk     (clk),
    .en      (rst | in_flight),
    .test_en (scan_en),
    .gclk    (add_clock)
  );

  dsu_add #(
    .LANES (LANES)
  ) u_add (
    .clk        (add_clock),
    .rst        (rst),
    .in_valid   (add_valid),
    .in_first   (add_first),
    .in_carry   (add_carry),
    .in_sub     (add_subtract),
    .in_a       (add_a),
    .in_b       (add_b),
    .out_valid  (sum_valid),
    .out_sum    (sum),
    .out_sum_p1 (sum_p1),
    .out_carry  (sum_carry),
    .out_nines  (sum_nines)
  );

  dsu_clock_gate u_mac_gate (
    .clk     (clk),
    .en      (mac_enable),
    .test_en (scan_en),
    .gclk    (mac_clock)
  );

  dsu_mac #(
    .LANES (16)
  ) u_mac (
    .clk             (mac_clock),
    .rst             (rst),
    .clear           (mac_clear),
    .mult_load       (mac_mult_load),
    .mult_in         (mult_in),
    .step            (mac_step),
    .build_valid     (mac_build_valid),
    .build_a         (build_a),
    .build_b         (build_b),
    .acc_q           (accumulator),
    .prod_q          (product),
    .build_out_valid (build_valid_q),
    .build_sum       (build_sum)
  );

  // ===========================================================================
  // Edit unit
  // ===========================================================================

  for (genvar j = 0; j < 4; j++) begin : g_pattern
    assign pat_bytes[8*j +: 8] = b_digits[8*(3-j) +: 8];
  end

  dsu_clock_gate u_edit_gate (
    .clk     (clk),
    .en      (edit_enable),
    .test_en (scan_en),
    .gclk    (edit_clock)
  );

  dsu_edit #(
    .LANES (LANES)
  ) u_edit (
    .clk         (edit_clock),
    .rst         (rst),
    .start       (edit_start),
    .src_digits  (edit_source),
    .src_ndigits (edit_ndigits),
    .src_minus   (edit_minus),
    .zone        (edit_zone),
    .pat_valid   (pat_valid),
    .pat_first   (pat_first),
    .pat_bytes   (pat_bytes),
    .pat_count   (pat_count),
    .out_valid   (edited_valid),
    .out_bytes   (edited_bytes),
    .out_count   (edited_count)
  );

  // ===========================================================================
  // Result packer
  // ===========================================================================

  assign pack_sum   = word_product ? product_out : sum;
  assign pack_carry = ~word_product & sum_carry;

  dsu_pack #(
    .LANES (LANES)
  ) u_pack (
    .clk                (clk),
    .rst                (rst),
    .scan_en            (scan_en),
    .in_flight          (in_flight),
    .word_valid         (word_valid),
    .word_sum           (pack_sum),
    .word_sum_p1        (sum_p1),
    .word_carry         (pack_carry),
    .word_nines         (sum_nines),
    .word_op            (word_op),
    .word_index         (word_index),
    .word_first         (word_first),
    .word_last          (word_last),
    .word_subtract      (word_subtract),
    .word_minus         (word_minus),
    .word_error         (word_error),
    .word_store         (word_store),
    .word_compare       (word_compare),
    .word_stored        (word_stored),
    .word_last_stored   (word_last_stored),
    .word_zoned         (word_zoned),
    .word_window_end    (word_window_end),
    .word_base          (word_base),
    .word_plus_code     (word_plus_code),
    .word_minus_code    (word_minus_code),
    .word_zone_code     (word_zone_code),
    .word_mask_ovf      (word_mask_ovf),
    .edit_start         (edit_start),
    .edit_op            (edit_op),
    .edit_offset        (edit_offset),
    .edit_base          (edit_base),
    .edit_groups        (edit_groups),
    .edit_cc            (edit_cc),
    .edit_data_exc      (edit_data_exc),
    .edit_valid         (edited_valid),
    .edit_bytes         (edited_bytes),
    .edit_count         (edited_count),
    .write_clock_enable (r_write_clock_enable),
    .write_enable       (r_write_enable),
    .write_address_low  (r_write_address_low),
    .write_address_high (r_write_address_high),
    .write_data_low     (r_write_data_low),
    .write_data_high    (r_write_data_high),
    .write_mask_low     (r_write_mask_low),
    .write_mask_high    (r_write_mask_high),
    .early_done         (early_done),
    .early_op           (early_op),
    .early_cc           (early_cc),
    .early_data_exc     (early_data_exc),
    .late_done          (late_done),
    .late_op            (late_op),
    .late_cc            (late_cc),
    .late_data_exc      (late_data_exc),
    .late_ovf_exc       (late_ovf_exc),
    .busy               (pack_busy)
  );

`ifndef SYNTHESIS
  // The adder's sum, sum plus one and nines registers load only with a valid
  // word, so every read of them must follow one. Product words carry the
  // stale sum plus one and nines into the packer, which never selects them
  // for a product.
  assert property (@(posedge clk) disable iff (rst) word_valid && !word_product |-> sum_valid)
    else $error("dsu: packer takes an adder word without a valid sum");

  assert property (@(posedge clk) disable iff (rst) word_valid && word_product |-> !word_subtract)
    else $error("dsu: product word marked as a subtraction");

  assert property (@(posedge clk) disable iff (rst)
                   (add_valid && (add_a_select == 2'd1 || add_b_select == 3'd2)) ||
                   (mac_build_valid && build_a_select == 2'd0) ||
                   (rf_we0 && rf_wdata0_select == WRITE_ADDER) ||
                   (mac_mult_load && mult_select == 2'd1) |-> sum_valid)
    else $error("dsu: multiply schedule reads the adder without a valid sum");

  assert property (@(posedge clk) disable iff (rst)
                   !in_flight |-> !add_valid && !sum_valid && !digit_fetch && !product_load &&
                                  !edit_load && !mul_collect)
    else $error("dsu: adder or operand register loaded with no operation in flight");

  // The packer relies on the adder's sum plus one only for words with no
  // carry in. Word 0 of a subtraction has none, because only SRP rounds.
  assert property (@(posedge clk) disable iff (rst) add_valid && add_first && add_subtract |-> !add_carry)
    else $error("dsu: first word of a subtraction with a carry in");
`endif

  // ===========================================================================
  // Result buffer
  // ===========================================================================

  dsu_result_buf u_rbuf (
    .clk                (clk),
    .rst_n              (rst_n),
    .rst_port           (reset_first),
    .rst                (rst),
    .scan_en            (scan_en),
    .in_flight          (in_flight),
    .write_clock_enable (r_write_clock_enable),
    .write_enable       (r_write_enable),
    .write_address_low  (r_write_address_low),
    .write_address_high (r_write_address_high),
    .write_data_low     (r_write_data_low),
    .write_data_high    (r_write_data_high),
    .write_mask_low     (r_write_mask_low),
    .write_mask_high    (r_write_mask_high),
    .job_valid          (job_valid),
    .job_base           (job_base),
    .job_lines          (job_lines),
    .job_offset         (job_offset),
    .job_length         (job_length),
    .job_empty          (job_empty),
    .job_take           (job_take),
    .lines_freed        (lines_freed),
    .result_stored      (result_stored),
    .st_valid           (st_valid),
    .st_data            (st_data),
    .st_mask            (st_mask),
    .st_last            (st_last),
    .st_ready           (st_ready)
  );

  // ===========================================================================
  // Scan
  // ===========================================================================

  // Chains are stitched after placement
  assign scan_out = '0;

endmodule
