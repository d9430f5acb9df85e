// =============================================================================
// dsu_edit.sv  Edit engine, four pattern bytes per cycle
// =============================================================================

module dsu_edit #(
  parameter int LANES = 16
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         start,
  input  logic [123:0] src_digits,
  input  logic [4:0]   src_ndigits,
  input  logic         src_minus,
  input  logic [3:0]   zone,
  input  logic         pat_valid,
  input  logic         pat_first,
  input  logic [31:0]  pat_bytes,
  input  logic [2:0]   pat_count,
  output logic         out_valid,
  output logic [31:0]  out_bytes,
  output logic [2:0]   out_count
);

  localparam int         GROUP    = 4;
  localparam logic [7:0] SELECTOR = 8'h20;
  localparam logic [7:0] STARTER  = 8'h21;
  localparam logic [7:0] FIELD    = 8'h22;

  // ===========================================================================
  // Source and state
  // ===========================================================================

  logic [123:0] source_q;
  logic [4:0]   remaining_q;
  logic         minus_q;
  logic [3:0]   zone_q;
  logic         significance_q;
  logic [7:0]   fill_q;

  // A group in the start cycle is edited with the new source
  logic [123:0] source;
  logic [4:0]   remaining;
  logic         minus;
  logic [3:0]   zone_code;
  logic         significance_in;
  logic [7:0]   fill;

  assign source          = start ? src_digits : source_q;
  assign remaining       = start ? src_ndigits : remaining_q;
  assign minus           = start ? src_minus : minus_q;
  assign zone_code       = start ? zone : zone_q;
  assign significance_in = start ? 1'b0 : significance_q;
  assign fill            = pat_first ? pat_bytes[7:0] : fill_q;

  // ===========================================================================
  // Byte classes
  // ===========================================================================

  logic [GROUP-1:0][7:0] pattern;
  logic [GROUP-1:0]      active;
  logic [GROUP-1:0]      selector;
  logic [GROUP-1:0]      starter;
  logic [GROUP-1:0]      field;

  for (genvar j = 0; j < GROUP; j++) begin : g_class
    assign pattern[j]  = pat_bytes[8*j +: 8];
    assign active[j]   = pat_valid && 3'(j) < pat_count && !(j == 0 && pat_first);
    assign selector[j] = active[j] && (pattern[j] == SELECTOR || pattern[j] == STARTER);
    assign starter[j]  = active[j] && pattern[j] == STARTER;
    assign field[j]    = active[j] && pattern[j] == FIELD;
  end

  // Selectors ahead of each byte in the group
  logic [GROUP:0][2:0] taken;

  assign taken[0] = 3'd0;

  for (genvar j = 0; j < GROUP; j++) begin : g_taken
    assign taken[j+1] = taken[j] + 3'(selector[j]);
  end

  // ===========================================================================
  // Digit window
  // ===========================================================================

  // The next four digits from the pointer down, zero below digit 0
  logic [139:0]          extended;
  logic [15:0]           window_bits;
  logic [GROUP-1:0][3:0] window;

  assign extended    = {source, 16'd0};
  assign window_bits = 16'(extended >> {remaining, 2'b00});

  for (genvar k = 0; k < GROUP; k++) begin : g_window
    assign window[k] = window_bits[4*(GROUP-1-k) +: 4];
  end

  // ===========================================================================
  // Significance chain
  // ===========================================================================

  logic [GROUP:0]        significance;
  logic [GROUP-1:0][7:0] written;

  assign significance[0] = significance_in;

  for (genvar j = 0; j < GROUP; j++) begin : g_step
    logic [3:0] digit;
    logic       nonzero;
    logic       last;
    logic       shown;

    assign digit   = window[taken[j][1:0]];
    assign nonzero = digit != 4'd0;
    assign last    = remaining == 5'(taken[j]) + 5'd1;
    assign shown   = significance[j] | nonzero;

    always_comb begin
      if (selector[j]) begin
        written[j]        = shown ? {zone_code, digit} : fill;
        significance[j+1] = (shown | starter[j]) & !(last & !minus);
      end else if (field[j]) begin
        written[j]        = fill;
        significance[j+1] = 1'b0;
      end else if (active[j]) begin
        written[j]        = significance[j] ? pattern[j] : fill;
        significance[j+1] = significance[j];
      end else begin
        written[j]        = pattern[j];
        significance[j+1] = significance[j];
      end
    end
  end

  // ===========================================================================
  // State and output registers
  // ===========================================================================

  logic [4:0] remaining_next;

  assign remaining_next = remaining > 5'(taken[GROUP]) ? remaining - 5'(taken[GROUP]) : 5'd0;

  always_ff @(posedge clk) begin
    if (start) begin
      source_q <= src_digits;
      minus_q  <= src_minus;
      zone_q   <= zone;
    end
    if (pat_valid && pat_first) begin
      fill_q <= pat_bytes[7:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      significance_q <= 1'b0;
      remaining_q    <= 5'd0;
    end else if (pat_valid) begin
      significance_q <= significance[GROUP];
      remaining_q    <= remaining_next;
    end else if (start) begin
      significance_q <= 1'b0;
      remaining_q    <= src_ndigits;
    end
  end

  always_ff @(posedge clk) begin
    if (pat_valid) begin
      out_bytes <= written;
      out_count <= pat_count;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= pat_valid;
    end
  end

  // ===========================================================================
  // Assertions
  // ===========================================================================

`ifndef SYNTHESIS
  assert property (@(posedge clk) disable iff (rst) !$isunknown({start, pat_valid}))
    else $error("dsu_edit: control unknown");

  assert property (@(posedge clk) disable iff (rst) pat_valid |-> pat_count inside {[3'd1:3'd4]})
    else $error("dsu_edit: pattern byte count out of range");

  assert property (@(posedge clk) disable iff (rst) start |-> src_ndigits inside {[5'd1:5'd31]})
    else $error("dsu_edit: source digit count out of range");
`endif

endmodule
