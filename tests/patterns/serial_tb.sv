// ======================================================================
// serial_tb.sv  Tester cycles from the STIL file at the level's pins
// ======================================================================

`timescale 1ns / 1ps

module serial_tb;

  localparam int ERROR_LIMIT = 20;

  `include "harness.svh"

  // ----------------------------------------------------------------------
  // Cycle data
  // ----------------------------------------------------------------------

  int    data_file;
  string data_path;
  int    run_count;
  int    faults [$];
  int    cycles;
  int    period;
  int    drive;
  int    strobe;
  int    rise;
  int    fall;
  int    seed;

  int              scramble;
  logic [INS-1:0]  values;
  logic [INS-1:0]  pulses;
  logic [OUTS-1:0] expected;
  logic [OUTS-1:0] care;

  function automatic void read_runs(string path);
    int file;
    int fields;
    int fault;

    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "SERIAL FAIL: cannot open %s", path);
    end
    fields = $fscanf(file, "%d", run_count);
    for (int run = 0; run < run_count; run++) begin
      fields += $fscanf(file, "%d", fault);
      faults.push_back(fault);
    end
    $fclose(file);
    if (fields != run_count + 1) begin
      $fatal(1, "SERIAL FAIL: %s unreadable", path);
    end
  endfunction

  function automatic void open_cycles();
    int fields;

    if (data_file != 0) begin
      $fclose(data_file);
    end
    data_file = $fopen(data_path, "r");
    if (data_file == 0) begin
      $fatal(1, "SERIAL FAIL: cannot open %s", data_path);
    end
    fields = $fscanf(data_file, "%d %d %d %d %d %d\n", cycles, period, drive, strobe, rise, fall);
    if (fields != 6) begin
      $fatal(1, "SERIAL FAIL: header of %s unreadable", data_path);
    end
  endfunction

  function automatic bit read_cycle();
    int fields;

    fields = $fscanf(data_file, "%d %h %h %h %h\n", scramble, values, pulses, expected, care);
    return fields == 5;
  endfunction

  // ----------------------------------------------------------------------
  // Cycles
  // ----------------------------------------------------------------------

  // Each cycle drives the inputs at the drive time with every clock low,
  // compares the outputs at the strobe, and pulses the clocks that the
  // cycle marks. Before each capture the SRAMs take the random contents
  // that the direct-load bench gives the same pattern (scramble holds
  // the pattern's place in the set, plus one).
  longint compared   = 0;
  longint mismatches = 0;
  int     detections;
  int     unknowns;

  task automatic play(int fault);
    logic [OUTS-1:0] seen;
    logic [OUTS-1:0] differ;

    patsim::fault = fault;
    detections = 0;
    unknowns = 0;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      if (!read_cycle()) begin
        $fatal(1, "SERIAL FAIL: cycle %0d of %s unreadable", cycle, data_path);
      end
      if (scramble) begin
        void'($urandom(seed * 1000003 + scramble - 1));
        scramble_memories();
      end
      #(drive / 1000.0);
      in_value = values;
      #((strobe - drive) / 1000.0);
      seen = out_seen;
      differ = (seen ^ expected) & care;
      if (fault < 0) begin
        compared += $countones(care);
      end
      if (differ !== '0) begin
        for (int bit_index = 0; bit_index < OUTS; bit_index++) begin
          if (care[bit_index] && seen[bit_index] !== expected[bit_index]) begin
            if ($isunknown(seen[bit_index])) begin
              unknowns++;
            end else begin
              detections++;
            end
            if (fault < 0) begin
              if (mismatches < ERROR_LIMIT) begin
                $display("MISMATCH %0d %0d expected %b seen %b", cycle, bit_index, expected[bit_index],
                         seen[bit_index]);
              end
              mismatches++;
            end
          end
        end
      end
      #((rise - strobe) / 1000.0);
      in_value = values | pulses;
      #((fall - rise) / 1000.0);
      in_value = values;
      #((period - fall) / 1000.0);
    end
    $display("FAULTRUN %0d pattern chain detections %0d unknown %0d", fault, detections, unknowns);
  endtask

  initial begin
    string runs_path;

    if (!$value$plusargs("data=%s", data_path) || !$value$plusargs("runs=%s", runs_path)) begin
      $fatal(1, "SERIAL FAIL: no +data or +runs file");
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    read_runs(runs_path);
    for (int run = 0; run < run_count; run++) begin
      open_cycles();
      play(faults[run]);
    end
    $display("SERIAL DONE runs %0d cycles %0d compared %0d mismatches %0d", run_count, cycles, compared,
             mismatches);
    $finish;
  end

endmodule
