// ======================================================================
// xprop_tb.sv  Control outputs after reset from an all-unknown start
// ======================================================================

`timescale 1ns / 1ps

module xprop_tb;

  `include "top_bench.svh"

  // Core 3 alternates loads and stores on four lines, so every request
  // below misses and reaches the crossbar.
  localparam int REQUESTS        = 8;
  localparam int LOADS_EXPECTED  = 2 * REQUESTS + REQUESTS / 2;
  localparam int STORES_EXPECTED = REQUESTS / 2;

  initial begin
    // Reset, then the inputs idle
    reset_both(10);
    repeat (200) @(posedge clk_core);
    if (xbar_rtn_ready !== 1'b1) begin
      $error("xbar_rtn_ready is %b after the reset", xbar_rtn_ready);
    end

    // Power-on order of the clamps and partition resets
    reg_read_check(8'h0c, 32'hffff_ffff, 32'h0dc0_0001);
    reg_read_check(8'h00, 32'h0000_00ff, 32'h0000_00ff);
    reg_read_check(8'h04, 32'h0000_00ff, 32'h0000_00ff);
    reg_write_check(8'h00, 32'h0000_0000);
    reg_write_check(8'h04, 32'h0000_0000);
    repeat (4) reg_read_check(8'h08, 32'h0000_00ff, 32'h0000_0000);

    // A few loads and stores on three cores, and invalidations
    fork
      for (int r = 0; r < REQUESTS; r++) core_request(0, 1'b0, 3'(r), 40'h10_0000_0000 + 40'(r * 16));
      for (int r = 0; r < REQUESTS; r++) core_request(3, r % 2, 3'(r), 40'h20_0000_0040 + 40'(r * 8));
      for (int r = 0; r < REQUESTS; r++) core_request(7, 1'b0, 3'(r), 40'h30_0000_0000 + 40'(r * 2048));
      for (int i = 0; i < 4; i++) begin
        repeat (7) @(posedge clk_core);
        invalidate(i, 5'(i));
      end
    join
    repeat (400) @(posedge clk_core);

    unknown_summary();
    if (loads_seen != LOADS_EXPECTED || stores_seen != STORES_EXPECTED || responses.sum() != LOADS_EXPECTED
        || acks_seen != invalidations_sent) begin
      core_errors++;
      $error("crossbar saw %0d loads, %0d stores and %0d of %0d acknowledgments, cores saw %0d responses",
             loads_seen, stores_seen, acks_seen, invalidations_sent, responses.sum());
    end
    if (unknown_total || register_errors || core_errors) begin
      $fatal(1, "XPROP FAIL: %0d unknown control cycles on %0d outputs, %0d register and %0d core errors",
             unknown_total, unknown_count.num(), register_errors, core_errors);
    end
    $display("XPROP PASS: no unknown control output, %0d loads, %0d stores, %0d responses, %0d of %0d invalidations acknowledged",
             loads_seen, stores_seen, responses.sum(), acks_seen, invalidations_sent);
    $finish;
  end

  initial begin
    #100us;
    $fatal(1, "XPROP FAIL: time-out");
  end

endmodule
