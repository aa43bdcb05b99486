// ======================================================================
// top_arb.sv  Crossbar request arbiter and output register
// ======================================================================

// Classes as in "QBNoC: QoS-aware bufferless NoC architecture", section
// 2.3 and Algorithm 2: the highest class with a candidate wins, and the
// oldest head within it. As in "A low-cost strategy to provide full QoS
// support in Advanced Switching networks", section 4, only queue heads
// compete, so each core's requests leave in order.
module top_arb
  import dcu_pkg::*;
(
  input  logic                          clk_core,
  input  logic                          rst_n,
  input  logic                          scan_en,

  // Queue writes, for the copies
  input  logic [CORES-1:0]              queue_write,
  input  logic [CORES-1:0]              queue_write_store,
  input  logic [CORES-1:0]              part_reset,

  // Grants west, and the row buses that bring the heads back
  output logic [CORES-1:0]              grant,
  input  logic [1:0]                    row_valid,
  input  logic [1:0][REQ_W-1:0]         row_data,

  // Responder
  input  logic                          ack_available,
  output logic                          grant_ack,
  input  logic                          ack_send_valid,
  input  logic [INV_ID_W-1:0]           ack_send_id,

  // Crossbar request port
  output logic                          xbar_req_valid,
  output logic [REQ_W-1:0]              xbar_req_data,
  input  logic [1:0]                    xbar_req_credit
);

  localparam int REQ_CW  = $clog2(XBAR_REQ_CREDITS + 1);
  localparam int ACK_CW  = $clog2(XBAR_ACK_CREDITS + 1);

  // ----------------------------------------------------------------------
  // Time counter
  // ----------------------------------------------------------------------

  logic [AGE_W-1:0] now;
  logic [AGE_W-1:0] now_next;

  assign now_next = now + 1'b1;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      now <= '0;
    end else begin
      now <= now_next;
    end
  end

  // ----------------------------------------------------------------------
  // Queue copies
  // ----------------------------------------------------------------------

  logic [CORES-1:0]              copy_reset;
  logic [CORES-1:0]              pick;
  logic [CORES-1:0]              head_valid;
  logic [CORES-1:0]              head_store;
  logic [CORES-1:0]              head_aged;
  logic [CORES-1:0][AGE_W-1:0]   head_age;
  logic [CORES-1:0][AGE_W-1:0]   next_age;
  logic [CORES-1:0]              advance;
  logic [CORES-1:0]              fresh;

  // Registered here on the same edge as in the queue, so each copy is
  // cleared in the same cycle as its queue. The queue takes the same term
  // from part_rst_n, so the two share no gate across the die.
  always_ff @(posedge clk_core) begin
    copy_reset <= {CORES{!rst_n}} | part_reset;
  end

  for (genvar q = 0; q < CORES; q++) begin : g_copy
    top_arb_copy u_copy (
      .clk_core    (clk_core),
      .reset       (copy_reset[q]),
      .scan_en     (scan_en),
      .write       (queue_write[q]),
      .write_store (queue_write_store[q]),
      .stamp       (now_next),
      .now         (now),
      .pop         (pick[q]),
      .head_valid  (head_valid[q]),
      .head_store  (head_store[q]),
      .head_aged   (head_aged[q]),
      .head_age    (head_age[q]),
      .next_age    (next_age[q]),
      .advance     (advance[q]),
      .fresh       (fresh[q])
    );
  end

  // ----------------------------------------------------------------------
  // Crossbar credits
  // ----------------------------------------------------------------------

  logic [1:0]         credit_in;
  logic [REQ_CW-1:0]  req_credits;
  logic [ACK_CW-1:0]  ack_credits;
  logic               grant_req;
  logic               grant_req_d1;
  logic               grant_req_d2;
  logic               refund;
  logic               req_ok;
  logic               ack_ok;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      credit_in <= '0;
    end else begin
      credit_in <= xbar_req_credit;
    end
  end

  // A request slot that reaches the output register empty was granted
  // to a queue reset in the meantime, and its credit is given back.
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      grant_req_d1 <= 1'b0;
      grant_req_d2 <= 1'b0;
    end else begin
      grant_req_d1 <= grant_req;
      grant_req_d2 <= grant_req_d1;
    end
  end

  assign refund = grant_req_d2 && !xbar_req_valid;

  // Counts are taken on the edge after the grant, so the grant in the
  // output register is held aside when judging the remaining credits.
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      req_credits <= REQ_CW'(XBAR_REQ_CREDITS);
    end else begin
      req_credits <= req_credits - REQ_CW'(grant_req) + REQ_CW'(credit_in[0]) + REQ_CW'(refund);
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      ack_credits <= ACK_CW'(XBAR_ACK_CREDITS);
    end else begin
      ack_credits <= ack_credits - ACK_CW'(grant_ack) + ACK_CW'(credit_in[1]);
    end
  end

  assign req_ok = req_credits > REQ_CW'(grant_req);
  assign ack_ok = ack_available && (ack_credits > ACK_CW'(grant_ack));

  // ----------------------------------------------------------------------
  // Age order of the heads
  // ----------------------------------------------------------------------

  // older[i][j] is set when the head of queue i was enqueued before the
  // head of queue j, ties to the lower queue number. Only i < j is held
  // in flops. The order is updated on every edge from the compares of
  // the entries behind the heads, so the grant cycle holds no age
  // compare. A head loaded from a write on this edge is younger than
  // every head already there, and one queue advances per edge at most.
  logic [CORES-1:0][CORES-1:0] older;
  logic [CORES-1:0][CORES-1:0] next_older;

  always_comb begin
    for (int i = 0; i < CORES; i++) begin
      for (int j = 0; j < CORES; j++) begin
        if (i < j) begin
          next_older[i][j] = next_age[i] >= head_age[j];
        end else begin
          next_older[i][j] = next_age[i] > head_age[j];
        end
      end
    end
  end

  for (genvar i = 0; i < CORES; i++) begin : g_order_row
    assign older[i][i] = 1'b1;

    for (genvar j = i + 1; j < CORES; j++) begin : g_order
      logic first;

      always_ff @(posedge clk_core) begin
        if (!rst_n) begin
          first <= 1'b1;
        end else if (fresh[i] && fresh[j]) begin
          first <= 1'b1;
        end else if (fresh[i]) begin
          first <= 1'b0;
        end else if (fresh[j]) begin
          first <= 1'b1;
        end else if (advance[i]) begin
          first <= next_older[i][j];
        end else if (advance[j]) begin
          first <= !next_older[j][i];
        end
      end

      assign older[i][j] = first;
      assign older[j][i] = !first;
    end
  end

  // ----------------------------------------------------------------------
  // Arbitration
  // ----------------------------------------------------------------------

  logic [CORES-1:0] head_ready;
  logic [CORES-1:0] aged_ready;
  logic             aged_waiting;
  logic             ack_yield;
  logic             ack_pick;
  logic [CORES-1:0] candidate;
  logic [CORES-1:0] aged_class;
  logic [CORES-1:0] load_class;
  logic [CORES-1:0] store_class;
  logic [CORES-1:0] winners;

  // A queue whose partition is in reset takes no grant, from the cycle
  // before its queue is cleared to the last cycle of that clear, so no
  // grant can reach it after its reset ends. A clk_core reset clears the
  // grant register instead.
  assign head_ready = head_valid & ~part_reset & ~copy_reset;
  assign aged_ready = head_ready & head_aged;

  // An acknowledgment outranks every request, but yields one cycle after
  // an acknowledgment grant while an aged head can go, so acknowledgments
  // and aged heads alternate and the wait of a request stays bounded.
  // The yield is taken from registers and the credit compare only, and
  // enters the grant path through the candidate enable alone.
  assign aged_waiting = (aged_ready != '0) && req_ok;
  assign ack_yield    = grant_ack && aged_waiting;
  assign ack_pick     = ack_ok && !ack_yield;

  assign candidate = head_ready & {CORES{req_ok && !ack_pick}};

  assign aged_class  = candidate & head_aged;
  assign load_class  = candidate & ~head_aged & ~head_store;
  assign store_class = candidate & ~head_aged & head_store;

  always_comb begin
    if (aged_class != '0) begin
      winners = aged_class;
    end else if (load_class != '0) begin
      winners = load_class;
    end else begin
      winners = store_class;
    end
  end

  logic [CORES-1:0] oldest;
  logic [CORES-1:0] lowest;

  always_comb begin
    for (int i = 0; i < CORES; i++) begin
      oldest[i] = winners[i] && ((older[i] | ~winners) == '1);
    end
  end

  // The order bits are set at different times from ages that wrap after
  // 256 cycles, so after a long credit hold they can form a cycle with no
  // oldest head. The lowest-numbered winner is then granted, so that a
  // winner is never left without a grant.
  assign lowest = winners & ~(winners - 1'b1);
  assign pick   = (oldest != '0) ? oldest : lowest;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      grant     <= '0;
      grant_ack <= 1'b0;
    end else begin
      grant     <= pick;
      grant_ack <= ack_pick;
    end
  end

  assign grant_req = grant != '0;

  // ----------------------------------------------------------------------
  // Output register, beside the east pins
  // ----------------------------------------------------------------------

  logic [REQ_W-1:0] ack_packet;

  always_comb begin
    ack_packet = '0;
    ack_packet[REQ_KIND_HI:REQ_KIND_LO] = REQ_INV_ACK;
    ack_packet[REQ_INVID_HI:REQ_INVID_LO] = ack_send_id;
  end

  // At most one row or the responder drives its lines in a cycle.
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      xbar_req_valid <= 1'b0;
    end else begin
      xbar_req_valid <= row_valid[0] || row_valid[1] || ack_send_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    xbar_req_data <= row_data[0] | row_data[1] | (ack_packet & {REQ_W{ack_send_valid}});
  end

  // ----------------------------------------------------------------------
  // Checks
  // ----------------------------------------------------------------------

  logic [CORES:0] grants;
  logic [2:0]     senders;

  assign grants  = {grant, grant_ack};
  assign senders = {row_valid, ack_send_valid};

  // Checks start after a reset of four cycles or more, because a
  // simulation may begin from any register state, the reset flops
  // included.
  logic [1:0] reset_cycles = 2'd0;
  logic       reset_seen   = 1'b0;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      if (reset_cycles == 2'd3) begin
        reset_seen <= 1'b1;
      end else begin
        reset_cycles <= reset_cycles + 2'd1;
      end
    end else begin
      reset_cycles <= 2'd0;
    end
  end

  // The alternation, restated from the previous cycle's registered view
  logic             ack_before;
  logic             aged_before;
  logic             ack_ready_before;
  logic [CORES-1:0] aged_heads_before;

  always_ff @(posedge clk_core) begin
    ack_before        <= grant_ack;
    aged_before       <= aged_waiting;
    ack_ready_before  <= ack_ok;
    aged_heads_before <= aged_ready;
  end

  always_ff @(posedge clk_core) begin
    if (rst_n && reset_seen) begin
      assert (req_credits <= REQ_CW'(XBAR_REQ_CREDITS))
        else $error("request credits above their pool");
      assert (ack_credits <= ACK_CW'(XBAR_ACK_CREDITS))
        else $error("acknowledgment credits above their pool");
      assert ((grants & (grants - 1'b1)) == '0)
        else $error("more than one grant in a cycle");
      assert ((senders & (senders - 1'b1)) == '0)
        else $error("more than one packet for the request port");
      assert ((advance & (advance - 1'b1)) == '0)
        else $error("more than one queue copy advanced in a cycle");
      assert (!(grant_req && req_credits == '0))
        else $error("request granted without a credit");
      assert (!(grant_ack && ack_credits == '0))
        else $error("acknowledgment granted without a credit");
      assert (!(ack_before && grant_ack && aged_before))
        else $error("acknowledgment granted twice in a row while an aged head waited");
      assert (!(ack_before && aged_before) || (grant & aged_heads_before) != '0)
        else $error("yielded cycle not granted to an aged head");
      assert (!(ack_ready_before && !(ack_before && aged_before)) || grant_ack)
        else $error("acknowledgment lost its rank outside a yield");
    end
  end

endmodule
