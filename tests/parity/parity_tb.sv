// ======================================================================
// parity_tb.sv  Tag parity error on a load, partition level
// ======================================================================

`timescale 1ns / 1ps

module parity_tb;

  import dcu_pkg::*;

  localparam logic [2:0]        CORE    = 3'd5;
  localparam logic [ADDR_W-1:0] ADDRESS = 40'h12_3456_7a58;
  localparam int                TIMEOUT = 400;

  // ----------------------------------------------------------------------
  // Partition and its ports
  // ----------------------------------------------------------------------

  logic clk_core = 1'b1;

  always #0.5555 clk_core = !clk_core;

  logic                  rst_n = 1'b0;
  logic                  core_req_valid = 1'b0;
  logic [THREADS-1:0]    core_req_ready;
  logic                  core_req_store_ready;
  logic                  core_req_store = 1'b0;
  logic [2:0]            core_req_thread = '0;
  logic [ADDR_W-1:0]     core_req_addr = '0;
  logic [63:0]           core_req_wdata = '0;
  logic [7:0]            core_req_mask = '0;
  logic                  core_rsp_valid;
  logic [2:0]            core_rsp_thread;
  logic [63:0]           core_rsp_rdata;
  logic                  core_rsp_error;
  logic [THREADS-1:0]    core_store_pending;
  logic                  req_valid;
  logic [REQ_W-1:0]      req_data;
  logic                  req_credit = 1'b0;
  logic                  rtn_valid = 1'b0;
  logic [RTN_W-1:0]      rtn_data = '0;
  logic                  inv_done;
  logic [3:0]            scan_out;

  dcu_part dut (
    .clk_core,
    .rst_n,
    .core_id  (CORE),
    .core_req_valid,
    .core_req_ready,
    .core_req_store_ready,
    .core_req_store,
    .core_req_thread,
    .core_req_addr,
    .core_req_wdata,
    .core_req_mask,
    .core_rsp_valid,
    .core_rsp_thread,
    .core_rsp_rdata,
    .core_rsp_error,
    .core_store_pending,
    .req_valid,
    .req_data,
    .req_credit,
    .rtn_valid,
    .rtn_data,
    .inv_done,
    .scan_en  (1'b0),
    .scan_in  (4'b0),
    .scan_out
  );

  int errors = 0;

  task automatic check(bit condition, string message);
    if (!condition) begin
      errors++;
      $error("%s", message);
    end
  endtask

  // ----------------------------------------------------------------------
  // L2 and top queue model
  // ----------------------------------------------------------------------

  // Each dword of the L2 holds its own address, so returned data shows
  // where it came from.
  function automatic logic [63:0] l2_dword(logic [LINE_W-1:0] line, logic word);
    return {24'hd2d2d2, line[34:0], word, 4'h0};
  endfunction

  logic [REQ_W-1:0] sent [$];
  int               loads_sent = 0;

  // The top queue reads each request out at once and returns its credit.
  // The L2 answers a load with a fill 6 cycles later.
  always @(posedge clk_core) begin
    req_credit <= req_valid;
    if (req_valid) begin
      sent.push_back(req_data);
      if (req_data[REQ_KIND_HI:REQ_KIND_LO] == REQ_LOAD) begin
        loads_sent++;
        fork
          send_fill(req_data);
        join_none
      end
    end
  end

  semaphore return_port = new(1);

  task automatic send_fill(logic [REQ_W-1:0] request);
    logic [LINE_W-1:0] line;

    line = request[REQ_LINE_HI:REQ_LINE_LO];
    repeat (6) @(posedge clk_core);
    return_port.get(1);
    @(negedge clk_core);
    rtn_valid = 1'b1;
    rtn_data  = '0;
    rtn_data[RTN_KIND_HI:RTN_KIND_LO]     = RTN_FILL;
    rtn_data[RTN_CORE_HI:RTN_CORE_LO]     = request[REQ_CORE_HI:REQ_CORE_LO];
    rtn_data[RTN_THREAD_HI:RTN_THREAD_LO] = request[REQ_THREAD_HI:REQ_THREAD_LO];
    rtn_data[RTN_EPOCH]                   = request[REQ_EPOCH];
    rtn_data[127:0]                       = {l2_dword(line, 1'b1), l2_dword(line, 1'b0)};
    @(negedge clk_core);
    rtn_valid = 1'b0;
    rtn_data  = '0;
    return_port.put(1);
  endtask

  // ----------------------------------------------------------------------
  // Core port
  // ----------------------------------------------------------------------

  // Issues one load and waits for its response.
  task automatic load(logic [2:0] thread, output logic [63:0] data, output logic error);
    int cycles;

    @(negedge clk_core);
    core_req_valid  = 1'b1;
    core_req_store  = 1'b0;
    core_req_thread = thread;
    core_req_addr   = ADDRESS;
    cycles = 0;
    do begin
      @(posedge clk_core);
      cycles++;
    end while (!core_req_ready[thread] && cycles < TIMEOUT);
    @(negedge clk_core);
    core_req_valid = 1'b0;
    if (cycles >= TIMEOUT) begin
      $fatal(1, "PARITY FAIL: thread %0d never ready", thread);
    end

    cycles = 0;
    do begin
      @(posedge clk_core);
      cycles++;
    end while (!(core_rsp_valid && core_rsp_thread == thread) && cycles < TIMEOUT);
    if (cycles >= TIMEOUT) begin
      $fatal(1, "PARITY FAIL: no response for thread %0d", thread);
    end
    data  = core_rsp_rdata;
    error = core_rsp_error;
  endtask

  // Valid bit and tag half of one way of the lookup set
  localparam logic [SET_W-1:0] SET  = ADDRESS[10:4];
  localparam logic [LINE_W-1:0] LINE = ADDRESS[39:4];

  function automatic logic valid_bit(int way);
    return dut.u_valid.valid[SET][way];
  endfunction

  // Tag rows hold two ways, each a 29-bit tag with its parity bit above it.
  task automatic flip_parity(int way);
    int bit_index;

    bit_index = 32 * (way % 2) + TAG_W;
    if (way / 2 == 0) begin
      dut.u_pipe.g_tag[0].u_tag.u_macro.mem[SET][bit_index] = !dut.u_pipe.g_tag[0].u_tag.u_macro.mem[SET][bit_index];
    end else begin
      dut.u_pipe.g_tag[1].u_tag.u_macro.mem[SET][bit_index] = !dut.u_pipe.g_tag[1].u_tag.u_macro.mem[SET][bit_index];
    end
  endtask

  // ----------------------------------------------------------------------
  // Sequence
  // ----------------------------------------------------------------------

  initial begin
    logic [63:0] data;
    logic        error;
    logic [63:0] expected;
    int          way;
    int          loads_before;

    expected = l2_dword(LINE, ADDRESS[3]);

    // Reset
    repeat (10) @(posedge clk_core);
    @(negedge clk_core);
    rst_n = 1'b1;
    repeat (10) @(posedge clk_core);

    // Miss and install
    load(3'd0, data, error);
    check(loads_sent == 1, $sformatf("first load sent %0d requests, expected 1", loads_sent));
    check(sent[0][REQ_INSTALL] === 1'b1, "first load was not allocating");
    way = sent[0][REQ_WAY_HI:REQ_WAY_LO];
    check(data === expected && error === 1'b0,
          $sformatf("miss returned %h error %b, expected %h error 0", data, error, expected));
    repeat (20) @(posedge clk_core);
    check(valid_bit(way) === 1'b1, $sformatf("way %0d of set %0d not valid after the fill", way, SET));

    // Hit
    loads_before = loads_sent;
    load(3'd0, data, error);
    check(loads_sent == loads_before, "second load was not a hit");
    check(data === expected && error === 1'b0,
          $sformatf("hit returned %h error %b, expected %h error 0", data, error, expected));

    // Parity error in the installed way
    flip_parity(way);
    loads_before = loads_sent;
    load(3'd1, data, error);
    check(loads_sent == loads_before + 1, "load with a parity error was not served as a miss");
    check(error === 1'b1, $sformatf("rsp_error was %b on the load with a parity error", error));
    check(data === expected, $sformatf("load with a parity error returned %h, expected %h", data, expected));
    repeat (20) @(posedge clk_core);
    check(valid_bit(way) === 1'b0, $sformatf("way %0d of set %0d still valid after the parity error", way, SET));

    // The way stays invalid, so the next load misses again without error.
    loads_before = loads_sent;
    load(3'd2, data, error);
    check(loads_sent == loads_before + 1, "load after the parity error hit the invalidated way");
    check(data === expected && error === 1'b0,
          $sformatf("load after the parity error returned %h error %b", data, error));

    if (errors) begin
      $fatal(1, "PARITY FAIL: %0d errors", errors);
    end
    $display("PARITY PASS: set %0d way %0d, rsp_error seen, data %h, way invalidated, %0d loads sent",
             SET, way, expected, loads_sent);
    $finish;
  end

  initial begin
    #20us;
    $fatal(1, "PARITY FAIL: time-out");
  end

endmodule
