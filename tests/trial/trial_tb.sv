// ======================================================================
// trial_tb.sv  Partition inv_done pulse, released and trial
// ======================================================================

`timescale 1ns / 1ps

module trial_tb;

  import dcu_pkg::*;

  localparam logic [2:0] CORE         = 3'd3;
  localparam int         RESET_CYCLES = 20;
  localparam int         SETTLE_EDGES = 4;
  localparam int         TIMEOUT      = 200;
  localparam int         RANDOM_SLOTS = 400;

  // Lines 0 and 1 share a block (sets 0x15 and 0x16), line 2 is alone.
  localparam logic [ADDR_W-1:0] LINES [3] = '{40'h21_0000_0150, 40'h34_0000_0160, 40'h47_0000_0400};

  // ----------------------------------------------------------------------
  // Partition and its ports
  // ----------------------------------------------------------------------

  logic clk_core = 1'b1;

  always #0.5555 clk_core = !clk_core;

  logic                  rst_n = 1'b0;
  logic                  core_req_valid = 1'b0;
  logic [THREADS-1:0]    core_req_ready;
  logic                  core_req_store_ready;
  logic [2:0]            core_req_thread = '0;
  logic [ADDR_W-1:0]     core_req_addr = '0;
  logic                  core_rsp_valid;
  logic [2:0]            core_rsp_thread;
  logic [63:0]           core_rsp_rdata;
  logic                  core_rsp_error;
  logic [THREADS-1:0]    core_store_pending;
  logic                  req_valid;
  logic [REQ_W-1:0]      req_data;
  logic                  req_credit = 1'b0;
  logic                  rtn_valid = 1'b0;
  logic [RTN_W-1:0]      rtn_data = '0;
  logic                  inv_done;
  logic [3:0]            scan_out;

  dcu_part dut (
    .clk_core,
    .rst_n,
    .core_id        (CORE),
    .core_req_valid,
    .core_req_ready,
    .core_req_store_ready,
    .core_req_store (1'b0),
    .core_req_thread,
    .core_req_addr,
    .core_req_wdata (64'b0),
    .core_req_mask  (8'b0),
    .core_rsp_valid,
    .core_rsp_thread,
    .core_rsp_rdata,
    .core_rsp_error,
    .core_store_pending,
    .req_valid,
    .req_data,
    .req_credit,
    .rtn_valid,
    .rtn_data,
    .inv_done,
    .scan_en        (1'b0),
    .scan_in        (4'b0),
    .scan_out
  );

  bit trial;
  int minimum_high;
  int errors = 0;

  task automatic check(bit condition, string message);
    if (!condition) begin
      errors++;
      $display("TRIAL-BENCH FAIL: %s", message);
    end
  endtask

  // ----------------------------------------------------------------------
  // inv_done against the invalidations captured
  // ----------------------------------------------------------------------

  // For an invalidation captured on edge C the released partition holds
  // inv_done high for the one cycle after edge C + 1. The trial adds the
  // cycle after edge C + 2, and pulses that meet merge. Outputs are read
  // at the falling edge, so no zero-delay netlist race can move them.
  int         edges = 0;
  int         check_from = -1;
  logic [2:0] captures = '0;

  int invalidations = 0;
  int cycles_checked = 0;
  int high_checked = 0;
  int pulses_checked = 0;
  int mismatches = 0;
  bit expected_last = 1'b0;

  always @(posedge clk_core) begin
    edges++;
    captures <= {captures[1:0], rtn_valid === 1'b1 && rtn_data[RTN_KIND_HI:RTN_KIND_LO] == RTN_INV};
    if (rtn_valid === 1'b1 && rtn_data[RTN_KIND_HI:RTN_KIND_LO] == RTN_INV) begin
      invalidations++;
    end
  end

  always @(negedge clk_core) begin
    bit expected;

    expected = trial ? (captures[1] || captures[2]) : captures[1];
    if (check_from >= 0 && edges >= check_from) begin
      cycles_checked++;
      if (expected) begin
        high_checked++;
      end
      if (expected && !expected_last) begin
        pulses_checked++;
      end
      if (inv_done !== expected) begin
        mismatches++;
        if (mismatches <= 12) begin
          $display("TRIAL-BENCH FAIL: inv_done %b after edge %0d, expected %b (captures %b)",
                   inv_done, edges, expected, captures);
        end
      end
    end
    expected_last = expected;
  end

  // ----------------------------------------------------------------------
  // Top queue and core monitors
  // ----------------------------------------------------------------------

  // Each request leaves the top queue at once, and its credit comes
  // back for the next cycle.
  logic [REQ_W-1:0] requests [$];
  int               responses [$];

  always @(negedge clk_core) begin
    req_credit <= 1'b0;
    if (req_valid === 1'b1) begin
      requests.push_back(req_data);
      req_credit <= 1'b1;
    end
    if (core_rsp_valid === 1'b1) begin
      responses.push_back(core_rsp_thread);
    end
  end

  // ----------------------------------------------------------------------
  // Return port
  // ----------------------------------------------------------------------

  // One call is one return cycle.
  task automatic drive(logic valid, logic [RTN_W-1:0] packet);
    @(negedge clk_core);
    rtn_valid = valid;
    rtn_data  = packet;
  endtask

  task automatic idle(int cycles);
    repeat (cycles) drive(1'b0, '0);
  endtask

  // Pair p of core c is {valid, way} at [12c + 3p + 2 : 12c + 3p].
  function automatic logic [RTN_W-1:0] invalidation(logic [4:0] base, logic [CORES-1:0][3:0][2:0] pairs);
    logic [RTN_W-1:0] packet;

    packet = '0;
    packet[RTN_KIND_HI:RTN_KIND_LO] = RTN_INV;
    packet[RTN_INVID_HI:RTN_INVID_LO] = 8'(invalidations);
    packet[RTN_BASE_HI:RTN_BASE_LO] = base;
    packet[RTN_PAIRS_W * CORES - 1:0] = pairs;
    return packet;
  endfunction

  function automatic logic [RTN_W-1:0] other(logic [1:0] kind, logic [2:0] core, logic epoch);
    logic [RTN_W-1:0] packet;

    packet = RTN_W'({$urandom, $urandom, $urandom, $urandom, $urandom});
    packet[RTN_KIND_HI:RTN_KIND_LO] = kind;
    packet[RTN_CORE_HI:RTN_CORE_LO] = core;
    packet[RTN_EPOCH] = epoch;
    return packet;
  endfunction

  // ----------------------------------------------------------------------
  // Lines held by this core
  // ----------------------------------------------------------------------

  logic [1:0] ways [3];

  function automatic logic [4:0] base_of(int line);
    return LINES[line][10:6];
  endfunction

  function automatic logic [CORES-1:0][3:0][2:0] pair_of(int line);
    logic [CORES-1:0][3:0][2:0] pairs;

    pairs = '0;
    pairs[CORE][LINES[line][5:4]] = {1'b1, ways[line]};
    return pairs;
  endfunction

  // Loads a line on thread `line`, answers a miss with its fill, and
  // tells whether the load missed.
  task automatic load(int line, output bit missed);
    logic [2:0]       thread;
    logic [REQ_W-1:0] request;
    int               cycles;

    thread = 3'(line);
    requests.delete();
    responses.delete();

    @(negedge clk_core);
    core_req_valid  = 1'b1;
    core_req_thread = thread;
    core_req_addr   = LINES[line];
    cycles = 0;
    while (core_req_ready[thread] !== 1'b1 && cycles < TIMEOUT) begin
      @(negedge clk_core);
      cycles++;
    end
    @(negedge clk_core);
    core_req_valid = 1'b0;
    if (cycles >= TIMEOUT) begin
      $fatal(1, "TRIAL-BENCH FAIL: thread %0d never ready", thread);
    end

    cycles = 0;
    while (requests.size() == 0 && responses.size() == 0 && cycles < TIMEOUT) begin
      @(negedge clk_core);
      cycles++;
    end
    missed = requests.size() != 0;
    if (missed) begin
      request = requests.pop_front();
      check(request[REQ_KIND_HI:REQ_KIND_LO] == REQ_LOAD && request[REQ_LINE_HI:REQ_LINE_LO] == LINES[line][39:4],
            $sformatf("line %0d sent request %h", line, request));
      ways[line] = request[REQ_WAY_HI:REQ_WAY_LO];
      idle(4);
      drive(1'b1, {RTN_FILL, CORE, thread, request[REQ_EPOCH], 4'd0, 4'd0, {2{LINES[line][39:4], 28'h0c0ffee}}});
      idle(1);
    end

    while (responses.size() == 0 && cycles < TIMEOUT) begin
      @(negedge clk_core);
      cycles++;
    end
    if (cycles >= TIMEOUT) begin
      $fatal(1, "TRIAL-BENCH FAIL: no response for line %0d", line);
    end
    idle(4);
  endtask

  // ----------------------------------------------------------------------
  // Sequence
  // ----------------------------------------------------------------------

  initial begin
    bit missed;
    int recent [$];

    if (!$value$plusargs("trial=%d", trial)) begin
      trial = 1'b0;
    end
    if (!$value$plusargs("min_high=%d", minimum_high)) begin
      minimum_high = 100;
    end

    // Reset
    // Netlist flops start unknown, and the trial's register has no
    // reset, so the checks start a few edges after rst_n rises.
    repeat (RESET_CYCLES) @(negedge clk_core);
    rst_n = 1'b1;
    check_from = edges + SETTLE_EDGES;
    idle(10);

    // Lines present
    for (int line = 0; line < 3; line++) begin
      load(line, missed);
      check(missed, $sformatf("first load of line %0d hit", line));
    end
    for (int line = 0; line < 3; line++) begin
      load(line, missed);
      check(!missed, $sformatf("line %0d missed after its fill", line));
    end

    // Isolated, present line
    drive(1'b1, invalidation(base_of(0), pair_of(0)));
    idle(8);
    load(0, missed);
    check(missed, "line 0 hit after its invalidation");

    // Isolated, absent line and no pair of this core
    drive(1'b1, invalidation(5'h1f, '0));
    idle(8);
    begin
      logic [CORES-1:0][3:0][2:0] pairs;

      pairs = '1;
      pairs[CORE] = '0;
      drive(1'b1, invalidation(base_of(2), pairs));
    end
    idle(8);
    load(2, missed);
    check(!missed, "line 2 lost by an invalidation of other cores");

    // Back to back, two to four
    drive(1'b1, invalidation(base_of(0), pair_of(0) | pair_of(1)));
    drive(1'b1, invalidation(5'h02, '0));
    idle(8);
    for (int run = 3; run <= 4; run++) begin
      repeat (run) drive(1'b1, invalidation(5'(run), {$urandom, $urandom, $urandom}));
      idle(8);
    end

    // One to three cycles apart
    for (int gap = 1; gap <= 3; gap++) begin
      drive(1'b1, invalidation(5'h0a, '0));
      idle(gap);
      drive(1'b1, invalidation(5'h0b, '1));
      idle(8);
    end

    // Other return traffic, then an invalidation right behind it
    drive(1'b1, other(RTN_FILL, CORE + 3'd1, 1'b0));
    drive(1'b1, other(RTN_ACK, CORE + 3'd2, 1'b0));
    drive(1'b1, other(2'd3, CORE, 1'b0));
    drive(1'b0, invalidation(5'h05, '1));
    drive(1'b1, other(RTN_FILL, CORE, 1'b1));
    drive(1'b1, invalidation(base_of(2), pair_of(2)));
    drive(1'b1, other(RTN_ACK, CORE + 3'd5, 1'b0));
    idle(8);
    load(2, missed);
    check(missed, "line 2 hit after its invalidation");

    // Random return traffic
    // Invalidations keep to the L2's rate of 4 in any 8 cycles.
    for (int slot = 0; slot < RANDOM_SLOTS; slot++) begin
      int draw;

      draw = $urandom_range(99);
      while (recent.size() > 0 && recent[0] <= slot - 8) begin
        void'(recent.pop_front());
      end
      if (draw < 45 && recent.size() < 4) begin
        recent.push_back(slot);
        drive(1'b1, invalidation(5'($urandom), {$urandom, $urandom, $urandom}));
      end else if (draw < 60) begin
        drive(1'b1, other(2'($urandom_range(1, 3)), CORE + 3'($urandom_range(1, 7)), 1'b0));
      end else if (draw < 70) begin
        drive(1'b0, invalidation(5'($urandom), '1));
      end else begin
        idle(1);
      end
    end
    idle(10);

    // Result
    check(check_from >= 0 && cycles_checked > 0, "no cycle checked");
    check(high_checked >= minimum_high,
          $sformatf("%0d high cycles checked, at least %0d needed", high_checked, minimum_high));
    if (mismatches || errors) begin
      $fatal(1, "TRIAL-BENCH FAIL: %0d mismatches in %0d cycles, %0d other errors (%s pulse, %0d invalidations)",
             mismatches, cycles_checked, errors, trial ? "two-cycle" : "one-cycle", invalidations);
    end
    $display("TRIAL-BENCH PASS: %s pulse, %0d invalidations, %0d pulses and %0d high cycles in %0d cycles checked",
             trial ? "two-cycle" : "one-cycle", invalidations, pulses_checked, high_checked, cycles_checked);
    $finish;
  end

  initial begin
    #20us;
    $fatal(1, "TRIAL-BENCH FAIL: time-out");
  end

endmodule
