// ======================================================================
// part_valid.sv  L1 valid bits, 128 sets by four ways
// ======================================================================

module part_valid
  import dcu_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,

  // Lookup in P1 and check in P3
  input  logic [SET_W-1:0]          lookup_set,
  output logic [WAYS-1:0]           lookup_valid,
  input  logic [SET_W-1:0]          check_set,
  output logic [WAYS-1:0]           check_valid,

  // Fill install
  input  logic                      install,
  input  logic [SET_W-1:0]          install_set,
  input  logic [1:0]                install_way,

  // Victim and parity clears from P3
  input  logic [SET_W-1:0]          local_set,
  input  logic [WAYS-1:0]           local_ways,

  // Invalidation pairs of this core
  input  logic                      inv_valid,
  input  logic [SET_W-3:0]          inv_base,
  input  logic [3:0]                inv_pair_valid,
  input  logic [3:0][1:0]           inv_pair_way
);

  logic [SETS-1:0][WAYS-1:0] valid;
  logic [SETS-1:0][WAYS-1:0] valid_next;
  logic [SETS-1:0][WAYS-1:0] install_hit;
  logic [SETS-1:0][WAYS-1:0] inv_hit;
  logic [SETS-1:0][WAYS-1:0] local_hit;

  // Next state
  // A clear wins over an install on the same edge.
  always_comb begin
    for (int s = 0; s < SETS; s++) begin
      for (int w = 0; w < WAYS; w++) begin
        install_hit[s][w] = install && (install_set == SET_W'(s)) && (install_way == 2'(w));
        inv_hit[s][w] = inv_valid && (inv_base == s[SET_W-1:2]) && inv_pair_valid[s[1:0]] && (inv_pair_way[s[1:0]] == 2'(w));
        local_hit[s][w] = (local_set == SET_W'(s)) && local_ways[w];
        valid_next[s][w] = (valid[s][w] || install_hit[s][w]) && !inv_hit[s][w] && !local_hit[s][w];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= valid_next;
    end
  end

  // Read ports
  assign lookup_valid = valid[lookup_set];
  assign check_valid  = valid[check_set];

endmodule
