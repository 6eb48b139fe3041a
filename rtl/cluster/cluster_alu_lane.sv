// ============================================================================
// cluster_alu_lane.sv : one 16-bit lane of the SIMD ALU
// ============================================================================
module cluster_alu_lane (
  // one-hot result select, decoded a stage ahead
  input  logic [10:0] pick,
  input  logic        subtract,
  input  logic        use_imm,
  input  logic [15:0] a,
  input  logic [15:0] b,
  input  logic [15:0] imm,
  input  logic        select_a,
  output logic [15:0] result
);

  localparam int PICK_SUM       = 0;
  localparam int PICK_SATURATED = 1;
  localparam int PICK_SHL       = 2;
  localparam int PICK_SHRA      = 3;
  localparam int PICK_SHRL      = 4;
  localparam int PICK_SAT       = 5;
  localparam int PICK_SEL       = 6;
  localparam int PICK_MIN       = 7;
  localparam int PICK_MAX       = 8;
  localparam int PICK_MOV       = 9;
  localparam int PICK_MOVI      = 10;

  logic [3:0]  count;
  logic [15:0] addend;
  logic [16:0] addend_wide;
  logic [16:0] sum;
  logic        overflow;
  logic [15:0] limit_value;
  logic [15:0] sum_saturated;
  logic [15:0] limit;
  logic [15:0] high_part;
  logic        fits;
  logic [15:0] clamped;
  logic [15:0] shifted_left;
  logic [15:0] shifted_arithmetic;
  logic [15:0] shifted_logical;
  logic [15:0] selected;
  logic [15:0] smaller;
  logic [15:0] larger;

  assign count = imm[3:0];

  // shared adder for add, subtract, compare and add immediate
  assign addend      = use_imm ? imm : b;
  assign addend_wide = subtract ? ~{addend[15], addend} : {addend[15], addend};
  assign sum         = {a[15], a} + addend_wide + {16'd0, subtract};

  // The saturation value depends on the operand signs alone, so only the
  // overflow test waits for the adder.
  assign overflow      = sum[16] ^ sum[15];
  assign limit_value   = a[15] ? 16'h8000 : 16'h7fff;
  assign sum_saturated = overflow ? limit_value : sum[15:0];

  // clamp to [-(2^n), 2^n - 1]
  assign limit     = (16'd1 << count) - 16'd1;
  assign high_part = $signed(a) >>> count;
  assign fits      = (high_part == 16'h0000) || (high_part == 16'hffff);
  assign clamped   = fits ? a : (a[15] ? ~limit : limit);

  assign shifted_left       = a << count;
  assign shifted_arithmetic = $signed(a) >>> count;
  assign shifted_logical    = a >> count;
  assign selected           = select_a ? a : b;
  assign smaller            = sum[16] ? a : b;
  assign larger             = sum[16] ? b : a;

  assign result = ({16{pick[PICK_SUM]}}       & sum[15:0])
                | ({16{pick[PICK_SATURATED]}} & sum_saturated)
                | ({16{pick[PICK_SHL]}}       & shifted_left)
                | ({16{pick[PICK_SHRA]}}      & shifted_arithmetic)
                | ({16{pick[PICK_SHRL]}}      & shifted_logical)
                | ({16{pick[PICK_SAT]}}       & clamped)
                | ({16{pick[PICK_SEL]}}       & selected)
                | ({16{pick[PICK_MIN]}}       & smaller)
                | ({16{pick[PICK_MAX]}}       & larger)
                | ({16{pick[PICK_MOV]}}       & a)
                | ({16{pick[PICK_MOVI]}}      & imm);

endmodule
