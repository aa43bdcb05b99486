diff --git a/rtl/part/dcu_part.sv b/rtl/part/dcu_part.sv
index 865af1f..3c4d460 100644
--- a/rtl/part/dcu_part.sv
+++ b/rtl/part/dcu_part.sv
@@ -5,7 +5,8 @@
 module dcu_part
   import dcu_pkg::*;
 #(
-  parameter int SAB_DEPTH = 6
+  parameter int SAB_DEPTH    = 5,
+  parameter int COMBINE_ROWS = 8
 ) (
   input  logic                  clk_core,
   input  logic                  rst_n,
@@ -184,6 +185,9 @@ module dcu_part
   logic [63:0]                       replay_data_wdata;
   logic [1:0][63:0]                  tag_rdata;
   logic [WAYS-1:0][63:0]             data_rdata;
+  logic [7:0]                        lookup_row;
+  logic [WAYS-1:0][7:0]              overlay_mask;
+  logic [WAYS-1:0][63:0]             overlay_data;
   logic                              replay_rsp;
   logic [2:0]                        replay_rsp_thread;
   logic                              replay_rsp_error;
@@ -405,6 +409,9 @@ module dcu_part
     .replay_data_wdata       (replay_data_wdata),
     .tag_rdata               (tag_rdata),
     .data_rdata              (data_rdata),
+    .lookup_row              (lookup_row),
+    .overlay_mask            (overlay_mask),
+    .overlay_data            (overlay_data),
     .replay_rsp              (replay_rsp),
     .replay_rsp_thread       (replay_rsp_thread),
     .replay_rsp_error        (replay_rsp_error),
@@ -413,7 +420,9 @@ module dcu_part
     .install_store_match     (install_store_match)
   );
 
