// ======================================================================
// offstate_tb.sv  Top netlist with every partition powered off
// ======================================================================

`timescale 1ns / 1ps

module offstate_tb;

  `include "top_bench.svh"
  `include "flops.svh"

  localparam int INVALIDATIONS = 24;

  // ----------------------------------------------------------------------
  // Flops of the top
  // ----------------------------------------------------------------------

  bit flop_watch = 1'b0;
  int flop_cycles = 0;
  int flops_unknown [int];

  always @(negedge clk_core) begin
    if (flop_watch && $isunknown(flop_q)) begin
      flop_cycles++;
      for (int i = 0; i < FLOPS; i++) begin
        if ($isunknown(flop_q[i]) && !flops_unknown.exists(i)) begin
          flops_unknown[i] = 1;
          if (flops_unknown.num() <= 20) begin
            $display("%t: flop %s unknown", $realtime, flop_name(i));
          end
        end
      end
    end
  end

  // ----------------------------------------------------------------------
  // Sequence
  // ----------------------------------------------------------------------

  initial begin
    int missing;
    int repeated;
    int unreset_flops;

    // Control outputs are watched from the time reset acts.
    reset_both(10);
    repeat (20) @(posedge clk_core);
    if (xbar_rtn_ready !== 1'b1) begin
      $error("xbar_rtn_ready is %b after the reset", xbar_rtn_ready);
    end
    @(negedge clk_core);
    unreset_flops = 0;
    for (int i = 0; i < FLOPS; i++) begin
      unreset_flops += int'($isunknown(flop_q[i]));
    end

    // Power-off order: clamps, then partition resets. From here every
    // output, data included, and every flop must be known.
    reg_write_check(8'h00, 32'h0000_00ff);
    reg_write_check(8'h04, 32'h0000_00ff);
    all_outputs = 1'b1;
    flop_watch  = 1'b1;
    reg_read_check(8'h00, 32'h0000_00ff, 32'h0000_00ff);
    reg_read_check(8'h04, 32'h0000_00ff, 32'h0000_00ff);
    reg_read_check(8'h08, 32'h0000_ffff, 32'h0000_00ff);
    reg_read_check(8'h0c, 32'hffff_ffff, 32'h0dc0_0001);

    // Invalidations, at most INV_QUEUE_DEPTH unacknowledged
    for (int id = 0; id < INVALIDATIONS; id++) begin
      int cycles;
      cycles = 0;
      while (invalidations_sent - acks_seen >= INV_QUEUE_DEPTH && cycles < PORT_TIMEOUT) begin
        @(posedge clk_core);
        cycles++;
      end
      invalidate(id, 5'(id * 3));
    end
    repeat (100) @(posedge clk_core);

    // Register port still answers after the traffic.
    reg_read_check(8'h0c, 32'hffff_ffff, 32'h0dc0_0001);
    reg_read_check(8'h08, 32'h0001_ffff, 32'h0000_00ff);
    if (xbar_rtn_ready !== 1'b1) begin
      $error("xbar_rtn_ready is %b with the partitions off", xbar_rtn_ready);
    end

    // Verdict
    missing = 0;
    repeated = 0;
    for (int id = 0; id < INVALIDATIONS; id++) begin
      if (!acks_by_id.exists(id)) begin
        missing++;
        $display("invalidation %0d not acknowledged", id);
      end else if (acks_by_id[id] != 1) begin
        repeated++;
        $display("invalidation %0d acknowledged %0d times", id, acks_by_id[id]);
      end
    end
    unknown_summary();
    if (flops_unknown.num()) begin
      $display("unknown: %0d of %0d flops, in %0d cycles", flops_unknown.num(), FLOPS, flop_cycles);
    end
    if (unknown_total || flops_unknown.num() || missing || repeated || register_errors
        || acks_seen != INVALIDATIONS || loads_seen || stores_seen) begin
      $fatal(1, "OFF-STATE FAIL: %0d unknown output cycles, %0d unknown flops, %0d of %0d invalidations acknowledged, %0d missing, %0d repeated, %0d register errors, %0d loads and stores sent",
             unknown_total, flops_unknown.num(), acks_seen, INVALIDATIONS, missing, repeated,
             register_errors, loads_seen + stores_seen);
    end
    $display("OFF-STATE PASS: %0d of %0d invalidations acknowledged, no unknown output or flop among %0d (%0d still unknown 20 cycles after reset), register port answering",
             acks_seen, INVALIDATIONS, FLOPS, unreset_flops);
    $finish;
  end

  initial begin
    #100us;
    $fatal(1, "OFF-STATE FAIL: time-out");
  end

endmodule
