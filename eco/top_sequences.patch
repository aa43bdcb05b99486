diff -Naur a/rtl/top/dcu_top.sv b/rtl/top/dcu_top.sv
--- a/rtl/top/dcu_top.sv	2026-12-23 07:02:31.111053861 +0000
+++ b/rtl/top/dcu_top.sv	2026-12-23 07:03:47.058107671 +0000
@@ -218,6 +218,7 @@
   logic [CORES-1:0]                    queue_store;
   logic [CORES-1:0]                    req_credit;
   logic [CORES-1:0]                    grant;
+  logic [CORES-1:0]                    queued;
   logic [CORES-1:0]                    bus_valid;
   logic [CORES-1:0][REQ_W-1:0]         bus_data;
   logic [1:0]                          row_valid;
@@ -243,6 +244,7 @@
     .reg_rdata  (reg_rdata),
     .clk_core   (clk_core),
     .core_rst_n (core_rst_n),
+    .test_mode  (test_mode),
     .clamp      (clamp),
     .part_reset (part_reset_bits),
     .in_reset   (part_in_reset),
@@ -254,6 +256,7 @@
     .clk_core        (clk_core),
     .rst_n           (core_rst_n),
     .part_reset_bits (part_reset_bits),
+    .queued          (queued),
     .sent_valid      (xbar_req_valid),
     .sent_kind       (xbar_req_data[REQ_KIND_HI:REQ_KIND_LO]),
     .sent_core       (xbar_req_data[REQ_CORE_HI:REQ_CORE_LO]),
@@ -768,7 +771,7 @@
       assign chain_data  = bus_data[q-1];
     end
 
-    assign queue_reset[q] = !core_rst_n || !part_rst_n[q];
+    assign queue_reset[q] = !core_rst_n;
     assign queue_store[q] = queue_data[q][REQ_KIND_LO];
 
     top_reqq #(
@@ -801,8 +804,8 @@
     .scan_en           (scan_en),
     .queue_write       (queue_valid),
     .queue_write_store (queue_store),
-    .part_reset        (part_in_reset),
     .grant             (grant),
+    .queued            (queued),
     .row_valid         (row_valid),
     .row_data          (row_data),
     .ack_available     (ack_available),
diff -Naur a/rtl/top/top_arb.sv b/rtl/top/top_arb.sv
--- a/rtl/top/top_arb.sv	2026-12-23 07:02:31.111163737 +0000
+++ b/rtl/top/top_arb.sv	2026-12-23 07:03:47.057396898 +0000
@@ -17,10 +17,10 @@
   // Queue writes, for the copies
   input  logic [CORES-1:0]              queue_write,
   input  logic [CORES-1:0]              queue_write_store,
-  input  logic [CORES-1:0]              part_reset,
 
   // Grants west, and the row buses that bring the heads back
   output logic [CORES-1:0]              grant,
+  output logic [CORES-1:0]              queued,
   input  logic [1:0]                    row_valid,
   input  logic [1:0][REQ_W-1:0]         row_data,
 
@@ -71,10 +71,10 @@
   logic [CORES-1:0]              fresh;
 
   // Registered here on the same edge as in the queue, so each copy is
-  // cleared in the same cycle as its queue. The queue takes the same term
-  // from part_rst_n, so the two share no gate across the die.
+  // cleared in the same cycle as its queue. Only a clk_core reset clears
+  // them: a partition reset leaves its queue to drain.
   always_ff @(posedge clk_core) begin
-    copy_reset <= {CORES{!rst_n}} | part_reset;
+    copy_reset <= {CORES{!rst_n}};
   end
 
   for (genvar q = 0; q < CORES; q++) begin : g_copy
@@ -105,9 +105,6 @@
   logic [REQ_CW-1:0]  req_credits;
   logic [ACK_CW-1:0]  ack_credits;
   logic               grant_req;
-  logic               grant_req_d1;
-  logic               grant_req_d2;
-  logic               refund;
   logic               req_ok;
   logic               ack_ok;
 
@@ -119,27 +116,13 @@
     end
   end
 
-  // A request slot that reaches the output register empty was granted
-  // to a queue reset in the meantime, and its credit is given back.
-  always_ff @(posedge clk_core) begin
-    if (!rst_n) begin
-      grant_req_d1 <= 1'b0;
-      grant_req_d2 <= 1'b0;
-    end else begin
-      grant_req_d1 <= grant_req;
-      grant_req_d2 <= grant_req_d1;
-    end
-  end
-
-  assign refund = grant_req_d2 && !xbar_req_valid;
-
   // Counts are taken on the edge after the grant, so the grant in the
   // output register is held aside when judging the remaining credits.
   always_ff @(posedge clk_core) begin
     if (!rst_n) begin
       req_credits <= REQ_CW'(XBAR_REQ_CREDITS);
     end else begin
