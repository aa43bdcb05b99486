// ======================================================================
// top_clamp.sv  Output clamps of one partition
// ======================================================================

module top_clamp
  import dcu_pkg::*;
(
  input  logic                isolate,

  // Partition side
  input  logic [THREADS-1:0]  part_req_ready,
  input  logic                part_req_store_ready,
  input  logic                part_rsp_valid,
  input  logic [2:0]          part_rsp_thread,
  input  logic [63:0]         part_rsp_rdata,
  input  logic                part_rsp_error,
  input  logic [THREADS-1:0]  part_store_pending,
  input  logic                part_req_valid,
  input  logic [REQ_W-1:0]    part_req_data,
  input  logic                part_inv_done,
  input  logic [3:0]          part_scan_out,

  // Top side
  output logic [THREADS-1:0]  core_req_ready,
  output logic                core_req_store_ready,
  output logic                core_rsp_valid,
  output logic [2:0]          core_rsp_thread,
  output logic [63:0]         core_rsp_rdata,
  output logic                core_rsp_error,
  output logic [THREADS-1:0]  core_store_pending,
  output logic                req_valid,
  output logic [REQ_W-1:0]    req_data,
  output logic                inv_done,
  output logic [3:0]          scan_out
);

  logic open;

  assign open = !isolate;

  // Core port
  assign core_req_ready       = part_req_ready & {THREADS{open}};
  assign core_req_store_ready = part_req_store_ready & open;
  assign core_rsp_valid       = part_rsp_valid & open;
  assign core_rsp_thread      = part_rsp_thread & {3{open}};
  assign core_rsp_rdata       = part_rsp_rdata & {64{open}};
  assign core_rsp_error       = part_rsp_error & open;
  assign core_store_pending   = part_store_pending & {THREADS{open}};

  // Request queue
  assign req_valid = part_req_valid & open;
  assign req_data  = part_req_data & {REQ_W{open}};

  // A clamped partition reports every invalidation as applied.
  assign inv_done = part_inv_done | isolate;

  // Scan
  assign scan_out = part_scan_out & {4{open}};

endmodule
