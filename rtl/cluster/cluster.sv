// ============================================================================
// cluster.sv : cluster partition top
// ============================================================================
module cluster
  import vexec_pkg::*;
(
  input  logic         clk,
  input  logic         srst,

  // decoded bundle
  input  logic         op_valid,
  input  logic [1:0]   op_reads,
  input  logic [2:0]   op_mac_op,
  input  logic [6:0]   op_mac_dst,
  input  logic [7:0]   op_mac_src_a,
  input  logic [7:0]   op_mac_src_b,
  input  logic [4:0]   op_mac_shift,
  input  logic [7:0]   op_mac_mask,
  input  logic [1:0]   op_mac_wdelay,
  input  logic [3:0]   op_alu_op,
  // Bits 9:8 name the destination cluster relative to this one, (destination -
  // source) mod 4. Zero is a local write and any other value a copy. The
  // clusters are identical, and the top's switch adds the source index back.
  input  logic [9:0]   op_alu_dst,
  input  logic [7:0]   op_alu_src_a,
  input  logic [7:0]   op_alu_src_b,
  input  logic [15:0]  op_alu_imm,
  input  logic         op_alu_sout,
  input  logic [7:0]   op_alu_mask,
  input  logic [1:0]   op_alu_wdelay,
  input  logic         op_sin_en,
  input  logic [6:0]   op_sin_dst,
  input  logic [7:0]   op_sin_mask,
  input  logic [1:0]   op_sin_wdelay,

  // stream in, west
  input  logic [127:0] sin_data,

  // stream out and copy send, east
  output logic         sout_valid,
  output logic [127:0] sout_data,
  output logic [9:0]   copy_tx_dst,
  output logic [7:0]   copy_tx_mask,
  output logic [135:0] copy_tx_data,

  // copy receive, east, unregistered into the bypass
  input  logic         copy_rx_valid,
  input  logic [7:0]   copy_rx_dst,
  input  logic [7:0]   copy_rx_mask,
  input  logic [135:0] copy_rx_data,

  // configuration
  output logic [3:0]   cfg_parity_err,
  input  logic [3:0]   cfg_parity_clear,
  input  logic         cfg_parity_inject,

  // memory BIST
  input  logic         bist_mode,
  input  logic         bist_start,
  output logic         bist_done,
  output logic [11:0]  bist_fail,

  // scan, stitched in the layout
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [CLUSTER_CHAINS-1:0] scan_in,
  output logic [CLUSTER_CHAINS-1:0] scan_out
);

  // bypass entries: five from X1 and X2, the MAC product, then the write stage
  // with two W registers, the holding registers of two slots and copy receive
  localparam int ALU_HOLDS      = MAX_ALU_DELAY;
  localparam int SIN_HOLDS      = MAX_WRITE_DELAY;
  localparam int WRITE_ENTRIES  = 3 + ALU_HOLDS + SIN_HOLDS;
  localparam int ENTRIES        = 6 + WRITE_ENTRIES;
  localparam int LATE_ALU       = 1;
  localparam int LATE_MAC       = 4;
  localparam int ALU_HOLD_FIRST = 8;
  localparam int SIN_HOLD_FIRST = ALU_HOLD_FIRST + ALU_HOLDS;
  localparam int COPY_ENTRY     = SIN_HOLD_FIRST + SIN_HOLDS;
  localparam int WAITS          = 3 + SIN_HOLDS;

  typedef struct packed {
    logic [1:0]  reads;
    logic [2:0]  mac_op;
    logic [6:0]  mac_dst;
    logic [4:0]  mac_shift;
    logic [7:0]  mac_mask;
    logic [3:0]  alu_op;
    logic [9:0]  alu_dst;
    logic [15:0] alu_imm;
    logic        alu_sout;
    logic [7:0]  alu_mask;
    logic [1:0]  alu_wdelay;
    logic        sin_en;
    logic [6:0]  sin_dst;
    logic [7:0]  sin_mask;
    logic [1:0]  sin_wdelay;
  } bundle_t;

  assign scan_out = '0;

  // ---------------------------------------------------------------- input registers
  logic [3:0] parity_clear;
  logic       parity_inject;
  logic       bist_active;
  logic       bist_go;

  always_ff @(posedge clk) begin
    if (srst) begin
      parity_clear  <= '0;
      parity_inject <= 1'b0;
      bist_active   <= 1'b0;
      bist_go       <= 1'b0;
    end else begin
      parity_clear  <= cfg_parity_clear;
      parity_inject <= cfg_parity_inject;
      bist_active   <= bist_mode;
      bist_go       <= bist_start;
    end
  end

  // ---------------------------------------------------------------- D stage
  // The port registers load every cycle, with no enable in front of them.
  logic              d_valid;
  bundle_t           d_bundle;
  logic [3:0][7:0]   d_source;
  logic [127:0]      sin_d;
  logic [3:0]        d_used;
  logic [3:0]        d_read;
  logic [3:0][6:0]   d_reg;
  logic [3:0][1:0]   d_cycle;

  always_ff @(posedge clk) begin
    if (srst) begin
      d_valid <= 1'b0;
    end else begin
      d_valid <= op_valid;
    end
  end

  always_ff @(posedge clk) begin
    d_bundle.reads      <= op_reads;
    d_bundle.mac_op     <= op_mac_op;
    d_bundle.mac_dst    <= op_mac_dst;
    d_bundle.mac_shift  <= op_mac_shift;
    d_bundle.mac_mask   <= op_mac_mask;
    d_bundle.alu_op     <= op_alu_op;
    d_bundle.alu_dst    <= op_alu_dst;
    d_bundle.alu_imm    <= op_alu_imm;
    d_bundle.alu_sout   <= op_alu_sout;
    d_bundle.alu_mask   <= op_alu_mask;
    d_bundle.alu_wdelay <= op_alu_wdelay;
    d_bundle.sin_en     <= op_sin_en;
    d_bundle.sin_dst    <= op_sin_dst;
    d_bundle.sin_mask   <= op_sin_mask;
    d_bundle.sin_wdelay <= op_sin_wdelay;
    d_source            <= {op_alu_src_b, op_alu_src_a, op_mac_src_b, op_mac_src_a};
    sin_d               <= sin_data;
  end

  // slots: MAC a, MAC b, ALU a, ALU b
  assign d_used[0] = d_valid && mac_uses_ab(d_bundle.mac_op);
  assign d_used[1] = d_valid && mac_uses_ab(d_bundle.mac_op);
  assign d_used[2] = d_valid && alu_uses_a(d_bundle.alu_op);
  assign d_used[3] = d_valid && alu_uses_b(d_bundle.alu_op);

  for (genvar slot = 0; slot < OPERAND_SLOTS; slot++) begin : g_d_slot
    assign d_read[slot] = d_used[slot] && !d_source[slot][7];
    assign d_reg[slot]  = d_source[slot][6:0];
  end

  // ---------------------------------------------------------------- I stage
  logic              i_valid;
  bundle_t           i_bundle;
  logic [3:0][7:0]   i_source;
  logic [3:0]        i_used;
  logic [3:0][1:0]   i_cycle;
  logic [127:0]      sin_i;
  logic [3:0]        read_enable;
  logic [3:0][4:0]   read_row;
  logic              sin_i_clk;

  cluster_read_schedule u_schedule (
    .clk        (clk),
    .srst       (srst),
    .load       (d_valid),
    .slot_read  (d_read),
    .slot_reg   (d_reg),
    .slot_cycle (d_cycle),
    .bank_read  (read_enable),
    .bank_row   (read_row)
  );

  always_ff @(posedge clk) begin
    if (srst) begin
      i_valid <= 1'b0;
    end else begin
      i_valid <= d_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (d_valid) begin
      i_bundle <= d_bundle;
      i_source <= d_source;
      i_used   <= d_used;
      i_cycle  <= d_cycle;
    end
  end

  clock_gate u_sin_i_gate (
    .clk         (clk),
    .enable      (d_valid && d_bundle.sin_en),
    .test_enable (scan_en),
    .gclk        (sin_i_clk)
  );

  always_ff @(posedge sin_i_clk) begin
    sin_i <= sin_d;
  end

  // ---------------------------------------------------------------- R stage
  // A bundle stays in R for op_reads + 1 cycles, one bank read cycle each.
  logic              r_valid;
  logic [1:0]        r_phase;
  logic              r_done;
  bundle_t           r_bundle;
  logic [3:0][7:0]   r_source;
  logic [3:0]        r_used;
  logic [3:0][1:0]   r_cycle;
  logic [3:0]        capture;
  logic [127:0]      sin_r;
  logic              sin_r_clk;

  assign r_done = r_valid && (r_phase == r_bundle.reads);

  always_ff @(posedge clk) begin
    if (srst) begin
      r_valid <= 1'b0;
      r_phase <= 2'd0;
    end else if (i_valid) begin
      r_valid <= 1'b1;
      r_phase <= 2'd0;
    end else if (r_done) begin
      r_valid <= 1'b0;
      r_phase <= 2'd0;
    end else if (r_valid) begin
      r_phase <= r_phase + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (i_valid) begin
      r_bundle <= i_bundle;
      r_source <= i_source;
      r_used   <= i_used;
      r_cycle  <= i_cycle;
    end
  end

  for (genvar slot = 0; slot < OPERAND_SLOTS; slot++) begin : g_capture
    assign capture[slot] = r_valid && r_used[slot] && (r_phase == r_cycle[slot]);
  end

  // sources in R in the next cycle, for the bypass match
  logic [3:0][7:0] source_next;

  assign source_next = i_valid ? i_source : r_source;

  clock_gate u_sin_r_gate (
    .clk         (clk),
    .enable      (i_valid && i_bundle.sin_en),
    .test_enable (scan_en),
    .gclk        (sin_r_clk)
  );

  always_ff @(posedge sin_r_clk) begin
    sin_r <= sin_i;
  end

  // ---------------------------------------------------------------- X1 stage
  logic              x1_valid;
  logic [3:0]        x1_alu_op;
  logic [9:0]        x1_alu_dst;
  logic [15:0]       x1_alu_imm;
  logic              x1_alu_sout;
  logic [7:0]        x1_alu_mask;
  logic [1:0]        x1_alu_wdelay;
  logic              x1_sin_en;
  logic [6:0]        x1_sin_dst;
  logic [7:0]        x1_sin_mask;
  logic [1:0]        x1_sin_wdelay;
  logic [127:0]      sin_x1;
  logic              sin_x1_clk;
  logic              x1_alu_active;
  logic              x1_alu_local;
  logic              x1_alu_write;
  logic              x1_alu_copy;
  logic              x1_alu_stream;
  logic              x1_sin_write;
  logic [10:0]       x1_alu_pick;
  logic [7:0]        x1_alu_subtract;
  logic [7:0]        x1_alu_use_imm;
  logic [10:0]       r_alu_pick;
  logic [3:0]        r_alu_op;

  always_ff @(posedge clk) begin
    if (srst) begin
      x1_valid <= 1'b0;
    end else begin
      x1_valid <= r_done;
    end
  end

  // ALU result select, decoded in R. The adder controls are kept once a
  // lane, because their fan-out would otherwise set the adder's start.
  assign r_alu_op = r_bundle.alu_op;

  assign r_alu_pick[0]  = (r_alu_op == ALU_ADD) || (r_alu_op == ALU_SUB) || (r_alu_op == ALU_ADDI);
  assign r_alu_pick[1]  = (r_alu_op == ALU_ADDS) || (r_alu_op == ALU_SUBS);
  assign r_alu_pick[2]  = (r_alu_op == ALU_SHL);
  assign r_alu_pick[3]  = (r_alu_op == ALU_SHRA);
  assign r_alu_pick[4]  = (r_alu_op == ALU_SHRL);
  assign r_alu_pick[5]  = (r_alu_op == ALU_SAT);
  assign r_alu_pick[6]  = (r_alu_op == ALU_SEL);
  assign r_alu_pick[7]  = (r_alu_op == ALU_MIN);
  assign r_alu_pick[8]  = (r_alu_op == ALU_MAX);
  assign r_alu_pick[9]  = (r_alu_op == ALU_MOV);
  assign r_alu_pick[10] = (r_alu_op == ALU_MOVI);

  always_ff @(posedge clk) begin
    if (r_done) begin
      x1_alu_pick     <= r_alu_pick;
      x1_alu_subtract <= {8{(r_alu_op == ALU_SUB) || (r_alu_op == ALU_SUBS) ||
                            (r_alu_op == ALU_MIN) || (r_alu_op == ALU_MAX)}};
      x1_alu_use_imm  <= {8{r_alu_op == ALU_ADDI}};
    end
  end

  always_ff @(posedge clk) begin
    if (r_done) begin
      x1_alu_op     <= r_bundle.alu_op;
      x1_alu_dst    <= r_bundle.alu_dst;
      x1_alu_imm    <= r_bundle.alu_imm;
      x1_alu_sout   <= r_bundle.alu_sout;
      x1_alu_mask   <= r_bundle.alu_mask;
      x1_alu_wdelay <= r_bundle.alu_wdelay;
      x1_sin_en     <= r_bundle.sin_en;
      x1_sin_dst    <= r_bundle.sin_dst;
      x1_sin_mask   <= r_bundle.sin_mask;
      x1_sin_wdelay <= r_bundle.sin_wdelay;
    end
  end

  assign x1_alu_active = x1_valid && alu_active(x1_alu_op);
  assign x1_alu_local  = (x1_alu_dst[9:8] == 2'd0);
  assign x1_alu_write  = x1_alu_active && x1_alu_local && (x1_alu_mask != 8'd0);
  assign x1_alu_copy   = x1_alu_active && !x1_alu_local;
  assign x1_alu_stream = x1_valid && x1_alu_sout;
  assign x1_sin_write  = x1_valid && x1_sin_en && (x1_sin_mask != 8'd0);

  clock_gate u_sin_x1_gate (
    .clk         (clk),
    .enable      (r_done && r_bundle.sin_en),
    .test_enable (scan_en),
    .gclk        (sin_x1_clk)
  );

  always_ff @(posedge sin_x1_clk) begin
    sin_x1 <= sin_r;
  end

  // ---------------------------------------------------------------- operand slots
  logic [ENTRIES-1:0]          entry_valid;
  logic [ENTRIES-1:0][6:0]     entry_reg;
  logic [ENTRIES-1:0][7:0]     entry_mask;
  logic [ENTRIES-1:0][2:0]     entry_wait;
  logic [ENTRIES-1:0][WAITS-1:0] entry_level;
  logic [ENTRIES-1:0][127:0]   entry_data;
  logic [ENTRIES-1:0]          entry_valid_next;
  logic [ENTRIES-1:0][6:0]     entry_reg_next;
  logic [3:0][135:0]           bank_data;
  logic [3:0]                  port_valid;
  logic [3:0][4:0]             port_row;
  logic [3:0][7:0]             port_mask;
  logic [3:0][VEC_PBITS-1:0]   port_word;
  logic [3:0][7:0]             held_mask;
  logic [3:0][127:0]           held_data;
  logic [127:0]                alu_result;
  logic [127:0]                mac_result;
  logic [VEC_PBITS-1:0]        mac_word;
  logic [3:0][127:0]           operand;
  logic [3:0][7:0]             bank_lanes;

  for (genvar slot = 0; slot < OPERAND_SLOTS; slot++) begin : g_slot
    cluster_operand #(
      .SLOT     (slot),
      .ENTRIES  (ENTRIES),
      .WAITS    (WAITS),
      .LATE_ALU (LATE_ALU),
      .LATE_MAC (LATE_MAC)
    ) u_operand (
      .clk              (clk),
      .srst             (srst),
      .scan_en          (scan_en),
      .capture          (capture[slot]),
      .source           (r_source[slot]),
      .source_next      (source_next[slot]),
      .bank_data        (bank_data),
      .entry_mask       (entry_mask),
      .entry_level      (entry_level),
      .entry_data       (entry_data),
      .entry_valid_next (entry_valid_next),
      .entry_reg_next   (entry_reg_next),
      .port_valid       (port_valid),
      .port_row         (port_row),
      .held_mask        (held_mask),
      .held_data        (held_data),
      .rx_valid         (copy_rx_valid),
      .rx_dst           (copy_rx_dst),
      .rx_mask          (copy_rx_mask),
      .rx_data          (copy_rx_data),
      .alu_result       (alu_result),
      .mac_result       (mac_result),
      .operand          (operand[slot]),
      .bank_lanes       (bank_lanes[slot])
    );
  end

  // ---------------------------------------------------------------- ALU
  logic [127:0] alu_lanes;
  logic         alu_result_clk;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_alu
    cluster_alu_lane u_lane (
      .pick     (x1_alu_pick),
      .subtract (x1_alu_subtract[lane]),
      .use_imm  (x1_alu_use_imm[lane]),
      .a        (operand[2][16*lane +: 16]),
      .b        (operand[3][16*lane +: 16]),
      .imm      (x1_alu_imm),
      .select_a (x1_alu_imm[lane]),
      .result   (alu_lanes[16*lane +: 16])
    );
  end

  clock_gate u_alu_result_gate (
    .clk         (clk),
    .enable      (x1_alu_active || x1_alu_stream),
    .test_enable (scan_en),
    .gclk        (alu_result_clk)
  );

  always_ff @(posedge alu_result_clk) begin
    alu_result <= alu_lanes;
  end

  // ---------------------------------------------------------------- MAC
  logic         mac_start;
  logic         mac_late_valid;
  logic [6:0]   mac_late_dst;
  logic [7:0]   mac_late_mask;
  logic         mac_late_valid_next;
  logic [6:0]   mac_late_dst_next;
  logic         mac_product_valid;
  logic [6:0]   mac_product_dst;
  logic [7:0]   mac_product_mask;

  assign mac_start = r_done && (mac_uses_ab(r_bundle.mac_op) || (r_bundle.mac_op == MAC_RDACC));

  cluster_mac u_mac (
    .clk            (clk),
    .srst           (srst),
    .scan_en        (scan_en),
    .start          (mac_start),
    .start_op       (r_bundle.mac_op),
    .start_dst      (r_bundle.mac_dst),
    .start_mask     (r_bundle.mac_mask),
    .start_shift    (r_bundle.mac_shift),
    .operand_a      (operand[0]),
    .operand_b      (operand[1]),
    .late_valid     (mac_late_valid),
    .late_dst       (mac_late_dst),
    .late_mask      (mac_late_mask),
    .late_valid_next(mac_late_valid_next),
    .late_dst_next  (mac_late_dst_next),
    .product_valid  (mac_product_valid),
    .product_dst    (mac_product_dst),
    .product_mask   (mac_product_mask),
    .product_word   (mac_word)
  );

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      mac_result[16*lane +: 16] = mac_word[17*lane +: 16];
    end
  end

  // ---------------------------------------------------------------- X2 stage
  logic         x2_alu_write;
  logic         x2_alu_copy;
  logic         x2_alu_stream;
  logic [9:0]   x2_alu_dst;
  logic [7:0]   x2_alu_mask;
  logic [1:0]   x2_alu_wdelay;
  logic         x2_sin_write;
  logic [6:0]   x2_sin_dst;
  logic [7:0]   x2_sin_mask;
  logic [1:0]   x2_sin_wdelay;
  logic [127:0] sin_x2;
  logic         sin_x2_clk;

  always_ff @(posedge clk) begin
    if (srst) begin
      x2_alu_write  <= 1'b0;
      x2_alu_copy   <= 1'b0;
      x2_alu_stream <= 1'b0;
      x2_sin_write  <= 1'b0;
    end else begin
      x2_alu_write  <= x1_alu_write;
      x2_alu_copy   <= x1_alu_copy;
      x2_alu_stream <= x1_alu_stream;
      x2_sin_write  <= x1_sin_write;
    end
  end

  always_ff @(posedge clk) begin
    if (x1_valid) begin
      x2_alu_dst    <= x1_alu_dst;
      x2_alu_mask   <= x1_alu_mask;
      x2_alu_wdelay <= x1_alu_wdelay;
      x2_sin_dst    <= x1_sin_dst;
      x2_sin_mask   <= x1_sin_mask;
      x2_sin_wdelay <= x1_sin_wdelay;
    end
  end

  clock_gate u_sin_x2_gate (
    .clk         (clk),
    .enable      (x1_sin_write),
    .test_enable (scan_en),
    .gclk        (sin_x2_clk)
  );

  always_ff @(posedge sin_x2_clk) begin
    sin_x2 <= sin_x1;
  end

  // ---------------------------------------------------------------- parity of produced values
  // The ALU result and the stream-in quarter get their lane parity in X2, so
  // that every write source carries whole 17-bit lanes.
  logic [VEC_PBITS-1:0] alu_word;
  logic [VEC_PBITS-1:0] sin_word;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      alu_word[17*lane +: 17] = {^alu_result[16*lane +: 16], alu_result[16*lane +: 16]};
      sin_word[17*lane +: 17] = {^sin_x2[16*lane +: 16], sin_x2[16*lane +: 16]};
    end
  end

  // ---------------------------------------------------------------- T1: copy send and stream out
  logic send_clk;
  logic stream_clk;

  clock_gate u_send_gate (
    .clk         (clk),
    .enable      (x2_alu_copy),
    .test_enable (scan_en),
    .gclk        (send_clk)
  );

  always_ff @(posedge send_clk) begin
    copy_tx_dst  <= x2_alu_dst;
    copy_tx_mask <= x2_alu_mask;
    copy_tx_data <= alu_word;
  end

  clock_gate u_stream_gate (
    .clk         (clk),
    .enable      (x2_alu_stream),
    .test_enable (scan_en),
    .gclk        (stream_clk)
  );

  always_ff @(posedge stream_clk) begin
    sout_data <= alu_result;
  end

  // The valid marks the cycle after the load. A copy that waits for its
  // switch cycle stays in the send register until the next copy loads; the
  // issue control schedules when the switch takes it, so it has no valid.
  always_ff @(posedge clk) begin
    if (srst) begin
      sout_valid <= 1'b0;
    end else begin
      sout_valid <= x2_alu_stream;
    end
  end

  // ---------------------------------------------------------------- write stage
  logic                          rx_write;
  logic [WRITE_ENTRIES-1:0][1:0] write_wait;

  assign rx_write = copy_rx_valid && !copy_rx_dst[7] && (copy_rx_mask != 8'd0);

  cluster_write_stage #(
    .ENTRIES (WRITE_ENTRIES)
  ) u_write (
    .clk              (clk),
    .srst             (srst),
    .scan_en          (scan_en),
    .alu_valid        (x2_alu_write),
    .alu_reg          (x2_alu_dst[6:0]),
    .alu_mask         (x2_alu_mask),
    .alu_wdelay       (x2_alu_wdelay),
    .alu_word         (alu_word),
    .mac_valid        (mac_product_valid),
    .mac_reg          (mac_product_dst),
    .mac_mask         (mac_product_mask),
    .mac_word         (mac_word),
    .sin_valid        (x2_sin_write),
    .sin_reg          (x2_sin_dst),
    .sin_mask         (x2_sin_mask),
    .sin_wdelay       (x2_sin_wdelay),
    .sin_word         (sin_word),
    .rx_valid         (rx_write),
    .rx_reg           (copy_rx_dst[6:0]),
    .rx_mask          (copy_rx_mask),
    .rx_word          (copy_rx_data),
    .port_valid       (port_valid),
    .port_row         (port_row),
    .port_word        (port_word),
    .port_mask        (port_mask),
    .held_mask        (held_mask),
    .held_data        (held_data),
    .entry_valid      (entry_valid[6 +: WRITE_ENTRIES]),
    .entry_reg        (entry_reg[6 +: WRITE_ENTRIES]),
    .entry_mask       (entry_mask[6 +: WRITE_ENTRIES]),
    .entry_wait       (write_wait),
    .entry_data       (entry_data[6 +: WRITE_ENTRIES]),
    .entry_valid_next (entry_valid_next[6 +: WRITE_ENTRIES]),
    .entry_reg_next   (entry_reg_next[6 +: WRITE_ENTRIES])
  );

  // ---------------------------------------------------------------- bypass entries
  // The wait is the number of cycles to the bank write. Entries 1 and 4 are
  // still being computed and are forwarded at X1.
  assign entry_valid[0]      = x1_sin_write;
  assign entry_reg[0]        = x1_sin_dst;
  assign entry_mask[0]       = x1_sin_mask;
  assign entry_wait[0]       = 3'd2 + 3'(x1_sin_wdelay);
  assign entry_data[0]       = sin_x1;
  assign entry_valid_next[0] = r_done && r_bundle.sin_en && (r_bundle.sin_mask != 8'd0);
  assign entry_reg_next[0]   = r_bundle.sin_dst;

  assign entry_valid[1]      = x1_alu_write;
  assign entry_reg[1]        = x1_alu_dst[6:0];
  assign entry_mask[1]       = x1_alu_mask;
  assign entry_wait[1]       = 3'd2 + 3'(x1_alu_wdelay);
  assign entry_data[1]       = '0;
  assign entry_valid_next[1] = r_done && alu_active(r_bundle.alu_op) && (r_bundle.alu_dst[9:8] == 2'd0) &&
                               (r_bundle.alu_mask != 8'd0);
  assign entry_reg_next[1]   = r_bundle.alu_dst[6:0];

  assign entry_valid[2]      = x2_sin_write;
  assign entry_reg[2]        = x2_sin_dst;
  assign entry_mask[2]       = x2_sin_mask;
  assign entry_wait[2]       = 3'd1 + 3'(x2_sin_wdelay);
  assign entry_data[2]       = sin_x2;
  assign entry_valid_next[2] = x1_sin_write;
  assign entry_reg_next[2]   = x1_sin_dst;

  assign entry_valid[3]      = x2_alu_write;
  assign entry_reg[3]        = x2_alu_dst[6:0];
  assign entry_mask[3]       = x2_alu_mask;
  assign entry_wait[3]       = 3'd1 + 3'(x2_alu_wdelay);
  assign entry_data[3]       = alu_result;
  assign entry_valid_next[3] = x1_alu_write;
  assign entry_reg_next[3]   = x1_alu_dst[6:0];

  assign entry_valid[4]      = mac_late_valid;
  assign entry_reg[4]        = mac_late_dst;
  assign entry_mask[4]       = mac_late_mask;
  assign entry_wait[4]       = 3'd1;
  assign entry_data[4]       = '0;
  assign entry_valid_next[4] = mac_late_valid_next;
  assign entry_reg_next[4]   = mac_late_dst_next;

  assign entry_valid[5]      = mac_product_valid;
  assign entry_reg[5]        = mac_product_dst;
  assign entry_mask[5]       = mac_product_mask;
  assign entry_wait[5]       = 3'd0;
  assign entry_data[5]       = mac_result;
  assign entry_valid_next[5] = mac_late_valid;
  assign entry_reg_next[5]   = mac_late_dst;

  for (genvar entry = 0; entry < WRITE_ENTRIES; entry++) begin : g_write_wait
    assign entry_wait[6+entry] = 3'(write_wait[entry]);
  end

  // The wait of each entry is decoded once for all slots, and only over the
  // waits that the entry can have. With H holding registers in its slot, an
  // entry waits 2 to H+2 in X1, 1 to H+1 in X2, 0 to H in W and 0 to H-1-i in
  // holding register i.
  function automatic int hold_index(input int entry);
    hold_index = (entry >= SIN_HOLD_FIRST) ? entry - SIN_HOLD_FIRST : entry - ALU_HOLD_FIRST;
  endfunction

  function automatic int level_first(input int entry);
    case (entry)
      0, 1:    level_first = 2;
      2, 3, 4: level_first = 1;
      default: level_first = 0;
    endcase
  endfunction

  function automatic int level_last(input int entry);
    if ((entry >= SIN_HOLD_FIRST) && (entry < COPY_ENTRY)) begin
      level_last = SIN_HOLDS - 1 - hold_index(entry);
    end else if ((entry >= ALU_HOLD_FIRST) && (entry < SIN_HOLD_FIRST)) begin
      level_last = ALU_HOLDS - 1 - hold_index(entry);
    end else begin
      case (entry)
        0:       level_last = SIN_HOLDS + 2;
        1:       level_last = ALU_HOLDS + 2;
        2:       level_last = SIN_HOLDS + 1;
        3:       level_last = ALU_HOLDS + 1;
        4:       level_last = 1;
        6:       level_last = ALU_HOLDS;
        7:       level_last = SIN_HOLDS;
        default: level_last = 0;
      endcase
    end
  endfunction

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_level
    for (genvar level = 0; level < WAITS; level++) begin : g_bit
      if ((level >= level_first(entry)) && (level <= level_last(entry))) begin : g_range
        assign entry_level[entry][level] = (entry_wait[entry] == 3'(level));
      end else begin : g_outside
        assign entry_level[entry][level] = 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------- register file
  logic [3:0][7:0] used_lanes;
  logic [3:0][7:0] checked_lanes;

  // lanes that each slot's operation uses
  assign used_lanes[0] = r_bundle.mac_mask;
  assign used_lanes[1] = r_bundle.mac_mask;
  assign used_lanes[2] = r_bundle.alu_sout ? 8'hff : r_bundle.alu_mask;
  assign used_lanes[3] = r_bundle.alu_sout ? 8'hff : r_bundle.alu_mask;

  always_comb begin
    checked_lanes = '0;
    for (int slot = 0; slot < OPERAND_SLOTS; slot++) begin
      checked_lanes[r_source[slot][1:0]] = checked_lanes[r_source[slot][1:0]] |
                                           (bank_lanes[slot] & used_lanes[slot]);
    end
  end

  cluster_regfile u_regfile (
    .clk           (clk),
    .srst          (srst),
    .read_enable   (read_enable),
    .read_row      (read_row),
    .read_data     (bank_data),
    .write_enable  (port_valid),
    .write_row     (port_row),
    .write_mask    (port_mask),
    .write_word    (port_word),
    .parity_inject (parity_inject),
    .checked_lanes (checked_lanes),
    .parity_clear  (parity_clear),
    .parity_error  (cfg_parity_err),
    .bist_mode     (bist_active),
    .bist_start    (bist_go),
    .bist_done     (bist_done),
    .bist_fail     (bist_fail)
  );

  // ---------------------------------------------------------------- contract
  // The issue control keeps R free for a bundle's extra read cycles.
  a_read_stage_free : assert property (@(posedge clk) disable iff (srst)
    i_valid |-> (!r_valid || r_done));

  // A newer write to a register lands strictly later than every older one.
  // Age counts the cycles since the bundle left R, one more for the MAC at
  // four lanes, and within one bundle the slots are ordered MAC, ALU,
  // stream-in. The copy receive entry has no local age and is left out.
  localparam int MAC_EXTRA = (MAC_LANES < LANES) ? 1 : 0;
  localparam int AGES      = ENTRIES - 1;
  localparam int SLOT_MAC  = 0;
  localparam int SLOT_ALU  = 1;
  localparam int SLOT_SIN  = 2;

  function automatic int entry_age(input int entry);
    if (entry >= ALU_HOLD_FIRST) begin
      entry_age = 3 + hold_index(entry);
    end else begin
      case (entry)
        0, 1:    entry_age = 0;
        2, 3, 4: entry_age = 1;
        default: entry_age = 2;
      endcase
    end
  endfunction

  function automatic int entry_slot(input int entry);
    if (entry >= SIN_HOLD_FIRST) begin
      entry_slot = SLOT_SIN;
    end else if (entry >= ALU_HOLD_FIRST) begin
      entry_slot = SLOT_ALU;
    end else begin
      case (entry)
        0, 2, 7: entry_slot = SLOT_SIN;
        1, 3, 6: entry_slot = SLOT_ALU;
        default: entry_slot = SLOT_MAC;
      endcase
    end
  endfunction

  for (genvar older = 0; older < AGES; older++) begin : g_order
    for (genvar newer = 0; newer < AGES; newer++) begin : g_pair
      localparam int OLDER_AGE = entry_age(older) + ((entry_slot(older) == SLOT_MAC) ? MAC_EXTRA : 0);
      localparam int NEWER_AGE = entry_age(newer) + ((entry_slot(newer) == SLOT_MAC) ? MAC_EXTRA : 0);
      if ((OLDER_AGE > NEWER_AGE) ||
          ((OLDER_AGE == NEWER_AGE) && (entry_slot(older) < entry_slot(newer)))) begin : g_check
        a_write_order : assert property (@(posedge clk) disable iff (srst)
          (entry_valid[older] && entry_valid[newer] && (entry_reg[older] == entry_reg[newer]))
          |-> (entry_wait[older] < entry_wait[newer]));
      end
    end
  end

  // Every waiting entry stays within its decoded range.
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_range_check
    a_wait_range : assert property (@(posedge clk) disable iff (srst)
      entry_valid[entry] |-> ((entry_wait[entry] >= 3'(level_first(entry))) &&
                              (entry_wait[entry] <= 3'(level_last(entry)))));
  end

  // Each slot's holding registers cover its own largest delay, 1 for the ALU
  // and 2 for stream-in at eight MAC lanes.
  a_delay_limit : assert property (@(posedge clk) disable iff (srst)
    op_valid |-> ((op_alu_wdelay <= 2'(ALU_HOLDS)) && (op_sin_wdelay <= 2'(SIN_HOLDS))));

  // A MAC product is written without delay, always at W+1 (W at eight lanes).
  a_mac_no_delay : assert property (@(posedge clk) disable iff (srst)
    op_valid |-> (op_mac_wdelay == 2'd0));

  // Landing registers are written only by copy receive.
  a_local_landing : assert property (@(posedge clk) disable iff (srst)
    (x1_alu_active && x1_alu_local) |-> !x1_alu_dst[7]);

endmodule
