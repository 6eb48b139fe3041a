// ============================================================================
// vexec_pkg.sv : block-wide parameters, field widths and opcodes
// ============================================================================
package vexec_pkg;

  // ---------------------------------------------------------------- sizing
  localparam int CLUSTERS        = 4;
  localparam int LANES           = 8;
  localparam int LANE_BITS       = 16;
  localparam int LANE_PBITS      = 17;
  localparam int VEC_BITS        = LANES * LANE_BITS;
  localparam int VEC_PBITS       = LANES * LANE_PBITS;
  localparam int REGS            = 128;
  localparam int REG_BITS        = 7;
  localparam int BANKS           = 4;
  localparam int BANK_ROWS       = 32;
  localparam int BANK_MACROS     = 3;
  localparam int ACC_BITS        = 40;
  localparam int MAC_LANES       = 8;
  localparam int OPERAND_SLOTS   = 4;

  localparam int BEAT_BITS       = CLUSTERS * VEC_BITS;
  localparam int SBUF_DEPTH      = 64;
  localparam int SBUF_MACROS     = 8;

  localparam int CLUSTER_CHAINS  = 11;
  localparam int TOP_CHAINS      = 21;
  localparam int SCAN_CHAINS_TOP = CLUSTERS * CLUSTER_CHAINS + TOP_CHAINS;

  // ---------------------------------------------------------------- field widths
  localparam int SRC_BITS        = 2 + REG_BITS;
  localparam int MAC_OP_BITS     = 3;
  localparam int ALU_OP_BITS     = 4;
  localparam int SHIFT_BITS      = 5;
  localparam int IMM_BITS        = 16;
  localparam int WDELAY_BITS     = 2;

  // ---------------------------------------------------------------- write delays
  // The third write of a bundle lands at W+2, or at W+3 at four MAC lanes,
  // where the product is written a cycle late. A slot keeps one holding
  // register for each cycle of delay. Counted from issue, W is cycle 6, and
  // four read cycles move every write three cycles later.
  localparam int MAX_WRITE_DELAY = (MAC_LANES == LANES) ? 2 : 3;
  localparam int LAST_WRITE_AT   = 6 + MAX_WRITE_DELAY + 3;

  // The ALU write waits only for the product, so it lands at most one cycle
  // after it and keeps one holding register less than stream-in.
  localparam int MAX_ALU_DELAY   = MAX_WRITE_DELAY - 1;
  localparam int ALU_WDELAY_BITS = $clog2(MAX_ALU_DELAY + 1);

  // ---------------------------------------------------------------- copy waits
  // A copy waits in its send register for up to 3 cycles, or 4 at four MAC
  // lanes. There one register written by the MAC, ALU and stream-in slots
  // lands at W+1 to W+3 and takes two receive cycles of its bank, so three
  // copies into that bank need waits 2 to 4.
  localparam int MAX_COPY_WAIT   = (MAC_LANES == LANES) ? 3 : 4;
  localparam int COPY_WAIT_BITS  = $clog2(MAX_COPY_WAIT + 1);

  // Latest switch and receive cycles of a copy after issue, at four read
  // cycles. The tables keep them from the next cycle on, one lower.
  localparam int LAST_SWITCH_AT  = 6 + 3 + MAX_COPY_WAIT;
  localparam int LAST_LAND_AT    = 8 + 3 + MAX_COPY_WAIT;
  localparam int SWITCH_TOP      = LAST_SWITCH_AT - 1;
  localparam int TABLE_TOP       = LAST_LAND_AT - 1;

  // ---------------------------------------------------------------- MAC opcodes
  localparam logic [2:0] MAC_NOP   = 3'd0;
  localparam logic [2:0] MAC_MUL   = 3'd1;
  localparam logic [2:0] MAC_MULLO = 3'd2;
  localparam logic [2:0] MAC_MACZ  = 3'd3;
  localparam logic [2:0] MAC_MAC   = 3'd4;
  localparam logic [2:0] MAC_MSU   = 3'd5;
  localparam logic [2:0] MAC_RDACC = 3'd6;

  // ---------------------------------------------------------------- ALU opcodes
  localparam logic [3:0] ALU_NOP   = 4'd0;
  localparam logic [3:0] ALU_ADD   = 4'd1;
  localparam logic [3:0] ALU_SUB   = 4'd2;
  localparam logic [3:0] ALU_ADDS  = 4'd3;
  localparam logic [3:0] ALU_SUBS  = 4'd4;
  localparam logic [3:0] ALU_SHL   = 4'd5;
  localparam logic [3:0] ALU_SHRA  = 4'd6;
  localparam logic [3:0] ALU_SHRL  = 4'd7;
  localparam logic [3:0] ALU_SAT   = 4'd8;
  localparam logic [3:0] ALU_SEL   = 4'd9;
  localparam logic [3:0] ALU_MIN   = 4'd10;
  localparam logic [3:0] ALU_MAX   = 4'd11;
  localparam logic [3:0] ALU_MOV   = 4'd12;
  localparam logic [3:0] ALU_MOVI  = 4'd13;
  localparam logic [3:0] ALU_ADDI  = 4'd14;

  // ---------------------------------------------------------------- ring
  localparam logic [1:0] RING_READ    = 2'd0;
  localparam logic [1:0] RING_WRITE   = 2'd1;
  localparam logic [1:0] RING_RESP_OK = 2'd2;
  localparam logic [1:0] RING_RESP_ERR= 2'd3;
  localparam logic [7:0] RING_WINDOW  = 8'hA0;
  localparam logic [31:0] RING_ID     = 32'h5646_0001;

  // ---------------------------------------------------------------- TAP
  localparam logic [3:0] TAP_IDCODE      = 4'b0001;
  localparam logic [3:0] TAP_BIST_CTRL   = 4'b0010;
  localparam logic [3:0] TAP_BIST_STATUS = 4'b0011;
  localparam logic [3:0] TAP_BYPASS      = 4'b1111;
  localparam logic [31:0] TAP_IDCODE_VALUE = 32'h0564_6001;

  // ---------------------------------------------------------------- source use
  function automatic logic mac_uses_ab(input logic [2:0] op);
    mac_uses_ab = (op == MAC_MUL) || (op == MAC_MULLO) || (op == MAC_MACZ) ||
                  (op == MAC_MAC) || (op == MAC_MSU);
  endfunction

  function automatic logic mac_writes_reg(input logic [2:0] op);
    mac_writes_reg = (op == MAC_MUL) || (op == MAC_MULLO) || (op == MAC_RDACC);
  endfunction

  function automatic logic alu_uses_a(input logic [3:0] op);
    alu_uses_a = (op != ALU_NOP) && (op != ALU_MOVI) && (op != 4'd15);
  endfunction

  function automatic logic alu_uses_b(input logic [3:0] op);
    alu_uses_b = (op == ALU_ADD) || (op == ALU_SUB) || (op == ALU_ADDS) ||
                 (op == ALU_SUBS) || (op == ALU_SEL) || (op == ALU_MIN) ||
                 (op == ALU_MAX);
  endfunction

  function automatic logic alu_active(input logic [3:0] op);
    alu_active = (op != ALU_NOP) && (op != 4'd15);
  endfunction

endpackage
