// =============================================================================
// dsu_edit_tb.sv  Self-checking testbench of the edit engine
// =============================================================================

module dsu_edit_tb #(
  parameter int LANES = 16
);

  localparam int EDITS   = 2500;
  localparam int MAXIMUM = 256;

  // ===========================================================================
  // Clock, design and counters
  // ===========================================================================

  logic clk = 1'b0;

  always #5 clk = ~clk;

  logic         rst;
  logic         start;
  logic [123:0] src_digits;
  logic [4:0]   src_ndigits;
  logic         src_minus;
  logic [3:0]   zone;
  logic         pat_valid;
  logic         pat_first;
  logic [31:0]  pat_bytes;
  logic [2:0]   pat_count;
  logic         out_valid;
  logic [31:0]  out_bytes;
  logic [2:0]   out_count;

  dsu_edit #(.LANES(LANES)) u_edit (.*);

  int passed = 0;
  int failed = 0;

  initial begin
    #(10 * (EDITS * 150 + 1000) * 10);
    $display("ERROR watchdog expired");
    failed++;
    $display("%0d passed, %0d failed", passed, failed);
    $fatal(1);
  end

  // ===========================================================================
  // Reference model, one pattern byte at a time
  // ===========================================================================

  logic [3:0] model_digit [31];
  int         model_remaining;
  logic       model_minus;
  logic [3:0] model_zone;
  logic       model_significance;
  logic [7:0] model_fill;

  task automatic model_start(logic [123:0] digits, int count, logic minus, logic [3:0] zone_code);
    for (int i = 0; i < 31; i++) begin
      model_digit[i] = digits[4*i +: 4];
    end
    model_remaining    = count;
    model_minus        = minus;
    model_zone         = zone_code;
    model_significance = 1'b0;
  endtask

  function automatic logic [7:0] model_byte(logic [7:0] pattern, logic fill_byte);
    logic [3:0] digit;
    logic [7:0] result;
    logic       last;
    if (fill_byte) begin
      model_fill = pattern;
      return pattern;
    end
    case (pattern)
      8'h20, 8'h21: begin
        digit  = model_remaining > 0 ? model_digit[model_remaining - 1] : 4'd0;
        last   = model_remaining == 1;
        result = (model_significance || digit != 0) ? {model_zone, digit} : model_fill;
        model_significance = pattern == 8'h21 || model_significance || digit != 0;
        if (model_remaining > 0) begin
          model_remaining--;
        end
        if (last && !model_minus) begin
          model_significance = 1'b0;
        end
      end
      8'h22: begin
        result = model_fill;
        model_significance = 1'b0;
      end
      default: begin
        result = model_significance ? pattern : model_fill;
      end
    endcase
    return result;
  endfunction

  // ===========================================================================
  // Checker
  // ===========================================================================

  logic        expect_valid;
  logic [31:0] expect_bytes;
  logic [2:0]  expect_count;

  task automatic check_outputs();
    logic good;
    if (!expect_valid) begin
      if (out_valid !== 1'b0) begin
        $display("ERROR out_valid set with no group");
        failed++;
      end else begin
        passed++;
      end
      return;
    end
    good = out_valid === 1'b1 && out_count === expect_count;
    for (int j = 0; j < int'(expect_count); j++) begin
      good = good && out_bytes[8*j +: 8] === expect_bytes[8*j +: 8];
    end
    if (good) begin
      passed++;
    end else begin
      $display("ERROR group %h count %0d, expected %h count %0d", out_bytes, out_count,
               expect_bytes, expect_count);
      failed++;
    end
  endtask

  // Drive one cycle at the falling edge and predict its output group
  task automatic cycle(logic do_start, logic [123:0] digits, int count, logic minus, logic [3:0] zone_code,
                       logic group_valid, logic first, logic [31:0] bytes, int group_count);
    @(negedge clk);
    check_outputs();
    rst         = 1'b0;
    start       = do_start;
    src_digits  = do_start ? digits : 124'({4{$urandom}});
    src_ndigits = do_start ? 5'(count) : 5'($urandom);
    src_minus   = do_start ? minus : 1'($urandom);
    zone        = do_start ? zone_code : 4'($urandom);
    pat_valid   = group_valid;
    pat_first   = group_valid ? first : 1'($urandom);
    pat_bytes   = bytes;
    pat_count   = group_valid ? 3'(group_count) : 3'($urandom);
    if (do_start) begin
      model_start(digits, count, minus, zone_code);
    end
    expect_valid = group_valid;
    expect_count = 3'(group_count);
    expect_bytes = bytes;
    if (group_valid) begin
      for (int j = 0; j < group_count; j++) begin
        expect_bytes[8*j +: 8] = model_byte(bytes[8*j +: 8], first && j == 0);
      end
    end
  endtask

  task automatic idle();
    cycle(1'b0, '0, 0, 1'b0, 4'd0, 1'b0, 1'b0, $urandom, 0);
  endtask

  // ===========================================================================
  // Random edits
  // ===========================================================================

  function automatic logic [7:0] random_pattern_byte();
    int choice = $urandom_range(0, 99);
    if (choice < 40) return 8'h20;
    if (choice < 50) return 8'h21;
    if (choice < 56) return 8'h22;
    if (choice < 66) return 8'h6B;
    if (choice < 72) return 8'h4B;
    if (choice < 76) return 8'hC3;
    if (choice < 80) return 8'hD9;
    return 8'($urandom);
  endfunction

  // Source digits lean on zeros so that significance starts late
  function automatic logic [123:0] random_source(int count);
    logic [123:0] digits = 124'({4{$urandom}});
    int           leading = $urandom_range(0, count);
    for (int i = 0; i < count; i++) begin
      if (i >= count - leading || $urandom_range(0, 3) == 0) begin
        digits[4*i +: 4] = 4'd0;
      end else begin
        digits[4*i +: 4] = 4'($urandom_range(0, 9));
      end
    end
    return digits;
  endfunction

  // One EDIT, its pattern cut into groups of one to four bytes
  task automatic edit(logic [123:0] digits, int count, logic minus, logic [7:0] pattern [], int length);
    logic [3:0]  zone_code = 4'($urandom);
    logic        joined    = $urandom_range(0, 1) == 1;
    int          position  = 0;
    int          size;
    logic [31:0] bytes;
    if (!joined) begin
      cycle(1'b1, digits, count, minus, zone_code, 1'b0, 1'b0, $urandom, 0);
      while ($urandom_range(0, 3) == 0) idle();
    end
    while (position < length) begin
      size  = $urandom_range(1, 4);
      if (size > length - position) begin
        size = length - position;
      end
      bytes = $urandom;
      for (int j = 0; j < size; j++) begin
        bytes[8*j +: 8] = pattern[position + j];
      end
      cycle(joined && position == 0, digits, count, minus, zone_code, 1'b1, position == 0, bytes, size);
      position += size;
      while ($urandom_range(0, 5) == 0) idle();
    end
  endtask

  // ===========================================================================
  // Stimulus
  // ===========================================================================

  initial begin
    int           seed;
    int           count;
    int           length;
    logic [123:0] digits;
    logic [7:0]   pattern [];

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    expect_valid = 1'b0;
    rst          = 1'b1;
    start        = 1'b0;
    pat_valid    = 1'b0;
    repeat (3) @(negedge clk);

    // Seven digits, plus and minus, into a pattern with a separator, a starter and CR
    pattern = '{8'h40, 8'h20, 8'h20, 8'h6B, 8'h20, 8'h21, 8'h20, 8'h4B, 8'h20, 8'h20, 8'h40, 8'hC3, 8'hD9};
    edit(124'h0012345, 7, 1'b0, pattern, 13);
    edit(124'h0012345, 7, 1'b1, pattern, 13);
    edit(124'h0000000, 7, 1'b1, pattern, 13);
    edit(124'h0000005, 7, 1'b0, pattern, 13);

    // More selectors than digits, and a field separator between two numbers
    pattern = '{8'h5C, 8'h20, 8'h20, 8'h20, 8'h20, 8'h22, 8'h20, 8'h20, 8'h21, 8'h20, 8'hC3};
    edit(124'h91, 2, 1'b1, pattern, 11);
    edit(124'h91, 2, 1'b0, pattern, 11);
    edit(124'h0, 1, 1'b1, pattern, 11);

    // Every source width with all-nines digits
    for (int n = 1; n <= 31; n++) begin
      pattern = new[n + 3];
      pattern[0] = 8'h40;
      for (int j = 1; j < n + 3; j++) begin
        pattern[j] = 8'h20;
      end
      pattern[n + 2] = 8'hC3;
      edit({31{4'd9}}, n, n % 2 == 1, pattern, n + 3);
    end

    // Random edits, a reset now and then
    for (int e = 0; e < EDITS; e++) begin
      count  = $urandom_range(1, 31);
      digits = random_source(count);
      length = $urandom_range(0, 4) == 0 ? $urandom_range(1, MAXIMUM) : $urandom_range(1, 48);
      pattern = new[length];
      pattern[0] = $urandom_range(0, 1) == 1 ? 8'h40 : random_pattern_byte();
      for (int j = 1; j < length; j++) begin
        pattern[j] = random_pattern_byte();
      end
      edit(digits, count, $urandom_range(0, 1) == 1, pattern, length);
      if ($urandom_range(0, 200) == 0) begin
        @(negedge clk);
        check_outputs();
        rst          = 1'b1;
        pat_valid    = 1'b1;
        expect_valid = 1'b0;
        @(negedge clk);
        check_outputs();
        rst       = 1'b0;
        pat_valid = 1'b0;
      end
    end

    idle();
    idle();
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1);
    end
    $finish;
  end

endmodule
