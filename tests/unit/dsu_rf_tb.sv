// =============================================================================
// dsu_rf_tb.sv  Self-checking testbench of the register file
// =============================================================================

module dsu_rf_tb #(
  parameter int LANES = 16
);

  localparam int W       = 4 * LANES;
  localparam int ENTRIES = 16;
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
    #(100 * (CYCLES + 1000) * 10);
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

  // Read all four ports at random addresses in the low clock phase
  task automatic read_all();
    raddr0 = 4'($urandom);
    raddr1 = 4'($urandom);
    raddr2 = 4'($urandom);
    raddr3 = 4'($urandom);
    #1;
    check_read(0, raddr0, rdata0);
    check_read(1, raddr1, rdata1);
    check_read(2, raddr2, rdata2);
    check_read(3, raddr3, rdata3);
  endtask

  // Every entry in turn through port 0
  task automatic read_every_entry();
    for (int e = 0; e < ENTRIES; e++) begin
      raddr0 = 4'(e);
      #1;
      check_read(0, raddr0, rdata0);
    end
  endtask

  // Drive one cycle of writes and update the model for the coming edge
  task automatic write(logic enable0, logic [3:0] address0, logic enable1, logic [3:0] address1);
    we0    = enable0;
    waddr0 = address0;
    wdata0 = random_word();
    we1    = enable1;
    waddr1 = address1;
    wdata1 = random_word();
    if (rst || scan_en) begin
      for (int e = 0; e < ENTRIES; e++) begin
        model[e] = wdata0;
        known[e] = 1'b1;
      end
    end
    if (enable0) begin
      model[address0] = wdata0;
      known[address0] = 1'b1;
    end
    if (enable1) begin
      model[address1] = wdata1;
      known[address1] = 1'b1;
    end
  endtask

  // ===========================================================================
  // Stimulus
  // ===========================================================================

  initial begin
    int         seed;
    logic [3:0] address;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    for (int e = 0; e < ENTRIES; e++) begin
      known[e] = 1'b0;
    end
    scan_en = 1'b0;
    raddr0  = '0;
    raddr1  = '0;
    raddr2  = '0;
    raddr3  = '0;

    // Reset opens every gate, so every entry takes port 0's data
    rst = 1'b1;
    repeat (2) begin
      @(negedge clk);
      write(1'b0, 4'($urandom), 1'b0, 4'($urandom));
    end
    @(negedge clk);
    rst = 1'b0;
    write(1'b0, 4'($urandom), 1'b0, 4'($urandom));
    @(negedge clk);
    read_every_entry();

    // One write per entry on each port, with no other traffic
    for (int e = 0; e < ENTRIES; e++) begin
      write(1'b1, 4'(e), 1'b0, 4'($urandom));
      @(negedge clk);
      read_every_entry();
      write(1'b0, 4'($urandom), 1'b1, 4'(ENTRIES - 1 - e));
      @(negedge clk);
      read_every_entry();
    end

    // Scan enable opens every gate as well
    scan_en = 1'b1;
    write(1'b0, 4'($urandom), 1'b0, 4'($urandom));
    @(negedge clk);
    scan_en = 1'b0;
    read_every_entry();

    // Random traffic, with frequent double writes to one entry
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      write(1'b0, 4'($urandom), 1'b0, 4'($urandom));
      read_all();
      address = 4'($urandom);
      write(1'($urandom), address, 1'($urandom), $urandom_range(0, 3) == 0 ? address : 4'($urandom));
      @(negedge clk);
      if ($urandom_range(0, 999) == 0) begin
        rst = 1'b1;
        write(1'b0, 4'($urandom), 1'b0, 4'($urandom));
        @(negedge clk);
        rst = 1'b0;
      end
    end

    read_every_entry();
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1);
    end
    $finish;
  end

endmodule