-  part_fillq u_fillq (
+  part_fillq #(
+    .COMBINE_ROWS (COMBINE_ROWS)
+  ) u_fillq (
     .clk                 (clk_core),
     .rst_n               (reset_n),
     .scan_en             (scan_en),
@@ -437,6 +446,9 @@ module dcu_part
     .tag_rdata           (tag_rdata),
     .data_rdata          (data_rdata),
     .steal               (steal),
+    .lookup_row          (lookup_row),
+    .overlay_mask        (overlay_mask),
+    .overlay_data        (overlay_data),
     .replay_rsp          (replay_rsp),
     .replay_rsp_thread   (replay_rsp_thread),
     .replay_rsp_error    (replay_rsp_error),
diff --git a/rtl/part/part_fillq.sv b/rtl/part/part_fillq.sv
index 29da947..4dcc462 100644
--- a/rtl/part/part_fillq.sv
+++ b/rtl/part/part_fillq.sv
@@ -1,10 +1,12 @@
 // ======================================================================
-// part_fillq.sv  Fill queue and replay of fills and acknowledgments
+// part_fillq.sv  Fill queue, replay and store-combining buffer
 // ======================================================================
 
 module part_fillq
   import dcu_pkg::*;
-(
+#(
+  parameter int COMBINE_ROWS = 8
+) (
   input  logic                          clk,
   input  logic                          rst_n,
   input  logic                          scan_en,
@@ -35,6 +37,11 @@ module part_fillq
   input  logic [WAYS-1:0][63:0]         data_rdata,
   output logic                          steal,
 
+  // Combining buffer rows seen by loads
+  input  logic [7:0]                    lookup_row,
+  output logic [WAYS-1:0][7:0]          overlay_mask,
+  output logic [WAYS-1:0][63:0]         overlay_data,
+
   // Fill response
   output logic                          replay_rsp,
   output logic [2:0]                    replay_rsp_thread,
@@ -253,64 +260,311 @@ module part_fillq
   assign replay_rsp_data   = payload[lmb_read_word];
 
   // ----------------------------------------------------------------------
-  // Acknowledgment replay
+  // Acknowledgment replay and combining buffer
   // ----------------------------------------------------------------------
 
+  localparam int ROWS  = COMBINE_ROWS;
+  localparam int PAIRS = ROWS * (ROWS - 1) / 2;
+
   logic                              ack_active;
   logic                              slot_data;
-  logic                              buffer_valid;
-  logic [1:0]                        buffer_way;
-  logic [7:0]                        buffer_row;
-  logic [63:0]                       buffer_data;
-  logic                              buffer_hit;
-  logic                              ack_direct;
-  logic [63:0]                       merge_base;
-  logic [63:0]                       byte_mask;
-  logic [63:0]                       merged;
-  logic                              ack_read;
-  logic                              ack_write_now;
+  logic                              fill_port;
+  logic                              fill_slot;
+  logic                              port_free;
+  logic                              queue_idle;
+
+  logic [ROWS-1:0]                   row_valid;
+  logic [ROWS-1:0][1:0]              row_way;
+  logic [ROWS-1:0][7:0]              row_number;
+  logic [ROWS-1:0][7:0]              row_mask;
+  logic [ROWS-1:0][63:0]             row_data;
+  logic [ROWS-1:0]                   row_full;
+  logic [ROWS-1:0]                   row_drop;
+  logic [ROWS-1:0]                   row_written;
+  logic [PAIRS-1:0]                  age;
+  logic [ROWS-1:0][ROWS-1:0]         older;
+  logic [ROWS-1:0]                   oldest_valid;
+  logic [ROWS-1:0]                   oldest_full;
+
+  logic [ROWS-1:0]                   ack_match;
+  logic                              ack_found;
+  logic [ROWS-1:0]                   free_first;
+  logic [ROWS-1:0]                   ack_alloc;
+  logic [ROWS-1:0]                   ack_take;
+  logic                              ack_blocked;
+
+  logic                              read_pending;
+  logic [ROWS-1:0]                   pending_select;
+  logic                              row_evict;
+  logic                              row_flush;
+  logic                              row_drain;
+  logic                              row_fold;
+  logic [ROWS-1:0]                   row_again;
+  logic [ROWS-1:0]                   flush_first;
+  logic [ROWS-1:0]                   op_select;
+  logic [1:0]                        op_way;
+  logic [7:0]                        op_row;
+  logic [7:0]                        op_mask;
+  logic [63:0]                       op_data;
+  logic [63:0]                       op_array;
+  logic [63:0]                       op_wdata;
+  logic                              buffer_read;
+  logic                              buffer_write;
+  logic [63:0]                       row_input;
 
   assign ack_active = exec_valid && exec_ack && ack_write;
   assign slot_data  = slot_empty || slot_store;
-  assign buffer_hit = buffer_valid && (buffer_way == ack_way) && (buffer_row == ack_row);
-  assign ack_direct = (ack_mask == 8'hff) || buffer_hit;
+  assign fill_port  = (fill_first && lmb_read_install) || fill_second;
+
+  // An empty slot with a fill at the head is left to the fill, whether or
+  // not it writes, which keeps the load-miss entry read off the array
+  // address and data paths.
+  assign fill_slot  = fill_active && slot_empty;
+  assign port_free  = slot_data && !fill_slot;
+  assign queue_idle = (count == '0) && !exec_valid;
+
+  // Row compares and drops
+  always_comb begin
+    free_first = '0;
+    for (int i = ROWS - 1; i >= 0; i--) begin
+      ack_match[i] = row_valid[i] && (row_way[i] == ack_way) && (row_number[i] == ack_row);
+      row_full[i]  = row_valid[i] && (row_mask[i] == 8'hff);
+      row_drop[i]  = fill_first && lmb_read_install && row_valid[i]
+                  && (row_way[i] == lmb_read_way) && (row_number[i][7:1] == fill_set);
+      if (!row_valid[i]) begin
+        free_first = '0;
+        free_first[i] = 1'b1;
+      end
+    end
+  end
+
+  // An acknowledgment merges into its own row or takes the first free one.
+  // With neither, it waits for the oldest row to be evicted and takes that
+  // row in the cycle of its write, which carries the old contents.
+  assign ack_found   = |ack_match;
+  assign ack_alloc   = (ack_active && !ack_found) ? ((&row_valid) ? row_written : free_first) : '0;
+  assign ack_take    = (ack_active ? ack_match : '0) | ack_alloc;
+  assign ack_blocked = ack_active && !ack_found && (&row_valid);
+
+  // Allocation order
+  // One bit per pair of rows, set while the lower-numbered row is the
+  // older. A row keeps its place while it stays valid.
+  always_ff @(posedge clk) begin
+    for (int i = 0; i < ROWS; i++) begin
+      for (int j = i + 1; j < ROWS; j++) begin
+        if (ack_alloc[j]) begin
+          age[i * ROWS - i * (i + 1) / 2 + j - i - 1] <= 1'b1;
+        end else if (ack_alloc[i]) begin
+          age[i * ROWS - i * (i + 1) / 2 + j - i - 1] <= 1'b0;
+        end
+      end
+    end
+  end
+
+  always_comb begin
+    for (int i = 0; i < ROWS; i++) begin
+      older[i][i] = 1'b0;
+      for (int j = i + 1; j < ROWS; j++) begin
+        older[i][j] = age[i * ROWS - i * (i + 1) / 2 + j - i - 1];
+        older[j][i] = !age[i * ROWS - i * (i + 1) / 2 + j - i - 1];
+      end
+    end
+    for (int i = 0; i < ROWS; i++) begin
+      oldest_valid[i] = row_valid[i];
+      oldest_full[i]  = flush_first[i];
+      for (int j = 0; j < ROWS; j++) begin
+        if (older[j][i] && row_valid[j]) begin
+          oldest_valid[i] = 1'b0;
+        end
+        if (older[j][i] && flush_first[j]) begin
+          oldest_full[i] = 1'b0;
+        end
+      end
+    end
+  end
+
+  // A row rewritten because it took a merge in its write cycle lets every
+  // other full row go first once, so merges into one dword cannot hold the
+  // other rows back.
+  assign flush_first = (|(row_full & ~row_again)) ? (row_full & ~row_again) : row_full;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      row_again <= '0;
+    end else begin
+      row_again <= (row_written & ack_take) | (buffer_write ? '0 : row_again);
+    end
+  end
+
+  // Row operations
+  // A row read is completed in the next cycle, by a write when that slot is
+  // free and otherwise by folding the array bytes into the row as a full
+  // row.
+  assign row_fold  = read_pending && !port_free;
+  assign row_evict = !read_pending && ack_blocked && port_free;
+  assign row_flush = !read_pending && !ack_blocked && port_free && (|row_full);
+  assign row_drain = !read_pending && queue_idle && slot_empty && !(|row_full) && (|row_valid);
+
+  // The row is chosen before the slot is known, so the slot only gates the
+  // operation and stays off the array address path.
+  always_comb begin
+    if (read_pending) begin
+      op_select = pending_select;
+    end else if (ack_blocked || !(|row_full)) begin
+      op_select = oldest_valid;
+    end else begin
+      op_select = oldest_full;
+    end
+  end
+
+  always_comb begin
+    op_way  = '0;
+    op_row  = '0;
+    op_mask = '0;
+    op_data = '0;
+    for (int i = 0; i < ROWS; i++) begin
+      if (op_select[i]) begin
+        op_way  = op_way | row_way[i];
+        op_row  = op_row | row_number[i];
+        op_mask = op_mask | row_mask[i];
+        op_data = op_data | row_data[i];
+      end
+    end
+  end
+
+  // Array bytes outside the row's mask
+  assign op_array = data_rdata[op_way];
 
-  // Partial stores merge into the row held in the buffer, or into the row
-  // read in the cycle before.
   always_comb begin
     for (int b = 0; b < 8; b++) begin
-      byte_mask[8 * b +: 8] = {8{ack_mask[b]}};
+      op_wdata[8 * b +: 8] = op_mask[b] ? op_data[8 * b +: 8] : op_array[8 * b +: 8];
+    end
+  end
+
+  assign buffer_write = (read_pending && port_free) || (row_evict && (op_mask == 8'hff)) || row_flush;
+  assign buffer_read  = (row_evict && (op_mask != 8'hff)) || row_drain;
+  assign row_written  = buffer_write ? op_select : '0;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      read_pending <= 1'b0;
+    end else begin
+      read_pending <= buffer_read;
     end
   end
 
-  assign merge_base = exec_second ? data_rdata[ack_way] : buffer_data;
-  assign merged     = (merge_base & ~byte_mask) | (ack_data & byte_mask);
+  always_ff @(posedge clk) begin
+    if (buffer_read) begin
+      pending_select <= op_select;
+    end
+  end
 
-  assign ack_read      = ack_active && !exec_second && !ack_direct && slot_data;
-  assign ack_write_now = ack_active && (exec_second || ack_direct) && slot_data;
+  // Rows
+  // Merges and folds never fall in one cycle, so they share the input bus.
+  assign row_input = row_fold ? op_array : ack_data;
 
-  // Merge buffer
   always_ff @(posedge clk) begin
     if (!rst_n) begin
-      buffer_valid <= 1'b0;
-    end else if (fill_first || fill_second) begin
-      buffer_valid <= 1'b0;
-    end else if (ack_active && exec_second) begin
-      buffer_valid <= 1'b1;
-    end else if (ack_write_now) begin
-      buffer_valid <= 1'b1;
+      row_valid <= '0;
+    end else begin
+      row_valid <= ack_take | (row_valid & ~row_drop & ~row_written);
+    end
+  end
+
+  for (genvar i = 0; i < ROWS; i++) begin : g_row
+    logic       fold_here;
+    logic [7:0] byte_enable;
+    logic [7:0] byte_clk;
+    logic       mask_clk;
+    logic       tag_clk;
+    logic [7:0] held_mask;
+    logic [1:0] held_way;
+    logic [7:0] held_number;
+
+    assign fold_here   = row_fold && pending_select[i];
+    assign byte_enable = (ack_take[i] ? ack_mask : 8'h00) | (fold_here ? ~held_mask : 8'h00);
+
+    // Data, one gate per byte
+    for (genvar b = 0; b < 8; b++) begin : g_byte
+      logic [7:0] held_byte;
+
+      clock_gate u_gate (
+        .clk         (clk),
+        .enable      (byte_enable[b]),
+        .test_enable (scan_en),
+        .gated_clk   (byte_clk[b])
+      );
+
+      always_ff @(posedge byte_clk[b]) begin
+        held_byte <= row_input[8 * b +: 8];
+      end
+
+      assign row_data[i][8 * b +: 8] = held_byte;
+    end
+
+    // Mask
+    clock_gate u_mask_gate (
+      .clk         (clk),
+      .enable      (ack_take[i] || fold_here),
+      .test_enable (scan_en),
+      .gated_clk   (mask_clk)
+    );
+
+    always_ff @(posedge mask_clk) begin
+      held_mask <= fold_here ? 8'hff : (ack_mask | (ack_match[i] ? held_mask : 8'h00));
+    end
+
+    // Way and row number, loaded at allocation
+    clock_gate u_tag_gate (
+      .clk         (clk),
+      .enable      (ack_alloc[i]),
+      .test_enable (scan_en),
+      .gated_clk   (tag_clk)
+    );
+
+    always_ff @(posedge tag_clk) begin
+      held_way    <= ack_way;
+      held_number <= ack_row;
     end
+
+    assign row_mask[i]   = held_mask;
+    assign row_way[i]    = held_way;
+    assign row_number[i] = held_number;
   end
 
+  // Load overlay
+  // Each row's match is registered in P1 and its way is read in P2. That is
+  // safe because a row that a load matched is not reallocated before the
+  // end of the load's P2 cycle. The bytes of an acknowledgment merging into
+  // the row in P2 are laid over it as well.
+  logic [ROWS-1:0]                   lookup_match;
+
   always_ff @(posedge clk) begin
-    if (ack_write_now) begin
-      buffer_way  <= ack_way;
-      buffer_row  <= ack_row;
-      buffer_data <= merged;
-    end else if (ack_active && exec_second) begin
-      buffer_way  <= ack_way;
-      buffer_row  <= ack_row;
-      buffer_data <= data_rdata[ack_way];
+    for (int i = 0; i < ROWS; i++) begin
+      lookup_match[i] <= row_valid[i] && (row_number[i] == lookup_row);
+    end
+  end
+
+  logic [WAYS-1:0]                   way_merge;
+
+  always_comb begin
+    for (int w = 0; w < WAYS; w++) begin
+      overlay_mask[w] = '0;
+      overlay_data[w] = '0;
+      way_merge[w]    = 1'b0;
+      for (int i = 0; i < ROWS; i++) begin
+        if (lookup_match[i] && (row_way[i] == 2'(w))) begin
+          overlay_mask[w] = overlay_mask[w] | row_mask[i];
+          overlay_data[w] = overlay_data[w] | row_data[i];
+          way_merge[w]    = way_merge[w] | ack_match[i];
+        end
+      end
+      for (int b = 0; b < 8; b++) begin
+        if (ack_active && way_merge[w] && ack_mask[b]) begin
+          overlay_mask[w][b]          = 1'b1;
+          overlay_data[w][8 * b +: 8] = ack_data[8 * b +: 8];
+        end
+      end
     end
   end
 
@@ -324,18 +578,18 @@ module part_fillq
   assign replay_tag_set    = fill_set;
   assign replay_tag_wdata  = lmb_read_way[0] ? {own_half, partner} : {partner, own_half};
 
-  assign replay_data_read  = ack_read;
-  assign replay_data_write = (fill_first && lmb_read_install) || fill_second || ack_write_now;
-  assign replay_data_way   = fill_active ? lmb_read_way : ack_way;
-  assign replay_data_row   = fill_active ? {fill_set, fill_second} : ack_row;
-  assign replay_data_wdata = fill_active ? payload[fill_second] : merged;
+  assign replay_data_read  = buffer_read;
+  assign replay_data_write = fill_port || buffer_write;
+  assign replay_data_way   = fill_slot ? lmb_read_way : op_way;
+  assign replay_data_row   = fill_slot ? {fill_set, exec_second} : op_row;
+  assign replay_data_wdata = fill_slot ? payload[exec_second] : op_wdata;
 
   always_comb begin
     exec_close = 1'b0;
     if (fill_active) begin
       exec_close = !fill_live || (fill_first && !lmb_read_install) || fill_second;
     end else if (exec_valid) begin
-      exec_close = !ack_write || ack_write_now;
+      exec_close = !ack_write || (|ack_take);
     end
   end
 
@@ -344,18 +598,16 @@ module part_fillq
       exec_second <= 1'b0;
     end else if (exec_close || load) begin
       exec_second <= 1'b0;
-    end else if (fill_first || ack_read) begin
+    end else if (fill_first) begin
       exec_second <= 1'b1;
-    end else if (ack_active && exec_second) begin
-      exec_second <= 1'b0;
     end
   end
 
-  // Ready falls one cycle ahead of the slot that a fill or an
-  // acknowledgment still needs. An installing fill asks for its second
-  // slot while it takes the first.
+  // Ready falls one cycle ahead of the slot that a fill or an eviction
+  // still needs. An installing fill asks for its second slot while it
+  // takes the first.
   assign steal = (fill_live && (!slot_empty || (!exec_second && lmb_read_install)))
-              || (ack_active && !slot_data);
+              || (ack_blocked && !slot_data);
 
   // Fill close
   assign lmb_release        = fill_active && exec_close;
@@ -374,6 +626,24 @@ module part_fillq
   // Checks
   // ----------------------------------------------------------------------
 
+  if (COMBINE_ROWS < 2) begin : g_rows_check
+    $error("COMBINE_ROWS must be at least 2");
+  end
+
+  // Rows that share a way and row, and rows of the fill being installed
+  logic [PAIRS-1:0] row_pairs;
+  logic [ROWS-1:0]  fill_rows;
+
+  always_comb begin
+    for (int i = 0; i < ROWS; i++) begin
+      fill_rows[i] = row_valid[i] && (row_way[i] == lmb_read_way) && (row_number[i][7:1] == fill_set);
+      for (int j = i + 1; j < ROWS; j++) begin
+        row_pairs[i * ROWS - i * (i + 1) / 2 + j - i - 1] = row_valid[i] && row_valid[j]
+          && (row_way[i] == row_way[j]) && (row_number[i] == row_number[j]);
+      end
+    end
+  end
+
   // Checks start after a reset of four cycles or more, because a
   // simulation may begin from any register state, the reset flops
   // included.
@@ -398,6 +668,18 @@ module part_fillq
         else $error("fill queue overflow");
       assert (!(fill_active && !lmb_busy[exec_thread]))
         else $error("fill for a thread with no load miss outstanding");
+      assert (row_pairs == '0)
+        else $error("two combining rows hold one way and row");
+      assert (!((buffer_read || buffer_write) && !slot_data))
+        else $error("combining row access outside an empty or store slot");
+      assert (!((buffer_read || buffer_write) && fill_slot))
+        else $error("combining row access in a slot left to a fill");
+      assert (!(read_pending && ack_active && ack_found))
+        else $error("merge while a row read completes");
+      assert (!(row_fold && (|ack_take)))
+        else $error("acknowledgment taken in the fold cycle of a row");
+      assert (!(fill_live && exec_second && lmb_read_install && (fill_rows != '0)))
+        else $error("combining row of a fill's set and way between slot A and slot B");
     end
   end
 
diff --git a/rtl/part/part_inv.sv b/rtl/part/part_inv.sv
index e3f2010..957fe9d 100644
--- a/rtl/part/part_inv.sv
+++ b/rtl/part/part_inv.sv
@@ -5,7 +5,7 @@
 module part_inv
   import dcu_pkg::*;
 #(
-  parameter int SAB_DEPTH = 6
+  parameter int SAB_DEPTH = 5
 ) (
   // Invalidation pairs of this core
   input  logic                                       inv_valid,
diff --git a/rtl/part/part_pipe.sv b/rtl/part/part_pipe.sv
index d695af8..efce17e 100644
--- a/rtl/part/part_pipe.sv
+++ b/rtl/part/part_pipe.sv
@@ -103,6 +103,11 @@ module part_pipe
   output logic [1:0][63:0]              tag_rdata,
   output logic [WAYS-1:0][63:0]         data_rdata,
 
+  // Combining buffer rows over the data ways
+  output logic [7:0]                    lookup_row,
+  input  logic [WAYS-1:0][7:0]          overlay_mask,
+  input  logic [WAYS-1:0][63:0]         overlay_data,
+
   // Fill response, carried from P1 to the response register
   input  logic                          replay_rsp,
   input  logic [2:0]                    replay_rsp_thread,
@@ -200,6 +205,7 @@ module part_pipe
 
   // Compares
   assign lookup_set        = p0_set;
+  assign lookup_row        = p0_row;
   assign lmb_lookup_line   = p0_dword[DWORD_W-1:1];
   assign sab_lookup_thread = p0_thread;
   assign sab_lookup_line   = p0_dword[DWORD_W-1:1];
@@ -259,6 +265,17 @@ module part_pipe
   assign live   = p1_ways & ~stage_clear[1];
 
   logic [WAYS-1:0][31:0]  tag_half;
+  logic [WAYS-1:0][63:0]  way_data;
+
+  // Combining rows overlay each way ahead of the way select, off the
+  // tag compare path.
+  always_comb begin
+    for (int w = 0; w < WAYS; w++) begin
+      for (int b = 0; b < 8; b++) begin
+        way_data[w][8 * b +: 8] = overlay_mask[w][b] ? overlay_data[w][8 * b +: 8] : data_out[w][8 * b +: 8];
+      end
+    end
+  end
 
   always_comb begin
     hit_way = 2'd0;
@@ -271,7 +288,7 @@ module part_pipe
       hit_ways[w] = live[w] && tag_match[w] && !parity_bad[w];
       if (hit_ways[w]) begin
         hit_way = 2'(w);
-        hit_data = hit_data | data_out[w];
+        hit_data = hit_data | way_data[w];
       end
     end
   end
diff --git a/rtl/part/part_sab.sv b/rtl/part/part_sab.sv
index f17cb31..873a273 100644
--- a/rtl/part/part_sab.sv
+++ b/rtl/part/part_sab.sv
@@ -5,7 +5,7 @@
 module part_sab
   import dcu_pkg::*;
 #(
-  parameter int SAB_DEPTH = 6
+  parameter int SAB_DEPTH = 5
 ) (
   input  logic                                       clk,
   input  logic                                       rst_n,
