// ============================================================================
// bist_tb.sv : memory BIST started and read back through the TAP
// ============================================================================
`timescale 1ns/1ps
module bist_tb;
  import vexec_pkg::*;

  localparam real CLK_NS       = 1.111;
  localparam real RING_NS      = 10.0;
  localparam real TCK_NS       = 40.0;
  localparam int  CYCLE_LIMIT  = 50000;
  localparam int  POLL_LIMIT   = 20;
  localparam int  STATUS_BITS  = 58;
  localparam int  MACROS       = 56;

  localparam logic [3:0] IR_BIST_CTRL   = 4'b0010;
  localparam logic [3:0] IR_BIST_STATUS = 4'b0011;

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
  logic                            sout_ready = 1'b1;

  logic                            ring_in_valid = 1'b0;
  logic                            ring_in_ready;
  logic [1:0]                      ring_in_cmd = '0;
  logic [15:0]                     ring_in_addr = '0;
  logic [31:0]                     ring_in_data = '0;
  logic                            ring_out_valid;
  logic                            ring_out_ready = 1'b1;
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

  // ---------------------------------------------------------------- cycle count
  logic counting = 1'b0;
  int   cycles = 0;

  always @(posedge clk) begin
    if (counting) begin
      cycles++;
    end
  end

  // ---------------------------------------------------------------- TAP access
  // TMS and TDI change at the falling edge of TCK, TDO is taken at the rising.
  int failures = 0;

  task automatic fail(input string message);
    failures++;
    $display("BIST FAIL: %s", message);
  endtask

  task automatic clock_bit(input logic mode, input logic data, output logic sampled);
    @(negedge tck);
    tms = mode;
    tdi = data;
    @(posedge tck);
    sampled = tdo;
  endtask

  task automatic move(input logic mode);
    logic unused;
    clock_bit(mode, 1'b0, unused);
  endtask

  // From Run-Test/Idle through Shift-IR and back to Run-Test/Idle.
  task automatic load_ir(input logic [3:0] code);
    logic [3:0] captured;
    move(1'b1);
    move(1'b1);
    move(1'b0);
    move(1'b0);
    for (int i = 0; i < 4; i++) begin
      clock_bit(i == 3, code[i], captured[i]);
    end
    move(1'b1);
    move(1'b0);
    if (captured !== 4'b0001) begin
      fail($sformatf("instruction register captured %b, not 0001", captured));
    end
  endtask

  // From Run-Test/Idle through Shift-DR and back, LSB first.
  task automatic shift_dr(input int length, input logic [63:0] data_in, output logic [63:0] data_out);
    data_out = '0;
    move(1'b1);
    move(1'b0);
    move(1'b0);
    for (int i = 0; i < length; i++) begin
      clock_bit(i == length - 1, data_in[i], data_out[i]);
    end
    move(1'b1);
    move(1'b0);
  endtask

  // ---------------------------------------------------------------- sequence
  logic [63:0] unused_out;
  logic [63:0] status;
  logic        running;
  logic        done;
  logic [MACROS-1:0] fail_bits;
  int          polls;

  initial begin
    repeat (20) @(posedge ring_clk);
    @(negedge tck);
    rst_n      = 1'b1;
    ring_rst_n = 1'b1;
    trst_n     = 1'b1;
    repeat (4) @(posedge tck);

    // Test-Logic-Reset by TMS, then Run-Test/Idle
    repeat (5) move(1'b1);
    move(1'b0);

    // The count runs from the instruction scan that starts the run to the
    // status read that returns done, so it holds the TAP access too.
    counting = 1'b1;
    load_ir(IR_BIST_CTRL);
    shift_dr(1, 64'd1, unused_out);
    load_ir(IR_BIST_STATUS);

    polls = 0;
    do begin
      shift_dr(STATUS_BITS, '0, status);
      polls++;
      running   = status[57];
      done      = status[56];
      fail_bits = status[MACROS-1:0];
    end while (done !== 1'b1 && polls < POLL_LIMIT);
    counting = 1'b0;

    $display("FIGURE bist_cycles %0d", cycles);
    $display("BIST status after %0d reads: running %b done %b fail %h", polls, running, done, fail_bits);

    if (done !== 1'b1) begin
      fail($sformatf("done not read back after %0d status reads", polls));
    end
    if (running !== 1'b0) begin
      fail($sformatf("running is %b at done", running));
    end
    if (fail_bits !== '0) begin
      for (int m = 0; m < MACROS; m++) begin
        if (fail_bits[m] !== 1'b0) begin
          fail($sformatf("macro %0d (%s) reads %b", m,
                         m < 48 ? $sformatf("cluster %0d macro %0d", m / 12, m % 12)
                                : $sformatf("buffer macro %0d", m - 48), fail_bits[m]));
        end
      end
    end
    if (cycles >= CYCLE_LIMIT) begin
      fail($sformatf("%0d cycles, limit %0d", cycles, CYCLE_LIMIT));
    end

    if (failures == 0) begin
      $display("BIST PASS: 56 macros in %0d cycles", cycles);
    end else begin
      $error("BIST FAIL: %0d findings", failures);
    end
    $finish;
  end

endmodule
