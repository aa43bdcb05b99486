// ======================================================================
// dcu_top.sv  Clamper-DCU top level
// ======================================================================

module dcu_top
  import dcu_pkg::*;
(
  // Core 0
  input  logic                 core0_req_valid,
  output logic [THREADS-1:0]   core0_req_ready,
  output logic                 core0_req_store_ready,
  input  logic                 core0_req_store,
  input  logic [2:0]           core0_req_thread,
  input  logic [ADDR_W-1:0]    core0_req_addr,
  input  logic [63:0]          core0_req_wdata,
  input  logic [7:0]           core0_req_mask,
  output logic                 core0_rsp_valid,
  output logic [2:0]           core0_rsp_thread,
  output logic [63:0]          core0_rsp_rdata,
  output logic                 core0_rsp_error,
  output logic [THREADS-1:0]   core0_store_pending,

  // Core 1
  input  logic                 core1_req_valid,
  output logic [THREADS-1:0]   core1_req_ready,
  output logic                 core1_req_store_ready,
  input  logic                 core1_req_store,
  input  logic [2:0]           core1_req_thread,
  input  logic [ADDR_W-1:0]    core1_req_addr,
  input  logic [63:0]          core1_req_wdata,
  input  logic [7:0]           core1_req_mask,
  output logic                 core1_rsp_valid,
  output logic [2:0]           core1_rsp_thread,
  output logic [63:0]          core1_rsp_rdata,
  output logic                 core1_rsp_error,
  output logic [THREADS-1:0]   core1_store_pending,

  // Core 2
  input  logic                 core2_req_valid,
  output logic [THREADS-1:0]   core2_req_ready,
  output logic                 core2_req_store_ready,
  input  logic                 core2_req_store,
  input  logic [2:0]           core2_req_thread,
  input  logic [ADDR_W-1:0]    core2_req_addr,
  input  logic [63:0]          core2_req_wdata,
  input  logic [7:0]           core2_req_mask,
  output logic                 core2_rsp_valid,
  output logic [2:0]           core2_rsp_thread,
  output logic [63:0]          core2_rsp_rdata,
  output logic                 core2_rsp_error,
  output logic [THREADS-1:0]   core2_store_pending,

  // Core 3
  input  logic                 core3_req_valid,
  output logic [THREADS-1:0]   core3_req_ready,
  output logic                 core3_req_store_ready,
  input  logic                 core3_req_store,
  input  logic [2:0]           core3_req_thread,
  input  logic [ADDR_W-1:0]    core3_req_addr,
  input  logic [63:0]          core3_req_wdata,
  input  logic [7:0]           core3_req_mask,
  output logic                 core3_rsp_valid,
  output logic [2:0]           core3_rsp_thread,
  output logic [63:0]          core3_rsp_rdata,
  output logic                 core3_rsp_error,
  output logic [THREADS-1:0]   core3_store_pending,

  // Core 4
  input  logic                 core4_req_valid,
  output logic [THREADS-1:0]   core4_req_ready,
  output logic                 core4_req_store_ready,
  input  logic                 core4_req_store,
  input  logic [2:0]           core4_req_thread,
  input  logic [ADDR_W-1:0]    core4_req_addr,
  input  logic [63:0]          core4_req_wdata,
  input  logic [7:0]           core4_req_mask,
  output logic                 core4_rsp_valid,
  output logic [2:0]           core4_rsp_thread,
  output logic [63:0]          core4_rsp_rdata,
  output logic                 core4_rsp_error,
  output logic [THREADS-1:0]   core4_store_pending,

  // Core 5
  input  logic                 core5_req_valid,
  output logic [THREADS-1:0]   core5_req_ready,
  output logic                 core5_req_store_ready,
  input  logic                 core5_req_store,
  input  logic [2:0]           core5_req_thread,
  input  logic [ADDR_W-1:0]    core5_req_addr,
  input  logic [63:0]          core5_req_wdata,
  input  logic [7:0]           core5_req_mask,
  output logic                 core5_rsp_valid,
  output logic [2:0]           core5_rsp_thread,
  output logic [63:0]          core5_rsp_rdata,
  output logic                 core5_rsp_error,
  output logic [THREADS-1:0]   core5_store_pending,

  // Core 6
  input  logic                 core6_req_valid,
  output logic [THREADS-1:0]   core6_req_ready,
  output logic                 core6_req_store_ready,
  input  logic                 core6_req_store,
  input  logic [2:0]           core6_req_thread,
  input  logic [ADDR_W-1:0]    core6_req_addr,
  input  logic [63:0]          core6_req_wdata,
  input  logic [7:0]           core6_req_mask,
  output logic                 core6_rsp_valid,
  output logic [2:0]           core6_rsp_thread,
  output logic [63:0]          core6_rsp_rdata,
  output logic                 core6_rsp_error,
  output logic [THREADS-1:0]   core6_store_pending,

  // Core 7
  input  logic                 core7_req_valid,
  output logic [THREADS-1:0]   core7_req_ready,
  output logic                 core7_req_store_ready,
  input  logic                 core7_req_store,
  input  logic [2:0]           core7_req_thread,
  input  logic [ADDR_W-1:0]    core7_req_addr,
  input  logic [63:0]          core7_req_wdata,
  input  logic [7:0]           core7_req_mask,
  output logic                 core7_rsp_valid,
  output logic [2:0]           core7_rsp_thread,
  output logic [63:0]          core7_rsp_rdata,
  output logic                 core7_rsp_error,
  output logic [THREADS-1:0]   core7_store_pending,

  // Crossbar request port
  output logic                 xbar_req_valid,
  output logic [REQ_W-1:0]     xbar_req_data,
  input  logic [1:0]           xbar_req_credit,

  // Crossbar return port
  input  logic                 xbar_rtn_valid,
  input  logic [RTN_W-1:0]     xbar_rtn_data,
  output logic                 xbar_rtn_ready,

  // Register port
  input  logic                 reg_req,
  output logic                 reg_ack,
  input  logic                 reg_write,
  input  logic [7:0]           reg_addr,
  input  logic [31:0]          reg_wdata,
  output logic [31:0]          reg_rdata,

  // Scan and test
  input  logic                 scan_en,
  input  logic [34:0]          scan_in,
  output logic [34:0]          scan_out,
  input  logic                 test_mode,

  // Clocks and resets
  input  logic                 clk_core,
  input  logic                 clk_reg,
  input  logic                 rst_core_n,
  input  logic                 rst_reg_n
);

  localparam int COLUMNS = 4;

  // ======================================================================
  // Resets
  // ======================================================================

  logic core_rst_n;
  logic reg_rst_n;

  sync_reset u_core_reset (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .rst_out_n (core_rst_n)
  );

  sync_reset u_reg_reset (
    .clk       (clk_reg),
    .rst_in_n  (rst_reg_n),
    .rst_out_n (reg_rst_n)
  );

  // ======================================================================
  // Nets
  // ======================================================================

  // Control
  logic [CORES-1:0]                    clamp;
  logic [CORES-1:0]                    isolate;
  logic [CORES-1:0]                    part_reset_bits;
  logic [CORES-1:0]                    part_rst_n;
  logic [CORES-1:0]                    part_in_reset;
  logic [CORES-1:0]                    busy;
  logic                                miss;

  // Return bus
  logic                                rtn_s0_valid;
  logic [1:0]                          rtn_s0_kind;
  logic [2:0]                          rtn_s0_core;
  logic [INV_ID_W-1:0]                 rtn_s0_id;
  logic [COLUMNS-1:0]                  rtn_s1_valid;
  logic [COLUMNS-1:0][RTN_W-1:0]       rtn_s1_data;

  // Partition outputs before the clamps
  logic [CORES-1:0][THREADS-1:0]       part_req_ready;
  logic [CORES-1:0]                    part_req_store_ready;
  logic [CORES-1:0]                    part_rsp_valid;
  logic [CORES-1:0][2:0]               part_rsp_thread;
  logic [CORES-1:0][63:0]              part_rsp_rdata;
  logic [CORES-1:0]                    part_rsp_error;
  logic [CORES-1:0][THREADS-1:0]       part_store_pending;
  logic [CORES-1:0]                    part_req_valid;
  logic [CORES-1:0][REQ_W-1:0]         part_req_data;
  logic [CORES-1:0]                    part_inv_done;
  logic [CORES-1:0][3:0]               part_scan_out;

  // Request queues and responder
  logic [CORES-1:0]                    queue_reset;
  logic [CORES-1:0]                    queue_valid;
  logic [CORES-1:0][REQ_W-1:0]         queue_data;
  logic [CORES-1:0]                    queue_store;
  logic [CORES-1:0]                    req_credit;
  logic [CORES-1:0]                    grant;
  logic [CORES-1:0]                    bus_valid;
  logic [CORES-1:0][REQ_W-1:0]         bus_data;
  logic [1:0]                          row_valid;
  logic [1:0][REQ_W-1:0]               row_data;
  logic [CORES-1:0]                    inv_done;
  logic                                ack_available;
  logic                                grant_ack;
  logic                                ack_send_valid;
  logic [INV_ID_W-1:0]                 ack_send_id;

  // ======================================================================
  // Register port and partition control
  // ======================================================================

  top_regs u_regs (
    .clk_reg    (clk_reg),
    .reg_rst_n  (reg_rst_n),
    .reg_req    (reg_req),
    .reg_ack    (reg_ack),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_rdata  (reg_rdata),
    .clk_core   (clk_core),
    .core_rst_n (core_rst_n),
    .clamp      (clamp),
    .part_reset (part_reset_bits),
    .in_reset   (part_in_reset),
    .busy       (busy),
    .miss       (miss)
  );

  top_drain u_drain (
    .clk_core        (clk_core),
    .rst_n           (core_rst_n),
    .part_reset_bits (part_reset_bits),
    .sent_valid      (xbar_req_valid),
    .sent_kind       (xbar_req_data[REQ_KIND_HI:REQ_KIND_LO]),
    .sent_core       (xbar_req_data[REQ_CORE_HI:REQ_CORE_LO]),
    .rtn_valid       (rtn_s0_valid),
    .rtn_kind        (rtn_s0_kind),
    .rtn_core        (rtn_s0_core),
    .part_rst_n      (part_rst_n),
    .in_reset        (part_in_reset),
    .busy            (busy)
  );


  // ======================================================================
  // Return port
  // ======================================================================

  top_rtn #(
    .COLUMNS (COLUMNS)
  ) u_rtn (
    .clk_core       (clk_core),
    .rst_n          (core_rst_n),
    .xbar_rtn_valid (xbar_rtn_valid),
    .xbar_rtn_data  (xbar_rtn_data),
    .xbar_rtn_ready (xbar_rtn_ready),
    .s0_valid       (rtn_s0_valid),
    .s0_kind        (rtn_s0_kind),
    .s0_core        (rtn_s0_core),
    .s0_id          (rtn_s0_id),
    .s1_valid       (rtn_s1_valid),
    .s1_data        (rtn_s1_data)
  );

  // ======================================================================
  // Partitions and their clamps
  // ======================================================================

  // Column c holds partition c in the north row and c + 4 in the south.

  // Core 0
  dcu_part u_part0 (
    .clk_core             (clk_core),
    .rst_n                (part_rst_n[0]),
    .core_id              (3'd0),
    .core_req_valid       (core0_req_valid),
    .core_req_ready       (part_req_ready[0]),
    .core_req_store_ready (part_req_store_ready[0]),
    .core_req_store       (core0_req_store),
    .core_req_thread      (core0_req_thread),
    .core_req_addr        (core0_req_addr),
    .core_req_wdata       (core0_req_wdata),
    .core_req_mask        (core0_req_mask),
    .core_rsp_valid       (part_rsp_valid[0]),
    .core_rsp_thread      (part_rsp_thread[0]),
    .core_rsp_rdata       (part_rsp_rdata[0]),
    .core_rsp_error       (part_rsp_error[0]),
    .core_store_pending   (part_store_pending[0]),
    .req_valid            (part_req_valid[0]),
    .req_data             (part_req_data[0]),
    .req_credit           (req_credit[0]),
    .rtn_valid            (rtn_s1_valid[0]),
    .rtn_data             (rtn_s1_data[0]),
    .inv_done             (part_inv_done[0]),
    .scan_en              (scan_en),
    .scan_in              (scan_in[3:0]),
    .scan_out             (part_scan_out[0])
  );

  top_clamp u_clamp0 (
    .isolate              (isolate[0]),
    .part_req_ready       (part_req_ready[0]),
    .part_req_store_ready (part_req_store_ready[0]),
    .part_rsp_valid       (part_rsp_valid[0]),
    .part_rsp_thread      (part_rsp_thread[0]),
    .part_rsp_rdata       (part_rsp_rdata[0]),
    .part_rsp_error       (part_rsp_error[0]),
    .part_store_pending   (part_store_pending[0]),
    .part_req_valid       (part_req_valid[0]),
    .part_req_data        (part_req_data[0]),
    .part_inv_done        (part_inv_done[0]),
    .part_scan_out        (part_scan_out[0]),
    .core_req_ready       (core0_req_ready),
    .core_req_store_ready (core0_req_store_ready),
    .core_rsp_valid       (core0_rsp_valid),
    .core_rsp_thread      (core0_rsp_thread),
    .core_rsp_rdata       (core0_rsp_rdata),
    .core_rsp_error       (core0_rsp_error),
    .core_store_pending   (core0_store_pending),
    .req_valid            (queue_valid[0]),
    .req_data             (queue_data[0]),
    .inv_done             (inv_done[0]),
    .scan_out             (scan_out[3:0])
  );

  // Core 1
  dcu_part u_part1 (
    .clk_core             (clk_core),
    .rst_n                (part_rst_n[1]),
    .core_id              (3'd1),
    .core_req_valid       (core1_req_valid),
    .core_req_ready       (part_req_ready[1]),
    .core_req_store_ready (part_req_store_ready[1]),
    .core_req_store       (core1_req_store),
    .core_req_thread      (core1_req_thread),
    .core_req_addr        (core1_req_addr),
    .core_req_wdata       (core1_req_wdata),
    .core_req_mask        (core1_req_mask),
    .core_rsp_valid       (part_rsp_valid[1]),
    .core_rsp_thread      (part_rsp_thread[1]),
    .core_rsp_rdata       (part_rsp_rdata[1]),
    .core_rsp_error       (part_rsp_error[1]),
    .core_store_pending   (part_store_pending[1]),
    .req_valid            (part_req_valid[1]),
    .req_data             (part_req_data[1]),
    .req_credit           (req_credit[1]),
    .rtn_valid            (rtn_s1_valid[1]),
    .rtn_data             (rtn_s1_data[1]),
    .inv_done             (part_inv_done[1]),
    .scan_en              (scan_en),
    .scan_in              (scan_in[7:4]),
    .scan_out             (part_scan_out[1])
  );

  top_clamp u_clamp1 (
    .isolate              (isolate[1]),
    .part_req_ready       (part_req_ready[1]),
    .part_req_store_ready (part_req_store_ready[1]),
    .part_rsp_valid       (part_rsp_valid[1]),
    .part_rsp_thread      (part_rsp_thread[1]),
    .part_rsp_rdata       (part_rsp_rdata[1]),
    .part_rsp_error       (part_rsp_error[1]),
    .part_store_pending   (part_store_pending[1]),
    .part_req_valid       (part_req_valid[1]),
    .part_req_data        (part_req_data[1]),
    .part_inv_done        (part_inv_done[1]),
    .part_scan_out        (part_scan_out[1]),
    .core_req_ready       (core1_req_ready),
    .core_req_store_ready (core1_req_store_ready),
    .core_rsp_valid       (core1_rsp_valid),
    .core_rsp_thread      (core1_rsp_thread),
    .core_rsp_rdata       (core1_rsp_rdata),
    .core_rsp_error       (core1_rsp_error),
    .core_store_pending   (core1_store_pending),
    .req_valid            (queue_valid[1]),
    .req_data             (queue_data[1]),
    .inv_done             (inv_done[1]),
    .scan_out             (scan_out[7:4])
  );

  // Core 2
  dcu_part u_part2 (
    .clk_core             (clk_core),
    .rst_n                (part_rst_n[2]),
    .core_id              (3'd2),
    .core_req_valid       (core2_req_valid),
    .core_req_ready       (part_req_ready[2]),
    .core_req_store_ready (part_req_store_ready[2]),
    .core_req_store       (core2_req_store),
    .core_req_thread      (core2_req_thread),
    .core_req_addr        (core2_req_addr),
    .core_req_wdata       (core2_req_wdata),
    .core_req_mask        (core2_req_mask),
    .core_rsp_valid       (part_rsp_valid[2]),
    .core_rsp_thread      (part_rsp_thread[2]),
    .core_rsp_rdata       (part_rsp_rdata[2]),
    .core_rsp_error       (part_rsp_error[2]),
    .core_store_pending   (part_store_pending[2]),
    .req_valid            (part_req_valid[2]),
    .req_data             (part_req_data[2]),
    .req_credit           (req_credit[2]),
    .rtn_valid            (rtn_s1_valid[2]),
    .rtn_data             (rtn_s1_data[2]),
    .inv_done             (part_inv_done[2]),
    .scan_en              (scan_en),
    .scan_in              (scan_in[11:8]),
    .scan_out             (part_scan_out[2])
  );

  top_clamp u_clamp2 (
    .isolate              (isolate[2]),
    .part_req_ready       (part_req_ready[2]),
    .part_req_store_ready (part_req_store_ready[2]),
    .part_rsp_valid       (part_rsp_valid[2]),
    .part_rsp_thread      (part_rsp_thread[2]),
    .part_rsp_rdata       (part_rsp_rdata[2]),
    .part_rsp_error       (part_rsp_error[2]),
    .part_store_pending   (part_store_pending[2]),
    .part_req_valid       (part_req_valid[2]),
    .part_req_data        (part_req_data[2]),
    .part_inv_done        (part_inv_done[2]),
    .part_scan_out        (part_scan_out[2]),
    .core_req_ready       (core2_req_ready),
    .core_req_store_ready (core2_req_store_ready),
    .core_rsp_valid       (core2_rsp_valid),
    .core_rsp_thread      (core2_rsp_thread),
    .core_rsp_rdata       (core2_rsp_rdata),
    .core_rsp_error       (core2_rsp_error),
    .core_store_pending   (core2_store_pending),
    .req_valid            (queue_valid[2]),
    .req_data             (queue_data[2]),
    .inv_done             (inv_done[2]),
    .scan_out             (scan_out[11:8])
  );

  // Core 3
  dcu_part u_part3 (
    .clk_core             (clk_core),
    .rst_n                (part_rst_n[3]),
    .core_id              (3'd3),
    .core_req_valid       (core3_req_valid),
    .core_req_ready       (part_req_ready[3]),
    .core_req_store_ready (part_req_store_ready[3]),
    .core_req_store       (core3_req_store),
    .core_req_thread      (core3_req_thread),
    .core_req_addr        (core3_req_addr),
    .core_req_wdata       (core3_req_wdata),
    .core_req_mask        (core3_req_mask),
    .core_rsp_valid       (part_rsp_valid[3]),
    .core_rsp_thread      (part_rsp_thread[3]),
    .core_rsp_rdata       (part_rsp_rdata[3]),
    .core_rsp_error       (part_rsp_error[3]),
    .core_store_pending   (part_store_pending[3]),
    .req_valid            (part_req_valid[3]),
    .req_data             (part_req_data[3]),
    .req_credit           (req_credit[3]),
    .rtn_valid            (rtn_s1_valid[3]),
    .rtn_data             (rtn_s1_data[3]),
    .inv_done             (part_inv_done[3]),
    .scan_en              (scan_en),
    .scan_in              (scan_in[15:12]),
    .scan_out             (part_scan_out[3])
  );

  top_clamp u_clamp3 (
    .isolate              (isolate[3]),
    .part_req_ready       (part_req_ready[3]),
    .part_req_store_ready (part_req_store_ready[3]),
    .part_rsp_valid       (part_rsp_valid[3]),
    .part_rsp_thread      (part_rsp_thread[3]),
    .part_rsp_rdata       (part_rsp_rdata[3]),
    .part_rsp_error       (part_rsp_error[3]),
    .part_store_pending   (part_store_pending[3]),
    .part_req_valid       (part_req_valid[3]),
    .part_req_data        (part_req_data[3]),
    .part_inv_done        (part_inv_done[3]),
    .part_scan_out        (part_scan_out[3]),
    .core_req_ready       (core3_req_ready),
    .core_req_store_ready (core3_req_store_ready),
    .core_rsp_valid       (core3_rsp_valid),
    .core_rsp_thread      (core3_rsp_thread),
    .core_rsp_rdata       (core3_rsp_rdata),
    .core_rsp_error       (core3_rsp_error),
    .core_store_pending   (core3_store_pending),
    .req_valid            (queue_valid[3]),
    .req_data             (queue_data[3]),
    .inv_done             (inv_done[3]),
    .scan_out             (scan_out[15:12])
  );

  // Core 4
  dcu_part u_part4 (
    .clk_core             (clk_core),
    .rst_n                (part_rst_n[4]),
    .core_id              (3'd4),
    .core_req_valid       (core4_req_valid),
    .core_req_ready       (part_req_ready[4]),
    .core_req_store_ready (part_req_store_ready[4]),
    .core_req_store       (core4_req_store),
    .core_req_thread      (core4_req_thread),
    .core_req_addr        (core4_req_addr),
    .core_req_wdata       (core4_req_wdata),
    .core_req_mask        (core4_req_mask),
    .core_rsp_valid       (part_rsp_valid[4]),
    .core_rsp_thread      (part_rsp_thread[4]),
    .core_rsp_rdata       (part_rsp_rdata[4]),
    .core_rsp_error       (part_rsp_error[4]),
    .core_store_pending   (part_store_pending[4]),
    .req_valid            (part_req_valid[4]),
    .req_data             (part_req_data[4]),
    .req_credit           (req_credit[4]),
    .rtn_valid            (rtn_s1_valid[0]),
    .rtn_data             (rtn_s1_data[0]),
    .inv_done             (part_inv_done[4]),
    .scan_en              (scan_en),
    .scan_in              (scan_in[19:16]),
    .scan_out             (part_scan_out[4])
  );

  top_clamp u_clamp4 (
    .isolate              (isolate[4]),
    .part_req_ready       (part_req_ready[4]),
    .part_req_store_ready (part_req_store_ready[4]),
    .part_rsp_valid       (part_rsp_valid[4]),
    .part_rsp_thread      (part_rsp_thread[4]),
    .part_rsp_rdata       (part_rsp_rdata[4]),
    .part_rsp_error       (part_rsp_error[4]),
    .part_store_pending   (part_store_pending[4]),
    .part_req_valid       (part_req_valid[4]),
    .part_req_data        (part_req_data[4]),
    .part_inv_done        (part_inv_done[4]),
    .part_scan_out        (part_scan_out[4]),
    .core_req_ready       (core4_req_ready),
    .core_req_store_ready (core4_req_store_ready),
    .core_rsp_valid       (core4_rsp_valid),
    .core_rsp_thread      (core4_rsp_thread),
    .core_rsp_rdata       (core4_rsp_rdata),
    .core_rsp_error       (core4_rsp_error),
    .core_store_pending   (core4_store_pending),
    .req_valid            (queue_valid[4]),
    .req_data             (queue_data[4]),
    .inv_done             (inv_done[4]),
    .scan_out             (scan_out[19:16])
  );

  // Core 5
  dcu_part u_part5 (
    .clk_core             (clk_core),
    .rst_n                (part_rst_n[5]),
    .core_id              (3'd5),
    .core_req_valid       (core5_req_valid),
    .core_req_ready       (part_req_ready[5]),
    .core_req_store_ready (part_req_store_ready[5]),
    .core_req_store       (core5_req_store),
    .core_req_thread      (core5_req_thread),
    .core_req_addr        (core5_req_addr),
    .core_req_wdata       (core5_req_wdata),
    .core_req_mask        (core5_req_mask),
    .core_rsp_valid       (part_rsp_valid[5]),
    .core_rsp_thread      (part_rsp_thread[5]),
    .core_rsp_rdata       (part_rsp_rdata[5]),
    .core_rsp_error       (part_rsp_error[5]),
    .core_store_pending   (part_store_pending[5]),
    .req_valid            (part_req_valid[5]),
    .req_data             (part_req_data[5]),
    .req_credit           (req_credit[5]),
    .rtn_valid            (rtn_s1_valid[1]),
    .rtn_data             (rtn_s1_data[1]),
    .inv_done             (part_inv_done[5]),
    .scan_en              (scan_en),
    .scan_in              (scan_in[23:20]),
    .scan_out             (part_scan_out[5])
  );

  top_clamp u_clamp5 (
    .isolate              (isolate[5]),
    .part_req_ready       (part_req_ready[5]),
    .part_req_store_ready (part_req_store_ready[5]),
    .part_rsp_valid       (part_rsp_valid[5]),
    .part_rsp_thread      (part_rsp_thread[5]),
    .part_rsp_rdata       (part_rsp_rdata[5]),
    .part_rsp_error       (part_rsp_error[5]),
    .part_store_pending   (part_store_pending[5]),
    .part_req_valid       (part_req_valid[5]),
    .part_req_data        (part_req_data[5]),
    .part_inv_done        (part_inv_done[5]),
    .part_scan_out        (part_scan_out[5]),
    .core_req_ready       (core5_req_ready),
    .core_req_store_ready (core5_req_store_ready),
    .core_rsp_valid       (core5_rsp_valid),
    .core_rsp_thread      (core5_rsp_thread),
    .core_rsp_rdata       (core5_rsp_rdata),
    .core_rsp_error       (core5_rsp_error),
    .core_store_pending   (core5_store_pending),
    .req_valid            (queue_valid[5]),
    .req_data             (queue_data[5]),
    .inv_done             (inv_done[5]),
    .scan_out             (scan_out[23:20])
  );

  // Core 6
  dcu_part u_part6 (
    .clk_core             (clk_core),
    .rst_n                (part_rst_n[6]),
    .core_id              (3'd6),
    .core_req_valid       (core6_req_valid),
    .core_req_ready       (part_req_ready[6]),
    .core_req_store_ready (part_req_store_ready[6]),
    .core_req_store       (core6_req_store),
    .core_req_thread      (core6_req_thread),
    .core_req_addr        (core6_req_addr),
    .core_req_wdata       (core6_req_wdata),
    .core_req_mask        (core6_req_mask),
    .core_rsp_valid       (part_rsp_valid[6]),
    .core_rsp_thread      (part_rsp_thread[6]),
    .core_rsp_rdata       (part_rsp_rdata[6]),
    .core_rsp_error       (part_rsp_error[6]),
    .core_store_pending   (part_store_pending[6]),
    .req_valid            (part_req_valid[6]),
    .req_data             (part_req_data[6]),
    .req_credit           (req_credit[6]),
    .rtn_valid            (rtn_s1_valid[2]),
    .rtn_data             (rtn_s1_data[2]),
    .inv_done             (part_inv_done[6]),
    .scan_en              (scan_en),
    .scan_in              (scan_in[27:24]),
    .scan_out             (part_scan_out[6])
  );

  top_clamp u_clamp6 (
    .isolate              (isolate[6]),
    .part_req_ready       (part_req_ready[6]),
    .part_req_store_ready (part_req_store_ready[6]),
    .part_rsp_valid       (part_rsp_valid[6]),
    .part_rsp_thread      (part_rsp_thread[6]),
    .part_rsp_rdata       (part_rsp_rdata[6]),
    .part_rsp_error       (part_rsp_error[6]),
    .part_store_pending   (part_store_pending[6]),
    .part_req_valid       (part_req_valid[6]),
    .part_req_data        (part_req_data[6]),
    .part_inv_done        (part_inv_done[6]),
    .part_scan_out        (part_scan_out[6]),
    .core_req_ready       (core6_req_ready),
    .core_req_store_ready (core6_req_store_ready),
    .core_rsp_valid       (core6_rsp_valid),
    .core_rsp_thread      (core6_rsp_thread),
    .core_rsp_rdata       (core6_rsp_rdata),
    .core_rsp_error       (core6_rsp_error),
    .core_store_pending   (core6_store_pending),
    .req_valid            (queue_valid[6]),
    .req_data             (queue_data[6]),
    .inv_done             (inv_done[6]),
    .scan_out             (scan_out[27:24])
  );

  // Core 7
  dcu_part u_part7 (
    .clk_core             (clk_core),
    .rst_n                (part_rst_n[7]),
    .core_id              (3'd7),
    .core_req_valid       (core7_req_valid),
    .core_req_ready       (part_req_ready[7]),
    .core_req_store_ready (part_req_store_ready[7]),
    .core_req_store       (core7_req_store),
    .core_req_thread      (core7_req_thread),
    .core_req_addr        (core7_req_addr),
    .core_req_wdata       (core7_req_wdata),
    .core_req_mask        (core7_req_mask),
    .core_rsp_valid       (part_rsp_valid[7]),
    .core_rsp_thread      (part_rsp_thread[7]),
    .core_rsp_rdata       (part_rsp_rdata[7]),
    .core_rsp_error       (part_rsp_error[7]),
    .core_store_pending   (part_store_pending[7]),
    .req_valid            (part_req_valid[7]),
    .req_data             (part_req_data[7]),
    .req_credit           (req_credit[7]),
    .rtn_valid            (rtn_s1_valid[3]),
    .rtn_data             (rtn_s1_data[3]),
    .inv_done             (part_inv_done[7]),
    .scan_en              (scan_en),
    .scan_in              (scan_in[31:28]),
    .scan_out             (part_scan_out[7])
  );

  top_clamp u_clamp7 (
    .isolate              (isolate[7]),
    .part_req_ready       (part_req_ready[7]),
    .part_req_store_ready (part_req_store_ready[7]),
    .part_rsp_valid       (part_rsp_valid[7]),
    .part_rsp_thread      (part_rsp_thread[7]),
    .part_rsp_rdata       (part_rsp_rdata[7]),
    .part_rsp_error       (part_rsp_error[7]),
    .part_store_pending   (part_store_pending[7]),
    .part_req_valid       (part_req_valid[7]),
    .part_req_data        (part_req_data[7]),
    .part_inv_done        (part_inv_done[7]),
    .part_scan_out        (part_scan_out[7]),
    .core_req_ready       (core7_req_ready),
    .core_req_store_ready (core7_req_store_ready),
    .core_rsp_valid       (core7_rsp_valid),
    .core_rsp_thread      (core7_rsp_thread),
    .core_rsp_rdata       (core7_rsp_rdata),
    .core_rsp_error       (core7_rsp_error),
    .core_store_pending   (core7_store_pending),
    .req_valid            (queue_valid[7]),
    .req_data             (queue_data[7]),
    .inv_done             (inv_done[7]),
    .scan_out             (scan_out[31:28])
  );

  // The top's own chains are stitched after placement.
  assign scan_out[34:32] = '0;

  // ======================================================================
  // Request queues and clamp enables, beside each partition
  // ======================================================================

  // Each row's queues chain their heads east on the row's request bus,
  // from column 0 to column 3, and the last stage feeds the arbiter.
  for (genvar q = 0; q < CORES; q++) begin : g_queue
    logic             clamp_near;
    logic             chain_valid;
    logic [REQ_W-1:0] chain_data;

    // The CLAMP bit is registered again beside its partition, so the
    // clamp gates on the core outputs are not timed from the west strip.
    // The clamp therefore opens and closes one cycle after CLAMP changes.
    // test_mode opens every clamp.
    always_ff @(posedge clk_core) begin
      if (!core_rst_n) begin
        clamp_near <= 1'b1;
      end else begin
        clamp_near <= clamp[q];
      end
    end

    assign isolate[q] = clamp_near && !test_mode;

    if (q % COLUMNS == 0) begin : g_first
      assign chain_valid = 1'b0;
      assign chain_data  = '0;
    end else begin : g_next
      assign chain_valid = bus_valid[q-1];
      assign chain_data  = bus_data[q-1];
    end

    assign queue_reset[q] = !core_rst_n || !part_rst_n[q];
    assign queue_store[q] = queue_data[q][REQ_KIND_LO];

    top_reqq #(
      .CORE (3'(q))
    ) u_reqq (
      .clk_core      (clk_core),
      .reset_in      (queue_reset[q]),
      .scan_en       (scan_en),
      .in_valid      (queue_valid[q]),
      .in_data       (queue_data[q]),
      .credit        (req_credit[q]),
      .grant         (grant[q]),
      .bus_in_valid  (chain_valid),
      .bus_in_data   (chain_data),
      .bus_out_valid (bus_valid[q]),
      .bus_out_data  (bus_data[q])
    );
  end

  assign row_valid = {bus_valid[CORES-1], bus_valid[COLUMNS-1]};
  assign row_data  = {bus_data[CORES-1], bus_data[COLUMNS-1]};

  // ======================================================================
  // Arbiter and responder, east column
  // ======================================================================

  top_arb u_arb (
    .clk_core          (clk_core),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .queue_write       (queue_valid),
    .queue_write_store (queue_store),
    .part_reset        (part_in_reset),
    .grant             (grant),
    .row_valid         (row_valid),
    .row_data          (row_data),
    .ack_available     (ack_available),
    .grant_ack         (grant_ack),
    .ack_send_valid    (ack_send_valid),
    .ack_send_id       (ack_send_id),
    .xbar_req_valid    (xbar_req_valid),
    .xbar_req_data     (xbar_req_data),
    .xbar_req_credit   (xbar_req_credit)
  );

  top_invresp u_invresp (
    .clk_core       (clk_core),
    .rst_n          (core_rst_n),
    .rtn_valid      (rtn_s0_valid),
    .rtn_kind       (rtn_s0_kind),
    .rtn_id         (rtn_s0_id),
    .inv_done       (inv_done),
    .part_reset     (part_in_reset),
    .ack_available  (ack_available),
    .grant_ack      (grant_ack),
    .ack_send_valid (ack_send_valid),
    .ack_send_id    (ack_send_id),
    .miss           (miss)
  );

endmodule
