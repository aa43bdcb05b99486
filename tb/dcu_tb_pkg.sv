// ======================================================================
// dcu_tb_pkg.sv  Testbench constants, records and packet functions
// ======================================================================

package dcu_tb_pkg;

  // ====================================================================
  // Contract values
  // ====================================================================

  localparam int CORES            = 8;
  localparam int THREADS          = 8;
  localparam int WAYS             = 4;
  localparam int SETS             = 128;
  localparam int XBAR_REQ_CREDITS = 8;
  localparam int XBAR_ACK_CREDITS = 8;
  localparam int INV_QUEUE_DEPTH  = 16;
  localparam int REQ_QUEUE_DEPTH  = 9;
  localparam int HIT_LATENCY      = 4;
  localparam int INV_BOUND        = 5;
  localparam int SYNC_CYCLES      = 3;

  // Clamper-DCU specification, section 2.8, and interface, section 5
  localparam int REQ_WAIT_MAX      = 220;

  // Clamper-DCU specification, section 1.3, by release
  localparam int SAB_DEPTH_1_0     = 6;
  localparam int SAB_DEPTH_1_1     = 5;
  localparam int COMBINE_ROWS      = 8;

  // Clamper-DCU interface, section 4
  localparam int REQ_CREDIT_RETURN = 8;

  // Clamper-DCU interface, section 5
  localparam int INV_RATE_COUNT    = 4;
  localparam int INV_RATE_WINDOW   = 8;

  localparam logic [7:0]  REG_CLAMP      = 8'h00;
  localparam logic [7:0]  REG_PART_RESET = 8'h04;
  localparam logic [7:0]  REG_STATUS     = 8'h08;
  localparam logic [7:0]  REG_ID         = 8'h0c;
  localparam logic [31:0] ID_VALUE       = 32'h0dc0_0001;

  localparam longint NEVER = 64'h3fff_ffff_ffff_ffff;

  // Partition pipeline edges behind the invalidation checks. A load
  // takes its hit from the valid bits on the edge that latches P2, two
  // after its transfer. A fill sets its valid bit in slot B, at least
  // two edges before its word reaches the core port.
  localparam int VALID_READ_EDGE   = 2;
  localparam int FILL_INSTALL_LEAD = 2;

  // Bench limits, not part of the contract
  localparam int INV_ACK_LIMIT  = 64;
  localparam int REG_ACK_LIMIT  = 40;
  localparam int STALL_LIMIT    = 4000;
  localparam int PENDING_SETTLE = 400;

  // One access a cycle per partition, less the fill queue's stolen slots
  localparam real STORE_RATE_MIN = 95.0;

  // Peak workload, a fill or an invalidation on every return cycle
  localparam real RETURN_BUSY_MIN = 99.5;

  // ====================================================================
  // Store streams of one core
  // ====================================================================

  localparam int  STREAM_WINDOW = 400;

  // Credits back within 3 cycles and no invalidation arriving
  localparam real STREAM_RATE_MIN = 99.0;

  // Release 1.0's own rate for scattered 32-bit stores is 50 %, less a point for the window
  localparam real SCATTERED_RATE_MIN = 49.0;

  // At the interface's limits a request credit returned in cycle P + 8 is
  // counted two edges later, so it serves one grant in 13 cycles and the
  // 8 credits carry 61.5 % of cycles. Each invalidation takes a return
  // cycle, and its acknowledgment takes a request cycle ahead of any
  // store, so stores keep 4 of every 8 cycles on both ports. The
  // acknowledgments leave in bursts of four, and stores in the other four
  // cycles of every eight hold at most 8 credits in any 13 cycles, so the
  // credits cost nothing more. The window can lose one burst.
  localparam real LIMIT_RATE     = 100.0 * real'(INV_RATE_WINDOW - INV_RATE_COUNT) / real'(INV_RATE_WINDOW);
  localparam real LIMIT_RATE_MIN = LIMIT_RATE - 100.0 * real'(INV_RATE_COUNT) / real'(STREAM_WINDOW);

  // ====================================================================
  // Records
  // ====================================================================

  typedef struct {
    bit           store;
    logic [39:0]  addr;
    logic [63:0]  data;
    logic [7:0]   mask;
    longint       at;
  } op_t;

  typedef struct {
    longint       xfer;
    logic [36:0]  dword;
    longint       floor_sid;
    bit           sent;
    bit           install;
    bit           filled;
    longint       fill_edge;
  } load_t;

  typedef struct {
    longint       sid;
    longint       xfer;
    logic [36:0]  dword;
    logic [7:0]   mask;
    logic [63:0]  data;
    bit           sent;
    logic [3:0]   entry;
    longint       packet_at;
  } store_t;

  typedef struct {
    logic [129:0] packet;
    longint       arrive;
    longint       ready_at;
    longint       sid;
    bit           self_inv;
    bit           credited;
  } l2_request_t;

  typedef struct {
    logic [144:0] packet;
    longint       ready_at;
    int           wait_gid;
    int           vid;
    bit           writer_kill;
  } return_t;

  typedef struct {
    int           core;
    int           thread;
    int           vid;
  } writer_kill_t;

  typedef struct {
    int           core;
    int           thread;
    longint       xfer;
    longint       answer;
    logic [36:0]  dword;
    logic [63:0]  value;
  } probe_t;

  // ====================================================================
  // Address fields
  // ====================================================================

  function automatic logic [35:0] line_of(logic [39:0] addr);
    return addr[39:4];
  endfunction

  function automatic logic [36:0] dword_of(logic [39:0] addr);
    return addr[39:3];
  endfunction

  function automatic int set_of_line(logic [35:0] line);
    return int'(line[6:0]);
  endfunction

  // Memory contents before any store, distinct for every dword
  function automatic logic [63:0] initial_value(logic [36:0] dword);
    logic [63:0] x;
    x = {27'd0, dword} ^ 64'h9e37_79b9_7f4a_7c15;
    x = x ^ (x >> 30);
    x = x * 64'hbf58_476d_1ce4_e5b9;
    x = x ^ (x >> 27);
    x = x * 64'h94d0_49bb_1331_11eb;
    x = x ^ (x >> 31);
    return x;
  endfunction

  function automatic logic [63:0] merge_bytes(logic [63:0] old_value, logic [63:0] data,
                                              logic [7:0] mask);
    logic [63:0] result;
    result = old_value;
    for (int b = 0; b < 8; b++) begin
      if (mask[b]) begin
        result[8*b +: 8] = data[8*b +: 8];
      end
    end
    return result;
  endfunction

  // ====================================================================
  // Return packets
  // ====================================================================

  function automatic logic [144:0] fill_packet(int core, int thread, bit epoch,
                                               logic [127:0] line_data);
    logic [144:0] p;
    p = '0;
    p[144:143] = 2'd0;
    p[142:140] = 3'(core);
    p[139:137] = 3'(thread);
    p[136]     = epoch;
    p[127:0]   = line_data;
    return p;
  endfunction

  function automatic logic [144:0] ack_packet(int core, int thread, bit epoch, logic [3:0] entry);
    logic [144:0] p;
    p = '0;
    p[144:143] = 2'd1;
    p[142:140] = 3'(core);
    p[139:137] = 3'(thread);
    p[136]     = epoch;
    p[135:132] = entry;
    return p;
  endfunction

  function automatic logic [144:0] inv_packet(logic [4:0] base, logic [95:0] pairs, logic [7:0] id);
    logic [144:0] p;
    p = '0;
    p[144:143] = 2'd2;
    p[111:104] = id;
    p[100:96]  = base;
    p[95:0]    = pairs;
    return p;
  endfunction

  // Pair of core c for set offset p: valid in the upper bit, then the way
  function automatic logic [95:0] with_pair(logic [95:0] pairs, int c, int p, int way);
    logic [95:0] result;
    result = pairs;
    result[12*c + 3*p +: 3] = {1'b1, 2'(way)};
    return result;
  endfunction

  function automatic bit pair_valid(logic [95:0] pairs, int c, int p);
    return pairs[12*c + 3*p + 2];
  endfunction

  function automatic int pair_way(logic [95:0] pairs, int c, int p);
    return int'(pairs[12*c + 3*p +: 2]);
  endfunction

  // ====================================================================
  // Request packet fields
  // ====================================================================

  function automatic int packet_kind(logic [129:0] p);
    return int'(p[129:128]);
  endfunction

  function automatic int packet_core(logic [129:0] p);
    return int'(p[127:125]);
  endfunction

  function automatic int packet_thread(logic [129:0] p);
    return int'(p[124:122]);
  endfunction

endpackage
