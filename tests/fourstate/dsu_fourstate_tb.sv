// =============================================================================
// dsu_fourstate_tb.sv  Unknown control outputs after short resets
// =============================================================================

`timescale 1ns/1ps

module dsu_fourstate_tb;

  localparam real PERIOD_NS      = 1.25;
  localparam int  FREEZE_CYCLES  = 40;
  localparam int  TIMEOUT_CYCLES = 2000;

  localparam logic [31:0]  ADD_COMPLETION = 32'h0000_0222;
  localparam logic [127:0] ADD_DATA       = 128'h3C;
  localparam logic [15:0]  ADD_MASK       = 16'h0001;

  // MUL 7 x 105 = 735, whose middle multiplier digit takes the zero multiple
  localparam logic [127:0] MUL_A          = 128'h7C;
  localparam logic [127:0] MUL_B          = 128'h5C10;
  localparam logic [127:0] MUL_DATA       = 128'h5C73;
  localparam logic [15:0]  MUL_MASK       = 16'h0003;

  logic         clk = 1'b0;
  logic         rst_n;
  logic         desc_valid;
  logic [127:0] desc_data;
  logic         desc_ready;
  logic         cpl_valid;
  logic [31:0]  cpl_data;
  logic         cpl_ready;
  logic         opa_valid;
  logic [127:0] opa_data;
  logic         opa_ready;
  logic         opb_valid;
  logic [127:0] opb_data;
  logic         opb_ready;
  logic         st_valid;
  logic [127:0] st_data;
  logic [15:0]  st_mask;
  logic         st_last;
  logic         st_ready;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  dsu dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .desc_valid (desc_valid),
    .desc_data  (desc_data),
    .desc_ready (desc_ready),
    .cpl_valid  (cpl_valid),
    .cpl_data   (cpl_data),
    .cpl_ready  (cpl_ready),
    .opa_valid  (opa_valid),
    .opa_data   (opa_data),
    .opa_ready  (opa_ready),
    .opb_valid  (opb_valid),
    .opb_data   (opb_data),
    .opb_ready  (opb_ready),
    .st_valid   (st_valid),
    .st_data    (st_data),
    .st_mask    (st_mask),
    .st_last    (st_last),
    .st_ready   (st_ready),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  always #(PERIOD_NS / 2.0) clk = ~clk;

  // ---------------------------------------------------------------------------
  // Unknown control outputs once the first reset sequence has ended
  // ---------------------------------------------------------------------------

  int cycle      = 0;
  int high_edges = 0;
  int unknowns   = 0;
  int failures   = 0;

  // The first reset sequence ends at the second edge that samples rst_n high
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n === 1'b1 && high_edges < 3)
      high_edges = high_edges + 1;

    if (high_edges >= 3 && $isunknown({desc_ready, opa_ready, opb_ready, st_valid, st_last, cpl_valid})) begin
      unknowns = unknowns + 1;
      if (unknowns <= 10)
        $error("cycle %0d rst_n %b: unknown control output: desc_ready %b opa_ready %b opb_ready %b st_valid %b st_last %b cpl_valid %b",
               cycle, rst_n, desc_ready, opa_ready, opb_ready, st_valid, st_last, cpl_valid);
    end
  end

  // ---------------------------------------------------------------------------
  // Stimulus, driven on the falling edge
  // ---------------------------------------------------------------------------

  function automatic logic [127:0] descriptor(int op, int tag, int a_len, int a_off,
                                               int b_len, int b_off, int d_len, int d_off);
    logic [127:0] word;
    word        = '0;
    word[3:0]   = op;
    word[11:4]  = tag;
    word[24:16] = a_len;
    word[28:25] = a_off;
    word[37:29] = b_len;
    word[41:38] = b_off;
    word[50:42] = d_len;
    word[54:51] = d_off;
    return word;
  endfunction

  typedef enum int {DESC, OPA, OPB} channel_t;

  function automatic logic ready_of(channel_t channel);
    case (channel)
      DESC:    return desc_ready;
      OPA:     return opa_ready;
      default: return opb_ready;
    endcase
  endfunction

  task automatic wait_ready(channel_t channel, string name);
    int count;
    count = 0;
    do begin
      @(posedge clk);
      count = count + 1;
    end while (ready_of(channel) !== 1'b1 && count < TIMEOUT_CYCLES);
    if (ready_of(channel) !== 1'b1) begin
      $error("%s stayed low for %0d cycles", name, TIMEOUT_CYCLES);
      failures = failures + 1;
    end
  endtask

  task automatic send_descriptor(logic [127:0] word);
    @(negedge clk);
    desc_valid = 1'b1;
    desc_data  = word;
    wait_ready(DESC, "desc_ready");
    @(negedge clk);
    desc_valid = 1'b0;
  endtask

  task automatic send_a(logic [127:0] line);
    @(negedge clk);
    opa_valid = 1'b1;
    opa_data  = line;
    wait_ready(OPA, "opa_ready");
    @(negedge clk);
    opa_valid = 1'b0;
  endtask

  task automatic send_b(logic [127:0] line);
    @(negedge clk);
    opb_valid = 1'b1;
    opb_data  = line;
    wait_ready(OPB, "opb_ready");
    @(negedge clk);
    opb_valid = 1'b0;
  endtask

  // One edge samples rst_n low, and the channel partners drop what they hold.
  // The store and completion readies stay low until the unit is ready again,
  // so that a valid flop without a reset keeps its unknown or stale value.
  task automatic short_reset();
    @(negedge clk);
    rst_n      = 1'b0;
    desc_valid = 1'b0;
    opa_valid  = 1'b0;
    opb_valid  = 1'b0;
    st_ready   = 1'b0;
    cpl_ready  = 1'b0;
    @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic open_outputs();
    repeat (4) @(posedge clk);
    @(negedge clk);
    st_ready  = 1'b1;
    cpl_ready = 1'b1;
  endtask

  logic [127:0] pattern;
  bit           checking;
  bit           stored;
  bit           completed;
  logic [127:0] expect_data;
  logic [15:0]  expect_mask;
  logic [31:0]  expect_completion;

  // Every store beat and completion is checked from here on, and exactly one
  // of each is expected
  task automatic expect_result(logic [127:0] data, logic [15:0] mask, logic [31:0] completion);
    expect_data       = data;
    expect_mask       = mask;
    expect_completion = completion;
    stored            = 0;
    completed         = 0;
    checking          = 1;
  endtask

  task automatic wait_result(string name);
    repeat (TIMEOUT_CYCLES) begin
      @(posedge clk);
      if (completed)
        break;
    end
    if (!stored || !completed) begin
      $error("the %s gave no store beat or no completion", name);
      failures = failures + 1;
    end
  endtask

  task automatic multiply(int tag);
    expect_result(MUL_DATA, MUL_MASK, 32'h0000_0200 | 32'(tag));
    fork
      send_descriptor(descriptor(4, tag, 1, 0, 2, 0, 2, 0));
      send_a(MUL_A);
      send_b(MUL_B);
    join
    wait_result("MUL 7 x 105");
  endtask

  initial begin : stimulus
    rst_n      = 1'b0;
    desc_valid = 1'b0;
    desc_data  = '0;
    opa_valid  = 1'b0;
    opa_data   = '0;
    opb_valid  = 1'b0;
    opb_data   = '0;
    cpl_ready  = 1'b0;
    st_ready   = 1'b0;
    scan_en    = 1'b0;
    scan_in    = '0;

    // One-cycle reset at power-up, then a MUL that reads the zero multiple
    @(negedge clk);
    rst_n = 1'b1;
    wait_ready(DESC, "desc_ready after the power-up reset");
    open_outputs();
    multiply(8'h10);
    checking = 0;

    // EDIT of a 64-byte pattern frozen on its second pattern line
    pattern = {{15{8'h20}}, 8'h40};
    fork
      send_descriptor(descriptor(7, 8'h11, 4, 0, 64, 0, 64, 0));
      send_a({{12{8'h00}}, 8'h6C, 8'h45, 8'h23, 8'h01});
      send_b(pattern);
    join
    repeat (FREEZE_CYCLES) @(posedge clk);
    short_reset();
    wait_ready(DESC, "desc_ready after the reset during an EDIT");
    open_outputs();
    expect_result(ADD_DATA, ADD_MASK, ADD_COMPLETION);

    // ADD frozen on its second B line
    fork
      send_descriptor(descriptor(1, 8'h12, 16, 5, 16, 9, 16, 0));
      begin
        send_a({{11{8'h11}}, {5{8'h00}}});
        send_a({{11{8'h00}}, 8'h1C, {4{8'h11}}});
      end
      send_b({{7{8'h22}}, {9{8'h00}}});
    join
    repeat (FREEZE_CYCLES) @(posedge clk);
    short_reset();
    wait_ready(DESC, "desc_ready after the reset during an ADD");
    open_outputs();

    // ADD of +1 and +2 runs to its completion
    fork
      send_descriptor(descriptor(1, 8'h22, 1, 0, 1, 0, 1, 0));
      send_a({{15{8'h00}}, 8'h1C});
      send_b({{15{8'h00}}, 8'h2C});
    join
    wait_result("ADD after the resets");

    // MUL after a one-cycle reset on an idle unit
    short_reset();
    wait_ready(DESC, "desc_ready after the reset on an idle unit");
    open_outputs();
    multiply(8'h23);

    if (unknowns == 0 && failures == 0)
      $display("FOURSTATE PASS");
    else
      $display("FOURSTATE FAIL unknown outputs %0d other failures %0d", unknowns, failures);
    $finish;
  end

  // ---------------------------------------------------------------------------
  // Results of the checked operations
  // ---------------------------------------------------------------------------

  initial begin
    checking  = 0;
    stored    = 0;
    completed = 0;
  end

  function automatic logic [127:0] byte_bits(logic [15:0] mask);
    logic [127:0] bits;
    for (int i = 0; i < 16; i++)
      bits[8*i +: 8] = {8{mask[i]}};
    return bits;
  endfunction

  // Beats and completions of the EDIT may leave before its reset, and nothing
  // but the ADD's may leave after it. The stored bytes and the completion
  // must be known as well as equal.
  always @(posedge clk) begin
    if (checking && rst_n === 1'b1 && st_valid === 1'b1 && st_ready === 1'b1) begin
      if (stored || st_mask !== expect_mask || st_last !== 1'b1
          || $isunknown(st_data & byte_bits(expect_mask))
          || (st_data & byte_bits(expect_mask)) !== expect_data) begin
        $error("unexpected store beat: data %032h mask %04h last %b, expected data %032h mask %04h",
               st_data & byte_bits(expect_mask), st_mask, st_last, expect_data, expect_mask);
        failures = failures + 1;
      end
      stored = 1;
    end
    if (checking && rst_n === 1'b1 && cpl_valid === 1'b1 && cpl_ready === 1'b1) begin
      if (completed || !stored || cpl_data !== expect_completion) begin
        $error("unexpected completion %08h, expected %08h after one store beat", cpl_data, expect_completion);
        failures = failures + 1;
      end
      completed = 1;
    end
  end

endmodule
