// ======================================================================
// dcu_part.sv  Partition top, one core's L1 data cache
// ======================================================================

module dcu_part
  import dcu_pkg::*;
#(
  parameter int SAB_DEPTH = 6
) (
  input  logic                  clk_core,
  input  logic                  rst_n,
  input  logic [2:0]            core_id,

  // Core port
  input  logic                  core_req_valid,
  output logic [THREADS-1:0]    core_req_ready,
  output logic                  core_req_store_ready,
  input  logic                  core_req_store,
  input  logic [2:0]            core_req_thread,
  input  logic [ADDR_W-1:0]     core_req_addr,
  input  logic [63:0]           core_req_wdata,
  input  logic [7:0]            core_req_mask,
  output logic                  core_rsp_valid,
  output logic [2:0]            core_rsp_thread,
  output logic [63:0]           core_rsp_rdata,
  output logic                  core_rsp_error,
  output logic [THREADS-1:0]    core_store_pending,

  // Top queue
  output logic                  req_valid,
  output logic [REQ_W-1:0]      req_data,
  input  logic                  req_credit,

  // Return bus
  input  logic                  rtn_valid,
  input  logic [RTN_W-1:0]      rtn_data,
  output logic                  inv_done,

  // Scan
  input  logic                  scan_en,
  input  logic [3:0]            scan_in,
  output logic [3:0]            scan_out
);

  localparam int ENTRIES = THREADS * SAB_DEPTH;

  // ----------------------------------------------------------------------
  // Reset and core number
  // ----------------------------------------------------------------------

  logic       reset_n;
  logic [2:0] core;

  always_ff @(posedge clk_core) begin
    reset_n <= rst_n;
    core    <= core_id;
  end

  // Chains are stitched after placement.
  assign scan_out = '0;

  // ----------------------------------------------------------------------
  // Nets between units
  // ----------------------------------------------------------------------

  // Return bus
  logic                              push;
  logic                              push_ack;
  logic [2:0]                        push_thread;
  logic [3:0]                        push_entry;
  logic [127:0]                      push_payload;
  logic                              inv_valid;
  logic [SET_W-3:0]                  inv_base;
  logic [3:0]                        inv_pair_valid;
  logic [3:0][1:0]                   inv_pair_way;
  logic                              epoch;

  // Valid bits
  logic [SET_W-1:0]                  lookup_set;
  logic [WAYS-1:0]                   lookup_valid;
  logic [SET_W-1:0]                  check_set;
  logic [WAYS-1:0]                   check_valid;
  logic                              install;
  logic [SET_W-1:0]                  install_set;
  logic [1:0]                        install_way;
  logic [SET_W-1:0]                  local_set;
  logic [WAYS-1:0]                   local_ways;

  // Load-miss buffer
  logic [LINE_W-1:0]                 lmb_lookup_line;
  logic                              lmb_lookup_match;
  logic [LINE_W-1:0]                 lmb_check_line;
  logic [THREADS-1:0]                lmb_check_match;
  logic                              lmb_check_install_match;
  logic [WAYS-1:0]                   lmb_held_ways;
  logic                              lmb_alloc;
  logic [2:0]                        lmb_alloc_thread;
  logic [LINE_W-1:0]                 lmb_alloc_line;
  logic                              lmb_alloc_word;
  logic [1:0]                        lmb_alloc_way;
  logic                              lmb_alloc_install;
  logic                              lmb_alloc_mark;
  logic                              lmb_alloc_error;
  logic [THREADS-1:0]                lmb_store_mark;
  logic [THREADS-1:0]                lmb_inv_mark;
  logic                              lmb_release;
  logic [2:0]                        lmb_release_thread;
  logic [2:0]                        lmb_read_thread;
  logic [LINE_W-1:0]                 lmb_read_line;
  logic                              lmb_read_word;
  logic [1:0]                        lmb_read_way;
  logic                              lmb_read_install;
  logic                              lmb_read_mark;
  logic                              lmb_read_error;
  logic [THREADS-1:0]                lmb_busy;
  logic [THREADS-1:0]                lmb_busy_next;
  logic [THREADS-1:0][SET_W-1:0]     lmb_set;
  logic [THREADS-1:0][1:0]           lmb_way;

  // Store-acknowledgment buffer
  logic [2:0]                        sab_lookup_thread;
  logic [LINE_W-1:0]                 sab_lookup_line;
  logic                              sab_lookup_match;
  logic                              sab_alloc;
  logic [2:0]                        sab_alloc_thread;
  logic [DWORD_W-1:0]                sab_alloc_dword;
  logic [7:0]                        sab_alloc_mask;
  logic [63:0]                       sab_alloc_data;
  logic                              sab_alloc_hit;
  logic [1:0]                        sab_alloc_way;
  logic [3:0]                        sab_alloc_entry;
  logic                              sab_release;
  logic [2:0]                        sab_release_thread;
  logic [3:0]                        sab_release_entry;
  logic [ENTRIES-1:0]                sab_mark;
  logic [2:0]                        sab_read_thread;
  logic [3:0]                        sab_read_entry;
  logic [7:0]                        sab_read_row;
  logic [7:0]                        sab_read_mask;
  logic [63:0]                       sab_read_data;
  logic                              sab_read_hit;
  logic [1:0]                        sab_read_way;
  logic                              sab_read_mark;
  logic [ENTRIES-1:0]                sab_match_valid;
  logic [ENTRIES-1:0][SET_W-1:0]     sab_set;
  logic [ENTRIES-1:0][1:0]           sab_way;
  logic [THREADS-1:0]                sab_full_next;
  logic [THREADS-1:0]                sab_pending_next;

  // Pipeline stages for the matcher
  logic [2:0][SET_W-1:0]             stage_set;
  logic [2:0][WAYS-1:0]              stage_clear;

  // Requests and credits
  logic                              send;
  logic                              send_store;
  logic [2:0]                        send_thread;
  logic                              send_install;
  logic [1:0]                        send_way;
  logic [3:0]                        send_entry;
  logic [DWORD_W-1:0]                send_dword;
  logic [7:0]                        send_mask;
  logic [63:0]                       send_data;
  logic                              accept;
  logic                              store_accept;
  logic                              hit_return;
  logic                              store_release;
  logic                              credit_ok_next;
  logic                              store_ok_next;

  // Replay
  logic                              slot_empty;
  logic                              slot_store;
  logic                              steal;
  logic                              replay_tag_read;
  logic                              replay_tag_write;
  logic                              replay_tag_pair;
  logic [SET_W-1:0]                  replay_tag_set;
  logic [63:0]                       replay_tag_wdata;
  logic                              replay_data_read;
  logic                              replay_data_write;
  logic [1:0]                        replay_data_way;
  logic [7:0]                        replay_data_row;
  logic [63:0]                       replay_data_wdata;
  logic [1:0][63:0]                  tag_rdata;
  logic [WAYS-1:0][63:0]             data_rdata;
  logic                              replay_rsp;
  logic [2:0]                        replay_rsp_thread;
  logic                              replay_rsp_error;
  logic [63:0]                       replay_rsp_data;
  logic [LINE_W-1:0]                 install_line;
  logic                              install_store_match;

  // ----------------------------------------------------------------------
  // Units
  // ----------------------------------------------------------------------

  part_rtn u_rtn (
    .clk            (clk_core),
    .rst_n          (reset_n),
    .core_id        (core),
    .epoch          (epoch),
    .rtn_valid      (rtn_valid),
    .rtn_data       (rtn_data),
    .push           (push),
    .push_ack       (push_ack),
    .push_thread    (push_thread),
    .push_entry     (push_entry),
    .push_payload   (push_payload),
    .inv_valid      (inv_valid),
    .inv_base       (inv_base),
    .inv_pair_valid (inv_pair_valid),
    .inv_pair_way   (inv_pair_way),
    .inv_done       (inv_done)
  );

  part_valid u_valid (
    .clk            (clk_core),
    .rst_n          (reset_n),
    .lookup_set     (lookup_set),
    .lookup_valid   (lookup_valid),
    .check_set      (check_set),
    .check_valid    (check_valid),
    .install        (install),
    .install_set    (install_set),
    .install_way    (install_way),
    .local_set      (local_set),
    .local_ways     (local_ways),
    .inv_valid      (inv_valid),
    .inv_base       (inv_base),
    .inv_pair_valid (inv_pair_valid),
    .inv_pair_way   (inv_pair_way)
  );

  part_inv #(
    .SAB_DEPTH (SAB_DEPTH)
  ) u_inv (
    .inv_valid      (inv_valid),
    .inv_base       (inv_base),
    .inv_pair_valid (inv_pair_valid),
    .inv_pair_way   (inv_pair_way),
    .local_set      (local_set),
    .local_ways     (local_ways),
    .lmb_valid      (lmb_busy),
    .lmb_set        (lmb_set),
    .lmb_way        (lmb_way),
    .lmb_mark       (lmb_inv_mark),
    .sab_valid      (sab_match_valid),
    .sab_set        (sab_set),
    .sab_way        (sab_way),
    .sab_mark       (sab_mark),
    .stage_set      (stage_set),
    .stage_clear    (stage_clear)
  );

  part_lmb u_lmb (
    .clk                 (clk_core),
    .rst_n               (reset_n),
    .scan_en             (scan_en),
    .alloc               (lmb_alloc),
    .alloc_thread        (lmb_alloc_thread),
    .alloc_line          (lmb_alloc_line),
    .alloc_word          (lmb_alloc_word),
    .alloc_way           (lmb_alloc_way),
    .alloc_install       (lmb_alloc_install),
    .alloc_mark          (lmb_alloc_mark),
    .alloc_error         (lmb_alloc_error),
    .release_valid       (lmb_release),
    .release_thread      (lmb_release_thread),
    .mark                (lmb_inv_mark | lmb_store_mark),
    .lookup_line         (lmb_lookup_line),
    .lookup_match        (lmb_lookup_match),
    .check_line          (lmb_check_line),
    .check_match         (lmb_check_match),
    .check_install_match (lmb_check_install_match),
    .held_ways           (lmb_held_ways),
    .read_thread         (lmb_read_thread),
    .read_line           (lmb_read_line),
    .read_word           (lmb_read_word),
    .read_way            (lmb_read_way),
    .read_install        (lmb_read_install),
    .read_mark           (lmb_read_mark),
    .read_error          (lmb_read_error),
    .busy                (lmb_busy),
    .busy_next           (lmb_busy_next),
    .entry_set           (lmb_set),
    .entry_way           (lmb_way)
  );

  part_sab #(
    .SAB_DEPTH (SAB_DEPTH)
  ) u_sab (
    .clk            (clk_core),
    .rst_n          (reset_n),
    .scan_en        (scan_en),
    .alloc          (sab_alloc),
    .alloc_thread   (sab_alloc_thread),
    .alloc_dword    (sab_alloc_dword),
    .alloc_mask     (sab_alloc_mask),
    .alloc_data     (sab_alloc_data),
    .alloc_hit      (sab_alloc_hit),
    .alloc_way      (sab_alloc_way),
    .alloc_entry    (sab_alloc_entry),
    .release_valid  (sab_release),
    .release_thread (sab_release_thread),
    .release_entry  (sab_release_entry),
    .mark           (sab_mark),
    .lookup_thread  (sab_lookup_thread),
    .lookup_line    (sab_lookup_line),
    .lookup_match   (sab_lookup_match),
    .read_thread    (sab_read_thread),
    .read_entry     (sab_read_entry),
    .read_row       (sab_read_row),
    .read_mask      (sab_read_mask),
    .read_data      (sab_read_data),
    .read_hit       (sab_read_hit),
    .read_way       (sab_read_way),
    .read_mark      (sab_read_mark),
    .match_valid    (sab_match_valid),
    .entry_set      (sab_set),
    .entry_way      (sab_way),
    .full_next      (sab_full_next),
    .pending_next   (sab_pending_next)
  );

  part_pipe u_pipe (
    .clk                     (clk_core),
    .rst_n                   (reset_n),
    .core_req_valid          (core_req_valid),
    .core_req_ready          (core_req_ready),
    .core_req_store_ready    (core_req_store_ready),
    .core_req_store          (core_req_store),
    .core_req_thread         (core_req_thread),
    .core_req_addr           (core_req_addr),
    .core_req_wdata          (core_req_wdata),
    .core_req_mask           (core_req_mask),
    .core_rsp_valid          (core_rsp_valid),
    .core_rsp_thread         (core_rsp_thread),
    .core_rsp_rdata          (core_rsp_rdata),
    .core_rsp_error          (core_rsp_error),
    .core_store_pending      (core_store_pending),
    .credit_ok_next          (credit_ok_next),
    .store_ok_next           (store_ok_next),
    .steal                   (steal),
    .lmb_busy_next           (lmb_busy_next),
    .sab_full_next           (sab_full_next),
    .sab_pending_next        (sab_pending_next),
    .lookup_set              (lookup_set),
    .lookup_valid            (lookup_valid),
    .check_set               (check_set),
    .check_valid             (check_valid),
    .lmb_lookup_line         (lmb_lookup_line),
    .lmb_lookup_match        (lmb_lookup_match),
    .lmb_check_line          (lmb_check_line),
    .lmb_check_match         (lmb_check_match),
    .lmb_check_install_match (lmb_check_install_match),
    .lmb_held_ways           (lmb_held_ways),
    .lmb_alloc               (lmb_alloc),
    .lmb_alloc_thread        (lmb_alloc_thread),
    .lmb_alloc_line          (lmb_alloc_line),
    .lmb_alloc_word          (lmb_alloc_word),
    .lmb_alloc_way           (lmb_alloc_way),
    .lmb_alloc_install       (lmb_alloc_install),
    .lmb_alloc_mark          (lmb_alloc_mark),
    .lmb_alloc_error         (lmb_alloc_error),
    .lmb_store_mark          (lmb_store_mark),
    .sab_lookup_thread       (sab_lookup_thread),
    .sab_lookup_line         (sab_lookup_line),
    .sab_lookup_match        (sab_lookup_match),
    .sab_alloc               (sab_alloc),
    .sab_alloc_thread        (sab_alloc_thread),
    .sab_alloc_dword         (sab_alloc_dword),
    .sab_alloc_mask          (sab_alloc_mask),
    .sab_alloc_data          (sab_alloc_data),
    .sab_alloc_hit           (sab_alloc_hit),
    .sab_alloc_way           (sab_alloc_way),
    .sab_alloc_entry         (sab_alloc_entry),
    .stage_set               (stage_set),
    .stage_clear             (stage_clear),
    .local_set               (local_set),
    .local_ways              (local_ways),
    .send                    (send),
    .send_store              (send_store),
    .send_thread             (send_thread),
    .send_install            (send_install),
    .send_way                (send_way),
    .send_entry              (send_entry),
    .send_dword              (send_dword),
    .send_mask               (send_mask),
    .send_data               (send_data),
    .accept                  (accept),
    .store_accept            (store_accept),
    .hit_return              (hit_return),
    .slot_empty              (slot_empty),
    .slot_store              (slot_store),
    .replay_tag_read         (replay_tag_read),
    .replay_tag_write        (replay_tag_write),
    .replay_tag_pair         (replay_tag_pair),
    .replay_tag_set          (replay_tag_set),
    .replay_tag_wdata        (replay_tag_wdata),
    .replay_data_read        (replay_data_read),
    .replay_data_write       (replay_data_write),
    .replay_data_way         (replay_data_way),
    .replay_data_row         (replay_data_row),
    .replay_data_wdata       (replay_data_wdata),
    .tag_rdata               (tag_rdata),
    .data_rdata              (data_rdata),
    .replay_rsp              (replay_rsp),
    .replay_rsp_thread       (replay_rsp_thread),
    .replay_rsp_error        (replay_rsp_error),
    .replay_rsp_data         (replay_rsp_data),
    .install_line            (install_line),
    .install_store_match     (install_store_match)
  );

  part_fillq u_fillq (
    .clk                 (clk_core),
    .rst_n               (reset_n),
    .scan_en             (scan_en),
    .push                (push),
    .push_ack            (push_ack),
    .push_thread         (push_thread),
    .push_entry          (push_entry),
    .push_payload        (push_payload),
    .slot_empty          (slot_empty),
    .slot_store          (slot_store),
    .replay_tag_read     (replay_tag_read),
    .replay_tag_write    (replay_tag_write),
    .replay_tag_pair     (replay_tag_pair),
    .replay_tag_set      (replay_tag_set),
    .replay_tag_wdata    (replay_tag_wdata),
    .replay_data_read    (replay_data_read),
    .replay_data_write   (replay_data_write),
    .replay_data_way     (replay_data_way),
    .replay_data_row     (replay_data_row),
    .replay_data_wdata   (replay_data_wdata),
    .tag_rdata           (tag_rdata),
    .data_rdata          (data_rdata),
    .steal               (steal),
    .replay_rsp          (replay_rsp),
    .replay_rsp_thread   (replay_rsp_thread),
    .replay_rsp_error    (replay_rsp_error),
    .replay_rsp_data     (replay_rsp_data),
    .lmb_read_thread     (lmb_read_thread),
    .lmb_read_line       (lmb_read_line),
    .lmb_read_word       (lmb_read_word),
    .lmb_read_way        (lmb_read_way),
    .lmb_read_install    (lmb_read_install),
    .lmb_read_mark       (lmb_read_mark),
    .lmb_read_error      (lmb_read_error),
    .lmb_busy            (lmb_busy),
    .lmb_inv_mark        (lmb_inv_mark),
    .install_line        (install_line),
    .install_store_match (install_store_match),
    .lmb_release         (lmb_release),
    .lmb_release_thread  (lmb_release_thread),
    .install             (install),
    .install_set         (install_set),
    .install_way         (install_way),
    .sab_read_thread     (sab_read_thread),
    .sab_read_entry      (sab_read_entry),
    .sab_read_row        (sab_read_row),
    .sab_read_mask       (sab_read_mask),
    .sab_read_data       (sab_read_data),
    .sab_read_hit        (sab_read_hit),
    .sab_read_way        (sab_read_way),
    .sab_read_mark       (sab_read_mark),
    .sab_release         (sab_release),
    .sab_release_thread  (sab_release_thread),
    .sab_release_entry   (sab_release_entry),
    .store_release       (store_release)
  );

  part_req u_req (
    .clk            (clk_core),
    .rst_n          (reset_n),
    .core_id        (core),
    .send           (send),
    .send_store     (send_store),
    .send_thread    (send_thread),
    .send_install   (send_install),
    .send_way       (send_way),
    .send_entry     (send_entry),
    .send_dword     (send_dword),
    .send_mask      (send_mask),
    .send_data      (send_data),
    .req_valid      (req_valid),
    .req_data       (req_data),
    .req_credit     (req_credit),
    .accept         (accept),
    .hit_return     (hit_return),
    .store_accept   (store_accept),
    .store_release  (store_release),
    .epoch          (epoch),
    .credit_ok_next (credit_ok_next),
    .store_ok_next  (store_ok_next)
  );

endmodule
