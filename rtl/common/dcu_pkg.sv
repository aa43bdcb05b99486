// ======================================================================
// dcu_pkg.sv  Packet fields and shared sizes
// ======================================================================

package dcu_pkg;

  // Address fields
  localparam int ADDR_W  = 40;
  localparam int TAG_W   = 29;
  localparam int SET_W   = 7;
  localparam int LINE_W  = 36;
  localparam int DWORD_W = 37;
  localparam int SETS    = 128;
  localparam int WAYS    = 4;
  localparam int THREADS = 8;
  localparam int CORES   = 8;

  // Request packet
  localparam int REQ_W          = 130;
  localparam int REQ_KIND_HI    = 129;
  localparam int REQ_KIND_LO    = 128;
  localparam int REQ_CORE_HI    = 127;
  localparam int REQ_CORE_LO    = 125;
  localparam int REQ_THREAD_HI  = 124;
  localparam int REQ_THREAD_LO  = 122;
  localparam int REQ_EPOCH      = 121;
  localparam int REQ_INSTALL    = 120;
  localparam int REQ_WAY_HI     = 119;
  localparam int REQ_WAY_LO     = 118;
  localparam int REQ_WORD       = 117;
  localparam int REQ_LINE_HI    = 116;
  localparam int REQ_LINE_LO    = 81;
  localparam int REQ_ENTRY_HI   = 120;
  localparam int REQ_ENTRY_LO   = 117;
  localparam int REQ_MASK_HI    = 116;
  localparam int REQ_MASK_LO    = 109;
  localparam int REQ_DWORD_HI   = 108;
  localparam int REQ_DWORD_LO   = 72;
  localparam int REQ_INVID_HI   = 7;
  localparam int REQ_INVID_LO   = 0;

  localparam logic [1:0] REQ_LOAD    = 2'd0;
  localparam logic [1:0] REQ_STORE   = 2'd1;
  localparam logic [1:0] REQ_INV_ACK = 2'd2;

  // Return packet
  localparam int RTN_W          = 145;
  localparam int RTN_KIND_HI    = 144;
  localparam int RTN_KIND_LO    = 143;
  localparam int RTN_CORE_HI    = 142;
  localparam int RTN_CORE_LO    = 140;
  localparam int RTN_THREAD_HI  = 139;
  localparam int RTN_THREAD_LO  = 137;
  localparam int RTN_EPOCH      = 136;
  localparam int RTN_ENTRY_HI   = 135;
  localparam int RTN_ENTRY_LO   = 132;
  localparam int RTN_INVID_HI   = 111;
  localparam int RTN_INVID_LO   = 104;
  localparam int RTN_BASE_HI    = 100;
  localparam int RTN_BASE_LO    = 96;
  localparam int RTN_PAIRS_W    = 12;

  localparam logic [1:0] RTN_FILL    = 2'd0;
  localparam logic [1:0] RTN_ACK     = 2'd1;
  localparam logic [1:0] RTN_INV     = 2'd2;

  // Crossbar credits and responder
  localparam int XBAR_REQ_CREDITS = 8;
  localparam int XBAR_ACK_CREDITS = 8;
  localparam int INV_QUEUE_DEPTH  = 16;
  localparam int INV_ID_W         = 8;

  // Per-core request queue, sized to its credit loop
  localparam int REQ_QUEUE_DEPTH  = 9;

  // Cycles after a partition reset during which inv_done is forced
  localparam int INV_GUARD        = 4;

  // Arbiter head ages, in cycles since enqueue
  localparam int AGE_W            = 8;
  localparam int AGE_LIMIT        = 64;

  // Fill queue
  localparam int FILLQ_DEPTH      = 64;
  localparam int FILLQ_LOAD_SHARE = 8;

endpackage
