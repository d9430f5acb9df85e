// =============================================================================
// dsu_review_monitor.sv  Event counts of the clock gates in review runs
// =============================================================================

// Bound into the review testbench on the RTL with clock gates only, so that
// a run shows which of the reviewed cases it reached.
module dsu_review_monitor;

  // ---------------------------------------------------------------------------
  // Signals of the unit
  // ---------------------------------------------------------------------------

  wire clk       = dsu_review_tb.u_dsu.clk;
  wire rst       = dsu_review_tb.u_dsu.rst;
  wire in_flight = dsu_review_tb.u_dsu.in_flight;
  wire seq_open  = dsu_review_tb.u_dsu.u_seq.seq_clock_enable;
  wire freeze    = dsu_review_tb.u_dsu.u_seq.freeze_q;
  wire config_in = dsu_review_tb.u_dsu.u_seq.config_take;
  wire a_write   = dsu_review_tb.u_dsu.u_abuf.u_sram_low.write_enable;
  wire a_read    = dsu_review_tb.u_dsu.u_abuf.u_sram_low.read_enable;
  wire b_write   = dsu_review_tb.u_dsu.u_bbuf.u_sram_low.write_enable;
  wire b_read    = dsu_review_tb.u_dsu.u_bbuf.u_sram_low.read_enable;
  wire [6:0] a_write_line = dsu_review_tb.u_dsu.u_abuf.u_sram_low.write_address;
  wire [6:0] a_read_low   = dsu_review_tb.u_dsu.u_abuf.u_sram_low.read_address;
  wire [6:0] a_read_high  = dsu_review_tb.u_dsu.u_abuf.u_sram_high.read_address;
  wire r_write   = dsu_review_tb.u_dsu.u_rbuf.write_enable;
  wire r_write_gate = dsu_review_tb.u_dsu.u_rbuf.u_sram_low.write_clock_enable;
  wire r_read    = dsu_review_tb.u_dsu.u_rbuf.sram_read;
  wire r_read_gate  = dsu_review_tb.u_dsu.u_rbuf.read_clock_enable;
  wire r_again   = dsu_review_tb.u_dsu.u_rbuf.pending & ~dsu_review_tb.u_dsu.u_rbuf.load;
  wire [6:0] r_read_line  = dsu_review_tb.u_dsu.u_rbuf.sram_address;
  wire [6:0] r_write_low  = dsu_review_tb.u_dsu.u_rbuf.write_address_low;
  wire [6:0] r_write_high = dsu_review_tb.u_dsu.u_rbuf.write_address_high;
  wire r_write_low_on  = dsu_review_tb.u_dsu.u_rbuf.write_enable_low;
  wire r_write_high_on = dsu_review_tb.u_dsu.u_rbuf.write_enable_high;

  // ---------------------------------------------------------------------------
  // Counts
  // ---------------------------------------------------------------------------

  int idle_cycles;
  int wakes;
  int wake_descriptor;
  int wake_line;
  int config_idle;
  int a_first_write;
  int a_first_read;
  int a_write_then_read;
  int a_write_then_read_woken;
  int r_first_write;
  int r_first_read;
  int freeze_reads;
  int drain_reads_again;
  int collisions;
  int reset_idle;
  int reset_busy;

  bit   seq_was_open  = 1;
  bit   a_write_prev  = 0;
  bit   a_read_prev   = 1;
  bit   r_write_prev  = 1;
  bit   r_read_prev   = 1;
  bit   rst_prev      = 1;
  bit   [6:0] a_line_prev;
  int   since_wake    = 1000;

  always @(posedge clk) begin
    if (!rst) begin
      if (!seq_open)
        idle_cycles++;
      if (seq_open && !seq_was_open) begin
        wakes++;
        since_wake = 0;
        if (dsu_review_tb.u_dsu.u_seq.capture_valid)
          wake_descriptor++;
        else
          wake_line++;
      end else if (since_wake < 1000) begin
        since_wake++;
      end
      if (config_in && !in_flight)
        config_idle++;
      if (a_write && !a_write_prev && !in_flight)
        a_first_write++;
      if (a_read && !a_read_prev)
        a_first_read++;
      if (a_write_prev && a_read && (a_read_low == a_line_prev || a_read_high == a_line_prev)) begin
        a_write_then_read++;
        if (since_wake < 16)
          a_write_then_read_woken++;
      end
      if (r_write && !r_write_prev)
        r_first_write++;
      if (r_read && !r_read_prev)
        r_first_read++;
      if (freeze && a_read)
        freeze_reads++;
      if (r_again && r_read)
        drain_reads_again++;
      if (r_read && (r_write_low_on && r_write_low == r_read_line || r_write_high_on && r_write_high == r_read_line))
        collisions++;
    end
    if (rst && !rst_prev) begin
      if (in_flight)
        reset_busy++;
      else
        reset_idle++;
    end
    seq_was_open = seq_open | rst;
    a_write_prev = a_write;
    a_line_prev  = a_write_line;
    a_read_prev  = dsu_review_tb.u_dsu.u_abuf.u_sram_low.read_clock_enable;
    r_write_prev = r_write_gate;
    r_read_prev  = r_read_gate;
    rst_prev     = rst;
  end

  final begin
    $display("MONITOR idle cycles %0d, wakes %0d (descriptor %0d, line %0d), configuration packets while idle %0d",
             idle_cycles, wakes, wake_descriptor, wake_line, config_idle);
    $display("MONITOR A writes while idle %0d, A reads after a closed read gate %0d, A line written then read %0d (%0d within 16 cycles of a wake)",
             a_first_write, a_first_read, a_write_then_read, a_write_then_read_woken);
    $display("MONITOR result writes after a closed write gate %0d, result reads after a closed read gate %0d",
             r_first_write, r_first_read);
    $display("MONITOR freeze reads %0d, drain reads again %0d, result line read and written at one edge %0d",
             freeze_reads, drain_reads_again, collisions);
    $display("MONITOR resets while idle %0d, resets in flight %0d", reset_idle, reset_busy);
  end

endmodule

bind dsu_review_tb dsu_review_monitor review_monitor ();
