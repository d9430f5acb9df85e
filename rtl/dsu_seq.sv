// =============================================================================
// dsu_seq.sv  Descriptor sequencer, line accounting and completion queue
// =============================================================================

module dsu_seq
  import dsu_pkg::*;
#(
  parameter int LANES = 16
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  rst_port,
  input  logic                  rst,
  input  logic                  scan_en,

  // Idle clock gates of the units behind the sequencer
  output logic                  in_flight,

  // Descriptor channel
  input  logic                  desc_valid,
  input  logic [127:0]          desc_data,
  output logic                  desc_ready,

  // Completion channel
  output logic                  cpl_valid,
  output logic [31:0]           cpl_data,
  input  logic                  cpl_ready,

  // Stream buffers
  input  logic [COUNT_BITS-1:0] a_written_next,
  input  logic [COUNT_BITS-1:0] b_written_next,
  output logic                  a_release_valid,
  output logic [COUNT_BITS-1:0] a_release_lines,
  output logic                  b_release_valid,
  output logic [COUNT_BITS-1:0] b_release_lines,
  output logic                  a_read_enable,
  output logic [LINE_BITS-1:0]  a_read_address_low,
  output logic [LINE_BITS-1:0]  a_read_address_high,
  output logic                  b_read_enable,
  output logic [LINE_BITS-1:0]  b_read_address_low,
  output logic [LINE_BITS-1:0]  b_read_address_high,

  // Read slot to the alignment pipes
  output logic                  freeze,
  output logic                  s0_valid,
  output logic                  s0_word_end,
  output logic                  s0_clear,
  output logic                  s0_emit,
  output logic                  s0_short,
  output logic [3:0]            s0_shift,
  output logic [3:0]            s0_zone,
  output logic                  s0_mask_zone,
  output logic                  a_s0_zoned,
  output logic                  a_s0_sign,
  output logic [4:0]            a_s0_count,
  output logic                  a_s0_swap,
  output logic [3:0]            a_s0_rotate,
  output logic [4:0]            a_s0_zone_low,
  output logic                  a_s0_sign_region,
  output word_tag_t             a_s0_tag,
  output logic                  b_s0_zoned,
  output logic                  b_s0_raw,
  output logic                  b_s0_sign,
  output logic [4:0]            b_s0_count,
  output logic                  b_s0_swap,
  output logic [3:0]            b_s0_rotate,
  output logic [4:0]            b_s0_zone_low,
  output logic                  b_s0_sign_region,
  output group_tag_t            b_s0_tag,

  // Aligned words
  input  logic                  a_valid,
  input  logic [3:0]            a_round,
  input  logic                  a_minus,
  input  logic                  a_error,
  input  word_tag_t             a_tag,
  input  logic                  a_busy,
  input  logic                  b_valid,
  input  logic                  b_minus,
  input  logic                  b_error,
  input  group_tag_t            b_tag,
  input  logic                  b_busy,

  // Adder
  output logic                  add_valid,
  output logic                  add_first,
  output logic                  add_carry,
  output logic                  add_subtract,
  output logic [1:0]            add_a_select,
  output logic [2:0]            add_b_select,

  // Adder output tag to the packer
  output logic                  word_valid,
  output logic [OP_BITS-1:0]    word_op,
  output logic [3:0]            word_index,
  output logic                  word_first,
  output logic                  word_last,
  output logic                  word_subtract,
  output logic                  word_minus,
  output logic                  word_error,
  output logic                  word_product,

  // Register file and multiply-accumulate
  output logic [3:0]            rf_raddr0,
  output logic [3:0]            rf_raddr1,
  output logic [3:0]            rf_raddr2,
  output logic [3:0]            rf_raddr3,
  output logic                  rf_we0,
  output logic [3:0]            rf_waddr0,
  output logic [2:0]            rf_wdata0_select,
  output logic                  rf_we1,
  output logic [3:0]            rf_waddr1,
  output logic [2:0]            rf_wdata1_select,
  output logic                  product_pair,
  output logic                  mac_enable,
  output logic                  mac_clear,
  output logic                  mac_mult_load,
  output logic                  mac_step,
  output logic                  mac_build_valid,
  output logic [1:0]            build_a_select,
  output logic                  build_b_select,
  output logic [1:0]            mult_select,
  output logic                  mul_collect,
  output logic [1:0]            mul_collect_word,
  output logic                  digit_fetch,
  output logic [3:0]            digit_lane,
  output logic                  product_load,
  input  logic [3:0]            multiplier_digit,

  // Edit
  output logic                  edit_enable,
  output logic                  edit_start,
  output logic                  edit_load,
  output logic [4:0]            edit_ndigits,
  output logic                  edit_minus,
  output logic [3:0]            edit_zone,
  input  logic                  edit_source_zero,
  output logic                  pat_valid,
  output logic                  pat_first,
  output logic [2:0]            pat_count,
  output logic [OP_BITS-1:0]    edit_op,
  output logic [3:0]            edit_offset,
  output logic [LINE_BITS-1:0]  edit_base,
  output logic [6:0]            edit_groups,
  output logic [1:0]            edit_cc,
  output logic                  edit_data_exc,

  // Packer
  output logic                  word_store,
  output logic                  word_compare,
  output logic [4:0]            word_stored,
  output logic                  word_last_stored,
  output logic                  word_zoned,
  output logic signed [9:0]     word_window_end,
  output logic [LINE_BITS-1:0]  word_base,
  output logic [3:0]            word_plus_code,
  output logic [3:0]            word_minus_code,
  output logic [3:0]            word_zone_code,
  output logic                  word_mask_ovf,
  input  logic                  early_done,
  input  logic [OP_BITS-1:0]    early_op,
  input  logic [1:0]            early_cc,
  input  logic                  early_data_exc,
  input  logic                  late_done,
  input  logic [OP_BITS-1:0]    late_op,
  input  logic [1:0]            late_cc,
  input  logic                  late_data_exc,
  input  logic                  late_ovf_exc,
  input  logic                  pack_busy,

  // Result buffer drain
  output logic                  job_valid,
  output logic [LINE_BITS-1:0]  job_base,
  output logic [4:0]            job_lines,
  output logic [3:0]            job_offset,
  output logic [8:0]            job_length,
  output logic                  job_empty,
  input  logic                  job_take,
  input  logic [4:0]            lines_freed,
  input  logic                  result_stored
);

  localparam int HALF       = LANES / 2;
  localparam bit FAST_MUL   = LANES == 16;
  localparam bit REGION     = LANES == 16;
  localparam int QUEUE      = 4;
  localparam int LOAD_FIRST = FAST_MUL ? 5 : 8;
  localparam int STEP_LAST  = LOAD_FIRST + 15;

  // Register file entries of the operand and product words
  localparam int MULTIPLIER_WORDS = (15 + LANES - 1) / LANES;
  localparam int PRODUCT_WORDS    = (32 + LANES - 1) / LANES;
  localparam int SOURCE_WORDS     = (31 + LANES - 1) / LANES;
  localparam int MULTIPLIER_ENTRY = 10;
  localparam int PRODUCT_ENTRY    = MULTIPLIER_ENTRY + MULTIPLIER_WORDS;
  localparam int SOURCE_ENTRY     = 10;
  localparam int PRODUCT_WRITE    = STEP_LAST + 1;
  localparam int PRODUCT_READ     = STEP_LAST + 2;

  // Operand selects, decoded in the operand unit
  localparam logic [1:0] A_ALIGN   = 2'd0;
  localparam logic [1:0] A_ADDER   = 2'd1;
  localparam logic [1:0] A_FILE    = 2'd2;
  localparam logic [2:0] B_ALIGN   = 3'd0;
  localparam logic [2:0] B_ALIGN_A = 3'd1;
  localparam logic [2:0] B_ADDER   = 3'd2;
  localparam logic [2:0] B_BUILD   = 3'd3;
  localparam logic [2:0] B_FILE    = 3'd4;
  localparam logic [1:0] BUILD_ADDER = 2'd0;
  localparam logic [1:0] BUILD_OWN   = 2'd1;
  localparam logic [1:0] BUILD_MUL_A = 2'd2;
  localparam logic [1:0] MULT_FILE  = 2'd0;
  localparam logic [1:0] MULT_ADDER = 2'd1;
  localparam logic [1:0] MULT_BUILD = 2'd2;

  // ===========================================================================
  // Decoded descriptor
  // ===========================================================================

  typedef struct packed {
    logic                   valid_lines;
    logic                   zoned;
    logic                   raw;
    logic [COUNT_BITS-1:0]  base;
    logic [5:0]             lines;
    logic signed [9:0]      last_byte;
    logic signed [9:0]      digits;
  } stream_t;

  typedef struct packed {
    logic                   two_phase;
    logic                   short_path;
    logic [1:0]             route;
    logic                   subtract;
    logic                   two_operands;
    logic                   round;
    logic [3:0]             shift;
    logic [3:0]             words;
    logic [6:0]             last_slot;
    logic [2:0]             skip;
    logic signed [4:0]      first_word;
    logic [2:0]             source_words;
    stream_t                a;
    stream_t                b;
  } plan_t;

  typedef struct packed {
    logic [7:0]             tag;
    logic                   config_packet;
    logic                   error;
    logic                   slow;
    logic                   isolate;
    logic                   store;
    logic                   compare;
    logic [3:0]             zone;
    logic [3:0]             plus;
    logic [3:0]             minus;
    logic                   mask_ovf;
    logic                   mask_zone;
    logic                   d_zoned;
    logic [3:0]             d_offset;
    logic [8:0]             d_length;
    logic [4:0]             d_lines;
    plan_t                  plan;
  } op_t;

  // Ceiling of x / LANES for x up to 63
  function automatic logic [3:0] words_for(input logic signed [9:0] x);
    logic [3:0] count;
    count = '0;
    for (int j = 1; j <= 8; j++) begin
      if (x > 10'(signed'((j - 1) * LANES))) begin
        count = 4'(j);
      end
    end
    return count;
  endfunction

  function automatic logic signed [9:0] field_digits(input logic [8:0] length, input logic zoned);
    return zoned ? 10'(length) : 10'(length) * 10'sd2 - 10'sd1;
  endfunction

  function automatic logic [5:0] lines_for(input logic [3:0] offset, input logic [8:0] length);
    logic [9:0] total;
    total = 10'(offset) + 10'(length) + 10'd15;
    return length == '0 ? 6'd0 : total[9:4];
  endfunction

  function automatic logic signed [9:0] larger(input logic signed [9:0] x, input logic signed [9:0] y);
    return x > y ? x : y;
  endfunction

  logic                  capture_valid;
  logic [127:0]          capture;
  logic                  seq_clock;
  op_t                   decoded;
  logic [COUNT_BITS-1:0] a_next_line;
  logic [COUNT_BITS-1:0] b_next_line;

  always_comb begin
    logic [3:0]        code;
    logic              a_zoned;
    logic              b_zoned;
    logic              d_zoned;
    logic [8:0]        a_length;
    logic [3:0]        a_offset;
    logic [8:0]        b_length;
    logic [3:0]        b_offset;
    logic [8:0]        d_length;
    logic [3:0]        d_offset;
    logic signed [5:0] shift;
    logic              uses_a;
    logic              uses_b;
    logic              uses_d;
    logic signed [9:0] a_digits;
    logic signed [9:0] b_digits;
    logic signed [9:0] d_digits;
    logic              a_bad;
    logic              b_bad;
    logic              d_bad;
    logic signed [9:0] limit_a;
    logic signed [9:0] limit_b;
    logic signed [9:0] result_digits;
    logic signed [6:0] cut;
    logic signed [4:0] word_shift;
    logic [3:0]        digit_shift;
    logic signed [5:0] last_word;
    logic [3:0]        a_words;
    logic              zoned_op;
    logic              lead;

    code     = capture[DESC_OP +: 4];
    a_zoned  = capture[DESC_A_ZONED];
    b_zoned  = capture[DESC_B_ZONED];
    d_zoned  = capture[DESC_D_ZONED];
    a_length = capture[DESC_A_LEN +: 9];
    a_offset = capture[DESC_A_OFF +: 4];
    b_length = capture[DESC_B_LEN +: 9];
    b_offset = capture[DESC_B_OFF +: 4];
    d_length = capture[DESC_D_LEN +: 9];
    d_offset = capture[DESC_D_OFF +: 4];
    shift    = capture[DESC_SHIFT +: 6];

    uses_a = code != OP_CONFIG && code <= OP_EDIT;
    uses_b = code == OP_ADD || code == OP_SUB || code == OP_CMP || code == OP_MUL || code == OP_EDIT;
    uses_d = uses_a && code != OP_CMP;

    a_digits = field_digits(a_length, a_zoned);
    b_digits = code == OP_EDIT ? 10'(b_length) : field_digits(b_length, b_zoned);
    d_digits = field_digits(d_length, d_zoned);

    // Limits of the operation table
    limit_a = code == OP_MUL ? 10'sd15 : 10'sd31;
    limit_b = code == OP_MUL ? 10'sd15 : 10'sd31;
    a_bad   = a_length == '0 || a_length > 9'd256 || a_digits > limit_a;
    b_bad   = b_length == '0 || b_length > 9'd256 || b_digits > limit_b;
    d_bad   = d_length == '0 || d_length > 9'd256 || d_digits > 10'sd31;

    decoded                   = '0;
    decoded.tag               = capture[DESC_TAG +: 8];
    decoded.config_packet     = code == OP_CONFIG;
    decoded.zone              = capture[CFG_ZONE +: 4];
    decoded.plus              = capture[CFG_PLUS +: 4];
    decoded.minus             = capture[CFG_MINUS +: 4];
    decoded.mask_ovf          = capture[CFG_MASK_OVF];
    decoded.mask_zone         = capture[CFG_MASK_ZONE];
    decoded.plan.subtract     = code == OP_SUB || code == OP_CMP;
    decoded.plan.two_operands = code == OP_ADD || code == OP_SUB || code == OP_CMP;
    decoded.plan.round        = capture[DESC_ROUND] & code == OP_SRP;
    decoded.store             = uses_d;
    decoded.compare           = code == OP_CMP;

    case (code)
      OP_CONFIG:         decoded.error = 1'b0;
      OP_ADD, OP_SUB:    decoded.error = a_bad | b_bad | d_bad;
      OP_CMP:            decoded.error = a_bad | b_bad;
      OP_MUL:            decoded.error = a_bad | b_bad | d_bad;
      OP_SRP, OP_MOVE:   decoded.error = a_bad | d_bad;
      OP_EDIT:           decoded.error = a_zoned | a_length == '0 | a_length > 9'd16 |
                                         b_length == '0 | b_length > 9'd256 | d_length != b_length;
      default:           decoded.error = 1'b1;
    endcase

    // Lines are counted for errors too, by the streams that the code reads
    decoded.plan.a.lines       = uses_a ? lines_for(a_offset, a_length) : 6'd0;
    decoded.plan.b.lines       = uses_b ? lines_for(b_offset, b_length) : 6'd0;
    decoded.plan.a.base        = a_next_line;
    decoded.plan.b.base        = b_next_line;
    decoded.plan.a.zoned       = a_zoned & uses_a;
    decoded.plan.b.zoned       = b_zoned & uses_b & code != OP_EDIT;
    decoded.plan.b.raw         = code == OP_EDIT;
    decoded.plan.a.valid_lines = uses_a & ~decoded.error;
    decoded.plan.b.valid_lines = uses_b & ~decoded.error;
    decoded.plan.a.last_byte   = 10'(a_offset) + 10'(a_length) - 10'sd1;
    decoded.plan.b.last_byte   = code == OP_EDIT ? 10'(b_offset) + 10'sd3 : 10'(b_offset) + 10'(b_length) - 10'sd1;
    decoded.plan.a.digits      = a_digits;
    decoded.plan.b.digits      = b_digits;

    decoded.d_zoned  = d_zoned & code != OP_EDIT;
    decoded.d_offset = d_offset;
    decoded.d_length = d_length;
    decoded.d_lines  = uses_d & ~decoded.error ? 5'(lines_for(d_offset, d_length)) : 5'd0;

    // At sixteen lanes a zoned stream reads one region a slot, a slot ahead
    // of its words, and its count starts one word early. Below that a zoned
    // word takes two slots.
    zoned_op = (uses_a & a_zoned) | (uses_b & b_zoned & code != OP_EDIT) |
               (uses_d & d_zoned & code != OP_EDIT);

    lead                    = zoned_op & REGION;
    decoded.plan.two_phase  = zoned_op & ~REGION;
    decoded.plan.short_path = zoned_op & REGION &
                              (code == OP_ADD || code == OP_SUB || code == OP_CMP || code == OP_MOVE);
    decoded.slow            = zoned_op | code == OP_MUL | code == OP_EDIT;
    decoded.isolate         = zoned_op | code == OP_EDIT;

    if (REGION && decoded.plan.a.zoned) begin
      decoded.plan.a.digits = a_digits + 10'(LANES);
    end
    if (REGION && decoded.plan.b.zoned) begin
      decoded.plan.b.digits = b_digits + 10'(LANES);
    end

    // Slot plan
    a_words = words_for(a_digits);

    decoded.plan.route        = ROUTE_ADD;
    decoded.plan.shift        = 4'(LANES - 1);
    decoded.plan.first_word   = '0;
    decoded.plan.skip         = '0;
    // MUL and EDIT read every word that the register file keeps for them,
    // zero words past the operand included, so that no entry that they read
    // holds a word of an earlier operation.
    decoded.plan.source_words = 3'(SOURCE_WORDS);

    // SRP splits the cut into whole words and a digit shift
    result_digits = '0;
    last_word     = '0;
    cut           = -7'(shift) - 7'sd1;
    word_shift    = '0;
    digit_shift   = 4'(LANES - 1);
    for (int s = -4; s <= 3; s++) begin
      if (cut >= 7'(signed'(s * LANES))) begin
        word_shift  = 5'(s);
        digit_shift = 4'(cut - 7'(signed'(s * LANES)));
      end
    end

    case (code)
      OP_ADD, OP_SUB: begin
        decoded.plan.words     = words_for(larger(larger(a_digits, b_digits), d_digits));
        decoded.plan.last_slot = 7'(decoded.plan.words) - 7'd1;
      end
      OP_CMP: begin
        decoded.plan.words     = words_for(larger(a_digits, b_digits));
        decoded.plan.last_slot = 7'(decoded.plan.words) - 7'd1;
      end
      OP_MOVE: begin
        decoded.plan.words     = words_for(larger(a_digits, d_digits));
        decoded.plan.last_slot = 7'(decoded.plan.words) - 7'd1;
      end
      OP_SRP: begin
        result_digits           = a_digits + 10'(shift);
        decoded.plan.words      = words_for(larger(d_digits, result_digits));
        decoded.plan.shift      = digit_shift;
        decoded.plan.first_word = word_shift + 5'sd1 < 5'sd0 ? word_shift + 5'sd1 : 5'sd0;
        decoded.plan.skip       = 3'(word_shift + 5'sd1 - decoded.plan.first_word);
        last_word               = 6'(word_shift) + 6'(decoded.plan.words);
        if (last_word < signed'(6'(a_words)) - 6'sd1) begin
          last_word = signed'(6'(a_words)) - 6'sd1;
        end
        decoded.plan.last_slot    = 7'(last_word - 6'(decoded.plan.first_word));
      end
      OP_MUL: begin
        decoded.plan.route     = ROUTE_MUL;
        decoded.plan.words     = words_for(larger(a_digits + b_digits, d_digits));
        decoded.plan.last_slot = 7'(MULTIPLIER_WORDS) - 7'd1;
      end
      OP_EDIT: begin
        decoded.plan.route     = ROUTE_EDIT;
        decoded.plan.words     = a_words;
        decoded.plan.last_slot = 7'(SOURCE_WORDS) + 7'((b_length + 9'd3) >> 2);
      end
      default: begin
        decoded.plan.words     = '0;
        decoded.plan.last_slot = '0;
      end
    endcase

    // One slot in front reads the first region of the zoned streams
    if (lead) begin
      decoded.plan.first_word = decoded.plan.first_word - 5'sd1;
      decoded.plan.skip       = decoded.plan.skip + 3'd1;
      decoded.plan.last_slot  = decoded.plan.last_slot + 7'd1;
    end
  end

  // ===========================================================================
  // Descriptor capture and queue
  // ===========================================================================

  // The queue shifts toward entry 0, so the head is a register and the start
  // decision has no read mux in front of it.
  op_t                   queue [QUEUE];
  logic [2:0]            queue_count;
  logic                  queue_pop;
  op_t                   head;
  logic                  head_valid;
  logic [2:0]            held;
  logic [2:0]            write_slot;
  logic                  accept;

  assign accept = desc_valid & desc_ready;
  assign held   = queue_count + 3'(capture_valid);

  always_ff @(posedge clk) begin
    capture_valid <= rst_n & ~rst & accept;
    desc_ready    <= rst_n & ~rst_port & (accept ? held <= 3'(QUEUE - 2) : held <= 3'(QUEUE - 1));
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      capture <= desc_data;
    end
  end

  always_ff @(posedge seq_clock) begin
    if (rst) begin
      a_next_line <= '0;
      b_next_line <= '0;
    end else if (capture_valid) begin
      a_next_line <= a_next_line + COUNT_BITS'(decoded.plan.a.lines);
      b_next_line <= b_next_line + COUNT_BITS'(decoded.plan.b.lines);
    end
  end

  assign write_slot = queue_count - 3'(queue_pop);

  always_ff @(posedge seq_clock) begin
    for (int i = 0; i < QUEUE; i++) begin
      if (capture_valid && write_slot == 3'(i)) begin
        queue[i] <= decoded;
      end else if (queue_pop && i < QUEUE - 1) begin
        queue[i] <= queue[i + 1];
      end
    end
  end

  always_ff @(posedge seq_clock) begin
    if (rst) begin
      queue_count <= '0;
    end else begin
      queue_count <= queue_count + 3'(capture_valid) - 3'(queue_pop);
    end
  end

  assign head       = queue[0];
  assign head_valid = queue_count != '0;

  // ===========================================================================
  // Configuration
  // ===========================================================================

  logic [3:0] config_zone;
  logic [3:0] config_plus;
  logic [3:0] config_minus;
  logic       config_mask_ovf;
  logic       config_mask_zone;
  logic       config_take;

  always_ff @(posedge seq_clock) begin
    if (rst) begin
      config_zone      <= ZONE_RESET;
      config_plus      <= PLUS_RESET;
      config_minus     <= MINUS_RESET;
      config_mask_ovf  <= 1'b0;
      config_mask_zone <= 1'b0;
    end else if (config_take) begin
      config_zone      <= head.zone;
      config_plus      <= head.plus;
      config_minus     <= head.minus;
      config_mask_ovf  <= head.mask_ovf;
      config_mask_zone <= head.mask_zone;
    end
  end

  // ===========================================================================
  // Completion queue
  // ===========================================================================

  typedef struct packed {
    logic [7:0]           tag;
    logic                 store;
    logic                 compare;
    logic                 zoned;
    logic [3:0]           offset;
    logic [8:0]           length;
    logic [4:0]           lines;
    logic [LINE_BITS-1:0] base;
    logic [3:0]           plus;
    logic [3:0]           minus;
    logic [3:0]           zone;
    logic                 mask_ovf;
  } entry_t;

  entry_t                entries [OPS];
  logic [OPS-1:0]        entry_done;
  logic [1:0]            entry_cc [OPS];
  logic [OPS-1:0]        entry_data_exc;
  logic [OPS-1:0]        entry_ovf_exc;
  logic [OPS-1:0]        entry_desc_err;
  logic [OP_BITS:0]      entry_alloc;
  logic [OP_BITS:0]      entry_drain;
  logic [OP_BITS:0]      entry_complete;
  logic                  entry_space;
  logic                  allocate;
  entry_t                new_entry;
  logic                  new_done;
  logic                  new_desc_err;
  logic [OP_BITS-1:0]    new_op;

  logic [LINE_BITS:0]    result_alloc;
  logic [LINE_BITS:0]    result_freed;
  logic                  result_space;

  assign entry_space  = (entry_alloc - entry_complete) != (OP_BITS+1)'(OPS);
  assign new_op       = entry_alloc[OP_BITS-1:0];
  assign result_space = 8'(result_alloc - result_freed) + 8'(head.d_lines) <= 8'(LINES);

  always_comb begin
    new_entry          = '0;
    new_entry.tag      = head.tag;
    new_entry.store    = head.store;
    new_entry.compare  = head.compare;
    new_entry.zoned    = head.d_zoned;
    new_entry.offset   = head.d_offset;
    new_entry.length   = head.d_length;
    new_entry.lines    = head.d_lines;
    new_entry.base     = result_alloc[LINE_BITS-1:0];
    new_entry.plus     = config_plus;
    new_entry.minus    = config_minus;
    new_entry.zone     = config_zone;
    new_entry.mask_ovf = config_mask_ovf;
  end

  always_ff @(posedge seq_clock) begin
    if (allocate) begin
      entries[new_op] <= new_entry;
    end
  end

  always_ff @(posedge seq_clock) begin
    if (rst) begin
      entry_done <= '0;
    end else begin
      if (allocate) begin
        entry_done[new_op] <= new_done;
      end
      if (early_done) begin
        entry_done[early_op] <= 1'b1;
      end
      if (late_done) begin
        entry_done[late_op] <= 1'b1;
      end
    end
  end

  always_ff @(posedge seq_clock) begin
    if (allocate) begin
      entry_cc[new_op]       <= 2'd0;
      entry_data_exc[new_op] <= 1'b0;
      entry_ovf_exc[new_op]  <= 1'b0;
      entry_desc_err[new_op] <= new_desc_err;
    end
    if (early_done) begin
      entry_cc[early_op]       <= early_cc;
      entry_data_exc[early_op] <= early_data_exc;
    end
    if (late_done) begin
      entry_cc[late_op]       <= late_cc;
      entry_data_exc[late_op] <= late_data_exc;
      entry_ovf_exc[late_op]  <= late_ovf_exc;
    end
  end

  // ---------------------------------------------------------------------------
  // Drain in order
  // ---------------------------------------------------------------------------

  logic [OP_BITS-1:0] drain_op;
  entry_t             drain_entry;
  logic               drain_pending;
  logic               drain_skip;

  assign drain_op      = entry_drain[OP_BITS-1:0];
  assign drain_entry   = entries[drain_op];
  assign drain_pending = (entry_drain != entry_alloc) & entry_done[drain_op];
  assign drain_skip    = drain_pending & ~drain_entry.store;

  // An operation with a destination that stores nothing still ends its
  // stream, with one beat that enables no byte. The store channel has no tag,
  // and the LSU matches beats to descriptors by order alone.
  assign job_valid  = drain_pending & drain_entry.store;
  assign job_empty  = entry_data_exc[drain_op] | entry_desc_err[drain_op];
  assign job_base   = drain_entry.base;
  assign job_lines  = drain_entry.lines;
  assign job_offset = drain_entry.offset;
  assign job_length = drain_entry.length;

  // Lines are freed as the store beats that carry them are accepted, the
  // lines of an empty job with its one beat.
  always_ff @(posedge seq_clock) begin
    if (rst) begin
      result_freed <= '0;
    end else begin
      result_freed <= result_freed + (LINE_BITS+1)'(lines_freed);
    end
  end

`ifndef SYNTHESIS
  assert property (@(posedge clk) disable iff (rst) drain_skip |-> drain_entry.lines == '0)
    else $error("dsu_seq: result lines held by an operation without a store stream");

  assert property (@(posedge clk) disable iff (rst) job_valid && !job_empty |-> job_lines != '0)
    else $error("dsu_seq: storing job without result lines");

  assert property (@(posedge clk) disable iff (rst) entry_alloc == entry_complete |-> result_alloc == result_freed)
    else $error("dsu_seq: result lines held with no operation in flight");
`endif

  // ---------------------------------------------------------------------------
  // Completions in order
  // ---------------------------------------------------------------------------

  logic [OP_BITS-1:0] complete_op;
  entry_t             complete_entry;
  logic               complete_job;
  logic               complete_ready;
  logic               complete_load;
  logic [OP_BITS:0]   stores_done;

  assign complete_op    = entry_complete[OP_BITS-1:0];
  assign complete_entry = entries[complete_op];
  assign complete_job   = complete_entry.store;
  assign complete_ready = (entry_complete != entry_drain) & (~complete_job | stores_done != '0 | result_stored);
  assign complete_load  = complete_ready & (~cpl_valid | cpl_ready);

  always_ff @(posedge clk) begin
    cpl_valid <= rst_n & ~rst_port & ~rst & (complete_load | cpl_valid & ~cpl_ready);
  end

  always_ff @(posedge seq_clock) begin
    if (complete_load) begin
      cpl_data               <= '0;
      cpl_data[CPL_TAG +: 8] <= complete_entry.tag;
      cpl_data[CPL_CC +: 2]  <= entry_cc[complete_op];
      cpl_data[CPL_DATA_EXC] <= entry_data_exc[complete_op];
      cpl_data[CPL_OVF_EXC]  <= entry_ovf_exc[complete_op];
      cpl_data[CPL_DESC_ERR] <= entry_desc_err[complete_op];
    end
  end

  always_ff @(posedge seq_clock) begin
    if (rst) begin
      entry_alloc    <= '0;
      entry_drain    <= '0;
      entry_complete <= '0;
      stores_done    <= '0;
    end else begin
      entry_alloc    <= entry_alloc + (OP_BITS+1)'(allocate);
      entry_drain    <= entry_drain + (OP_BITS+1)'(job_take | drain_skip);
      entry_complete <= entry_complete + (OP_BITS+1)'(complete_load);
      stores_done    <= stores_done + (OP_BITS+1)'(result_stored) - (OP_BITS+1)'(complete_load & complete_job);
    end
  end

  // Busy flag of the idle clock gates, registered from the allocation and
  // the pointers of the cycle before. It holds from the cycle after an
  // allocation to the cycle after the last completion.
  always_ff @(posedge clk) begin
    if (rst) begin
      in_flight <= 1'b0;
    end else begin
      in_flight <= allocate | (entry_alloc != entry_complete);
    end
  end

  // ===========================================================================
  // Slot generator
  // ===========================================================================

  typedef struct packed {
    logic [6:0]          slot;
    logic                phase;
    logic signed [5:0]   word;
    logic signed [9:0]   a_last_byte;
    logic signed [9:0]   a_digits;
    logic signed [9:0]   b_last_byte;
    logic signed [9:0]   b_digits;
  } position_t;

  typedef struct packed {
    logic                   read;
    logic [LINE_BITS-1:0]   address_low;
    logic [LINE_BITS-1:0]   address_high;
    logic [COUNT_BITS-1:0]  needed;
    logic                   zoned;
    logic                   raw;
    logic                   sign;
    logic [4:0]             count;
    logic                   swap;
    logic [3:0]             rotate;
    logic [4:0]             zone_low;
    logic                   sign_region;
  } read_t;

  typedef struct packed {
    logic                   valid;
    logic                   word_end;
    logic                   clear;
    logic                   emit;
    logic                   short_path;
    logic [3:0]             shift;
    logic [3:0]             zone;
    logic                   mask_zone;
    read_t                  a;
    read_t                  b;
    word_tag_t              a_tag;
    group_tag_t             b_tag;
    logic                   release_lines;
    logic [5:0]             a_release;
    logic [5:0]             b_release;
  } slot_t;

  plan_t      current;
  logic [OP_BITS-1:0] current_op;
  logic       current_zone_mask;
  logic [3:0] current_zone;
  position_t  position;
  logic       generating;
  logic       slow_busy;
  logic       freeze_q;
  slot_t      stage0;

  // Next slot from the running operation or the queue head
  plan_t     source_op;
  position_t source;
  logic      start;
  logic      issue;

  always_comb begin
    if (generating) begin
      source_op = current;
      source    = position;
    end else begin
      source_op            = head.plan;
      source.slot          = '0;
      source.phase         = 1'b0;
      source.word          = 6'(head.plan.first_word);
      source.a_last_byte   = head.plan.a.last_byte;
      source.a_digits      = head.plan.a.digits;
      source.b_last_byte   = head.plan.b.last_byte;
      source.b_digits      = head.plan.b.digits;
    end
  end

  // ---------------------------------------------------------------------------
  // Reads of one slot
  // ---------------------------------------------------------------------------

  function automatic read_t stream_read(
    input stream_t           stream,
    input logic              active,
    input logic              phase,
    input logic              two_phase,
    input logic signed [5:0] word,
    input logic signed [9:0] last_byte,
    input logic signed [9:0] digits
  );
    read_t             r;
    logic signed [9:0] start_byte;
    logic signed [9:0] line_offset;
    logic signed [9:0] end_line;
    logic signed [9:0] zone_low;
    logic [4:0]        per_read;

    per_read      = stream.raw ? 5'd4 : stream.zoned ? 5'(HALF) : 5'(LANES);
    r.zoned       = stream.zoned;
    r.raw         = stream.raw;
    if (REGION && stream.zoned) begin
      // The region below the word is read while the word is formed, where it
      // holds any of the field's bytes.
      r.read  = active & (digits + 10'sd7 - signed'(10'(last_byte[2:0])) > 10'(LANES));
      r.sign  = active & (word == 6'sd0);
      r.count = ~active | (word < 6'sd0) | (digits <= 10'sd0) ? 5'd0 :
                digits >= 10'(LANES) ? 5'(LANES) : 5'(digits);
    end else begin
      r.read  = active & (digits > 10'sd0) & (stream.zoned | stream.raw | ~two_phase | phase);
      r.sign  = r.read & ~stream.raw & (word == 6'sd0) & (~stream.zoned | ~phase);
      r.count = ~r.read ? 5'd0 : digits >= 10'(per_read) ? per_read : 5'(digits);
    end
    start_byte    = last_byte - 10'(HALF);
    line_offset   = start_byte >>> 4;
    r.swap        = start_byte[3];
    r.rotate      = 4'(start_byte[2:0]) + 4'(HALF);

    r.address_high = LINE_BITS'(stream.base) + LINE_BITS'(line_offset);
    r.address_low  = r.address_high + LINE_BITS'(r.swap);
    end_line      = last_byte >>> 4;
    if (end_line > 10'(stream.lines) - 10'sd1) begin
      end_line = 10'(stream.lines) - 10'sd1;
    end
    r.needed      = stream.base + COUNT_BITS'(end_line);

    // Zone-checked bytes of a region, as area byte numbers from its first
    // byte in the field on, and below the sign byte in the sign's region
    zone_low      = 10'(r.rotate) + 10'sd17 - digits;
    r.zone_low    = ~r.read | ~(REGION & stream.zoned) | zone_low >= 10'sd16 ? 5'd16 :
                    zone_low <= 10'sd0 ? 5'd0 : 5'(zone_low);
    r.sign_region = REGION & stream.zoned & active & (word == -6'sd1);
    return r;
  endfunction

  logic                    word_end;
  logic signed [6:0]       result_word;
  logic                    emit;
  logic                    last;
  logic                    a_active;
  logic                    b_active;
  logic                    a_region;
  logic                    b_region;
  logic                    pattern;
  logic                    gap;
  slot_t                   slot;
  position_t               step;

  always_comb begin
    word_end    = ~source_op.two_phase | source.phase;
    result_word = 7'(source.slot) - 7'(source_op.skip);
    last        = word_end & (source.slot == source_op.last_slot);
    // An EDIT leaves one slot empty between its source and its pattern,
    // in which the source is read from the file into the operand unit.
    gap         = source_op.route == ROUTE_EDIT & source.slot == 7'(source_op.source_words);
    pattern     = source_op.route == ROUTE_EDIT & source.slot > 7'(source_op.source_words);
    a_region    = REGION & source_op.a.zoned;
    b_region    = REGION & source_op.b.zoned;
    a_active    = source_op.route == ROUTE_EDIT ? ~pattern & ~gap : source.word >= (a_region ? -6'sd1 : 6'sd0);
    b_active    = source_op.route == ROUTE_EDIT ? pattern : source.word >= (b_region ? -6'sd1 : 6'sd0);
    a_active    = a_active & source_op.a.valid_lines;
    b_active    = b_active & source_op.b.valid_lines;

    if (source_op.route == ROUTE_ADD) begin
      emit = word_end & (result_word >= 7'sd0) & (result_word < signed'(7'(source_op.words)));
    end else begin
      emit = word_end & (source.slot >= 7'(source_op.skip));
    end

    slot            = '0;
    slot.valid      = 1'b1;
    slot.word_end   = word_end;
    slot.clear      = source.slot == '0;
    slot.emit       = emit;
    slot.short_path = source_op.short_path;
    slot.shift      = source_op.shift;
    slot.zone       = generating ? current_zone : config_zone;
    slot.mask_zone  = generating ? current_zone_mask : config_mask_zone;
    slot.a = stream_read(source_op.a, a_active, source.phase, source_op.two_phase, source.word,
                         source.a_last_byte, source.a_digits);
    slot.b = stream_read(source_op.b, b_active, source.phase, source_op.two_phase, source.word,
                         source.b_last_byte, source.b_digits);

    // A tag
    slot.a_tag.op           = generating ? current_op : new_op;
    slot.a_tag.word         = 4'(result_word);
    slot.a_tag.first        = result_word == 7'sd0;
    slot.a_tag.last         = source_op.route == ROUTE_ADD ? result_word == signed'(7'(source_op.words)) - 7'sd1 :
                              source_op.route == ROUTE_EDIT ? source.slot == 7'(source_op.source_words) - 7'd1 :
                              last;
    slot.a_tag.route        = pattern | gap ? ROUTE_NONE : source_op.route;
    slot.a_tag.subtract     = source_op.subtract;
    slot.a_tag.two_operands = source_op.two_operands;
    slot.a_tag.round        = source_op.round;

    // B tag
    slot.b_tag.pattern = pattern;
    slot.b_tag.first   = source.slot == 7'(source_op.source_words) + 7'd1;
    slot.b_tag.count   = 3'(slot.b.count);

    slot.release_lines = last;
    slot.a_release     = source_op.a.lines;
    slot.b_release     = source_op.b.lines;

    // Next position
    step = source;
    if (source_op.two_phase && !source.phase) begin
      step.phase = 1'b1;
    end else begin
      step.phase = 1'b0;
      step.slot  = source.slot + 1'b1;
      step.word  = source.word + 1'b1;
    end
    if (a_active && (source_op.a.zoned || word_end)) begin
      step.a_last_byte = source.a_last_byte - (a_region ? 10'(LANES) : 10'(HALF));
      step.a_digits    = source.a_digits - (source_op.a.zoned && !REGION ? 10'(HALF) : 10'(LANES));
    end
    if (b_active && (source_op.b.zoned || source_op.b.raw || word_end)) begin
      step.b_last_byte = source.b_last_byte + (source_op.b.raw ? 10'sd4 : b_region ? -10'(LANES) : -10'(HALF));
      step.b_digits    = source.b_digits - (source_op.b.raw ? 10'sd4 : source_op.b.zoned && !REGION ? 10'(HALF) : 10'(LANES));
    end
  end

  // ---------------------------------------------------------------------------
  // Operation start and issue
  // ---------------------------------------------------------------------------

  function automatic logic present(input logic [COUNT_BITS-1:0] line, input logic [COUNT_BITS-1:0] written);
    logic [COUNT_BITS-1:0] distance;
    distance = line - written;
    return distance[COUNT_BITS-1];
  endfunction

  logic pipes_idle;
  logic all_idle;
  logic mul_active;
  logic edit_active;
  logic lines_present;
  logic head_normal;
  logic error_take;
  logic release_slot;

  assign pipes_idle = ~stage0.valid & ~a_busy & ~b_busy;
  assign all_idle   = pipes_idle & ~generating & ~word_valid & ~pack_busy & ~mul_active & ~edit_active;

  assign lines_present = (head.plan.a.lines == '0 | present(head.plan.a.base + COUNT_BITS'(head.plan.a.lines) - 1'b1, a_written_next)) &
                         (head.plan.b.lines == '0 | present(head.plan.b.base + COUNT_BITS'(head.plan.b.lines) - 1'b1, b_written_next));

  assign head_normal = head_valid & ~head.config_packet & ~head.error;

  assign start = ~generating & ~freeze_q & head_normal & entry_space & result_space &
                 (lines_present | pipes_idle) &
                 (head.isolate ? all_idle & ~slow_busy : ~slow_busy);

  assign config_take  = ~generating & head_valid & head.config_packet & entry_space;
  assign error_take   = ~generating & ~freeze_q & head_valid & head.error & entry_space & lines_present;
  assign release_slot = error_take & (head.plan.a.lines != '0 | head.plan.b.lines != '0);

  assign issue        = ~freeze_q & (generating | start);
  assign queue_pop    = start | config_take | error_take;
  assign allocate     = start | config_take | error_take;
  assign new_done     = config_take | error_take;
  assign new_desc_err = error_take;

  always_ff @(posedge seq_clock) begin
    if (rst) begin
      generating   <= 1'b0;
      slow_busy    <= 1'b0;
      result_alloc <= '0;
    end else begin
      if (issue) begin
        generating <= ~last;
      end
      if (start && head.slow) begin
        slow_busy <= 1'b1;
      end else if (all_idle) begin
        slow_busy <= 1'b0;
      end
      if (start) begin
        result_alloc <= result_alloc + (LINE_BITS+1)'(head.d_lines);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Idle clock gate
  // ---------------------------------------------------------------------------

  // The sequencer's registers outside the descriptor capture, the channel
  // flags and the busy flag change only for a captured or queued descriptor,
  // an operation in flight or the end of a slow operation's isolation.
  logic seq_clock_enable;

  assign seq_clock_enable = rst | capture_valid | head_valid | in_flight | slow_busy;

  dsu_clock_gate u_idle_gate (
    .clk     (clk),
    .en      (seq_clock_enable),
    .test_en (scan_en),
    .gclk    (seq_clock)
  );

  always_ff @(posedge seq_clock) begin
    if (start) begin
      current           <= head.plan;
      current_op        <= new_op;
      current_zone      <= config_zone;
      current_zone_mask <= config_mask_zone;
    end
    if (issue) begin
      position <= step;
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 0 and the freeze
  // ---------------------------------------------------------------------------

  // The freeze is decided one cycle ahead, from the slot that will sit in
  // stage 0 and the lines written by the end of this cycle.
  slot_t empty_slot;
  slot_t next_stage0;
  logic  freeze_next;

  always_comb begin
    empty_slot = '0;
    if (release_slot) begin
      empty_slot.release_lines = 1'b1;
      empty_slot.a_release     = head.plan.a.lines;
      empty_slot.b_release     = head.plan.b.lines;
    end
    if (freeze_q) begin
      next_stage0 = stage0;
    end else if (issue) begin
      next_stage0 = slot;
    end else begin
      next_stage0 = empty_slot;
    end
    freeze_next = next_stage0.a.read & ~present(next_stage0.a.needed, a_written_next) |
                  next_stage0.b.read & ~present(next_stage0.b.needed, b_written_next);
  end

  always_ff @(posedge seq_clock) begin
    if (rst) begin
      freeze_q     <= 1'b0;
      stage0.valid <= 1'b0;
      stage0.a.read <= 1'b0;
      stage0.b.read <= 1'b0;
      stage0.release_lines <= 1'b0;
    end else begin
      freeze_q <= freeze_next;
      stage0   <= next_stage0;
    end
  end

  assign freeze = freeze_q;

  // ---------------------------------------------------------------------------
  // Reads again while frozen
  // ---------------------------------------------------------------------------

  // SRAM read data are valid for one cycle only. While the pipes are frozen,
  // both streams read again the lines of the last cycle before the freeze,
  // which the read stage holds, so that its word is valid when it ends.
  logic [LINE_BITS-1:0] a_last_low;
  logic [LINE_BITS-1:0] a_last_high;
  logic [LINE_BITS-1:0] b_last_low;
  logic [LINE_BITS-1:0] b_last_high;

  always_ff @(posedge seq_clock) begin
    a_last_low  <= a_read_address_low;
    a_last_high <= a_read_address_high;
    b_last_low  <= b_read_address_low;
    b_last_high <= b_read_address_high;
  end

  assign a_read_enable       = stage0.a.read | freeze_q;
  assign a_read_address_low  = freeze_q ? a_last_low : stage0.a.address_low;
  assign a_read_address_high = freeze_q ? a_last_high : stage0.a.address_high;
  assign b_read_enable       = stage0.b.read | freeze_q;
  assign b_read_address_low  = freeze_q ? b_last_low : stage0.b.address_low;
  assign b_read_address_high = freeze_q ? b_last_high : stage0.b.address_high;

  assign a_release_valid = stage0.release_lines & ~freeze_q;
  assign a_release_lines = COUNT_BITS'(stage0.a_release);
  assign b_release_valid = stage0.release_lines & ~freeze_q;
  assign b_release_lines = COUNT_BITS'(stage0.b_release);

  assign s0_valid         = stage0.valid;
  assign s0_word_end      = stage0.word_end;
  assign s0_clear         = stage0.clear;
  assign s0_emit          = stage0.emit;
  assign s0_short         = stage0.short_path;
  assign s0_shift         = stage0.shift;
  assign s0_zone          = stage0.zone;
  assign s0_mask_zone     = stage0.mask_zone;
  assign a_s0_zoned       = stage0.a.zoned;
  assign a_s0_sign        = stage0.a.sign;
  assign a_s0_count       = stage0.a.count;
  assign a_s0_swap        = stage0.a.swap;
  assign a_s0_rotate      = stage0.a.rotate;
  assign a_s0_zone_low    = stage0.a.zone_low;
  assign a_s0_sign_region = stage0.a.sign_region;
  assign a_s0_tag         = stage0.a_tag;
  assign b_s0_zoned       = stage0.b.zoned;
  assign b_s0_raw         = stage0.b.raw;
  assign b_s0_sign        = stage0.b.sign;
  assign b_s0_count       = stage0.b.count;
  assign b_s0_swap        = stage0.b.swap;
  assign b_s0_rotate      = stage0.b.rotate;
  assign b_s0_zone_low    = stage0.b.zone_low;
  assign b_s0_sign_region = stage0.b.sign_region;
  assign b_s0_tag         = stage0.b_tag;

  // ===========================================================================
  // Aligned words
  // ===========================================================================

  logic               a_take;
  logic               add_here;
  logic               add_take;
  logic               mul_take;
  logic               source_take;
  logic [OP_BITS-1:0] tag_op;
  logic [3:0]         tag_word;
  logic               tag_first;
  logic               tag_last;
  logic [1:0]         tag_route;
  logic               tag_subtract;
  logic               tag_two;
  logic               tag_round;
  logic               effective_subtract;

  assign tag_op       = a_tag.op;
  assign tag_word     = a_tag.word;
  assign tag_first    = a_tag.first;
  assign tag_last     = a_tag.last;
  assign tag_route    = a_tag.route;
  assign tag_subtract = a_tag.subtract;
  assign tag_two      = a_tag.two_operands;
  assign tag_round    = a_tag.round;

  assign a_take      = a_valid & ~freeze_q;
  assign add_here    = a_valid & tag_route == ROUTE_ADD;
  assign add_take    = add_here & ~freeze_q;
  assign mul_take    = a_take & tag_route == ROUTE_MUL;
  assign source_take = a_take & tag_route == ROUTE_EDIT;

  assign effective_subtract = tag_two & (a_minus ^ b_minus ^ tag_subtract);

  // ===========================================================================
  // Multiply
  // ===========================================================================

  logic [5:0]         mul_count;
  logic               mul_here;
  logic               mul_trigger;
  logic               mul_running;
  logic [OP_BITS-1:0] mul_op;
  logic [3:0]         mul_words;
  logic               mul_minus;
  logic               mul_error;
  logic               product_valid;
  logic [2:0]         product_index;
  logic               mul_end;

  assign mul_here    = a_valid & tag_route == ROUTE_MUL & tag_last;
  assign mul_trigger = mul_here & ~freeze_q;
  assign mul_active  = mul_running | (FAST_MUL ? 1'b0 : mul_trigger);

  // Product words are written to the file in the cycle after the last step
  // and read back one a cycle into the product register ahead of the packer.
  assign product_index = 3'(mul_count - 6'(PRODUCT_READ));
  assign product_valid = mul_running & mul_count >= 6'(PRODUCT_READ) & (4'(product_index) < mul_words);
  assign mul_end       = product_valid & (4'(product_index) == mul_words - 1'b1);

  always_ff @(posedge seq_clock) begin
    if (rst) begin
      mul_running <= 1'b0;
      mul_count   <= '0;
    end else begin
      if (mul_trigger) begin
        mul_running <= 1'b1;
        mul_count   <= FAST_MUL ? 6'd1 : 6'd0;
      end else if (mul_end) begin
        mul_running <= 1'b0;
      end else if (mul_running) begin
        mul_count <= mul_count + 1'b1;
      end
    end
  end

  always_ff @(posedge seq_clock) begin
    if (start && head.plan.route == ROUTE_MUL) begin
      mul_op    <= new_op;
      mul_words <= head.plan.words;
    end
    if (mul_trigger) begin
      mul_minus <= a_minus ^ b_minus;
      mul_error <= a_error | b_error;
    end
  end

  assign mac_enable       = rst | mul_trigger | mul_running;
  assign mul_collect      = mul_take;
  assign mul_collect_word = 2'(tag_word);
  assign product_load     = product_valid;

  // ---------------------------------------------------------------------------
  // Multiple build schedule
  // ---------------------------------------------------------------------------

  // At sixteen lanes the adder and the MAC's build adder make 2x to 9x in
  // five cycles, taking operands from their own output registers where the
  // file write is not done yet. Below sixteen lanes the build adder alone
  // makes them in eight cycles from the collected multiplicand, and port 0
  // writes the zero multiple in cycle 0. Port 0's write in cycle 0 at
  // sixteen lanes is the multiplier word, taken from the alignment pipe.
  //   cycle  adder             build adder   file port 0   file port 1
  //   0      1x + 1x           -             10 <- B       1 <- 1x
  //   1      2x + 2x           2x + 1x       2 <- 2x       0 <- zero
  //   2      4x + 3x           4x + 1x       4 <- 4x       3 <- 3x
  //   3      4x + 4x           5x + 1x       7 <- 7x       5 <- 5x
  //   4      8x + 1x           -             8 <- 8x       6 <- 6x
  //   5      -                 -             9 <- 9x       -
  typedef struct packed {
    logic       add;
    logic [1:0] add_a;
    logic [2:0] add_b;
    logic [3:0] read0;
    logic [3:0] read1;
    logic       write0;
    logic [3:0] address0;
    logic [2:0] data0;
    logic       write1;
    logic [3:0] address1;
    logic [2:0] data1;
    logic       pair;
    logic       clear;
    logic       build;
    logic [1:0] build_a;
    logic       build_b;
    logic       fetch;
    logic [3:0] lane;
    logic       load;
    logic       first_load;
    logic       step;
  } schedule_t;

  function automatic schedule_t schedule_at(input logic [5:0] cycle);
    schedule_t x;
    int        digit;
    int        pair;
    int        word;
    x          = '0;
    x.add_a    = A_ADDER;
    x.add_b    = B_FILE;
    x.data0    = WRITE_ADDER;
    x.data1    = WRITE_BUILD;
    x.build_a  = BUILD_OWN;
    if (FAST_MUL) begin
      case (cycle)
        6'd0: begin
          x.add      = 1'b1;
          x.add_a    = A_ALIGN;
          x.add_b    = B_ALIGN_A;
          x.write1   = 1'b1;
          x.address1 = 4'd1;
          x.data1    = WRITE_MULTIPLICAND;
          x.clear    = 1'b1;
        end
        6'd1: begin
          x.add      = 1'b1;
          x.add_b    = B_ADDER;
          x.write0   = 1'b1;
          x.address0 = 4'd2;
          x.write1   = 1'b1;
          x.address1 = 4'd0;
          x.data1    = WRITE_ZERO;
          x.build    = 1'b1;
          x.build_a  = BUILD_ADDER;
        end
        6'd2: begin
          x.add      = 1'b1;
          x.add_b    = B_BUILD;
          x.write0   = 1'b1;
          x.address0 = 4'd4;
          x.write1   = 1'b1;
          x.address1 = 4'd3;
          x.build    = 1'b1;
          x.build_a  = BUILD_ADDER;
        end
        6'd3: begin
          x.add      = 1'b1;
          x.add_a    = A_FILE;
          x.read0    = 4'd4;
          x.read1    = 4'd4;
          x.write0   = 1'b1;
          x.address0 = 4'd7;
          x.write1   = 1'b1;
          x.address1 = 4'd5;
          x.build    = 1'b1;
        end
        6'd4: begin
          x.add      = 1'b1;
          x.read1    = 4'd1;
          x.write0   = 1'b1;
          x.address0 = 4'd8;
          x.write1   = 1'b1;
          x.address1 = 4'd6;
        end
        6'd5: begin
          x.write0   = 1'b1;
          x.address0 = 4'd9;
        end
        default: begin
        end
      endcase
    end else if (cycle == 6'd0) begin
      x.write0   = 1'b1;
      x.address0 = 4'd0;
      x.data0    = WRITE_ZERO;
      x.write1   = 1'b1;
      x.address1 = 4'd1;
      x.data1    = WRITE_MULTIPLICAND;
      x.clear    = 1'b1;
      x.build    = 1'b1;
      x.build_a  = BUILD_MUL_A;
      x.build_b  = 1'b1;
    end else if (cycle <= 6'd7) begin
      x.write1   = 1'b1;
      x.address1 = 4'(cycle + 1'b1);
      x.build    = 1'b1;
    end else if (cycle == 6'd8) begin
      x.write1   = 1'b1;
      x.address1 = 4'd9;
    end

    // Multiplier digit k is fetched from entry 10 + k / LANES through read
    // port 0, one cycle ahead of the load that it indexes.
    digit = int'(cycle) - (LOAD_FIRST - 1);
    if (digit >= 0 && digit < 15) begin
      x.fetch = 1'b1;
      for (int w = 0; w < MULTIPLIER_WORDS; w++) begin
        if (digit >= w * LANES) begin
          x.read0 = 4'(MULTIPLIER_ENTRY + w);
          x.lane  = 4'(digit - w * LANES);
        end
      end
    end

    // Product words, two a cycle into the file, then one a cycle out of it
    pair = int'(cycle) - PRODUCT_WRITE;
    if (pair >= 0 && 2 * pair < PRODUCT_WORDS) begin
      x.pair     = pair[0];
      x.write1   = 1'b1;
      x.address1 = 4'(PRODUCT_ENTRY + 2 * pair);
      x.data1    = WRITE_PRODUCT;
      if (2 * pair + 1 < PRODUCT_WORDS) begin
        x.write0   = 1'b1;
        x.address0 = 4'(PRODUCT_ENTRY + 2 * pair + 1);
        x.data0    = WRITE_PRODUCT;
      end
    end

    word = int'(cycle) - PRODUCT_READ;
    if (word >= 0 && word < PRODUCT_WORDS) begin
      x.read1 = 4'(PRODUCT_ENTRY + word);
    end

    x.load       = cycle >= 6'(LOAD_FIRST) && cycle < 6'(STEP_LAST);
    x.first_load = cycle == 6'(LOAD_FIRST);
    x.step       = cycle > 6'(LOAD_FIRST) && cycle <= 6'(STEP_LAST);
    return x;
  endfunction

  // The schedule is registered one cycle ahead. Only the first cycle at
  // sixteen lanes, which meets the multiplicand in the alignment pipe, is
  // decoded in place, and only its enables wait for the freeze.
  schedule_t schedule_q;
  schedule_t schedule;
  logic      schedule_first;
  logic      schedule_enable;
  logic [5:0] schedule_next;

  assign schedule_first  = FAST_MUL & mul_here & ~mul_running;
  assign schedule_enable = mul_running | ~freeze_q;
  assign schedule_next   = mul_trigger ? (FAST_MUL ? 6'd1 : 6'd0) : mul_count + 1'b1;

  always_ff @(posedge seq_clock) begin
    if (rst) begin
      schedule_q <= '0;
    end else if (mul_trigger || mul_running) begin
      schedule_q <= schedule_at(schedule_next);
    end else begin
      schedule_q <= '0;
    end
  end

  assign schedule = schedule_first ? schedule_at(6'd0) : schedule_q;

  assign mac_clear        = schedule.clear & schedule_enable;
  assign mac_build_valid  = schedule.build;
  assign build_a_select   = schedule.build_a;
  assign build_b_select   = schedule.build_b;
  assign mac_mult_load    = schedule.load;
  assign mac_step         = schedule.step;

  // The first cycle reads nothing and writes no product, so the read
  // addresses, the digit fetch and the product pair come from the schedule
  // register alone and stay off the path from the alignment pipe's tag.
  assign digit_fetch      = schedule_q.fetch;
  assign digit_lane       = schedule_q.lane;
  assign product_pair     = schedule_q.pair;

  // ---------------------------------------------------------------------------
  // Multiplier digit steps
  // ---------------------------------------------------------------------------

  // The first multiple may still sit in the output register of the adder
  // that made 9x. A zero digit reads the zero multiple in entry 0.
  always_comb begin
    if (schedule.first_load && multiplier_digit == 4'd9) begin
      mult_select = FAST_MUL ? MULT_ADDER : MULT_BUILD;
    end else begin
      mult_select = MULT_FILE;
    end
  end

  // ===========================================================================
  // Adder control
  // ===========================================================================

  always_comb begin
    add_valid    = add_take | schedule.add & schedule_enable;
    add_first    = 1'b1;
    add_carry    = 1'b0;
    add_subtract = 1'b0;
    add_a_select = A_ALIGN;
    add_b_select = B_ALIGN;
    if (schedule.add) begin
      add_a_select = schedule.add_a;
      add_b_select = schedule.add_b;
    end else begin
      add_first    = tag_first;
      add_carry    = tag_round & tag_first & (a_round >= 4'd5);
      add_subtract = effective_subtract;
    end
  end

  always_ff @(posedge seq_clock) begin
    if (rst) begin
      word_valid   <= 1'b0;
      word_product <= 1'b0;
    end else begin
      word_valid   <= add_take | product_valid;
      word_product <= product_valid;
    end
  end

  // The destination of each word is looked up as the word enters the adder,
  // so that the packer starts from registers.
  logic [OP_BITS-1:0] lookup_op;
  logic [3:0]         lookup_word;
  entry_t             lookup;
  logic signed [9:0]  lookup_digits;
  logic signed [9:0]  lookup_left;
  logic signed [9:0]  lookup_end;

  assign lookup_op     = add_here ? tag_op : mul_op;
  assign lookup_word   = add_here ? tag_word : 4'(product_index);
  assign lookup        = entries[lookup_op];
  assign lookup_digits = lookup.zoned ? 10'(lookup.length) : 10'(lookup.length) * 10'sd2 - 10'sd1;
  assign lookup_left   = lookup_digits - 10'(LANES) * 10'(lookup_word);
  assign lookup_end    = 10'(lookup.offset) + 10'(lookup.length) - 10'sd1;

  always_ff @(posedge seq_clock) begin
    if (add_take || product_valid) begin
      word_store       <= lookup.store;
      word_compare     <= lookup.compare;
      word_zoned       <= lookup.zoned;
      word_last_stored <= lookup_left <= 10'(LANES);
      word_window_end  <= lookup_end - 10'(HALF) * (lookup.zoned ? 10'(lookup_word) * 10'sd2 : 10'(lookup_word));
      word_base        <= lookup.base;
      word_plus_code   <= lookup.plus;
      word_minus_code  <= lookup.minus;
      word_zone_code   <= lookup.zone;
      word_mask_ovf    <= lookup.mask_ovf;
      if (!lookup.store || lookup_left <= 10'sd0) begin
        word_stored <= '0;
      end else if (lookup_left >= 10'(LANES)) begin
        word_stored <= 5'(LANES);
      end else begin
        word_stored <= 5'(lookup_left);
      end
    end
  end

  always_ff @(posedge seq_clock) begin
    if (add_take || product_valid) begin
      if (add_here) begin
        word_op       <= tag_op;
        word_index    <= tag_word;
        word_first    <= tag_first;
        word_last     <= tag_last;
        word_subtract <= effective_subtract;
        word_minus    <= a_minus;
        word_error    <= a_error | b_error;
      end else begin
        word_op       <= mul_op;
        word_index    <= 4'(product_index);
        word_first    <= product_index == 3'd0;
        word_last     <= mul_end;
        word_subtract <= 1'b0;
        word_minus    <= mul_minus;
        word_error    <= mul_error;
      end
    end
  end

  // ===========================================================================
  // Edit
  // ===========================================================================

  // The source words are read from the file in the cycle after the last
  // one is written, and the edit unit starts in the cycle after that.
  logic edit_pending;

  assign edit_enable = rst | edit_active;

  always_ff @(posedge seq_clock) begin
    if (rst) begin
      edit_active  <= 1'b0;
      edit_pending <= 1'b0;
    end else begin
      if (start && head.plan.route == ROUTE_EDIT) begin
        edit_active <= 1'b1;
      end else if (late_done) begin
        edit_active <= 1'b0;
      end
      edit_pending <= source_take & tag_last;
    end
  end

  logic edit_start_q;

  always_ff @(posedge seq_clock) begin
    if (rst) begin
      edit_start_q <= 1'b0;
    end else begin
      edit_start_q <= edit_pending;
    end
  end

  assign edit_load  = edit_pending;
  assign edit_start = edit_start_q;

  always_ff @(posedge seq_clock) begin
    if (start && head.plan.route == ROUTE_EDIT) begin
      edit_op      <= new_op;
      edit_offset  <= head.d_offset;
      edit_base    <= result_alloc[LINE_BITS-1:0];
      edit_groups  <= 7'((head.plan.b.digits + 10'sd3) >>> 2);
      edit_ndigits <= 5'(head.plan.a.digits);
      edit_zone    <= config_zone;
    end
    if (source_take && tag_last) begin
      edit_minus    <= a_minus;
      edit_data_exc <= a_error;
    end
    if (edit_pending) begin
      edit_cc <= edit_source_zero ? 2'd0 : edit_minus ? 2'd1 : 2'd2;
    end
  end

  assign pat_valid = b_valid & ~freeze_q & b_tag.pattern;
  assign pat_first = b_tag.first;
  assign pat_count = b_tag.count;

  // ===========================================================================
  // Register file ports
  // ===========================================================================

  // A MUL or an EDIT starts only when no other is in flight, and the add
  // path never uses the file, so the ports need no arbitration between
  // operations. An operand word takes write port 0 as it leaves the
  // alignment pipe, in a cycle that the schedule leaves free.
  logic operand_write;

  assign operand_write = mul_take | source_take;

  assign rf_we0           = operand_write | schedule.write0 & schedule_enable;
  assign rf_waddr0        = operand_write ? 4'(MULTIPLIER_ENTRY) + tag_word : schedule.address0;
  assign rf_wdata0_select = mul_take ? WRITE_MULTIPLIER : source_take ? WRITE_SOURCE : schedule.data0;
  assign rf_we1           = schedule.write1 & schedule_enable;
  assign rf_waddr1        = schedule.address1;
  assign rf_wdata1_select = schedule.data1;

  // Read ports 0 to SOURCE_WORDS - 1 carry the EDIT source into its register
  assign rf_raddr0 = edit_pending ? 4'(SOURCE_ENTRY) : schedule_q.read0;
  assign rf_raddr1 = edit_pending ? 4'(SOURCE_ENTRY + 1) : schedule_q.read1;
  assign rf_raddr2 = edit_pending && SOURCE_WORDS > 2 ? 4'(SOURCE_ENTRY + 2) : 4'd1;
  assign rf_raddr3 = edit_pending && SOURCE_WORDS > 3 ? 4'(SOURCE_ENTRY + 3) : multiplier_digit;

  // ===========================================================================
  // Assertions
  // ===========================================================================

`ifndef SYNTHESIS
  assert property (@(posedge clk) disable iff (rst) a_valid |-> b_valid)
    else $error("dsu_seq: alignment pipes out of step");

  // Nothing that loads a gated register may happen with the idle gate closed
  assert property (@(posedge clk) disable iff (rst)
                   !seq_clock_enable |-> !issue && !queue_pop && !release_slot && !stage0.valid &&
                                         !stage0.release_lines && !freeze_q && !a_valid && !b_valid &&
                                         !word_valid && !mul_running && schedule_q == '0 &&
                                         !edit_active && !edit_pending && !edit_start_q &&
                                         !early_done && !late_done && !job_valid && !drain_skip &&
                                         lines_freed == '0 && !result_stored && !complete_ready)
    else $error("dsu_seq: sequencer busy with its clock gated");

  // The units behind the sequencer see no word, job or beat while idle
  assert property (@(posedge clk) disable iff (rst)
                   !in_flight |-> !stage0.valid && !a_busy && !b_busy && !word_valid && !pack_busy &&
                                  !mul_running && !edit_active && !job_valid)
    else $error("dsu_seq: unit busy with no operation in flight");

  assert property (@(posedge clk) disable iff (rst) !(add_take && (mul_running || schedule_first)))
    else $error("dsu_seq: adder shared by an add word and a multiply");

  // The words of one operation reach the adder in order, straight from the
  // alignment pipes and never through the register file, which keeps the
  // word carry loop to the adder's own select.
  logic [OP_BITS-1:0] chain_op;
  logic [3:0]         chain_word;

  always_ff @(posedge clk) begin
    if (add_take) begin
      chain_op   <= tag_op;
      chain_word <= tag_word;
    end else if (add_valid) begin
      chain_op   <= '1;
      chain_word <= '1;
    end
  end

  assert property (@(posedge clk) disable iff (rst) add_take |-> add_a_select == A_ALIGN && add_b_select == B_ALIGN)
    else $error("dsu_seq: add word not taken from the alignment pipes");

  assert property (@(posedge clk) disable iff (rst)
                   add_take && !tag_first |-> chain_op == tag_op && chain_word + 1'b1 == tag_word)
    else $error("dsu_seq: word carry chained across operations or words");

  // Each accumulation step adds the multiple loaded into the MAC's own
  // pipeline register in the cycle before, never a register file read.
  assert property (@(posedge clk) disable iff (rst) mac_step |-> $past(mac_mult_load) && !mac_build_valid && !mac_clear)
    else $error("dsu_seq: accumulation step without a loaded multiple");

  // Every register file entry that a MUL or an EDIT reads was written
  // earlier by the same operation. No content is assumed from reset, from an
  // earlier operation or from the zero-fill of a short operand.
  logic [15:0] entry_written;
  logic [3:0]  read_used;

  always_ff @(posedge clk) begin
    if (rst || start && (head.plan.route == ROUTE_MUL || head.plan.route == ROUTE_EDIT)) begin
      entry_written <= '0;
    end else begin
      if (rf_we0) begin
        entry_written[rf_waddr0] <= 1'b1;
      end
      if (rf_we1) begin
        entry_written[rf_waddr1] <= 1'b1;
      end
    end
  end

  assign read_used[0] = digit_fetch | FAST_MUL & schedule.add & schedule.add_a == A_FILE | edit_pending;
  assign read_used[1] = product_load | FAST_MUL & schedule.add & schedule.add_b == B_FILE | edit_pending;
  assign read_used[2] = mac_build_valid & (FAST_MUL | ~build_b_select) | edit_pending & SOURCE_WORDS > 2;
  assign read_used[3] = mac_mult_load & mult_select == MULT_FILE | edit_pending & SOURCE_WORDS > 3;

  assert property (@(posedge clk) disable iff (rst) read_used[0] |-> entry_written[rf_raddr0])
    else $error("dsu_seq: read port 0 reads entry %0d, not written by this operation", rf_raddr0);

  assert property (@(posedge clk) disable iff (rst) read_used[1] |-> entry_written[rf_raddr1])
    else $error("dsu_seq: read port 1 reads entry %0d, not written by this operation", rf_raddr1);

  assert property (@(posedge clk) disable iff (rst) read_used[2] |-> entry_written[rf_raddr2])
    else $error("dsu_seq: read port 2 reads entry %0d, not written by this operation", rf_raddr2);

  assert property (@(posedge clk) disable iff (rst) read_used[3] |-> entry_written[rf_raddr3])
    else $error("dsu_seq: read port 3 reads entry %0d, not written by this operation", rf_raddr3);

  assert property (@(posedge clk) disable iff (rst) !(operand_write && schedule.write0 && schedule_enable))
    else $error("dsu_seq: operand word and schedule on write port 0");

  assert property (@(posedge clk) disable iff (rst) rf_we0 && rf_we1 |-> rf_waddr0 != rf_waddr1)
    else $error("dsu_seq: both write ports to entry %0d", rf_waddr0);

  assert property (@(posedge clk) disable iff (rst) edit_pending |-> !mul_running && !schedule_first)
    else $error("dsu_seq: EDIT source read during a MUL");

  assert property (@(posedge clk) disable iff (rst)
                   schedule_first |-> schedule_q == '0 && schedule_at(6'd0).read0 == '0 && schedule_at(6'd0).read1 == '0 &&
                                      !schedule_at(6'd0).fetch && schedule_at(6'd0).pair == 1'b0)
    else $error("dsu_seq: read port taken in the first cycle of a MUL");

  // Add latency from the first stream-buffer read of an ADD or SUB to the
  // result-buffer write of its last word, when no freeze came between
  localparam int LATENCY_LIMIT = 8;

  int                 cycle_count;
  logic [OPS-1:0]     timed;
  logic [OPS-1:0]     timed_zoned;
  logic [OPS-1:0]     frozen;
  int                 first_read [OPS];
  logic [OP_BITS-1:0] read_op;
  int                 latency;
  int                 latency_bound;

  assign read_op = stage0.a_tag.op;
  assign latency = cycle_count + 1 - first_read[late_op];

  always_ff @(posedge clk) begin
    if (rst) begin
      cycle_count <= 0;
      timed       <= '0;
    end else begin
      cycle_count <= cycle_count + 1;
      if (start) begin
        timed[new_op] <= 1'b0;
      end
      if ((stage0.a.read || stage0.b.read) && !freeze_q && !timed[read_op] &&
          stage0.a_tag.route == ROUTE_ADD && stage0.a_tag.two_operands && entries[read_op].store) begin
        timed[read_op]       <= 1'b1;
        timed_zoned[read_op] <= stage0.a.zoned | stage0.b.zoned | entries[read_op].zoned;
        frozen[read_op]      <= 1'b0;
        first_read[read_op]  <= cycle_count;
      end
      if (freeze_q) begin
        frozen <= '1;
      end
    end
  end

  // The eight cycles hold at sixteen lanes for every format. Below that an
  // operation has up to ceil(32 / LANES) words, and each takes one cycle in
  // the adder and one in the selection after the end-around carry is known,
  // or two of each when the operation is zoned.
  localparam int WORDS_MAX     = (32 + LANES - 1) / LANES;
  localparam int LATENCY_BOUND = 4 + 2 * WORDS_MAX;
  localparam int ZONED_BOUND   = 4 + 4 * WORDS_MAX;

  assign latency_bound = timed_zoned[late_op] ? ZONED_BOUND : LATENCY_BOUND;

  assert property (@(posedge clk) disable iff (rst)
                   late_done && timed[late_op] && !frozen[late_op] && LANES == 16
                   |-> latency <= LATENCY_LIMIT)
    else $error("dsu_seq: add latency %0d cycles, above %0d", latency, LATENCY_LIMIT);

  assert property (@(posedge clk) disable iff (rst)
                   late_done && timed[late_op] && !frozen[late_op]
                   |-> latency <= latency_bound)
    else $error("dsu_seq: add latency %0d cycles, above %0d", latency, latency_bound);
`endif

endmodule
