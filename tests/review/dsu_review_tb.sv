// =============================================================================
// dsu_review_tb.sv  Directed wake, idle and reset runs of the DSU
// =============================================================================

`timescale 1ns/1ps

module dsu_review_tb;

  // ---------------------------------------------------------------------------
  // Record format
  // ---------------------------------------------------------------------------

  localparam int KIND_OPERATION = 'h01;
  localparam int KIND_RESET     = 'h02;
  localparam int KIND_WAIT      = 'h03;
  localparam int KIND_HOLD      = 'h04;
  localparam int KIND_END       = 'hFF;

  localparam int MODE_WITH   = 0;
  localparam int MODE_FIRST  = 1;
  localparam int MODE_AFTER  = 2;

  localparam int MEM_WORDS     = 262144;
  localparam int QUEUE_WORDS   = 65536;
  localparam int STEP_TIMEOUT  = 20000;
  localparam int RESET_CYCLES  = 4;

  // ---------------------------------------------------------------------------
  // Unit and its channels
  // ---------------------------------------------------------------------------

  logic         clk;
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

  dsu u_dsu (.*);

  real period_ns = 1.111;

  initial begin
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.111;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // ---------------------------------------------------------------------------
  // State
  // ---------------------------------------------------------------------------

  logic [127:0] mem [0:MEM_WORDS-1];

  logic [127:0] a_queue [0:QUEUE_WORDS-1];
  logic [127:0] b_queue [0:QUEUE_WORDS-1];
  int           a_release [0:QUEUE_WORDS-1];
  int           b_release [0:QUEUE_WORDS-1];
  int           a_head = 0;
  int           a_tail = 0;
  int           b_head = 0;
  int           b_tail = 0;

  logic [31:0]  expected [0:QUEUE_WORDS-1];
  bit           checked  [0:QUEUE_WORDS-1];
  int           expect_head = 0;
  int           expect_tail = 0;

  int cycle          = 0;
  int errors         = 0;
  int accepted       = 0;
  int completions    = 0;
  int beats          = 0;
  int st_hold_until  = 0;
  int cpl_hold_until = 0;
  bit desc_taken     = 0;

  task automatic error(string message);
    errors = errors + 1;
    if (errors <= 20)
      $display("ERROR cycle %0d: %s", cycle, message);
  endtask

  // ---------------------------------------------------------------------------
  // One clock edge
  // ---------------------------------------------------------------------------

  // Handshakes are taken from the values before the edge, and every input is
  // driven for the next cycle with nonblocking assignments.
  task automatic tick();
    @(posedge clk);
    cycle = cycle + 1;

    desc_taken = rst_n === 1'b1 && desc_valid === 1'b1 && desc_ready === 1'b1;
    if (rst_n === 1'b1 && opa_valid === 1'b1 && opa_ready === 1'b1)
      a_head = a_head + 1;
    if (rst_n === 1'b1 && opb_valid === 1'b1 && opb_ready === 1'b1)
      b_head = b_head + 1;

    if (rst_n === 1'b1 && cycle > RESET_CYCLES + 3) begin
      if ($isunknown({desc_ready, cpl_valid, st_valid, opa_ready, opb_ready}))
        error("unknown channel flag");
      if (st_valid === 1'b1 && st_ready === 1'b1)
        beats = beats + 1;
      if (cpl_valid === 1'b1 && cpl_ready === 1'b1) begin
        completions = completions + 1;
        if (expect_head >= expect_tail)
          error($sformatf("completion %08h with no descriptor outstanding", cpl_data));
        else begin
          if (checked[expect_head] && cpl_data !== expected[expect_head])
            error($sformatf("completion %08h, expected %08h", cpl_data, expected[expect_head]));
          expect_head = expect_head + 1;
        end
      end
    end

    opa_valid <= a_head < a_tail && a_release[a_head] <= cycle;
    opa_data  <= a_head < a_tail ? a_queue[a_head] : '0;
    opb_valid <= b_head < b_tail && b_release[b_head] <= cycle;
    opb_data  <= b_head < b_tail ? b_queue[b_head] : '0;
    st_ready  <= cycle >= st_hold_until;
    cpl_ready <= cycle >= cpl_hold_until;
  endtask

  task automatic wait_for(string what, ref int head, ref int tail);
    int start;
    start = cycle;
    while (head < tail) begin
      tick();
      if (cycle - start > STEP_TIMEOUT) begin
        error($sformatf("no progress on %s", what));
        return;
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Records
  // ---------------------------------------------------------------------------

  task automatic queue_lines(int base, int a_lines, int b_lines, int release_cycle);
    for (int i = 0; i < a_lines; i++) begin
      a_queue[a_tail]   = mem[base + i];
      a_release[a_tail] = release_cycle;
      a_tail = a_tail + 1;
    end
    for (int i = 0; i < b_lines; i++) begin
      b_queue[b_tail]   = mem[base + a_lines + i];
      b_release[b_tail] = release_cycle;
      b_tail = b_tail + 1;
    end
  endtask

  task automatic present(logic [127:0] word, logic [31:0] completion, bit check);
    int start;
    start = cycle;
    desc_valid <= 1'b1;
    desc_data  <= word;
    do begin
      tick();
      if (cycle - start > STEP_TIMEOUT) begin
        error("descriptor never accepted");
        return;
      end
    end while (!desc_taken);
    desc_valid <= 1'b0;
    expected[expect_tail] = completion;
    checked[expect_tail]  = check;
    expect_tail = expect_tail + 1;
    accepted = accepted + 1;
  endtask

  task automatic run_operation(int at, logic [127:0] header);
    int mode;
    int a_lines;
    int b_lines;
    int gap;

    mode    = header[15:8];
    a_lines = header[31:16];
    b_lines = header[47:32];
    gap     = header[63:48];

    case (mode)
      MODE_FIRST: begin
        queue_lines(at + 3, a_lines, b_lines, 0);
        wait_for("A lines", a_head, a_tail);
        wait_for("B lines", b_head, b_tail);
        repeat (gap) tick();
        present(mem[at + 1], mem[at + 2][31:0], header[96]);
      end
      MODE_AFTER: begin
        present(mem[at + 1], mem[at + 2][31:0], header[96]);
        queue_lines(at + 3, a_lines, b_lines, cycle + gap);
      end
      default: begin
        queue_lines(at + 3, a_lines, b_lines, 0);
        present(mem[at + 1], mem[at + 2][31:0], header[96]);
      end
    endcase
  endtask

  // The channel partners are reset with the unit, so every line not yet
  // returned and every completion not yet seen is dropped.
  task automatic run_reset(logic [127:0] header);
    repeat (header[63:48]) tick();
    rst_n      <= 1'b0;
    desc_valid <= 1'b0;
    a_head = a_tail;
    b_head = b_tail;
    expect_head = expect_tail;
    repeat (header[79:64] > 0 ? header[79:64] : 1) tick();
    a_head = a_tail;
    b_head = b_tail;
    expect_head = expect_tail;
    rst_n <= 1'b1;
  endtask

  task automatic run_wait(logic [127:0] header);
    if (header[80])
      wait_for("completions", expect_head, expect_tail);
    repeat (header[63:48]) tick();
  endtask

  // ---------------------------------------------------------------------------
  // Main sequence
  // ---------------------------------------------------------------------------

  initial begin : main
    string        path;
    int           word;
    logic [127:0] header;

    rst_n      = 1'b0;
    desc_valid = 1'b0;
    desc_data  = '0;
    opa_valid  = 1'b0;
    opa_data   = '0;
    opb_valid  = 1'b0;
    opb_data   = '0;
    st_ready   = 1'b1;
    cpl_ready  = 1'b1;
    scan_en    = 1'b0;
    scan_in    = '0;

    if (!$value$plusargs("cases=%s", path)) begin
      $display("ERROR no +cases given");
      $display("BENCH FAIL");
      $finish;
    end
    mem[0] = {128{1'b1}};
    $readmemh(path, mem);
    $display("CASES %s", path);

    repeat (RESET_CYCLES) tick();
    rst_n <= 1'b1;

    word = 0;
    forever begin
      header = mem[word];
      if ($isunknown(header) || header[7:0] == KIND_END)
        break;
      case (header[7:0])
        KIND_OPERATION: begin
          run_operation(word, header);
          word = word + 3 + header[31:16] + header[47:32];
        end
        KIND_RESET: begin
          run_reset(header);
          word = word + 1;
        end
        KIND_WAIT: begin
          run_wait(header);
          word = word + 1;
        end
        KIND_HOLD: begin
          if (header[80])
            st_hold_until = cycle + header[63:48];
          if (header[81])
            cpl_hold_until = cycle + header[63:48];
          word = word + 1;
        end
        default: begin
          error($sformatf("unknown record kind %02h at word %0d", header[7:0], word));
          break;
        end
      endcase
      if (errors > 20)
        break;
    end

    wait_for("A lines at the end", a_head, a_tail);
    wait_for("B lines at the end", b_head, b_tail);
    wait_for("completions at the end", expect_head, expect_tail);
    repeat (32) tick();

    $display("SUMMARY accepted %0d completions %0d beats %0d cycles %0d errors %0d",
             accepted, completions, beats, cycle, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
