// =============================================================================
// dsu_pattern_tb.sv  Scan patterns applied to the routed netlist
// =============================================================================

`timescale 1ns/1ps

module dsu_pattern_tb;

  localparam int INPUT_BITS  = 407;
  localparam int OUTPUT_BITS = 198;
  localparam int SCAN_BITS   = 16;
  localparam int FILE_BITS   = 512;

  // ---------------------------------------------------------------------------
  // Ports
  // ---------------------------------------------------------------------------

  logic                   clk = 1'b0;
  logic [INPUT_BITS-1:0]  drive = '0;
  wire  [OUTPUT_BITS-1:0] observe;

  wire          rst_n       = drive[0];
  wire          scan_en     = drive[1];
  wire          desc_valid  = drive[2];
  wire          cpl_ready   = drive[3];
  wire          opa_valid   = drive[4];
  wire          opb_valid   = drive[5];
  wire          st_ready    = drive[6];
  wire [15:0]   scan_in     = drive[22:7];
  wire [127:0]  desc_data   = drive[150:23];
  wire [127:0]  opa_data    = drive[278:151];
  wire [127:0]  opb_data    = drive[406:279];

  wire          cpl_valid;
  wire          desc_ready;
  wire          opa_ready;
  wire          opb_ready;
  wire          st_valid;
  wire          st_last;
  wire [31:0]   cpl_data;
  wire [15:0]   scan_out;
  wire [127:0]  st_data;
  wire [15:0]   st_mask;

  assign observe = {st_mask, st_data, scan_out, cpl_data, st_last, st_valid, opb_ready, opa_ready,
                    desc_ready, cpl_valid};

  dsu u_dsu (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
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
    .st_ready   (st_ready)
  );

  // ---------------------------------------------------------------------------
  // Port bit names, in the order of drive and observe
  // ---------------------------------------------------------------------------

  string input_names [];
  string output_names [];
  int    input_position [string];
  int    output_position [string];

  function automatic void name_bus(ref string names[], input int first, input string bus, input int width);
    for (int k = 0; k < width; k++) begin
      names[first + k] = (width == 1) ? bus : $sformatf("%s[%0d]", bus, k);
    end
  endfunction

  initial begin
    input_names = new[INPUT_BITS];
    output_names = new[OUTPUT_BITS];
    name_bus(input_names, 0, "rst_n", 1);
    name_bus(input_names, 1, "scan_en", 1);
    name_bus(input_names, 2, "desc_valid", 1);
    name_bus(input_names, 3, "cpl_ready", 1);
    name_bus(input_names, 4, "opa_valid", 1);
    name_bus(input_names, 5, "opb_valid", 1);
    name_bus(input_names, 6, "st_ready", 1);
    name_bus(input_names, 7, "scan_in", 16);
    name_bus(input_names, 23, "desc_data", 128);
    name_bus(input_names, 151, "opa_data", 128);
    name_bus(input_names, 279, "opb_data", 128);
    name_bus(output_names, 0, "cpl_valid", 1);
    name_bus(output_names, 1, "desc_ready", 1);
    name_bus(output_names, 2, "opa_ready", 1);
    name_bus(output_names, 3, "opb_ready", 1);
    name_bus(output_names, 4, "st_valid", 1);
    name_bus(output_names, 5, "st_last", 1);
    name_bus(output_names, 6, "cpl_data", 32);
    name_bus(output_names, 38, "scan_out", 16);
    name_bus(output_names, 54, "st_data", 128);
    name_bus(output_names, 182, "st_mask", 16);
    foreach (input_names[k]) input_position[input_names[k]] = k;
    foreach (output_names[k]) output_position[output_names[k]] = k;
  end

  // ---------------------------------------------------------------------------
  // Vector file header
  // ---------------------------------------------------------------------------

  string       vector_file;
  int          handle;
  int          input_map [];
  int          output_map [];
  int          shift_input_map [];
  int          shift_output_map [];
  int          stop_after;
  int          report_limit;
  int          fault;

  task automatic fail_setup(input string message);
    $display("PATTERNS FAIL %s", message);
    $fatal(1);
  endtask

  task automatic read_names(input string keyword, input int count, input bit is_input,
                            ref int map[], ref bit seen[]);
    string word;
    int    number;
    if ($fscanf(handle, " %s %d", word, number) != 2 || word != keyword) begin
      fail_setup($sformatf("vector file %s: no %s line", vector_file, keyword));
    end
    if (number != count) begin
      fail_setup($sformatf("vector file has %0d %s, the testbench %0d", number, keyword, count));
    end
    for (int k = 0; k < number; k++) begin
      if ($fscanf(handle, " %s", word) != 1) begin
        fail_setup($sformatf("vector file: %s list ends early", keyword));
      end
      if (is_input ? !input_position.exists(word) : !output_position.exists(word)) begin
        fail_setup($sformatf("vector file: %s %s is no port bit of the testbench", keyword, word));
      end
      map[k] = is_input ? input_position[word] : output_position[word];
      if (seen[map[k]]) begin
        fail_setup($sformatf("vector file: %s %s given twice", keyword, word));
      end
      seen[map[k]] = 1'b1;
    end
  endtask

  task automatic read_header();
    string word;
    int    character;
    bit    input_seen [];
    bit    output_seen [];
    bit    shift_input_seen [];
    bit    shift_output_seen [];

    // Comment lines
    character = $fgetc(handle);
    while (character == "#") begin
      while (character != "\n" && character != -1) character = $fgetc(handle);
      character = $fgetc(handle);
    end
    if (character == -1 || $ungetc(character, handle) == -1) begin
      fail_setup($sformatf("vector file %s is empty", vector_file));
    end

    if ($fscanf(handle, " clock %s", word) != 1 || word != "clk") begin
      fail_setup("vector file: the clock is not clk");
    end

    input_map = new[INPUT_BITS];
    output_map = new[OUTPUT_BITS];
    shift_input_map = new[SCAN_BITS];
    shift_output_map = new[SCAN_BITS];
    input_seen = new[INPUT_BITS];
    output_seen = new[OUTPUT_BITS];
    shift_input_seen = new[INPUT_BITS];
    shift_output_seen = new[OUTPUT_BITS];
    read_names("inputs", INPUT_BITS, 1, input_map, input_seen);
    read_names("outputs", OUTPUT_BITS, 0, output_map, output_seen);
    read_names("shift_inputs", SCAN_BITS, 1, shift_input_map, shift_input_seen);
    read_names("shift_outputs", SCAN_BITS, 0, shift_output_map, shift_output_seen);
  endtask

  // ---------------------------------------------------------------------------
  // Cycles
  // ---------------------------------------------------------------------------

  logic [FILE_BITS-1:0]   file_inputs;
  logic [FILE_BITS-1:0]   file_expected;
  logic [FILE_BITS-1:0]   file_mask;
  logic [OUTPUT_BITS-1:0] expected;
  logic [OUTPUT_BITS-1:0] mask;
  logic [OUTPUT_BITS-1:0] difference;
  logic                   pulse;

  longint unsigned cycles;
  longint unsigned compares;
  longint unsigned mismatches;
  longint unsigned file_cycles;
  longint unsigned file_compares;
  longint unsigned first_cycle;
  int              pattern;
  int              call;
  string           procedure;
  int              first_pattern;
  string           first_port;
  bit              ended;
  bit              stopped;

  task automatic bad_record(input string message);
    $display("PATTERNS FAIL vector file %s, record after cycle %0d: %s", vector_file, cycles, message);
    $fatal(1);
  endtask

  initial begin
    int kind;

    if (!$value$plusargs("vectors=%s", vector_file)) begin
      fail_setup("no +vectors=FILE");
    end
    if (!$value$plusargs("stop_after=%d", stop_after)) stop_after = 0;
    if (!$value$plusargs("report=%d", report_limit)) report_limit = 20;
    if (!$value$plusargs("fault=%d", fault)) fault = 0;
    handle = $fopen(vector_file, "r");
    if (handle == 0) begin
      fail_setup($sformatf("cannot open %s", vector_file));
    end
    #1;
    read_header();

    cycles = 0;
    compares = 0;
    mismatches = 0;
    pattern = 0;
    call = 0;
    procedure = "none";
    ended = 0;
    stopped = 0;

    while (!ended && !stopped) begin
      kind = $fgetc(handle);
      case (kind)
        " ", "\n", "\r", "\t": continue;
        -1: bad_record("file ends without its end record");

        "P": begin
          if ($fscanf(handle, " %d %d %s", pattern, call, procedure) != 3) bad_record("bad P record");
          continue;
        end

        "E": begin
          if ($fscanf(handle, " %d %d", file_cycles, file_compares) != 2) bad_record("bad E record");
          ended = 1;
          continue;
        end

        "F": begin
          file_inputs = '0;
          file_expected = '0;
          file_mask = '0;
          if ($fscanf(handle, " %b %h %h %h", pulse, file_inputs, file_expected, file_mask) != 4) begin
            bad_record("bad F record");
          end
          if ((file_inputs >> INPUT_BITS) != '0 || ((file_expected | file_mask) >> OUTPUT_BITS) != '0) begin
            bad_record("F record wider than the ports");
          end
          for (int k = 0; k < INPUT_BITS; k++) drive[input_map[k]] = file_inputs[k];
          for (int k = 0; k < OUTPUT_BITS; k++) begin
            expected[output_map[k]] = file_expected[k];
            mask[output_map[k]] = file_mask[k];
          end
        end

        "S": begin
          file_inputs = '0;
          file_expected = '0;
          file_mask = '0;
          if ($fscanf(handle, " %b %h %h %h", pulse, file_inputs, file_expected, file_mask) != 4) begin
            bad_record("bad S record");
          end
          if (((file_inputs | file_expected | file_mask) >> SCAN_BITS) != '0) begin
            bad_record("S record wider than the scan ports");
          end
          expected = '0;
          mask = '0;
          for (int k = 0; k < SCAN_BITS; k++) begin
            drive[shift_input_map[k]] = file_inputs[k];
            expected[shift_output_map[k]] = file_expected[k];
            mask[shift_output_map[k]] = file_mask[k];
          end
        end

        default: bad_record($sformatf("unknown record type %0d", kind));
      endcase

      // Inputs at 0 ns, strobe at 4 ns, clock pulse from 5 ns to 9 ns
      #4;
      difference = (observe ^ expected) & mask;
      compares += $countones(mask);
      if (difference != '0) begin
        for (int k = 0; k < OUTPUT_BITS; k++) begin
          if (difference[k]) begin
            if (mismatches == 0) begin
              first_cycle = cycles;
              first_pattern = pattern;
              first_port = output_names[k];
            end
            mismatches++;
            if (mismatches <= report_limit) begin
              $display("MISMATCH cycle %0d pattern %0d call %0d (%s) port %s expected %b got %b",
                       cycles, pattern, call, procedure, output_names[k], expected[k], observe[k]);
            end
          end
        end
        if (stop_after != 0 && mismatches >= stop_after) stopped = 1;
      end
      #1;
      if (pulse) clk = 1'b1;
      #4;
      clk = 1'b0;
      #1;
      cycles++;
    end
    $fclose(handle);

    // Verdict
    if (stopped) begin
      $display("PATTERNS FAIL fault %0d: stopped after %0d mismatches in %0d cycles, first mismatch cycle %0d pattern %0d port %s",
               fault, mismatches, cycles, first_cycle, first_pattern, first_port);
    end else if (cycles != file_cycles || compares != file_compares) begin
      $display("PATTERNS FAIL fault %0d: %0d cycles and %0d compares run, the vector file has %0d and %0d",
               fault, cycles, compares, file_cycles, file_compares);
    end else if (mismatches != 0) begin
      $display("PATTERNS FAIL fault %0d: %0d cycles, %0d compares, %0d mismatches, first mismatch cycle %0d pattern %0d port %s",
               fault, cycles, compares, mismatches, first_cycle, first_pattern, first_port);
    end else begin
      $display("PATTERNS PASS fault %0d: %0d cycles, %0d compares, 0 mismatches", fault, cycles, compares);
    end
    $finish;
  end

endmodule
