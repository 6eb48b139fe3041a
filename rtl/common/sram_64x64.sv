// ============================================================================
// sram_64x64.sv : wrapper for the 64 x 64 two-port register-file macro
// ============================================================================
module sram_64x64 (
  input  logic        clk,
  input  logic        ren,
  input  logic [5:0]  raddr,
  output logic [63:0] rdata,
  input  logic        wen,
  input  logic [5:0]  waddr,
  input  logic [63:0] wdata,
  input  logic [63:0] wmask
);

  fakeregfile_64x64 u_macro (
    .rdata_out (rdata),
    .raddr_in  (raddr),
    .ren_in    (ren),
    .wdata_in  (wdata),
    .waddr_in  (waddr),
    .wen_in    (wen),
    .wmask_in  (wmask),
    .rclk      (clk),
    .wclk      (clk)
  );

endmodule
