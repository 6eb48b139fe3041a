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
  input  logic [1:0]   start_wdelay,
  input  logic [4:0]   start_shift,
  input  logic [127:0] operand_a,
  input  logic [127:0] operand_b,

  output logic         late_valid,
  output logic [6:0]   late_dst,
  output logic [7:0]   late_mask,
  output logic [1:0]   late_wdelay,

  output logic         product_valid,
  output logic [6:0]   product_dst,
  output logic [7:0]   product_mask,
  output logic [1:0]   product_wdelay,
  output logic [127:0] product_data
);

  // With fewer multipliers than lanes, an operation takes one pass per half.
  localparam int HALVES = LANES / MAC_LANES;

  // ---------------------------------------------------------------- X1 control
  logic        x1_valid;
  logic        x1_half;
  logic        x1_last;
  logic [2:0]  x1_op;
  logic [6:0]  x1_dst;
  logic [7:0]  x1_mask;
  logic [1:0]  x1_wdelay;
  logic [4:0]  x1_shift;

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
      x1_wdelay <= start_wdelay;
      x1_shift  <= start_shift;
    end
  end

  // ---------------------------------------------------------------- X1 partial products
  logic                      rows_enable;
  logic                      rows_clk;
  logic [MAC_LANES-1:0][15:0] lane_a;
  logic [MAC_LANES-1:0][15:0] lane_b;
  logic [MAC_LANES-1:0][39:0] compress_sum;
  logic [MAC_LANES-1:0][39:0] compress_carry;
  logic [MAC_LANES-1:0][39:0] x2_sum;
  logic [MAC_LANES-1:0][39:0] x2_carry;

  assign rows_enable = x1_valid && mac_uses_ab(x1_op);

  clock_gate u_rows_gate (
    .clk         (clk),
    .enable      (rows_enable),
    .test_enable (scan_en),
    .gclk        (rows_clk)
  );

  for (genvar lane = 0; lane < MAC_LANES; lane++) begin : g_x1_lane
    if (HALVES == 1) begin : g_full
      assign lane_a[lane] = operand_a[16*lane +: 16];
      assign lane_b[lane] = operand_b[16*lane +: 16];
    end else begin : g_split
      assign lane_a[lane] = x1_half ? operand_a[16*(lane+MAC_LANES) +: 16] : operand_a[16*lane +: 16];
      assign lane_b[lane] = x1_half ? operand_b[16*(lane+MAC_LANES) +: 16] : operand_b[16*lane +: 16];
    end

    cluster_mac_compress u_compress (
      .a      (lane_a[lane]),
      .b      (lane_b[lane]),
      .negate (x1_op == MAC_MSU),
      .sum    (compress_sum[lane]),
      .carry  (compress_carry[lane])
    );
  end

  always_ff @(posedge rows_clk) begin
    x2_sum   <= compress_sum;
    x2_carry <= compress_carry;
  end

  // ---------------------------------------------------------------- X2 control
  logic        x2_valid;
  logic        x2_half;
  logic        x2_last;
  logic [2:0]  x2_op;
  logic [6:0]  x2_dst;
  logic [7:0]  x2_mask;
  logic [1:0]  x2_wdelay;
  logic [4:0]  x2_shift;
  logic        x2_accumulate;
  logic        x2_product;

  always_ff @(posedge clk) begin
    if (srst) begin
      x2_valid <= 1'b0;
    end else begin
      x2_valid <= x1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (x1_valid) begin
      x2_half   <= x1_half;
      x2_op     <= x1_op;
      x2_dst    <= x1_dst;
      x2_mask   <= x1_mask;
      x2_wdelay <= x1_wdelay;
      x2_shift  <= x1_shift;
    end
  end

  assign x2_last       = (HALVES == 1) || x2_half;
  assign x2_accumulate = x2_valid && ((x2_op == MAC_MACZ) || (x2_op == MAC_MAC) || (x2_op == MAC_MSU));
  assign x2_product    = x2_valid && mac_writes_reg(x2_op);

  // ---------------------------------------------------------------- X2 final add
  logic [LANES-1:0][39:0]     accumulator;
  logic [MAC_LANES-1:0][39:0] lane_accumulator;
  logic [MAC_LANES-1:0][39:0] lane_total;
  logic [MAC_LANES-1:0][15:0] lane_result;

  for (genvar lane = 0; lane < MAC_LANES; lane++) begin : g_x2_lane
    if (HALVES == 1) begin : g_full
      assign lane_accumulator[lane] = accumulator[lane];
    end else begin : g_split
      assign lane_accumulator[lane] = x2_half ? accumulator[lane+MAC_LANES] : accumulator[lane];
    end

    cluster_mac_final u_final (
      .op          (x2_op),
      .shift       (x2_shift),
      .sum         (x2_sum[lane]),
      .carry       (x2_carry[lane]),
      .accumulator (lane_accumulator[lane]),
      .total       (lane_total[lane]),
      .result      (lane_result[lane])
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
    logic [MAC_LANES-1:0][15:0] value;

    assign load = x2_product && (x2_half == (half != 0));

    clock_gate u_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_en),
      .gclk        (product_clk)
    );

    always_ff @(posedge product_clk) begin
      value <= lane_result;
    end

    assign product_data[16*MAC_LANES*half +: 16*MAC_LANES] = value;
  end

  // The product is written once, after its last half.
  assign late_valid  = x2_product && x2_last && (x2_mask != 8'd0);
  assign late_dst    = x2_dst;
  assign late_mask   = x2_mask;
  assign late_wdelay = x2_wdelay;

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
      product_wdelay <= x2_wdelay;
    end
  end

  // ---------------------------------------------------------------- contract
  // A new operation never enters while the second half of the last one is pending.
  a_mac_slot_free : assert property (@(posedge clk) disable iff (srst)
    (x1_valid && !x1_last) |-> !start);

endmodule
