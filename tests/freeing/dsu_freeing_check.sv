// =============================================================================
// dsu_freeing_check.sv  Result line freeing against accepted store beats
// =============================================================================

`timescale 1ns/1ps

module dsu_freeing_check
  import dsu_pkg::*;
(
  input logic                 clk,
  input logic                 rst_n,
  input logic                 rst,

  // Drain reads
  input logic                 read_issue,
  input logic [LINE_BITS-1:0] read_address,
  input logic                 read_empty,
  input logic [4:0]           read_lines,
  input logic                 pending,
  input logic                 pending_empty,

  // Packer writes
  input logic                 write_enable_low,
  input logic                 write_enable_high,
  input logic [LINE_BITS-1:0] write_address_low,
  input logic [LINE_BITS-1:0] write_address_high,

  // Sequencer line pointers
  input logic [LINE_BITS:0]   result_alloc,
  input logic [LINE_BITS:0]   result_freed,

  // Ports
  input logic                 st_valid,
  input logic [15:0]          st_mask,
  input logic                 st_ready,
  input logic                 desc_valid,
  input logic                 desc_ready
);

  localparam int MAX_REPORTS = 20;

  typedef struct {
    logic [LINE_BITS-1:0] line;
    logic                 empty;
    int                   lines;
  } beat_t;

  beat_t                queue [$];
  logic [LINE_BITS:0]   freed;
  int                   cycle;
  int                   errors;
  int                   line_beats;
  int                   empty_beats;
  int                   empty_lines;
  int                   longest_held;

  // Directed cases reached
  int                   pause_at_empty_issue;
  int                   reset_empty_stored;
  int                   reset_empty_pending;
  int                   access_after_reset;
  int                   empty_17_pairs;

  logic                 last_st_ready;
  logic                 last_rst_n;
  logic                 reset_armed;
  logic                 last_accepted_valid;
  logic                 last_accepted_empty;
  int                   last_accepted_lines;

  initial begin
    freed                = '0;
    cycle                = 0;
    errors               = 0;
    line_beats           = 0;
    empty_beats          = 0;
    empty_lines          = 0;
    longest_held         = 0;
    pause_at_empty_issue = 0;
    reset_empty_stored   = 0;
    reset_empty_pending  = 0;
    access_after_reset   = 0;
    empty_17_pairs       = 0;
    last_st_ready        = 1'b0;
    last_rst_n           = 1'b0;
    reset_armed          = 1'b0;
    last_accepted_valid  = 1'b0;
    last_accepted_empty  = 1'b0;
    last_accepted_lines  = 0;
  end

  function automatic void error(string message);
    errors = errors + 1;
    if (errors <= MAX_REPORTS)
      $display("FREEING ERROR cycle %0d: %s", cycle, message);
    if (errors == MAX_REPORTS)
      $display("FREEING ERROR further errors are not listed");
  endfunction

  // A reserved line lies between the freed and the allocation pointers
  function automatic bit reserved(logic [LINE_BITS-1:0] line);
    logic [LINE_BITS:0] offset;
    offset = {1'b0, line - freed[LINE_BITS-1:0]};
    return offset < result_alloc - freed;
  endfunction

  function automatic bit waiting(logic [LINE_BITS-1:0] line);
    foreach (queue[i])
      if (!queue[i].empty && queue[i].line == line)
        return 1;
    return 0;
  endfunction

  task automatic check_write(string memory, logic [LINE_BITS-1:0] line);
    if (waiting(line))
      error($sformatf("%s SRAM writes line %0d while its store beat waits", memory, line));
    else if (!reserved(line))
      error($sformatf("%s SRAM writes line %0d outside the reserved lines %0d to %0d",
                      memory, line, freed[LINE_BITS-1:0], result_alloc[LINE_BITS-1:0]));
  endtask

  // ---------------------------------------------------------------------------
  // Directed cases reached
  // ---------------------------------------------------------------------------

  // The first edge that samples rst_n low sees what the drain holds
  always @(posedge clk) begin
    if (rst_n === 1'b0 && last_rst_n === 1'b1) begin
      if (st_valid === 1'b1 && st_mask === '0) begin
        reset_empty_stored = reset_empty_stored + 1;
        reset_armed        = 1'b1;
      end
      if (pending === 1'b1 && pending_empty === 1'b1) begin
        reset_empty_pending = reset_empty_pending + 1;
        reset_armed         = 1'b1;
      end
    end

    if (rst_n === 1'b1 && reset_armed && desc_ready === 1'b1) begin
      if (desc_valid === 1'b1)
        access_after_reset = access_after_reset + 1;
      reset_armed = 1'b0;
    end

    if (!rst && read_issue && read_empty && !st_ready && last_st_ready)
      pause_at_empty_issue = pause_at_empty_issue + 1;

    last_rst_n    = rst_n;
    last_st_ready = st_ready;
  end

  // ---------------------------------------------------------------------------
  // Freed pointer, beat lines and writes
  // ---------------------------------------------------------------------------

  always @(posedge clk) begin
    beat_t beat;
    int    held;

    cycle = cycle + 1;

    if (rst) begin
      freed = '0;
      queue.delete();
      last_accepted_valid = 1'b0;
    end else begin
      // Lines are freed only by accepted beats
      if (result_freed !== freed)
        error($sformatf("freed pointer %0d, expected %0d from the accepted beats", result_freed, freed));

      held = int'(result_alloc - result_freed);
      if (held > LINES)
        error($sformatf("%0d lines held, more than the buffer's %0d", held, LINES));
      if (held > longest_held)
        longest_held = held;

      if (write_enable_low)
        check_write("low", write_address_low);
      if (write_enable_high)
        check_write("high", write_address_high);

      // Each accepted beat carries the line at the freed pointer
      if (st_valid && st_ready) begin
        if (queue.size() == 0) begin
          error("store beat accepted that the drain never read");
        end else begin
          beat = queue.pop_front();
          if (beat.line != freed[LINE_BITS-1:0])
            error($sformatf("%s beat of line %0d accepted, freed pointer at line %0d",
                            beat.empty ? "empty" : "line", beat.line, freed[LINE_BITS-1:0]));
          if ((st_mask == '0) != beat.empty)
            error($sformatf("beat with mask %04h accepted, drain read it as %s", st_mask,
                            beat.empty ? "empty" : "a line"));
          if (beat.empty) begin
            empty_beats = empty_beats + 1;
            empty_lines = empty_lines + beat.lines;
            if (beat.lines == 17 && last_accepted_valid && last_accepted_empty && last_accepted_lines == 17)
              empty_17_pairs = empty_17_pairs + 1;
          end else begin
            line_beats = line_beats + 1;
          end
          freed = freed + (LINE_BITS+1)'(beat.lines);
          last_accepted_valid = 1'b1;
          last_accepted_empty = beat.empty;
          last_accepted_lines = beat.lines;
        end
      end

      if (read_issue) begin
        beat.line  = read_address;
        beat.empty = read_empty;
        beat.lines = read_empty ? int'(read_lines) : 1;
        queue.push_back(beat);
      end

      // One beat pending and one in the store register at most
      if (queue.size() > 2)
        error($sformatf("%0d beats between read and acceptance", queue.size()));
    end
  end

  // ---------------------------------------------------------------------------
  // Verdict
  // ---------------------------------------------------------------------------

  final begin
    bit require_cases;
    bit missing;

    require_cases = $test$plusargs("require_cases");
    missing = require_cases && (pause_at_empty_issue == 0 || reset_empty_stored == 0
                                || reset_empty_pending == 0 || access_after_reset == 0
                                || empty_17_pairs == 0);

    if (queue.size() != 0)
      error($sformatf("run ends with %0d beats read and not accepted", queue.size()));
    if (result_alloc !== result_freed)
      error($sformatf("run ends with %0d lines held", int'(result_alloc - result_freed)));
    if (line_beats == 0)
      error("no store beat was checked");

    $display("FREEING SUMMARY line beats %0d empty beats %0d lines freed by empty beats %0d most lines held %0d errors %0d",
             line_beats, empty_beats, empty_lines, longest_held, errors);
    $display("FREEING CASES pause at empty issue %0d, reset with empty beat stored %0d, pending %0d, access after it %0d, 17-line empty pairs %0d",
             pause_at_empty_issue, reset_empty_stored, reset_empty_pending, access_after_reset, empty_17_pairs);
    if (missing)
      $display("FREEING ERROR a directed case was not reached");
    if (errors == 0 && !missing)
      $display("FREEING PASS");
    else
      $display("FREEING FAIL");
  end

endmodule
