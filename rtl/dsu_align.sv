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
  input  logic                s0_sign,
  input  logic [4:0]          s0_count,
  input  logic                s0_swap,
  input  logic [3:0]          s0_rotate,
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
  localparam int WINDOW = HALF + 1;

  // ===========================================================================
  // Stage clock gates
  // ===========================================================================

  logic read_valid;
  logic rotate_valid;
  logic unpack_valid;
  logic shift_valid;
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
    .en      (rst | ~freeze & (unpack_valid | shift_valid)),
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
  logic                read_sign;
  logic [4:0]          read_count;
  logic                read_swap;
  logic [3:0]          read_rotate;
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
    read_word_end  <= s0_word_end;
    read_zoned     <= s0_zoned;
    read_raw       <= s0_raw;
    read_sign      <= s0_sign;
    read_count     <= s0_count;
    read_swap      <= s0_swap;
    read_rotate    <= s0_rotate;
    read_zone      <= s0_zone;
    read_mask_zone <= s0_mask_zone;
    read_clear     <= s0_clear;
    read_emit      <= s0_emit;
    read_shift     <= s0_shift;
    read_tag       <= s0_tag;
  end

  // ===========================================================================
  // Byte rotate
  // ===========================================================================

  // The window's last byte becomes byte 0, earlier bytes follow upward
  logic [15:0][7:0]     area;
  logic [WINDOW-1:0][7:0] window;

  assign area = read_swap ? {read_data_low, read_data_high} : {read_data_high, read_data_low};

  always_comb begin
    for (int m = 0; m < WINDOW; m++) begin
      window[m] = area[4'(read_rotate - 4'(m))];
    end
  end

  logic [WINDOW-1:0][7:0] rotate_window;
  logic                   rotate_word_end;
  logic                   rotate_zoned;
  logic                   rotate_raw;
  logic                   rotate_sign;
  logic [4:0]             rotate_count;
  logic [3:0]             rotate_zone;
  logic                   rotate_mask_zone;
  logic                   rotate_clear;
  logic                   rotate_emit;
  logic [3:0]             rotate_shift;
  logic [TAG_BITS-1:0]    rotate_tag;

  always_ff @(posedge rotate_clock) begin
    if (rst) begin
      rotate_valid <= 1'b0;
    end else begin
      rotate_valid <= read_valid;
    end
  end

  always_ff @(posedge rotate_clock) begin
    rotate_window    <= window;
    rotate_word_end  <= read_word_end;
    rotate_zoned     <= read_zoned;
    rotate_raw       <= read_raw;
    rotate_sign      <= read_sign;
    rotate_count     <= read_count;
    rotate_zone      <= read_zone;
    rotate_mask_zone <= read_mask_zone;
    rotate_clear     <= read_clear;
    rotate_emit      <= read_emit;
    rotate_shift     <= read_shift;
    rotate_tag       <= read_tag;
  end

  // ===========================================================================
  // Unpack and check
  // ===========================================================================

  logic [LANES-1:0][3:0] packed_digit;
  logic [HALF-1:0][3:0]  zoned_digit;
  logic [HALF-1:0][3:0]  zoned_zone;
  logic [LANES-1:0]      digit_in;
  logic [LANES-1:0][3:0] digit;
  logic [3:0]            sign_nibble;
  logic                  digit_error;
  logic                  zone_error;
  logic                  sign_error;
  logic                  read_minus;

  for (genvar i = 0; i < LANES; i++) begin : g_packed
    assign packed_digit[i] = rotate_window[(i + 1) / 2][4*((i + 1) % 2) +: 4];
    assign digit_in[i]     = 5'(i) < rotate_count;
  end

  for (genvar i = 0; i < HALF; i++) begin : g_zoned
    assign zoned_digit[i] = rotate_window[i][3:0];
    assign zoned_zone[i]  = rotate_window[i][7:4];
  end

  always_comb begin
    digit       = '0;
    digit_error = 1'b0;
    zone_error  = 1'b0;
    for (int i = 0; i < LANES; i++) begin
      if (rotate_zoned) begin
        if (i < HALF && digit_in[i]) begin
          digit[i]    = zoned_digit[i];
          digit_error = digit_error | (zoned_digit[i] > 4'd9);
          if (!(rotate_sign && i == 0)) begin
            zone_error = zone_error | (~rotate_mask_zone & (zoned_zone[i] != rotate_zone));
          end
        end
      end else if (digit_in[i]) begin
        digit[i]    = packed_digit[i];
        digit_error = digit_error | (packed_digit[i] > 4'd9);
      end
    end
  end

  assign sign_nibble = rotate_zoned ? rotate_window[0][7:4] : rotate_window[0][3:0];
  assign sign_error  = rotate_sign & (sign_nibble < 4'hA);
  assign read_minus  = rotate_sign & ((sign_nibble == 4'hB) | (sign_nibble == 4'hD));

  // A zoned word is two reads, the low half first
  logic [HALF-1:0][3:0] half_digit;
  logic                 half_error;
  logic                 half_minus;
  logic                 half_sign;
  logic [W-1:0]         word;
  logic                 word_error;
  logic                 word_minus;
  logic                 word_sign;

  always_comb begin
    if (rotate_raw) begin
      word = '0;
      word[31:0] = rotate_window[3:0];
    end else if (rotate_zoned) begin
      word = {digit[HALF-1:0], half_digit};
    end else begin
      word = digit;
    end
  end

  assign word_error = ~rotate_raw & (digit_error | zone_error | sign_error | rotate_zoned & half_error);
  assign word_minus = read_minus | rotate_zoned & half_minus;
  assign word_sign  = rotate_sign | rotate_zoned & half_sign;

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
      unpack_valid <= rotate_valid & rotate_word_end;
    end
  end

  always_ff @(posedge unpack_clock) begin
    if (rotate_valid & ~rotate_word_end) begin
      half_digit <= digit[HALF-1:0];
      half_error <= digit_error | zone_error | sign_error;
      half_minus <= read_minus;
      half_sign  <= rotate_sign;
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

  always_ff @(posedge shift_clock) begin
    if (rst) begin
      shift_valid <= 1'b0;
    end else begin
      shift_valid <= unpack_valid & unpack_emit;
    end
  end

  always_ff @(posedge shift_clock) begin
    if (unpack_valid) begin
      previous     <= unpack_word;
      sticky_error <= unpack_error | ~unpack_clear & sticky_error;
      sticky_minus <= unpack_sign ? unpack_minus : ~unpack_clear & sticky_minus;
    end
  end

  always_ff @(posedge shift_clock) begin
    if (unpack_valid) begin
      out_digits <= shifted;
      out_round  <= round_digit;
      out_error  <= unpack_error | ~unpack_clear & sticky_error;
      out_minus  <= unpack_sign ? unpack_minus : ~unpack_clear & sticky_minus;
      out_tag    <= unpack_tag;
    end
  end

  assign out_valid = shift_valid;

endmodule
