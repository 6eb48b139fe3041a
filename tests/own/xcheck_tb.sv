// ============================================================================
// xcheck_tb.sv : control outputs known after reset
// ============================================================================
`timescale 1ns/1ps
module xcheck_tb;
  import vexec_pkg::*;

  localparam real CLK_NS      = 1.111;
  localparam real RING_NS     = 10.0;
  localparam real TCK_NS      = 40.0;
  localparam int  RESET_RINGS = 20;
  localparam int  IDLE_CYCLES = 2000;

  // ---------------------------------------------------------------- ports
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic tck = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic trst_n = 1'b0;

  logic [CLUSTERS-1:0]             op_valid = '0;
  logic                            op_stall;
  logic [CLUSTERS*MAC_OP_BITS-1:0] op_mac_op = '0;
  logic [CLUSTERS*REG_BITS-1:0]    op_mac_dst = '0;
  logic [CLUSTERS*SRC_BITS-1:0]    op_mac_src_a = '0;
  logic [CLUSTERS*SRC_BITS-1:0]    op_mac_src_b = '0;
  logic [CLUSTERS*SHIFT_BITS-1:0]  op_mac_shift = '0;
  logic [CLUSTERS*LANES-1:0]       op_mac_mask = '0;
  logic [CLUSTERS*ALU_OP_BITS-1:0] op_alu_op = '0;
  logic [CLUSTERS*SRC_BITS-1:0]    op_alu_dst = '0;
  logic [CLUSTERS*SRC_BITS-1:0]    op_alu_src_a = '0;
  logic [CLUSTERS*SRC_BITS-1:0]    op_alu_src_b = '0;
  logic [CLUSTERS*IMM_BITS-1:0]    op_alu_imm = '0;
  logic [CLUSTERS-1:0]             op_alu_sout = '0;
  logic [CLUSTERS*LANES-1:0]       op_alu_mask = '0;
  logic [CLUSTERS-1:0]             op_sin_en = '0;
  logic [CLUSTERS*REG_BITS-1:0]    op_sin_dst = '0;
  logic [CLUSTERS*LANES-1:0]       op_sin_mask = '0;

  logic                            sin_valid = 1'b0;
  logic [BEAT_BITS-1:0]            sin_data = '0;
  logic                            sin_ready;
  logic                            sout_valid;
  logic [BEAT_BITS-1:0]            sout_data;
  logic                            sout_ready = 1'b0;

  logic                            ring_in_valid = 1'b0;
  logic                            ring_in_ready;
  logic [1:0]                      ring_in_cmd = '0;
  logic [15:0]                     ring_in_addr = '0;
  logic [31:0]                     ring_in_data = '0;
  logic                            ring_out_valid;
  logic                            ring_out_ready = 1'b0;
  logic [1:0]                      ring_out_cmd;
  logic [15:0]                     ring_out_addr;
  logic [31:0]                     ring_out_data;

  logic                            tms = 1'b1;
  logic                            tdi = 1'b0;
  logic                            tdo;
  logic                            test_mode = 1'b0;
  logic                            scan_en = 1'b0;

  always #(CLK_NS / 2.0) clk = ~clk;
  always #(RING_NS / 2.0) ring_clk = ~ring_clk;
  always #(TCK_NS / 2.0) tck = ~tck;

  vexec dut (
    .*,
    .scan_in  ('0),
    .scan_out ()
  );

  // ---------------------------------------------------------------- checks
  string window = "";
  int    failures = 0;
  int    seen [string];

  task automatic judge(input string name, input logic [1:0] value, input int width);
    string shown;
    shown = (width == 1) ? $sformatf("%b", value[0]) : $sformatf("%b", value);
    if ($isunknown(width == 1 ? value[0] : value) && !seen.exists(name)) begin
      seen[name] = 1;
      failures++;
      $display("XCHECK FAIL: %s is %s %s at %0t ps", name, shown, window, $time);
    end
  endtask

  always @(negedge clk) begin
    if (window != "") begin
      judge("op_stall", op_stall, 1);
      judge("sin_ready", sin_ready, 1);
      judge("sout_valid", sout_valid, 1);
      judge("ring_in_ready", ring_in_ready, 1);
      judge("ring_out_valid", ring_out_valid, 1);
      judge("ring_out_cmd", ring_out_cmd, 2);
      judge("tdo", tdo, 1);
    end
  end

  // ---------------------------------------------------------------- sequence
  // The checks start once every reset has been asserted for a few cycles of
  // the slowest clock, and go on through the idle run after the release.
  initial begin
    repeat (RESET_RINGS) @(posedge ring_clk);
    repeat (2) @(posedge tck);
    window = "in reset";
    repeat (RESET_RINGS) @(posedge ring_clk);

    @(negedge tck);
    rst_n      = 1'b1;
    ring_rst_n = 1'b1;
    trst_n     = 1'b1;
    window     = "after reset";
    @(negedge tck);
    tms = 1'b0;
    repeat (IDLE_CYCLES) @(posedge clk);

    window = "";
    if (failures == 0) begin
      $display("XCHECK PASS: %0d idle cycles", IDLE_CYCLES);
    end else begin
      $error("XCHECK FAIL: %0d outputs unknown", failures);
    end
    $finish;
  end

endmodule
