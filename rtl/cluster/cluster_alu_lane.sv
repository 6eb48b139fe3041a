// ============================================================================
// cluster_alu_lane.sv : one 16-bit lane of the SIMD ALU
// ============================================================================
module cluster_alu_lane
  import vexec_pkg::*;
(
  input  logic [3:0]  op,
  input  logic [15:0] a,
  input  logic [15:0] b,
  input  logic [15:0] imm,
  input  logic        select_a,
  output logic [15:0] result
);

  logic [3:0]  count;
  logic        subtract;
  logic [15:0] addend;
  logic [16:0] addend_wide;
  logic [16:0] sum;
  logic [15:0] sum_saturated;
  logic [15:0] limit;
  logic [15:0] high_part;
  logic        fits;
  logic [15:0] clamped;

  assign count = imm[3:0];

  // shared adder for add, subtract, compare and add immediate
  assign subtract    = (op == ALU_SUB) || (op == ALU_SUBS) || (op == ALU_MIN) || (op == ALU_MAX);
  assign addend      = (op == ALU_ADDI) ? imm : b;
  assign addend_wide = subtract ? ~{addend[15], addend} : {addend[15], addend};
  assign sum         = {a[15], a} + addend_wide + {16'd0, subtract};

  assign sum_saturated = (sum[16] == sum[15]) ? sum[15:0] : (sum[16] ? 16'h8000 : 16'h7fff);

  // clamp to [-(2^n), 2^n - 1]
  assign limit     = (16'd1 << count) - 16'd1;
  assign high_part = $signed(a) >>> count;
  assign fits      = (high_part == 16'h0000) || (high_part == 16'hffff);
  assign clamped   = fits ? a : (a[15] ? ~limit : limit);

  always_comb begin
    case (op)
      ALU_ADD:  result = sum[15:0];
      ALU_SUB:  result = sum[15:0];
      ALU_ADDS: result = sum_saturated;
      ALU_SUBS: result = sum_saturated;
      ALU_SHL:  result = a << count;
      ALU_SHRA: result = $signed(a) >>> count;
      ALU_SHRL: result = a >> count;
      ALU_SAT:  result = clamped;
      ALU_SEL:  result = select_a ? a : b;
      ALU_MIN:  result = sum[16] ? a : b;
      ALU_MAX:  result = sum[16] ? b : a;
      ALU_MOV:  result = a;
      ALU_MOVI: result = imm;
      ALU_ADDI: result = sum[15:0];
      default:  result = 16'd0;
    endcase
  end

endmodule
