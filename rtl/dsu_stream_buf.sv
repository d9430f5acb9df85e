// =============================================================================
// dsu_stream_buf.sv  Operand stream buffer with return channel capture
// =============================================================================

module dsu_stream_buf
  import dsu_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  rst_port,
  input  logic                  rst,
  input  logic                  scan_en,

  // Return channel
  input  logic                  in_valid,
  input  logic [127:0]          in_data,
  output logic                  in_ready,

  // Read port, one address per SRAM
  input  logic                  read_enable,
  input  logic [LINE_BITS-1:0]  read_address_low,
  input  logic [LINE_BITS-1:0]  read_address_high,
  output logic [63:0]           read_data_low,
  output logic [63:0]           read_data_high,

  // Line accounting
  input  logic                  release_valid,
  input  logic [COUNT_BITS-1:0] release_lines,
  output logic [COUNT_BITS-1:0] written_next
);

  logic                  capture_valid;
  logic [127:0]          capture_data;
  logic [COUNT_BITS-1:0] written;
  logic [COUNT_BITS-1:0] released;
  logic [COUNT_BITS-1:0] occupied;
  logic                  accept;
  logic                  ready_next;
  logic                  count_clock;
  logic                  count_clock_enable;

  // ---------------------------------------------------------------------------
  // Port capture
  // ---------------------------------------------------------------------------

  assign accept = in_valid & in_ready;

  always_ff @(posedge clk) begin
    capture_valid <= rst_n & ~rst & accept;
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      capture_data <= in_data;
    end
  end

  // ---------------------------------------------------------------------------
  // Line counters
  // ---------------------------------------------------------------------------

  assign count_clock_enable = rst | capture_valid | release_valid;

  dsu_clock_gate u_idle_gate (
    .clk     (clk),
    .en      (count_clock_enable),
    .test_en (scan_en),
    .gclk    (count_clock)
  );

  assign written_next = written + COUNT_BITS'(capture_valid);

  always_ff @(posedge count_clock) begin
    if (rst) begin
      written  <= '0;
      released <= '0;
    end else begin
      written <= written_next;
      if (release_valid) begin
        released <= released + release_lines;
      end
    end
  end

  // Lines held after this cycle, not counting a release in this cycle
  assign occupied = written - released + COUNT_BITS'(capture_valid);

  // The ready flop sees the port reset directly, so a beat offered in the
  // cycle after rst_n falls is never taken.
  assign ready_next = accept ? (occupied <= COUNT_BITS'(LINES - 2))
                             : (occupied <= COUNT_BITS'(LINES - 1));

  always_ff @(posedge clk) begin
    in_ready <= rst_n & ~rst_port & ready_next;
  end

`ifndef SYNTHESIS
  // Every cycle in which a line counter changes, and the reset, opens the
  // counters' gate
  assert property (@(posedge clk)
                   rst || written_next != written || (release_valid && release_lines != '0)
                   |-> count_clock_enable)
    else $error("dsu_stream_buf: line counter loaded with its gate closed");
`endif

  // ---------------------------------------------------------------------------
  // Line storage
  // ---------------------------------------------------------------------------

  dsu_sram_2p u_sram_low (
    .clk                (clk),
    .scan_en            (scan_en),
    .read_clock_enable  (rst | read_enable),
    .read_enable        (read_enable),
    .read_address       (read_address_low),
    .read_data          (read_data_low),
    .write_clock_enable (rst | capture_valid),
    .write_enable       (capture_valid),
    .write_address      (written[LINE_BITS-1:0]),
    .write_data         (capture_data[63:0]),
    .write_mask         ({64{1'b1}})
  );

  dsu_sram_2p u_sram_high (
    .clk                (clk),
    .scan_en            (scan_en),
    .read_clock_enable  (rst | read_enable),
    .read_enable        (read_enable),
    .read_address       (read_address_high),
    .read_data          (read_data_high),
    .write_clock_enable (rst | capture_valid),
    .write_enable       (capture_valid),
    .write_address      (written[LINE_BITS-1:0]),
    .write_data         (capture_data[127:64]),
    .write_mask         ({64{1'b1}})
  );

endmodule
