// ======================================================================
// top_rtn.sv  Return port capture and column broadcast
// ======================================================================

module top_rtn
  import dcu_pkg::*;
#(
  parameter int COLUMNS = 4
) (
  input  logic                          clk_core,
  input  logic                          rst_n,

  // Crossbar return port
  input  logic                          xbar_rtn_valid,
  input  logic [RTN_W-1:0]              xbar_rtn_data,
  output logic                          xbar_rtn_ready,

  // East capture, for the responder and the drain counters
  output logic                          s0_valid,
  output logic [1:0]                    s0_kind,
  output logic [2:0]                    s0_core,
  output logic [INV_ID_W-1:0]           s0_id,

  // One copy per column, each feeding its north and south partition
  output logic [COLUMNS-1:0]            s1_valid,
  output logic [COLUMNS-1:0][RTN_W-1:0] s1_data
);

  // ----------------------------------------------------------------------
  // Ready
  // ----------------------------------------------------------------------

  // Low from the first reset cycle, high one cycle after the reset ends.
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      xbar_rtn_ready <= 1'b0;
    end else begin
      xbar_rtn_ready <= 1'b1;
    end
  end

  // ----------------------------------------------------------------------
  // rtn_s0, beside the east pins
  // ----------------------------------------------------------------------

  // A packet is taken only while ready was high, so nothing arriving in
  // the reset handshake reaches a partition.
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      s0_valid <= 1'b0;
    end else begin
      s0_valid <= xbar_rtn_valid && xbar_rtn_ready;
    end
  end

  logic [RTN_W-1:0] s0_data;

  always_ff @(posedge clk_core) begin
    s0_data <= xbar_rtn_data;
  end

  assign s0_kind = s0_data[RTN_KIND_HI:RTN_KIND_LO];
  assign s0_core = s0_data[RTN_CORE_HI:RTN_CORE_LO];
  assign s0_id   = s0_data[RTN_INVID_HI:RTN_INVID_LO];

  // ----------------------------------------------------------------------
  // rtn_s1, one copy per column
  // ----------------------------------------------------------------------

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      s1_valid <= '0;
    end else begin
      s1_valid <= {COLUMNS{s0_valid}};
    end
  end

  always_ff @(posedge clk_core) begin
    s1_data <= {COLUMNS{s0_data}};
  end

endmodule
