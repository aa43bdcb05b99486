// ======================================================================
// part_rtn.sv  Return bus capture and classification
// ======================================================================

module part_rtn
  import dcu_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic [2:0]           core_id,
  input  logic                 epoch,

  // Return bus pins
  input  logic                 rtn_valid,
  input  logic [RTN_W-1:0]     rtn_data,

  // Fills and acknowledgments of this core
  output logic                 push,
  output logic                 push_ack,
  output logic [2:0]           push_thread,
  output logic [3:0]           push_entry,
  output logic [127:0]         push_payload,

  // Invalidation pairs of this core
  output logic                 inv_valid,
  output logic [SET_W-3:0]     inv_base,
  output logic [3:0]           inv_pair_valid,
  output logic [3:0][1:0]      inv_pair_way,
  output logic                 inv_done
);

  logic                    captured_valid;
  logic [RTN_W-1:0]        captured;
  logic [1:0]              kind;
  logic                    own;
  logic [RTN_PAIRS_W-1:0]  pairs;

  // Capture on every edge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      captured_valid <= 1'b0;
    end else begin
      captured_valid <= rtn_valid;
    end
  end

  always_ff @(posedge clk) begin
    captured <= rtn_data;
  end

  // Classification
  // A fill or acknowledgment of another epoch is dropped here.
  assign kind = captured[RTN_KIND_HI:RTN_KIND_LO];
  assign own  = (captured[RTN_CORE_HI:RTN_CORE_LO] == core_id) && (captured[RTN_EPOCH] == epoch);

  assign push         = captured_valid && own && ((kind == RTN_FILL) || (kind == RTN_ACK));
  assign push_ack     = (kind == RTN_ACK);
  assign push_thread  = captured[RTN_THREAD_HI:RTN_THREAD_LO];
  assign push_entry   = captured[RTN_ENTRY_HI:RTN_ENTRY_LO];
  assign push_payload = captured[127:0];

  // Pairs of this core
  assign pairs     = captured[RTN_PAIRS_W * core_id +: RTN_PAIRS_W];
  assign inv_valid = captured_valid && (kind == RTN_INV);
  assign inv_base  = captured[RTN_BASE_HI:RTN_BASE_LO];

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      inv_pair_valid[p] = pairs[3 * p + 2];
      inv_pair_way[p] = pairs[3 * p +: 2];
    end
  end

  // Done in the cycle after the clear
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inv_done <= 1'b0;
    end else begin
      inv_done <= inv_valid;
    end
  end

endmodule
