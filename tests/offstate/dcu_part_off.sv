// ======================================================================
// dcu_part_off.sv  Powered-off partition, every output unknown
// ======================================================================

module dcu_part (
  input  logic          clk_core,
  input  logic          rst_n,
  input  logic [2:0]    core_id,
  input  logic          core_req_valid,
  output logic [7:0]    core_req_ready,
  output logic          core_req_store_ready,
  input  logic          core_req_store,
  input  logic [2:0]    core_req_thread,
  input  logic [39:0]   core_req_addr,
  input  logic [63:0]   core_req_wdata,
  input  logic [7:0]    core_req_mask,
  output logic          core_rsp_valid,
  output logic [2:0]    core_rsp_thread,
  output logic [63:0]   core_rsp_rdata,
  output logic          core_rsp_error,
  output logic [7:0]    core_store_pending,
  output logic          req_valid,
  output logic [129:0]  req_data,
  input  logic          req_credit,
  input  logic          rtn_valid,
  input  logic [144:0]  rtn_data,
  output logic          inv_done,
  input  logic          scan_en,
  input  logic [3:0]    scan_in,
  output logic [3:0]    scan_out
);

  assign core_req_ready       = 'x;
  assign core_req_store_ready = 'x;
  assign core_rsp_valid       = 'x;
  assign core_rsp_thread      = 'x;
  assign core_rsp_rdata       = 'x;
  assign core_rsp_error       = 'x;
  assign core_store_pending   = 'x;
  assign req_valid            = 'x;
  assign req_data             = 'x;
  assign inv_done             = 'x;
  assign scan_out             = 'x;

endmodule
