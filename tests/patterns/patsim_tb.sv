// ======================================================================
// patsim_tb.sv  Scan patterns applied by direct load
// ======================================================================

`timescale 1ns / 1ps

module patsim_tb;

  localparam int ERROR_LIMIT = 20;

  logic clk_core    = 1'b0;
  logic clk_reg     = 1'b0;
  logic scan_enable = 1'b0;
  logic test_mode   = 1'b1;

  `include "harness.svh"

  // ----------------------------------------------------------------------
  // Pattern data
  // ----------------------------------------------------------------------

  logic [CELLS-1:0]    load_state;
  logic [SEGMENTS-1:0] load_stream [SHIFTS];
  logic [CELLS-1:0]   unload_value;
  logic [CELLS-1:0]   unload_care;
  logic [INPUTS-1:0]  pi_next;
  logic [OUTPUTS-1:0] po_value;
  logic [OUTPUTS-1:0] po_care;

  int    pattern_index;
  int    pulses;
  int    clock_code;
  int    test_mode_code;
  int    scan_enable_code;
  int    fault;
  string data_path;
  int    data_file;

  function automatic bit read_record();
    int fields;

    fields = $fscanf(data_file, "%d %d %d %d %d %d\n", pattern_index, pulses, clock_code, test_mode_code,
                     scan_enable_code, fault);
    if (fields != 6) begin
      return 0;
    end
    fields = $fscanf(data_file, "%h\n", load_state);
    for (int shift = 0; shift < SHIFTS; shift++) begin
      fields += $fscanf(data_file, "%h\n", load_stream[shift]) - 1;
    end
    fields += $fscanf(data_file, "%h\n", unload_value);
    fields += $fscanf(data_file, "%h\n", unload_care);
    fields += $fscanf(data_file, "%h\n", pi_next);
    fields += $fscanf(data_file, "%h\n", po_value);
    fields += $fscanf(data_file, "%h\n", po_care);
    return fields == 6;
  endfunction

  // ----------------------------------------------------------------------
  // Compare
  // ----------------------------------------------------------------------

  // A bit mismatches when the expected value is given and the bench sees
  // anything else, an unknown included. In a fault run only a known
  // opposite value counts as a detection.
  longint compared     = 0;
  longint po_bits      = 0;
  longint unload_bits  = 0;
  longint mismatches   = 0;
  longint load_errors  = 0;
  int     reported     = 0;
  int     detections   = 0;
  int     unknowns     = 0;
  bit     record_seen  = 0;

  task automatic compare_po();
    logic [OUTPUTS-1:0] seen;

    seen = po_seen;
    if (record_seen) begin
      $display("SEEN %0d po %b", pattern_index, seen);
    end
    po_bits += $countones(po_care);
    compared += $countones(po_care);
    if (((seen ^ po_value) & po_care) !== '0) begin
      for (int bit_index = 0; bit_index < OUTPUTS; bit_index++) begin
        if (po_care[bit_index] && seen[bit_index] !== po_value[bit_index]) begin
          note(bit_index, "po", po_value[bit_index], seen[bit_index]);
        end
      end
    end
  endtask

  task automatic compare_unload();
    logic [CELLS-1:0] seen;

    sample_cells(seen);
    if (record_seen) begin
      $display("SEEN %0d unload %b", pattern_index, seen);
    end
    unload_bits += $countones(unload_care);
    compared += $countones(unload_care);
    if (((seen ^ unload_value) & unload_care) !== '0) begin
      for (int bit_index = 0; bit_index < CELLS; bit_index++) begin
        if (unload_care[bit_index] && seen[bit_index] !== unload_value[bit_index]) begin
          note(bit_index, "unload", unload_value[bit_index], seen[bit_index]);
        end
      end
    end
  endtask

  task automatic note(int bit_index, string kind, logic expected, logic seen);
    if ($isunknown(seen)) begin
      unknowns++;
    end else begin
      detections++;
    end
    mismatches++;
    if (fault < 0 && reported < ERROR_LIMIT) begin
      $display("MISMATCH %0d %s %0d expected %b seen %b", pattern_index, kind, bit_index, expected, seen);
      reported++;
    end
  endtask

  // ----------------------------------------------------------------------
  // Patterns
  // ----------------------------------------------------------------------

  // The chains are cut into pieces of at most SHIFTS cells. The SI net of
  // each piece's first cell is forced and every chain shifts SHIFTS times
  // with scan_en high, so each piece fills from its own head. The clocks
  // end low with every clock gate's latch open, and the states are read
  // back before the capture.
  //
  // A fault is switched on while the last load pulse is high. Switched on
  // with the clocks low, a clock pin stuck at 1 would see a rising edge
  // that the tester never gives.
  task automatic load_cells(int fault);
    logic [CELLS-1:0] loaded;

    scan_enable = 1'b1;
    test_mode   = 1'b1;
    hold_heads();
    for (int shift = 0; shift < SHIFTS; shift++) begin
      head_value = load_stream[shift];
      #4;
      clk_core = 1'b1;
      clk_reg  = 1'b1;
      #2;
      if (shift == SHIFTS - 1) begin
        patsim::fault = fault;
      end
      #3;
      clk_core = 1'b0;
      clk_reg  = 1'b0;
      #1;
    end
    free_heads();
    #1;
    sample_cells(loaded);
    if (loaded !== load_state) begin
      for (int bit_index = 0; bit_index < CELLS; bit_index++) begin
        if (loaded[bit_index] !== load_state[bit_index]) begin
          if (load_errors < ERROR_LIMIT) begin
            $display("LOAD %0d %0d", pattern_index, bit_index);
          end
          load_errors++;
        end
      end
    end
  endtask

  task automatic pulse(int code);
    #5;
    if (code == 2) clk_reg = 1'b1; else clk_core = 1'b1;
    #5;
    clk_core = 1'b0;
    clk_reg  = 1'b0;
  endtask

  int patterns = 0;
  int seed;
  int runs;

  initial begin
    if (!$value$plusargs("data=%s", data_path)) begin
      $fatal(1, "PATSIM FAIL: no +data file");
    end
    record_seen = $test$plusargs("record");
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    data_file = $fopen(data_path, "r");
    if (data_file == 0) begin
      $fatal(1, "PATSIM FAIL: cannot open %s", data_path);
    end
    if ($fscanf(data_file, "%d\n", runs) != 1) begin
      $fatal(1, "PATSIM FAIL: no run count in %s", data_path);
    end

    for (int run = 0; run < runs; run++) begin
      if (!read_record()) begin
        $fatal(1, "PATSIM FAIL: record %0d of %s unreadable", run, data_path);
      end
      detections = 0;
      unknowns = 0;

      load_cells(fault);

      scan_enable = scan_enable_code[0];
      test_mode   = (test_mode_code == 2) ? 1'bx : test_mode_code[0];
      pi_value    = pi_next;
      // Seeded by the pattern, so a pattern sees the same memories in
      // every shard and every fault run.
      void'($urandom(seed * 1000003 + pattern_index));
      scramble_memories();
      #2;
      compare_po();

      for (int count = 0; count < pulses; count++) begin
        pulse(clock_code);
      end
      #1;
      compare_unload();
      patsim::fault = -1;
      if (fault >= 0) begin
        $display("FAULTRUN %0d pattern %0d detections %0d unknown %0d", fault, pattern_index, detections,
                 unknowns);
      end
      patterns++;
    end
    $fclose(data_file);

    $display("PATSIM DONE patterns %0d compared %0d po %0d unload %0d mismatches %0d load_errors %0d",
             patterns, compared, po_bits, unload_bits, mismatches, load_errors);
    $finish;
  end

endmodule
