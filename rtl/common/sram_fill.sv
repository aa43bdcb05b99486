// ======================================================================
// sram_fill.sv  Fill queue payload, 64 x 64, one read and one write port
// ======================================================================

module sram_fill (
  input  logic        clk,
  input  logic        read,
  input  logic [5:0]  read_addr,
  output logic [63:0] rdata,
  input  logic        write,
  input  logic [5:0]  write_addr,
  input  logic [63:0] wdata
);

  fakeregfile_64x64 u_macro (
    .rclk      (clk),
    .wclk      (clk),
    .ren_in    (read),
    .raddr_in  (read_addr),
    .rdata_out (rdata),
    .wen_in    (write),
    .waddr_in  (write_addr),
    .wdata_in  (wdata),
    .wmask_in  ({64{1'b1}})
  );

endmodule
