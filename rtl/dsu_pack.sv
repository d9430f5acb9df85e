// =============================================================================
// dsu_pack.sv  Result packer: sign, end-around carry, byte placement
// =============================================================================

module dsu_pack
  import dsu_pkg::*;
#(
  parameter int LANES = 16
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,
  input  logic                 in_flight,

  // Adder output and the tag of its word
  input  logic                 word_valid,
  input  logic [4*LANES-1:0]   word_sum,
  input  logic [4*LANES-1:0]   word_sum_p1,
  input  logic                 word_carry,
  input  logic                 word_nines,
  input  logic [OP_BITS-1:0]   word_op,
  input  logic [3:0]           word_index,
  input  logic                 word_first,
  input  logic                 word_last,
  input  logic                 word_subtract,
  input  logic                 word_minus,
  input  logic                 word_error,

  // Destination of the word, looked up one cycle ahead
  input  logic                 word_store,
  input  logic                 word_compare,
  input  logic [4:0]           word_stored,
  input  logic                 word_last_stored,
  input  logic                 word_zoned,
  input  logic signed [9:0]    word_window_end,
  input  logic [LINE_BITS-1:0] word_base,
  input  logic [3:0]           word_plus_code,
  input  logic [3:0]           word_minus_code,
  input  logic [3:0]           word_zone_code,
  input  logic                 word_mask_ovf,

  // Edited pattern bytes
  input  logic                 edit_start,
  input  logic [OP_BITS-1:0]   edit_op,
  input  logic [3:0]           edit_offset,
  input  logic [LINE_BITS-1:0] edit_base,
  input  logic [6:0]           edit_groups,
  input  logic [1:0]           edit_cc,
  input  logic                 edit_data_exc,
  input  logic                 edit_valid,
  input  logic [31:0]          edit_bytes,
  input  logic [2:0]           edit_count,

  // Result buffer write port
  output logic                 write_clock_enable,
  output logic                 write_enable,
  output logic [LINE_BITS-1:0] write_address_low,
  output logic [LINE_BITS-1:0] write_address_high,
  output logic [63:0]          write_data_low,
  output logic [63:0]          write_data_high,
  output logic [63:0]          write_mask_low,
  output logic [63:0]          write_mask_high,

  // Completion status, one port for operations without stores
  output logic                 early_done,
  output logic [OP_BITS-1:0]   early_op,
  output logic [1:0]           early_cc,
  output logic                 early_data_exc,
  output logic                 late_done,
  output logic [OP_BITS-1:0]   late_op,
  output logic [1:0]           late_cc,
  output logic                 late_data_exc,
  output logic                 late_ovf_exc,

  output logic                 busy
);

  localparam int W      = 4 * LANES;
  localparam int HALF   = LANES / 2;
  localparam bit REGION = LANES == 16;
  localparam int WINDOW = REGION ? 16 : HALF + 1;
  localparam int PASS   = REGION ? 16 : HALF;
  localparam int HOLD   = (32 + LANES - 1) / LANES;
  localparam int PTR    = HOLD > 1 ? $clog2(HOLD) : 1;

  // ===========================================================================
  // Idle clock gate
  // ===========================================================================

  // Every word, hold pointer, final and edit group belongs to an operation
  // in flight, so the packer's registers outside the hold stop without one.
  logic pack_clock;

  dsu_clock_gate u_idle_gate (
    .clk     (clk),
    .en      (rst | in_flight),
    .test_en (scan_en),
    .gclk    (pack_clock)
  );

  // ===========================================================================
  // Word flags
  // ===========================================================================

  logic [LANES-1:0][3:0] sum_digit;
  logic [LANES-1:0][3:0] p1_digit;
  logic [4:0]            flag_digits;
  logic [LANES-1:0]      flag_mask;
  logic                  word_zero;
  logic                  word_all_nines;
  logic                  high_sum;
  logic                  high_p1;
  logic                  high_complement;

  assign sum_digit = word_sum;
  assign p1_digit  = word_sum_p1;

  assign flag_digits = word_compare ? 5'(LANES) : word_stored;

  always_comb begin
    word_zero       = 1'b1;
    word_all_nines  = 1'b1;
    high_sum        = 1'b0;
    high_p1         = 1'b0;
    high_complement = 1'b0;
    for (int i = 0; i < LANES; i++) begin
      flag_mask[i] = 5'(i) < flag_digits;
      if (flag_mask[i]) begin
        word_zero      = word_zero & (sum_digit[i] == 4'd0);
        word_all_nines = word_all_nines & (sum_digit[i] == 4'd9);
      end else begin
        high_sum        = high_sum | (sum_digit[i] != 4'd0);
        high_p1         = high_p1 | (p1_digit[i] != 4'd0);
        high_complement = high_complement | (sum_digit[i] != 4'd9);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Operation flags
  // ---------------------------------------------------------------------------

  // Word k takes sum plus one only when the end-around carry is 1 and every
  // lower word's sum is all nines.
  logic running_zero;
  logic running_nines;
  logic running_lower_nines;
  logic running_overflow_carry;
  logic running_overflow_borrow;
  logic running_overflow_add;
  logic lower_nines;
  logic total_zero;
  logic total_nines;
  logic overflow_carry;
  logic overflow_borrow;
  logic overflow_add;

  assign lower_nines     = word_first | running_lower_nines;
  assign total_zero      = (word_first | running_zero) & word_zero;
  assign total_nines     = (word_first | running_nines) & word_all_nines;
  assign overflow_carry  = ~word_first & running_overflow_carry | (lower_nines ? high_p1 : high_sum);
  assign overflow_borrow = ~word_first & running_overflow_borrow | high_complement;
  assign overflow_add    = ~word_first & running_overflow_add | high_sum;

  always_ff @(posedge pack_clock) begin
    if (word_valid) begin
      running_zero            <= total_zero;
      running_nines           <= total_nines;
      running_lower_nines     <= lower_nines & word_nines;
      running_overflow_carry  <= overflow_carry;
      running_overflow_borrow <= overflow_borrow;
      running_overflow_add    <= overflow_add;
    end
  end

  // Zero true result
  // An overflowed result keeps the minus code, so the sign needs the whole
  // result and not just its stored digits. It is taken from whole-word flags
  // and not from the stored-digit flags and the overflow, because the stored
  // count arrives late and the sign is bypassed into the first word's write
  // in the same cycle. A difference is zero when every word's sum is all
  // nines, and a sum when every word's sum is zero without a carry out.
  logic word_all_zero;
  logic lower_zero;
  logic running_all_zero;
  logic true_zero;

  assign word_all_zero = word_sum == '0;
  assign lower_zero    = word_first | running_all_zero;
  assign true_zero     = word_subtract ? lower_nines & word_nines : lower_zero & word_all_zero & ~word_carry;

  always_ff @(posedge pack_clock) begin
    if (word_valid) begin
      running_all_zero <= lower_zero & word_all_zero;
    end
  end

  // Result of the operation at its last word
  logic       final_zero;
  logic       final_minus;
  logic       final_overflow;
  logic [1:0] final_cc;
  logic       final_ovf_exc;
  logic [3:0] final_sign;

  always_comb begin
    if (word_subtract) begin
      final_zero     = total_nines;
      final_minus    = word_carry ? word_minus : ~word_minus;
      final_overflow = ~word_compare & (word_carry ? overflow_carry : overflow_borrow);
    end else begin
      final_zero     = total_zero & ~(word_compare & word_carry);
      final_minus    = word_minus;
      final_overflow = ~word_compare & (overflow_add | word_carry);
    end
    if (word_error) begin
      final_cc = 2'd0;
    end else if (final_overflow) begin
      final_cc = 2'd3;
    end else if (final_zero) begin
      final_cc = 2'd0;
    end else if (final_minus) begin
      final_cc = 2'd1;
    end else begin
      final_cc = 2'd2;
    end
    final_ovf_exc = ~word_error & final_overflow & ~word_mask_ovf;
    final_sign    = final_minus & ~true_zero ? word_minus_code : word_plus_code;
  end

  // Operations without stored words report here
  assign early_done     = word_valid & word_last & ~word_store;
  assign early_op       = word_op;
  assign early_cc       = final_cc;
  assign early_data_exc = word_error;

  // ===========================================================================
  // Hold for the end-around carry
  // ===========================================================================

  typedef struct packed {
    logic [W-1:0]           sum;
    logic [W-1:0]           sum_p1;
    logic                   lower_nines;
    logic                   subtract;
    logic                   first;
    logic                   last;
    logic                   zoned;
    logic                   spill;
    logic [4:0]             stored;
    logic signed [9:0]      window_end;
    logic [LINE_BITS-1:0]   base;
    logic [3:0]             zone;
    logic [OP_BITS-1:0]     op;
  } hold_t;

  typedef struct packed {
    logic                   end_carry;
    logic [3:0]             sign;
    logic [1:0]             cc;
    logic                   data_exc;
    logic                   ovf_exc;
  } final_t;

  hold_t                hold [HOLD];
  logic [PTR-1:0]       hold_write;
  logic [PTR-1:0]       hold_read;
  logic [PTR:0]         hold_count;
  hold_t                hold_entry;
  hold_t                head;
  logic                 push;
  logic                 pop;
  logic                 hold_clock;

  // Each final waits for its operation's last stored word, and every such
  // operation keeps a word in the hold, so the queue holds as many finals as
  // the hold holds words, and never fewer than two.
  localparam int FINALS    = HOLD > 2 ? HOLD : 2;
  localparam int FINAL_CNT = $clog2(FINALS + 1);

  final_t               final_queue [FINALS];
  logic [FINAL_CNT-1:0] final_count;
  final_t               final_entry;
  final_t               head_final;
  logic                 final_push;
  logic                 final_pop;
  logic                 head_ready;

  assign push       = word_valid & (word_stored != 5'd0);
  assign final_push = word_valid & word_last & word_store;

  always_comb begin
    hold_entry.sum         = word_sum;
    hold_entry.sum_p1      = word_sum_p1;
    hold_entry.lower_nines = lower_nines;
    hold_entry.subtract    = word_subtract;
    hold_entry.first       = word_index == 4'd0;
    hold_entry.last        = word_last_stored;
    hold_entry.zoned       = word_zoned;
    hold_entry.spill       = REGION & word_zoned & (word_stored > 5'(word_window_end[2:0]) + 5'd9);
    hold_entry.stored      = word_stored;
    hold_entry.window_end  = word_window_end;
    hold_entry.base        = word_base;
    hold_entry.zone        = word_zone_code;
    hold_entry.op          = word_op;

    final_entry.end_carry = word_carry;
    final_entry.sign      = final_sign;
    final_entry.cc        = final_cc;
    final_entry.data_exc  = word_error;
    final_entry.ovf_exc   = final_ovf_exc;
  end

  dsu_clock_gate u_hold_gate (
    .clk     (clk),
    .en      (rst | push),
    .test_en (scan_en),
    .gclk    (hold_clock)
  );

  always_ff @(posedge hold_clock) begin
    if (push) begin
      hold[hold_write] <= hold_entry;
    end
  end

  always_ff @(posedge pack_clock) begin
    if (rst) begin
      hold_write <= '0;
      hold_read  <= '0;
      hold_count <= '0;
    end else begin
      if (push) begin
        hold_write <= hold_write == PTR'(HOLD - 1) ? '0 : hold_write + 1'b1;
      end
      if (pop) begin
        hold_read <= hold_read == PTR'(HOLD - 1) ? '0 : hold_read + 1'b1;
      end
      hold_count <= hold_count + (PTR+1)'(push) - (PTR+1)'(pop);
    end
  end

  assign head = hold[hold_read];

  // The head's final comes from the queue, or straight from the operation's
  // last word while its flags are formed, which keeps a two-word subtract at
  // eight cycles.
  always_comb begin
    head_ready = 1'b0;
    head_final = final_queue[0];
    if (hold_count != '0) begin
      if (final_count != '0) begin
        head_ready = 1'b1;
      end else if (final_push) begin
        head_ready = 1'b1;
        head_final = final_entry;
      end
    end
  end

  always_ff @(posedge pack_clock) begin
    if (rst) begin
      final_count <= '0;
    end else begin
      final_count <= final_count + FINAL_CNT'(final_push) - FINAL_CNT'(final_pop);
    end
  end

  // The queue shifts toward its head at each pop, and a push writes the
  // first free entry after the shift. The last entry takes every push, since
  // it is free whenever a push lands in it. The count never passes FINALS,
  // so the entry before the last takes the last one only from a full queue.
  always_ff @(posedge pack_clock) begin
    for (int i = 0; i < FINALS - 1; i++) begin
      if (final_pop) begin
        if (i == FINALS - 2 ? final_count == FINAL_CNT'(FINALS) : final_count > FINAL_CNT'(i + 1)) begin
          final_queue[i] <= final_queue[i + 1];
        end else begin
          final_queue[i] <= final_entry;
        end
      end else if (final_push && final_count == FINAL_CNT'(i)) begin
        final_queue[i] <= final_entry;
      end
    end
    if (final_push) begin
      final_queue[FINALS - 1] <= final_entry;
    end
  end

  // ===========================================================================
  // Selection and placement
  // ===========================================================================

  logic                   decimal_write;
  logic                   last_pass;
  logic                   second_pass;
  logic [LANES-1:0][3:0]  magnitude;
  logic [WINDOW-1:0][7:0] window;
  logic [WINDOW-1:0][1:0] window_nibbles;
  logic signed [9:0]      window_end;
  logic signed [9:0]      window_start;
  logic [LINE_BITS-1:0]   window_base;
  logic [3:0]             rotate;
  logic [6:0]             edit_group;
  logic                   edit_last;

  assign decimal_write = head_ready;
  assign pop           = head_ready & (~head.zoned | last_pass);
  assign final_pop     = pop & head.last;

  // At sixteen lanes a zoned word is written as one aligned region of
  // sixteen bytes. Its bytes below the region are carried into the next
  // region's write, and the last word's carry takes one more write. Below
  // sixteen lanes a zoned word is written in two halves.
  if (REGION) begin : g_spill_pass
    logic spill_pass;

    always_ff @(posedge pack_clock) begin
      if (rst) begin
        spill_pass <= 1'b0;
      end else if (head_ready & head.zoned & head.last & head.spill) begin
        spill_pass <= ~spill_pass;
      end
    end

    assign second_pass = spill_pass;
    assign last_pass   = ~head.last | ~head.spill | spill_pass;
  end else begin : g_half_pass
    logic zoned_high;

    always_ff @(posedge pack_clock) begin
      if (rst) begin
        zoned_high <= 1'b0;
      end else if (head_ready & head.zoned) begin
        zoned_high <= ~zoned_high;
      end
    end

    assign second_pass = zoned_high;
    assign last_pass   = zoned_high;
  end

  // Magnitude digits of the head word
  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      if (!head.subtract) begin
        magnitude[i] = head.sum[4*i +: 4];
      end else if (!head_final.end_carry) begin
        magnitude[i] = 4'd9 - head.sum[4*i +: 4];
      end else if (head.lower_nines) begin
        magnitude[i] = head.sum_p1[4*i +: 4];
      end else begin
        magnitude[i] = head.sum[4*i +: 4];
      end
    end
  end

  // Window bytes, byte 0 at the window's last address
  always_comb begin
    window         = '0;
    window_nibbles = '0;
    if (edit_valid) begin
      for (int m = 0; m < 4; m++) begin
        window[m]         = edit_bytes[8*(3-m) +: 8];
        window_nibbles[m] = {2{3'(3 - m) < edit_count}};
      end
    end else if (head.zoned && REGION) begin
      for (int i = 0; i < LANES; i++) begin
        window[i][3:0]    = magnitude[i];
        window[i][7:4]    = head.zone;
        window_nibbles[i] = {2{~second_pass & (5'(i) < head.stored)}};
      end
    end else if (head.zoned) begin
      for (int i = 0; i < HALF; i++) begin
        window[i][3:0]    = magnitude[second_pass ? HALF + i : i];
        window[i][7:4]    = head.zone;
        window_nibbles[i] = {2{5'(second_pass ? HALF + i : i) < head.stored}};
      end
    end else begin
      window_nibbles[0][0] = head.first;
      for (int i = 0; i < LANES; i++) begin
        window[(i + 1) / 2][4*((i + 1) % 2) +: 4] = magnitude[i];
        window_nibbles[(i + 1) / 2][(i + 1) % 2]  = 5'(i) < head.stored;
      end
    end
  end

  assign window_end   = edit_valid ? 10'(edit_offset) + 10'(edit_group) * 10'sd4 + 10'sd3
                                   : head.window_end - (head.zoned & second_pass ? 10'(PASS) : 10'sd0);
  assign window_start = window_end - 10'(HALF);
  assign window_base  = edit_valid ? edit_base : head.base;
  assign rotate       = 4'(window_start[2:0]) + 4'(HALF);

  // Place the window in the two SRAM rows that hold it. The window bytes that
  // wrap past the area's first byte are a zoned word's carry.
  logic [15:0][7:0]     rotated;
  logic [15:0][1:0]     rotated_nibbles;
  logic [15:0][7:0]     placed;
  logic [15:0]          sign_byte;
  logic [15:0][7:0]     area;
  logic [15:0][1:0]     area_nibbles;
  logic [LINE_BITS-1:0] line;
  logic [63:0]          area_mask_low;
  logic [63:0]          area_mask_high;

  always_comb begin
    for (int j = 0; j < 16; j++) begin
      rotated[j]         = '0;
      rotated_nibbles[j] = '0;
      for (int m = 0; m < WINDOW; m++) begin
        if (4'(rotate - 4'(j)) == 4'(m)) begin
          rotated[j]         = window[m];
          rotated_nibbles[j] = window_nibbles[m];
        end
      end
    end
  end

  if (REGION) begin : g_carry
    logic [15:HALF+1][7:0] carry;
    logic [15:HALF+1][1:0] carry_nibbles;
    logic                  carry_in;

    always_ff @(posedge pack_clock) begin
      if (decimal_write & head.zoned & ~second_pass) begin
        carry         <= rotated[15:HALF+1];
        carry_nibbles <= rotated_nibbles[15:HALF+1];
      end
    end

    assign carry_in = decimal_write & head.zoned & (second_pass | ~head.first);

    always_comb begin
      for (int j = 0; j < 16; j++) begin
        if (4'(j) <= rotate) begin
          placed[j]       = rotated[j];
          area_nibbles[j] = rotated_nibbles[j];
        end else if (j > HALF && carry_in) begin
          placed[j]       = carry[j];
          area_nibbles[j] = carry_nibbles[j];
        end else begin
          placed[j]       = '0;
          area_nibbles[j] = '0;
        end
      end
    end
  end else begin : g_no_carry
    always_comb begin
      for (int j = 0; j < 16; j++) begin
        placed[j]       = 4'(j) <= rotate ? rotated[j] : '0;
        area_nibbles[j] = 4'(j) <= rotate ? rotated_nibbles[j] : '0;
      end
    end
  end

  // The sign comes from the flags of the operation's last word and is the
  // latest input of the write, so it is put in after the rotate, at the area
  // byte that takes byte 0 of the first word's window.
  for (genvar j = 0; j < 16; j++) begin : g_sign
    assign sign_byte[j] = decimal_write & head.first & ~second_pass & (4'(j) == rotate);
  end

  always_comb begin
    area = placed;
    for (int j = 0; j < 16; j++) begin
      if (sign_byte[j] && head.zoned) begin
        area[j][7:4] = head_final.sign;
      end else if (sign_byte[j]) begin
        area[j][3:0] = head_final.sign;
      end
    end
  end

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      area_mask_low[8*b +: 8]  = {{4{area_nibbles[b][1]}}, {4{area_nibbles[b][0]}}};
      area_mask_high[8*b +: 8] = {{4{area_nibbles[b+8][1]}}, {4{area_nibbles[b+8][0]}}};
    end
  end

  assign line = window_base + LINE_BITS'(window_start >>> 4);

  assign write_enable       = decimal_write | edit_valid;
  assign write_address_high = line;
  assign write_address_low  = window_start[3] ? line + 1'b1 : line;
  assign write_data_low     = window_start[3] ? area[15:8] : area[7:0];
  assign write_data_high    = window_start[3] ? area[7:0] : area[15:8];
  assign write_mask_low     = window_start[3] ? area_mask_high : area_mask_low;
  assign write_mask_high    = window_start[3] ? area_mask_low : area_mask_high;

  // A decimal write needs a word in the hold, so the hold count stands in for
  // the write enable at the result SRAMs' clock gates. The write enable itself
  // comes late, through the hold's read mux and the final of the last word.
  assign write_clock_enable = (hold_count != '0) | edit_valid;

  // ===========================================================================
  // Edit groups
  // ===========================================================================

  always_ff @(posedge pack_clock) begin
    if (rst) begin
      edit_group <= '0;
    end else if (edit_start) begin
      edit_group <= '0;
    end else if (edit_valid) begin
      edit_group <= edit_group + 1'b1;
    end
  end

  assign edit_last = edit_valid & (edit_group == edit_groups - 1'b1);

  // ===========================================================================
  // Status of storing operations
  // ===========================================================================

  assign late_done     = final_pop | edit_last;
  assign late_op       = edit_last ? edit_op : head.op;
  assign late_cc       = edit_last ? (edit_data_exc ? 2'd0 : edit_cc) : head_final.cc;
  assign late_data_exc = edit_last ? edit_data_exc : head_final.data_exc;
  assign late_ovf_exc  = ~edit_last & head_final.ovf_exc;

  assign busy = word_valid | (hold_count != '0) | second_pass;

  // ===========================================================================
  // Assertions
  // ===========================================================================

`ifndef SYNTHESIS
  assert property (@(posedge clk) disable iff (rst) push |-> hold_count < (PTR+1)'(HOLD) || pop)
    else $error("dsu_pack: end-around carry hold overflow");

  assert property (@(posedge clk) disable iff (rst) final_push |-> final_count < FINAL_CNT'(FINALS) || final_pop)
    else $error("dsu_pack: final queue overflow");

  assert property (@(posedge clk) disable iff (rst) !(edit_valid && head_ready))
    else $error("dsu_pack: edit group and decimal word in one cycle");

  assert property (@(posedge clk) disable iff (rst)
                   !in_flight |-> !word_valid && hold_count == '0 && final_count == '0 && !second_pass &&
                                  !edit_start && !edit_valid)
    else $error("dsu_pack: packer busy with its clock gated");

  assert property (@(posedge clk) disable iff (rst) write_enable |-> write_clock_enable)
    else $error("dsu_pack: result write outside the write clock enable");

  // The sign select from whole-word flags must equal the rule on the stored
  // digits and the overflow at every stored result. A result with invalid
  // digits is exempt, since its digit sums can pass ten without a carry, and
  // it stores nothing.
  assert property (@(posedge clk) disable iff (rst)
                   final_push && !word_compare && !word_error |-> true_zero == (final_zero && !final_overflow))
    else $error("dsu_pack: zero true result differs from the stored digits and overflow");

  // A subtraction's word may take its sum plus one only while every lower
  // word is all nines, and the adder's sum plus one is relied on only for
  // words with no carry in. So the word below such a word must not carry.
  logic carry_below;

  always_ff @(posedge clk) begin
    if (word_valid) begin
      carry_below <= word_carry;
    end
  end

  assert property (@(posedge clk) disable iff (rst)
                   word_valid && word_subtract && !word_first && lower_nines |-> !carry_below)
    else $error("dsu_pack: sum plus one taken for a word with a carry in");
`endif

endmodule
