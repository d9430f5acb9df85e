// =============================================================================
// dsu_mac_tb.sv  Self-checking testbench of the multiply-accumulate
// =============================================================================

module dsu_mac_tb #(
  parameter int LANES = 16
);

  localparam int W        = 4 * LANES;
  localparam int PRODUCTS = 300;
  localparam int CYCLES   = 12000;

  typedef logic [W-1:0]   word_t;
  typedef logic [W+3:0]   wide_t;
  typedef logic [127:0]   huge_t;

  // ===========================================================================
  // Clock, design and counters
  // ===========================================================================

  logic clk = 1'b0;

  always #5 clk = ~clk;

  logic  rst;
  logic  clear;
  logic  mult_load;
  word_t mult_in;
  logic  step;
  logic  build_valid;
  word_t build_a;
  word_t build_b;
  wide_t acc_q;
  word_t prod_q;
  logic  build_out_valid;
  word_t build_sum;

  dsu_mac #(.LANES(LANES)) u_mac (.*);

  int passed = 0;
  int failed = 0;

  initial begin
    #(10 * (CYCLES + PRODUCTS * (LANES + 10) + 1000) * 10);
    $display("ERROR watchdog expired");
    failed++;
    $display("%0d passed, %0d failed", passed, failed);
    $fatal(1);
  end

  // ===========================================================================
  // Decimal functions
  // ===========================================================================

  longint unsigned modulus;

  function automatic longint unsigned to_value(wide_t word, int digits);
    longint unsigned value = 0;
    for (int i = digits - 1; i >= 0; i--) begin
      value = value * 10 + longint'(word[4*i +: 4]);
    end
    return value;
  endfunction

  function automatic wide_t to_word(longint unsigned value);
    wide_t word = '0;
    for (int i = 0; i <= LANES; i++) begin
      word[4*i +: 4] = 4'(value % 10);
      value = value / 10;
    end
    return word;
  endfunction

  function automatic longint unsigned random_value(int digits);
    longint unsigned value = 0;
    int              style = $urandom_range(0, 7);
    for (int i = 0; i < digits; i++) begin
      case (style)
        0:       value = value * 10 + 9;
        1:       value = value * 10;
        default: value = value * 10 + longint'($urandom_range(0, 9));
      endcase
    end
    return value;
  endfunction

  // ===========================================================================
  // Reference model and checker
  // ===========================================================================

  longint unsigned model_acc;
  longint unsigned model_prod;
  longint unsigned model_mult;
  logic            model_ready;
  logic            expect_build;
  longint unsigned expect_sum;

  task automatic check_outputs();
    if (model_ready) begin
      if (acc_q === to_word(model_acc) && prod_q === word_t'(to_word(model_prod))) begin
        passed++;
      end else begin
        $display("ERROR acc %h prod %h, expected %0d and %0d", acc_q, prod_q, model_acc, model_prod);
        failed++;
      end
    end
    if (build_out_valid !== expect_build) begin
      $display("ERROR build_out_valid %b, expected %b", build_out_valid, expect_build);
      failed++;
    end else if (expect_build) begin
      if (build_sum === word_t'(to_word(expect_sum))) begin
        passed++;
      end else begin
        $display("ERROR build_sum %h, expected %0d", build_sum, expect_sum);
        failed++;
      end
    end
  endtask

  // Check the last cycle at the falling edge, then drive the next one
  task automatic cycle(logic do_clear, logic do_load, longint unsigned load_value, logic do_step,
                       logic do_build, longint unsigned a, longint unsigned b);
    longint unsigned total;
    @(negedge clk);
    check_outputs();
    rst         = 1'b0;
    clear       = do_clear;
    mult_load   = do_load;
    mult_in     = do_load ? word_t'(to_word(load_value)) : word_t'($urandom);
    step        = do_step;
    build_valid = do_build;
    build_a     = do_build ? word_t'(to_word(a)) : word_t'($urandom);
    build_b     = do_build ? word_t'(to_word(b)) : word_t'($urandom);
    if (do_clear) begin
      model_acc   = 0;
      model_prod  = 0;
      model_ready = 1'b1;
    end else if (do_step) begin
      total      = (model_acc + model_mult) % (modulus * 10);
      model_prod = model_prod / 10 + (total % 10) * (modulus / 10);
      model_acc  = total / 10;
    end
    if (do_load) begin
      model_mult = load_value;
    end
    expect_build = do_build;
    expect_sum   = (a + b) % modulus;
  endtask

  task automatic idle();
    logic            build = $urandom_range(0, 1) == 1;
    longint unsigned a     = random_value(LANES);
    longint unsigned b     = random_value(LANES);
    cycle(1'b0, 1'b0, 0, 1'b0, build, a, b);
  endtask

  // Full product of an (LANES-1)-digit multiplicand and an LANES-digit multiplier
  task automatic multiply(longint unsigned multiplicand, longint unsigned multiplier);
    longint unsigned digits = multiplier;
    huge_t           expected;
    huge_t           result;
    cycle(1'b1, 1'b1, multiplicand * (digits % 10), 1'b0, 1'b0, 0, 0);
    for (int j = 1; j <= LANES; j++) begin
      while ($urandom_range(0, 7) == 0) begin
        idle();
      end
      digits = digits / 10;
      cycle(1'b0, j < LANES, multiplicand * (digits % 10), 1'b1, 1'b0, 0, 0);
    end
    @(negedge clk);
    check_outputs();
    expected = huge_t'(multiplicand) * huge_t'(multiplier);
    result   = 0;
    for (int i = LANES; i >= 0; i--) begin
      result = result * 10 + huge_t'(acc_q[4*i +: 4]);
    end
    for (int i = LANES - 1; i >= 0; i--) begin
      result = result * 10 + huge_t'(prod_q[4*i +: 4]);
    end
    if (result === expected) begin
      passed++;
    end else begin
      $display("ERROR %0d x %0d gave %0d", multiplicand, multiplier, result);
      failed++;
    end
    mult_load   = 1'b0;
    step        = 1'b0;
    clear       = 1'b0;
    build_valid = 1'b0;
    expect_build = 1'b0;
  endtask

  // ===========================================================================
  // Stimulus
  // ===========================================================================

  initial begin
    int              seed;
    longint unsigned nines;
    logic            do_step;
    logic            do_clear;
    logic            do_build;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    modulus = 1;
    repeat (LANES) modulus = modulus * 10;
    nines        = modulus / 10 - 1;
    model_ready  = 1'b0;
    expect_build = 1'b0;

    rst         = 1'b1;
    clear       = 1'b0;
    mult_load   = 1'b0;
    step        = 1'b0;
    build_valid = 1'b0;
    repeat (3) @(negedge clk);

    // Corner products
    multiply(0, 0);
    multiply(nines, modulus - 1);
    multiply(nines, 1);
    multiply(1, modulus - 1);
    multiply(nines, modulus / 10);
    multiply(modulus / 10 - 1, 9);

    // Corner build sums
    cycle(1'b0, 1'b0, 0, 1'b0, 1'b1, modulus - 1, modulus - 1);
    cycle(1'b0, 1'b0, 0, 1'b0, 1'b1, modulus - 1, 1);
    cycle(1'b0, 1'b0, 0, 1'b0, 1'b1, 0, 0);
    cycle(1'b0, 1'b0, 0, 1'b0, 1'b1, modulus / 2, modulus / 2);

    // Random products with idle and build cycles between the steps
    for (int n = 0; n < PRODUCTS; n++) begin
      multiply(random_value(LANES - 1), random_value(LANES));
    end

    // Random step, load, clear and build traffic with full-width multiples
    for (int n = 0; n < CYCLES; n++) begin
      do_step  = $urandom_range(0, 1) == 1;
      do_clear = !do_step && $urandom_range(0, 50) == 0;
      do_build = !do_step && $urandom_range(0, 1) == 1;
      cycle(do_clear, $urandom_range(0, 2) != 0, random_value(LANES), do_step,
            do_build, random_value(LANES), random_value(LANES));
      if ($urandom_range(0, 2000) == 0) begin
        @(negedge clk);
        check_outputs();
        rst          = 1'b1;
        step         = 1'b0;
        clear        = 1'b0;
        mult_load    = 1'b0;
        build_valid  = 1'b1;
        expect_build = 1'b0;
        @(negedge clk);
        check_outputs();
        rst         = 1'b0;
        build_valid = 1'b0;
      end
    end

    idle();
    @(negedge clk);
    check_outputs();
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1);
    end
    $finish;
  end

endmodule
