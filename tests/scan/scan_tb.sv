// ======================================================================
// scan_tb.sv  Scan flush through every chain of a netlist
// ======================================================================

`timescale 1ns / 1ps

module scan_tb;

  `include "chains.svh"

  localparam int PATTERN_BITS = 96;
  localparam int ERROR_LIMIT  = 20;

  // ----------------------------------------------------------------------
  // Clocks, 10 ns in shift
  // ----------------------------------------------------------------------

  // clk_reg runs a quarter period behind clk_core, so a chain sampled on
  // the wrong clock is not hidden by equal edges. Both start high, so that
  // the first edge is a falling one and the first shift is sampled and
  // driven before any flop captures.
  logic clk_core = 1'b1;
  logic clk_reg  = 1'b1;

  always #5 clk_core = !clk_core;

  initial begin
    #2.5;
    forever #5 clk_reg = !clk_reg;
  end

  logic [SCAN_WIDTH-1:0] scan_in = '0;
  logic [SCAN_WIDTH-1:0] scan_out;

  scan_harness harness (.*);

  // ----------------------------------------------------------------------
  // Patterns
  // ----------------------------------------------------------------------

  // Alternating bits, a walking one, a walking zero, then an LFSR seeded
  // by the chain, so two chains that are swapped do not match.
  function automatic logic [PATTERN_BITS-1:0] pattern(int chain);
    logic [PATTERN_BITS-1:0] bits;
    logic [15:0]             lfsr;

    lfsr = 16'hace1 ^ 16'(chain * 16'h3b5);
    for (int i = 0; i < PATTERN_BITS; i++) begin
      if (i < 16) begin
        bits[i] = !(i % 2);
      end else if (i < 32) begin
        bits[i] = (i == 16 + chain % 16);
      end else if (i < 48) begin
        bits[i] = (i != 32 + chain % 16);
      end else begin
        lfsr = {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
        bits[i] = lfsr[0];
      end
    end
    return bits;
  endfunction

  // ----------------------------------------------------------------------
  // Shift and compare
  // ----------------------------------------------------------------------

  // The flops start unknown, so scan_out must stay unknown for exactly
  // LENGTH shifts, and then return the pattern, inverted when the chain
  // holds an odd number of inversions.
  int errors   = 0;
  int finished = 0;

  for (genvar c = 0; c < CHAINS; c++) begin : g_chain
    initial begin
      logic [PATTERN_BITS-1:0] bits;
      logic                    sample;
      logic                    expected;
      int                      chain_errors;

      bits = pattern(c);
      chain_errors = 0;
      for (int shift = 0; shift < LENGTH[c] + PATTERN_BITS; shift++) begin
        if (ON_SECOND[c]) begin
          @(negedge clk_reg);
        end else begin
          @(negedge clk_core);
        end
        sample = scan_out[OUT_BIT[c]];
        if (shift < LENGTH[c]) begin
          if (!$isunknown(sample)) begin
            chain_errors++;
            if (chain_errors <= ERROR_LIMIT) begin
              $display("chain %0d: scan_out known (%b) after %0d shifts, before the chain length %0d",
                       OUT_BIT[c], sample, shift, LENGTH[c]);
            end
          end
        end else begin
          expected = bits[shift - LENGTH[c]] ^ INVERT[c][0];
          if (sample !== expected) begin
            chain_errors++;
            if (chain_errors <= ERROR_LIMIT) begin
              $display("chain %0d: pattern bit %0d came out %b, expected %b",
                       OUT_BIT[c], shift - LENGTH[c], sample, expected);
            end
          end
        end
        scan_in[IN_BIT[c]] = (shift < PATTERN_BITS) ? bits[shift] : 1'b0;
      end
      if (chain_errors) begin
        $display("chain %0d: FAIL, %0d errors over %0d flops", OUT_BIT[c], chain_errors, LENGTH[c]);
      end
      errors += chain_errors;
      finished++;
    end
  end

  // ----------------------------------------------------------------------
  // Verdict
  // ----------------------------------------------------------------------

  initial begin
    int longest;

    longest = 0;
    foreach (LENGTH[c]) begin
      longest = (LENGTH[c] > longest) ? LENGTH[c] : longest;
    end
    fork
      wait (finished == CHAINS);
      #((longest + PATTERN_BITS + 10) * 10ns);
    join_any
    if (finished != CHAINS) begin
      $fatal(1, "SCAN FAIL: %0d of %0d chains finished", finished, CHAINS);
    end
    if (errors) begin
      $fatal(1, "SCAN FAIL: %0d errors in %0d chains", errors, CHAINS);
    end
    $display("SCAN PASS: %0d chains, %0d pattern bits each", CHAINS, PATTERN_BITS);
    $finish;
  end

endmodule
