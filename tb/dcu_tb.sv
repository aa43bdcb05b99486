// ======================================================================
// dcu_tb.sv  Self-checking top-level testbench of dcu_top
// ======================================================================

// Load legality. Every dword keeps the sequence of values it has held
// in the L2 model, each with its L2 apply edge. A value stops being
// legal for core c from a kill edge, which is set when the next value
// is applied:
//   - the apply edge, when core c's directory holds no record of the line;
//   - the launch edge of the invalidation naming core c's pair, plus the
//     five-edge bound, less the two edges from a load's transfer to its
//     valid-bit read, when core c records the line, or had it removed
//     by an invalidation that is not yet in effect;
//   - for the core that wrote the new value and still records the line,
//     the first edge at which the writing thread's store_pending is seen
//     low after its acknowledgment was sent;
//   - the edge at which core c's ready rises after a reset of core c.
// A load transferred at edge T may return value j when no later value
// has a kill edge at or before T for core c, and j is not older than
// the thread's own last store to the dword before T.

// Scan ports of the top, 35 chains up to release 1.1 and 41 from 1.2
`ifndef DCU_SCAN_CHAINS
`define DCU_SCAN_CHAINS 35
`endif

module dcu_tb;

  import dcu_tb_pkg::*;

  // ====================================================================
  // Clocks, resets and ports
  // ====================================================================

  real    period_ns;
  logic   clk_core = 1'b0;
  logic   clk_reg  = 1'b0;
  logic   rst_core_n = 1'b0;
  logic   rst_reg_n  = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.111;
    end
    forever #(period_ns / 2.0) clk_core = ~clk_core;
  end

  // clk_reg starts off the clk_core grid to keep the two unrelated
  initial begin
    #3.3;
    forever #5.0 clk_reg = ~clk_reg;
  end

  logic         req_valid       [CORES];
  logic [7:0]   req_ready       [CORES];
  logic         req_store_ready [CORES];
  logic         req_store       [CORES];
  logic [2:0]   req_thread      [CORES];
  logic [39:0]  req_addr        [CORES];
  logic [63:0]  req_wdata       [CORES];
  logic [7:0]   req_mask        [CORES];
  logic         rsp_valid       [CORES];
  logic [2:0]   rsp_thread      [CORES];
  logic [63:0]  rsp_rdata       [CORES];
  logic         rsp_error       [CORES];
  logic [7:0]   store_pending   [CORES];

  logic         xbar_req_valid;
  logic [129:0] xbar_req_data;
  logic [1:0]   xbar_req_credit = '0;
  logic         xbar_rtn_valid  = 1'b0;
  logic [144:0] xbar_rtn_data   = '0;
  logic         xbar_rtn_ready;

  logic         reg_req   = 1'b0;
  logic         reg_ack;
  logic         reg_write = 1'b0;
  logic [7:0]   reg_addr  = '0;
  logic [31:0]  reg_wdata = '0;
  logic [31:0]  reg_rdata;

  logic                        scan_en   = 1'b0;
  logic [`DCU_SCAN_CHAINS-1:0] scan_in   = '0;
  logic [`DCU_SCAN_CHAINS-1:0] scan_out;
  logic                        test_mode = 1'b0;

  dcu_top dut (
    .clk_core              (clk_core),
    .clk_reg               (clk_reg),
    .rst_core_n            (rst_core_n),
    .rst_reg_n             (rst_reg_n),

    .core0_req_valid       (req_valid[0]),
    .core0_req_ready       (req_ready[0]),
    .core0_req_store_ready (req_store_ready[0]),
    .core0_req_store       (req_store[0]),
    .core0_req_thread      (req_thread[0]),
    .core0_req_addr        (req_addr[0]),
    .core0_req_wdata       (req_wdata[0]),
    .core0_req_mask        (req_mask[0]),
    .core0_rsp_valid       (rsp_valid[0]),
    .core0_rsp_thread      (rsp_thread[0]),
    .core0_rsp_rdata       (rsp_rdata[0]),
    .core0_rsp_error       (rsp_error[0]),
    .core0_store_pending   (store_pending[0]),

    .core1_req_valid       (req_valid[1]),
    .core1_req_ready       (req_ready[1]),
    .core1_req_store_ready (req_store_ready[1]),
    .core1_req_store       (req_store[1]),
    .core1_req_thread      (req_thread[1]),
    .core1_req_addr        (req_addr[1]),
    .core1_req_wdata       (req_wdata[1]),
    .core1_req_mask        (req_mask[1]),
    .core1_rsp_valid       (rsp_valid[1]),
    .core1_rsp_thread      (rsp_thread[1]),
    .core1_rsp_rdata       (rsp_rdata[1]),
    .core1_rsp_error       (rsp_error[1]),
    .core1_store_pending   (store_pending[1]),

    .core2_req_valid       (req_valid[2]),
    .core2_req_ready       (req_ready[2]),
    .core2_req_store_ready (req_store_ready[2]),
    .core2_req_store       (req_store[2]),
    .core2_req_thread      (req_thread[2]),
    .core2_req_addr        (req_addr[2]),
    .core2_req_wdata       (req_wdata[2]),
    .core2_req_mask        (req_mask[2]),
    .core2_rsp_valid       (rsp_valid[2]),
    .core2_rsp_thread      (rsp_thread[2]),
    .core2_rsp_rdata       (rsp_rdata[2]),
    .core2_rsp_error       (rsp_error[2]),
    .core2_store_pending   (store_pending[2]),

    .core3_req_valid       (req_valid[3]),
    .core3_req_ready       (req_ready[3]),
    .core3_req_store_ready (req_store_ready[3]),
    .core3_req_store       (req_store[3]),
    .core3_req_thread      (req_thread[3]),
    .core3_req_addr        (req_addr[3]),
    .core3_req_wdata       (req_wdata[3]),
    .core3_req_mask        (req_mask[3]),
    .core3_rsp_valid       (rsp_valid[3]),
    .core3_rsp_thread      (rsp_thread[3]),
    .core3_rsp_rdata       (rsp_rdata[3]),
    .core3_rsp_error       (rsp_error[3]),
    .core3_store_pending   (store_pending[3]),

    .core4_req_valid       (req_valid[4]),
    .core4_req_ready       (req_ready[4]),
    .core4_req_store_ready (req_store_ready[4]),
    .core4_req_store       (req_store[4]),
    .core4_req_thread      (req_thread[4]),
    .core4_req_addr        (req_addr[4]),
    .core4_req_wdata       (req_wdata[4]),
    .core4_req_mask        (req_mask[4]),
    .core4_rsp_valid       (rsp_valid[4]),
    .core4_rsp_thread      (rsp_thread[4]),
    .core4_rsp_rdata       (rsp_rdata[4]),
    .core4_rsp_error       (rsp_error[4]),
    .core4_store_pending   (store_pending[4]),

    .core5_req_valid       (req_valid[5]),
    .core5_req_ready       (req_ready[5]),
    .core5_req_store_ready (req_store_ready[5]),
    .core5_req_store       (req_store[5]),
    .core5_req_thread      (req_thread[5]),
    .core5_req_addr        (req_addr[5]),
    .core5_req_wdata       (req_wdata[5]),
    .core5_req_mask        (req_mask[5]),
    .core5_rsp_valid       (rsp_valid[5]),
    .core5_rsp_thread      (rsp_thread[5]),
    .core5_rsp_rdata       (rsp_rdata[5]),
    .core5_rsp_error       (rsp_error[5]),
    .core5_store_pending   (store_pending[5]),

    .core6_req_valid       (req_valid[6]),
    .core6_req_ready       (req_ready[6]),
    .core6_req_store_ready (req_store_ready[6]),
    .core6_req_store       (req_store[6]),
    .core6_req_thread      (req_thread[6]),
    .core6_req_addr        (req_addr[6]),
    .core6_req_wdata       (req_wdata[6]),
    .core6_req_mask        (req_mask[6]),
    .core6_rsp_valid       (rsp_valid[6]),
    .core6_rsp_thread      (rsp_thread[6]),
    .core6_rsp_rdata       (rsp_rdata[6]),
    .core6_rsp_error       (rsp_error[6]),
    .core6_store_pending   (store_pending[6]),

    .core7_req_valid       (req_valid[7]),
    .core7_req_ready       (req_ready[7]),
    .core7_req_store_ready (req_store_ready[7]),
    .core7_req_store       (req_store[7]),
    .core7_req_thread      (req_thread[7]),
    .core7_req_addr        (req_addr[7]),
    .core7_req_wdata       (req_wdata[7]),
    .core7_req_mask        (req_mask[7]),
    .core7_rsp_valid       (rsp_valid[7]),
    .core7_rsp_thread      (rsp_thread[7]),
    .core7_rsp_rdata       (rsp_rdata[7]),
    .core7_rsp_error       (rsp_error[7]),
    .core7_store_pending   (store_pending[7]),

    .xbar_req_valid        (xbar_req_valid),
    .xbar_req_data         (xbar_req_data),
    .xbar_req_credit       (xbar_req_credit),
    .xbar_rtn_valid        (xbar_rtn_valid),
    .xbar_rtn_data         (xbar_rtn_data),
    .xbar_rtn_ready        (xbar_rtn_ready),

    .reg_req               (reg_req),
    .reg_ack               (reg_ack),
    .reg_write             (reg_write),
    .reg_addr              (reg_addr),
    .reg_wdata             (reg_wdata),
    .reg_rdata             (reg_rdata),

    .scan_en               (scan_en),
    .scan_in               (scan_in),
    .scan_out              (scan_out),
    .test_mode             (test_mode)
  );

  // ====================================================================
  // Bench state and procedures
  // ====================================================================

  // Kept in one class so that the simulator compiles each procedure
  // once instead of expanding it at every call.
  class bench;

    // ====================================================================
    // Run control, random numbers and errors
    // ====================================================================

    string       test_name;
    int          seed;
    string       release_name;
    bit          release_1_1;
    bit          release_1_2_1;
    int          sab_depth;
    longint      cycle;
    longint      max_cycles = 60000;
    int          errors;
    bit          started;
    event        edge_done;

    logic [63:0] rng_state = 64'h2545_f491_4f6c_dd1d;

    function logic [31:0] rnd();
      rng_state = rng_state ^ (rng_state << 13);
      rng_state = rng_state ^ (rng_state >> 7);
      rng_state = rng_state ^ (rng_state << 17);
      return rng_state[63:32];
    endfunction

    function int pick(int lo, int hi);
      if (hi <= lo) begin
        return lo;
      end
      return lo + int'(rnd() % 32'(hi - lo + 1));
    endfunction

    function bit chance(int pct);
      return int'(rnd() % 32'd100) < pct;
    endfunction

    function logic [63:0] rnd64();
      return {rnd(), rnd()};
    endfunction

    function void end_run();
      if (errors == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("BENCH FAIL %0d errors", errors);
      end
      $finish;
    endfunction

    function void fail(string message);
      errors++;
      $display("ERROR cycle %0d (%0t): %s", cycle, $time, message);
      if (errors >= 20) begin
        end_run();
      end
    endfunction

    // ====================================================================
    // Knobs of the crossbar and L2 model
    // ====================================================================

    bit     l2_hold;
    bit     l2_hold_core   [CORES];
    bit     rtn_hold_core  [CORES];
    longint rtn_release_at [CORES];
    bit     credit_hold;
    bit     ack_credit_hold;
    bit     directed_returns;
    int     l2_rate          = 2;
    int     l2_delay_min     = 2;
    int     l2_delay_max     = 6;
    int     rtn_delay_min    = 1;
    int     rtn_delay_max    = 8;
    int     credit_delay     = 2;
    int     ack_credit_delay = 1;
    int     inv_pct          = 30;
    int     bg_outside_pct;
    int     bg_block_lo = 16;
    bit     inv_launch_hold;
    int     bg_block_hi = 31;
    int     bg_evict_pct;
    int     bg_store_pct;
    int     self_inv_pct;
    logic [39:0] ext_pool [$];
    bit     inv_fill;
    bit     inv_rate_off;
    int     credit_return = -1;

    // ====================================================================
    // Values driven onto the ports
    // ====================================================================

    // The module copies these onto the DUT inputs, so that every input
    // change is seen by the simulator's scheduling of the DUT logic.
    logic         drv_valid  [CORES];
    logic [2:0]   drv_thread [CORES];
    logic         drv_store  [CORES];
    logic [39:0]  drv_addr   [CORES];
    logic [63:0]  drv_wdata  [CORES];
    logic [7:0]   drv_mask   [CORES];
    logic         drv_rtn_valid  = 1'b0;
    logic [144:0] drv_rtn_data   = '0;
    logic [1:0]   drv_credit     = 2'b00;
    logic         drv_reg_req    = 1'b0;
    logic         drv_reg_write  = 1'b0;
    logic [7:0]   drv_reg_addr   = '0;
    logic [31:0]  drv_reg_wdata  = '0;
    logic         drv_rst_core_n = 1'b0;
    logic         drv_rst_reg_n  = 1'b0;
    event         reset_change;

    task set_resets(logic core_n, logic reg_n);
      drv_rst_core_n = core_n;
      drv_rst_reg_n  = reg_n;
      -> reset_change;
      #0;
    endtask

    // ====================================================================
    // Core drivers and per-thread records
    // ====================================================================

    op_t    op_queue    [CORES][THREADS][$];
    load_t  load_queue  [CORES][THREADS][$];
    store_t store_queue [CORES][THREADS][$];
    longint own_store   [logic [42:0]];

    bit     offer_valid  [CORES];
    int     offer_thread [CORES];
    op_t    offer_op     [CORES];
    int     next_thread  [CORES];
    bit     drive_junk   [CORES];
    int     offer_unready_pct;
    bit     random_offsets;

    longint last_xfer_edge   [CORES];
    int     last_xfer_thread [CORES];
    longint last_sent_xfer   [CORES];
    int     pending_stuck    [CORES][THREADS];
    bit     hold_checks      [CORES];
    bit     expect_clamped   [CORES];
    bit     drain_checked    [CORES];
    bit     all_ready_low_seen [CORES];
    int     ready_low_edges    [CORES];
    bit     store_ready_low_seen [CORES];
    logic [7:0] seen_ready   [CORES];
    logic [7:0] seen_pending [CORES];
    bit     seen_rtn_ready;
    longint next_sid;

    // figures and counters
    longint accepts        [CORES];
    longint store_accepts  [CORES];
    longint load_packets;
    longint store_packets;
    longint fills_sent;
    longint acks_sent;
    longint invs_sent;
    longint hits;
    longint misses;
    longint ack_latency_max;
    longint acks_received;
    int     stuck_edges;
    int     sab_max;
    longint last_progress;
    bit     probe_on;
    probe_t probe_log [$];
    longint clear_edge   [CORES];
    bit     first_access [CORES];
    longint req_wait_max;
    longint req_wait_min = NEVER;
    bit     wait_check_on;
    longint ack_edge     [CORES][THREADS];
    longint pending_fall [CORES][THREADS];

    // credit and acknowledgment delays seen at the ports
    longint credit_packet_at [$];
    bit     stream_watch;
    longint credit_seen_min;
    longint credit_seen_max;
    longint store_ack_min;
    longint store_ack_max;
    longint accept_ack_max;

    // ====================================================================
    // Memory values and legality
    // ====================================================================

    logic [63:0] ver_value [$];
    longint      ver_apply [$];
    longint      ver_kill  [CORES][$];
    int          hist      [logic [36:0]][$];
    int          sid_vid   [longint];
    longint      clears    [CORES][$];
    bit          in_reset  [CORES];
    writer_kill_t writer_kills [$];
    longint      writer_kill_from [$];

    function int new_version(logic [63:0] value, longint apply);
      ver_value.push_back(value);
      ver_apply.push_back(apply);
      for (int c = 0; c < CORES; c++) begin
        ver_kill[c].push_back(NEVER);
      end
      return ver_value.size() - 1;
    endfunction

    function void touch(logic [36:0] dword);
      if (!hist.exists(dword)) begin
        hist[dword].push_back(new_version(initial_value(dword), 0));
      end
    endfunction

    function logic [63:0] mem_read(logic [36:0] dword);
      touch(dword);
      return ver_value[hist[dword][hist[dword].size() - 1]];
    endfunction

    function void set_kill(int c, int vid, longint edge_index);
      if (edge_index < ver_kill[c][vid]) begin
        ver_kill[c][vid] = edge_index;
      end
    endfunction

    function bit killed(int c, int vid, longint at);
      if (ver_kill[c][vid] <= at) begin
        return 1'b1;
      end
      foreach (clears[c][k]) begin
        if (ver_apply[vid] <= clears[c][k] && clears[c][k] <= at) begin
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    function void check_value(int c, int t, load_t ld, logic [63:0] value);
      int  n;
      int  oldest;
      int  own;
      bit  legal;
      logic [36:0] d;
      d = ld.dword;
      touch(d);
      n = hist[d].size();
      oldest = 0;
      for (int i = n - 1; i >= 1; i--) begin
        if (killed(c, hist[d][i], ld.xfer)) begin
          oldest = i;
          break;
        end
      end
      if (ld.floor_sid >= 0) begin
        if (!sid_vid.exists(ld.floor_sid)) begin
          fail($sformatf("core %0d thread %0d addr %h: load answered before the thread's own store reached the L2",
                         c, t, {d, 3'b000}));
          return;
        end
        own = -1;
        for (int i = 0; i < n; i++) begin
          if (hist[d][i] == sid_vid[ld.floor_sid]) begin
            own = i;
          end
        end
        if (own > oldest) begin
          oldest = own;
        end
      end
      legal = 1'b0;
      for (int i = oldest; i < n; i++) begin
        if (ver_value[hist[d][i]] == value) begin
          legal = 1'b1;
        end
      end
      if (!legal) begin
        int stale;
        stale = -1;
        for (int i = 0; i < oldest; i++) begin
          if (ver_value[hist[d][i]] == value) begin
            stale = i;
          end
        end
        fail($sformatf("core %0d thread %0d addr %h transferred at %0d: expected %h (%0d later values also legal), got %h%s",
                       c, t, {d, 3'b000}, ld.xfer, ver_value[hist[d][oldest]], n - 1 - oldest, value,
                       stale >= 0 ? $sformatf(", stale value %0d of %0d", stale, n - 1) : ""));
      end
    endfunction

    // ====================================================================
    // Directory and invalidations
    // ====================================================================

    logic [35:0] dir_line  [CORES][SETS][WAYS];
    bit          dir_valid [CORES][SETS][WAYS];
    int          removed_by [logic [38:0]];

    logic [33:0] inv_block      [$];
    logic [95:0] inv_pairs      [$];
    logic [7:0]  inv_id         [$];
    longint      inv_launch     [$];
    longint      inv_not_before [$];
    bit          inv_acked      [$];
    bit          inv_held       [$];
    longint      inv_kills      [int][$];
    int          inv_send_queue [$];
    int          id_gid         [int];
    int          inv_open;
    logic [7:0]  next_inv_id = 8'd0;
    int          inv_ack_order  [$];
    longint      inv_launches   [$];
    longint      port_invs      [$];
    longint      rate_check_from;
    int          port_inv_window_max;

    function bit holds_line(int c, logic [35:0] line);
      int s;
      s = set_of_line(line);
      for (int w = 0; w < WAYS; w++) begin
        if (dir_valid[c][s][w] && dir_line[c][s][w] == line) begin
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    // First transfer edge of a load that must miss an invalidated way.
    // The launch is the edge on which the L2 drives the packet onto the
    // return pins, and rtn_s0 takes it on the next. The clear is due on
    // launch + INV_BOUND, and a load reads the valid bits VALID_READ_EDGE
    // after its transfer, so the kill falls that much before the bound.
    function longint inv_kill_edge(longint launch);
      return launch + INV_BOUND - VALID_READ_EDGE;
    endfunction

    // An invalidation that removed the record but is not yet in effect
    function int pending_removal(int c, logic [35:0] line);
      int g;
      if (!removed_by.exists({3'(c), line})) begin
        return -1;
      end
      g = removed_by[{3'(c), line}];
      if (inv_launch[g] < 0 || inv_kill_edge(inv_launch[g]) > cycle) begin
        return g;
      end
      return -1;
    endfunction

    function logic [95:0] block_pairs(logic [33:0] block, int skip_core);
      logic [95:0] pairs;
      logic [35:0] line;
      int s;
      pairs = '0;
      for (int c = 0; c < CORES; c++) begin
        if (c == skip_core) begin
          continue;
        end
        for (int p = 0; p < 4; p++) begin
          line = {block, 2'(p)};
          s = set_of_line(line);
          for (int w = 0; w < WAYS; w++) begin
            if (dir_valid[c][s][w] && dir_line[c][s][w] == line) begin
              pairs = with_pair(pairs, c, p, w);
            end
          end
        end
      end
      return pairs;
    endfunction

    function int create_inv(logic [33:0] block, logic [95:0] pairs, longint not_before);
      int g;
      logic [35:0] line;
      int s;
      int w;
      g = inv_block.size();
      while (id_gid.exists(int'(next_inv_id))) begin
        next_inv_id++;
      end
      inv_block.push_back(block);
      inv_pairs.push_back(pairs);
      inv_id.push_back(next_inv_id);
      inv_launch.push_back(-1);
      inv_not_before.push_back(not_before);
      inv_acked.push_back(1'b0);
      inv_held.push_back(1'b0);
      id_gid[int'(next_inv_id)] = g;
      next_inv_id++;
      inv_send_queue.push_back(g);
      inv_open++;
      for (int c = 0; c < CORES; c++) begin
        for (int p = 0; p < 4; p++) begin
          if (pair_valid(pairs, c, p)) begin
            line = {block, 2'(p)};
            s = set_of_line(line);
            w = pair_way(pairs, c, p);
            if (dir_valid[c][s][w] && dir_line[c][s][w] == line) begin
              dir_valid[c][s][w] = 1'b0;
              removed_by[{3'(c), line}] = g;
            end
          end
        end
      end
      return g;
    endfunction

    function void add_kill(int g, int c, int vid);
      if (inv_launch[g] >= 0) begin
        set_kill(c, vid, inv_kill_edge(inv_launch[g]));
      end else begin
        inv_kills[g].push_back((longint'(c) << 32) | longint'(vid));
      end
    endfunction

    // Store at the L2, from a core (writer >= 0) or from outside the DCU
    function void apply_store(input int writer, input logic [36:0] dword, input logic [7:0] mask,
                                        input logic [63:0] data, input bit self_inv, input longint not_before,
                                        output int g, output int vid, output bit writer_kill);
      logic [35:0] line;
      logic [95:0] pairs;
      bit          recorded [CORES];
      int          pending  [CORES];
      line = dword[36:1];
      for (int c = 0; c < CORES; c++) begin
        recorded[c] = holds_line(c, line);
        pending[c]  = pending_removal(c, line);
      end
      pairs = block_pairs(line[35:2], self_inv ? -1 : writer);
      g = -1;
      if (pairs != '0) begin
        g = create_inv(line[35:2], pairs, not_before);
      end
      vid = new_version(merge_bytes(mem_read(dword), data, mask), cycle);
      hist[dword].push_back(vid);
      writer_kill = 1'b0;
      for (int c = 0; c < CORES; c++) begin
        if (c == writer && (recorded[c] || pending[c] >= 0)) begin
          writer_kill = 1'b1;
          if (self_inv && recorded[c]) begin
            add_kill(g, c, vid);
          end
          if (pending[c] >= 0) begin
            add_kill(pending[c], c, vid);
          end
        end else if (c != writer && recorded[c]) begin
          add_kill(g, c, vid);
        end else if (pending[c] >= 0) begin
          add_kill(pending[c], c, vid);
        end else begin
          set_kill(c, vid, cycle);
        end
      end
    endfunction

    function bit store_needs_inv(int writer, logic [36:0] dword, bit self_inv);
      return block_pairs(dword[36:3], self_inv ? -1 : writer) != '0;
    endfunction

    function void install_record(int c, logic [35:0] line, int way);
      int s;
      s = set_of_line(line);
      for (int w = 0; w < WAYS; w++) begin
        if (w != way && dir_valid[c][s][w] && dir_line[c][s][w] == line) begin
          dir_valid[c][s][w] = 1'b0;
        end
      end
      dir_line[c][s][way]  = line;
      dir_valid[c][s][way] = 1'b1;
    endfunction

    // ====================================================================
    // Crossbar and L2 state
    // ====================================================================

    l2_request_t l2_in      [$];
    return_t     rtn_queue  [CORES][$];
    longint      credit_due     [$];
    longint      ack_credit_due [$];
    int          req_credits = XBAR_REQ_CREDITS;
    int          ack_credits = XBAR_ACK_CREDITS;
    bit          credit_pulse_last;
    bit          ack_pulse_last;
    int          at_xbar [CORES];
    bit          dcu_reset_active;
    int          core_reset_edges;

    function void drop_core(int c);
      logic [42:0] keys [$];
      for (int t = 0; t < THREADS; t++) begin
        load_queue[c][t].delete();
        store_queue[c][t].delete();
        pending_stuck[c][t] = 0;
      end
      foreach (own_store[k]) begin
        if (int'(k[42:40]) == c) begin
          keys.push_back(k);
        end
      end
      foreach (keys[i]) begin
        own_store.delete(keys[i]);
      end
      for (int i = writer_kills.size() - 1; i >= 0; i--) begin
        if (writer_kills[i].core == c) begin
          writer_kills.delete(i);
          writer_kill_from.delete(i);
        end
      end
      in_reset[c] = 1'b1;
    endfunction

    // Crossbar side of the clk_core reset exchange
    function void reset_exchange();
      if (!dcu_reset_active) begin
        dcu_reset_active = 1'b1;
        inv_send_queue.delete();
        inv_ack_order.delete();
        for (int g = 0; g < inv_block.size(); g++) begin
          if (!inv_acked[g]) begin
            inv_launch[g] = -1;
            inv_send_queue.push_back(g);
          end
        end
        for (int c = 0; c < CORES; c++) begin
          for (int s = 0; s < SETS; s++) begin
            for (int w = 0; w < WAYS; w++) begin
              dir_valid[c][s][w] = 1'b0;
            end
          end
        end
        removed_by.delete();
      end
      for (int c = 0; c < CORES; c++) begin
        drop_core(c);
      end
      l2_in.delete();
      for (int c = 0; c < CORES; c++) begin
        rtn_queue[c].delete();
        at_xbar[c] = 0;
      end
      credit_due.delete();
      ack_credit_due.delete();
      credit_packet_at.delete();
      writer_kills.delete();
      writer_kill_from.delete();
      req_credits       = XBAR_REQ_CREDITS;
      ack_credits       = XBAR_ACK_CREDITS;
      credit_pulse_last = 1'b0;
      ack_pulse_last    = 1'b0;
      drv_rtn_valid  = 1'b0;
      drv_credit     = 2'b00;
    endfunction

    // ====================================================================
    // Core port monitor
    // ====================================================================

    function void record_transfer(int c, int t, op_t op);
      logic [36:0] d;
      logic [42:0] key;
      d   = dword_of(op.addr);
      key = {3'(c), 3'(t), d};
      if (op.store) begin
        store_t s;
        s.sid   = next_sid;
        s.xfer  = cycle;
        s.dword = d;
        s.mask  = op.mask;
        s.data  = op.data;
        s.sent  = 1'b0;
        s.entry = '0;
        s.packet_at = 0;
        store_queue[c][t].push_back(s);
        own_store[key] = next_sid;
        next_sid++;
        store_accepts[c]++;
        if (store_queue[c][t].size() > sab_max) begin
          sab_max = store_queue[c][t].size();
        end
      end else begin
        load_t ld;
        ld.xfer      = cycle;
        ld.dword     = d;
        ld.floor_sid = own_store.exists(key) ? own_store[key] : -1;
        ld.sent      = 1'b0;
        ld.install   = 1'b0;
        ld.filled    = 1'b0;
        ld.fill_edge = 0;
        load_queue[c][t].push_back(ld);
      end
      accepts[c]++;
      last_xfer_edge[c]   = cycle;
      last_xfer_thread[c] = t;
      last_progress       = cycle;
    endfunction

    function void monitor_core(int c);
      int unsent;

      // store_pending against stores not yet acknowledged
      for (int t = 0; t < THREADS; t++) begin
        if (seen_pending[c][t] === 1'b1 && store_pending[c][t] === 1'b0) begin
          pending_fall[c][t] = cycle;
        end
        if (!hold_checks[c] && store_queue[c][t].size() > 0 && !store_pending[c][t]) begin
          fail($sformatf("core %0d thread %0d: store_pending low with %0d stores not acknowledged",
                         c, t, store_queue[c][t].size()));
        end
        if (store_queue[c][t].size() == 0 && store_pending[c][t] === 1'b1) begin
          pending_stuck[c][t]++;
          if (pending_stuck[c][t] == PENDING_SETTLE) begin
            fail($sformatf("core %0d thread %0d: store_pending high %0d cycles after the last acknowledgment",
                           c, t, PENDING_SETTLE));
          end
        end else begin
          pending_stuck[c][t] = 0;
        end
      end

      // one request per thread in the pipeline
      if (last_xfer_edge[c] == cycle - 1 && req_ready[c][last_xfer_thread[c]] === 1'b1) begin
        fail($sformatf("core %0d thread %0d: ready still high in the cycle after a transfer",
                       c, last_xfer_thread[c]));
      end

      // a thread with a miss at the crossbar stays not ready
      for (int t = 0; t < THREADS; t++) begin
        foreach (load_queue[c][t][i]) begin
          if (load_queue[c][t][i].sent && !load_queue[c][t][i].filled && req_ready[c][t] === 1'b1) begin
            fail($sformatf("core %0d thread %0d: ready high while its load miss is outstanding", c, t));
          end
        end
      end

      // requests held in the partition and the top queue
      unsent = 0;
      for (int t = 0; t < THREADS; t++) begin
        foreach (store_queue[c][t][i]) begin
          if (!store_queue[c][t][i].sent) begin
            unsent++;
          end
        end
        foreach (load_queue[c][t][i]) begin
          if (!load_queue[c][t][i].sent) begin
            unsent++;
          end
        end
      end
      if (unsent > REQ_QUEUE_DEPTH + 1) begin
        fail($sformatf("core %0d: %0d accepted requests not sent, more than the %0d request credits",
                       c, unsent, REQ_QUEUE_DEPTH));
      end

      // responses
      if (rsp_valid[c] === 1'b1) begin
        int t;
        load_t ld;
        t = int'(rsp_thread[c]);
        last_progress = cycle;
        if (load_queue[c][t].size() == 0) begin
          fail($sformatf("core %0d thread %0d: response %h with no load outstanding", c, t, rsp_rdata[c]));
        end else begin
          ld = load_queue[c][t].pop_front();
          if (rsp_error[c] !== 1'b0) begin
            fail($sformatf("core %0d thread %0d: rsp_error on a load with no parity error", c, t));
          end
          if (!ld.sent) begin
            hits++;
            if (cycle - ld.xfer != HIT_LATENCY) begin
              fail($sformatf("core %0d thread %0d addr %h: load never sent answered %0d cycles after transfer",
                             c, t, {ld.dword, 3'b000}, cycle - ld.xfer));
            end
          end else begin
            misses++;
            if (!ld.filled || cycle < ld.fill_edge + 2) begin
              fail($sformatf("core %0d thread %0d addr %h: miss answered before its fill arrived",
                             c, t, {ld.dword, 3'b000}));
            end
          end
          check_value(c, t, ld, rsp_rdata[c]);
          if (probe_on) begin
            probe_t pr;
            pr.core   = c;
            pr.thread = t;
            pr.xfer   = ld.xfer;
            pr.answer = cycle;
            pr.dword  = ld.dword;
            pr.value  = rsp_rdata[c];
            probe_log.push_back(pr);
          end
        end
      end

      // transfer
      if (offer_valid[c]) begin
        int t;
        t = offer_thread[c];
        if (req_ready[c][t] === 1'b1 && (!offer_op[c].store || req_store_ready[c] === 1'b1)) begin
          if (in_reset[c] || expect_clamped[c]) begin
            fail($sformatf("core %0d thread %0d: request taken while the partition is in reset or clamped", c, t));
          end
          record_transfer(c, t, offer_op[c]);
          void'(op_queue[c][t].pop_front());
          if (clear_edge[c] == cycle) begin
            first_access[c] = 1'b1;
          end
        end
      end

      if (req_ready[c] == 8'h00) begin
        all_ready_low_seen[c] = 1'b1;
        ready_low_edges[c]++;
      end
      if (req_store_ready[c] !== 1'b1) begin
        store_ready_low_seen[c] = 1'b1;
      end
      seen_ready[c]   = req_ready[c];
      seen_pending[c] = store_pending[c];
    endfunction

    // ====================================================================
    // Port rules
    // ====================================================================

    function void check_ports();
      if (rst_core_n !== 1'b1) begin
        core_reset_edges++;
      end else begin
        core_reset_edges = 0;
      end
      seen_rtn_ready = xbar_rtn_ready === 1'b1;

      // nothing taken or sent during a clk_core reset
      if (core_reset_edges > SYNC_CYCLES) begin
        if (xbar_rtn_ready !== 1'b0) begin
          fail("xbar_rtn_ready not low during the clk_core reset");
        end
        if (xbar_req_valid !== 1'b0) begin
          fail("request sent during the clk_core reset");
        end
        for (int c = 0; c < CORES; c++) begin
          if (req_ready[c] !== 8'h00 || req_store_ready[c] !== 1'b0) begin
            fail($sformatf("core %0d: ready not low during the clk_core reset", c));
          end
        end
      end

      // four-state values after the first reset
      if (started) begin
        if ($isunknown(xbar_req_valid) || $isunknown(xbar_rtn_ready) || $isunknown(reg_ack)) begin
          fail("unknown value on a crossbar or register control output");
        end
        if (xbar_req_valid === 1'b1 && $isunknown(xbar_req_data)) begin
          fail("unknown bits in a request packet");
        end
        for (int c = 0; c < CORES; c++) begin
          if ($isunknown(req_ready[c]) || $isunknown(req_store_ready[c]) || $isunknown(rsp_valid[c])
              || $isunknown(store_pending[c])) begin
            fail($sformatf("core %0d: unknown value on a control output", c));
          end
          if (rsp_valid[c] === 1'b1 && ($isunknown(rsp_thread[c]) || $isunknown(rsp_rdata[c])
                                        || $isunknown(rsp_error[c]))) begin
            fail($sformatf("core %0d: unknown value in a response", c));
          end
        end
      end

      for (int c = 0; c < CORES; c++) begin

        // clamped outputs
        if (expect_clamped[c]) begin
          if (req_ready[c] !== 8'h00 || req_store_ready[c] !== 1'b0 || rsp_valid[c] !== 1'b0
              || rsp_thread[c] !== 3'd0 || rsp_rdata[c] !== 64'd0 || rsp_error[c] !== 1'b0
              || store_pending[c] !== 8'h00) begin
            fail($sformatf("core %0d: outputs not clamped to 0 (ready %h, store ready %b, response %b thread %0d data %h error %b, pending %h)",
                           c, req_ready[c], req_store_ready[c], rsp_valid[c], rsp_thread[c], rsp_rdata[c],
                           rsp_error[c], store_pending[c]));
          end
        end

        // partition held in reset until drained
        if (drain_checked[c] && at_xbar[c] > 0 && (req_ready[c] !== 8'h00 || req_store_ready[c] !== 1'b0)) begin
          fail($sformatf("core %0d: ready while %0d of its requests are still at the crossbar", c, at_xbar[c]));
        end

        // ready rising after a reset starts a clean L1
        if (in_reset[c] && req_ready[c] !== 8'h00 && !hold_checks[c]) begin
          clears[c].push_back(cycle);
          clear_edge[c]   = cycle;
          first_access[c] = 1'b0;
          in_reset[c]     = 1'b0;
        end
      end
    endfunction

    // ====================================================================
    // Request port monitor
    // ====================================================================

    bit expect_hits    [CORES];
    bit expect_install [CORES];
    bit victim_watch   [CORES];
    int victim_ways    [CORES][$];

    // Cycles from the edge that ends the transfer cycle to the cycle in
    // which the packet is on xbar_req, the one that ends at this edge
    function void note_wait(longint xfer);
      longint w;
      w = cycle - 1 - xfer;
      if (w > req_wait_max) begin
        req_wait_max = w;
      end
      if (w < req_wait_min) begin
        req_wait_min = w;
      end
    endfunction

    // The crossbar returns the credit itself, at a fixed delay after the
    // packet, whether or not the L2 has taken the request
    function bit crossbar_credit();
      if (credit_return < 0) begin
        return 1'b0;
      end
      credit_due.push_back(cycle + credit_return);
      return 1'b1;
    endfunction

    function void take_load(logic [129:0] p);
      int c;
      int t;
      int found;
      logic [36:0] d;
      c = packet_core(p);
      t = packet_thread(p);
      d = {p[116:81], p[117]};
      if (p[80:0] != '0) begin
        fail($sformatf("core %0d thread %0d: load packet with bits set outside its fields", c, t));
      end
      if (p[121] !== 1'b0) begin
        fail($sformatf("core %0d thread %0d: load packet with epoch 1", c, t));
      end
      if (expect_hits[c]) begin
        fail($sformatf("core %0d thread %0d: load of %h sent to the crossbar although its line was installed and nothing has removed it",
                       c, t, {d, 3'b000}));
      end
      if (expect_install[c] && p[120] !== 1'b1) begin
        fail($sformatf("core %0d thread %0d: load of %h sent as non-allocating although no miss or store of its line was outstanding",
                       c, t, {d, 3'b000}));
      end
      if (req_credits <= 0) begin
        fail($sformatf("core %0d thread %0d: load sent without a request credit", c, t));
      end
      req_credits--;
      credit_packet_at.push_back(cycle);
      found = -1;
      foreach (load_queue[c][t][i]) begin
        if (found < 0 && !load_queue[c][t][i].sent) begin
          found = i;
        end
      end
      if (found < 0 || load_queue[c][t][found].dword != d) begin
        if (!hold_checks[c] && !in_reset[c]) begin
          fail($sformatf("core %0d thread %0d: load packet for %h matches no accepted load", c, t, {d, 3'b000}));
        end
      end else begin
        if (load_queue[c][t][found].xfer <= last_sent_xfer[c]) begin
          fail($sformatf("core %0d thread %0d: load sent out of the core's order", c, t));
        end
        last_sent_xfer[c] = load_queue[c][t][found].xfer;
        note_wait(load_queue[c][t][found].xfer);
        load_queue[c][t][found].sent    = 1'b1;
        load_queue[c][t][found].install = p[120];
      end

      if (victim_watch[c] && p[120]) begin
        victim_ways[c].push_back(int'(p[119:118]));
      end

      // one line in one way, one way for one miss
      if (p[120]) begin
        for (int u = 0; u < THREADS; u++) begin
          foreach (load_queue[c][u][i]) begin
            if (!(u == t && i == found) && load_queue[c][u][i].sent && load_queue[c][u][i].install
                && !load_queue[c][u][i].filled) begin
              if (load_queue[c][u][i].dword[36:1] == p[116:81]) begin
                fail($sformatf("core %0d: line %h requested for install by threads %0d and %0d",
                               c, {p[116:81], 4'h0}, u, t));
              end
            end
          end
        end
      end
      load_packets++;
      at_xbar[c]++;
      begin
        l2_request_t r;
        r.packet   = p;
        r.arrive   = cycle;
        r.ready_at = cycle + pick(l2_delay_min, l2_delay_max);
        r.sid      = -1;
        r.self_inv = 1'b0;
        r.credited = crossbar_credit();
        l2_in.push_back(r);
      end
    endfunction

    function void take_store(logic [129:0] p);
      int c;
      int t;
      int found;
      logic [36:0] d;
      l2_request_t r;
      c = packet_core(p);
      t = packet_thread(p);
      d = p[108:72];
      if (p[71:64] != '0) begin
        fail($sformatf("core %0d thread %0d: store packet with bits set outside its fields", c, t));
      end
      if (p[121] !== 1'b0) begin
        fail($sformatf("core %0d thread %0d: store packet with epoch 1", c, t));
      end
      if (req_credits <= 0) begin
        fail($sformatf("core %0d thread %0d: store sent without a request credit", c, t));
      end
      req_credits--;
      credit_packet_at.push_back(cycle);
      found = -1;
      foreach (store_queue[c][t][i]) begin
        if (found < 0 && !store_queue[c][t][i].sent) begin
          found = i;
        end
      end
      r.sid = -1;
      if (found < 0) begin
        if (!hold_checks[c] && !in_reset[c]) begin
          fail($sformatf("core %0d thread %0d: store packet for %h matches no accepted store", c, t, {d, 3'b000}));
        end
      end else begin
        store_t s;
        s = store_queue[c][t][found];
        if (s.dword != d || s.mask != p[116:109] || s.data != p[63:0]) begin
          fail($sformatf("core %0d thread %0d: store packet %h mask %h data %h, expected %h mask %h data %h",
                         c, t, {d, 3'b000}, p[116:109], p[63:0], {s.dword, 3'b000}, s.mask, s.data));
        end
        foreach (store_queue[c][t][i]) begin
          if (store_queue[c][t][i].sent && store_queue[c][t][i].entry == p[120:117]) begin
            fail($sformatf("core %0d thread %0d: store entry %0d reused before its acknowledgment",
                           c, t, p[120:117]));
          end
        end
        if (s.xfer <= last_sent_xfer[c]) begin
          fail($sformatf("core %0d thread %0d: store sent out of the core's order", c, t));
        end
        last_sent_xfer[c] = s.xfer;
        note_wait(s.xfer);
        store_queue[c][t][found].sent  = 1'b1;
        store_queue[c][t][found].entry = p[120:117];
        store_queue[c][t][found].packet_at = cycle;
        r.sid = s.sid;
      end
      store_packets++;
      at_xbar[c]++;
      r.packet   = p;
      r.arrive   = cycle;
      r.ready_at = cycle + pick(l2_delay_min, l2_delay_max);
      r.self_inv = chance(self_inv_pct);
      r.credited = crossbar_credit();
      l2_in.push_back(r);
    endfunction

    function void take_inv_ack(logic [129:0] p);
      int id;
      int g;
      if (p[127:8] != '0) begin
        fail("invalidation acknowledgment with bits set outside its fields");
      end
      if (ack_credits <= 0) begin
        fail("invalidation acknowledgment sent without an acknowledgment credit");
      end
      ack_credits--;
      ack_credit_due.push_back(cycle + ack_credit_delay);
      if ($isunknown(p[7:0])) begin
        fail("invalidation acknowledgment with an unknown identifier");
        return;
      end
      id = int'(p[7:0]);
      if (!id_gid.exists(id)) begin
        fail($sformatf("acknowledgment of identifier %0d, which is not outstanding", id));
        return;
      end
      g = id_gid[id];
      if (inv_launch[g] < 0) begin
        fail($sformatf("acknowledgment of identifier %0d before the invalidation was sent", id));
        return;
      end
      if (cycle - inv_launch[g] < 2) begin
        fail($sformatf("acknowledgment of identifier %0d %0d cycles after its invalidation", id, cycle - inv_launch[g]));
      end

      // acknowledgments in the order of the invalidations
      if (inv_ack_order.size() > 0 && inv_ack_order[0] != g) begin
        fail($sformatf("acknowledgment of identifier %0d ahead of identifier %0d, which was sent before it",
                       id, inv_id[inv_ack_order[0]]));
      end
      for (int k = 0; k < inv_ack_order.size(); k++) begin
        if (inv_ack_order[k] == g) begin
          inv_ack_order.delete(k);
          break;
        end
      end
      if (!inv_held[g] && !ack_credit_hold) begin
        if (cycle - inv_launch[g] > ack_latency_max) begin
          ack_latency_max = cycle - inv_launch[g];
        end
        if (cycle - inv_launch[g] > INV_ACK_LIMIT) begin
          fail($sformatf("acknowledgment of identifier %0d after %0d cycles", id, cycle - inv_launch[g]));
        end
      end
      inv_acked[g] = 1'b1;
      id_gid.delete(id);
      inv_open--;
      acks_received++;
    endfunction

    function void monitor_requests();
      if (xbar_req_valid === 1'b1) begin
        last_progress = cycle;
        case (packet_kind(xbar_req_data))
          0:       take_load(xbar_req_data);
          1:       take_store(xbar_req_data);
          2:       take_inv_ack(xbar_req_data);
          default: fail("request packet of the reserved kind");
        endcase
      end
      if (credit_pulse_last) begin
        req_credits++;
      end
      if (ack_pulse_last) begin
        ack_credits++;
      end
      if (req_credits > XBAR_REQ_CREDITS || ack_credits > XBAR_ACK_CREDITS) begin
        fail("bench: credit count above its pool");
      end
    endfunction

    // ====================================================================
    // L2 processing
    // ====================================================================

    function void process_request(l2_request_t r);
      logic [129:0] p;
      int c;
      int t;
      return_t q;
      p = r.packet;
      c = packet_core(p);
      t = packet_thread(p);
      q.ready_at = cycle + pick(rtn_delay_min, rtn_delay_max);
      q.wait_gid = -1;
      q.vid      = -1;
      q.writer_kill = 1'b0;
      if (packet_kind(p) == 0) begin
        logic [35:0] line;
        logic [127:0] data;
        line = p[116:81];
        data = {mem_read({line, 1'b1}), mem_read({line, 1'b0})};
        if (p[120]) begin
          install_record(c, line, int'(p[119:118]));
        end
        q.packet = fill_packet(c, t, p[121], data);
      end else begin
        int g;
        int vid;
        bit wk;
        apply_store(c, p[108:72], p[116:109], p[63:0], r.self_inv, cycle, g, vid, wk);
        if (r.sid >= 0) begin
          sid_vid[r.sid] = vid;
        end
        q.packet      = ack_packet(c, t, p[121], p[120:117]);
        q.wait_gid    = g;
        q.vid         = vid;
        q.writer_kill = wk;
      end
      rtn_queue[c].push_back(q);
      if (!r.credited) begin
        credit_due.push_back(cycle + credit_delay);
      end
    endfunction

    // Each core's requests in order, cores in any order
    function void process_one();
      bit seen [CORES];
      int best;
      int count;
      best  = -1;
      count = 0;
      for (int c = 0; c < CORES; c++) begin
        seen[c] = 1'b0;
      end
      for (int i = 0; i < l2_in.size(); i++) begin
        int c;
        c = packet_core(l2_in[i].packet);
        if (seen[c]) begin
          continue;
        end
        seen[c] = 1'b1;
        if (l2_hold_core[c] || l2_in[i].ready_at > cycle) begin
          continue;
        end
        if (packet_kind(l2_in[i].packet) == 1 && inv_open >= INV_QUEUE_DEPTH
            && store_needs_inv(c, l2_in[i].packet[108:72], l2_in[i].self_inv)) begin
          continue;
        end
        count++;
        if (pick(1, count) == 1) begin
          best = i;
        end
      end
      if (best >= 0) begin
        process_request(l2_in[best]);
        l2_in.delete(best);
      end
    endfunction

    // ====================================================================
    // Return port
    // ====================================================================

    function bit core_return_ready(int c);
      if (rtn_queue[c].size() == 0 || rtn_hold_core[c] || cycle < rtn_release_at[c]) begin
        return 1'b0;
      end
      if (rtn_queue[c][0].ready_at > cycle) begin
        return 1'b0;
      end
      if (rtn_queue[c][0].wait_gid >= 0 && !inv_acked[rtn_queue[c][0].wait_gid]) begin
        return 1'b0;
      end
      return 1'b1;
    endfunction

    function bit inv_rate_free();
      while (inv_launches.size() > 0 && inv_launches[0] <= cycle - INV_RATE_WINDOW) begin
        void'(inv_launches.pop_front());
      end
      return inv_rate_off || inv_launches.size() < INV_RATE_COUNT;
    endfunction

    function void launch_inv(int g);
      drv_rtn_valid  = 1'b1;
      drv_rtn_data   = inv_packet(inv_block[g][4:0], inv_pairs[g], inv_id[g]);
      inv_launch[g] = cycle;
      inv_held[g]   = ack_credit_hold;
      inv_ack_order.push_back(g);
      inv_launches.push_back(cycle);
      if (inv_ack_order.size() > INV_QUEUE_DEPTH) begin
        fail($sformatf("bench: %0d invalidations sent and not acknowledged", inv_ack_order.size()));
      end
      if (inv_kills.exists(g)) begin
        foreach (inv_kills[g][k]) begin
          set_kill(int'(inv_kills[g][k] >> 32), int'(inv_kills[g][k][31:0]), inv_kill_edge(cycle));
        end
      end
      invs_sent++;
      last_progress = cycle;
    endfunction

    function void launch_return(int c);
      return_t q;
      int t;
      q = rtn_queue[c].pop_front();
      t = int'(q.packet[139:137]);
      drv_rtn_valid  = 1'b1;
      drv_rtn_data   = q.packet;
      at_xbar[c]--;
      last_progress = cycle;
      if (q.packet[144:143] == 2'd0) begin
        int found;
        found = -1;
        foreach (load_queue[c][t][i]) begin
          if (found < 0 && load_queue[c][t][i].sent && !load_queue[c][t][i].filled) begin
            found = i;
          end
        end
        if (found >= 0) begin
          load_queue[c][t][found].filled    = 1'b1;
          load_queue[c][t][found].fill_edge = cycle;
        end
        fills_sent++;
      end else begin
        int found;
        found = -1;
        foreach (store_queue[c][t][i]) begin
          if (found < 0 && store_queue[c][t][i].sent) begin
            found = i;
          end
        end
        if (found >= 0) begin
          if (store_queue[c][t][found].entry != q.packet[135:132]) begin
            fail($sformatf("core %0d thread %0d: acknowledgment order differs from store order", c, t));
          end
          if (stream_watch) begin
            longint latency;
            latency = cycle + 1 - store_queue[c][t][found].packet_at;
            store_ack_min = latency < store_ack_min ? latency : store_ack_min;
            store_ack_max = latency > store_ack_max ? latency : store_ack_max;
            if (cycle + 1 - store_queue[c][t][found].xfer > accept_ack_max) begin
              accept_ack_max = cycle + 1 - store_queue[c][t][found].xfer;
            end
          end
          store_queue[c][t].delete(found);
          ack_edge[c][t] = cycle;
          if (q.writer_kill) begin
            writer_kill_t w;
            w.core   = c;
            w.thread = t;
            w.vid    = q.vid;
            writer_kills.push_back(w);
            writer_kill_from.push_back(cycle + 2);
          end
        end
        acks_sent++;
      end
    endfunction

    // Sets 64 to 127 unless a run moves them, which the hit working set
    // never uses
    function void outside_inv();
      logic [95:0] pairs;
      logic [33:0] block;
      block = {29'(rnd()), 5'(pick(bg_block_lo, bg_block_hi))};
      pairs = '0;
      for (int c = 0; c < CORES; c++) begin
        for (int p = 0; p < 4; p++) begin
          if (chance(50)) begin
            pairs = with_pair(pairs, c, p, pick(0, 3));
          end
        end
      end
      void'(create_inv(block, pairs, cycle));
    endfunction

    // A recorded line of some core, found in up to eight tries
    function bit evict_inv();
      for (int k = 0; k < 8; k++) begin
        int c;
        int s;
        int w;
        c = pick(0, CORES - 1);
        s = pick(0, SETS - 1);
        w = pick(0, WAYS - 1);
        if (dir_valid[c][s][w]) begin
          void'(create_inv(dir_line[c][s][w][35:2], block_pairs(dir_line[c][s][w][35:2], -1), cycle));
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    function void background_inv();
      int roll;
      if (inv_open >= INV_QUEUE_DEPTH) begin
        return;
      end
      roll = pick(0, 99);
      if (roll < bg_outside_pct) begin
        outside_inv();
      end else if (roll < bg_outside_pct + bg_evict_pct) begin
        void'(evict_inv());
      end else if (roll < bg_outside_pct + bg_evict_pct + bg_store_pct && ext_pool.size() > 0) begin
        int g;
        int vid;
        bit wk;
        logic [39:0] addr;
        addr = ext_pool[pick(0, ext_pool.size() - 1)] + 40'(8 * pick(0, 1));
        apply_store(-1, dword_of(addr), chance(50) ? 8'hff : 8'(rnd()) | 8'h01, rnd64(), 1'b0, cycle, g, vid, wk);
      end
      if (!inv_launch_hold && inv_send_queue.size() > 0 && inv_not_before[inv_send_queue[0]] <= cycle
          && inv_rate_free()) begin
        launch_inv(inv_send_queue.pop_front());
      end
    endfunction

    function void drive_return();
      bit inv_due;
      int ready_cores [$];
      int scheduled;
      drv_rtn_valid  = 1'b0;
      drv_rtn_data   = 145'({rnd(), rnd(), rnd(), rnd(), rnd()});
      if (!seen_rtn_ready) begin
        return;
      end

      // an invalidation on every return cycle that the L2's limits leave
      if (inv_fill && inv_send_queue.size() == 0 && inv_open < INV_QUEUE_DEPTH && inv_rate_free()) begin
        if (!chance(bg_evict_pct) || !evict_inv()) begin
          outside_inv();
        end
      end
      inv_due = !inv_launch_hold && inv_send_queue.size() > 0 && inv_not_before[inv_send_queue[0]] <= cycle
                && inv_rate_free();
      scheduled = -1;
      for (int c = 0; c < CORES; c++) begin
        if (core_return_ready(c)) begin
          ready_cores.push_back(c);
          if (rtn_release_at[c] == cycle) begin
            scheduled = c;
          end
        end
      end
      if (inv_due && (directed_returns || ready_cores.size() == 0 || chance(inv_pct))) begin
        launch_inv(inv_send_queue.pop_front());
      end else if (scheduled >= 0) begin
        launch_return(scheduled);
      end else if (ready_cores.size() > 0) begin
        launch_return(ready_cores[pick(0, ready_cores.size() - 1)]);
      end else if (!directed_returns) begin
        background_inv();
      end
    endfunction

    function void drive_credits();
      logic [1:0] pulse;
      pulse = 2'b00;
      if (!credit_hold && credit_due.size() > 0 && credit_due[0] <= cycle) begin
        void'(credit_due.pop_front());
        pulse[0] = 1'b1;

        // on the port in the next cycle, against the oldest packet
        if (credit_packet_at.size() > 0) begin
          longint delay;
          delay = cycle + 1 - credit_packet_at.pop_front();
          if (stream_watch) begin
            credit_seen_min = delay < credit_seen_min ? delay : credit_seen_min;
            credit_seen_max = delay > credit_seen_max ? delay : credit_seen_max;
          end
        end
      end
      if (!ack_credit_hold && ack_credit_due.size() > 0 && ack_credit_due[0] <= cycle) begin
        void'(ack_credit_due.pop_front());
        pulse[1] = 1'b1;
      end
      drv_credit     = pulse;
      credit_pulse_last = pulse[0];
      ack_pulse_last    = pulse[1];
    endfunction

    // In release 1.1 the SAB entry is freed on the edge that ends the
    // merge cycle, so a load transferred in the last cycle that still shows
    // store_pending high is looked up after the merge and must see it.
    function void resolve_writer_kills();
      for (int i = writer_kills.size() - 1; i >= 0; i--) begin
        if (cycle >= writer_kill_from[i] && seen_pending[writer_kills[i].core][writer_kills[i].thread] == 1'b0) begin
          set_kill(writer_kills[i].core, writer_kills[i].vid,
                   release_1_1 && cycle > writer_kill_from[i] ? cycle - 1 : cycle);
          writer_kills.delete(i);
          writer_kill_from.delete(i);
        end
      end
    endfunction

    function longint oldest_unsent_load();
      longint oldest;
      oldest = NEVER;
      for (int c = 0; c < CORES; c++) begin
        if (in_reset[c] || expect_clamped[c]) begin
          continue;
        end
        for (int t = 0; t < THREADS; t++) begin
          if (load_queue[c][t].size() > 0 && !load_queue[c][t][0].sent && load_queue[c][t][0].xfer < oldest) begin
            oldest = load_queue[c][t][0].xfer;
          end
        end
      end
      return oldest;
    endfunction

    // The L2's rate at the return port, except while a run goes beyond it
    function void check_inv_rate();
      if (xbar_rtn_valid === 1'b1 && xbar_rtn_data[144:143] == 2'd2) begin
        port_invs.push_back(cycle);
      end
      while (port_invs.size() > 0 && port_invs[0] <= cycle - INV_RATE_WINDOW) begin
        void'(port_invs.pop_front());
      end
      if (port_invs.size() > port_inv_window_max) begin
        port_inv_window_max = port_invs.size();
      end
      if (inv_rate_off) begin
        rate_check_from = cycle + INV_RATE_WINDOW;
      end else if (cycle >= rate_check_from && port_invs.size() > INV_RATE_COUNT) begin
        fail($sformatf("bench: the L2 sent %0d invalidations in %0d cycles", port_invs.size(), INV_RATE_WINDOW));
      end
    endfunction

    // A load or store not yet on xbar_req fails once it has waited longer
    // than REQ_WAIT_MAX
    function void check_request_waits();
      for (int c = 0; c < CORES; c++) begin
        for (int t = 0; t < THREADS; t++) begin
          longint xfer;
          xfer = NEVER;
          foreach (load_queue[c][t][i]) begin
            if (!load_queue[c][t][i].sent) begin
              xfer = load_queue[c][t][i].xfer;
              break;
            end
          end
          foreach (store_queue[c][t][i]) begin
            if (!store_queue[c][t][i].sent) begin
              if (store_queue[c][t][i].xfer < xfer) begin
                xfer = store_queue[c][t][i].xfer;
              end
              break;
            end
          end
          if (xfer != NEVER && cycle - xfer > REQ_WAIT_MAX) begin
            fail($sformatf("core %0d thread %0d: request transferred at %0d not sent after %0d cycles",
                           c, t, xfer, REQ_WAIT_MAX));
            dump_state();
            end_run();
          end
        end
      end
    endfunction

    function bit work_outstanding();
      if (l2_in.size() > 0 || inv_open > 0) begin
        return 1'b1;
      end
      for (int c = 0; c < CORES; c++) begin
        if (rtn_queue[c].size() > 0) begin
          return 1'b1;
        end
        for (int t = 0; t < THREADS; t++) begin
          if (load_queue[c][t].size() > 0 || store_queue[c][t].size() > 0) begin
            return 1'b1;
          end
        end
      end
      return 1'b0;
    endfunction

    // ====================================================================
    // Clock edge
    // ====================================================================

    function void on_core_edge();
      cycle = cycle + 1;
      check_ports();

      // Outputs during a clk_core reset are discarded, as the crossbar does
      if (rst_core_n === 1'b1) begin
        for (int c = 0; c < CORES; c++) begin
          monitor_core(c);
        end
        monitor_requests();
      end
      if (rst_core_n !== 1'b1) begin
        reset_exchange();
      end else begin
        dcu_reset_active = 1'b0;
        if (!l2_hold) begin
          for (int k = 0; k < l2_rate; k++) begin
            process_one();
          end
        end
        drive_return();
        drive_credits();
        resolve_writer_kills();
        if (wait_check_on) begin
          check_request_waits();
        end
      end
      check_inv_rate();

      // invalidations left without acknowledgment
      if (ack_credit_hold) begin
        foreach (id_gid[id]) begin
          inv_held[id_gid[id]] = 1'b1;
        end
      end
      foreach (id_gid[id]) begin
        int g;
        g = id_gid[id];
        if (inv_launch[g] >= 0 && !inv_held[g] && cycle - inv_launch[g] > INV_ACK_LIMIT) begin
          fail($sformatf("invalidation %0d sent at cycle %0d not acknowledged after %0d cycles",
                         id, inv_launch[g], INV_ACK_LIMIT));
          inv_held[g] = 1'b1;
        end
      end

      // requests left waiting while the crossbar holds no credit back
      if (rst_core_n === 1'b1 && xbar_req_valid !== 1'b1 && req_credits == XBAR_REQ_CREDITS
          && credit_due.size() == 0 && oldest_unsent_load() < cycle - 100) begin
        stuck_edges++;
        if (stuck_edges == 300) begin
          fail("loads wait unsent for 300 cycles with every crossbar request credit available");
          dump_state();
          end_run();
        end
      end else begin
        stuck_edges = 0;
      end

      // watchdog
      if (cycle >= max_cycles) begin
        fail($sformatf("watchdog: run still going after %0d cycles", max_cycles));
        end_run();
      end
      if (work_outstanding() && !l2_hold && cycle - last_progress > STALL_LIMIT) begin
        fail($sformatf("watchdog: no transfer, response or packet for %0d cycles", STALL_LIMIT));
        dump_state();
        end_run();
      end
      if (!work_outstanding()) begin
        last_progress = cycle;
      end
      -> edge_done;
    endfunction

    // ====================================================================
    // Core drivers
    // ====================================================================

    // Requests are chosen at the falling edge from the registered ready
    // signals, as the core sees them before it offers.
    function void on_core_falling_edge();
      for (int c = 0; c < CORES; c++) begin
        drive_core(c);
      end
    endfunction

    function void drive_core(int c);
      int chosen;
      int unready;
      offer_valid[c] = 1'b0;
      chosen  = -1;
      unready = -1;
      if (!drive_junk[c]) begin
        for (int k = 0; k < THREADS; k++) begin
          int t;
          t = (next_thread[c] + k) % THREADS;
          if (op_queue[c][t].size() > 0 && op_queue[c][t][0].at <= cycle + 1) begin
            if (req_ready[c][t] === 1'b1 && (!op_queue[c][t][0].store || req_store_ready[c] === 1'b1)) begin
              if (chosen < 0) begin
                chosen = t;
              end
            end else if (unready < 0) begin
              unready = t;
            end
          end
        end
        if (chosen < 0 && unready >= 0 && chance(offer_unready_pct)) begin
          chosen = unready;
        end
      end
      if (chosen >= 0) begin
        op_t op;
        op = op_queue[c][chosen][0];
        offer_valid[c]  = 1'b1;
        offer_thread[c] = chosen;
        offer_op[c]     = op;
        next_thread[c]  = random_offsets ? pick(0, THREADS - 1) : (chosen + 1) % THREADS;
        drv_valid[c]  = 1'b1;
        drv_thread[c] = 3'(chosen);
        drv_store[c]  = op.store;
        drv_addr[c]   = random_offsets ? {op.addr[39:3], 3'(rnd())} : op.addr;
        drv_wdata[c]  = op.store ? op.data : rnd64();
        drv_mask[c]   = op.store ? op.mask : 8'(rnd());
      end else if (drive_junk[c]) begin

        // A partition whose rail is off sees unknown inputs
        drv_valid[c]  = 1'(rnd());
        drv_thread[c] = 'x;
        drv_store[c]  = 'x;
        drv_addr[c]   = 'x;
        drv_wdata[c]  = 'x;
        drv_mask[c]   = 'x;
      end else begin
        drv_valid[c]  = 1'b0;
        drv_thread[c] = 3'(rnd());
        drv_store[c]  = 1'(rnd());
        drv_addr[c]   = 40'({rnd(), rnd()});
        drv_wdata[c]  = rnd64();
        drv_mask[c]   = 8'(rnd());
      end
    endfunction

    function new();
      for (int c = 0; c < CORES; c++) begin
        drv_valid[c]  = 1'b0;
        drv_thread[c] = '0;
        drv_store[c]  = 1'b0;
        drv_addr[c]   = '0;
        drv_wdata[c]  = '0;
        drv_mask[c]   = '0;
        rtn_release_at[c] = 0;
        last_xfer_edge[c] = -10;
        last_sent_xfer[c] = -1;
      end
    endfunction

    // ====================================================================
    // Register host
    // ====================================================================

    bit     reg_reset_expected;
    int     reg_reset_edges;
    int     reg_run_edges;
    logic   reg_ack_last;
    logic   reg_req_last;

    // Handshake rules, checked on every clk_reg edge
    function void on_reg_edge();
      if (rst_reg_n !== 1'b1) begin
        reg_reset_edges++;
        reg_run_edges = 0;
      end else begin
        reg_reset_edges = 0;
        if (reg_run_edges < SYNC_CYCLES + 1) begin
          reg_run_edges++;
        end
      end
      // The DCU lowers reg_ack only after the host has lowered reg_req
      // (Clamper-DCU interface, section 6). reg_ack as read here was set on
      // the previous edge, at which the DCU took reg_req_last. The clk_reg
      // reset reaches the DCU through its synchronizer, so an edge within
      // SYNC_CYCLES of one at which rst_reg_n was low is left out.
      if (reg_run_edges > SYNC_CYCLES && reg_ack === 1'b0 && reg_ack_last === 1'b1 && reg_req_last === 1'b1) begin
        fail("reg_ack fell while reg_req was high");
      end
      if (reg_reset_edges > SYNC_CYCLES && reg_ack !== 1'b0) begin
        fail("reg_ack high during the clk_reg reset");
      end
      if (started && reg_ack === 1'b1 && reg_ack_last !== 1'b1 && reg_req !== 1'b1) begin
        fail("reg_ack rose with no request");
      end
      if (reg_ack === 1'b1 && reg_ack_last !== 1'b1 && core_reset_edges > 40) begin
        fail("register access completed during the clk_core reset");
      end
      reg_ack_last = reg_ack;
      reg_req_last = reg_req;
    endfunction

    task reg_access(input bit write, input logic [7:0] addr, input logic [31:0] wdata,
                              output logic [31:0] rdata, output bit done);
      int waited;
      done  = 1'b0;
      rdata = '0;
      @(posedge clk_reg);
      while (reg_ack !== 1'b0) begin
        @(posedge clk_reg);
      end
      drv_reg_req    = 1'b1;
      drv_reg_write  = write;
      drv_reg_addr   = addr;
      drv_reg_wdata  = wdata;
      waited = 0;
      do begin
        @(posedge clk_reg);
        if (rst_reg_n !== 1'b1) begin
          drv_reg_req    = 1'b0;
          return;
        end
        if (rst_core_n === 1'b1) begin
          waited++;
        end
        if (waited > REG_ACK_LIMIT) begin
          fail($sformatf("register access to %h not acknowledged in %0d clk_reg cycles", addr, REG_ACK_LIMIT));
          drv_reg_req    = 1'b0;
          return;
        end
      end while (reg_ack !== 1'b1);
      rdata = reg_rdata;
      drv_reg_req    = 1'b0;
      drv_reg_write  = 1'b0;
      drv_reg_addr   = 8'(rnd());
      drv_reg_wdata  = rnd();
      waited = 0;
      do begin
        @(posedge clk_reg);
        waited++;
        if (waited > REG_ACK_LIMIT) begin
          fail("reg_ack stayed high after the request fell");
          return;
        end
      end while (reg_ack !== 1'b0);
      done = 1'b1;
    endtask

    task reg_write_check(input logic [7:0] addr, input logic [31:0] wdata);
      logic [31:0] rdata;
      bit done;
      reg_access(1'b1, addr, wdata, rdata, done);
      if (!done) begin
        fail($sformatf("register write to %h did not complete", addr));
      end
    endtask

    task reg_read(input logic [7:0] addr, output logic [31:0] rdata);
      bit done;
      reg_access(1'b0, addr, '0, rdata, done);
      if (!done) begin
        fail($sformatf("register read of %h did not complete", addr));
      end
    endtask

    task reg_expect(input logic [7:0] addr, input logic [31:0] expected, input logic [31:0] mask);
      logic [31:0] rdata;
      reg_read(addr, rdata);
      if ((rdata & mask) !== (expected & mask)) begin
        fail($sformatf("register %h reads %h, expected %h under mask %h", addr, rdata, expected, mask));
      end
    endtask

    // ====================================================================
    // Test procedures
    // ====================================================================

    task tick(int n);
      repeat (n) @(edge_done);
    endtask

    function void push_op(int c, int t, bit store, logic [39:0] addr, logic [63:0] data,
                                    logic [7:0] mask, longint at);
      op_t op;
      op.store = store;
      op.addr  = addr;
      op.data  = data;
      op.mask  = mask;
      op.at    = at;
      op_queue[c][t].push_back(op);
    endfunction

    function void push_load(int c, int t, logic [39:0] addr, longint at);
      push_op(c, t, 1'b0, addr, '0, '0, at);
    endfunction

    function void push_store(int c, int t, logic [39:0] addr, logic [63:0] data, logic [7:0] mask,
                                       longint at);
      push_op(c, t, 1'b1, addr, data, mask, at);
    endfunction

    function bit core_idle(int c);
      if (rtn_queue[c].size() > 0 || seen_pending[c] !== 8'h00) begin
        return 1'b0;
      end
      for (int t = 0; t < THREADS; t++) begin
        if (op_queue[c][t].size() > 0 || load_queue[c][t].size() > 0 || store_queue[c][t].size() > 0) begin
          return 1'b0;
        end
      end
      return 1'b1;
    endfunction

    function bit all_idle();
      if (l2_in.size() > 0 || inv_open > 0 || inv_send_queue.size() > 0) begin
        return 1'b0;
      end
      for (int c = 0; c < CORES; c++) begin
        if (!core_idle(c)) begin
          return 1'b0;
        end
      end
      return 1'b1;
    endfunction

    function void dump_state();
      for (int c = 0; c < CORES; c++) begin
        for (int t = 0; t < THREADS; t++) begin
          if (load_queue[c][t].size() > 0) begin
            $display("  core %0d thread %0d: load of %h transferred at %0d, sent %0d, filled %0d",
                     c, t, {load_queue[c][t][0].dword, 3'b000}, load_queue[c][t][0].xfer,
                     load_queue[c][t][0].sent, load_queue[c][t][0].filled);
          end
          if (store_queue[c][t].size() > 0) begin
            $display("  core %0d thread %0d: %0d stores, first transferred at %0d, sent %0d",
                     c, t, store_queue[c][t].size(), store_queue[c][t][0].xfer, store_queue[c][t][0].sent);
          end
          if (op_queue[c][t].size() > 0) begin
            $display("  core %0d thread %0d: %0d requests not taken", c, t, op_queue[c][t].size());
          end
        end
      end
      $display("  invalidations open %0d, waiting %0d, L2 input %0d", inv_open, inv_send_queue.size(), l2_in.size());
      for (int c = 0; c < CORES; c++) begin
        if (rtn_queue[c].size() > 0) begin
          $display("  core %0d: %0d returns waiting, hold %0d, release at %0d", c, rtn_queue[c].size(),
                   rtn_hold_core[c], rtn_release_at[c]);
        end
      end
      $display("  credits: request %0d, acknowledgment %0d, %0d and %0d waiting to return",
               req_credits, ack_credits, credit_due.size(), ack_credit_due.size());
    endfunction

    task wait_idle(int limit, string what);
      int n;
      n = 0;
      while (!all_idle()) begin
        tick(1);
        n++;
        if (n > limit) begin
          fail($sformatf("%s: traffic not drained after %0d cycles", what, limit));
          dump_state();
          end_run();
        end
      end
    endtask

    task wait_until_ready(int c, int limit, string what);
      int n;
      n = 0;
      while (seen_ready[c] !== 8'hff) begin
        tick(1);
        n++;
        if (n > limit) begin
          fail($sformatf("%s: core %0d not ready after %0d cycles", what, c, limit));
          return;
        end
      end
    endtask

    // Addresses
    function logic [39:0] hot_line(int c, int set_index);
      return 40'h20_0000_0000 | (40'(c) << 24) | (40'(set_index) << 4);
    endfunction

    function logic [39:0] set_line(int c, int set_index, int tag);
      return 40'h30_0000_0000 | (40'(tag) << 20) | (40'(c) << 15) | (40'(set_index) << 4);
    endfunction

    longint stream_next [CORES][THREADS];

    function logic [39:0] fresh_line(int c, int t);
      logic [39:0] addr;
      addr = 40'h40_0000_0000 | (40'(c * THREADS + t) << 26) | (40'(stream_next[c][t]) << 4);
      stream_next[c][t]++;
      return addr;
    endfunction

    // ====================================================================
    // Traffic generators
    // ====================================================================

    localparam int GEN_OFF         = 0;
    localparam int GEN_HIT         = 1;
    localparam int GEN_MISS        = 2;
    localparam int GEN_PARTIAL     = 3;
    localparam int GEN_STORE       = 4;
    localparam int GEN_RANDOM      = 5;
    localparam int GEN_SETMIX      = 6;
    localparam int GEN_MISSMIX     = 7;
    localparam int GEN_STREAM      = 8;
    localparam int GEN_STREAM_FULL = 9;
    localparam int GEN_SCATTER     = 10;
    localparam int GEN_POOL        = 11;
    localparam int GEN_STORE_FRESH = 12;

    int          gen_mode    [CORES];
    longint      gen_count   [CORES];
    logic [39:0] gen_base    [CORES];
    int          gen_lines   [CORES];
    logic [39:0] shared_pool [$];
    int          random_store_pct = 40;
    longint      gen_thread_count [CORES][THREADS];
    logic [39:0] load_pool   [CORES][THREADS][$];
    int          pool_spacing;
    int          pool_turn   [CORES];

    // Thread t of a streaming core owns lines 8t to 8t + 7, one in each of
    // sets 8t to 8t + 7. Sets 64 to 127 take the invalidations outside the
    // working set.
    localparam int STREAM_LINES = 64;

    function logic [39:0] stream_line(int c, int index);
      return 40'h70_0000_0000 | (40'(c) << 24) | (40'(index) << 4);
    endfunction

    function op_t gen_op(int c, int t);
      op_t op;
      op.at    = 0;
      op.store = 1'b0;
      op.mask  = 8'hff;
      op.data  = rnd64();
      case (gen_mode[c])
        GEN_HIT: begin
          op.addr = hot_line(c, t * 8 + pick(0, 7)) + 40'(8 * pick(0, 1));
        end
        GEN_MISS: begin
          op.addr = fresh_line(c, t) + 40'(8 * pick(0, 1));
        end
        GEN_PARTIAL: begin
          op.store = 1'b1;
          op.addr  = gen_base[c] + 40'((4 * gen_count[c]) % (16 * gen_lines[c]));
          op.mask  = op.addr[2] ? 8'hf0 : 8'h0f;
          gen_count[c]++;
        end
        GEN_STORE: begin
          op.store = 1'b1;
          op.addr  = gen_base[c] + 40'((8 * gen_count[c]) % (16 * gen_lines[c]));
          gen_count[c]++;
        end
        GEN_RANDOM: begin
          op.store = chance(random_store_pct);
          if (chance(8)) begin
            op.addr = fresh_line(c, t) + 40'(8 * pick(0, 1));
          end else begin
            op.addr = shared_pool[pick(0, shared_pool.size() - 1)] + 40'(8 * pick(0, 1));
          end
          case (pick(0, 3))
            0:       op.mask = 8'(rnd()) | 8'h01;
            1:       op.mask = pick(0, 1) ? 8'hf0 : 8'h0f;
            default: op.mask = 8'hff;
          endcase
        end
        GEN_SETMIX: begin

          // stores to two resident lines, misses to new lines of the same set
          if (t < 4) begin
            op.store = 1'b1;
            op.addr  = set_line(c, 5 + c, pick(0, 1)) + 40'(8 * pick(0, 1));
            op.mask  = chance(50) ? 8'hff : 8'h0f;
          end else begin
            op.addr = set_line(c, 5 + c, 16 + int'(gen_count[c] % 512)) + 40'(8 * pick(0, 1));
            gen_count[c]++;
          end
        end
        GEN_MISSMIX: begin
          op.store = chance(50);
          op.addr  = fresh_line(c, t) + 40'(8 * pick(0, 1));
          op.mask  = chance(25) ? 8'hf0 : 8'hff;
        end
        GEN_STREAM, GEN_STREAM_FULL: begin
          int step;
          step     = gen_mode[c] == GEN_STREAM ? 4 : 8;
          op.store = 1'b1;
          op.addr  = stream_line(c, 8 * t) + 40'((step * gen_thread_count[c][t]) % 128);
          op.mask  = step == 8 ? 8'hff : (op.addr[2] ? 8'hf0 : 8'h0f);
          gen_thread_count[c][t]++;
        end
        GEN_SCATTER: begin

          // another line on every store, another dword and half on every pass
          longint k;
          k        = gen_count[c];
          op.store = 1'b1;
          op.addr  = stream_line(c, int'(k % STREAM_LINES)) + 40'(8 * ((k / STREAM_LINES) % 2))
                     + 40'(4 * ((k / (2 * STREAM_LINES)) % 2));
          op.mask  = op.addr[2] ? 8'hf0 : 8'h0f;
          gen_count[c]++;
        end
        GEN_POOL: begin
          op.addr = load_pool[c][t][pick(0, load_pool[c][t].size() - 1)];
        end
        GEN_STORE_FRESH: begin

          // 32 bits to a line that no core holds, another line every time
          op.store = 1'b1;
          op.addr  = fresh_line(c, t) + 40'(4 * pick(0, 3));
          op.mask  = op.addr[2] ? 8'hf0 : 8'h0f;
        end
        default: begin
          op.addr = '0;
        end
      endcase
      return op;
    endfunction

    bit gen_running;

    // Keep two requests ready for every thread of every generating core
    task run_generators(int cycles);
      for (int n = 0; n < cycles; n++) begin
        for (int c = 0; c < CORES; c++) begin
          if (gen_mode[c] == GEN_OFF) begin
            continue;
          end
          if (gen_mode[c] == GEN_PARTIAL || gen_mode[c] == GEN_STORE || gen_mode[c] == GEN_SCATTER) begin

            // consecutive addresses go to consecutive threads
            int total;
            total = 0;
            for (int t = 0; t < THREADS; t++) begin
              total += op_queue[c][t].size();
            end
            while (total < 2 * THREADS) begin
              int t;
              t = int'(gen_count[c] % THREADS);
              op_queue[c][t].push_back(gen_op(c, t));
              total++;
            end
          end else if (gen_mode[c] == GEN_POOL && pool_spacing > 0) begin

            // one load every pool_spacing cycles, the threads in turn
            if (cycle % pool_spacing == 0) begin
              int t;
              op_t op;
              t = pool_turn[c];
              for (int k = 0; k < THREADS && load_pool[c][t].size() == 0; k++) begin
                t = (t + 1) % THREADS;
              end
              pool_turn[c] = (t + 1) % THREADS;
              op    = gen_op(c, t);
              op.at = cycle + 2;
              op_queue[c][t].push_back(op);
            end
          end else begin
            for (int t = 0; t < THREADS; t++) begin
              if (gen_mode[c] == GEN_POOL && load_pool[c][t].size() == 0) begin
                continue;
              end
              while (op_queue[c][t].size() < 2) begin
                op_queue[c][t].push_back(gen_op(c, t));
              end
            end
          end
        end
        tick(1);
      end
    endtask

    task stop_generators();
      for (int c = 0; c < CORES; c++) begin
        gen_mode[c] = GEN_OFF;
        for (int t = 0; t < THREADS; t++) begin
          op_queue[c][t].delete();
        end
      end
    endtask

    task l2_defaults();
      l2_hold          = 1'b0;
      credit_hold      = 1'b0;
      ack_credit_hold  = 1'b0;
      directed_returns = 1'b0;
      l2_rate          = 2;
      l2_delay_min     = 2;
      l2_delay_max     = 6;
      rtn_delay_min    = 1;
      rtn_delay_max    = 8;
      credit_delay     = 2;
      ack_credit_delay = 1;
      inv_pct          = 30;
      bg_outside_pct   = 0;
      bg_evict_pct     = 0;
      bg_store_pct     = 0;
      self_inv_pct     = 0;
      offer_unready_pct = 0;
      random_offsets   = 1'b0;
      inv_fill         = 1'b0;
      inv_rate_off     = 1'b0;
      credit_return    = -1;
      for (int c = 0; c < CORES; c++) begin
        l2_hold_core[c]   = 1'b0;
        rtn_hold_core[c]  = 1'b0;
        rtn_release_at[c] = 0;
      end
    endtask

    // ====================================================================
    // Bring-up and end of run
    // ====================================================================

    task open_partitions();
      reg_write_check(REG_CLAMP, 32'h0000_0000);
      reg_write_check(REG_PART_RESET, 32'h0000_0000);
    endtask

    task bring_up();
      logic [31:0] status;
      int n;
      #1;
      set_resets(1'b0, 1'b0);
      repeat (8) @(posedge clk_reg);
      #1.7;
      set_resets(1'b0, 1'b1);
      #2.9;
      set_resets(1'b1, 1'b1);
      n = 0;
      while (!seen_rtn_ready) begin
        tick(1);
        n++;
        if (n > 100) begin
          fail("xbar_rtn_ready not high 100 cycles after the clk_core reset");
          end_run();
        end
      end
      started = 1'b1;
      reg_expect(REG_ID, ID_VALUE, 32'hffff_ffff);
      reg_expect(REG_CLAMP, 32'h0000_00ff, 32'hffff_ffff);
      reg_expect(REG_PART_RESET, 32'h0000_00ff, 32'hffff_ffff);
      reg_expect(8'h10, 32'h0000_0000, 32'hffff_ffff);
      reg_write_check(REG_ID, 32'h1234_5678);
      reg_expect(REG_ID, ID_VALUE, 32'hffff_ffff);
      open_partitions();
      n = 0;
      do begin
        reg_read(REG_STATUS, status);
        n++;
      end while (status[7:0] != 8'h00 && n < 20);
      if (status != 32'h0) begin
        fail($sformatf("STATUS reads %h after the partitions were opened", status));
      end
      for (int c = 0; c < CORES; c++) begin
        wait_until_ready(c, 100, "bring-up");
      end
    endtask

    task finish_run();
      logic [31:0] status;
      stop_generators();
      bg_outside_pct = 0;
      bg_evict_pct   = 0;
      bg_store_pct   = 0;
      l2_hold        = 1'b0;
      credit_hold    = 1'b0;
      ack_credit_hold = 1'b0;
      for (int c = 0; c < CORES; c++) begin
        rtn_hold_core[c]  = 1'b0;
        l2_hold_core[c]   = 1'b0;
        rtn_release_at[c] = 0;
      end
      wait_idle(20000, "end of run");
      tick(20);
      reg_read(REG_STATUS, status);
      if (status[16] !== 1'b0) begin
        fail("STATUS shows an invalidation that missed its result");
      end
      if (status[15:0] !== 16'h0000) begin
        fail($sformatf("STATUS reads %h with every partition idle", status));
      end
      $display("FIGURE cycles %0d", cycle);
      $display("FIGURE inv_ack_latency_max_cycles %0d", ack_latency_max);
      $display("run %s: %0d hits, %0d misses, %0d load and %0d store packets, %0d fills, %0d acknowledgments, %0d invalidations",
               test_name, hits, misses, load_packets, store_packets, fills_sent, acks_sent, invs_sent);
      end_run();
    endtask

    task wait_credits_home();
      wait_idle(4000, "credit check");
      for (int n = 0; n < 100 && (credit_due.size() > 0 || ack_credit_due.size() > 0
                                  || req_credits != XBAR_REQ_CREDITS || ack_credits != XBAR_ACK_CREDITS); n++) begin
        tick(1);
      end
    endtask

    // Every credit of both pools must still be usable
    task check_credit_pools();
      longint earlier;
      int sent;
      bg_outside_pct = 0;
      bg_evict_pct   = 0;
      bg_store_pct   = 0;
      wait_credits_home();
      l2_hold = 1'b1;
      earlier = load_packets;
      for (int c = 0; c < CORES; c++) begin
        for (int t = 0; t < 2; t++) begin
          push_load(c, t, fresh_line(c, t), 0);
        end
      end
      tick(120);
      sent = int'(load_packets - earlier);
      if (sent != XBAR_REQ_CREDITS) begin
        fail($sformatf("credit check: %0d requests sent against %0d request credits", sent, XBAR_REQ_CREDITS));
      end
      l2_hold = 1'b0;
      wait_idle(4000, "credit check");

      // acknowledgment credits
      wait_credits_home();
      ack_credit_hold = 1'b1;
      for (int k = 0; k < XBAR_ACK_CREDITS + 2; k++) begin
        void'(create_inv({29'(rnd()), 5'(pick(16, 31))}, '0, cycle));
      end
      begin
        longint acks_before;
        acks_before = acks_received;
        tick(60);
        if (acks_received - acks_before != XBAR_ACK_CREDITS) begin
          fail($sformatf("credit check: %0d acknowledgments sent against %0d acknowledgment credits",
                         acks_received - acks_before, XBAR_ACK_CREDITS));
        end
      end
      ack_credit_hold = 1'b0;
      wait_idle(4000, "credit check");
    endtask

    // ====================================================================
    // Runs
    // ====================================================================

    task warm_hot_lines();
      for (int c = 0; c < CORES; c++) begin
        for (int t = 0; t < THREADS; t++) begin
          for (int i = 0; i < 8; i++) begin
            push_load(c, t, hot_line(c, t * 8 + i), 0);
          end
        end
      end
      wait_idle(6000, "warm-up");
    endtask

    // ====================================================================
    // Every set and way of every partition
    // ====================================================================

    function logic [39:0] sweep_line(int set_index, int tag);
      return 40'h90_0000_0000 | (40'(tag) << 11) | (40'(set_index) << 4);
    endfunction

    function bit loads_answered();
      for (int c = 0; c < CORES; c++) begin
        for (int t = 0; t < THREADS; t++) begin
          if (op_queue[c][t].size() > 0 || load_queue[c][t].size() > 0) begin
            return 1'b0;
          end
        end
      end
      return 1'b1;
    endfunction

    // Reload on every core each line that the L2 records for it, in the
    // order of the directory. Callers make no store between the installs
    // and this reload, and the L2 drops a record when it invalidates or
    // replaces the pair, so every load must hit.
    task reload_recorded();
      int n [CORES];
      for (int c = 0; c < CORES; c++) begin
        n[c] = 0;
        expect_hits[c] = 1'b1;
        for (int s = 0; s < SETS; s++) begin
          for (int w = 0; w < WAYS; w++) begin
            if (dir_valid[c][s][w]) begin
              push_load(c, n[c] % THREADS, {dir_line[c][s][w], 4'(8 * (n[c] % 2))}, 0);
              n[c]++;
            end
          end
        end
      end
      for (int k = 0; k < 6000 && !loads_answered(); k++) begin
        tick(1);
      end
      if (!loads_answered()) begin
        fail("reload of installed lines: loads not answered after 6000 cycles");
      end
      for (int c = 0; c < CORES; c++) begin
        expect_hits[c] = 1'b0;
        if (n[c] < SETS * WAYS / 2) begin
          fail($sformatf("core %0d: only %0d of %0d lines were installed", c, n[c], SETS * WAYS));
        end
      end
    endtask

    // Lines that only core c stores to in the SAB and own-store steps, so
    // no other core's store invalidates them in core c first
    function logic [39:0] own_line(int c, int index);
      return sweep_line((c / 4) * 64 + index % 64, c % 4);
    endfunction

    // Every SAB entry of every thread, with the acknowledgments held so the
    // entries fill up. In each round half the stores hit a resident line
    // and half miss in the same set, and the second round swaps the two,
    // so every entry holds a hit and a miss. Another thread then reads
    // every way of those sets once the acknowledgments are replayed.
    task sweep_sab_entries();
      for (int round = 0; round < 2; round++) begin
        for (int c = 0; c < CORES; c++) begin
          rtn_hold_core[c] = 1'b1;
          for (int t = 0; t < THREADS; t++) begin
            for (int i = 0; i < 12; i++) begin
              logic [39:0] a;
              a = own_line(c, t * 6 + i / 2) + 40'(8 * (i % 2));
              if ((i + t + round) % 2 == 1) begin
                a = a ^ (40'(8 + c) << 11) ^ (40'(c % 4) << 11);
              end
              push_store(c, t, a, rnd64(), (i % 3 == 0) ? 8'h0f : 8'hff, 0);
            end
          end
        end
        tick(150);
        for (int c = 0; c < CORES; c++) begin
          rtn_hold_core[c] = 1'b0;
        end
        wait_idle(6000, "stores into every SAB entry");
        for (int c = 0; c < CORES; c++) begin
          for (int i = 0; i < 48; i++) begin
            int s;
            s = set_of_line(line_of(own_line(c, i)));
            for (int w = 0; w < WAYS; w++) begin
              if (dir_valid[c][s][w]) begin
                push_load(c, (i + w) % THREADS, {dir_line[c][s][w], 4'h0}, 0);
                push_load(c, (i + w + 4) % THREADS, {dir_line[c][s][w], 4'h8}, 0);
              end
            end
          end
        end
        wait_idle(6000, "loads after every SAB entry");
      end
    endtask

    // A thread's store to a resident line of its own core, then the
    // thread's load of it 1 to 16 cycles later with the acknowledgment
    // held, so the load finds the store in the SAB rather than in the
    // pipeline. In the second round earlier stores put the store in entry
    // t % SAB_DEPTH and the load comes well after it, so the compare of
    // every entry is used.
    task sweep_own_store_load();
      longint t0;
      int     full_thread;
      full_thread = sab_depth - 1;
      for (int c = 0; c < CORES; c++) begin
        for (int t = 0; t < THREADS; t++) begin
          push_load(c, t, own_line(c, 48 + 2 * t), 0);
          push_load(c, t, own_line(c, 49 + 2 * t), 0);
        end
      end
      wait_idle(3000, "own store warm-up");
      for (int round = 0; round < 2; round++) begin

        // The thread whose stores fill every entry waits for a free entry
        // before its load. A copy in the next core makes the L2 invalidate
        // it before acknowledging the store, and that invalidation is held
        // back, so the store stays in the last entry while the load is taken.
        if (round == 1) begin
          for (int c = 0; c < CORES; c++) begin
            push_load((c + 1) % CORES, full_thread, own_line(c, 48 + 2 * full_thread), 0);
          end
          wait_idle(3000, "own store copies");
        end
        t0 = cycle + 4;
        for (int c = 0; c < CORES; c++) begin
          rtn_hold_core[c] = 1'b1;
          for (int t = 0; t < THREADS; t++) begin
            if (round == 1) begin
              logic [39:0] a;
              for (int i = 0; i < t % sab_depth; i++) begin
                push_store(c, t, own_line(c, t * 6 + i), rnd64(), 8'hff, 0);
              end
              a = own_line(c, 48 + 2 * t) + 40'(8 * (t % 2));
              push_store(c, t, a, rnd64(), 8'hff, 0);
              push_load(c, t, a, t0 + 60);
            end else begin
              for (int k = 0; k < 2; k++) begin
                logic [39:0] a;
                a = own_line(c, 48 + 2 * t + k) + 40'(8 * k);
                push_store(c, t, a, rnd64(), 8'hff, t0 + 40 * k);
                push_load(c, t, a, t0 + 40 * k + 1 + t + 8 * k);
              end
            end
          end
        end
        inv_launch_hold = round == 1;
        tick(150);
        for (int c = 0; c < CORES; c++) begin
          rtn_hold_core[c] = 1'b0;
        end
        tick(100);
        inv_launch_hold = 1'b0;
        wait_idle(6000, "own store then load");
      end
    endtask

    // One thread at a time fills all of its SAB entries while the
    // acknowledgments are held, and another thread's loads pass P3 before
    // they are replayed. The stores hit in the first round and miss in the
    // second, and the same core then reads every way of their sets. With
    // all threads storing at once the fill queue's share for stores runs
    // out first, and the last entries of a thread stay unused. A miss
    // acknowledgment taken as a hit would write way 0 of its set, so that
    // way holds a line when the misses are made.
    task sweep_sab_threads();
      for (int c = 0; c < CORES; c++) begin
        for (int i = 0; i < 48; i++) begin
          push_load(c, i % THREADS, own_line(c, i), 0);
        end
      end
      wait_idle(6000, "SAB thread warm-up");
      for (int round = 0; round < 2; round++) begin
        for (int t = 0; t < THREADS; t++) begin
          longint t0;

          // Other cores' stores have removed most lines of these sets, so
          // lines of this core alone fill them before the misses.
          if (round == 1) begin
            for (int c = 0; c < CORES; c++) begin
              for (int e = 0; e < sab_depth; e++) begin
                for (int k = 0; k < 3; k++) begin
                  push_load(c, (e + k) % THREADS, sweep_line(set_of_line(line_of(own_line(c, t * 6 + e))), 16 + 3 * c + k), 0);
                end
              end
            end
            wait_idle(3000, "SAB thread sets filled");
          end
          t0 = cycle;
          for (int c = 0; c < CORES; c++) begin
            rtn_hold_core[c] = 1'b1;
            for (int e = 0; e < sab_depth; e++) begin
              logic [39:0] a;
              a = own_line(c, t * 6 + e) + 40'(8 * (e % 2));
              if (round == 1) begin
                a = a ^ (40'(8 + c) << 11) ^ (40'(c % 4) << 11);
              end
              push_store(c, t, a, rnd64(), (e % 3 == 1) ? 8'h0f : 8'hff, 0);
            end
            for (int k = 0; k < 2; k++) begin
              push_load(c, (t + 1) % THREADS, own_line(c, ((t + 1) % THREADS) * 6 + k), t0 + 40);
            end
          end
          tick(100);
          for (int c = 0; c < CORES; c++) begin
            rtn_hold_core[c] = 1'b0;
          end
          wait_idle(3000, "SAB entries of one thread");
          for (int c = 0; c < CORES; c++) begin
            for (int e = 0; e < sab_depth; e++) begin
              int s;
              s = set_of_line(line_of(own_line(c, t * 6 + e)));
              for (int w = 0; w < WAYS; w++) begin
                if (dir_valid[c][s][w]) begin
                  push_load(c, (t + 2 + w) % THREADS, {dir_line[c][s][w], 4'(8 * (e % 2))}, 0);
                end
              end
            end
          end
          wait_idle(3000, "loads after the SAB entries of one thread");
        end
      end
    endtask

    // Stores that miss in a set whose four ways hold other lines, then
    // loads of those lines, which the acknowledgments must leave intact
    task sweep_store_misses();
      for (int c = 0; c < CORES; c++) begin
        for (int i = 0; i < 16; i++) begin
          int s;
          s = (64 + 4 * i + c) % SETS;
          push_store(c, i % THREADS, sweep_line(s, 8 + c) + 40'(8 * (i % 2)), rnd64(),
                     (i % 2 == 0) ? 8'hff : 8'hf0, 0);
        end
      end
      wait_idle(6000, "store misses");
      for (int c = 0; c < CORES; c++) begin
        for (int i = 0; i < 16; i++) begin
          int s;
          s = (64 + 4 * i + c) % SETS;
          for (int w = 0; w < WAYS; w++) begin
            if (dir_valid[c][s][w]) begin
              push_load(c, (i + w) % THREADS, {dir_line[c][s][w], 4'h0}, 0);
              push_load(c, (i + w + 4) % THREADS, {dir_line[c][s][w], 4'h8}, 0);
            end
          end
        end
      end
      wait_idle(6000, "loads after store misses");
    endtask

    // A 32-bit store whose merge row was read before an outside store
    // and a refill of the line changed it, then another 32-bit store to
    // the same row
    task sweep_merge_refill();
      int g;
      int vid;
      bit wk;
      logic [39:0] x [CORES];
      for (int c = 0; c < CORES; c++) begin
        x[c] = sweep_line(100 + 3 * c, 2);
        push_load(c, 0, x[c], 0);
      end
      wait_idle(3000, "merge refill");
      for (int c = 0; c < CORES; c++) begin
        push_store(c, 1, x[c], rnd64(), 8'h0f, 0);
      end
      wait_idle(3000, "merge refill");
      for (int c = 0; c < CORES; c++) begin
        while (inv_open >= INV_QUEUE_DEPTH - 1) begin
          tick(1);
        end
        apply_store(-1, dword_of(x[c]), 8'hff, rnd64(), 1'b0, cycle, g, vid, wk);
      end
      wait_idle(3000, "merge refill");
      for (int c = 0; c < CORES; c++) begin
        push_load(c, 2, x[c], 0);
      end
      wait_idle(3000, "merge refill");
      for (int c = 0; c < CORES; c++) begin
        push_store(c, 3, x[c], rnd64(), 8'hf0, 0);
      end
      wait_idle(3000, "merge refill");
      for (int c = 0; c < CORES; c++) begin
        push_load(c, 4, x[c], 0);
      end
      wait_idle(3000, "merge refill");
    endtask

    // Two stores to one dword, the second with a partial mask, so in
    // release 1.0 its acknowledgment merges into the row that the first one
    // left in the merge buffer. The kept half is all zeros in the first
    // round and all ones in the second. In the third round an outside store
    // and a refill of the line into the same way come between the two
    // stores, and the refill must empty the buffer. Each core's line lies
    // in a block of its own, so no other core's store invalidates it, and
    // three other lines fill its set, so the refill takes the way that it
    // left.
    task sweep_merge_buffer();
      int g;
      int vid;
      bit wk;
      logic [39:0] x [CORES];
      longint full_replay [CORES];
      longint replay;
      string  kind;
      for (int c = 0; c < CORES; c++) begin
        x[c] = sweep_line(37 + 4 * c, 6);
        for (int tag = 12; tag < 15; tag++) begin
          push_load(c, 0, sweep_line(37 + 4 * c, tag), 0);
        end
      end
      wait_idle(3000, "merge buffer warm-up");
      for (int c = 0; c < CORES; c++) begin
        push_load(c, 0, x[c], 0);
      end
      wait_idle(3000, "merge buffer warm-up");
      for (int round = 0; round < 3; round++) begin
        for (int c = 0; c < CORES; c++) begin
          if (round < 2) begin
            push_store(c, 1, x[c], round == 0 ? {32'h0, rnd()} : {rnd(), 32'hffff_ffff}, 8'hff, 0);
          end else begin
            while (inv_open >= INV_QUEUE_DEPTH - 1) begin
              tick(1);
            end
            apply_store(-1, dword_of(x[c]), 8'hff, rnd64(), 1'b0, cycle, g, vid, wk);
          end
        end
        wait_idle(3000, "merge buffer");
        if (round < 2) begin
          for (int c = 0; c < CORES; c++) begin
            full_replay[c] = pending_fall[c][1] - ack_edge[c][1];
          end
        end
        if (round == 2) begin
          for (int c = 0; c < CORES; c++) begin
            push_load(c, 0, x[c], 0);
          end
          wait_idle(3000, "merge buffer refill");
        end
        for (int c = 0; c < CORES; c++) begin
          push_store(c, 2, x[c], rnd64(), round == 1 ? 8'hf0 : 8'h0f, 0);
        end
        wait_idle(3000, "merge buffer");

        // In release 1.0 a buffer hit writes in one slot, as a full mask
        // does, and a miss reads the row in the slot before. The core is
        // otherwise idle, so every slot is free. In release 1.1 every
        // acknowledgment of a hit merges in one cycle with no slot.
        kind = release_1_1 ? "merged" : "hitting the merge buffer";
        if (round == 2) begin
          kind = "after a refill";
        end
        for (int c = 0; c < CORES; c++) begin
          replay = pending_fall[c][2] - ack_edge[c][2];
          if (replay != full_replay[c] + (round == 2 && !release_1_1 ? 1 : 0)) begin
            fail($sformatf("core %0d: 32-bit acknowledgment %s replayed in %0d cycles, full-mask one in %0d",
                           c, kind, replay, full_replay[c]));
          end
        end
        for (int c = 0; c < CORES; c++) begin
          push_load(c, 3, x[c], 0);
        end
        wait_idle(3000, "merge buffer");
      end
    endtask

    // Release 1.1: thread 0's acknowledgments merge while threads 1 to 7
    // load the stored dword on every cycle, so no slot is ever empty. A
    // merge takes no slot, so store_pending must fall as many cycles after
    // the acknowledgment as on an idle core, and ready must never fall.
    // The load transferred in the last cycle in which store_pending is
    // still high is looked up after the merge and must return the bytes.
    // The masks leave a partial row, fill it and then overwrite it. Each
    // core's line lies in a block of its own.
    task sweep_merge_under_loads();
      logic [39:0] x [CORES];
      longint      idle_replay [CORES];
      logic [63:0] value [CORES];
      logic [7:0]  mask;
      for (int c = 0; c < CORES; c++) begin
        x[c] = sweep_line(68 + 4 * c, 20) + 40'(8 * (c % 2));
        push_load(c, 1, x[c], 0);
      end
      wait_idle(3000, "merge under loads warm-up");
      for (int c = 0; c < CORES; c++) begin
        push_store(c, 0, x[c], rnd64(), 8'hff, 0);
      end
      wait_idle(3000, "merge under loads");
      for (int c = 0; c < CORES; c++) begin
        idle_replay[c] = pending_fall[c][0] - ack_edge[c][0];
      end

      for (int c = 0; c < CORES; c++) begin
        expect_hits[c] = 1'b1;
        for (int t = 1; t < THREADS; t++) begin
          load_pool[c][t].push_back(x[c]);
        end
      end
      start_pool_loads(8'hff);
      tick(20);
      for (int round = 0; round < 3; round++) begin
        case (round)
          0:       mask = 8'h0f;
          1:       mask = 8'hf0;
          default: mask = 8'hff;
        endcase
        probe_log.delete();
        probe_on = 1'b1;
        for (int c = 0; c < CORES; c++) begin
          ready_low_edges[c] = 0;
          push_store(c, 0, x[c], rnd64(), mask, 0);
        end
        for (int c = 0; c < CORES; c++) begin
          wait_stores_done(c, 8'h01, 300, "merge under loads");
          value[c] = mem_read(dword_of(x[c]));
        end
        tick(8);
        probe_on = 1'b0;
        for (int c = 0; c < CORES; c++) begin
          longint fall;
          bit     seen;
          fall = pending_fall[c][0];
          if (fall - ack_edge[c][0] != idle_replay[c]) begin
            fail($sformatf("core %0d: acknowledgment with mask %h merged under loads in %0d cycles, on an idle core in %0d",
                           c, mask, fall - ack_edge[c][0], idle_replay[c]));
          end
          if (ready_low_edges[c] != 0) begin
            fail($sformatf("core %0d: every ready low on %0d cycles while a store with mask %h merged under loads",
                           c, ready_low_edges[c], mask));
          end
          seen = 1'b0;
          foreach (probe_log[i]) begin
            if (probe_log[i].core == c && probe_log[i].thread != 0 && probe_log[i].xfer == fall - 1) begin
              seen = 1'b1;
              if (probe_log[i].value != value[c]) begin
                fail($sformatf("core %0d thread %0d: load of %h transferred as store_pending fell returned %h, expected %h",
                               c, probe_log[i].thread, x[c], probe_log[i].value, value[c]));
              end
            end
          end
          if (!seen) begin
            fail($sformatf("bench: core %0d: no load transferred in the last cycle of store_pending", c));
          end
        end
      end
      stop_traffic();
      clear_pools();
      wait_idle(3000, "merge under loads");

      probe_log.delete();
      probe_on = 1'b1;
      for (int c = 0; c < CORES; c++) begin
        for (int t = 0; t < THREADS; t++) begin
          push_load(c, t, x[c], 0);
        end
      end
      wait_idle(3000, "merge under loads reload");
      probe_on = 1'b0;
      for (int c = 0; c < CORES; c++) begin
        expect_hits[c] = 1'b0;
        expect_probes(c, dword_of(x[c]), mem_read(dword_of(x[c])), THREADS, "merge under loads");
      end
    endtask

    // A miss on a line whose earlier miss by thread 0 has closed and whose
    // copy an outside store removed. Nothing of the line is outstanding, so
    // the load must be sent as an installing load.
    task sweep_quiet_install();
      int g;
      int vid;
      bit wk;
      logic [39:0] x [CORES];
      for (int c = 0; c < CORES; c++) begin
        x[c] = sweep_line(48 + c, 6);
        push_load(c, 0, x[c], 0);
      end
      wait_idle(3000, "quiet install warm-up");
      for (int c = 0; c < CORES; c++) begin
        while (inv_open >= INV_QUEUE_DEPTH - 1) begin
          tick(1);
        end
        apply_store(-1, dword_of(x[c]), 8'hff, rnd64(), 1'b0, cycle, g, vid, wk);
      end
      wait_idle(3000, "quiet install");
      for (int c = 0; c < CORES; c++) begin
        expect_install[c] = 1'b1;
        push_load(c, 3, x[c] + 8, 0);
      end
      wait_idle(3000, "quiet install");
      for (int c = 0; c < CORES; c++) begin
        expect_install[c] = 1'b0;
      end
    endtask

    // Misses in turn into one set of each core. The first four leave the
    // set full, so each later miss replaces a way, and the round-robin
    // pointer must give them the four ways in order. The last four lines
    // must then all hit.
    task sweep_victim_order();
      for (int k = 0; k < 2 * WAYS; k++) begin
        for (int c = 0; c < CORES; c++) begin
          expect_install[c] = 1'b1;
          victim_watch[c]   = k >= WAYS;
          push_load(c, k, sweep_line(8 + c, 40 + k), 0);
        end
        wait_idle(3000, "victim order");
      end
      for (int c = 0; c < CORES; c++) begin
        expect_install[c] = 1'b0;
        victim_watch[c]   = 1'b0;
        if (victim_ways[c].size() != WAYS) begin
          fail($sformatf("core %0d: %0d of %0d misses into a full set were sent as installing",
                         c, victim_ways[c].size(), WAYS));
          continue;
        end
        for (int k = 1; k < WAYS; k++) begin
          if (victim_ways[c][k] != (victim_ways[c][k - 1] + 1) % WAYS) begin
            fail($sformatf("core %0d: misses into a full set replaced ways %0d, %0d, %0d, %0d, not in turn",
                           c, victim_ways[c][0], victim_ways[c][1], victim_ways[c][2], victim_ways[c][3]));
            break;
          end
        end
      end
      for (int c = 0; c < CORES; c++) begin
        expect_hits[c] = 1'b1;
        for (int k = WAYS; k < 2 * WAYS; k++) begin
          push_load(c, k, sweep_line(8 + c, 40 + k) + 8, 0);
        end
      end
      wait_idle(3000, "victim order reload");
      for (int c = 0; c < CORES; c++) begin
        expect_hits[c] = 1'b0;
      end
    endtask

    task run_sweep();
      int g;
      int vid;
      bit wk;
      l2_delay_min  = 1;
      l2_delay_max  = 3;
      rtn_delay_min = 1;
      rtn_delay_max = 4;
      credit_delay  = 1;
      l2_rate       = 2;

      // four lines in every set of every core
      for (int c = 0; c < CORES; c++) begin
        for (int i = 0; i < SETS * WAYS; i++) begin
          push_load(c, i % THREADS, sweep_line(i % SETS, i / SETS), 0);
        end
      end
      wait_idle(20000, "install of every way");
      tick(20);

      // empty sets 0 to 3 on every core, then name only those sets in
      // invalidations while every other line is reloaded
      for (int tag = 0; tag < WAYS; tag++) begin
        apply_store(-1, dword_of(sweep_line(0, tag)), 8'hff, rnd64(), 1'b0, cycle, g, vid, wk);
      end
      wait_idle(3000, "invalidation of sets 0 to 3");
      bg_block_lo    = 0;
      bg_block_hi    = 0;
      // Acknowledgments outrank requests, so invalidations on every return
      // cycle would hold back the misses that the check is looking for.
      bg_outside_pct = 50;
      inv_pct        = 50;
      reload_recorded();
      bg_outside_pct = 0;
      inv_pct        = 30;
      bg_block_lo    = 16;
      bg_block_hi    = 31;
      wait_idle(3000, "reload of installed lines");

      sweep_store_misses();
      sweep_sab_entries();
      sweep_own_store_load();
      sweep_merge_refill();

      // an outside store to every line, whose invalidations name every
      // recorded pair, then the lines again on every core
      for (int i = 0; i < SETS * WAYS; i++) begin
        while (inv_open >= INV_QUEUE_DEPTH - 1) begin
          tick(1);
        end
        apply_store(-1, dword_of(sweep_line(i % SETS, i / SETS)), 8'hff, rnd64(), 1'b0, cycle, g, vid, wk);
        if (i % 4 == 3) begin
          tick(1);
        end
      end
      wait_idle(6000, "invalidation of every way");
      for (int c = 0; c < CORES; c++) begin
        for (int i = 0; i < SETS * WAYS; i++) begin
          push_load(c, (i + c) % THREADS, sweep_line(i % SETS, i / SETS), 0);
        end
      end
      wait_idle(20000, "lines after their invalidation");

      // New lines from one thread of an otherwise idle core, so the two
      // slots of each fill are back to back, then every recorded line
      // again, including the partner ways whose tags the fills rewrote
      for (int c = 0; c < CORES; c++) begin
        for (int i = 0; i < 16; i++) begin
          push_load(c, 0, sweep_line((8 * i + c) % SETS, 5), 0);
        end
      end
      wait_idle(6000, "fills on an idle core");
      reload_recorded();
      wait_idle(3000, "reload after the idle fills");

      sweep_sab_threads();
      sweep_merge_buffer();
      if (release_1_1) begin
        sweep_merge_under_loads();
      end
      sweep_quiet_install();
      sweep_victim_order();
      finish_run();
    endtask

    task run_throughput();
      longint start;
      longint total;
      longint invs_start;
      longint misses_start;
      int window;
      warm_hot_lines();
      bg_outside_pct = 100;
      inv_pct        = 100;
      for (int c = 0; c < CORES; c++) begin
        gen_mode[c] = GEN_HIT;
      end
      run_generators(200);
      window = 2000;
      start = 0;
      for (int c = 0; c < CORES; c++) begin
        start += accepts[c];
      end
      invs_start   = invs_sent;
      misses_start = misses;
      run_generators(window);
      total = 0;
      for (int c = 0; c < CORES; c++) begin
        total += accepts[c];
      end
      total -= start;
      $display("FIGURE accepts_per_cycle_pct %0.2f", 100.0 * real'(total) / real'(window * CORES));
      $display("FIGURE inv_return_cycles_pct %0.2f", 100.0 * real'(invs_sent - invs_start) / real'(window));
      if (misses != misses_start) begin
        fail($sformatf("throughput: %0d loads of the resident working set missed", misses - misses_start));
      end
      finish_run();
    endtask

    task run_workload();
      longint start_returns;
      longint start_cycle;
      real    busy;

      // L2 and return delays of one or two cycles keep the fills from
      // bunching, so that the invalidations fit the gaps within their rate
      l2_rate        = 2;
      l2_delay_min   = 1;
      l2_delay_max   = 2;
      rtn_delay_min  = 1;
      rtn_delay_max  = 2;
      credit_delay   = 1;
      bg_evict_pct   = 60;
      bg_outside_pct = 40;
      inv_pct        = 10;
      inv_fill       = 1'b1;
      for (int c = 0; c < CORES; c++) begin
        gen_mode[c] = GEN_MISS;
      end
      run_generators(300);
      start_returns = fills_sent + invs_sent;
      start_cycle   = cycle;
      run_generators(3000);
      busy = 100.0 * real'(fills_sent + invs_sent - start_returns) / real'(cycle - start_cycle);
      $display("FIGURE return_busy_pct %0.2f", busy);
      if (busy < RETURN_BUSY_MIN) begin
        fail($sformatf("workload: return port busy in %0.2f %% of cycles, below %0.1f %%", busy, RETURN_BUSY_MIN));
      end
      inv_fill = 1'b0;
      finish_run();
    endtask

    // Sustained stores on one core while the others are idle, because the
    // request port carries one packet a cycle for all eight
    task measure_store_rate(int c, int mode, int window, output real rate);
      longint start;
      gen_count[c] = 0;
      gen_mode[c]  = mode;
      run_generators(100);
      start = store_accepts[c];
      run_generators(window);
      rate = 100.0 * real'(store_accepts[c] - start) / real'(window);
      gen_mode[c] = GEN_OFF;
      for (int t = 0; t < THREADS; t++) begin
        op_queue[c][t].delete();
      end
      wait_idle(4000, "store rate");
    endtask

    // ====================================================================
    // Store streams of one core
    // ====================================================================

    localparam int STREAM_CORE = 0;

    function string cycle_span(longint low, longint high);
      if (low == high) begin
        return $sformatf("%0d", low);
      end
      return $sformatf("%0d to %0d", low, high);
    endfunction

    task measure_stream(int mode, string label, string figure, real floor);
      int     c;
      longint start;
      longint invs_start;
      real    rate;
      c = STREAM_CORE;
      gen_count[c] = 0;
      for (int t = 0; t < THREADS; t++) begin
        gen_thread_count[c][t] = 0;
      end
      gen_mode[c] = mode;
      run_generators(100);

      start           = store_accepts[c];
      invs_start      = invs_sent;
      credit_seen_min = NEVER;
      credit_seen_max = 0;
      store_ack_min   = NEVER;
      store_ack_max   = 0;
      accept_ack_max  = 0;
      stream_watch    = 1'b1;
      store_ready_low_seen[c] = 1'b0;
      run_generators(STREAM_WINDOW);
      stream_watch    = 1'b0;
      rate = 100.0 * real'(store_accepts[c] - start) / real'(STREAM_WINDOW);
      gen_mode[c] = GEN_OFF;
      for (int t = 0; t < THREADS; t++) begin
        op_queue[c][t].delete();
      end

      $display("%s: credits after %s cycles, L2 acknowledges after %s cycles, acceptance to acknowledgment at most %0d cycles",
               label, cycle_span(credit_seen_min, credit_seen_max), cycle_span(store_ack_min, store_ack_max),
               accept_ack_max);
      $display("FIGURE %s %0.2f", figure, rate);
      if (rate < floor) begin
        fail($sformatf("%s: core %0d accepted on %0.2f %% of cycles, below %0.2f %%", label, c, rate, floor));
      end

      // Release 1.1 rates hold with every store merged within 8 x SAB_DEPTH
      // cycles of its transfer, twice that at the interface's limits, and
      // the stores never use up their share of the fill queue.
      if (release_1_1) begin
        if (accept_ack_max >= (inv_fill ? 16 : 8) * sab_depth) begin
          fail($sformatf("bench: %s acknowledged up to %0d cycles after acceptance, beyond the %0d that the rate needs",
                         label, accept_ack_max, (inv_fill ? 16 : 8) * sab_depth));
        end
        if (store_ready_low_seen[c]) begin
          fail($sformatf("%s: req_store_ready of core %0d fell", label, c));
        end
      end
      if (!inv_fill && invs_sent != invs_start) begin
        fail($sformatf("bench: %0d invalidations arrived during %s", invs_sent - invs_start, label));
      end
      if (inv_fill && (invs_sent - invs_start) * INV_RATE_WINDOW
                      < (STREAM_WINDOW - INV_RATE_WINDOW) * INV_RATE_COUNT) begin
        fail($sformatf("bench: %0d invalidations in %0d cycles during %s, below the L2's rate",
                       invs_sent - invs_start, STREAM_WINDOW, label));
      end
      inv_fill = 1'b0;
      wait_idle(4000, label);
    endtask

    // One core streams stores to lines that only it holds, so no
    // invalidation arrives unless the L2 makes one up outside them.
    task stream_stores();
      int c;
      c = STREAM_CORE;
      self_inv_pct  = 0;
      l2_rate       = 2;
      l2_delay_min  = 2;
      l2_delay_max  = 2;
      rtn_delay_min = 3;
      rtn_delay_max = 3;
      inv_pct       = 100;
      for (int i = 0; i < STREAM_LINES; i++) begin
        push_load(c, i % THREADS, stream_line(c, i), 0);
      end
      wait_idle(3000, "stream warm-up");
      for (int i = 0; i < STREAM_LINES; i++) begin
        if (!holds_line(c, line_of(stream_line(c, i)))) begin
          fail($sformatf("bench: stream line %h not installed in core %0d", stream_line(c, i), c));
        end
      end

      // A pulse set on this edge is on the port one cycle later, so the
      // credit of a packet in cycle P comes back in cycle P + 3.
      credit_return = 2;
      measure_stream(GEN_STREAM, "stream stores", "stream_store_accepts_pct", STREAM_RATE_MIN);
      measure_stream(GEN_STREAM_FULL, "stream full-mask stores", "stream_full_store_accepts_pct", STREAM_RATE_MIN);
      measure_stream(GEN_SCATTER, "scattered stores", "scattered_store_accepts_pct", SCATTERED_RATE_MIN);

      // credits in cycle P + 8 and invalidations at the L2's full rate
      credit_return    = REQ_CREDIT_RETURN - 1;
      ack_credit_delay = 7;
      inv_fill         = 1'b1;
      measure_stream(GEN_STREAM, "stream stores at the interface's limits", "limit_store_accepts_pct", LIMIT_RATE_MIN);
      credit_return    = -1;
      ack_credit_delay = 1;

      // read back, as hits on the writing core, then from another core
      expect_hits[c] = 1'b1;
      for (int i = 0; i < STREAM_LINES; i++) begin
        push_load(c, i % THREADS, stream_line(c, i), 0);
        push_load(c, (i + 4) % THREADS, stream_line(c, i) + 8, 0);
      end
      wait_idle(3000, "stream read-back");
      expect_hits[c] = 1'b0;
      for (int i = 0; i < STREAM_LINES; i++) begin
        push_load(c + 1, i % THREADS, stream_line(c, i), 0);
        push_load(c + 1, (i + 4) % THREADS, stream_line(c, i) + 8, 0);
      end
      wait_idle(3000, "stream read-back");
    endtask

    task run_stores();
      real full_min;
      real partial_min;
      real rate;

      // shared lines, stores from every core, outside writers
      for (int i = 0; i < 16; i++) begin
        shared_pool.push_back(40'h60_0000_0000 | (40'(i % 4) << 12) | (40'(i / 4) << 4));
      end
      ext_pool = shared_pool;
      random_store_pct = 60;
      bg_store_pct = 30;
      self_inv_pct = 20;
      for (int c = 0; c < CORES; c++) begin
        gen_mode[c] = GEN_RANDOM;
      end
      run_generators(1500);
      stop_generators();
      bg_store_pct = 0;
      wait_idle(6000, "stores");

      // every core in turn storing every cycle, full mask then 32 bits
      l2_delay_min  = 1;
      l2_delay_max  = 1;
      rtn_delay_min = 1;
      rtn_delay_max = 2;
      credit_delay  = 1;
      l2_rate       = 2;
      full_min      = 100.0;
      partial_min   = 100.0;
      for (int c = 0; c < CORES; c++) begin
        gen_base[c]  = 40'h50_0000_0000 | (40'(c) << 24);
        gen_lines[c] = 64;
        for (int i = 0; i < gen_lines[c]; i++) begin
          push_load(c, i % THREADS, gen_base[c] + 40'(16 * i), 0);
        end
        wait_idle(4000, "store rate warm-up");

        // Writers first keep their copies, so every acknowledgment writes
        // the L1 while the stores stream.
        self_inv_pct = 0;
        measure_store_rate(c, GEN_STORE, 300, rate);
        $display("core %0d full-mask store acceptance on resident lines %0.1f %%", c, rate);
        if (rate < STORE_RATE_MIN) begin
          fail($sformatf("core %0d accepted full-mask stores to resident lines on %0.1f %% of cycles", c, rate));
        end
        self_inv_pct = 20;
        measure_store_rate(c, GEN_STORE, 300, rate);
        $display("core %0d full-mask store acceptance %0.1f %%", c, rate);
        if (rate < STORE_RATE_MIN) begin
          fail($sformatf("core %0d accepted full-mask stores on %0.1f %% of cycles", c, rate));
        end
        full_min = rate < full_min ? rate : full_min;
        measure_store_rate(c, GEN_PARTIAL, 300, rate);
        $display("core %0d 32-bit store acceptance %0.1f %%", c, rate);
        if (rate < STORE_RATE_MIN) begin
          fail($sformatf("core %0d accepted 32-bit stores to consecutive addresses on %0.1f %% of cycles", c, rate));
        end
        partial_min = rate < partial_min ? rate : partial_min;

        // read back from another core and from the writing core
        for (int i = 0; i < gen_lines[c]; i++) begin
          push_load((c + 1) % CORES, i % THREADS, gen_base[c] + 40'(16 * i), 0);
          push_load((c + 1) % CORES, i % THREADS, gen_base[c] + 40'(16 * i + 8), 0);
          push_load(c, (i + 3) % THREADS, gen_base[c] + 40'(16 * i + 8 * (i % 2)), 0);
        end
        wait_idle(4000, "store read-back");
      end
      $display("FIGURE store_accepts_pct %0.2f", full_min);
      $display("FIGURE partial_store_accepts_pct %0.2f", partial_min);
      stream_stores();
      finish_run();
    endtask

    // R1: a thread near a full SAB offering stores back to back
    task race_sab_full();
      longint t0;
      for (int c = 0; c < CORES; c++) begin
        for (int i = 0; i < 4; i++) begin
          push_load(c, 6, hot_line(c, 100 + i), 0);
        end
      end
      wait_idle(3000, "SAB warm-up");
      for (int c = 0; c < CORES; c++) begin
        rtn_hold_core[c] = 1'b1;
      end
      t0 = cycle + 4;
      for (int c = 0; c < CORES; c++) begin
        int s;
        s = 1 + c % 3;
        for (int i = 0; i < 14; i++) begin
          push_store(c, 6, hot_line(c, 100 + i % 4) + 40'(8 * (i / 4 % 2)), rnd64(), 8'hff, t0 + i * s);
        end
      end
      tick(200);
      for (int c = 0; c < CORES; c++) begin
        rtn_hold_core[c] = 1'b0;
        for (int i = 0; i < 8; i++) begin
          push_load(c, 7, hot_line(c, 100 + i % 4) + 40'(8 * (i / 4)), 0);
        end
      end
      wait_idle(4000, "SAB full");
      for (int c = 0; c < CORES; c++) begin
        for (int i = 0; i < 8; i++) begin
          push_load(c, 7, hot_line(c, 100 + i % 4) + 40'(8 * (i / 4)), 0);
        end
      end
      wait_idle(4000, "SAB full");
    endtask

    // R1: store then load of one line, by the same and by another thread
    task race_store_load(int round);
      longint t0;
      for (int c = 0; c < CORES; c++) begin
        push_load(c, 3, hot_line(c, 110), 0);
        push_load(c, 4, hot_line(c, 110) + 8, 0);
      end
      wait_idle(3000, "store-load warm-up");
      t0 = cycle + 4;
      for (int c = 0; c < CORES; c++) begin
        int s;
        logic [39:0] a;
        s = 1 + (c + round) % 3;
        a = hot_line(c, 110) + 40'(8 * (c % 2));
        push_store(c, 3, a, rnd64(), round == 1 ? 8'h3c : 8'hff, t0);
        push_load(c, 4, a, t0 + s);
        push_load(c, 3, a, t0 + s);
        push_load(c, 5, a ^ 40'h8, t0 + s + 1);
        push_load(c, 3, a, t0 + s + 2);
      end
      wait_idle(3000, "store-load");
    endtask

    // R1: a miss victimizing a way while stores to the set's lines follow.
    // Every resident line gets a store, so the victim's line is among them
    // whatever the replacement order.
    task race_victim_store(int round);
      longint t0;
      for (int c = 0; c < CORES; c++) begin
        for (int tag = 0; tag < 4; tag++) begin
          push_load(c, 0, set_line(c, 20 + round * CORES + c, tag), 0);
        end
      end
      wait_idle(3000, "victim warm-up");
      t0 = cycle + 4;
      for (int c = 0; c < CORES; c++) begin
        int k;
        int s;
        k = round * CORES + c;
        s = 1 + k % 3;
        push_load(c, 0, set_line(c, 20 + k, 8 + round), t0);
        for (int i = 0; i < 4; i++) begin
          push_store(c, 1 + i, set_line(c, 20 + k, (i + k) % 4) + 40'(8 * (k % 2)), rnd64(),
                     (i % 2 == 0) ? 8'hff : 8'h3c, t0 + s + i);
        end
      end
      wait_idle(3000, "victim-store");
      for (int c = 0; c < CORES; c++) begin
        int k;
        k = round * CORES + c;
        for (int tag = 0; tag < 4; tag++) begin
          push_load(c, 5, set_line(c, 20 + k, tag), 0);
          push_load(c, 5, set_line(c, 20 + k, tag) + 8, 0);
        end
        push_load(c, 6, set_line(c, 20 + k, 8 + round), 0);
        push_load(c, 6, set_line(c, 20 + k, 8 + round) + 8, 0);
      end
      wait_idle(3000, "victim-store");
    endtask

    // R1 and R2: misses meeting stores and misses on one line or set
    task race_miss_pairs(int round);
      longint t0;
      logic [39:0] x [CORES];
      logic [39:0] y [CORES];
      logic [39:0] z [CORES];
      if (round == 1) begin
        for (int c = 0; c < CORES; c++) begin
          for (int tag = 0; tag < 4; tag++) begin
            push_load(c, 6, set_line(c, 60 + c, 32 + tag), 0);
          end
        end
        wait_idle(3000, "miss pairs warm-up");
      end
      t0 = cycle + 4;
      for (int c = 0; c < CORES; c++) begin
        int s;
        s = 1 + (c + round) % 3;
        x[c] = set_line(c, 40 + c, 64 + round);
        y[c] = set_line(c, 50 + c, 64 + round);
        z[c] = set_line(c, 60 + c, 64 + round);

        // miss then another thread's store to the line
        push_load(c, 1, x[c], t0);
        push_store(c, 4, x[c] + 8, rnd64(), 8'hff, t0 + s);

        // two misses on one line
        push_load(c, 2, y[c], t0 + 8);
        push_load(c, 3, y[c] + 8, t0 + 8 + s);

        // two misses on one set
        push_load(c, 5, z[c], t0 + 16);
        push_load(c, 6, z[c] + 40'h100000, t0 + 16 + s);
      end
      wait_idle(3000, "miss pairs");
      for (int c = 0; c < CORES; c++) begin
        push_load(c, 7, x[c], 0);
        push_load(c, 7, x[c] + 8, 0);
        push_load(c, 7, y[c], 0);
        push_load(c, 7, z[c], 0);
        push_load(c, 7, z[c] + 40'h100000, 0);
        push_load(c, 0, x[c] + 8, 0);
      end
      wait_idle(3000, "miss pairs");
    endtask

    // A store to a line while the line's fill is installed
    task race_store_fill(int round);
      longint base;
      logic [39:0] x [CORES];
      for (int c = 0; c < CORES; c++) begin
        x[c] = set_line(c, 70 + c, 80 + round);
        rtn_release_at[c] = NEVER;
        push_load(c, 1, x[c], 0);
      end
      tick(60);
      base = cycle + 30;
      for (int c = 0; c < CORES; c++) begin
        int d;
        d = round * CORES + c - 2;
        rtn_release_at[c] = base + 2 * c;
        push_store(c, 2, x[c] + 40'(8 * (c % 2)), rnd64(), (c % 3 == 0) ? 8'h0f : 8'hff, base + 2 * c + d);
      end
      wait_idle(3000, "store during fill");
      for (int c = 0; c < CORES; c++) begin
        rtn_release_at[c] = 0;
        push_load(c, 3, x[c], 0);
        push_load(c, 3, x[c] + 8, 0);
        push_load(c, 4, x[c] + 40'(8 * (c % 2)), 0);
      end
      wait_idle(3000, "store during fill");
    endtask

    // A second load of a line while the first load's fill is installed,
    // then an outside store whose invalidation names the recorded way.
    // A copy left in a second way would keep the old value. Core c's
    // second load comes first_gap + c * gap_step cycles after its return
    // is released.
    task race_load_fill(int first, int tag, int first_gap, int gap_step);
      longint base;
      int g;
      int vid;
      bit wk;
      logic [39:0] x [CORES];
      for (int c = 0; c < CORES; c++) begin
        x[c] = set_line(c, 80 + c, tag);
        rtn_release_at[c] = NEVER;
        push_load(c, first, x[c], 0);
      end
      tick(60);
      base = cycle + 30;
      for (int c = 0; c < CORES; c++) begin
        int d;
        d = first_gap + c * gap_step;
        rtn_release_at[c] = base + 2 * c;
        push_load(c, 2, x[c] + 8, base + 2 * c + d);
        push_load(c, 0, x[c], base + 2 * c + d + 2);
      end
      wait_idle(3000, "load during fill");
      for (int c = 0; c < CORES; c++) begin
        rtn_release_at[c] = 0;
        apply_store(-1, dword_of(x[c]), 8'hff, rnd64(), 1'b0, cycle, g, vid, wk);
        apply_store(-1, dword_of(x[c] + 8), 8'hff, rnd64(), 1'b0, cycle, g, vid, wk);
        while (inv_open >= INV_QUEUE_DEPTH - 1) begin
          tick(1);
        end
      end
      wait_idle(3000, "load during fill");
      for (int c = 0; c < CORES; c++) begin
        push_load(c, 3, x[c], 0);
        push_load(c, 4, x[c] + 8, 0);
      end
      wait_idle(3000, "load during fill");
    endtask

    // R3: fills to one set while stores stream to it
    task race_fill_set_stores();
      for (int c = 0; c < CORES; c++) begin
        push_load(c, 0, set_line(c, 5 + c, 0), 0);
        push_load(c, 1, set_line(c, 5 + c, 1), 0);
      end
      wait_idle(3000, "R3 warm-up");
      for (int c = 0; c < CORES; c++) begin
        gen_count[c] = 0;
        gen_mode[c]  = GEN_SETMIX;
      end
      run_generators(600);
      stop_generators();
      wait_idle(6000, "R3");
      for (int c = 0; c < CORES; c++) begin
        for (int tag = 0; tag < 2; tag++) begin
          push_load(c, 7, set_line(c, 5 + c, tag), 0);
          push_load(c, 7, set_line(c, 5 + c, tag) + 8, 0);
          push_load((c + 1) % CORES, 6, set_line(c, 5 + c, tag), 0);
        end
      end
      wait_idle(3000, "R3");
    endtask

    // ====================================================================
    // Acknowledgments against fills and loads
    // ====================================================================

    task wait_returns(int count, string what);
      for (int n = 0; n < 400; n++) begin
        bit queued;
        queued = 1'b1;
        for (int c = 0; c < CORES; c++) begin
          if (rtn_queue[c].size() < count) begin
            queued = 1'b0;
          end
        end
        if (queued) begin
          return;
        end
        tick(1);
      end
      fail($sformatf("%s: returns not queued after 400 cycles", what));
      dump_state();
      end_run();
    endtask

    // Core c's two queued returns go out on the given edge and 1 + gap
    // edges later. The runs space the cores further apart than that, so
    // no two cores compete for an edge.
    function void schedule_pair(int c, longint first, int gap);
      rtn_queue[c][0].ready_at = first;
      rtn_queue[c][1].ready_at = first + 1 + longint'(gap);
      rtn_hold_core[c] = 1'b0;
    endfunction

    function void expect_probes(int c, logic [36:0] d, logic [63:0] value, int count, string what);
      int n;
      n = 0;
      foreach (probe_log[i]) begin
        if (probe_log[i].core == c && probe_log[i].dword == d) begin
          n++;
          if (probe_log[i].value != value) begin
            fail($sformatf("%s: core %0d thread %0d load of %h returned %h, expected %h",
                           what, c, probe_log[i].thread, {d, 3'b000}, probe_log[i].value, value));
          end
        end
      end
      if (n != count) begin
        fail($sformatf("%s: %0d of %0d loads of %h on core %0d answered", what, n, count, {d, 3'b000}, c));
      end
    endfunction

    // R9: thread 0 stores to a resident line and then loads it, so the load
    // goes out non-installing while the line stays valid in its way. Rounds
    // 0 to 3 return the acknowledgment first, and rounds 4 to 7 the fill
    // first. The second order goes beyond the interface's return order,
    // but the fill already carries the stored bytes, so every later load
    // must still see them.
    task race_own_load_fill(int round);
      logic [39:0] x [CORES];
      logic [7:0]  mask;
      longint      t0;
      longint      base;
      int          gap;
      bit          fill_first;
      fill_first = round >= 4;
      gap        = 3 * (round % 2);
      mask       = (round / 2) % 2 == 0 ? 8'h0f : 8'hff;
      for (int c = 0; c < CORES; c++) begin
        x[c] = set_line(c, 112 + round, 120 + round);
        push_load(c, 1, x[c], 0);
      end
      wait_idle(3000, "R9 warm-up");
      for (int c = 0; c < CORES; c++) begin
        if (!holds_line(c, line_of(x[c]))) begin
          fail($sformatf("bench: R9 line %h not installed in core %0d", x[c], c));
        end
        rtn_hold_core[c] = 1'b1;
      end
      t0 = cycle + 4;
      for (int c = 0; c < CORES; c++) begin
        push_store(c, 0, x[c], rnd64(), mask, t0);
        push_load(c, 0, x[c], t0 + 1);
      end
      wait_returns(2, "R9");

      base = cycle + 4;
      for (int c = 0; c < CORES; c++) begin
        return_t q;
        if (load_queue[c][0].size() != 1 || !load_queue[c][0][0].sent || load_queue[c][0][0].install) begin
          fail($sformatf("R9: core %0d: load behind the thread's own store not sent as non-installing", c));
        end
        if (rtn_queue[c][0].packet[144:143] != 2'd1 || rtn_queue[c][1].packet[144:143] != 2'd0) begin
          fail($sformatf("bench: R9 returns of core %0d not an acknowledgment and a fill", c));
        end
        if (fill_first) begin
          q = rtn_queue[c][0];
          rtn_queue[c][0] = rtn_queue[c][1];
          rtn_queue[c][1] = q;
        end
        schedule_pair(c, base + 8 * c, gap);
      end
      wait_idle(3000, "R9");

      // every thread of the core, then of the next core
      probe_log.delete();
      probe_on = 1'b1;
      for (int c = 0; c < CORES; c++) begin
        expect_hits[c] = 1'b1;
        for (int t = 0; t < THREADS; t++) begin
          push_load(c, t, x[c], 0);
        end
      end
      wait_idle(3000, "R9 reload");
      for (int c = 0; c < CORES; c++) begin
        expect_hits[c] = 1'b0;
        for (int t = 0; t < THREADS; t++) begin
          push_load((c + 1) % CORES, t, x[c], 0);
        end
      end
      wait_idle(3000, "R9 reload");
      probe_on = 1'b0;
      for (int c = 0; c < CORES; c++) begin
        expect_probes(c, dword_of(x[c]), mem_read(dword_of(x[c])), THREADS, "R9");
        expect_probes((c + 1) % CORES, dword_of(x[c]), mem_read(dword_of(x[c])), THREADS, "R9");
      end
    endtask

    // R10: thread 0's full-mask store and thread 1's 4-byte store to one
    // dword, with their acknowledgments 0 to 3 cycles apart on the return
    // port. In rounds 4 to 7 threads 2 to 7 stream loads to the set
    // meanwhile, two of them to the dword itself.
    task race_ack_pair(int round);
      logic [39:0] x [CORES];
      logic [39:0] y [CORES];
      logic [63:0] expected [CORES];
      logic [7:0]  mask;
      longint      t0;
      longint      base;
      int          gap;
      bit          streaming;
      gap       = round % 4;
      streaming = round >= 4;
      mask      = round % 2 == 0 ? 8'h0f : 8'hf0;
      for (int c = 0; c < CORES; c++) begin
        x[c] = set_line(c, 120 + round, 130 + round) + 40'(8 * (c % 2));
        y[c] = set_line(c, 120 + round, 140 + round);
        push_load(c, 2, x[c], 0);
        push_load(c, 3, y[c], 0);
      end
      wait_idle(3000, "R10 warm-up");
      for (int c = 0; c < CORES; c++) begin
        if (!holds_line(c, line_of(x[c]))) begin
          fail($sformatf("bench: R10 line %h not installed in core %0d", x[c], c));
        end
        rtn_hold_core[c] = 1'b1;
      end
      t0 = cycle + 4;
      for (int c = 0; c < CORES; c++) begin
        logic [63:0] first;
        logic [63:0] second;
        first  = rnd64();
        second = rnd64();
        expected[c] = merge_bytes(first, second, mask);
        push_store(c, 0, x[c], first, 8'hff, t0);
        push_store(c, 1, x[c], second, mask, t0 + 1);
      end
      wait_returns(2, "R10");

      base = cycle + 12;
      for (int c = 0; c < CORES; c++) begin
        if (rtn_queue[c][0].packet[144:137] != {2'd1, 3'(c), 3'd0}
            || rtn_queue[c][1].packet[144:137] != {2'd1, 3'(c), 3'd1}) begin
          fail($sformatf("bench: R10 returns of core %0d not the acknowledgments of threads 0 and 1", c));
        end
        if (streaming) begin
          for (int t = 2; t < THREADS; t++) begin
            for (int k = 0; k < 4; k++) begin
              push_load(c, t, t < 6 ? y[c] + 40'(8 * (k % 2)) : x[c], base + 12 * c - 8);
            end
          end
        end
        schedule_pair(c, base + 12 * c, gap);
      end
      wait_idle(3000, "R10");

      probe_log.delete();
      probe_on = 1'b1;
      for (int c = 0; c < CORES; c++) begin
        if (mem_read(dword_of(x[c])) != expected[c]) begin
          fail($sformatf("bench: R10 L2 value of %h on core %0d is %h, expected %h",
                         x[c], c, mem_read(dword_of(x[c])), expected[c]));
        end
        expect_hits[c] = 1'b1;
        for (int t = 0; t < THREADS; t++) begin
          push_load(c, (t + round) % THREADS, x[c], 0);
        end
      end
      wait_idle(3000, "R10 reload");
      probe_on = 1'b0;
      for (int c = 0; c < CORES; c++) begin
        expect_hits[c] = 1'b0;
        expect_probes(c, dword_of(x[c]), expected[c], THREADS, "R10");
      end
    endtask

    // Thread 0 stores on an idle core, and as soon as its store_pending is
    // low, thread 1 and thread 0 load the dword. Thread 1 goes first in
    // even rounds and second in odd ones.
    task race_visible_after_ack(int round);
      logic [39:0] x [CORES];
      logic [63:0] value [CORES];
      bit          done [CORES];
      logic [7:0]  mask;
      int          left;
      case (round)
        0:       mask = 8'h0f;
        1:       mask = 8'hf0;
        2:       mask = 8'hff;
        default: mask = 8'h3c;
      endcase
      for (int c = 0; c < CORES; c++) begin
        x[c] = set_line(c, 88 + round, 170 + round) + 40'(8 * ((c + round) % 2));
        push_load(c, 3, x[c], 0);
      end
      wait_idle(3000, "visibility warm-up");
      for (int c = 0; c < CORES; c++) begin
        push_store(c, 0, x[c], rnd64(), mask, 0);
        done[c] = 1'b0;
      end
      probe_log.delete();
      probe_on = 1'b1;
      left = CORES;
      for (int n = 0; left > 0; n++) begin
        tick(1);
        for (int c = 0; c < CORES; c++) begin
          if (!done[c] && op_queue[c][0].size() == 0 && store_queue[c][0].size() == 0
              && seen_pending[c][0] === 1'b0) begin
            value[c] = mem_read(dword_of(x[c]));
            push_load(c, 1, x[c], round % 2 == 0 ? 0 : cycle + 2);
            push_load(c, 0, x[c], 0);
            done[c] = 1'b1;
            left--;
          end
        end
        if (n > 400) begin
          fail("visibility: store_pending still high 400 cycles after the stores");
          break;
        end
      end
      wait_idle(3000, "visibility");
      probe_on = 1'b0;
      for (int c = 0; c < CORES; c++) begin
        expect_probes(c, dword_of(x[c]), value[c], 2, "visibility");
      end
    endtask

    // Release 1.1: thread 5 installs a line and then stores 32 bits to it,
    // so its load-miss entry still names the set and way of the row that
    // the acknowledgment merges into. The other threads load the dword on
    // every cycle, so the row stays in the buffer. Only an installing fill
    // drops rows, so the loads after the merge must return the bytes.
    task race_installer_store();
      logic [39:0] x [CORES];
      for (int c = 0; c < CORES; c++) begin
        x[c] = set_line(c, 1, 212) + 40'(8 * (c % 2));
        push_load(c, 5, x[c], 0);
      end
      wait_idle(3000, "installer store warm-up");
      for (int c = 0; c < CORES; c++) begin
        expect_hits[c] = 1'b1;
        for (int t = 0; t < THREADS; t++) begin
          if (t != 5) begin
            load_pool[c][t].push_back(x[c]);
          end
        end
      end
      pool_spacing = 0;
      start_pool_loads(8'hff);
      tick(10);
      for (int c = 0; c < CORES; c++) begin
        push_store(c, 5, x[c], rnd64(), c % 2 == 0 ? 8'h0f : 8'hf0, 0);
      end
      for (int c = 0; c < CORES; c++) begin
        wait_stores_done(c, 8'h20, 300, "installer store");
      end
      tick(40);
      stop_traffic();
      clear_pools();
      wait_idle(3000, "installer store");
      probe_log.delete();
      probe_on = 1'b1;
      for (int c = 0; c < CORES; c++) begin
        for (int t = 0; t < THREADS; t++) begin
          push_load(c, t, x[c], 0);
        end
      end
      wait_idle(3000, "installer store reload");
      probe_on = 1'b0;
      for (int c = 0; c < CORES; c++) begin
        expect_hits[c] = 1'b0;
        expect_probes(c, dword_of(x[c]), mem_read(dword_of(x[c])), THREADS, "installer store");
      end
    endtask

    // Release 1.1: thread 5 merges 32 bits into a row of a line in an empty
    // set while the other threads load another line on every cycle, so the
    // row stays partial in the buffer. The L2 then drops the line, and
    // thread 5 misses on another line of the set, whose fill takes the
    // same way. Its slot A must drop the row, or the old bytes are laid
    // over the new line and later written into it.
    task race_install_over_row();
      logic [39:0] old_line  [CORES];
      logic [39:0] new_line  [CORES];
      logic [39:0] busy_line [CORES];
      logic [35:0] line;
      int          way   [CORES];
      int          evict [CORES];
      bit          done;

      for (int c = 0; c < CORES; c++) begin
        old_line[c]  = set_line(c, 3, 213) + 40'(8 * (c % 2));
        new_line[c]  = set_line(c, 3, 214) + 40'(8 * (c % 2));
        busy_line[c] = set_line(c, 2, 215);
        push_load(c, 5, old_line[c], 0);
        push_load(c, 6, busy_line[c], 0);
      end
      wait_idle(3000, "install over a row warm-up");
      for (int c = 0; c < CORES; c++) begin
        way[c] = -1;
        for (int w = 0; w < WAYS; w++) begin
          if (dir_valid[c][3][w] && dir_line[c][3][w] == line_of(old_line[c])) begin
            way[c] = w;
          end
        end
        if (way[c] < 0) begin
          fail($sformatf("bench: line %h not installed on core %0d", old_line[c], c));
        end
        expect_hits[c] = 1'b1;
        for (int t = 0; t < THREADS; t++) begin
          if (t != 5) begin
            load_pool[c][t].push_back(busy_line[c]);
          end
        end
      end

      // merge under loads on every cycle
      pool_spacing = 0;
      start_pool_loads(8'hff);
      tick(10);
      for (int c = 0; c < CORES; c++) begin
        push_store(c, 5, old_line[c], rnd64(), c % 2 == 0 ? 8'h0f : 8'hf0, 0);
      end
      for (int c = 0; c < CORES; c++) begin
        wait_stores_done(c, 8'h20, 300, "install over a row");
      end

      // L2 eviction of the stored line, then the miss into its way
      for (int c = 0; c < CORES; c++) begin
        line     = line_of(old_line[c]);
        evict[c] = create_inv(line[35:2], block_pairs(line[35:2], -1), cycle);
      end
      done = 1'b0;
      for (int n = 0; n < 300 && !done; n++) begin
        tick(1);
        done = 1'b1;
        for (int c = 0; c < CORES; c++) begin
          done &= inv_acked[evict[c]];
        end
      end
      if (!done) begin
        fail("install over a row: eviction not acknowledged after 300 cycles");
      end
      for (int c = 0; c < CORES; c++) begin
        expect_hits[c] = 1'b0;
        push_load(c, 5, new_line[c], 0);
      end
      done = 1'b0;
      for (int n = 0; n < 300 && !done; n++) begin
        tick(1);
        done = 1'b1;
        for (int c = 0; c < CORES; c++) begin
          done &= op_queue[c][5].size() == 0 && load_queue[c][5].size() == 0;
        end
      end
      if (!done) begin
        fail("install over a row: miss not answered after 300 cycles");
      end
      tick(10);
      stop_traffic();
      clear_pools();
      wait_idle(3000, "install over a row");

      for (int c = 0; c < CORES; c++) begin
        if (way[c] >= 0 && (!dir_valid[c][3][way[c]] || dir_line[c][3][way[c]] != line_of(new_line[c]))) begin
          fail($sformatf("bench: line %h not installed in way %0d of core %0d over the row", new_line[c], way[c], c));
        end
      end
      probe_log.delete();
      probe_on = 1'b1;
      for (int c = 0; c < CORES; c++) begin
        for (int t = 0; t < THREADS; t++) begin
          push_load(c, t, new_line[c], 0);
        end
      end
      wait_idle(3000, "install over a row reload");
      probe_on = 1'b0;
      for (int c = 0; c < CORES; c++) begin
        expect_probes(c, dword_of(new_line[c]), mem_read(dword_of(new_line[c])), THREADS, "install over a row");
      end
    endtask

    // Release 1.1: a line in way 0 of set 0 of every core, which no race
    // uses, stays resident through the run, so a buffer row written to the
    // wrong place can show in its value at the end.
    logic [39:0] sentinel [CORES];

    task load_sentinels();
      for (int c = 0; c < CORES; c++) begin
        sentinel[c] = set_line(c, 0, 211);
        push_load(c, 0, sentinel[c], 0);
      end
      wait_idle(3000, "sentinel");
      for (int c = 0; c < CORES; c++) begin
        if (!dir_valid[c][0][0] || dir_line[c][0][0] != line_of(sentinel[c])) begin
          fail($sformatf("bench: sentinel line %h not in way 0 of set 0 of core %0d", sentinel[c], c));
        end
      end
    endtask

    // Release 1.1: every thread stores 32 bits to two rows of its own, 16
    // partial rows against COMBINE_ROWS, while all threads load the next
    // thread's rows on every cycle. Each core's acknowledgments are
    // released in turn and arrive back to back. No slot is left for a
    // drain, so each acknowledgment after the eighth evicts the oldest row
    // with a read and a write, and the head steals both slots, while the
    // next acknowledgment waits behind it. The eight rows left are then
    // drained while loads come on every second cycle, so each drain read is
    // followed by a load and the row must be completed from the array
    // bytes. Eight more partial acknowledgments under loads on every cycle
    // then find eight free rows and steal nothing. A full-mask store on the
    // idle core follows, and every thread reads every row back, as well as
    // the sentinel line.
    task race_combine_evict();
      logic [39:0] rows  [CORES][THREADS][3];
      int          evictions;
      int          steals [CORES];

      // Both dwords of a line of thread t take the evicting stores, and
      // the line is put in way t % 4 of an empty set, so consecutive
      // acknowledgments name other ways. Row 2 takes the stores after the
      // drain.
      for (int c = 0; c < CORES; c++) begin
        for (int t = 0; t < THREADS; t++) begin
          for (int f = 0; f < t % WAYS; f++) begin
            push_load(c, t, set_line(c, 92 + t, 220 + f), 0);
          end
        end
      end
      wait_idle(3000, "eviction warm-up");
      for (int c = 0; c < CORES; c++) begin
        for (int t = 0; t < THREADS; t++) begin
          rows[c][t][0] = set_line(c, 92 + t, 210);
          rows[c][t][1] = set_line(c, 92 + t, 210) + 40'h8;
          rows[c][t][2] = set_line(c, 16 + 2 * t, 210) + 40'h8;
          push_load(c, t, rows[c][t][0], 0);
          push_load(c, t, rows[c][t][2], 0);
        end
      end
      wait_idle(3000, "eviction warm-up");
      for (int c = 0; c < CORES; c++) begin
        rtn_hold_core[c] = 1'b1;
        for (int t = 0; t < THREADS; t++) begin
          if (!dir_valid[c][92 + t][t % WAYS] || dir_line[c][92 + t][t % WAYS] != line_of(rows[c][t][0])) begin
            fail($sformatf("bench: eviction line %h not in way %0d of core %0d", rows[c][t][0], t % WAYS, c));
          end
          for (int k = 0; k < 2; k++) begin
            push_store(c, t, rows[c][t][k], rnd64(), k == 0 ? 8'h0f : 8'hf0, 0);
          end
        end
      end
      wait_returns(2 * THREADS, "eviction");

      for (int c = 0; c < CORES; c++) begin
        expect_hits[c] = 1'b1;
        for (int t = 0; t < THREADS; t++) begin
          for (int k = 0; k < 3; k++) begin
            load_pool[c][t].push_back(rows[c][(t + 1) % THREADS][k]);
          end
        end
      end
      // One core at a time, so its acknowledgments come back to back and
      // each one that waits for an eviction has the next one queued behind.
      pool_spacing = 0;
      start_pool_loads(8'hff);
      tick(10);
      for (int c = 0; c < CORES; c++) begin
        ready_low_edges[c] = 0;
        rtn_hold_core[c]   = 1'b0;
        wait_stores_done(c, 8'hff, 600, "eviction");
      end
      tick(10);
      evictions = 2 * THREADS - COMBINE_ROWS;
      for (int c = 0; c < CORES; c++) begin
        if (ready_low_edges[c] != 2 * evictions) begin
          fail($sformatf("core %0d: every ready low on %0d cycles for %0d evictions of partial rows, expected %0d",
                         c, ready_low_edges[c], evictions, 2 * evictions));
        end
      end

      // stores for after the drain, acknowledgments held
      for (int c = 0; c < CORES; c++) begin
        rtn_hold_core[c] = 1'b1;
        for (int t = 0; t < THREADS; t++) begin
          push_store(c, t, rows[c][t][2], rnd64(), t % 2 == 0 ? 8'h0f : 8'hf0, 0);
        end
      end
      wait_returns(THREADS, "drain");

      // Loads on every second cycle. The queued loads are dropped when the
      // spacing changes, which can leave a gap of a cycle or two.
      for (int c = 0; c < CORES; c++) begin
        for (int t = 0; t < THREADS; t++) begin
          op_queue[c][t].delete();
        end
      end
      pool_spacing = 2;
      tick(160);
      pool_spacing = 0;
      tick(10);
      for (int c = 0; c < CORES; c++) begin
        ready_low_edges[c] = 0;
        rtn_hold_core[c]   = 1'b0;
      end
      for (int c = 0; c < CORES; c++) begin
        wait_stores_done(c, 8'hff, 600, "drain");
      end
      tick(10);
      for (int c = 0; c < CORES; c++) begin
        steals[c] = ready_low_edges[c];
      end
      stop_traffic();
      clear_pools();
      wait_idle(3000, "drain");
      for (int c = 0; c < CORES; c++) begin
        if (steals[c] != 0) begin
          fail($sformatf("core %0d: every ready low on %0d cycles for %0d partial rows after a drain, expected none",
                         c, steals[c], THREADS));
        end
      end

      // A full row on the idle core, then every row from every thread. The
      // load ahead of it leaves another row on the array outputs.
      for (int c = 0; c < CORES; c++) begin
        push_load(c, 1, sentinel[c] + 40'h8, 0);
        push_store(c, 0, rows[c][0][2] ^ 40'h8, rnd64(), 8'hff, 10);
      end
      wait_idle(3000, "full row after the drain");
      probe_log.delete();
      probe_on = 1'b1;
      for (int c = 0; c < CORES; c++) begin
        for (int t = 0; t < THREADS; t++) begin
          push_load(c, t, sentinel[c] + 40'(8 * (t % 2)), 0);
          for (int u = 0; u < THREADS; u++) begin
            for (int k = 0; k < 3; k++) begin
              push_load(c, t, rows[c][u][k], 0);
            end
          end
          push_load(c, t, rows[c][0][2] ^ 40'h8, 0);
        end
      end
      wait_idle(4000, "eviction reload");
      probe_on = 1'b0;
      for (int c = 0; c < CORES; c++) begin
        expect_hits[c] = 1'b0;
        expect_probes(c, dword_of(sentinel[c]), mem_read(dword_of(sentinel[c])), THREADS / 2, "sentinel");
        expect_probes(c, dword_of(sentinel[c] + 40'h8), mem_read(dword_of(sentinel[c] + 40'h8)), THREADS / 2,
                      "sentinel");
        expect_probes(c, dword_of(rows[c][0][2] ^ 40'h8), mem_read(dword_of(rows[c][0][2] ^ 40'h8)), THREADS,
                      "eviction");
        for (int u = 0; u < THREADS; u++) begin
          for (int k = 0; k < 3; k++) begin
            expect_probes(c, dword_of(rows[c][u][k]), mem_read(dword_of(rows[c][u][k])), THREADS, "eviction");
          end
        end
      end
    endtask

    task run_races();
      rtn_delay_min = 4;
      rtn_delay_max = 12;
      if (release_1_1) begin
        load_sentinels();
      end
      race_sab_full();
      if (sab_max < 4 || sab_max > 12) begin
        fail($sformatf("a thread held %0d stores awaiting acknowledgment, outside 4 to 12", sab_max));
      end
      if (release_1_1 && sab_max != sab_depth) begin
        fail($sformatf("a thread held %0d stores awaiting acknowledgment, not the %0d of release 1.1", sab_max, sab_depth));
      end
      for (int r = 0; r < 3; r++) begin
        race_store_load(r);
      end
      for (int r = 0; r < 2; r++) begin
        race_victim_store(r);
      end
      for (int r = 0; r < 3; r++) begin
        race_miss_pairs(r);
      end
      for (int r = 0; r < 2; r++) begin
        race_store_fill(r);
        race_load_fill(1, 90 + r, r * CORES - 2, 1);
      end

      // Thread 7's fill on lines with address bit 24 clear. At gaps of 3
      // to 6 cycles the entry closes between the second load's lookup and
      // its P3.
      for (int r = 0; r < 4; r++) begin
        race_load_fill(7, 96 + r, 3 + r, 0);
      end
      race_fill_set_stores();
      for (int r = 0; r < 8; r++) begin
        race_own_load_fill(r);
      end
      for (int r = 0; r < 8; r++) begin
        race_ack_pair(r);
      end
      for (int r = 0; r < 4; r++) begin
        race_visible_after_ack(r);
      end
      if (release_1_1) begin
        race_installer_store();
        race_install_over_row();
        race_combine_evict();
      end
      finish_run();
    endtask

    // Five-edge bound: loads at every offset after an invalidation launch
    task run_invalidate();
      int stale_max;
      int latency;
      stale_max = -1;
      for (int trial = 0; trial < 12; trial++) begin
        logic [39:0] x;
        longint launch_at;
        int g;
        int vid;
        bit wk;
        x = set_line(0, 90 + trial, 200 + trial);
        for (int c = 0; c < CORES; c++) begin
          push_load(c, 0, x, 0);
        end
        wait_idle(2000, "bound warm-up");
        for (int c = 0; c < CORES; c++) begin
          push_load(c, 1, x, 0);
        end
        wait_idle(2000, "bound warm-up");
        directed_returns = 1'b1;
        launch_at = cycle + 8;
        apply_store(-1, dword_of(x), 8'hff, rnd64(), 1'b0, launch_at, g, vid, wk);
        for (int c = 0; c < CORES; c++) begin
          push_load(c, 2, x, launch_at + c + trial % 2);
        end

        probe_log.delete();
        probe_on = 1'b1;
        wait_idle(2000, "bound");
        probe_on = 1'b0;
        directed_returns = 1'b0;
        foreach (probe_log[i]) begin
          longint offset;
          offset = probe_log[i].xfer - inv_launch[g];
          if (probe_log[i].thread == 2 && probe_log[i].value != ver_value[vid]) begin
            if (offset > stale_max) begin
              stale_max = int'(offset);
            end
          end
        end
      end
      // A stale load at offset k read valid bits not yet cleared on edge
      // k + VALID_READ_EDGE, so the clear came one edge later at best.
      latency = stale_max + VALID_READ_EDGE + 1;

      // an invalidation swept over every cycle of a fill
      for (int round = 0; round < 2; round++) begin
        logic [39:0] x;
        longint launch_at;
        int g;
        int vid;
        bit wk;
        x = set_line(1, 100 + round, 300 + round);
        for (int c = 0; c < CORES; c++) begin
          rtn_release_at[c] = NEVER;
          push_load(c, 3, x + 40'(8 * (c % 2)), 0);
        end
        tick(60);
        directed_returns = 1'b1;
        launch_at = cycle + 30;
        while (inv_open >= INV_QUEUE_DEPTH) begin
          tick(1);
        end
        apply_store(-1, dword_of(x), 8'hff, rnd64(), 1'b0, launch_at, g, vid, wk);
        for (int c = 0; c < CORES; c++) begin
          int d;
          d = round * CORES + c - 3;
          rtn_release_at[c] = launch_at - d;
          push_load(c, 4, x, launch_at + 6);
          push_load(c, 5, x, launch_at + 12);
          push_load(c, 6, x, launch_at + 20);
          push_load(c, 7, x, launch_at + 40);
        end
        probe_log.delete();
        probe_on = 1'b1;
        wait_idle(3000, "fill sweep");
        probe_on = 1'b0;
        directed_returns = 1'b0;

        // Marks of the load-miss entries. An old value after a fill means
        // the fill set its valid bit past the clear with its entry still
        // unmarked, so the mark came after that install edge.
        for (int c = 0; c < CORES; c++) begin
          longint answer;
          bit     stale;
          answer = -1;
          stale  = 1'b0;
          foreach (probe_log[i]) begin
            if (probe_log[i].core == c && probe_log[i].thread == 3) begin
              answer = probe_log[i].answer;
            end
            if (probe_log[i].core == c && probe_log[i].thread >= 4 && probe_log[i].value != ver_value[vid]) begin
              stale = 1'b1;
            end
          end
          if (stale && answer >= 0 && answer - FILL_INSTALL_LEAD - inv_launch[g] + 1 > latency) begin
            latency = int'(answer - FILL_INSTALL_LEAD - inv_launch[g] + 1);
          end
        end
        for (int c = 0; c < CORES; c++) begin
          rtn_release_at[c] = 0;
          push_load(c, 0, x, 0);
          push_load(c, 1, x + 8, 0);
        end
        wait_idle(3000, "fill sweep");
      end

      $display("FIGURE inv_latency_max_cycles %0d", latency);
      if (latency > INV_BOUND) begin
        fail($sformatf("an invalidation took %0d edges from the return pins to its valid bits and marks, over the %0d allowed",
                       latency, INV_BOUND));
      end
      finish_run();
    endtask

    task run_full();
      longint earlier;

      // SAB depth seen at the port, returns of core 1 held
      int depth;
      gen_base[0]  = 40'h50_0000_0000;
      gen_lines[0] = 64;
      for (int i = 0; i < gen_lines[0]; i++) begin
        push_load(0, i % THREADS, gen_base[0] + 40'(16 * i), 0);
        push_load(1, i % THREADS, gen_base[0] + 40'(16 * i), 0);
      end
      wait_idle(4000, "full warm-up");
      rtn_hold_core[1] = 1'b1;
      for (int i = 0; i < 16; i++) begin
        push_store(1, 0, gen_base[0] + 40'(8 * i), rnd64(), 8'hff, 0);
      end
      tick(150);
      depth = store_queue[1][0].size();
      $display("FIGURE sab_entries_max %0d", depth);
      if (depth < 4 || depth > 12) begin
        fail($sformatf("a thread held %0d stores awaiting acknowledgment, outside 4 to 12", depth));
      end
      if (release_1_1 && depth != sab_depth) begin
        fail($sformatf("a thread held %0d stores awaiting acknowledgment, not the %0d of release 1.1", depth, sab_depth));
      end
      if (seen_ready[1][0] !== 1'b0) begin
        fail("core 1 thread 0: ready high with its SAB full");
      end
      rtn_hold_core[1] = 1'b0;
      wait_idle(4000, "full SAB");

      // every SAB one short of full and one full, then a miss on every thread
      rtn_hold_core[0] = 1'b1;
      for (int t = 0; t < THREADS; t++) begin
        for (int i = 0; i < (t == 7 ? depth : depth - 1); i++) begin
          push_store(0, t, gen_base[0] + 40'(16 * (t * 8 + i % 8) + 8 * (i / 8)), rnd64(), 8'hff, 0);
        end
      end
      tick(200);
      if (!store_ready_low_seen[0]) begin
        $display("full: req_store_ready of core 0 stayed high with %0d stores held", 8 * depth - 7);
      end
      earlier = load_packets;
      for (int t = 0; t < THREADS; t++) begin
        push_load(0, t, fresh_line(0, t), 0);
      end
      tick(200);
      for (int t = 0; t < 7; t++) begin
        if (op_queue[0][t].size() > 0 || load_queue[0][t].size() == 0 || !load_queue[0][t][0].sent) begin
          fail($sformatf("core 0 thread %0d: load miss not sent with one SAB entry free and returns held", t));
        end
      end
      if (op_queue[0][7].size() == 0) begin
        fail("core 0 thread 7: load taken with its SAB full");
      end
      $display("full: %0d load misses sent while core 0 held %0d stores", load_packets - earlier, 8 * depth - 7);
      rtn_hold_core[0] = 1'b0;
      wait_idle(6000, "full SAB");

      // every LMB entry busy
      rtn_hold_core[1] = 1'b1;
      for (int t = 0; t < THREADS; t++) begin
        push_load(1, t, fresh_line(1, t), 0);
      end
      tick(100);
      if (seen_ready[1] !== 8'h00) begin
        fail($sformatf("core 1: ready %h with every LMB entry busy", seen_ready[1]));
      end
      rtn_hold_core[1] = 1'b0;
      wait_idle(3000, "full LMB");

      // crossbar credits withheld while invalidations go on
      bg_outside_pct = 100;
      inv_pct        = 100;
      for (int c = 0; c < CORES; c++) begin
        gen_mode[c] = GEN_MISS;
        all_ready_low_seen[c] = 1'b0;
      end
      l2_hold = 1'b1;
      earlier = invs_sent;
      run_generators(1500);
      for (int c = 0; c < CORES; c++) begin
        if (!all_ready_low_seen[c]) begin
          fail($sformatf("core %0d: ready never fell with the crossbar credits withheld", c));
        end
      end
      if (invs_sent - earlier < 200) begin
        fail($sformatf("only %0d invalidations handled while request credits were withheld", invs_sent - earlier));
      end
      l2_hold = 1'b0;
      run_generators(500);
      stop_generators();
      bg_outside_pct = 0;
      wait_idle(6000, "credits withheld");
      check_credit_pools();
      finish_run();
    endtask

    // Background traffic on every core until stopped
    bit traffic_on;

    task start_traffic(bit [CORES-1:0] cores);
      for (int i = 0; i < 24; i++) begin
        shared_pool.push_back(40'h70_0000_0000 | (40'(i % 6) << 12) | (40'(i / 6) << 4));
      end
      ext_pool = shared_pool;
      random_store_pct = 40;
      for (int c = 0; c < CORES; c++) begin
        gen_mode[c] = cores[c] ? GEN_RANDOM : GEN_OFF;
      end
      traffic_on = 1'b1;
      fork
        begin
          while (traffic_on) begin
            run_generators(1);
          end
        end
      join_none
    endtask

    task stop_traffic();
      traffic_on = 1'b0;
      tick(2);
      stop_generators();
    endtask

    // Loads from each thread's pool on every chosen core until
    // stop_traffic, so that those cores leave no SRAM slot empty
    task start_pool_loads(bit [CORES-1:0] cores);
      for (int c = 0; c < CORES; c++) begin
        if (cores[c]) begin
          gen_mode[c] = GEN_POOL;
        end
      end
      traffic_on = 1'b1;
      fork
        begin
          while (traffic_on) begin
            run_generators(1);
          end
        end
      join_none
    endtask

    task clear_pools();
      for (int c = 0; c < CORES; c++) begin
        for (int t = 0; t < THREADS; t++) begin
          load_pool[c][t].delete();
        end
      end
    endtask

    // Wait until the listed threads of core c have no store waiting, sent
    // or pending
    task wait_stores_done(int c, bit [THREADS-1:0] threads, int limit, string what);
      bit busy;
      for (int n = 0; n <= limit; n++) begin
        busy = 1'b0;
        for (int t = 0; t < THREADS; t++) begin
          if (threads[t] && (store_queue[c][t].size() > 0 || seen_pending[c][t] !== 1'b0)) begin
            busy = 1'b1;
          end
          foreach (op_queue[c][t][i]) begin
            if (threads[t] && op_queue[c][t][i].store) begin
              busy = 1'b1;
            end
          end
        end
        if (!busy) begin
          return;
        end
        tick(1);
      end
      fail($sformatf("%s: core %0d stores not replayed after %0d cycles", what, c, limit));
      dump_state();
      end_run();
    endtask

    task core_clock_reset();
      logic [31:0] rdata;
      bit done;
      longint release_edge;
      bg_store_pct = 20;
      bg_evict_pct = 20;
      start_traffic(8'hff);
      tick(600);

      // outstanding returns and invalidations at the reset
      rtn_hold_core[2] = 1'b1;
      rtn_hold_core[5] = 1'b1;
      tick(40);
      ack_credit_hold = 1'b1;
      bg_outside_pct = 100;
      tick(10);
      fork
        begin
          reg_access(1'b0, REG_ID, '0, rdata, done);
        end
      join_none
      #0.37;
      set_resets(1'b0, 1'b1);
      tick(60);
      ack_credit_hold = 1'b0;
      bg_outside_pct = 0;
      rtn_hold_core[2] = 1'b0;
      rtn_hold_core[5] = 1'b0;
      #0.21;
      set_resets(1'b1, 1'b1);
      release_edge = cycle;
      while (!seen_rtn_ready) begin
        tick(1);
      end
      $display("reset_core: xbar_rtn_ready rose %0d cycles after the release", cycle - release_edge);
      for (int n = 0; n < 2000 && done !== 1'b1; n++) begin
        tick(1);
      end
      if (done !== 1'b1) begin
        fail("register read across the clk_core reset did not complete");
      end else if (rdata !== ID_VALUE) begin
        fail($sformatf("register read across the clk_core reset returned %h", rdata));
      end
      reg_expect(REG_CLAMP, 32'h0000_00ff, 32'hffff_ffff);
      reg_expect(REG_PART_RESET, 32'h0000_00ff, 32'hffff_ffff);
      open_partitions();
      for (int c = 0; c < CORES; c++) begin
        for (int n = 0; n < 100 && in_reset[c]; n++) begin
          tick(1);
        end
        if (in_reset[c]) begin
          fail($sformatf("reset_core: core %0d not ready 100 cycles after the partitions were opened", c));
        end
      end
      tick(1);
      for (int c = 0; c < CORES; c++) begin
        if (!first_access[c]) begin
          fail($sformatf("reset_core: core %0d took no access in the first cycle after it was ready", c));
        end
      end
      tick(800);
      stop_traffic();
      wait_idle(6000, "reset_core");
      check_credit_pools();
    endtask

    task reg_clock_reset();
      logic [31:0] rdata;
      logic [31:0] part_reset;
      bit done;
      longint earlier [CORES];
      start_traffic(8'h7f);
      bg_store_pct = 20;
      tick(400);
      for (int c = 0; c < CORES; c++) begin
        earlier[c] = accepts[c];
      end

      // reset while a write that would hold partition 7 is in progress
      fork
        begin
          reg_access(1'b1, REG_PART_RESET, 32'h0000_0080, rdata, done);
        end
      join_none
      @(posedge clk_reg);
      @(posedge clk_reg);
      #2.3;
      set_resets(1'b1, 1'b0);
      repeat (12) @(posedge clk_reg);
      #1.1;
      set_resets(1'b1, 1'b1);
      for (int c = 0; c < 7; c++) begin
        if (accepts[c] == earlier[c]) begin
          fail($sformatf("core %0d took no request during the clk_reg reset", c));
        end
      end

      // an access in the first cycle after the reset
      reg_read(REG_CLAMP, rdata);
      if (rdata !== 32'h0) begin
        fail($sformatf("CLAMP reads %h after the clk_reg reset, expected 00", rdata));
      end
      reg_read(REG_PART_RESET, part_reset);
      if (part_reset !== 32'h0 && part_reset !== 32'h80) begin
        fail($sformatf("PART_RESET reads %h after a write cut by the clk_reg reset", part_reset));
      end
      $display("reset_reg: the cut write was %s", part_reset == 32'h80 ? "completed" : "dropped");
      if (part_reset == 32'h80) begin
        drop_core(7);
      end
      reg_write_check(REG_PART_RESET, 32'h0000_0000);
      tick(600);
      stop_traffic();
      wait_idle(6000, "reset_reg");
    endtask

    task partition_reset();
      logic [31:0] status;
      int core;
      longint last_return;
      core = 2;
      start_traffic(8'hff);
      bg_store_pct = 20;
      bg_evict_pct = 20;
      tick(500);

      // slow returns for the core, then a reset by register
      rtn_hold_core[core] = 1'b1;
      tick(30);
      hold_checks[core] = 1'b1;
      gen_mode[core] = GEN_OFF;
      for (int t = 0; t < THREADS; t++) begin
        op_queue[core][t].delete();
      end
      reg_write_check(REG_PART_RESET, 32'h0000_0004);
      tick(12);
      drop_core(core);
      drain_checked[core] = 1'b1;
      hold_checks[core]   = 1'b0;
      in_reset[core]      = 1'b1;
      if (at_xbar[core] == 0) begin
        fail("reset_part: no request of the core was at the crossbar at the reset");
      end
      reg_read(REG_STATUS, status);
      if (status[core] !== 1'b1 || status[8 + core] !== 1'b1) begin
        fail($sformatf("reset_part: STATUS %h with partition %0d in reset and requests at the crossbar", status, core));
      end

      // bit cleared, then set again before the returns
      reg_write_check(REG_PART_RESET, 32'h0000_0000);
      tick(100);
      reg_read(REG_STATUS, status);
      if (status[core] !== 1'b1) begin
        fail($sformatf("reset_part: STATUS %h, partition left reset before its returns", status));
      end
      reg_write_check(REG_PART_RESET, 32'h0000_0004);
      tick(20);
      reg_write_check(REG_PART_RESET, 32'h0000_0000);
      tick(20);

      // returns arrive with invalidations across the release
      for (int t = 0; t < THREADS; t++) begin
        push_load(core, t, fresh_line(core, t), 0);
      end
      bg_outside_pct = 100;
      inv_pct        = 100;
      rtn_hold_core[core] = 1'b0;
      while (at_xbar[core] > 0) begin
        tick(1);
      end
      last_return = cycle;
      while (in_reset[core]) begin
        tick(1);
        if (cycle - last_return > 200) begin
          fail("reset_part: partition still in reset 200 cycles after its last return");
          break;
        end
      end
      $display("reset_part: partition ready %0d cycles after its last return", cycle - last_return);
      tick(1);
      if (!first_access[core]) begin
        fail("reset_part: no access in the first cycle after the partition was ready");
      end
      tick(40);
      bg_outside_pct = 0;
      inv_pct        = 30;
      drain_checked[core] = 1'b0;
      gen_mode[core] = GEN_RANDOM;
      tick(400);

      // top queues filled while credits are withheld, then credits return
      // while the reset of the partition lands, so grants are in flight
      l2_hold = 1'b1;
      tick(80);
      hold_checks[core] = 1'b1;
      gen_mode[core] = GEN_OFF;
      for (int t = 0; t < THREADS; t++) begin
        op_queue[core][t].delete();
      end
      fork
        begin
          tick(pick(10, 40));
          l2_hold = 1'b0;
        end
      join_none
      reg_write_check(REG_PART_RESET, 32'h0000_0004);
      l2_hold = 1'b0;
      tick(12);
      drop_core(core);
      drain_checked[core] = 1'b1;
      hold_checks[core]   = 1'b0;
      for (int t = 0; t < THREADS; t++) begin
        push_load(core, t, fresh_line(core, t), 0);
      end
      reg_write_check(REG_PART_RESET, 32'h0000_0000);
      while (in_reset[core]) begin
        tick(1);
      end
      tick(1);
      if (!first_access[core]) begin
        fail("reset_part: no access in the first cycle after the second release");
      end
      drain_checked[core] = 1'b0;
      gen_mode[core] = GEN_RANDOM;
      tick(400);
      stop_traffic();
      wait_idle(6000, "reset_part");
      check_credit_pools();
    endtask

    // Release 1.1: rows merged and not yet written when the partition is
    // reset. Threads 4 to 7 load on every cycle until the reset, so no slot
    // is left to write or drain the rows. After the release the L1 must
    // have lost the lines, and every load returns the L2's value.
    task partition_reset_rows();
      int          core;
      logic [39:0] x [THREADS];
      core = 4;
      for (int t = 0; t < THREADS; t++) begin
        x[t] = set_line(core, 40 + t, 230) + 40'(8 * (t % 2));
        push_load(core, t, x[t], 0);
      end
      wait_idle(3000, "reset of merged rows warm-up");
      for (int t = 4; t < THREADS; t++) begin
        load_pool[core][t].push_back(x[t]);
        load_pool[core][t].push_back(x[t] ^ 40'h8);
      end
      start_pool_loads(8'(1 << core));
      tick(10);
      for (int t = 0; t < 4; t++) begin
        push_store(core, t, x[t], rnd64(), t == 3 ? 8'hff : (t % 2 == 0 ? 8'h0f : 8'hf0), 0);
      end
      wait_stores_done(core, 8'h0f, 300, "reset of merged rows");
      tick(4);

      hold_checks[core] = 1'b1;
      reg_write_check(REG_PART_RESET, 32'(1) << core);
      tick(12);
      stop_traffic();
      clear_pools();
      drop_core(core);
      drain_checked[core] = 1'b1;
      hold_checks[core]   = 1'b0;
      reg_write_check(REG_PART_RESET, 32'h0000_0000);
      for (int n = 0; in_reset[core]; n++) begin
        tick(1);
        if (n > 200) begin
          fail("reset of merged rows: partition still in reset 200 cycles after the release");
          break;
        end
      end
      drain_checked[core] = 1'b0;

      // twice, as misses and then as hits
      for (int pass = 0; pass < 2; pass++) begin
        probe_log.delete();
        probe_on = 1'b1;
        for (int t = 0; t < THREADS; t++) begin
          for (int k = 0; k < 4; k++) begin
            push_load(core, t, x[k], 0);
          end
        end
        wait_idle(3000, "reset of merged rows");
        probe_on = 1'b0;
        for (int k = 0; k < 4; k++) begin
          expect_probes(core, dword_of(x[k]), mem_read(dword_of(x[k])), THREADS, "reset of merged rows");
        end
      end
    endtask

    task reset_cases();
      core_clock_reset();
      l2_defaults();
      reg_clock_reset();
      l2_defaults();
      partition_reset();
      if (release_1_1) begin
        l2_defaults();
        partition_reset_rows();
      end
    endtask

    task run_resets();
      reset_cases();
      finish_run();
    endtask

    // ====================================================================
    // PART_RESET write cut by a clk_core reset
    // ====================================================================

    // Starts of the reset from the cycle in which reg_req rises, and its
    // lengths in clk_core cycles
    localparam int CUT_START_MAX  = 40;
    localparam int CUT_LENGTH_MIN = 3;
    localparam int CUT_LENGTH_MAX = 8;

    // Points whose reset began before reg_ack rose
    int cuts;

    // Clamper-DCU integration, section 7.2: after rst_core_n software
    // writes 0x00 to CLAMP and then, in a later access, 0x00 to
    // PART_RESET, so the clamps open first. Here a clk_core reset of
    // length cycles cuts the second access, start cycles after reg_req
    // rises and before the host has seen reg_ack, and the access
    // completes after it. Meanwhile every core holds a request with its
    // ready low, 32-bit stores on cores 0 to 3 and load misses on cores 4
    // to 7. After the access the reset has closed every clamp, and no
    // partition may be out of reset behind one. Software then opens the
    // clamps, which must leave every partition in reset with nothing
    // taken, and then the resets, after which every held request must be
    // transferred, sent and answered.
    task reset_cut(int start, int length, real phase);
      logic [31:0] rdata;
      logic [31:0] clamp;
      logic [31:0] part_reset;
      logic [31:0] status;
      logic [7:0]  released;
      bit          done;
      string       label;
      label = $sformatf("reset_cut start %0d length %0d", start, length);

      // every partition clamped and held in reset
      #(phase);
      set_resets(1'b0, 1'b1);
      tick(CUT_LENGTH_MAX);
      #(phase);
      set_resets(1'b1, 1'b1);
      for (int n = 0; !seen_rtn_ready; n++) begin
        tick(1);
        if (n > 100) begin
          fail($sformatf("%s: xbar_rtn_ready not high 100 cycles after the clk_core reset", label));
          end_run();
        end
      end
      for (int c = 0; c < CORES; c++) begin
        for (int t = 0; t < THREADS; t++) begin
          if (c < CORES / 2) begin
            push_store(c, t, fresh_line(c, t) + 40'(4 * (t % 4)), rnd64(), t % 2 == 0 ? 8'h0f : 8'hf0, 0);
          end else begin
            push_load(c, t, fresh_line(c, t) + 40'(8 * (t % 2)), 0);
          end
        end
      end
      offer_unready_pct = 100;
      reg_write_check(REG_CLAMP, 32'h0000_0000);

      // the reset in the second access
      done = 1'b0;
      fork
        begin
          reg_access(1'b1, REG_PART_RESET, 32'h0000_0000, rdata, done);
        end
      join_none
      while (reg_req !== 1'b1) begin
        tick(1);
      end
      tick(start);
      if (reg_ack !== 1'b1) begin
        cuts++;
      end
      #(phase);
      set_resets(1'b0, 1'b1);
      tick(length);
      #(phase);
      set_resets(1'b1, 1'b1);
      for (int n = 0; n < 2000 && done !== 1'b1; n++) begin
        tick(1);
      end
      if (done !== 1'b1) begin
        fail($sformatf("%s: the PART_RESET write did not complete after the reset", label));
        end_run();
      end
      for (int c = 0; c < CORES; c++) begin
        expect_clamped[c] = 1'b1;
      end

      // every partition clamped and in reset
      reg_read(REG_CLAMP, clamp);
      reg_read(REG_PART_RESET, part_reset);
      reg_read(REG_STATUS, status);
      released = clamp[7:0] & ~(part_reset[7:0] & status[7:0]);
      if (clamp !== 32'h0000_00ff) begin
        fail($sformatf("%s: CLAMP reads %h after the clk_core reset", label, clamp));
      end
      if (released != 8'h00 || part_reset[31:8] !== '0) begin
        fail($sformatf("%s: CLAMP %h, PART_RESET %h, STATUS %h: partitions %h out of reset behind closed clamps",
                       label, clamp, part_reset, status, released));
      end

      // clamps first: partitions still in reset, and nothing taken
      for (int c = 0; c < CORES; c++) begin
        expect_clamped[c] = 1'b0;
      end
      reg_write_check(REG_CLAMP, 32'h0000_0000);
      tick(4);
      for (int c = 0; c < CORES; c++) begin
        logic [7:0] taken;
        if (seen_ready[c] !== 8'h00) begin
          fail($sformatf("%s: core %0d ready %h with its PART_RESET bit still set", label, c, seen_ready[c]));
        end
        taken = '0;
        for (int t = 0; t < THREADS; t++) begin
          taken[t] = seen_pending[c][t] !== 1'b0 && store_queue[c][t].size() == 0;
        end
        if (taken != '0) begin
          fail($sformatf("%s: core %0d: store_pending %h for stores taken while ready was low", label, c, taken));
        end
      end

      // then the resets: every held request transferred and answered
      reg_write_check(REG_PART_RESET, 32'h0000_0000);
      for (int c = 0; c < CORES; c++) begin
        for (int n = 0; n < 100 && in_reset[c]; n++) begin
          tick(1);
        end
        if (in_reset[c]) begin
          fail($sformatf("%s: core %0d not ready 100 cycles after the partitions were opened", label, c));
        end
      end
      offer_unready_pct = 0;
      wait_idle(1500, label);
    endtask

    // Every start from 0 to CUT_START_MAX, each length in turn, at
    // several phases of the reset edges, then the steps of the resets run
    task run_reset_cut();
      for (int s = 0; s <= CUT_START_MAX; s++) begin
        reset_cut(s, CUT_LENGTH_MIN + s % (CUT_LENGTH_MAX - CUT_LENGTH_MIN + 1), 0.05 + 0.1 * real'(s % 10));
      end
      $display("reset_cut: %0d starts, lengths %0d to %0d, %0d resets before reg_ack rose", CUT_START_MAX + 1,
               CUT_LENGTH_MIN, CUT_LENGTH_MAX, cuts);
      if (2 * cuts < CUT_START_MAX + 1) begin
        fail($sformatf("bench: reset_cut: only %0d of %0d resets before reg_ack rose", cuts, CUT_START_MAX + 1));
      end
      l2_defaults();
      reset_cases();
      finish_run();
    endtask

    task power_cycle();
      logic [31:0] status;
      longint invs_before;
      int n;
      bg_store_pct = 20;
      start_traffic(8'hff);
      tick(600);
      stop_traffic();
      wait_idle(6000, "power-off drain");

      // off: clamp, reset, wait for the crossbar, then the rail goes down
      reg_write_check(REG_CLAMP, 32'h0000_00ff);
      tick(4);
      for (int c = 0; c < CORES; c++) begin
        expect_clamped[c] = 1'b1;
      end
      reg_write_check(REG_PART_RESET, 32'h0000_00ff);
      n = 0;
      do begin
        reg_read(REG_STATUS, status);
        n++;
      end while (status[15:8] != 8'h00 && n < 20);
      for (int c = 0; c < CORES; c++) begin
        drop_core(c);
        drive_junk[c] = 1'b1;
      end
      bg_store_pct   = 50;
      bg_outside_pct = 50;
      inv_pct        = 100;
      invs_before    = invs_sent;
      tick(800);
      if (invs_sent - invs_before < 100) begin
        fail($sformatf("power: only %0d invalidations handled while the partitions were off", invs_sent - invs_before));
      end
      bg_store_pct   = 0;
      bg_outside_pct = 0;
      wait_idle(2000, "power off");

      // on: reset acts, clamps open, reset released
      for (int c = 0; c < CORES; c++) begin
        drive_junk[c] = 1'b0;
      end
      tick(10);
      reg_read(REG_STATUS, status);
      if (status[7:0] !== 8'hff) begin
        fail($sformatf("power: STATUS %h with every partition in reset", status));
      end
      for (int c = 0; c < CORES; c++) begin
        expect_clamped[c] = 1'b0;
      end
      reg_write_check(REG_CLAMP, 32'h0000_0000);
      for (int k = 0; k < 40; k++) begin
        tick(1);
        for (int c = 0; c < CORES; c++) begin
          if (seen_ready[c] !== 8'h00) begin
            fail($sformatf("power: core %0d ready while its partition is held in reset", c));
          end
        end
      end
      for (int c = 0; c < CORES; c++) begin
        for (int t = 0; t < THREADS; t++) begin
          push_load(c, t, shared_pool[(c + t) % shared_pool.size()], 0);
        end
      end
      reg_write_check(REG_PART_RESET, 32'h0000_0000);
      for (int c = 0; c < CORES; c++) begin
        while (in_reset[c]) begin
          tick(1);
        end
      end
      tick(1);
      for (int c = 0; c < CORES; c++) begin
        if (!first_access[c]) begin
          fail($sformatf("power: core %0d took no access in the first cycle after power-on", c));
        end
      end
      wait_idle(3000, "power on");
      bg_store_pct = 20;
      start_traffic(8'hff);
      tick(600);
      stop_traffic();
    endtask

    task run_power();
      power_cycle();
      finish_run();
    endtask

    // ====================================================================
    // Power-off with stores queued in the top
    // ====================================================================

    // Bench limit on the STATUS reads of a power-off, about 2,400 cycles
    localparam int STATUS_POLL_LIMIT = 40;

    // Stores that core c transferred and that are not yet on xbar_req
    function int unsent_stores(int c);
      int n;
      n = 0;
      for (int t = 0; t < THREADS; t++) begin
        foreach (store_queue[c][t][i]) begin
          if (!store_queue[c][t][i].sent) begin
            n++;
          end
        end
      end
      return n;
    endfunction

    // Every core stores 32 bits on every cycle to lines that it does not
    // hold. Credits come back in cycle P + 8 and invalidations arrive at
    // the L2's rate, so the acknowledgments take part of the request port
    // and the top queues fill. Then every core stops offering, and
    // software turns the rail off with stores still queued. With
    // reset_first the steps are those of Clamper-DCU specification,
    // section 3.4 (CLAMP, PART_RESET, then STATUS until bits [15:8] are
    // 0); without it those of release 1.2.1 (CLAMP, STATUS until bits
    // [15:8] are 0, then PART_RESET). When the poll ends, every store
    // that a core transferred must have been on xbar_req and none of any
    // partition may still be at the crossbar. The rail then goes off and
    // on again, and traffic follows.
    task power_drain(bit reset_first, string label);
      logic [31:0] status;
      int queued;
      int lost;
      int reads;
      credit_return    = REQ_CREDIT_RETURN - 1;
      ack_credit_delay = 7;
      l2_delay_min     = 1;
      l2_delay_max     = 3;
      rtn_delay_min    = 1;
      rtn_delay_max    = 3;
      inv_pct          = 100;
      inv_fill         = 1'b1;
      for (int c = 0; c < CORES; c++) begin
        gen_mode[c] = GEN_STORE_FRESH;
      end
      run_generators(pick(300, 600));
      stop_generators();
      queued = 0;
      for (int c = 0; c < CORES; c++) begin
        queued += unsent_stores(c);
      end
      $display("%s: %0d stores transferred and not yet sent when the cores stop", label, queued);
      if (queued < CORES * (REQ_QUEUE_DEPTH - 1)) begin
        fail($sformatf("bench: %s: only %0d stores waiting when the cores stop, the top queues were not full",
                       label, queued));
      end

      // off: the clamps hide store_pending while stores are still out
      for (int c = 0; c < CORES; c++) begin
        hold_checks[c] = 1'b1;
      end
      reg_write_check(REG_CLAMP, 32'h0000_00ff);
      tick(4);
      for (int c = 0; c < CORES; c++) begin
        expect_clamped[c] = 1'b1;
      end
      if (reset_first) begin
        reg_write_check(REG_PART_RESET, 32'h0000_00ff);
      end
      reads = 0;
      do begin
        reg_read(REG_STATUS, status);
        reads++;
      end while (status[15:8] != 8'h00 && reads < STATUS_POLL_LIMIT);
      if (status[15:8] != 8'h00) begin
        fail($sformatf("%s: STATUS reads %h after %0d reads", label, status, reads));
      end

      // nothing of any partition queued or at the crossbar
      lost = 0;
      for (int c = 0; c < CORES; c++) begin
        int unsent;
        unsent = unsent_stores(c);
        lost += unsent;
        if (unsent > 0) begin
          fail($sformatf("%s: core %0d: %0d of its transferred stores not on xbar_req when STATUS reads %h",
                         label, c, unsent, status));
        end
        if (at_xbar[c] > 0) begin
          fail($sformatf("%s: core %0d: %0d requests at the crossbar when STATUS reads %h",
                         label, c, at_xbar[c], status));
        end
      end
      $display("%s: STATUS %h after %0d reads, %0d of the %0d waiting stores not sent", label, status, reads,
               lost, queued);
      if (!reset_first) begin
        reg_write_check(REG_PART_RESET, 32'h0000_00ff);
      end
      reg_read(REG_STATUS, status);
      if (status[7:0] !== 8'hff) begin
        fail($sformatf("%s: STATUS %h after PART_RESET was set", label, status));
      end

      // rail off, invalidations still acknowledged
      for (int c = 0; c < CORES; c++) begin
        drop_core(c);
        hold_checks[c] = 1'b0;
        drive_junk[c]  = 1'b1;
      end
      tick(100);
      inv_fill = 1'b0;
      wait_idle(2000, label);

      // rail on: reset acts, clamps open, reset released
      for (int c = 0; c < CORES; c++) begin
        drive_junk[c] = 1'b0;
      end
      tick(10);
      reg_read(REG_STATUS, status);
      if (status[15:0] !== 16'h00ff) begin
        fail($sformatf("%s: STATUS %h at power-on, every partition in reset and idle", label, status));
      end
      for (int c = 0; c < CORES; c++) begin
        expect_clamped[c] = 1'b0;
      end
      l2_defaults();
      open_partitions();
      for (int c = 0; c < CORES; c++) begin
        for (int n = 0; n < 100 && in_reset[c]; n++) begin
          tick(1);
        end
        if (in_reset[c]) begin
          fail($sformatf("%s: core %0d not ready 100 cycles after the partitions were opened", label, c));
        end
      end
      bg_store_pct = 20;
      start_traffic(8'hff);
      tick(300);
      stop_traffic();
      bg_store_pct = 0;
      wait_idle(4000, label);
    endtask

    // The power-off of Clamper-DCU specification, section 3.4, and in
    // release 1.2.1 also its own order, then the steps of the power run
    task run_power_drain();
      power_drain(1'b1, "power_drain, PART_RESET before the poll");
      if (release_1_2_1) begin
        l2_defaults();
        power_drain(1'b0, "power_drain, poll before PART_RESET");
      end
      l2_defaults();
      power_cycle();
      finish_run();
    endtask

    task run_random();
      for (int i = 0; i < 32; i++) begin
        shared_pool.push_back(40'h80_0000_0000 | (40'(pick(0, 5)) << 12) | (40'(i % 8) << 4) | (40'(i / 8) << 20));
      end
      ext_pool = shared_pool;
      random_store_pct = pick(20, 60);
      for (int c = 0; c < CORES; c++) begin
        gen_mode[c] = GEN_RANDOM;
      end
      for (int phase = 0; phase < 8; phase++) begin
        l2_rate          = pick(1, 3);
        l2_delay_min     = pick(1, 4);
        l2_delay_max     = l2_delay_min + pick(0, 20);
        rtn_delay_min    = pick(1, 4);
        rtn_delay_max    = rtn_delay_min + pick(0, 30);
        credit_delay     = pick(1, 6);
        ack_credit_delay = pick(1, 4);
        inv_pct          = pick(10, 90);
        bg_outside_pct   = pick(0, 30);
        bg_evict_pct     = pick(0, 30);
        bg_store_pct     = pick(0, 40);
        self_inv_pct     = pick(0, 30);
        offer_unready_pct = pick(0, 20);
        random_offsets   = chance(50);
        for (int c = 0; c < CORES; c++) begin
          rtn_hold_core[c] = chance(10);
          gen_mode[c] = chance(85) ? GEN_RANDOM : GEN_OFF;
        end
        run_generators(600);
      end
      finish_run();
    endtask

    // ====================================================================
    // Request wait at and beyond the L2's invalidation rate
    // ====================================================================

    task run_request_wait();
      longint start;
      longint invs_start;
      longint sent_start;
      longint wait_before;
      longint ack_before;

      // Every credit comes back at the latest the crossbar may return it.
      // A pulse set on this edge is on the port one cycle later, so a
      // request credit due 7 edges after its packet lands in cycle P + 8.
      credit_return    = REQ_CREDIT_RETURN - 1;
      ack_credit_delay = 7;
      l2_rate          = 2;
      l2_delay_min     = 1;
      l2_delay_max     = 3;
      rtn_delay_min    = 1;
      rtn_delay_max    = 3;
      inv_pct          = 100;
      inv_fill         = 1'b1;
      wait_check_on    = 1'b1;
      for (int c = 0; c < CORES; c++) begin
        gen_mode[c] = GEN_MISSMIX;
      end
      run_generators(300);

      // at the rate bound
      start      = cycle;
      invs_start = invs_sent;
      sent_start = load_packets + store_packets;
      run_generators(3000);
      $display("FIGURE bound_inv_return_cycles_pct %0.2f", 100.0 * real'(invs_sent - invs_start) / real'(cycle - start));
      $display("request_wait: %0d loads and stores sent in %0d cycles at the rate bound, longest wait %0d cycles",
               load_packets + store_packets - sent_start, cycle - start, req_wait_max);
      if ((invs_sent - invs_start) * INV_RATE_WINDOW < (cycle - start - INV_RATE_WINDOW) * INV_RATE_COUNT) begin
        fail($sformatf("request_wait: %0d invalidations in %0d cycles, below the rate bound",
                       invs_sent - invs_start, cycle - start));
      end

      // Beyond the bound only the window of unacknowledged invalidations
      // holds the L2 back, and acknowledgment credits return at once.
      wait_before         = req_wait_max;
      ack_before          = ack_latency_max;
      req_wait_max        = 0;
      ack_latency_max     = 0;
      port_inv_window_max = 0;
      inv_rate_off        = 1'b1;
      ack_credit_delay    = 0;
      start      = cycle;
      invs_start = invs_sent;
      sent_start = load_packets + store_packets;
      run_generators(3000);
      $display("FIGURE beyond_inv_return_cycles_pct %0.2f", 100.0 * real'(invs_sent - invs_start) / real'(cycle - start));
      $display("FIGURE beyond_request_wait_max_cycles %0d", req_wait_max);
      $display("FIGURE beyond_inv_ack_latency_max_cycles %0d", ack_latency_max);
      $display("request_wait: %0d loads and stores sent in %0d cycles beyond the rate bound, up to %0d invalidations in %0d cycles",
               load_packets + store_packets - sent_start, cycle - start, port_inv_window_max, INV_RATE_WINDOW);
      if (port_inv_window_max <= INV_RATE_COUNT) begin
        fail($sformatf("request_wait: no more than %0d invalidations in any %0d cycles beyond the rate bound",
                       port_inv_window_max, INV_RATE_WINDOW));
      end
      inv_rate_off    = 1'b0;
      req_wait_max    = req_wait_max > wait_before ? req_wait_max : wait_before;
      ack_latency_max = ack_latency_max > ack_before ? ack_latency_max : ack_before;

      stop_generators();
      inv_fill = 1'b0;
      wait_idle(6000, "request_wait");
      $display("FIGURE request_wait_max_cycles %0d", req_wait_max);
      $display("request_wait: shortest wait %0d cycles", req_wait_min);
      finish_run();
    endtask



    // ==================================================================
    // Main
    // ==================================================================

    task main();
      if (!$value$plusargs("test=%s", test_name)) begin

        test_name = "random";
      end
      if (!$value$plusargs("seed=%d", seed)) begin
        seed = 1;
      end
      if (!$value$plusargs("release=%s", release_name)) begin
        release_name = "1.0";
      end
      // Releases 1.2 and 1.2.1 take the rules of 1.1, and 1.2.1 also
      // those of its mended register and power sequences
      case (release_name)
        "1.0":                 release_1_1 = 1'b0;
        "1.1", "1.2", "1.2.1": release_1_1 = 1'b1;
        default: begin
          fail($sformatf("unknown release %s", release_name));
          end_run();
        end
      endcase
      release_1_2_1 = release_name == "1.2.1";
      sab_depth = release_1_1 ? SAB_DEPTH_1_1 : SAB_DEPTH_1_0;
      rng_state = rng_state ^ (64'(seed) * 64'h9e37_79b9_7f4a_7c15);
      for (int k = 0; k < 8; k++) begin
        void'(rnd());
      end
      l2_defaults();
      $display("run %s, seed %0d, clk_core %0.3f ns, release %s", test_name, seed, period_ns, release_name);
      bring_up();
      case (test_name)
        "throughput":   run_throughput();
        "workload":     run_workload();
        "stores":       run_stores();
        "races":        run_races();
        "invalidate":   run_invalidate();
        "full":         run_full();
        "resets":       run_resets();
        "power":        run_power();
        "power_drain":  run_power_drain();
        "reset_cut":    run_reset_cut();
        "random":       run_random();
        "sweep":        run_sweep();
        "request_wait": run_request_wait();
        default: begin
          fail($sformatf("unknown test %s", test_name));
          end_run();
        end
      endcase
    endtask

  endclass

  bench tb = new();

  always @(posedge clk_core) begin
    tb.on_core_edge();
    xbar_rtn_valid  <= tb.drv_rtn_valid;
    xbar_rtn_data   <= tb.drv_rtn_data;
    xbar_req_credit <= tb.drv_credit;
  end

  always @(negedge clk_core) begin
    tb.on_core_falling_edge();
    for (int c = 0; c < CORES; c++) begin
      req_valid[c]  <= tb.drv_valid[c];
      req_thread[c] <= tb.drv_thread[c];
      req_store[c]  <= tb.drv_store[c];
      req_addr[c]   <= tb.drv_addr[c];
      req_wdata[c]  <= tb.drv_wdata[c];
      req_mask[c]   <= tb.drv_mask[c];
    end
  end

  always @(posedge clk_reg) begin
    tb.on_reg_edge();
  end

  always @(negedge clk_reg) begin
    reg_req   <= tb.drv_reg_req;
    reg_write <= tb.drv_reg_write;
    reg_addr  <= tb.drv_reg_addr;
    reg_wdata <= tb.drv_reg_wdata;
  end

  // Resets change at the times the runs choose, between clock edges
  initial begin
    forever begin
      @(tb.reset_change);
      rst_core_n = tb.drv_rst_core_n;
      rst_reg_n  = tb.drv_rst_reg_n;
    end
  end

  initial begin
    tb.main();
  end

endmodule
