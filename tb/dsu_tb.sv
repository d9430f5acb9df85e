// =============================================================================
// dsu_tb.sv  Self-checking top-level testbench of the DSU
// =============================================================================

`timescale 1ns/1ps

// =============================================================================
// Stimulus and checkers
// =============================================================================

module dsu_tb_env (
  output logic         clk,
  output logic         rst_n,
  output logic         desc_valid,
  output logic [127:0] desc_data,
  input  logic         desc_ready,
  input  logic         cpl_valid,
  input  logic [31:0]  cpl_data,
  output logic         cpl_ready,
  output logic         opa_valid,
  output logic [127:0] opa_data,
  input  logic         opa_ready,
  output logic         opb_valid,
  output logic [127:0] opb_data,
  input  logic         opb_ready,
  input  logic         st_valid,
  input  logic [127:0] st_data,
  input  logic [15:0]  st_mask,
  input  logic         st_last,
  output logic         st_ready,
  output logic         scan_en,
  output logic [15:0]  scan_in
);

  // ---------------------------------------------------------------------------
  // Case file layout
  // ---------------------------------------------------------------------------

  localparam int MEM_WORDS   = 262144;
  localparam int MAX_RECORDS = 65536;

  localparam int KIND_OPERATION = 'h01;
  localparam int KIND_RESET     = 'h02;
  localparam int KIND_HOLD      = 'h03;
  localparam int KIND_PAUSE     = 'h04;
  localparam int KIND_END       = 'hFF;

  localparam int FLAG_WAIT_STORE     = 0;
  localparam int FLAG_OPERANDS_FIRST = 1;
  localparam int FLAG_MEASURE        = 2;
  localparam int FLAG_STARVE         = 3;
  localparam int FLAG_DELAY_A        = 4;
  localparam int FLAG_DELAY_B        = 5;

  localparam int BURST_ADD  = 1;
  localparam int BURST_MOVE = 2;
  localparam int BURST_MUL  = 3;

  // ---------------------------------------------------------------------------
  // Run limits
  // ---------------------------------------------------------------------------

  // The readies rise at the end of the reset sequence, so the earliest transfer
  // is at the third edge that samples rst_n high
  localparam int FIRST_TRANSFER_EDGE  = 3;

  localparam int INITIAL_RESET_CYCLES = 4;
  localparam int STARVE_SETTLE_CYCLES = 40;
  localparam int PROGRESS_TIMEOUT     = 4000;
  localparam int WATCHDOG_BASE        = 20000;
  localparam int WATCHDOG_PER_OP      = 200;
  localparam int DRAIN_CYCLES         = 64;
  localparam int MAX_FAILURES         = 20;

  // ---------------------------------------------------------------------------
  // Case memory and parsed records
  // ---------------------------------------------------------------------------

  logic [127:0] mem [0:MEM_WORDS-1];

  int record_count = 0;
  int op_total     = 0;
  int watchdog     = 0;
  bit loaded       = 0;

  int rec_kind    [MAX_RECORDS];
  int rec_flags   [MAX_RECORDS];
  int rec_burst   [MAX_RECORDS];
  int rec_words   [MAX_RECORDS];
  int rec_a_lines [MAX_RECORDS];
  int rec_b_lines [MAX_RECORDS];
  int rec_beats   [MAX_RECORDS];
  int rec_cycles  [MAX_RECORDS];
  int rec_delayed [MAX_RECORDS];
  int rec_b_delayed[MAX_RECORDS];
  int rec_b_cycles[MAX_RECORDS];
  int rec_pause_beat  [MAX_RECORDS];
  int rec_pause_cycles[MAX_RECORDS];
  bit pause_started   [MAX_RECORDS];
  bit rec_hold_st [MAX_RECORDS];
  bit rec_hold_cpl[MAX_RECORDS];
  int rec_base    [MAX_RECORDS];
  int rec_op      [MAX_RECORDS];

  // Cycle stamps for the figures
  int accept_cycle  [MAX_RECORDS];
  int present_cycle [MAX_RECORDS];
  bit presented     [MAX_RECORDS];

  string test_name = "";
  int    seed      = 0;
  bit    seeded    = 0;
  real   period_ns = 1.25;

  // ---------------------------------------------------------------------------
  // State shared between the processes, written with nonblocking assignments
  // ---------------------------------------------------------------------------

  int cycle          = 0;
  int desc_rec       = 0;   // records before it have been issued
  bit desc_done      = 0;
  int reset_epoch    = 0;
  int survivor_rec   = 0;   // first record after the latest reset
  int hold_st_until  = 0;
  int hold_cpl_until = 0;

  int a_rec          = 0;
  int a_line         = 0;
  int b_rec          = 0;
  int b_line         = 0;
  int st_rec         = 0;
  int st_beat        = 0;
  int cpl_rec        = 0;
  int rst_high_edges = 0;   // edges that sampled rst_n high since it was low

  // ---------------------------------------------------------------------------
  // Reporting
  // ---------------------------------------------------------------------------

  int completions = 0;
  int beats_seen  = 0;
  int failures    = 0;
  bit finishing   = 0;

  function automatic string op_label(int r);
    if (r < 0 || r >= record_count || rec_kind[r] != KIND_OPERATION)
      return "op -";
    return $sformatf("op %0d tag %02h", rec_op[r], mem[rec_base[r]][11:4]);
  endfunction

  task automatic fail(int r, string message);
    failures = failures + 1;
    if (failures <= MAX_FAILURES)
      $display("ERROR cycle %0d %s: %s", cycle, op_label(r), message);
    if (failures == MAX_FAILURES)
      $display("ERROR further failures are not listed");
  endtask

  task automatic finish_run();
    if (finishing)
      return;
    finishing = 1;
    report_figures();
    $display("SUMMARY test %s seed %0d operations %0d completions %0d store beats %0d cycles %0d failures %0d",
             test_name, seed, op_total, completions, beats_seen, cycle, failures);
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  // ---------------------------------------------------------------------------
  // Random pauses
  // ---------------------------------------------------------------------------

  function automatic int unsigned next_random(inout int unsigned state);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  function automatic int unsigned seed_state(int channel);
    int unsigned state;
    state = (seed * 32'h9E3779B9) ^ (channel * 32'h85EBCA6B) ^ 32'h5BD1E995;
    if (state == 0)
      state = 32'h1;
    return state;
  endfunction

  // ---------------------------------------------------------------------------
  // Clock
  // ---------------------------------------------------------------------------

  initial begin : clock_generator
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.25;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // ---------------------------------------------------------------------------
  // Case file load
  // ---------------------------------------------------------------------------

  function automatic bit parse_records();
    int           word;
    int           kind;
    int           lines;
    int           pause_beat;
    int           pause_cycles;
    logic [127:0] header;

    word         = 0;
    pause_cycles = 0;
    forever begin
      if (word >= MEM_WORDS || record_count >= MAX_RECORDS) begin
        $display("ERROR case file has no end record within %0d words", MEM_WORDS);
        return 0;
      end
      header = mem[word];
      if ($isunknown(header)) begin
        $display("ERROR case file word %0d is not a record header", word);
        return 0;
      end
      kind = header[7:0];
      if (kind == KIND_END)
        return 1;

      rec_kind[record_count]     = kind;
      rec_flags[record_count]    = header[15:8];
      rec_burst[record_count]    = header[23:16];
      rec_words[record_count]    = header[31:24];
      rec_a_lines[record_count]  = header[47:32];
      rec_b_lines[record_count]  = header[63:48];
      rec_beats[record_count]    = header[79:64];
      rec_cycles[record_count]   = header[95:80];
      rec_hold_st[record_count]  = header[96];
      rec_hold_cpl[record_count] = header[97];
      rec_delayed[record_count]  = header[111:104];
      rec_b_delayed[record_count] = header[103:98];
      rec_b_cycles[record_count] = header[127:112];
      rec_pause_beat[record_count]   = 0;
      rec_pause_cycles[record_count] = 0;
      pause_started[record_count]    = 0;
      rec_base[record_count]     = word + 1;
      rec_op[record_count]       = op_total;
      presented[record_count]    = 0;
      accept_cycle[record_count] = 0;

      case (kind)
        KIND_OPERATION: begin
          lines = header[47:32] + header[63:48];
          word  = word + 3 + lines + 2 * header[79:64];
          op_total = op_total + 1;
          if (header[8+FLAG_DELAY_A] || header[8+FLAG_DELAY_B])
            watchdog = watchdog + header[95:80] + header[127:112];
          if (pause_cycles > 0 && header[79:64] > 0) begin
            rec_pause_beat[record_count]   = pause_beat;
            rec_pause_cycles[record_count] = pause_cycles;
            pause_cycles = 0;
          end
        end
        KIND_RESET, KIND_HOLD: begin
          watchdog = watchdog + 2 * header[95:80];
          word = word + 1;
        end

        // A pause belongs to the next operation that stores
        KIND_PAUSE: begin
          pause_beat   = header[111:104];
          pause_cycles = header[95:80];
          watchdog = watchdog + 2 * header[95:80];
          word = word + 1;
        end
        default: begin
          $display("ERROR case file word %0d has unknown record kind %02h", word, kind);
          return 0;
        end
      endcase
      record_count = record_count + 1;
    end
  endfunction

  initial begin : case_loader
    string path;
    string problem;

    problem = "";
    if (!$value$plusargs("test=%s", test_name))
      problem = "no +test given";
    seeded = $value$plusargs("seed=%d", seed);
    if (seeded)
      path = $sformatf("tests/cases/%s_%0d.hex", test_name, seed);
    else
      path = $sformatf("tests/cases/%s.hex", test_name);

    // An unread first word reads as an end record, so a missing file holds no operation
    if (problem == "") begin
      mem[0] = {128{1'b1}};
      $readmemh(path, mem);
      if (!parse_records())
        problem = $sformatf("cannot use case file %s", path);
      else if (op_total == 0)
        problem = $sformatf("case file %s is missing or holds no operation", path);
    end

    if (problem != "") begin
      $display("ERROR %s", problem);
      $display("BENCH FAIL");
      $finish;
    end else begin
      watchdog = watchdog + WATCHDOG_BASE + WATCHDOG_PER_OP * op_total;
      $display("CASES %s records %0d operations %0d", path, record_count, op_total);
      loaded = 1;
    end
  end

  // ---------------------------------------------------------------------------
  // Descriptor driver and reset sequencer
  // ---------------------------------------------------------------------------

  function automatic bit operands_accepted(int r);
    return (rec_a_lines[r] == 0 || a_rec > r) && (rec_b_lines[r] == 0 || b_rec > r);
  endfunction

  function automatic bit starved_lines_accepted(int r);
    bit a_in;
    bit b_in;
    a_in = rec_a_lines[r] == 0 || a_rec > r || (a_rec == r && a_line >= 1);
    b_in = rec_b_lines[r] == 0 || b_rec > r || (b_rec == r && b_line >= 1);
    return a_in && b_in;
  endfunction

  function automatic bit measured_mul(int r);
    return rec_flags[r][FLAG_MEASURE] && rec_burst[r] == BURST_MUL;
  endfunction

  typedef enum int {
    D_START,
    D_RECORD,
    D_OPERANDS,
    D_GAP,
    D_PRESENT,
    D_RESET_WAIT,
    D_STARVE,
    D_SETTLE,
    D_RESET_START,
    D_RESET_LOW,
    D_DONE
  } desc_state_t;

  desc_state_t desc_state     = D_START;
  int          desc_r         = 0;
  int          desc_count     = 0;
  bit          desc_presented = 0;
  int unsigned desc_random;

  initial begin
    rst_n      = 1'b0;
    desc_valid = 1'b0;
    desc_data  = '0;
    scan_en    = 1'b0;
    scan_in    = '0;
  end

  // Every state either waits for the next edge or moves on within this one
  always @(posedge clk) begin : descriptor_driver
    bit           wait_edge;
    bit           valid;
    logic [127:0] data;
    bit           reset_level;
    int           issued;
    int           next;

    if (loaded && !finishing) begin
      valid       = desc_valid;
      data        = desc_data;
      reset_level = rst_n;
      issued      = desc_rec;

      if (desc_state == D_START) begin
        desc_random = seed_state(1);
        desc_count  = INITIAL_RESET_CYCLES;
        desc_state  = D_RESET_LOW;
        if (record_count > 0 && rec_kind[0] == KIND_OPERATION && !rec_flags[0][FLAG_OPERANDS_FIRST]) begin
          valid          = 1;
          data           = mem[rec_base[0]];
          desc_presented = 1;
        end
      end

      if (desc_state == D_PRESENT && desc_valid === 1'b1 && desc_ready === 1'b1 && rst_n === 1'b1) begin
        accept_cycle[desc_r] = cycle;
        desc_presented = 0;
        valid  = 0;
        if (seeded)
          data = {next_random(desc_random), next_random(desc_random),
                  next_random(desc_random), next_random(desc_random)};
        desc_r = desc_r + 1;
        issued = desc_r;
        desc_state = D_RECORD;
      end

      wait_edge = 0;
      while (!wait_edge) begin
        case (desc_state)
          D_RECORD: begin
            if (desc_r >= record_count) begin
              desc_state = D_DONE;
            end else begin
              case (rec_kind[desc_r])
                KIND_OPERATION:
                  desc_state = desc_presented ? D_PRESENT : D_OPERANDS;
                KIND_PAUSE: begin
                  desc_r = desc_r + 1;
                  issued = desc_r;
                end
                KIND_HOLD: begin
                  if (rec_hold_st[desc_r])
                    hold_st_until <= cycle + rec_cycles[desc_r] + 1;
                  if (rec_hold_cpl[desc_r])
                    hold_cpl_until <= cycle + rec_cycles[desc_r] + 1;
                  desc_r = desc_r + 1;
                  issued = desc_r;
                end
                default:
                  desc_state = D_RESET_WAIT;
              endcase
            end
          end

          // A measured MUL also waits until every older operation has completed,
          // so that its figure holds its own latency and no queueing
          D_OPERANDS: begin
            if (rec_flags[desc_r][FLAG_OPERANDS_FIRST] && !operands_accepted(desc_r)) begin
              wait_edge = 1;
            end else if (measured_mul(desc_r) && cpl_rec < desc_r) begin
              wait_edge = 1;
            end else if (seeded && next_random(desc_random) % 8 == 0) begin
              desc_count = 1 + next_random(desc_random) % 3;
              desc_state = D_GAP;
              wait_edge  = 1;
            end else begin
              desc_state = D_PRESENT;
            end
          end

          D_GAP: begin
            desc_count = desc_count - 1;
            if (desc_count <= 0)
              desc_state = D_PRESENT;
            else
              wait_edge = 1;
          end

          D_PRESENT: begin
            valid          = 1;
            data           = mem[rec_base[desc_r]];
            desc_presented = 1;
            wait_edge      = 1;
          end

          // A reset record acts once the previous reset sequence has ended
          D_RESET_WAIT: begin
            if (rst_high_edges < FIRST_TRANSFER_EDGE)
              wait_edge = 1;
            else if (desc_r > 0 && rec_kind[desc_r-1] == KIND_OPERATION && rec_flags[desc_r-1][FLAG_STARVE])
              desc_state = D_STARVE;
            else
              desc_state = D_RESET_START;
          end

          // A reset after a starved operation waits until its pipes have frozen
          D_STARVE: begin
            if (starved_lines_accepted(desc_r - 1)) begin
              desc_count = STARVE_SETTLE_CYCLES;
              desc_state = D_SETTLE;
            end
            wait_edge = 1;
          end

          D_SETTLE: begin
            desc_count = desc_count - 1;
            if (desc_count <= 0)
              desc_state = D_RESET_START;
            else
              wait_edge = 1;
          end

          // The next descriptor is presented through the reset, for the first cycle of desc_ready
          D_RESET_START: begin
            reset_level = 0;
            survivor_rec <= desc_r + 1;
            reset_epoch  <= reset_epoch + 1;
            desc_count = rec_cycles[desc_r] > 0 ? rec_cycles[desc_r] : 1;
            next = desc_r + 1;
            desc_r = next;
            issued = next;
            valid  = 0;
            if (next < record_count && rec_kind[next] == KIND_OPERATION && !rec_flags[next][FLAG_OPERANDS_FIRST]) begin
              valid          = 1;
              data           = mem[rec_base[next]];
              desc_presented = 1;
            end
            desc_state = D_RESET_LOW;
            wait_edge  = 1;
          end

          D_RESET_LOW: begin
            desc_count = desc_count - 1;
            if (desc_count <= 0) begin
              reset_level = 1;
              desc_state  = D_RECORD;
            end else begin
              wait_edge = 1;
            end
          end

          default:
            wait_edge = 1;
        endcase
      end

      desc_valid <= valid;
      desc_data  <= data;
      rst_n      <= reset_level;
      desc_rec   <= issued;
      desc_done  <= desc_state == D_DONE;
    end
  end

  // ---------------------------------------------------------------------------
  // Operand A and B return (the LSU)
  // ---------------------------------------------------------------------------

  // Skip records that return no line on this stream
  function automatic int next_line_record(int r, bit stream_b);
    while (r < record_count
           && !(rec_kind[r] == KIND_OPERATION && (stream_b ? rec_b_lines[r] : rec_a_lines[r]) > 0))
      r = r + 1;
    return r;
  endfunction

  // With a seed, half of the operations get their lines only after their
  // descriptor, so that the unit starts on missing lines and freezes
  function automatic bit late_lines(int r, bit stream_b);
    int unsigned state;
    if (!seeded || rec_flags[r][FLAG_OPERANDS_FIRST])
      return 0;
    state = seed_state(16 + 2 * r + stream_b);
    void'(next_random(state));
    return next_random(state) % 2 == 0;
  endfunction

  // A delayed line waits for its cycles after the descriptor was accepted.
  // Where both streams are delayed, B has a line and cycles of its own.
  function automatic bit line_held_back(int r, int index, bit stream_b);
    int line;
    int cycles;
    if (!rec_flags[r][stream_b ? FLAG_DELAY_B : FLAG_DELAY_A])
      return 0;
    line   = rec_delayed[r];
    cycles = rec_cycles[r];
    if (stream_b && rec_flags[r][FLAG_DELAY_A]) begin
      line   = rec_b_delayed[r];
      cycles = rec_b_cycles[r];
    end
    if (index != line)
      return 0;
    return desc_rec <= r || cycle < accept_cycle[r] + cycles;
  endfunction

  // A line may be presented when its wait_store, starve, late and delay conditions allow
  function automatic bit line_allowed(int r, int index, bit stream_b);
    if (rec_flags[r][FLAG_WAIT_STORE] && st_rec < r)
      return 0;
    if (rec_flags[r][FLAG_STARVE] && index >= 1)
      return 0;
    if (index == 0 && desc_rec <= r && late_lines(r, stream_b))
      return 0;
    if (line_held_back(r, index, stream_b))
      return 0;
    return 1;
  endfunction

  int unsigned a_random;
  int          a_gap   = 0;
  int          a_epoch = 0;

  always @(posedge clk) begin : operand_a_driver
    int  r;
    int  index;
    bit  busy;

    if (loaded && !finishing) begin
      r     = a_rec;
      index = a_line;
      busy  = opa_valid;

      if (rst_n === 1'b1) begin
        if (a_epoch != reset_epoch) begin
          a_epoch = reset_epoch;
          r       = survivor_rec;
          index   = 0;
          busy    = 0;
          a_gap   = 0;
        end else if (opa_valid === 1'b1 && opa_ready === 1'b1) begin
          index = index + 1;
          busy  = 0;
          if (index >= rec_a_lines[r]) begin
            r     = r + 1;
            index = 0;
          end
        end
        r = next_line_record(r, 0);

        if (!busy) begin
          if (a_gap > 0)
            a_gap = a_gap - 1;
          else if (r < record_count && line_allowed(r, index, 0)) begin
            if (seeded && next_random(a_random) % 4 == 0)
              a_gap = (next_random(a_random) % 64 == 0) ? 8 + next_random(a_random) % 32
                                                       : next_random(a_random) % 4;
            if (a_gap == 0)
              busy = 1;
          end
        end

        opa_valid <= busy;
        if (busy)
          opa_data <= mem[rec_base[r] + 2 + index];
        else if (seeded)
          opa_data <= {next_random(a_random), next_random(a_random),
                       next_random(a_random), next_random(a_random)};
        a_rec  <= r;
        a_line <= index;
      end
    end
  end

  int unsigned b_random;
  int          b_gap   = 0;
  int          b_epoch = 0;

  always @(posedge clk) begin : operand_b_driver
    int  r;
    int  index;
    bit  busy;

    if (loaded && !finishing) begin
      r     = b_rec;
      index = b_line;
      busy  = opb_valid;

      if (rst_n === 1'b1) begin
        if (b_epoch != reset_epoch) begin
          b_epoch = reset_epoch;
          r       = survivor_rec;
          index   = 0;
          busy    = 0;
          b_gap   = 0;
        end else if (opb_valid === 1'b1 && opb_ready === 1'b1) begin
          index = index + 1;
          busy  = 0;
          if (index >= rec_b_lines[r]) begin
            r     = r + 1;
            index = 0;
          end
        end
        r = next_line_record(r, 1);

        if (!busy) begin
          if (b_gap > 0)
            b_gap = b_gap - 1;
          else if (r < record_count && line_allowed(r, index, 1)) begin
            if (seeded && next_random(b_random) % 4 == 0)
              b_gap = (next_random(b_random) % 64 == 0) ? 8 + next_random(b_random) % 32
                                                       : next_random(b_random) % 4;
            if (b_gap == 0)
              busy = 1;
          end
        end

        opb_valid <= busy;
        if (busy)
          opb_data <= mem[rec_base[r] + 2 + rec_a_lines[r] + index];
        else if (seeded)
          opb_data <= {next_random(b_random), next_random(b_random),
                       next_random(b_random), next_random(b_random)};
        b_rec  <= r;
        b_line <= index;
      end
    end
  end

  initial begin
    opa_valid = 1'b0;
    opa_data  = '0;
    opb_valid = 1'b0;
    opb_data  = '0;
    wait (loaded);
    a_random = seed_state(2);
    b_random = seed_state(3);
  end

  // ---------------------------------------------------------------------------
  // Store and completion readies
  // ---------------------------------------------------------------------------

  int unsigned st_random;
  int unsigned cpl_random;
  int          st_pause  = 0;
  int          cpl_pause = 0;
  int          pause_until = 0;

  initial begin
    st_ready  = 1'b1;
    cpl_ready = 1'b1;
    wait (loaded);
    st_random  = seed_state(4);
    cpl_random = seed_state(5);
  end

  // Random pauses come in bursts, with a rare long one
  function automatic int draw_pause(inout int unsigned state);
    if (next_random(state) % 128 == 0)
      return 16 + next_random(state) % 48;
    if (next_random(state) % 5 == 0)
      return 1 + next_random(state) % 4;
    return 0;
  endfunction

  always @(posedge clk) begin : ready_generator
    bit st_low;
    bit cpl_low;
    int r;

    if (loaded) begin
      st_low  = 0;
      cpl_low = 0;

      // A pause starts at the edge that accepts its beat
      r = next_store_record(st_rec);
      if (rst_n === 1'b1 && st_valid === 1'b1 && st_ready === 1'b1 && r < record_count
          && rec_pause_cycles[r] > 0 && !pause_started[r] && st_beat == rec_pause_beat[r]) begin
        pause_started[r] = 1;
        pause_until = cycle + rec_pause_cycles[r];
      end

      if (seeded) begin
        if (st_pause > 0)
          st_pause = st_pause - 1;
        else
          st_pause = draw_pause(st_random);
        st_low = st_pause > 0;
        if (cpl_pause > 0)
          cpl_pause = cpl_pause - 1;
        else
          cpl_pause = draw_pause(cpl_random);
        cpl_low = cpl_pause > 0;
      end
      st_ready  <= !(cycle < hold_st_until) && !(cycle < pause_until) && !st_low;
      cpl_ready <= !(cycle < hold_cpl_until) && !cpl_low;
    end
  end

  // ---------------------------------------------------------------------------
  // Store checker
  // ---------------------------------------------------------------------------

  function automatic int next_store_record(int r);
    while (r < record_count && !(rec_kind[r] == KIND_OPERATION && rec_beats[r] > 0))
      r = r + 1;
    return r;
  endfunction

  function automatic logic [127:0] byte_mask(logic [15:0] mask);
    logic [127:0] bits;
    for (int i = 0; i < 16; i++)
      bits[8*i +: 8] = {8{mask[i]}};
    return bits;
  endfunction

  int           st_epoch    = 0;
  bit           st_held     = 0;
  logic [127:0] st_held_data;
  logic [16:0]  st_held_ctl;

  always @(posedge clk) begin : store_checker
    int           r;
    int           beat;
    int           word;
    logic [127:0] expect_data;
    logic [15:0]  expect_mask;
    logic         expect_last;
    logic [127:0] care;

    if (loaded && !finishing) begin
      r    = st_rec;
      beat = st_beat;

      if (rst_n !== 1'b1) begin
        st_held <= 0;
        if (st_epoch != reset_epoch) begin
          st_epoch = reset_epoch;
          r    = survivor_rec;
          beat = 0;
        end
      end else begin
        r = next_store_record(r);

        if (st_held && !(st_valid === 1'b1 && {st_last, st_mask} === st_held_ctl && st_data === st_held_data))
          fail(r, "store beat changed or dropped before it was accepted");

        if (st_valid === 1'b1 && st_ready === 1'b1) begin
          beats_seen = beats_seen + 1;
          if (r >= record_count || r >= desc_rec) begin
            fail(-1, $sformatf("unexpected store beat data %032h mask %04h last %0d", st_data, st_mask, st_last));
          end else begin
            word        = rec_base[r] + 2 + rec_a_lines[r] + rec_b_lines[r] + 2 * beat;
            expect_data = mem[word];
            expect_mask = mem[word + 1][15:0];
            expect_last = mem[word + 1][16];
            care        = byte_mask(expect_mask);
            if (st_mask !== expect_mask || st_last !== expect_last || ((st_data ^ expect_data) & care) !== '0)
              fail(r, $sformatf("store beat %0d of %0d: data %032h mask %04h last %0d, expected data %032h mask %04h last %0d",
                                beat, rec_beats[r], st_data & byte_mask(st_mask), st_mask, st_last,
                                expect_data & care, expect_mask, expect_last));
            beat = beat + 1;
            if (beat >= rec_beats[r]) begin
              r    = next_store_record(r + 1);
              beat = 0;
            end
          end
        end

        st_held      <= st_valid === 1'b1 && st_ready !== 1'b1;
        st_held_data <= st_data;
        st_held_ctl  <= {st_last, st_mask};
      end

      st_rec  <= r;
      st_beat <= beat;
    end
  end

  // ---------------------------------------------------------------------------
  // Store streams by operation code, and operand lines before stores
  // ---------------------------------------------------------------------------

  // These checks use the descriptors alone and not the expected beats, so
  // that a case file and the unit cannot agree on a wrong stream count

  function automatic bit has_destination(int r);
    logic [3:0] code;
    if (rec_kind[r] != KIND_OPERATION)
      return 0;
    code = mem[rec_base[r]][3:0];
    return code inside {4'd1, 4'd2, 4'd4, 4'd5, 4'd6, 4'd7};
  endfunction

  function automatic int next_stream_record(int r);
    while (r < record_count && !has_destination(r))
      r = r + 1;
    return r;
  endfunction

  int stream_rec     = 0;   // descriptor whose store stream is open
  int stream_epoch   = 0;
  bit stream_flagged = 0;

  always @(posedge clk) begin : stream_checker
    int r;
    bit flagged;

    if (loaded && !finishing) begin
      r       = stream_rec;
      flagged = stream_flagged;

      if (rst_n !== 1'b1) begin
        if (stream_epoch != reset_epoch) begin
          stream_epoch = reset_epoch;
          r       = survivor_rec;
          flagged = 0;
        end
      end else begin
        r = next_stream_record(r);

        if (st_valid === 1'b1 && r < record_count && r < desc_rec && !operands_accepted(r) && !flagged) begin
          fail(r, $sformatf("store beat presented before every operand line was accepted: A line %0d.%0d, B line %0d.%0d",
                            a_rec, a_line, b_rec, b_line));
          flagged = 1;
        end

        if (st_valid === 1'b1 && st_ready === 1'b1) begin
          if (r >= record_count || r >= desc_rec) begin
            fail(-1, $sformatf("store beat while no accepted descriptor with a destination has an open stream: mask %04h last %0d",
                               st_mask, st_last));
          end else if (st_last === 1'b1) begin
            r       = next_stream_record(r + 1);
            flagged = 0;
          end
        end
      end

      stream_rec     <= r;
      stream_flagged <= flagged;
    end
  end

  // ---------------------------------------------------------------------------
  // Completion checker
  // ---------------------------------------------------------------------------

  function automatic int next_operation_record(int r);
    while (r < record_count && rec_kind[r] != KIND_OPERATION)
      r = r + 1;
    return r;
  endfunction

  int          cpl_epoch = 0;
  bit          cpl_held  = 0;
  logic [31:0] cpl_held_data;

  always @(posedge clk) begin : completion_checker
    int          r;
    logic [31:0] expected;

    if (loaded && !finishing) begin
      r = cpl_rec;

      if (rst_n !== 1'b1) begin
        cpl_held <= 0;
        if (cpl_epoch != reset_epoch) begin
          cpl_epoch = reset_epoch;
          r = survivor_rec;
        end
      end else begin
        r = next_operation_record(r);

        if (cpl_held && !(cpl_valid === 1'b1 && cpl_data === cpl_held_data))
          fail(r, "completion changed or dropped before it was accepted");

        if (cpl_valid === 1'b1 && r < record_count && r < desc_rec && !presented[r]) begin
          presented[r]     = 1;
          present_cycle[r] = cycle;
          if (st_rec <= r && rec_beats[r] > 0)
            fail(r, "completion presented before the last store beat of its result was accepted");
          else if (st_rec < r)
            fail(r, "completion presented before an older result's store beats were accepted");
          if (next_stream_record(stream_rec) == r)
            fail(r, "completion presented before its own store stream ended with st_last");
          else if (next_stream_record(stream_rec) < r)
            fail(r, "completion presented before an older descriptor's store stream ended with st_last");
        end

        if (cpl_valid === 1'b1 && cpl_ready === 1'b1) begin
          if (r >= record_count || r >= desc_rec) begin
            fail(-1, $sformatf("unexpected completion %08h", cpl_data));
          end else begin
            expected = mem[rec_base[r] + 1][31:0];
            if (cpl_data !== expected)
              fail(r, $sformatf("completion %08h, expected %08h", cpl_data, expected));
            if (rec_pause_cycles[r] > 0 && !pause_started[r])
              fail(r, $sformatf("store pause at beat %0d never started", rec_pause_beat[r]));
            completions = completions + 1;
            r = next_operation_record(r + 1);
          end
        end

        cpl_held      <= cpl_valid === 1'b1 && cpl_ready !== 1'b1;
        cpl_held_data <= cpl_data;
      end

      cpl_rec <= r;
    end
  end

  // ---------------------------------------------------------------------------
  // Port rules at reset, unknown outputs, progress and the end of the run
  // ---------------------------------------------------------------------------

  bit rst_low_before   = 0;
  bit reset_done_once  = 0;
  int stall_cycles     = 0;
  int last_completions = 0;
  int last_epoch       = 0;
  int drain            = 0;

  always @(posedge clk) begin : port_monitor
    int high;

    if (loaded && !finishing) begin
      // Reset sequence
      if (rst_n !== 1'b1) begin
        if (rst_low_before && {desc_ready, opa_ready, opb_ready, st_valid, cpl_valid} !== 5'b0)
          fail(-1, $sformatf("rst_n low: desc_ready %b opa_ready %b opb_ready %b st_valid %b cpl_valid %b, expected all 0",
                             desc_ready, opa_ready, opb_ready, st_valid, cpl_valid));
        rst_low_before <= 1;
        rst_high_edges <= 0;
      end else begin
        high = rst_high_edges + 1;
        if (high < FIRST_TRANSFER_EDGE && {desc_ready, opa_ready, opb_ready, st_valid, cpl_valid} !== 5'b0)
          fail(-1, $sformatf("reset sequence edge %0d after rst_n high: desc_ready %b opa_ready %b opb_ready %b st_valid %b cpl_valid %b, expected all 0",
                             high, desc_ready, opa_ready, opb_ready, st_valid, cpl_valid));
        if (high == FIRST_TRANSFER_EDGE) begin
          reset_done_once <= 1;
          if ({desc_ready, opa_ready, opb_ready} !== 3'b111)
            fail(-1, $sformatf("first cycle after the reset sequence: desc_ready %b opa_ready %b opb_ready %b, expected all 1",
                               desc_ready, opa_ready, opb_ready));
        end
        rst_low_before <= 0;
        if (rst_high_edges < 16)
          rst_high_edges <= high;
      end

      // Control outputs are never unknown once the first reset sequence has ended
      if ((reset_done_once || rst_high_edges >= FIRST_TRANSFER_EDGE - 1)
          && $isunknown({desc_ready, opa_ready, opb_ready, st_valid, st_last, cpl_valid}))
        fail(-1, $sformatf("unknown control output: desc_ready %b opa_ready %b opb_ready %b st_valid %b st_last %b cpl_valid %b",
                           desc_ready, opa_ready, opb_ready, st_valid, st_last, cpl_valid));

      // Progress, not counted while a channel hold is in force
      if (completions != last_completions || reset_epoch != last_epoch
          || cycle < hold_st_until || cycle < hold_cpl_until)
        stall_cycles <= 0;
      else
        stall_cycles <= stall_cycles + 1;
      last_completions <= completions;
      last_epoch       <= reset_epoch;
      if (stall_cycles > PROGRESS_TIMEOUT) begin
        fail(cpl_rec, $sformatf("no progress for %0d cycles: next descriptor record %0d, A line %0d.%0d, B line %0d.%0d, store record %0d beat %0d",
                                PROGRESS_TIMEOUT, desc_rec, a_rec, a_line, b_rec, b_line, st_rec, st_beat));
        finish_run();
      end

      if (cycle > watchdog) begin
        fail(cpl_rec, $sformatf("watchdog: run longer than %0d cycles", watchdog));
        finish_run();
      end

      if (failures >= MAX_FAILURES)
        finish_run();

      // Drain: every record done, then a quiet period for stray beats and completions
      if (desc_done && cpl_rec >= record_count && st_rec >= record_count
          && a_rec >= record_count && b_rec >= record_count) begin
        drain <= drain + 1;
        if (drain >= DRAIN_CYCLES) begin
          if (next_stream_record(stream_rec) < record_count)
            fail(next_stream_record(stream_rec), "descriptor with a destination never ended a store stream");
          finish_run();
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Figures of the workload run
  // ---------------------------------------------------------------------------

  task automatic report_burst(int burst, string name);
    int first;
    int last;
    int words;
    real rate;

    first = -1;
    last  = -1;
    words = 0;
    for (int r = 0; r < record_count; r++) begin
      if (rec_kind[r] == KIND_OPERATION && rec_flags[r][FLAG_MEASURE] && rec_burst[r] == burst) begin
        if (!presented[r]) begin
          fail(r, $sformatf("measured operation of %s never completed", name));
          return;
        end
        if (first < 0)
          first = r;
        else
          words = words + rec_words[r];
        last = r;
      end
    end
    if (first < 0) begin
      if (test_name == "workload")
        fail(-1, $sformatf("no measured burst for %s", name));
      return;
    end
    if (present_cycle[last] <= present_cycle[first]) begin
      fail(first, $sformatf("burst for %s is too short to measure", name));
      return;
    end
    rate = real'(words) / real'(present_cycle[last] - present_cycle[first]);
    $display("FIGURE %s %0.3f", name, rate);
  endtask

  task automatic report_figures();
    int longest;
    bit found;
    int first;
    int last;

    if (failures > 0 && !desc_done)
      return;
    report_burst(BURST_ADD, "add_words_per_cycle");
    report_burst(BURST_MOVE, "move_words_per_cycle");

    found   = 0;
    longest = 0;
    for (int r = 0; r < record_count; r++) begin
      if (rec_kind[r] == KIND_OPERATION && rec_flags[r][FLAG_MEASURE] && rec_burst[r] == BURST_MUL) begin
        if (!presented[r]) begin
          fail(r, "measured MUL never completed");
        end else begin
          found = 1;
          if (present_cycle[r] - accept_cycle[r] > longest)
            longest = present_cycle[r] - accept_cycle[r];
        end
      end
    end
    if (found)
      $display("FIGURE mul_cycles %0d", longest);
    else if (test_name == "workload")
      fail(-1, "no measured MUL");

    // Window of the measured operations for the power run, edge k at (k + 0.5) periods
    first = -1;
    last  = -1;
    for (int r = 0; r < record_count; r++) begin
      if (rec_kind[r] == KIND_OPERATION && rec_flags[r][FLAG_MEASURE] && presented[r]) begin
        if (first < 0)
          first = r;
        last = r;
      end
    end
    if (first >= 0) begin
      $display("FIGURE burst_start_ns %0.3f", (accept_cycle[first] + 0.5) * period_ns);
      $display("FIGURE burst_end_ns %0.3f", (present_cycle[last] + 0.5) * period_ns);
    end
  endtask

endmodule

// =============================================================================
// Bench top
// =============================================================================

module dsu_tb;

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

  dsu_tb_env env (.*);

endmodule