-      req_credits <= req_credits - REQ_CW'(grant_req) + REQ_CW'(credit_in[0]) + REQ_CW'(refund);
+      req_credits <= req_credits - REQ_CW'(grant_req) + REQ_CW'(credit_in[0]);
     end
   end
 
@@ -221,11 +204,9 @@
   logic [CORES-1:0] store_class;
   logic [CORES-1:0] winners;
 
-  // A queue whose partition is in reset takes no grant, from the cycle
-  // before its queue is cleared to the last cycle of that clear, so no
-  // grant can reach it after its reset ends. A clk_core reset clears the
-  // grant register instead.
-  assign head_ready = head_valid & ~part_reset & ~copy_reset;
+  // A queue takes grants while its partition is in reset, so that it
+  // drains. A clk_core reset clears the grant register and the queues.
+  assign head_ready = head_valid & ~copy_reset;
   assign aged_ready = head_ready & head_aged;
 
   // An acknowledgment outranks every request, but yields one cycle after
@@ -281,6 +262,22 @@
 
   assign grant_req = grant != '0;
 
+  // A granted head is on its row bus in the cycle after the grant. Until
+  // it reaches the output register it is counted as queued, with the
+  // heads still in the copies, so that STATUS and the partition drain see
+  // it.
+  logic [CORES-1:0] granted;
+
+  always_ff @(posedge clk_core) begin
+    if (!rst_n) begin
+      granted <= '0;
+    end else begin
+      granted <= grant;
+    end
+  end
+
+  assign queued = head_valid | grant | granted;
+
   // ----------------------------------------------------------------------
   // Output register, beside the east pins
   // ----------------------------------------------------------------------
@@ -334,6 +331,17 @@
     end
   end
 
+  // Every granted slot carries its head into the output register two
+  // edges after the grant, since no queue is cleared but by a clk_core
+  // reset, which clears the grants too.
+  logic grant_req_d1 = 1'b0;
+  logic grant_req_d2 = 1'b0;
+
+  always_ff @(posedge clk_core) begin
+    grant_req_d1 <= rst_n && grant_req;
+    grant_req_d2 <= rst_n && grant_req_d1;
+  end
+
   // The alternation, restated from the previous cycle's registered view
   logic             ack_before;
   logic             aged_before;
