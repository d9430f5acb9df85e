// =============================================================================
// dsu_add_tb.sv  Self-checking testbench of the one-word decimal adder
// =============================================================================

module dsu_add_tb #(
  parameter int LANES = 16
);

  localparam int W       = 4 * LANES;
  localparam int VECTORS = 20000;

  typedef logic [W-1:0] word_t;

  // ===========================================================================
  // Clock, design and counters
  // ===========================================================================

  logic clk = 1'b0;

  always #5 clk = ~clk;

  logic  rst;
  logic  in_valid;
  logic  in_first;
  logic  in_carry;
  logic  in_sub;
  word_t in_a;
  word_t in_b;
  logic  out_valid;
  word_t out_sum;
  word_t out_sum_p1;
  logic  out_carry;
  logic  out_nines;

  dsu_add #(.LANES(LANES)) u_add (.*);

  int passed = 0;
  int failed = 0;

  initial begin
    #(20 * (VECTORS + 1000) * 10);
    $display("ERROR watchdog expired");
    failed++;
    $display("%0d passed, %0d failed", passed, failed);
    $fatal(1);
  end

  // ===========================================================================
  // Decimal functions
  // ===========================================================================

  longint unsigned modulus;

  function automatic longint unsigned to_value(word_t word);
    longint unsigned value = 0;
    for (int i = LANES - 1; i >= 0; i--) begin
      value = value * 10 + longint'(word[4*i +: 4]);
    end
    return value;
  endfunction

  function automatic word_t to_word(longint unsigned value);
    word_t word = '0;
    for (int i = 0; i < LANES; i++) begin
      word[4*i +: 4] = 4'(value % 10);
      value = value / 10;
    end
    return word;
  endfunction

  function automatic word_t nines_word();
    return to_word(modulus - 1);
  endfunction

  // Digits drawn from a mix that favours the carry corner values 0 and 9
  function automatic word_t random_word();
    word_t word;
    int    style = $urandom_range(0, 9);
    for (int i = 0; i < LANES; i++) begin
      case (style)
        0:       word[4*i +: 4] = 4'd9;
        1:       word[4*i +: 4] = 4'd0;
        2, 3:    word[4*i +: 4] = $urandom_range(0, 1) == 32'd1 ? 4'd9 : 4'd0;
        default: word[4*i +: 4] = 4'($urandom_range(0, 9));
      endcase
    end
    return word;
  endfunction

  // ===========================================================================
  // Reference model and checker
  // ===========================================================================

  logic            model_carry;
  logic            expect_valid;
  longint unsigned expect_sum;
  logic            expect_carry;

  task automatic check_outputs();
    if (!expect_valid) begin
      if (out_valid !== 1'b0) begin
        $display("ERROR out_valid set with no word");
        failed++;
      end else begin
        passed++;
      end
      return;
    end
    if (out_valid === 1'b1
        && out_sum === to_word(expect_sum)
        && out_sum_p1 === to_word((expect_sum + 1) % modulus)
        && out_carry === expect_carry
        && out_nines === (expect_sum == modulus - 1)) begin
      passed++;
    end else begin
      $display("ERROR sum %h p1 %h carry %b nines %b valid %b, expected sum %0d carry %b",
               out_sum, out_sum_p1, out_carry, out_nines, out_valid, expect_sum, expect_carry);
      failed++;
    end
  endtask

  // Apply one cycle of inputs at the falling edge and predict the result
  task automatic apply(logic valid, logic first, logic carry_in, logic sub, word_t a, word_t b);
    longint unsigned total;
    logic            carry_used;
    @(negedge clk);
    check_outputs();
    rst      = 1'b0;
    in_valid = valid;
    in_first = first;
    in_carry = carry_in;
    in_sub   = sub;
    in_a     = a;
    in_b     = b;
    expect_valid = valid;
    if (valid) begin
      carry_used   = first ? carry_in : model_carry;
      total        = to_value(a) + (sub ? modulus - 1 - to_value(b) : to_value(b)) + longint'(carry_used);
      expect_sum   = total % modulus;
      expect_carry = total >= modulus;
      model_carry  = expect_carry;
    end
  endtask

  task automatic idle();
    apply(1'b0, 1'($urandom), 1'($urandom), 1'($urandom), random_word(), random_word());
  endtask

  task automatic reset_cycles(int cycles);
    repeat (cycles) begin
      @(negedge clk);
      rst      = 1'b1;
      in_valid = 1'($urandom);
      in_first = 1'($urandom);
      in_carry = 1'($urandom);
      in_a     = random_word();
      in_b     = random_word();
    end
    model_carry  = 1'b0;
    expect_valid = 1'b0;
  endtask

  // ===========================================================================
  // Stimulus
  // ===========================================================================

  initial begin
    word_t a;
    word_t b;
    logic  sub;
    int    words;
    int    seed;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    modulus = 1;
    repeat (LANES) modulus = modulus * 10;

    reset_cycles(3);

    // Corner cases
    apply(1'b1, 1'b1, 1'b0, 1'b0, '0, '0);
    apply(1'b1, 1'b1, 1'b1, 1'b0, nines_word(), '0);
    apply(1'b1, 1'b1, 1'b0, 1'b0, nines_word(), '0);
    apply(1'b1, 1'b1, 1'b1, 1'b0, nines_word(), nines_word());
    apply(1'b1, 1'b1, 1'b0, 1'b0, nines_word(), nines_word());
    apply(1'b1, 1'b1, 1'b0, 1'b1, to_word(5), to_word(5));
    apply(1'b1, 1'b1, 1'b1, 1'b1, to_word(5), to_word(5));
    apply(1'b1, 1'b1, 1'b0, 1'b1, '0, '0);
    apply(1'b1, 1'b1, 1'b0, 1'b1, '0, nines_word());

    // Carry out of word 0 only, then the same across idle cycles
    apply(1'b1, 1'b1, 1'b0, 1'b0, nines_word(), to_word(1));
    apply(1'b1, 1'b0, 1'b0, 1'b0, '0, '0);
    apply(1'b1, 1'b1, 1'b0, 1'b0, nines_word(), to_word(1));
    repeat (3) idle();
    apply(1'b1, 1'b0, 1'b0, 1'b0, to_word(4), to_word(4));

    // Difference of a 17-digit and a 1-digit operand, as two words
    apply(1'b1, 1'b1, 1'b0, 1'b1, to_word(5), to_word(3));
    apply(1'b1, 1'b0, 1'b0, 1'b1, to_word(1), '0);

    // Carry chain through every digit from digit 0
    for (int i = 0; i < LANES; i++) begin
      a = nines_word();
      a[4*i +: 4] = 4'd8;
      apply(1'b1, 1'b1, 1'b1, 1'b0, a, '0);
      apply(1'b1, 1'b1, 1'b1, 1'b0, a, to_word(1));
    end

    // Reset between the words of an operation
    apply(1'b1, 1'b1, 1'b0, 1'b0, nines_word(), nines_word());
    reset_cycles(1);
    apply(1'b1, 1'b1, 1'b0, 1'b0, '0, '0);

    // Random operations of one to four words with idle gaps
    while (passed + failed < VECTORS) begin
      sub   = 1'($urandom);
      words = $urandom_range(1, 4);
      for (int w = 0; w < words; w++) begin
        a = random_word();
        b = $urandom_range(0, 3) == 32'd0 ? (sub ? a : to_word(modulus - 1 - to_value(a))) : random_word();
        apply(1'b1, w == 0, $urandom_range(0, 3) == 0, sub, a, b);
        if ($urandom_range(0, 5) == 0) begin
          idle();
        end
      end
      if ($urandom_range(0, 2) == 0) begin
        idle();
      end
      if ($urandom_range(0, 500) == 0) begin
        reset_cycles(1);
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
