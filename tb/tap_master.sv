// ============================================================================
// tap_master.sv : IEEE 1149.1 driver and TDO checker
// ============================================================================
`timescale 1ns/1ps

module tap_master (
  input  logic tck,
  input  logic trst_n,
  output logic tms,
  output logic tdi,
  input  logic tdo
);

  typedef enum logic [3:0] {
    TLR, RTI, SEL_DR, CAP_DR, SH_DR, EX1_DR, PAU_DR, EX2_DR, UPD_DR,
    SEL_IR, CAP_IR, SH_IR, EX1_IR, PAU_IR, EX2_IR, UPD_IR
  } tap_state_t;

  tap_state_t state;
  logic       known;
  int         edges;

  initial begin
    tms   = 1'b1;
    tdi   = 1'b0;
    state = TLR;
    known = 1'b0;
    edges = 0;
  end

  function automatic tap_state_t next_state(tap_state_t s, logic m);
    case (s)
      TLR:     return m ? TLR    : RTI;
      RTI:     return m ? SEL_DR : RTI;
      SEL_DR:  return m ? SEL_IR : CAP_DR;
      CAP_DR:  return m ? EX1_DR : SH_DR;
      SH_DR:   return m ? EX1_DR : SH_DR;
      EX1_DR:  return m ? UPD_DR : PAU_DR;
      PAU_DR:  return m ? EX2_DR : PAU_DR;
      EX2_DR:  return m ? UPD_DR : SH_DR;
      UPD_DR:  return m ? SEL_DR : RTI;
      SEL_IR:  return m ? TLR    : CAP_IR;
      CAP_IR:  return m ? EX1_IR : SH_IR;
      SH_IR:   return m ? EX1_IR : SH_IR;
      EX1_IR:  return m ? UPD_IR : PAU_IR;
      PAU_IR:  return m ? EX2_IR : PAU_IR;
      EX2_IR:  return m ? UPD_IR : SH_IR;
      default: return m ? SEL_DR : RTI;
    endcase
  endfunction

  // ---------------------------------------------------------------- state tracking and TDO rule
  // TDO must be 0 outside Shift-IR and Shift-DR. It is judged only once trst_n has reset the TAP.
  always @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TLR;
      known <= 1'b1;
    end else begin
      if (known && state != SH_DR && state != SH_IR && tdo !== 1'b0) begin
        $display("BENCH FAIL: tap: tdo is %b in state %s", tdo, state.name());
        $finish;
      end
      if (known && (state == SH_DR || state == SH_IR) && $isunknown(tdo)) begin
        $display("BENCH FAIL: tap: tdo unknown in %s", state.name());
        $finish;
      end
      state <= next_state(state, tms);
      edges <= edges + 1;
    end
  end

  // ---------------------------------------------------------------- one TCK cycle
  task automatic clock_bit(input logic m, input logic d, output logic sampled);
    @(negedge tck);
    tms = m;
    tdi = d;
    @(posedge tck);
    sampled = tdo;
  endtask

  task automatic move(input logic m);
    logic unused;
    clock_bit(m, 1'b0, unused);
  endtask

  // ---------------------------------------------------------------- sequences
  task automatic reset_by_tms();
    repeat (5) move(1'b1);
    move(1'b0);
  endtask

  task automatic idle(input int count);
    repeat (count) move(1'b0);
  endtask

  // From Run-Test/Idle or Test-Logic-Reset, load an instruction and check the captured 0001.
  task automatic load_ir(input logic [3:0] code);
    logic [3:0] captured;
    logic       bit_out;
    if (state == TLR)
      move(1'b0);
    move(1'b1);
    move(1'b1);
    move(1'b0);
    move(1'b0);
    for (int i = 0; i < 4; i++) begin
      clock_bit(i == 3, code[i], bit_out);
      captured[i] = bit_out;
    end
    move(1'b1);
    move(1'b0);
    if (captured !== 4'b0001) begin
      $display("BENCH FAIL: tap: instruction register captured %b, expected 0001", captured);
      $finish;
    end
  endtask

  // From Run-Test/Idle or Test-Logic-Reset, shift a data register of up to 64 bits, LSB first.
  task automatic shift_dr(input int length, input logic [63:0] data_in, output logic [63:0] data_out);
    logic bit_out;
    if (state == TLR)
      move(1'b0);
    data_out = '0;
    move(1'b1);
    move(1'b0);
    move(1'b0);
    for (int i = 0; i < length; i++) begin
      clock_bit(i == length - 1, data_in[i], bit_out);
      data_out[i] = bit_out;
    end
    move(1'b1);
    move(1'b0);
  endtask

  // From Run-Test/Idle or Test-Logic-Reset, shift a data register and stay in
  // Update-DR, returning at the rising edge that enters it.
  task automatic shift_dr_to_update(input int length, input logic [63:0] data_in);
    logic bit_out;
    if (state == TLR)
      move(1'b0);
    move(1'b1);
    move(1'b0);
    move(1'b0);
    for (int i = 0; i < length; i++)
      clock_bit(i == length - 1, data_in[i], bit_out);
    move(1'b1);
  endtask

  // Shift-IR in two halves with two cycles in Pause-IR between them.
  task automatic load_ir_paused(input logic [3:0] code);
    logic [3:0] captured;
    logic       bit_out;
    if (state == TLR)
      move(1'b0);
    move(1'b1);
    move(1'b1);
    move(1'b0);
    move(1'b0);
    for (int i = 0; i < 4; i++) begin
      clock_bit(i == 1 || i == 3, code[i], bit_out);
      captured[i] = bit_out;
      if (i == 1) begin
        move(1'b0);
        move(1'b0);
        move(1'b1);
        move(1'b0);
      end
    end
    move(1'b1);
    move(1'b0);
    if (captured !== 4'b0001) begin
      $display("BENCH FAIL: tap: instruction register captured %b with a pause, expected 0001", captured);
      $finish;
    end
  endtask

  // Shift a data register with two cycles in Pause-DR after bit pause_after.
  task automatic shift_dr_paused(input int length, input int pause_after, input logic [63:0] data_in,
                                 output logic [63:0] data_out);
    logic bit_out;
    if (state == TLR)
      move(1'b0);
    data_out = '0;
    move(1'b1);
    move(1'b0);
    move(1'b0);
    for (int i = 0; i < length; i++) begin
      clock_bit(i == length - 1 || i == pause_after, data_in[i], bit_out);
      data_out[i] = bit_out;
      if (i == pause_after && i != length - 1) begin
        move(1'b0);
        move(1'b0);
        move(1'b1);
        move(1'b0);
      end
    end
    move(1'b1);
    move(1'b0);
  endtask

  // One shift of a data register from Select-DR to Update-DR, leaving with tms.
  task automatic scan_dr(input int length, input logic [63:0] data_in, input logic leave,
                         output logic [63:0] data_out);
    logic bit_out;
    data_out = '0;
    move(1'b0);
    move(1'b0);
    for (int i = 0; i < length; i++) begin
      clock_bit(i == length - 1, data_in[i], bit_out);
      data_out[i] = bit_out;
    end
    move(1'b1);
    move(leave);
  endtask

  // An instruction load whose Update-IR goes straight to Select-DR, then two data
  // scans, the second entered from Update-DR without passing Run-Test/Idle.
  task automatic load_ir_chained(input logic [3:0] code, input int length, input logic [63:0] data_in,
                                 output logic [63:0] first, output logic [63:0] second);
    logic [3:0] captured;
    logic       bit_out;
    if (state == TLR)
      move(1'b0);
    move(1'b1);
    move(1'b1);
    move(1'b0);
    move(1'b0);
    for (int i = 0; i < 4; i++) begin
      clock_bit(i == 3, code[i], bit_out);
      captured[i] = bit_out;
    end
    move(1'b1);
    move(1'b1);
    if (captured !== 4'b0001) begin
      $display("BENCH FAIL: tap: instruction register captured %b, expected 0001", captured);
      $finish;
    end
    scan_dr(length, data_in, 1'b1, first);
    scan_dr(length, data_in, 1'b0, second);
  endtask

  // Capture, then Exit1, Pause, Exit2 and Update without a shift, for the
  // instruction or a data register. The instruction becomes the captured 0001.
  task automatic skip_ir();
    if (state == TLR)
      move(1'b0);
    move(1'b1);
    move(1'b1);
    move(1'b0);
    move(1'b1);
    move(1'b0);
    move(1'b0);
    move(1'b1);
    move(1'b1);
    move(1'b0);
  endtask

  task automatic skip_dr();
    if (state == TLR)
      move(1'b0);
    move(1'b1);
    move(1'b0);
    move(1'b1);
    move(1'b0);
    move(1'b0);
    move(1'b1);
    move(1'b1);
    move(1'b0);
  endtask

endmodule
