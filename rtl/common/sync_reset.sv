// ======================================================================
// sync_reset.sv  Reset synchronizer, used as a synchronous reset
// ======================================================================

// No ASAP7 scan flop has an asynchronous reset, so assertion and release
// both pass through the two stages and the clock must run during reset.
module sync_reset (
  input  logic clk,
  input  logic rst_in_n,
  output logic rst_out_n
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk) begin
    stage1 <= rst_in_n;
    stage2 <= stage1;
  end

  assign rst_out_n = stage2;

endmodule
