// ============================================================================
// fakeregfile_64x64.v : behavioural model with the macro's LEF pins
// ============================================================================
module fakeregfile_64x64 (
  output reg  [63:0] rdata_out,
  input  wire [5:0]  raddr_in,
  input  wire        ren_in,
  input  wire [63:0] wdata_in,
  input  wire [5:0]  waddr_in,
  input  wire        wen_in,
  input  wire [63:0] wmask_in,
  input  wire        rclk,
  input  wire        wclk
);

  reg [63:0] mem [0:63];

  // Coupling fault for the testbench, off unless the plusarg macro_fault is
  // given: a write that takes bit 0 of row 1 from 1 to 0 also sets bit 0 of
  // row 2. March C- finds it only in its last element (up r0), because the
  // descending r1 w0 before it writes row 2 ahead of row 1. A run that skips
  // that element, or reaches row 1 before row 2 going down, passes.
  // +macro_fault puts it in every macro. +macro_fault=MASK (hex) puts it in
  // the macros whose BIST fail bits are set in MASK, and each macro finds its
  // own bit from its instance path (cluster k, bank b, macro m: 12k + 3b + m;
  // buffer macro m: 48 + m).
  reg        fault_on;
  reg [55:0] fault_mask;
  integer    fail_bit;
  string     path;

  function integer digit_after(input string text, input string key);
    integer i;
    begin
      digit_after = 0;
      for (i = 0; i + key.len() < text.len(); i = i + 1) begin
        if (text.substr(i, i + key.len() - 1) == key) begin
          digit_after = text.getc(i + key.len()) - 8'd48;
        end
      end
    end
  endfunction

  initial begin
    path     = $sformatf("%m");
    fail_bit = 48 + digit_after(path, "g_macro[");
    if ($value$plusargs("macro_fault=%h", fault_mask)) begin
      fault_on = fault_mask[fail_bit];
    end else begin
      fault_on = $test$plusargs("macro_fault");
    end
  end

  // masked write; a read at the same edge returns the old word
  always @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= (wdata_in & wmask_in) | (mem[waddr_in] & ~wmask_in);
      if (fault_on && waddr_in == 6'd1 && mem[1][0] && wmask_in[0] && !wdata_in[0]) begin
        mem[2][0] <= 1'b1;
      end
    end
  end

  always @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= mem[raddr_in];
    end
  end

endmodule