@@ -361,6 +369,8 @@
         else $error("more than one queue copy advanced in a cycle");
       assert (!(grant_req && req_credits == '0))
         else $error("request granted without a credit");
+      assert (!(grant_req_d2 && !xbar_req_valid))
+        else $error("granted request slot reached the output register empty");
       assert (!(grant_ack && ack_credits == '0))
         else $error("acknowledgment granted without a credit");
       assert (!(ack_before && grant_ack && aged_before))
diff -Naur a/rtl/top/top_drain.sv b/rtl/top/top_drain.sv
--- a/rtl/top/top_drain.sv	2026-12-23 07:02:31.111497914 +0000
+++ b/rtl/top/top_drain.sv	2026-12-23 07:03:16.776566202 +0000
@@ -11,6 +11,10 @@
   // PART_RESET register
   input  logic [CORES-1:0]      part_reset_bits,
 
+  // Requests in the top queues and on the row buses, per core, from the
+  // arbiter's copies and grants
+  input  logic [CORES-1:0]      queued,
+
   // Crossbar request output register and return capture
   input  logic                  sent_valid,
   input  logic [1:0]            sent_kind,
@@ -28,9 +32,14 @@
   localparam int COUNT_W = $clog2(FILLQ_DEPTH + 1);
 
   // ----------------------------------------------------------------------
-  // Loads and stores at the crossbar, per core
+  // Loads and stores of each core in the top or at the crossbar
   // ----------------------------------------------------------------------
 
+  // A request is busy from the edge that writes it into its top queue
+  // until its fill or acknowledgment returns: in the queue and the
+  // arbiter's copy, granted on its way along the row bus (queued), in the
+  // crossbar request register (up), and at the crossbar (outstanding).
+
   logic sent;
   logic returned;
 
@@ -45,7 +54,7 @@
     for (int p = 0; p < CORES; p++) begin
       up[p]   = sent && (sent_core == 3'(p));
       down[p] = returned && (rtn_core == 3'(p));
-      busy[p] = outstanding[p] != '0;
+      busy[p] = queued[p] || up[p] || (outstanding[p] != '0);
     end
   end
 
@@ -66,7 +75,8 @@
   // ----------------------------------------------------------------------
 
   // A partition put in reset stays there, even after its bit is
-  // cleared, until every request it sent has returned.
+  // cleared, until every request that it passed to its queue has been
+  // sent and has returned.
   logic [CORES-1:0] draining;
 
   // in_reset is part_rst_n inverted, in flops of its own. part_rst_n
diff -Naur a/rtl/top/top_regs.sv b/rtl/top/top_regs.sv
--- a/rtl/top/top_regs.sv	2026-12-23 07:02:31.111751069 +0000
+++ b/rtl/top/top_regs.sv	2026-12-23 07:03:01.049374864 +0000
@@ -18,6 +18,7 @@
   // Register state, clk_core
   input  logic                clk_core,
   input  logic                core_rst_n,
+  input  logic                test_mode,
   output logic [CORES-1:0]    clamp,
   output logic [CORES-1:0]    part_reset,
 
@@ -117,24 +118,25 @@
   logic xfer_seen;
   logic access;
 
+  // The handshake of the clk_core side has no clk_core reset, so an
+  // access that rst_core_n cuts is performed exactly once: on the edge
+  // before the reset, which then clears its write, or on the first edge
+  // after the reset at which its request is seen. The acknowledge can
+  // fall during the reset but rises only with the access, so a request
+  // still held after the reset is never performed again.
   sync_bit u_req_sync (
     .clk      (clk_core),
-    .rst_n    (core_rst_n),
+    .rst_n    (1'b1),
     .async_in (xfer_req),
     .sync_out (xfer_seen)
   );
 
   always_ff @(posedge clk_core) begin
-    if (!core_rst_n) begin
-      core_ack <= 1'b0;
-    end else begin
-      core_ack <= xfer_seen;
-    end
+    core_ack <= xfer_seen && (core_ack || core_rst_n);
   end
 
-  // One cycle per access. After a clk_core reset a request still held
-  // is seen again and its access repeated.
-  assign access = xfer_seen && !core_ack;
+  // One cycle per access, never during the reset
+  assign access = xfer_seen && !core_ack && core_rst_n;
 
   // ----------------------------------------------------------------------
   // Registers
@@ -146,6 +148,12 @@
   logic             miss_flag;
   logic [CORES-1:0] clamp_bits;
   logic [CORES-1:0] reset_bits;
+  logic [CORES-1:0] clamp_enable;
+
+  // A PART_RESET bit does not clear while its partition's clamp enable is
+  // set, so no partition leaves reset behind a closed clamp, whatever the
+  // order in which the writes arrive. test_mode opens every clamp.
+  assign clamp_enable = clamp_bits & {CORES{!test_mode}};
 
   assign write_clamp      = access && hold_write && (hold_addr == ADDR_CLAMP);
   assign write_part_reset = access && hold_write && (hold_addr == ADDR_PART_RESET);
@@ -160,7 +168,7 @@
         clamp_bits <= hold_wdata[CORES-1:0];
       end
       if (write_part_reset) begin
-        reset_bits <= hold_wdata[CORES-1:0];
+        reset_bits <= hold_wdata[CORES-1:0] | (reset_bits & clamp_enable);
       end
     end
   end
@@ -226,8 +234,10 @@
     endcase
   end
 
-  // Loaded only by an access and held until the next, so clk_reg takes
-  // it while it is stable. It has no reset for the same reason.
+  // Loaded only by an access, on the edge at which the acknowledge rises,
+  // and held until the next access, which cannot start before clk_reg has
+  // taken this word and lowered its request. It has no reset, so a
+  // clk_core reset never changes it while clk_reg may be taking it.
   always_ff @(posedge clk_core) begin
     if (access) begin
       core_rdata <= hold_write ? '0 : read_value;
diff -Naur a/rtl/top/top_reqq.sv b/rtl/top/top_reqq.sv
--- a/rtl/top/top_reqq.sv	2026-12-23 07:02:31.111812083 +0000
+++ b/rtl/top/top_reqq.sv	2026-12-23 07:03:55.766256351 +0000
@@ -48,9 +48,9 @@
   logic [STORED_W-1:0]             send_head;
   logic [REQ_W-1:0]                send_data;
 
-  // The core and partition resets arrive from both ends of the die. They
-  // are registered here, so no gate of the queue is shared with the
-  // arbiter's copy, which registers the same term in the east column.
+  // The core reset is registered here, so no gate of the queue is shared
+  // with the arbiter's copy, which registers the same term in the east
+  // column. A partition reset leaves the queue to drain.
   always_ff @(posedge clk_core) begin
     reset <= reset_in;
   end
