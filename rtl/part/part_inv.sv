// ======================================================================
// part_inv.sv  Invalidation matcher against entries and pipeline
// ======================================================================

module part_inv
  import dcu_pkg::*;
#(
  parameter int SAB_DEPTH = 6
) (
  // Invalidation pairs of this core
  input  logic                                       inv_valid,
  input  logic [SET_W-3:0]                           inv_base,
  input  logic [3:0]                                 inv_pair_valid,
  input  logic [3:0][1:0]                            inv_pair_way,

  // Victim and parity clears from P3
  input  logic [SET_W-1:0]                           local_set,
  input  logic [WAYS-1:0]                            local_ways,

  // Load-miss entries
  input  logic [THREADS-1:0]                         lmb_valid,
  input  logic [THREADS-1:0][SET_W-1:0]              lmb_set,
  input  logic [THREADS-1:0][1:0]                    lmb_way,
  output logic [THREADS-1:0]                         lmb_mark,

  // Store entries that hit
  input  logic [THREADS*SAB_DEPTH-1:0]               sab_valid,
  input  logic [THREADS*SAB_DEPTH-1:0][SET_W-1:0]    sab_set,
  input  logic [THREADS*SAB_DEPTH-1:0][1:0]          sab_way,
  output logic [THREADS*SAB_DEPTH-1:0]               sab_mark,

  // Requests in P1, P2 and P3
  input  logic [2:0][SET_W-1:0]                      stage_set,
  output logic [2:0][WAYS-1:0]                       stage_clear
);

  localparam int ENTRIES = THREADS * SAB_DEPTH;

  // Ways that the invalidation clears in one set
  function automatic logic [WAYS-1:0] cleared_ways(input logic [SET_W-1:0] set);
    logic [1:0] pair;
    pair = set[1:0];
    cleared_ways = '0;
    if (inv_valid && (inv_base == set[SET_W-1:2]) && inv_pair_valid[pair]) begin
      cleared_ways[inv_pair_way[pair]] = 1'b1;
    end
  endfunction

  logic [THREADS-1:0][WAYS-1:0] lmb_cleared;
  logic [ENTRIES-1:0][WAYS-1:0] sab_cleared;
  logic [ENTRIES-1:0]           sab_local;

  // Load-miss entries
  always_comb begin
    for (int t = 0; t < THREADS; t++) begin
      lmb_cleared[t] = cleared_ways(lmb_set[t]);
      lmb_mark[t] = lmb_valid[t] && lmb_cleared[t][lmb_way[t]];
    end
  end

  // Store entries
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      sab_cleared[i] = cleared_ways(sab_set[i]);
      sab_local[i] = (sab_set[i] == local_set) && local_ways[sab_way[i]];
      sab_mark[i] = sab_valid[i] && (sab_cleared[i][sab_way[i]] || sab_local[i]);
    end
  end

  // Pipeline stages
  always_comb begin
    for (int s = 0; s < 3; s++) begin
      stage_clear[s] = cleared_ways(stage_set[s]);
    end
  end

endmodule
