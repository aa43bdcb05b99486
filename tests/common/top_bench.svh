// ======================================================================
// top_bench.svh  Top ports, port models and unknown-value monitors
// ======================================================================

// Included in the body of a top-level bench. The bench sets
// core_watch and reg_watch once the resets have acted, and reads the
// counts of the port models.

import dcu_pkg::*;

// Scan ports of the top, 35 chains up to release 1.1 and 41 from 1.2
`ifndef DCU_SCAN_CHAINS
`define DCU_SCAN_CHAINS 35
`endif

localparam int   PORT_TIMEOUT = 2000;
localparam realtime CORE_HALF = 0.5555ns;
localparam realtime REG_HALF  = 5ns;

// ======================================================================
// Ports
// ======================================================================

logic                    core_valid       [CORES];
logic                    core_store       [CORES];
logic [2:0]              core_thread      [CORES];
logic [ADDR_W-1:0]       core_addr        [CORES];
logic [63:0]             core_wdata       [CORES];
logic [7:0]              core_mask        [CORES];
logic [THREADS-1:0]      core_ready       [CORES];
logic                    core_store_ready [CORES];
logic                    core_rsp_valid   [CORES];
logic [2:0]              core_rsp_thread  [CORES];
logic [63:0]             core_rsp_rdata   [CORES];
logic                    core_rsp_error   [CORES];
logic [THREADS-1:0]      core_pending     [CORES];

`define DCU_CORE_PORTS(n) \
  logic                core``n``_req_valid; \
  logic [THREADS-1:0]  core``n``_req_ready; \
  logic                core``n``_req_store_ready; \
  logic                core``n``_req_store; \
  logic [2:0]          core``n``_req_thread; \
  logic [ADDR_W-1:0]   core``n``_req_addr; \
  logic [63:0]         core``n``_req_wdata; \
  logic [7:0]          core``n``_req_mask; \
  logic                core``n``_rsp_valid; \
  logic [2:0]          core``n``_rsp_thread; \
  logic [63:0]         core``n``_rsp_rdata; \
  logic                core``n``_rsp_error; \
  logic [THREADS-1:0]  core``n``_store_pending; \
  assign core``n``_req_valid    = core_valid[n]; \
  assign core``n``_req_store    = core_store[n]; \
  assign core``n``_req_thread   = core_thread[n]; \
  assign core``n``_req_addr     = core_addr[n]; \
  assign core``n``_req_wdata    = core_wdata[n]; \
  assign core``n``_req_mask     = core_mask[n]; \
  assign core_ready[n]          = core``n``_req_ready; \
  assign core_store_ready[n]    = core``n``_req_store_ready; \
  assign core_rsp_valid[n]      = core``n``_rsp_valid; \
  assign core_rsp_thread[n]     = core``n``_rsp_thread; \
  assign core_rsp_rdata[n]      = core``n``_rsp_rdata; \
  assign core_rsp_error[n]      = core``n``_rsp_error; \
  assign core_pending[n]        = core``n``_store_pending;

`DCU_CORE_PORTS(0)
`DCU_CORE_PORTS(1)
`DCU_CORE_PORTS(2)
`DCU_CORE_PORTS(3)
`DCU_CORE_PORTS(4)
`DCU_CORE_PORTS(5)
`DCU_CORE_PORTS(6)
`DCU_CORE_PORTS(7)

logic                    xbar_req_valid;
logic [REQ_W-1:0]        xbar_req_data;
logic [1:0]              xbar_req_credit = '0;
logic                    xbar_rtn_valid = 1'b0;
logic [RTN_W-1:0]        xbar_rtn_data = '0;
logic                    xbar_rtn_ready;
logic                    reg_req = 1'b0;
logic                    reg_ack;
logic                    reg_write = 1'b0;
logic [7:0]              reg_addr = '0;
logic [31:0]             reg_wdata = '0;
logic [31:0]             reg_rdata;
logic                    scan_en = 1'b0;
logic [`DCU_SCAN_CHAINS-1:0] scan_in = '0;
logic [`DCU_SCAN_CHAINS-1:0] scan_out;
logic                    test_mode = 1'b0;
logic                    clk_core = 1'b0;
logic                    clk_reg = 1'b0;
logic                    rst_core_n = 1'b0;
logic                    rst_reg_n = 1'b0;

