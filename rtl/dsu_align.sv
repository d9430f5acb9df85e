// =============================================================================
// dsu_align.sv  Operand alignment pipe: rotate, unpack, digit shift
// =============================================================================

module dsu_align #(
  parameter int LANES    = 16,
  parameter int TAG_BITS = 8
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,
  input  logic                freeze,

  // Read slot, in the cycle its SRAM address is presented
  input  logic                s0_valid,
  input  logic                s0_word_end,
  input  logic                s0_zoned,
  input  logic                s0_raw,
  input  logic                s0_short,
  input  logic                s0_sign,
  input  logic [4:0]          s0_count,
  input  logic                s0_swap,
  input  logic [3:0]          s0_rotate,
  input  logic [4:0]          s0_zone_low,
  input  logic                s0_sign_region,
  input  logic [3:0]          s0_zone,
  input  logic                s0_mask_zone,
  input  logic                s0_clear,
  input  logic                s0_emit,
  input  logic [3:0]          s0_shift,
  input  logic [TAG_BITS-1:0] s0_tag,

  // SRAM read data, one cycle after the slot
  input  logic [63:0]         read_data_low,
  input  logic [63:0]         read_data_high,

  // Aligned word
  output logic                out_valid,
  output logic [4*LANES-1:0]  out_digits,
  output logic [3:0]          out_round,
  output logic                out_minus,
  output logic                out_error,
  output logic [TAG_BITS-1:0] out_tag,
  output logic                busy
);

  localparam int W      = 4 * LANES;
  localparam int HALF   = LANES / 2;
  localparam bit REGION = LANES == 16;
  localparam int WINDOW = REGION ? 16 : HALF + 1;
  localparam int ZONED  = REGION ? LANES : HALF;

  // ===========================================================================
  // Stage clock gates
  // ===========================================================================

  logic read_valid;
  logic rotate_valid;
  logic unpack_valid;
  logic shift_valid;
  logic short_read;
  logic read_clock;
  logic rotate_clock;
  logic unpack_clock;
  logic shift_clock;

  dsu_clock_gate u_read_gate (
    .clk     (clk),
    .en      (rst | ~freeze & (s0_valid | read_valid)),
    .test_en (scan_en),
    .gclk    (read_clock)
  );

  dsu_clock_gate u_rotate_gate (
    .clk     (clk),
    .en      (rst | ~freeze & (read_valid | rotate_valid)),
    .test_en (scan_en),
    .gclk    (rotate_clock)
  );

  dsu_clock_gate u_unpack_gate (
    .clk     (clk),
    .en      (rst | ~freeze & (rotate_valid | unpack_valid)),
    .test_en (scan_en),
    .gclk    (unpack_clock)
  );

  dsu_clock_gate u_shift_gate (
    .clk     (clk),
    .en      (rst | ~freeze & (unpack_valid | shift_valid | short_read)),
    .test_en (scan_en),
    .gclk    (shift_clock)
  );

  assign busy = read_valid | rotate_valid | unpack_valid | shift_valid;

  // ===========================================================================
  // Read control, captured with the SRAM read
  // ===========================================================================

  logic                read_word_end;
  logic                read_zoned;
  logic                read_raw;
  logic                read_short;
  logic                read_sign;
  logic [4:0]          read_count;
  logic                read_swap;
  logic [3:0]          read_rotate;
  logic [4:0]          read_zone_low;
  logic                read_sign_region;
  logic [3:0]          read_zone;
  logic                read_mask_zone;
  logic                read_clear;
  logic                read_emit;
  logic [3:0]          read_shift;
  logic [TAG_BITS-1:0] read_tag;

  always_ff @(posedge read_clock) begin
    if (rst) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= s0_valid;
    end
  end

  always_ff @(posedge read_clock) begin
    read_word_end    <= s0_word_end;
    read_zoned       <= s0_zoned;
    read_raw         <= s0_raw;
    read_short       <= s0_short;
    read_sign        <= s0_sign;
    read_count       <= s0_count;
    read_swap        <= s0_swap;
    read_rotate      <= s0_rotate;
    read_zone_low    <= s0_zone_low;
    read_sign_region <= s0_sign_region;
    read_zone        <= s0_zone;
    read_mask_zone   <= s0_mask_zone;
    read_clear       <= s0_clear;
    read_emit        <= s0_emit;
    read_shift       <= s0_shift;
    read_tag         <= s0_tag;
  end

  // ===========================================================================
  // Byte rotate and unpack
  // ===========================================================================

  // The window's last byte becomes byte 0, earlier bytes follow upward. The
  // rotate is HALF plus the window's offset within eight bytes, so each byte
  // is an eight-way select.
  logic [15:0][7:0]       area;
  logic [3:0]             rotate;
  logic [WINDOW-1:0][7:0] window;

  assign area   = read_swap ? {read_data_low, read_data_high} : {read_data_high, read_data_low};
  assign rotate = 4'(HALF) + 4'(3'(read_rotate - 4'(HALF)));

  always_comb begin
    for (int m = 0; m < WINDOW; m++) begin
      window[m] = area[4'(rotate - 4'(m))];
    end
  end

  // Packed digits and the count
  logic [LANES-1:0][3:0] packed_digit;
  logic [LANES-1:0]      count_in;

  for (genvar i = 0; i < LANES; i++) begin : g_packed
    assign packed_digit[i] = window[(i + 1) / 2][4*((i + 1) % 2) +: 4];
    assign count_in[i]     = 5'(i) < read_count;
  end

  // At sixteen lanes a zoned word spans two regions of sixteen bytes. Its
  // digits up to the rotate come from the region read one slot earlier, and
  // the rest from the region read now. The zones of each region are checked
  // as it is read, on the SRAM data before the swap, with the byte mask
  // swapped instead to keep the path short.
  logic [ZONED-1:0][3:0] zoned_digit;
  logic [3:0]            zoned_sign;
  logic                  zone_bad;

  if (REGION) begin : g_region
    logic [LANES-1:0][3:0] region;
    logic [3:0]            region_sign;
    logic [15:0]           zone_mask;
    logic [7:0]            mask_low;
    logic [7:0]            mask_high;
    logic [15:0]           zone_checked;

    always_ff @(posedge rotate_clock) begin
      if (read_valid & read_zoned) begin
        for (int m = 0; m < LANES; m++) begin
          region[m] <= window[m][3:0];
        end
        region_sign <= window[0][7:4];
      end
    end

    for (genvar m = 0; m < LANES; m++) begin : g_digit
      assign zoned_digit[m] = 4'(m) <= rotate ? region[m] : window[m][3:0];
    end

    for (genvar k = 0; k < 16; k++) begin : g_mask
      assign zone_mask[k] = 5'(k) >= read_zone_low & (~read_sign_region | 4'(k) < rotate);
    end

    assign mask_low  = read_swap ? zone_mask[15:8] : zone_mask[7:0];
    assign mask_high = read_swap ? zone_mask[7:0] : zone_mask[15:8];

    for (genvar b = 0; b < 8; b++) begin : g_zone
      assign zone_checked[b]     = mask_low[b] & (read_data_low[8*b+4 +: 4] != read_zone);
      assign zone_checked[8 + b] = mask_high[b] & (read_data_high[8*b+4 +: 4] != read_zone);
    end

    assign zoned_sign = region_sign;
    assign zone_bad   = zone_checked != '0;
  end else begin : g_window
    logic [HALF-1:0] zone_checked;

    for (genvar m = 0; m < HALF; m++) begin : g_zone
      assign zoned_digit[m]  = window[m][3:0];
      assign zone_checked[m] = count_in[m] & ~(read_sign & m == 0) & (window[m][7:4] != read_zone);
    end

    assign zoned_sign = window[0][7:4];
    assign zone_bad   = zone_checked != '0;
  end

  // Digits outside the count are zero
  logic [LANES-1:0][3:0] form_digit;
  logic [3:0]            form_sign;
  logic                  form_zone_error;

  always_comb begin
    form_digit = '0;
    for (int i = 0; i < LANES; i++) begin
      if (read_zoned) begin
        if (i < ZONED && count_in[i]) begin
          form_digit[i] = zoned_digit[i];
        end
      end else if (count_in[i]) begin
        form_digit[i] = packed_digit[i];
      end
    end
    if (read_raw) begin
      form_digit      = '0;
      form_digit[7:0] = window[3:0];
    end
  end

  assign form_sign       = read_zoned ? zoned_sign : window[0][3:0];
  assign form_zone_error = read_zoned & ~read_mask_zone & zone_bad;

  function automatic logic minus_code(input logic [3:0] nibble);
    return nibble == 4'hB || nibble == 4'hD;
  endfunction

  logic [LANES-1:0][3:0] rotate_digit;
  logic [3:0]            rotate_sign_nibble;
  logic                  rotate_zone_error;
  logic                  rotate_word_end;
  logic                  rotate_raw;
  logic                  rotate_short;
  logic                  rotate_sign;
  logic                  rotate_clear;
  logic                  rotate_emit;
  logic [3:0]            rotate_shift;
  logic [TAG_BITS-1:0]   rotate_tag;

  always_ff @(posedge rotate_clock) begin
    if (rst) begin
      rotate_valid <= 1'b0;
    end else begin
      rotate_valid <= read_valid;
    end
  end

  always_ff @(posedge rotate_clock) begin
    rotate_digit       <= form_digit;
    rotate_sign_nibble <= form_sign;
    rotate_zone_error  <= form_zone_error;
    rotate_word_end    <= read_word_end;
    rotate_raw         <= read_raw;
    rotate_short       <= read_short;
    rotate_sign        <= read_sign;
    rotate_clear       <= read_clear;
    rotate_emit        <= read_emit;
    rotate_shift       <= read_shift;
    rotate_tag         <= read_tag;
  end

  // ===========================================================================
  // Checks
  // ===========================================================================

  logic digit_error;
  logic sign_error;
  logic sign_minus;
  logic check_error;

  always_comb begin
    digit_error = 1'b0;
    for (int i = 0; i < LANES; i++) begin
      digit_error = digit_error | (rotate_digit[i] > 4'd9);
    end
  end

  assign sign_error  = rotate_sign & (rotate_sign_nibble < 4'hA);
  assign sign_minus  = rotate_sign & minus_code(rotate_sign_nibble);
  assign check_error = ~rotate_raw & (digit_error | rotate_zone_error | sign_error);

  // ===========================================================================
  // Unpack register
  // ===========================================================================

  logic [W-1:0] word;
  logic         word_error;
  logic         word_minus;
  logic         word_sign;

  if (REGION) begin : g_whole
    assign word       = rotate_digit;
    assign word_error = check_error;
    assign word_minus = sign_minus;
    assign word_sign  = rotate_sign;
  end else begin : g_halves
    // A zoned word is two reads, the low half first
    logic                 rotate_zoned;
    logic [HALF-1:0][3:0] half_digit;
    logic                 half_error;
    logic                 half_minus;
    logic                 half_sign;

    always_ff @(posedge rotate_clock) begin
      rotate_zoned <= read_zoned;
    end

    always_ff @(posedge unpack_clock) begin
      if (rotate_valid & ~rotate_word_end) begin
        half_digit <= rotate_digit[HALF-1:0];
        half_error <= check_error;
        half_minus <= sign_minus;
        half_sign  <= rotate_sign;
      end
    end

    assign word       = rotate_zoned ? {rotate_digit[HALF-1:0], half_digit} : rotate_digit;
    assign word_error = check_error | rotate_zoned & half_error;
    assign word_minus = sign_minus | rotate_zoned & half_minus;
    assign word_sign  = rotate_sign | rotate_zoned & half_sign;
  end

  logic [W-1:0]        unpack_word;
  logic                unpack_error;
  logic                unpack_minus;
  logic                unpack_sign;
  logic                unpack_clear;
  logic                unpack_emit;
  logic [3:0]          unpack_shift;
  logic [TAG_BITS-1:0] unpack_tag;

  always_ff @(posedge unpack_clock) begin
    if (rst) begin
      unpack_valid <= 1'b0;
    end else begin
      unpack_valid <= rotate_valid & rotate_word_end & ~rotate_short;
    end
  end

  always_ff @(posedge unpack_clock) begin
    unpack_word  <= word;
    unpack_error <= word_error;
    unpack_minus <= word_minus;
    unpack_sign  <= word_sign;
    unpack_clear <= rotate_clear;
    unpack_emit  <= rotate_emit;
    unpack_shift <= rotate_shift;
    unpack_tag   <= rotate_tag;
  end

  // ===========================================================================
  // Digit shift
  // ===========================================================================

  // Output digits t+1..t+LANES of {word, previous word}, and digit t for
  // rounding, so a shift of LANES-1 passes the word straight through.
  logic [W-1:0]          previous;
  logic [2*LANES-1:0][3:0] joined;
  logic [LANES-1:0][3:0] shifted;
  logic [3:0]            round_digit;
  logic                  sticky_error;
  logic                  sticky_minus;

  assign joined = {unpack_word, unpack_clear ? {W{1'b0}} : previous};

  always_comb begin
    shifted     = '0;
    round_digit = '0;
    for (int t = 0; t < LANES; t++) begin
      if (unpack_shift == 4'(t)) begin
        for (int i = 0; i < LANES; i++) begin
          shifted[i] = joined[t + 1 + i];
        end
        round_digit = joined[t];
      end
    end
  end

  // ===========================================================================
  // Output registers and the short path
  // ===========================================================================

  // A word of a zoned add goes from the rotate register straight to the adder
  // and skips the unpack and shift registers, which would pass it unchanged.
  // Its valid, tag and sign are loaded into the output registers as it enters
  // the rotate register, so that the adder's subtract select still comes
  // from flops.
  assign short_read = REGION & read_valid & read_short;

  always_ff @(posedge shift_clock) begin
    if (rst) begin
      shift_valid <= 1'b0;
    end else begin
      shift_valid <= unpack_valid & unpack_emit | short_read & read_emit;
    end
  end

  always_ff @(posedge shift_clock) begin
    if (unpack_valid) begin
      previous     <= unpack_word;
      sticky_error <= unpack_error | ~unpack_clear & sticky_error;
      sticky_minus <= unpack_sign ? unpack_minus : ~unpack_clear & sticky_minus;
    end
  end

  logic [W-1:0] shift_digits;
  logic         shift_error;

  always_ff @(posedge shift_clock) begin
    if (unpack_valid) begin
      shift_digits <= shifted;
      out_round    <= round_digit;
      shift_error  <= unpack_error | ~unpack_clear & sticky_error;
      out_minus    <= unpack_sign ? unpack_minus : ~unpack_clear & sticky_minus;
      out_tag      <= unpack_tag;
    end else if (short_read) begin
      out_minus    <= read_sign ? minus_code(form_sign) : ~read_clear & out_minus;
      out_tag      <= read_tag;
    end
  end

  assign out_valid = shift_valid;

  if (REGION) begin : g_short
    logic sticky_short;
    logic short_error;

    assign short_error = check_error | ~rotate_clear & sticky_short;

    always_ff @(posedge rotate_clock) begin
      if (rotate_valid) begin
        sticky_short <= short_error;
      end
    end

    assign out_digits = rotate_short ? rotate_digit : shift_digits;
    assign out_error  = rotate_short ? short_error : shift_error;
  end else begin : g_long
    assign out_digits = shift_digits;
    assign out_error  = shift_error;
  end

endmodule
