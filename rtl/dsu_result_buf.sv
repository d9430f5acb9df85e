// =============================================================================
// dsu_result_buf.sv  Result line buffer and store channel drain
// =============================================================================

module dsu_result_buf
  import dsu_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 rst_port,
  input  logic                 rst,
  input  logic                 scan_en,
  input  logic                 in_flight,

  // Packer write port, one address per SRAM
  input  logic                 write_clock_enable,
  input  logic                 write_enable,
  input  logic [LINE_BITS-1:0] write_address_low,
  input  logic [LINE_BITS-1:0] write_address_high,
  input  logic [63:0]          write_data_low,
  input  logic [63:0]          write_data_high,
  input  logic [63:0]          write_mask_low,
  input  logic [63:0]          write_mask_high,

  // Drain jobs, one per storing operation, in order
  input  logic                 job_valid,
  input  logic [LINE_BITS-1:0] job_base,
  input  logic [4:0]           job_lines,
  input  logic [3:0]           job_offset,
  input  logic [8:0]           job_length,
  input  logic                 job_empty,
  output logic                 job_take,
  output logic [4:0]           lines_freed,
  output logic                 result_stored,

  // Store channel
  output logic                 st_valid,
  output logic [127:0]         st_data,
  output logic [15:0]          st_mask,
  output logic                 st_last,
  input  logic                 st_ready
);

  logic                 active;
  logic [LINE_BITS-1:0] line_address;
  logic [4:0]           lines_left;
  logic                 first_line;
  logic [3:0]           first_byte;
  logic [3:0]           last_byte;
  logic                 empty;
  logic [LINE_BITS-1:0] read_address;
  logic [4:0]           read_lines;
  logic                 read_first;
  logic [3:0]           read_first_byte;
  logic [3:0]           read_last_byte;
  logic                 read_empty;
  logic                 read_single;
  logic                 read_slot;
  logic                 read_issue;
  logic                 read_line;
  logic                 read_last;
  logic                 pending;
  logic [15:0]          pending_mask;
  logic                 pending_last;
  logic                 pending_empty;
  logic [4:0]           pending_lines;
  logic [LINE_BITS-1:0] last_address;
  logic                 sram_read;
  logic [LINE_BITS-1:0] sram_address;
  logic [4:0]           st_lines;
  logic                 load;
  logic [15:0]          beat_mask;
  logic [8:0]           end_byte;
  logic [63:0]          read_data_low;
  logic [63:0]          read_data_high;
  logic                 write_enable_low;
  logic                 write_enable_high;
  logic                 drain_clock;
  logic                 drain_clock_enable;
  logic                 read_clock_enable;

  // ---------------------------------------------------------------------------
  // Idle clock gate
  // ---------------------------------------------------------------------------

  // Every drain register but the store channel's valid and last flags, which
  // take the port reset, loads only for an operation in flight.
  assign drain_clock_enable = rst | in_flight;

  dsu_clock_gate u_idle_gate (
    .clk     (clk),
    .en      (drain_clock_enable),
    .test_en (scan_en),
    .gclk    (drain_clock)
  );

  // ---------------------------------------------------------------------------
  // Job walk
  // ---------------------------------------------------------------------------

  // A read is issued only when the data of the previous one leaves in this
  // cycle. An idle drain reads the first line of a new job in the cycle it
  // arrives.
  assign end_byte = {5'd0, job_offset} + job_length - 9'd1;

  always_comb begin
    if (active) begin
      read_address    = line_address;
      read_lines      = lines_left;
      read_first      = first_line;
      read_first_byte = first_byte;
      read_last_byte  = last_byte;
      read_empty      = empty;
    end else begin
      read_address    = job_base;
      read_lines      = job_lines;
      read_first      = 1'b1;
      read_first_byte = job_offset;
      read_last_byte  = end_byte[3:0];
      read_empty      = job_empty;
    end
  end

  // An empty job is one beat that reads no line. Its SRAM read enable is
  // decoded apart from the read issue, which fans out to every drain register.
  assign read_single = read_empty | (read_lines == 5'd1);
  assign load        = pending & (~st_valid | st_ready);
  assign read_slot   = ~pending | load;
  assign read_issue  = (active | job_valid) & read_slot;
  assign read_line   = (active ? ~empty : job_valid & ~job_empty) & read_slot;
  assign read_last   = read_issue & read_single;
  assign job_take    = job_valid & (active ? read_last : read_issue);

  always_ff @(posedge drain_clock) begin
    if (rst) begin
      active <= 1'b0;
    end else if (read_issue) begin
      if (active && read_last) begin
        active <= job_valid;
      end else if (!active) begin
        active <= ~read_last;
      end
    end
  end

  always_ff @(posedge drain_clock) begin
    if (read_issue) begin
      if (active && read_last) begin
        line_address <= job_base;
        lines_left   <= job_lines;
        first_line   <= 1'b1;
        first_byte   <= job_offset;
        last_byte    <= end_byte[3:0];
        empty        <= job_empty;
      end else begin
        line_address <= read_address + 1'b1;
        lines_left   <= read_lines - 1'b1;
        first_line   <= 1'b0;
        first_byte   <= read_first_byte;
        last_byte    <= read_last_byte;
        empty        <= read_empty;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Beat mask
  // ---------------------------------------------------------------------------

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      beat_mask[i] = (~read_first | (4'(i) >= read_first_byte)) &
                     ((read_lines != 5'd1) | (4'(i) <= read_last_byte));
    end
  end

  always_ff @(posedge drain_clock) begin
    if (rst) begin
      pending <= 1'b0;
    end else if (read_issue) begin
      pending <= 1'b1;
    end else if (load) begin
      pending <= 1'b0;
    end
  end

  // A line beat frees its line once accepted. An empty beat frees all the
  // lines that its job reserved, so that they are freed in order, after the
  // lines ahead of them that the drain may still read again.
  always_ff @(posedge drain_clock) begin
    if (read_issue) begin
      pending_mask  <= beat_mask;
      pending_last  <= read_single;
      pending_empty <= read_empty;
      pending_lines <= read_empty ? read_lines : 5'd1;
    end
  end

  // SRAM read data are valid for one cycle only, so while a read word waits
  // for the store register, its line is read again in every cycle.
  always_ff @(posedge drain_clock) begin
    last_address <= sram_address;
  end

  assign sram_read    = read_line | ~read_slot;
  assign sram_address = read_slot ? read_address : last_address;

  // The read clocks run while a job waits, is walked or holds a read word,
  // which covers the repeated reads. No port is on the path of this enable.
  assign read_clock_enable = rst | active | job_valid | pending;

  // ---------------------------------------------------------------------------
  // Store channel
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    st_valid <= rst_n & ~rst_port & ~rst & (load | (st_valid & ~st_ready));
  end

  always_ff @(posedge drain_clock) begin
    if (load) begin
      st_data  <= {read_data_high, read_data_low};
      st_mask  <= pending_empty ? '0 : pending_mask;
      st_lines <= pending_lines;
    end
  end

  // Known from reset, like st_valid
  always_ff @(posedge clk) begin
    if (!rst_n || rst) begin
      st_last <= 1'b0;
    end else if (load) begin
      st_last <= pending_last;
    end
  end

  assign lines_freed   = st_valid & st_ready ? st_lines : 5'd0;
  assign result_stored = st_valid & st_ready & st_last;

`ifndef SYNTHESIS
  assert property (@(posedge clk) disable iff (rst) read_line |-> read_issue && !read_empty)
    else $error("dsu_result_buf: line read for an empty job");

  assert property (@(posedge clk) disable iff (rst) load && pending_empty |-> pending_last)
    else $error("dsu_result_buf: empty beat not the last of its job");

  assert property (@(posedge clk) disable iff (rst) load && !pending_empty |-> pending_mask != '0)
    else $error("dsu_result_buf: line beat with no byte enabled");

  // A waiting empty beat reads its line address again, which can be the
  // next job's first line while the packer writes it. Its word is never
  // stored, so only the reads whose data can reach the store channel are
  // checked.
  assert property (@(posedge clk) disable iff (rst)
                   sram_read && !(pending_empty && !read_slot) && write_enable_low
                   |-> write_address_low != sram_address)
    else $error("dsu_result_buf: low SRAM read and written at one address");

  assert property (@(posedge clk) disable iff (rst)
                   sram_read && !(pending_empty && !read_slot) && write_enable_high
                   |-> write_address_high != sram_address)
    else $error("dsu_result_buf: high SRAM read and written at one address");

  // Every cycle in which a drain register loads, and the reset, opens the
  // drain's gate
  assert property (@(posedge clk) rst || read_issue || load || pending |-> drain_clock_enable)
    else $error("dsu_result_buf: drain register loaded with its gate closed");
`endif

  // ---------------------------------------------------------------------------
  // Line storage
  // ---------------------------------------------------------------------------

  // A write that enables no bit of a memory is not issued to it. The packer
  // writes both memories at once, and its other line can be the one that the
  // drain is reading again, at the same edge.
  assign write_enable_low  = write_enable & |write_mask_low;
  assign write_enable_high = write_enable & |write_mask_high;

  dsu_sram_2p u_sram_low (
    .clk                (clk),
    .scan_en            (scan_en),
    .read_clock_enable  (read_clock_enable),
    .read_enable        (sram_read),
    .read_address       (sram_address),
    .read_data          (read_data_low),
    .write_clock_enable (rst | write_clock_enable),
    .write_enable       (write_enable_low),
    .write_address      (write_address_low),
    .write_data         (write_data_low),
    .write_mask         (write_mask_low)
  );

  dsu_sram_2p u_sram_high (
    .clk                (clk),
    .scan_en            (scan_en),
    .read_clock_enable  (read_clock_enable),
    .read_enable        (sram_read),
    .read_address       (sram_address),
    .read_data          (read_data_high),
    .write_clock_enable (rst | write_clock_enable),
    .write_enable       (write_enable_high),
    .write_address      (write_address_high),
    .write_data         (write_data_high),
    .write_mask         (write_mask_high)
  );

endmodule
