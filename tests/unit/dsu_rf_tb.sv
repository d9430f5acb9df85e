// =============================================================================
// dsu_rf_tb.sv  Self-checking testbench of the register file
// =============================================================================

module dsu_rf_tb #(
  parameter int LANES = 16
);

  localparam int W       = 4 * LANES;
  localparam int ENTRIES = 16;
  localparam int PORTS   = 4;
  localparam int CYCLES  = 6000;

  typedef logic [W-1:0] word_t;

  // ===========================================================================
  // Clock, design and counters
  // ===========================================================================

  logic clk = 1'b0;

  always #50 clk = ~clk;

  logic       rst;
  logic       scan_en;
  logic [3:0] raddr0;
  logic [3:0] raddr1;
  logic [3:0] raddr2;
  logic [3:0] raddr3;
  word_t      rdata0;
  word_t      rdata1;
  word_t      rdata2;
  word_t      rdata3;
  logic       we0;
  logic [3:0] waddr0;
  word_t      wdata0;
  logic       we1;
  logic [3:0] waddr1;
  word_t      wdata1;

  dsu_rf #(.LANES(LANES)) u_rf (.*);

  int passed = 0;
  int failed = 0;

  initial begin
    #(100 * (CYCLES + 4000) * 10);
    $display("ERROR watchdog expired");
    failed++;
    $display("%0d passed, %0d failed", passed, failed);
    $fatal(1);
  end

  // ===========================================================================
  // Reference model and checker
  // ===========================================================================

  word_t model [ENTRIES];
  logic  known [ENTRIES];

  function automatic word_t random_word();
    logic [127:0] bits;
    for (int i = 0; i < 128; i += 32) begin
      bits[i +: 32] = $urandom;
    end
    return bits[W-1:0];
  endfunction

  // Every 16-bit group carries the pass, port, entry and group number, so a
  // word read from the wrong entry, or written by the wrong port, differs
  // from the expected one. An odd pass writes the complement of the pass
  // before it, so that every bit is written both ways.
  function automatic word_t tagged_word(int pass, int port, int entry);
    word_t       word;
    logic [15:0] tag;
    for (int group = 0; group < (W + 15) / 16; group++) begin
      tag = {4'(pass - pass % 2), 4'(port + 4 * group), 4'(entry), 4'hA};
      for (int bit_index = 0; bit_index < 16 && 16 * group + bit_index < W; bit_index++) begin
        word[16 * group + bit_index] = tag[bit_index];
      end
    end
    return pass % 2 ? ~word : word;
  endfunction

  task automatic check_read(int port, logic [3:0] address, word_t data);
    if (!known[address]) begin
      return;
    end
    if (data === model[address]) begin
      passed++;
    end else begin
      $display("ERROR read port %0d entry %0d gave %h, expected %h at %0t", port, address, data, model[address], $time);
      failed++;
    end
  endtask

  task automatic read_ports(logic [3:0] address0, logic [3:0] address1, logic [3:0] address2,
                            logic [3:0] address3);
    raddr0 = address0;
    raddr1 = address1;
    raddr2 = address2;
    raddr3 = address3;
    #1;
    check_read(0, raddr0, rdata0);
    check_read(1, raddr1, rdata1);
    check_read(2, raddr2, rdata2);
    check_read(3, raddr3, rdata3);
  endtask

  // Read all four ports at random addresses in the low clock phase
  task automatic read_all();
    read_ports(4'($urandom), 4'($urandom), 4'($urandom), 4'($urandom));
  endtask

  // Every entry through every read port, each port at a different entry
  task automatic read_every_entry();
    for (int step = 0; step < ENTRIES; step++) begin
      read_ports(4'(step), 4'(step + 5), 4'(step + 10), 4'(step + 15));
    end
  endtask

  // Every entry must be known from here on
  task automatic expect_all_known(string phase);
    for (int e = 0; e < ENTRIES; e++) begin
      if (!known[e]) begin
        $display("ERROR entry %0d not written by %s", e, phase);
        failed++;
      end
    end
  endtask

  // Drive one cycle of writes and update the model for the coming edge. Reset
  // and scan enable open every entry's gate, and each entry then takes port
  // 0's data.
  task automatic drive(logic enable0, logic [3:0] address0, word_t data0,
                       logic enable1, logic [3:0] address1, word_t data1);
    we0    = enable0;
    waddr0 = address0;
    wdata0 = data0;
    we1    = enable1;
    waddr1 = address1;
    wdata1 = data1;
    if (rst || scan_en) begin
      for (int e = 0; e < ENTRIES; e++) begin
        model[e] = data0;
        known[e] = 1'b1;
      end
    end
    if (enable0) begin
      model[address0] = data0;
      known[address0] = 1'b1;
    end
    if (enable1) begin
      model[address1] = data1;
      known[address1] = 1'b1;
    end
  endtask

  task automatic write(logic enable0, logic [3:0] address0, logic enable1, logic [3:0] address1);
    drive(enable0, address0, random_word(), enable1, address1, random_word());
  endtask

  task automatic idle();
    write(1'b0, 4'($urandom), 1'b0, 4'($urandom));
  endtask

  // ===========================================================================
  // Stimulus
  // ===========================================================================

  initial begin
    int         seed;
    int         other;
    logic [3:0] address;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    for (int e = 0; e < ENTRIES; e++) begin
      known[e] = 1'b0;
    end
    rst     = 1'b0;
    scan_en = 1'b0;
    raddr0  = '0;
    raddr1  = '0;
    raddr2  = '0;
    raddr3  = '0;

    // Reset of two cycles with both write ports idle
    @(negedge clk);
    rst = 1'b1;
    repeat (2) begin
      idle();
      @(negedge clk);
    end
    rst = 1'b0;
    idle();
    expect_all_known("reset");
    read_every_entry();
    @(negedge clk);
    read_every_entry();

    // Every entry through each write port alone, with both data values of
    // every bit. The idle port points at another entry with random data.
    for (int pass = 0; pass < 2; pass++) begin
      for (int port = 0; port < 2; port++) begin
        for (int e = 0; e < ENTRIES; e++) begin
          other = (e + 3) % ENTRIES;
          if (port == 0) begin
            drive(1'b1, 4'(e), tagged_word(pass, 0, e), 1'b0, 4'(other), random_word());
          end else begin
            drive(1'b0, 4'(other), random_word(), 1'b1, 4'(e), tagged_word(pass, 1, e));
          end
          @(negedge clk);
          idle();
          read_every_entry();
        end
      end
    end

    // Both ports in one cycle, each to its own entry
    for (int e = 0; e < ENTRIES; e++) begin
      other = (e + 7) % ENTRIES;
      drive(1'b1, 4'(e), tagged_word(2, 0, e), 1'b1, 4'(other), tagged_word(2, 1, other));
      @(negedge clk);
      idle();
      read_every_entry();
    end

    // Both ports on one entry, where port 1 wins
    for (int e = 0; e < ENTRIES; e++) begin
      drive(1'b1, 4'(e), tagged_word(3, 0, e), 1'b1, 4'(e), tagged_word(3, 1, e));
      @(negedge clk);
      idle();
      read_every_entry();
    end

    // One-cycle reset over distinct contents, then a reset whose port 0 data
    // changes between its two cycles
    for (int e = 0; e < ENTRIES; e++) begin
      drive(1'b1, 4'(e), tagged_word(4, 0, e), 1'b0, 4'(e), tagged_word(4, 1, e));
      @(negedge clk);
    end
    idle();
    read_every_entry();
    rst = 1'b1;
    idle();
    @(negedge clk);
    rst = 1'b0;
    idle();
    read_every_entry();
    rst = 1'b1;
    idle();
    @(negedge clk);
    idle();
    @(negedge clk);
    rst = 1'b0;
    idle();
    read_every_entry();

    // Scan enable opens every gate as well
    for (int e = 0; e < ENTRIES; e++) begin
      drive(1'b0, 4'(e), tagged_word(5, 0, e), 1'b1, 4'(e), tagged_word(5, 1, e));
      @(negedge clk);
    end
    scan_en = 1'b1;
    idle();
    @(negedge clk);
    scan_en = 1'b0;
    idle();
    read_every_entry();

    // Random traffic, with frequent double writes to one entry
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      idle();
      read_all();
      address = 4'($urandom);
      write(1'($urandom), address, 1'($urandom), $urandom_range(0, 3) == 0 ? address : 4'($urandom));
      @(negedge clk);
      if ($urandom_range(0, 999) == 0) begin
        rst = 1'b1;
        idle();
        @(negedge clk);
        rst = 1'b0;
      end
    end

    idle();
    read_every_entry();
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1);
    end
    $finish;
  end

endmodule
