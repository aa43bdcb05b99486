// ======================================================================
// regs_tb.sv  Read data of the register crossing across a clk_core reset
// ======================================================================

// top_regs alone, with clk_reg at 10 ns and clk_core at 1.111 ns. The
// host reads CLAMP (0x00) or STATUS while core_rst_n is asserted for
// 1 to 20 clk_core cycles, from the cycle in which reg_req rises to
// START_MAX cycles later, at PHASES phases of clk_core against clk_reg.
// core_rst_n changes just after a clk_core edge, as the output of the
// top's reset synchronizer does.
//
// Clamper-DCU specification, section 5.2: core_rdata is launched with
// the acknowledge level, stays stable for at least two clk_reg cycles
// after that level is seen and is timed with a maximum delay of one
// clk_core period. At every clk_reg edge at which reg_ack rises, and so
// reg_rdata is loaded, the bench fails
//   - a late change: core_rdata changed less than one clk_core period
//     before the edge;
//   - a change after the acknowledge was seen: core_rdata changed after
//     the first clk_reg edge at which core_ack was high in the access.
// Every read must also return a value that the register held during the
// access, and reg_rdata must be the word that core_rdata held.

`timescale 1ns / 1ps

module regs_tb;

  import dcu_pkg::*;

  localparam real CORE_PERIOD = 1.111;
  localparam real REG_PERIOD  = 10.0;
  localparam real DRIVE_DELAY = 0.05;
  localparam real HOST_DELAY  = 1.0;
  localparam int  PHASES      = 6;
  localparam int  START_MAX   = 36;
  localparam int  LENGTH_MIN  = 1;
  localparam int  LENGTH_MAX  = 20;
  localparam int  ACK_LIMIT   = 60;
  localparam int  REPORTS     = 6;

  localparam logic [7:0] ADDR_CLAMP  = 8'h00;
  localparam logic [7:0] ADDR_STATUS = 8'h08;

  // ----------------------------------------------------------------------
  // Clocks
  // ----------------------------------------------------------------------

  logic clk_reg  = 1'b0;
  logic clk_core = 1'b0;
  real  core_stretch = 0.0;
  real  core_edge_at = 0.0;

  initial begin
    #3.3;
    forever #(REG_PERIOD / 2.0) clk_reg = !clk_reg;
  end

  // A stretch lengthens one low phase, which moves clk_core against
  // clk_reg. The two periods are nearly commensurate (9 x 1.111 ns is
  // 9.999 ns), so the phase then holds for a whole trial.
  initial begin
    forever begin
      #(CORE_PERIOD / 2.0);
      clk_core = 1'b1;
      core_edge_at = $realtime;
      #(CORE_PERIOD / 2.0);
      clk_core = 1'b0;
      if (core_stretch > 0.0) begin
        #(core_stretch);
        core_stretch = 0.0;
      end
    end
  end

  // ----------------------------------------------------------------------
  // Unit and its ports
  // ----------------------------------------------------------------------

  logic               reg_rst_n  = 1'b0;
  logic               reg_req    = 1'b0;
  logic               reg_ack;
  logic               reg_write  = 1'b0;
  logic [7:0]         reg_addr   = '0;
  logic [31:0]        reg_wdata  = '0;
  logic [31:0]        reg_rdata;
  logic               core_rst_n = 1'b0;
  logic               test_mode  = 1'b0;
  logic [CORES-1:0]   clamp;
  logic [CORES-1:0]   part_reset;
  logic [CORES-1:0]   in_reset   = '1;
  logic [CORES-1:0]   busy       = '0;
  logic               miss       = 1'b0;

  // Release 1.2.1 adds test_mode, which .* leaves out where the unit
  // has no such port.
  top_regs dut (.*);

  // ----------------------------------------------------------------------
  // Records
  // ----------------------------------------------------------------------

  int  trials;
  int  reads_clamp;
  int  reads_status;
  int  cut_trials;
  int  late_changes;
  int  seen_changes;
  int  other_errors;
  int  reports;
  int  late_reports;
  int  late_by_length [LENGTH_MIN:LENGTH_MAX];
  int  length_now;
  int  seen_reports;
  real margin_min = 1.0e9;

  string       label;
  bit          active;
  bit          ack_seen;
  real         ack_seen_at;
  real         changed_at = -1.0e9;
  logic [31:0] changed_from;
  logic [31:0] word;
  logic [31:0] held [$];
  logic [7:0]  read_addr;

  function automatic void other(string message);
    other_errors++;
    if (reports < REPORTS) begin
      reports++;
      $display("ERROR %s: %s", label, message);
    end
  endfunction

  // The last change of the word and the value it left
  always @(dut.core_rdata) begin
    changed_at   = $realtime;
    changed_from = word;
    word         = dut.core_rdata;
  end

  // The first clk_reg edge of the access at which the acknowledge level
  // is high, as the first stage of the synchronizer takes it
  always @(posedge clk_reg) begin
    if (reg_req === 1'b1 && !ack_seen && dut.core_ack === 1'b1) begin
      ack_seen    = 1'b1;
      ack_seen_at = $realtime;
    end
  end

  // Values that the register read holds during the access
  always @(posedge clk_core) begin
    if (active) begin
      held.push_back(read_addr == ADDR_CLAMP ? 32'(clamp) : {15'd0, 1'b0, busy, in_reset});
    end
  end

  // The edge that loads reg_rdata
  always @(posedge reg_ack) begin
    real edge_at;
    real margin;
    edge_at = $realtime;
    #0.001;
    margin = edge_at - changed_at;
    if (margin < margin_min) begin
      margin_min = margin;
    end
    if (margin < CORE_PERIOD) begin
      late_changes++;
      late_by_length[length_now]++;
      if (late_reports < REPORTS) begin
        late_reports++;
        $display("ERROR %s: core_rdata %h -> %h at %0.3f ns, %0.3f ns before the clk_reg edge at %0.3f ns that loads reg_rdata",
                 label, changed_from, word, changed_at, margin, edge_at);
      end
    end
    if (ack_seen && changed_at > ack_seen_at) begin
      seen_changes++;
      if (seen_reports < REPORTS) begin
        seen_reports++;
        $display("ERROR %s: core_rdata %h -> %h at %0.3f ns, after the acknowledge was seen at %0.3f ns and before the load at %0.3f ns",
                 label, changed_from, word, changed_at, ack_seen_at, edge_at);
      end
    end
    if (margin > 0.0 && reg_rdata !== word) begin
      other($sformatf("reg_rdata %h loaded while core_rdata held %h", reg_rdata, word));
    end
  end

  // ----------------------------------------------------------------------
  // Host
  // ----------------------------------------------------------------------

  // Four-phase access, driven just after clk_reg edges
  task automatic access(input bit write, input logic [7:0] addr, input logic [31:0] wdata,
                        output logic [31:0] rdata);
    int n;
    rdata = 'x;
    @(posedge clk_reg);
    #(HOST_DELAY);
    reg_write = write;
    reg_addr  = addr;
    reg_wdata = wdata;
    ack_seen  = 1'b0;
    reg_req   = 1'b1;
    n = 0;
    while (reg_ack !== 1'b1) begin
      @(posedge clk_reg);
      n++;
      if (n > ACK_LIMIT) begin
        other($sformatf("access to %h not acknowledged in %0d clk_reg cycles", addr, ACK_LIMIT));
        reg_req = 1'b0;
        return;
      end
    end
    #(HOST_DELAY);
    rdata   = reg_rdata;
    reg_req = 1'b0;
    n = 0;
    while (reg_ack !== 1'b0) begin
      @(posedge clk_reg);
      n++;
      if (n > ACK_LIMIT) begin
        other("reg_ack stayed high after the request fell");
        return;
      end
    end
  endtask

  // Moves clk_core so that each clk_reg edge falls phase ns after a
  // clk_core edge
  task automatic set_phase(real phase);
    real offset;
    @(posedge clk_reg);
    offset = $realtime - core_edge_at;
    core_stretch = offset - phase;
    while (core_stretch <= 0.0) begin
      core_stretch = core_stretch + CORE_PERIOD;
    end
    repeat (2) @(posedge clk_core);
  endtask

  // One read with a clk_core reset of length cycles, start cycles after
  // reg_req rises
  task automatic trial(logic [7:0] addr, int start, int length, int phase);
    logic [31:0] rdata;
    logic [31:0] ignored;
    logic [CORES-1:0] first;
    logic [CORES-1:0] second;
    string name;
    bit legal;
    name  = "STATUS";
    if (addr == ADDR_CLAMP) begin
      name = "CLAMP";
    end
    label = $sformatf("phase %0d start %0d length %0d, read of %s", phase, start, length, name);
    length_now = length;
    set_phase(CORE_PERIOD * (real'(phase) + 0.5) / real'(PHASES));
    access(1'b1, ADDR_CLAMP, 32'h0000_0000, ignored);
    first    = 8'(trials * 37 + 5);
    second   = ~first;
    in_reset = first;
    busy     = second;
    @(posedge clk_core);
    #(DRIVE_DELAY);
    held.delete();
    read_addr = addr;
    active    = 1'b1;
    fork
      access(1'b0, addr, 32'h0, rdata);
      begin
        wait (reg_req === 1'b1);
        repeat (start + 1) @(posedge clk_core);
        #(DRIVE_DELAY);
        if ((ack_seen || dut.core_ack === 1'b1) && reg_ack !== 1'b1) begin
          cut_trials++;
        end
        core_rst_n = 1'b0;
        in_reset   = second;
        busy       = first;
        repeat (length) @(posedge clk_core);
        #(DRIVE_DELAY);
        core_rst_n = 1'b1;
      end
    join
    active = 1'b0;
    legal = 1'b0;
    foreach (held[i]) begin
      if (held[i] === rdata) begin
        legal = 1'b1;
      end
    end
    if (!legal) begin
      other($sformatf("read returned %h, a value that the register never held during the access", rdata));
    end
    trials++;
    if (addr == ADDR_CLAMP) begin
      reads_clamp++;
    end else begin
      reads_status++;
    end
    repeat (4) @(posedge clk_core);
  endtask

  // ----------------------------------------------------------------------
  // Sweep
  // ----------------------------------------------------------------------

  initial begin
    label = "reset";
    repeat (4) @(posedge clk_reg);
    #(HOST_DELAY);
    reg_rst_n  = 1'b1;
    core_rst_n = 1'b1;
    repeat (4) @(posedge clk_reg);
    for (int length = LENGTH_MIN; length <= LENGTH_MAX; length++) begin
      for (int start = 0; start <= START_MAX; start++) begin
        for (int phase = 0; phase < PHASES; phase++) begin
          trial((start + phase) % 2 == 0 ? ADDR_CLAMP : ADDR_STATUS, start, length, phase);
        end
      end
    end
    if (cut_trials == 0) begin
      other("no reset fell between the read on clk_core and reg_ack");
    end
    if (late_changes > 0) begin
      string counts;
      counts = "";
      for (int length = LENGTH_MIN; length <= LENGTH_MAX; length++) begin
        if (late_by_length[length] > 0) begin
          counts = {counts, $sformatf(" %0d:%0d", length, late_by_length[length])};
        end
      end
      $display("late changes by reset length in cycles:%s", counts);
    end
    if (late_changes + seen_changes + other_errors > 0) begin
      $fatal(1, "REGS-BENCH FAIL: %0d late changes and %0d changes after the acknowledge was seen in %0d trials, %0d other errors (%0d resets between the read and reg_ack, smallest margin %0.3f ns)",
             late_changes, seen_changes, trials, other_errors, cut_trials, margin_min);
    end
    $display("REGS-BENCH PASS: %0d trials, %0d reads of CLAMP and %0d of STATUS, %0d resets between the read and reg_ack, core_rdata stable at least %0.3f ns before each load",
             trials, reads_clamp, reads_status, cut_trials, margin_min);
    $finish;
  end

  initial begin
    #20ms;
    $fatal(1, "REGS-BENCH FAIL: time-out");
  end

endmodule
