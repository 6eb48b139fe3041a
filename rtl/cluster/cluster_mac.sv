// ============================================================================
// cluster_mac.sv : SIMD multiply-accumulate unit, X1 and X2
// ============================================================================
module cluster_mac
  import vexec_pkg::*;
(
  input  logic         clk,
  input  logic         srst,
  input  logic         scan_en,

  input  logic         start,
  input  logic [2:0]   start_op,
  input  logic [6:0]   start_dst,
  input  logic [7:0]   start_mask,
  input  logic [4:0]   start_shift,
  input  logic [127:0] operand_a,
  input  logic [127:0] operand_b,

  output logic         late_valid,
  output logic [6:0]   late_dst,
  output logic [7:0]   late_mask,
  output logic         late_valid_next,
  output logic [6:0]   late_dst_next,

  output logic         product_valid,
  output logic [6:0]   product_dst,
  output logic [7:0]   product_mask,
  output logic [135:0] product_word
);

  // With fewer multipliers than lanes, an operation takes one pass per half.
  localparam int HALVES = LANES / MAC_LANES;

  // Lane count
  if (MAC_LANES != LANES && MAC_LANES != LANES / 2) begin : g_lanes_refused
    $error("MAC_LANES is %0d, and must be %0d or %0d", MAC_LANES, LANES / 2, LANES);
  end

  // ---------------------------------------------------------------- X1 control
  logic        x1_valid;
  logic        x1_half;
  logic        x1_last;
  logic [2:0]  x1_op;
  logic [6:0]  x1_dst;
  logic [7:0]  x1_mask;
  logic [4:0]  x1_shift;
  logic        x1_negate;

  assign x1_last = (HALVES == 1) || x1_half;

  always_ff @(posedge clk) begin
    if (srst) begin
      x1_valid <= 1'b0;
      x1_half  <= 1'b0;
    end else if (x1_valid && !x1_last) begin
      x1_half  <= 1'b1;
    end else begin
      x1_valid <= start;
      x1_half  <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      x1_op     <= start_op;
      x1_dst    <= start_dst;
      x1_mask   <= start_mask;
      x1_shift  <= start_shift;
      x1_negate <= (start_op == MAC_MSU);
    end
  end

  // ---------------------------------------------------------------- X1 partial products
  // The upper lanes of the operands are kept here for the second pass,
  // because the operand registers are loaded by the next bundle's reads in
  // the same cycle when it issues right behind with more than one read cycle.
  logic                       rows_enable;
  logic                       rows_clk;
  logic                       half_shift;
  logic [MAC_LANES-1:0][15:0] pass_a;
  logic [MAC_LANES-1:0][15:0] pass_b;
  logic [MAC_LANES-1:0][39:0] compress_sum;
  logic [MAC_LANES-1:0][39:0] compress_carry;
  logic [MAC_LANES-1:0][39:0] x2_sum;
  logic [MAC_LANES-1:0][39:0] x2_carry;

  assign rows_enable = x1_valid && mac_uses_ab(x1_op);
  assign half_shift  = rows_enable && !x1_last;

  if (HALVES == 1) begin : g_one_pass
    assign pass_a = operand_a;
    assign pass_b = operand_b;
  end else begin : g_two_passes
    logic                       upper_clk;
    logic [MAC_LANES-1:0][15:0] upper_a;
    logic [MAC_LANES-1:0][15:0] upper_b;
    logic [MAC_LANES-1:0]       take_upper;

    clock_gate u_upper_gate (
      .clk         (clk),
      .enable      (half_shift),
      .test_enable (scan_en),
      .gclk        (upper_clk)
    );

    always_ff @(posedge upper_clk) begin
      upper_a <= operand_a[127:64];
      upper_b <= operand_b[127:64];
    end

    // one select a lane, to keep its fan-out off the multiplier inputs
    always_ff @(posedge clk) begin
      if (srst) begin
        take_upper <= '0;
      end else begin
        take_upper <= {MAC_LANES{half_shift}};
      end
    end

    for (genvar lane = 0; lane < MAC_LANES; lane++) begin : g_pass
      assign pass_a[lane] = take_upper[lane] ? upper_a[lane] : operand_a[16*lane +: 16];
      assign pass_b[lane] = take_upper[lane] ? upper_b[lane] : operand_b[16*lane +: 16];
    end
  end

  clock_gate u_rows_gate (
    .clk         (clk),
    .enable      (rows_enable),
    .test_enable (scan_en),
    .gclk        (rows_clk)
  );

  for (genvar lane = 0; lane < MAC_LANES; lane++) begin : g_x1_lane
    cluster_mac_compress u_compress (
      .a      (pass_a[lane]),
      .b      (pass_b[lane]),
      .negate (x1_negate),
      .sum    (compress_sum[lane]),
      .carry  (compress_carry[lane])
    );
  end

  always_ff @(posedge rows_clk) begin
    x2_sum   <= compress_sum;
    x2_carry <= compress_carry;
  end

  // ---------------------------------------------------------------- X2 control
  // Opcode, half and shift are decoded here, a cycle ahead of their use.
  logic                       x2_valid;
  logic                       x2_half;
  logic                       x2_last;
  logic [2:0]                 x2_op;
  logic [6:0]                 x2_dst;
  logic [7:0]                 x2_mask;
  logic                       x2_accumulate;
  logic                       x2_product;
  logic [MAC_LANES-1:0][1:0]  x2_take;
  logic                       x2_add_round;
  logic [2:0]                 x2_pick;
  logic [MAC_LANES-1:0][7:0]  x2_fine;
  logic [MAC_LANES-1:0][3:0]  x2_coarse;
  logic [23:0]                x2_fit_mask;
  logic [30:0]                x2_round_select;
  logic                       x1_take_accumulator;
  logic [1:0]                 x1_half_select;
  logic [7:0]                 x1_fine;
  logic [3:0]                 x1_coarse;
  logic [23:0]                x1_fit_mask;
  logic [30:0]                x1_round_select;

  assign x1_take_accumulator = (x1_op == MAC_MAC) || (x1_op == MAC_MSU) || (x1_op == MAC_RDACC);
  assign x1_half_select      = (x1_half && (HALVES > 1)) ? 2'b10 : 2'b01;

  always_comb begin
    for (int amount = 0; amount < 8; amount++) begin
      x1_fine[amount] = (x1_shift[2:0] == 3'(amount));
    end
    for (int amount = 0; amount < 4; amount++) begin
      x1_coarse[amount] = (x1_shift[4:3] == 2'(amount));
    end
    // bit 15 + i must equal the sign for the read-out to fit
    for (int index = 0; index < 24; index++) begin
      x1_fit_mask[index] = (5'(index) >= x1_shift);
    end
    for (int index = 0; index < 31; index++) begin
      x1_round_select[index] = (x1_shift == 5'(index + 1));
    end
  end

  always_ff @(posedge clk) begin
    if (srst) begin
      x2_valid <= 1'b0;
    end else begin
      x2_valid <= x1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (x1_valid) begin
      x2_half         <= x1_half;
      x2_op           <= x1_op;
      x2_dst          <= x1_dst;
      x2_mask         <= x1_mask;
      x2_add_round    <= (x1_op == MAC_MUL);
      x2_pick         <= {x1_op == MAC_RDACC, x1_op == MAC_MULLO, x1_op == MAC_MUL};
      x2_fit_mask     <= x1_fit_mask;
      x2_round_select <= x1_round_select;
      for (int lane = 0; lane < MAC_LANES; lane++) begin
        x2_take[lane]   <= x1_take_accumulator ? x1_half_select : 2'b00;
        x2_fine[lane]   <= x1_fine;
        x2_coarse[lane] <= x1_coarse;
      end
    end
  end

  assign x2_last       = (HALVES == 1) || x2_half;
  assign x2_accumulate = x2_valid && ((x2_op == MAC_MACZ) || (x2_op == MAC_MAC) || (x2_op == MAC_MSU));
  assign x2_product    = x2_valid && mac_writes_reg(x2_op);

  // ---------------------------------------------------------------- X2 final add
  logic [LANES-1:0][39:0]     accumulator;
  logic [MAC_LANES-1:0][39:0] lane_total;
  logic [MAC_LANES-1:0][15:0] lane_result;
  logic [MAC_LANES-1:0]       lane_parity;

  for (genvar lane = 0; lane < MAC_LANES; lane++) begin : g_x2_lane
    logic [39:0] upper;

    if (HALVES == 1) begin : g_full
      assign upper = '0;
    end else begin : g_split
      assign upper = accumulator[lane+MAC_LANES];
    end

    cluster_mac_final u_final (
      .take         (x2_take[lane]),
      .add_round    (x2_add_round),
      .pick         (x2_pick),
      .fine         (x2_fine[lane]),
      .coarse       (x2_coarse[lane]),
      .fit_mask     (x2_fit_mask),
      .round_select (x2_round_select),
      .sum          (x2_sum[lane]),
      .carry        (x2_carry[lane]),
      .lower        (accumulator[lane]),
      .upper        (upper),
      .total        (lane_total[lane]),
      .result       (lane_result[lane]),
      .result_parity(lane_parity[lane])
    );
  end

  // ---------------------------------------------------------------- accumulators
  for (genvar lane = 0; lane < LANES; lane++) begin : g_accumulator
    logic        update;
    logic        accumulator_clk;
    logic [39:0] value;

    assign update = x2_accumulate && x2_mask[lane] && (x2_half == ((lane / MAC_LANES) != 0));

    clock_gate u_gate (
      .clk         (clk),
      .enable      (update),
      .test_enable (scan_en),
      .gclk        (accumulator_clk)
    );

    always_ff @(posedge accumulator_clk) begin
      value <= lane_total[lane % MAC_LANES];
    end

    assign accumulator[lane] = value;
  end

  // ---------------------------------------------------------------- product register
  for (genvar half = 0; half < HALVES; half++) begin : g_product
    logic                       load;
    logic                       product_clk;
    logic [MAC_LANES-1:0][16:0] value;

    assign load = x2_product && (x2_half == (half != 0));

    clock_gate u_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_en),
      .gclk        (product_clk)
    );

    always_ff @(posedge product_clk) begin
      for (int lane = 0; lane < MAC_LANES; lane++) begin
        value[lane] <= {lane_parity[lane], lane_result[lane]};
      end
    end

    assign product_word[17*MAC_LANES*half +: 17*MAC_LANES] = value;
  end

  // The product is written once, after its last half.
  assign late_valid      = x2_product && x2_last && (x2_mask != 8'd0);
  assign late_dst        = x2_dst;
  assign late_mask       = x2_mask;
  assign late_valid_next = x1_valid && mac_writes_reg(x1_op) && x1_last && (x1_mask != 8'd0);
  assign late_dst_next   = x1_dst;

  always_ff @(posedge clk) begin
    if (srst) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= late_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (late_valid) begin
      product_dst    <= x2_dst;
      product_mask   <= x2_mask;
    end
  end

  // ---------------------------------------------------------------- contract
  // A new operation never enters while the second half of the last one is pending.
  a_mac_slot_free : assert property (@(posedge clk) disable iff (srst)
    (x1_valid && !x1_last) |-> !start);

endmodule
