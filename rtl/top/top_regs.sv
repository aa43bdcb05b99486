// ======================================================================
// top_regs.sv  Register port and its clk_core crossing
// ======================================================================

module top_regs
  import dcu_pkg::*;
(
  // Register port, clk_reg
  input  logic                clk_reg,
  input  logic                reg_rst_n,
  input  logic                reg_req,
  output logic                reg_ack,
  input  logic                reg_write,
  input  logic [7:0]          reg_addr,
  input  logic [31:0]         reg_wdata,
  output logic [31:0]         reg_rdata,

  // Register state, clk_core
  input  logic                clk_core,
  input  logic                core_rst_n,
  output logic [CORES-1:0]    clamp,
  output logic [CORES-1:0]    part_reset,

  // Status
  input  logic [CORES-1:0]    in_reset,
  input  logic [CORES-1:0]    busy,
  input  logic                miss
);

  localparam logic [7:0]  ADDR_CLAMP      = 8'h00;
  localparam logic [7:0]  ADDR_PART_RESET = 8'h04;
  localparam logic [7:0]  ADDR_STATUS     = 8'h08;
  localparam logic [7:0]  ADDR_ID         = 8'h0c;
  localparam logic [31:0] ID_VALUE        = 32'h0dc0_0001;
  localparam int          STATUS_MISS     = 16;

  // ======================================================================
  // clk_reg side
  // ======================================================================

  typedef enum logic [1:0] {
    IDLE,
    BUSY,
    DONE
  } state_t;

  state_t       state;
  logic         xfer_req;
  logic         xfer_ack;
  logic         core_ack;
  logic [31:0]  core_rdata;
  logic         hold_write;
  logic [7:0]   hold_addr;
  logic [31:0]  hold_wdata;

  // The acknowledge reads as high while clk_reg is in reset, so no new
  // access starts until the clk_core side has seen the last one end.
  sync_bit #(
    .RESET_VALUE (1'b1)
  ) u_ack_sync (
    .clk      (clk_reg),
    .rst_n    (reg_rst_n),
    .async_in (core_ack),
    .sync_out (xfer_ack)
  );

  // The held access has no reset, so a clk_reg reset never changes it
  // while clk_core may still be reading it.
  always_ff @(posedge clk_reg) begin
    if (state == IDLE && !xfer_ack) begin
      hold_write <= reg_write;
      hold_addr  <= reg_addr;
      hold_wdata <= reg_wdata;
    end
  end

  // Four-phase handshake
  always_ff @(posedge clk_reg) begin
    if (!reg_rst_n) begin
      state     <= IDLE;
      xfer_req  <= 1'b0;
      reg_ack   <= 1'b0;
      reg_rdata <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (reg_req && !xfer_ack) begin
            xfer_req <= 1'b1;
            state    <= BUSY;
          end
        end
        BUSY: begin
          if (xfer_ack) begin
            xfer_req  <= 1'b0;
            reg_ack   <= 1'b1;
            reg_rdata <= core_rdata;
            state     <= DONE;
          end
        end
        DONE: begin
          if (!reg_req) begin
            reg_ack <= 1'b0;
            state   <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // ======================================================================
  // clk_core side
  // ======================================================================

  logic xfer_seen;
  logic access;

  sync_bit u_req_sync (
    .clk      (clk_core),
    .rst_n    (core_rst_n),
    .async_in (xfer_req),
    .sync_out (xfer_seen)
  );

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      core_ack <= 1'b0;
    end else begin
      core_ack <= xfer_seen;
    end
  end

  // One cycle per access. After a clk_core reset a request still held
  // is seen again and its access repeated.
  assign access = xfer_seen && !core_ack;

  // ----------------------------------------------------------------------
  // Registers
  // ----------------------------------------------------------------------

  logic             write_clamp;
  logic             write_part_reset;
  logic             clear_miss;
  logic             miss_flag;
  logic [CORES-1:0] clamp_bits;
  logic [CORES-1:0] reset_bits;

  assign write_clamp      = access && hold_write && (hold_addr == ADDR_CLAMP);
  assign write_part_reset = access && hold_write && (hold_addr == ADDR_PART_RESET);
  assign clear_miss       = access && hold_write && (hold_addr == ADDR_STATUS) && hold_wdata[STATUS_MISS];

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      clamp_bits <= '1;
      reset_bits <= '1;
    end else begin
      if (write_clamp) begin
        clamp_bits <= hold_wdata[CORES-1:0];
      end
      if (write_part_reset) begin
        reset_bits <= hold_wdata[CORES-1:0];
      end
    end
  end

  // CLAMP and PART_RESET leave through flops of their own, so the write
  // and read selects share no gate with the clamp enables along the strips
  // or with the drain logic in the east column.
  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      clamp      <= '1;
      part_reset <= '1;
    end else begin
      clamp      <= clamp_bits;
      part_reset <= reset_bits;
    end
  end

  // A miss in the same cycle as the clear stays set.
  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      miss_flag <= 1'b0;
    end else begin
      miss_flag <= miss || (miss_flag && !clear_miss);
    end
  end

  // ----------------------------------------------------------------------
  // Read data
  // ----------------------------------------------------------------------

  logic [31:0]       read_value;
  logic [CORES-1:0]  status_reset;
  logic [CORES-1:0]  status_busy;

  // The status sources stand in the east column. They are registered
  // here first, so the read select and its address decode stay in the
  // west strip.
  always_ff @(posedge clk_core) begin
    status_reset <= in_reset;
    status_busy  <= busy;
  end

  always_comb begin
    read_value = '0;
    case (hold_addr)
      ADDR_CLAMP: begin
        read_value[CORES-1:0] = clamp_bits;
      end
      ADDR_PART_RESET: begin
        read_value[CORES-1:0] = reset_bits;
      end
      ADDR_STATUS: begin
        read_value[CORES-1:0]         = status_reset;
        read_value[2*CORES-1:CORES]   = status_busy;
        read_value[STATUS_MISS]       = miss_flag;
      end
      ADDR_ID: begin
        read_value = ID_VALUE;
      end
      default: begin
        read_value = '0;
      end
    endcase
  end

  // Loaded only by an access and held until the next, so clk_reg takes
  // it while it is stable. It has no reset for the same reason.
  always_ff @(posedge clk_core) begin
    if (access) begin
      core_rdata <= hold_write ? '0 : read_value;
    end
  end

endmodule