initial begin
  for (int c = 0; c < CORES; c++) begin
    core_valid[c]  = 1'b0;
    core_store[c]  = 1'b0;
    core_thread[c] = '0;
    core_addr[c]   = '0;
    core_wdata[c]  = '0;
    core_mask[c]   = '0;
  end
end

always #(CORE_HALF) clk_core = !clk_core;
always #(REG_HALF) clk_reg = !clk_reg;

dcu_top dut (.*);

// ======================================================================
// Unknown-value monitors
// ======================================================================

bit core_watch = 1'b0;
bit reg_watch  = 1'b0;
bit all_outputs = 1'b0;
int unknown_total = 0;
int unknown_count [string];

task automatic unknown_seen(string name, logic [255:0] value);
  if (!unknown_count.exists(name)) begin
    unknown_count[name] = 0;
    $display("%t: %s unknown (%h)", $realtime, name, value);
  end
  unknown_count[name]++;
  unknown_total++;
endtask

// Control outputs on clk_core, and the fields that their valids qualify
always @(negedge clk_core) begin
  if (core_watch) begin
    for (int c = 0; c < CORES; c++) begin
      if ($isunknown(core_ready[c]))       unknown_seen($sformatf("core%0d_req_ready", c), core_ready[c]);
      if ($isunknown(core_store_ready[c])) unknown_seen($sformatf("core%0d_req_store_ready", c), core_store_ready[c]);
      if ($isunknown(core_rsp_valid[c]))   unknown_seen($sformatf("core%0d_rsp_valid", c), core_rsp_valid[c]);
      if ($isunknown(core_pending[c]))     unknown_seen($sformatf("core%0d_store_pending", c), core_pending[c]);
      if (core_rsp_valid[c] === 1'b1 || all_outputs) begin
        if ($isunknown(core_rsp_thread[c])) unknown_seen($sformatf("core%0d_rsp_thread", c), core_rsp_thread[c]);
        if ($isunknown(core_rsp_error[c]))  unknown_seen($sformatf("core%0d_rsp_error", c), core_rsp_error[c]);
      end
      if (all_outputs && $isunknown(core_rsp_rdata[c])) begin
        unknown_seen($sformatf("core%0d_rsp_rdata", c), core_rsp_rdata[c]);
      end
    end
    if ($isunknown(xbar_req_valid)) unknown_seen("xbar_req_valid", xbar_req_valid);
    if ($isunknown(xbar_rtn_ready)) unknown_seen("xbar_rtn_ready", xbar_rtn_ready);
    if (xbar_req_valid === 1'b1 && $isunknown(xbar_req_data[REQ_KIND_HI:REQ_EPOCH])) begin
      unknown_seen("xbar_req_data header", xbar_req_data);
    end
    if (xbar_req_valid === 1'b1 && xbar_req_data[REQ_KIND_HI:REQ_KIND_LO] === REQ_INV_ACK
        && $isunknown(xbar_req_data[REQ_INVID_HI:REQ_INVID_LO])) begin
      unknown_seen("xbar_req_data acknowledgment id", xbar_req_data);
    end
    if (all_outputs && $isunknown(xbar_req_data)) unknown_seen("xbar_req_data", xbar_req_data);
    if (all_outputs && $isunknown(scan_out))      unknown_seen("scan_out", scan_out);
  end
end

// Register port on clk_reg
always @(negedge clk_reg) begin
  if (reg_watch) begin
    if ($isunknown(reg_ack)) unknown_seen("reg_ack", reg_ack);
    if ((reg_ack === 1'b1 && !reg_write) || all_outputs) begin
      if ($isunknown(reg_rdata)) unknown_seen("reg_rdata", reg_rdata);
    end
  end
end

function automatic void unknown_summary();
  foreach (unknown_count[name]) begin
    $display("unknown: %-32s %0d cycles", name, unknown_count[name]);
  end
endfunction

// ======================================================================
// Resets
// ======================================================================

// Both resets are asserted from the start with both clocks running. A
// reset acts within three edges of its own clock, and the monitors
// start after that.
localparam int RESET_ACTS = 3;

task automatic reset_both(int reg_cycles);
  fork
    begin
      repeat (RESET_ACTS) @(posedge clk_core);
      core_watch = 1'b1;
    end
    begin
      repeat (RESET_ACTS) @(posedge clk_reg);
      reg_watch = 1'b1;
    end
  join
  repeat (reg_cycles) @(posedge clk_reg);
  @(negedge clk_reg);
  rst_core_n = 1'b1;
  rst_reg_n  = 1'b1;
endtask

// ======================================================================
// Register port
// ======================================================================

int register_errors = 0;

task automatic reg_access(bit write, logic [7:0] address, logic [31:0] data, output logic [31:0] read_data);
  int cycles;

  @(negedge clk_reg);
  reg_req   = 1'b1;
  reg_write = write;
  reg_addr  = address;
  reg_wdata = data;
  cycles = 0;
  do begin
    @(posedge clk_reg);
    cycles++;
  end while (reg_ack !== 1'b1 && cycles < PORT_TIMEOUT);
  read_data = reg_rdata;
  @(negedge clk_reg);
  reg_req = 1'b0;
  if (cycles >= PORT_TIMEOUT) begin
    register_errors++;
    $error("register %s of 0x%02h not acknowledged", write ? "write" : "read", address);
    return;
  end
  cycles = 0;
  do begin
    @(posedge clk_reg);
    cycles++;
  end while (reg_ack !== 1'b0 && cycles < PORT_TIMEOUT);
  if (cycles >= PORT_TIMEOUT) begin
    register_errors++;
    $error("reg_ack of 0x%02h never fell", address);
  end
endtask

task automatic reg_write_check(logic [7:0] address, logic [31:0] data);
  logic [31:0] ignored;
  reg_access(1'b1, address, data, ignored);
endtask

task automatic reg_read_check(logic [7:0] address, logic [31:0] mask, logic [31:0] expected);
  logic [31:0] value;
  reg_access(1'b0, address, '0, value);
  if ((value & mask) !== (expected & mask)) begin
    register_errors++;
    $error("register 0x%02h read %h, expected %h under mask %h", address, value, expected, mask);
  end
endtask

// ======================================================================
// Crossbar model
// ======================================================================

// Loads get a fill and stores an acknowledgment, through one return
// queue that also carries the bench's invalidations. Every packet gives
// its credit back two cycles after it is sent.
logic [RTN_W-1:0] return_queue [$];
int               loads_seen = 0;
int               stores_seen = 0;
int               acks_seen = 0;
int               acks_by_id [int];
int               invalidations_sent = 0;
int               req_owed = 0;
int               ack_owed = 0;

function automatic logic [63:0] l2_dword(logic [LINE_W-1:0] line, logic word);
  return {24'hd2d2d2, line[34:0], word, 4'h0};
endfunction

always @(posedge clk_core) begin
  if (xbar_req_valid === 1'b1) begin
    logic [RTN_W-1:0] packet;
    logic [LINE_W-1:0] line;

    packet = '0;
    packet[RTN_CORE_HI:RTN_CORE_LO]     = xbar_req_data[REQ_CORE_HI:REQ_CORE_LO];
    packet[RTN_THREAD_HI:RTN_THREAD_LO] = xbar_req_data[REQ_THREAD_HI:REQ_THREAD_LO];
    packet[RTN_EPOCH]                   = xbar_req_data[REQ_EPOCH];
    case (xbar_req_data[REQ_KIND_HI:REQ_KIND_LO])
      REQ_LOAD: begin
        line = xbar_req_data[REQ_LINE_HI:REQ_LINE_LO];
        packet[RTN_KIND_HI:RTN_KIND_LO] = RTN_FILL;
        packet[127:0] = {l2_dword(line, 1'b1), l2_dword(line, 1'b0)};
        return_queue.push_back(packet);
        loads_seen++;
        req_owed++;
      end
      REQ_STORE: begin
        packet[RTN_KIND_HI:RTN_KIND_LO]   = RTN_ACK;
        packet[RTN_ENTRY_HI:RTN_ENTRY_LO] = xbar_req_data[REQ_ENTRY_HI:REQ_ENTRY_LO];
        return_queue.push_back(packet);
        stores_seen++;
        req_owed++;
      end
      REQ_INV_ACK: begin
        int id;
        id = int'(xbar_req_data[REQ_INVID_HI:REQ_INVID_LO]);
        acks_by_id[id] = acks_by_id.exists(id) ? acks_by_id[id] + 1 : 1;
        acks_seen++;
        ack_owed++;
      end
      default: begin
        $error("request packet of unknown kind %b", xbar_req_data[REQ_KIND_HI:REQ_KIND_LO]);
      end
    endcase
  end
end

always @(negedge clk_core) begin
  xbar_req_credit[0] = (req_owed > 0);
  xbar_req_credit[1] = (ack_owed > 0);
  req_owed -= int'(req_owed > 0);
  ack_owed -= int'(ack_owed > 0);
  if (xbar_rtn_ready === 1'b1 && return_queue.size() > 0) begin
    xbar_rtn_valid = 1'b1;
    xbar_rtn_data  = return_queue.pop_front();
  end else begin
    xbar_rtn_valid = 1'b0;
    xbar_rtn_data  = '0;
  end
end

// One invalidation naming pair p of every core, each in its own way.
task automatic invalidate(int id, logic [SET_W-3:0] base);
  logic [RTN_W-1:0] packet;

  packet = '0;
  packet[RTN_KIND_HI:RTN_KIND_LO]   = RTN_INV;
  packet[RTN_INVID_HI:RTN_INVID_LO] = INV_ID_W'(id);
  packet[RTN_BASE_HI:RTN_BASE_LO]   = base;
  for (int c = 0; c < CORES; c++) begin
    packet[RTN_PAIRS_W * c + 3 * (id % 4) +: 3] = {1'b1, 2'(c + id)};
  end
  @(negedge clk_core);
  return_queue.push_back(packet);
  invalidations_sent++;
endtask

// ======================================================================
// Core port
// ======================================================================

int core_errors = 0;
int responses [CORES];

initial begin
  foreach (responses[c]) begin
    responses[c] = 0;
  end
end

always @(posedge clk_core) begin
  for (int c = 0; c < CORES; c++) begin
    if (core_rsp_valid[c] === 1'b1) begin
      responses[c]++;
    end
  end
end

task automatic core_request(int core, bit store, logic [2:0] thread, logic [ADDR_W-1:0] address);
  int cycles;

  @(negedge clk_core);
  core_valid[core]  = 1'b1;
  core_store[core]  = store;
  core_thread[core] = thread;
  core_addr[core]   = address;
  core_wdata[core]  = {address[31:0], address[31:0]};
  core_mask[core]   = 8'hff;
  cycles = 0;
  do begin
    @(posedge clk_core);
    cycles++;
  end while (!(core_ready[core][thread] === 1'b1 && (!store || core_store_ready[core] === 1'b1))
             && cycles < PORT_TIMEOUT);
  @(negedge clk_core);
  core_valid[core] = 1'b0;
  if (cycles >= PORT_TIMEOUT) begin
    core_errors++;
    $error("core %0d thread %0d never ready", core, thread);
  end
endtask
