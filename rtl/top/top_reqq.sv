// ======================================================================
// top_reqq.sv  Request queue of one core
// ======================================================================

module top_reqq
  import dcu_pkg::*;
#(
  parameter logic [2:0] CORE = 3'd0
) (
  input  logic              clk_core,
  input  logic              reset,
  input  logic              scan_en,

  // From the partition, through its clamp
  input  logic              in_valid,
  input  logic [REQ_W-1:0]  in_data,
  output logic              credit,

  // Grant from the arbiter, and the head sent east
  input  logic              grant,
  output logic              send_valid,
  output logic [REQ_W-1:0]  send_data
);

  localparam int DEPTH   = REQ_QUEUE_DEPTH;
  localparam int COUNT_W = $clog2(DEPTH + 1);

  // Bit 129, the core field and bits 71:64 are the same in every load
  // and store of this core, so they are not stored.
  localparam int MIDDLE_W = REQ_THREAD_HI - REQ_DWORD_LO + 1;
  localparam int STORED_W = 1 + MIDDLE_W + 64;

  logic [DEPTH-1:0]                write_slot;
  logic [DEPTH-1:0]                read_slot;
  logic [COUNT_W-1:0]              count;
  logic                            granted;
  logic                            write;
  logic [DEPTH-1:0]                load;
  logic [STORED_W-1:0]             stored;
  logic [DEPTH-1:0][STORED_W-1:0]  selected;
  logic [STORED_W-1:0]             head;

  assign write = in_valid && !reset;

  // ----------------------------------------------------------------------
  // Grant stage, beside the queue
  // ----------------------------------------------------------------------

  always_ff @(posedge clk_core) begin
    if (reset) begin
      granted <= 1'b0;
    end else begin
      granted <= grant;
    end
  end

  // A grant that finds the queue reset or empty sends nothing, and the
  // arbiter takes its crossbar credit back.
  assign send_valid = granted && (count != '0) && !reset;

  // The entry is freed on the read edge, but the credit is returned in
  // the read cycle itself. The partition needs at least six more cycles
  // to fill it again.
  assign credit = send_valid;

  // ----------------------------------------------------------------------
  // Pointers
  // ----------------------------------------------------------------------

  always_ff @(posedge clk_core) begin
    if (reset) begin
      write_slot <= DEPTH'(1);
    end else if (write) begin
      write_slot <= {write_slot[DEPTH-2:0], write_slot[DEPTH-1]};
    end
  end

  always_ff @(posedge clk_core) begin
    if (reset) begin
      read_slot <= DEPTH'(1);
    end else if (send_valid) begin
      read_slot <= {read_slot[DEPTH-2:0], read_slot[DEPTH-1]};
    end
  end

  always_ff @(posedge clk_core) begin
    if (reset) begin
      count <= '0;
    end else if (write && !send_valid) begin
      count <= count + 1'b1;
    end else if (!write && send_valid) begin
      count <= count - 1'b1;
    end
  end

  // ----------------------------------------------------------------------
  // Entries
  // ----------------------------------------------------------------------

  assign stored = {in_data[REQ_KIND_LO], in_data[REQ_THREAD_HI:REQ_DWORD_LO], in_data[63:0]};

  // Every entry loads during a reset, so the payload flops hold the
  // clamped zeros instead of unknowns.
  assign load = (write_slot & {DEPTH{write}}) | {DEPTH{reset}};

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic                entry_clk;
    logic [STORED_W-1:0] value;

    clock_gate u_gate (
      .clk         (clk_core),
      .enable      (load[e]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= stored;
    end

    assign selected[e] = value & {STORED_W{read_slot[e]}};
  end

  // ----------------------------------------------------------------------
  // Head
  // ----------------------------------------------------------------------

  always_comb begin
    head = '0;
    for (int e = 0; e < DEPTH; e++) begin
      head = head | selected[e];
    end
  end

  always_comb begin
    send_data = '0;
    send_data[REQ_KIND_LO]                 = head[STORED_W-1];
    send_data[REQ_CORE_HI:REQ_CORE_LO]     = CORE;
    send_data[REQ_THREAD_HI:REQ_DWORD_LO]  = head[64 +: MIDDLE_W];
    send_data[63:0]                        = head[63:0];
    send_data                              = send_data & {REQ_W{send_valid}};
  end

  // ----------------------------------------------------------------------
  // Checks
  // ----------------------------------------------------------------------

  always_ff @(posedge clk_core) begin
    if (!reset) begin
      assert (!(write && !send_valid && count == COUNT_W'(DEPTH)))
        else $error("request queue written while full");
      assert (!(grant && granted && count == COUNT_W'(1) && !write))
        else $error("two grants for one queued request");
      assert (!(write && (in_data[REQ_KIND_HI] || in_data[REQ_CORE_HI:REQ_CORE_LO] != CORE || in_data[71:64] != '0)))
        else $error("request from core %0d with a bit set that the queue does not keep", CORE);
    end
  end

endmodule
