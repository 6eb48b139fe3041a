// ============================================================================
// vexec.sv : vector execution block top
// ============================================================================
module vexec
  import vexec_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,

  // decoded operations, north
  input  logic [CLUSTERS-1:0]             op_valid,
  output logic                            op_stall,
  input  logic [CLUSTERS*MAC_OP_BITS-1:0] op_mac_op,
  input  logic [CLUSTERS*REG_BITS-1:0]    op_mac_dst,
  input  logic [CLUSTERS*SRC_BITS-1:0]    op_mac_src_a,
  input  logic [CLUSTERS*SRC_BITS-1:0]    op_mac_src_b,
  input  logic [CLUSTERS*SHIFT_BITS-1:0]  op_mac_shift,
  input  logic [CLUSTERS*LANES-1:0]       op_mac_mask,
  input  logic [CLUSTERS*ALU_OP_BITS-1:0] op_alu_op,
  input  logic [CLUSTERS*SRC_BITS-1:0]    op_alu_dst,
  input  logic [CLUSTERS*SRC_BITS-1:0]    op_alu_src_a,
  input  logic [CLUSTERS*SRC_BITS-1:0]    op_alu_src_b,
  input  logic [CLUSTERS*IMM_BITS-1:0]    op_alu_imm,
  input  logic [CLUSTERS-1:0]             op_alu_sout,
  input  logic [CLUSTERS*LANES-1:0]       op_alu_mask,
  input  logic [CLUSTERS-1:0]             op_sin_en,
  input  logic [CLUSTERS*REG_BITS-1:0]    op_sin_dst,
  input  logic [CLUSTERS*LANES-1:0]       op_sin_mask,

  // stream in, west
  input  logic                            sin_valid,
  input  logic [BEAT_BITS-1:0]            sin_data,
  output logic                            sin_ready,

  // stream out, east
  output logic                            sout_valid,
  output logic [BEAT_BITS-1:0]            sout_data,
  input  logic                            sout_ready,

  // configuration ring, north
  input  logic                            ring_clk,
  input  logic                            ring_rst_n,
  input  logic                            ring_in_valid,
  output logic                            ring_in_ready,
  input  logic [1:0]                      ring_in_cmd,
  input  logic [15:0]                     ring_in_addr,
  input  logic [31:0]                     ring_in_data,
  output logic                            ring_out_valid,
  input  logic                            ring_out_ready,
  output logic [1:0]                      ring_out_cmd,
  output logic [15:0]                     ring_out_addr,
  output logic [31:0]                     ring_out_data,

  // TAP, north
  input  logic                            tck,
  input  logic                            trst_n,
  input  logic                            tms,
  input  logic                            tdi,
  output logic                            tdo,

  // scan, south
  input  logic                            test_mode,
  input  logic                            scan_en,
  input  logic [SCAN_CHAINS_TOP-1:0]      scan_in,
  output logic [SCAN_CHAINS_TOP-1:0]      scan_out
);

  localparam int TX_DST_BITS = REG_BITS + 3;
  localparam int RX_DST_BITS = REG_BITS + 1;
  localparam int BIST_MACROS = BANKS * BANK_MACROS;

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------
  logic rst_n_sync;
  logic ring_rst_n_sync;
  logic ring_core_rst_n_sync;
  logic tck_rst_n_sync;

  reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (rst_n_sync)
  );

  reset_sync u_ring_reset (
    .clk       (ring_clk),
    .rst_n_in  (ring_rst_n),
    .test_mode (test_mode),
    .rst_n_out (ring_rst_n_sync)
  );

  // Core reset in the ring domain
  reset_sync u_ring_core_reset (
    .clk       (ring_clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (ring_core_rst_n_sync)
  );

  reset_sync u_tap_reset (
    .clk       (tck),
    .rst_n_in  (trst_n),
    .test_mode (test_mode),
    .rst_n_out (tck_rst_n_sync)
  );

  // Registered synchronous resets, one for each cluster and one for the
  // buffer BIST engine.
  logic [CLUSTERS-1:0] cluster_srst;
  logic                buffer_srst;

  always_ff @(posedge clk or negedge rst_n_sync) begin
    if (!rst_n_sync) begin
      cluster_srst <= '1;
      buffer_srst  <= 1'b1;
    end else begin
      cluster_srst <= '0;
      buffer_srst  <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Operation input and issue control
  // --------------------------------------------------------------------------
  logic                            hold;
  logic                            clear;
  logic                            issue_idle;

  logic [CLUSTERS-1:0]             bundle_valid;
  logic [CLUSTERS*MAC_OP_BITS-1:0] bundle_mac_op;
  logic [CLUSTERS*REG_BITS-1:0]    bundle_mac_dst;
  logic [CLUSTERS*SRC_BITS-1:0]    bundle_mac_src_a;
  logic [CLUSTERS*SRC_BITS-1:0]    bundle_mac_src_b;
  logic [CLUSTERS*SHIFT_BITS-1:0]  bundle_mac_shift;
  logic [CLUSTERS*LANES-1:0]       bundle_mac_mask;
  logic [CLUSTERS*ALU_OP_BITS-1:0] bundle_alu_op;
  logic [CLUSTERS*SRC_BITS-1:0]    bundle_alu_dst;
  logic [CLUSTERS*SRC_BITS-1:0]    bundle_alu_src_a;
  logic [CLUSTERS*SRC_BITS-1:0]    bundle_alu_src_b;
  logic [CLUSTERS*IMM_BITS-1:0]    bundle_alu_imm;
  logic [CLUSTERS-1:0]             bundle_alu_sout;
  logic [CLUSTERS*LANES-1:0]       bundle_alu_mask;
  logic [CLUSTERS-1:0]             bundle_sin_en;
  logic [CLUSTERS*REG_BITS-1:0]    bundle_sin_dst;
  logic [CLUSTERS*LANES-1:0]       bundle_sin_mask;
  logic                            bundle_pop;

  op_input u_op_input (
    .clk              (clk),
    .rst_n            (rst_n_sync),
    .hold             (hold),
    .clear            (clear),
    .op_valid         (op_valid),
    .op_mac_op        (op_mac_op),
    .op_mac_dst       (op_mac_dst),
    .op_mac_src_a     (op_mac_src_a),
    .op_mac_src_b     (op_mac_src_b),
    .op_mac_shift     (op_mac_shift),
    .op_mac_mask      (op_mac_mask),
    .op_alu_op        (op_alu_op),
    .op_alu_dst       (op_alu_dst),
    .op_alu_src_a     (op_alu_src_a),
    .op_alu_src_b     (op_alu_src_b),
    .op_alu_imm       (op_alu_imm),
    .op_alu_sout      (op_alu_sout),
    .op_alu_mask      (op_alu_mask),
    .op_sin_en        (op_sin_en),
    .op_sin_dst       (op_sin_dst),
    .op_sin_mask      (op_sin_mask),
    .op_stall         (op_stall),
    .bundle_valid     (bundle_valid),
    .bundle_mac_op    (bundle_mac_op),
    .bundle_mac_dst   (bundle_mac_dst),
    .bundle_mac_src_a (bundle_mac_src_a),
    .bundle_mac_src_b (bundle_mac_src_b),
    .bundle_mac_shift (bundle_mac_shift),
    .bundle_mac_mask  (bundle_mac_mask),
    .bundle_alu_op    (bundle_alu_op),
    .bundle_alu_dst   (bundle_alu_dst),
    .bundle_alu_src_a (bundle_alu_src_a),
    .bundle_alu_src_b (bundle_alu_src_b),
    .bundle_alu_imm   (bundle_alu_imm),
    .bundle_alu_sout  (bundle_alu_sout),
    .bundle_alu_mask  (bundle_alu_mask),
    .bundle_sin_en    (bundle_sin_en),
    .bundle_sin_dst   (bundle_sin_dst),
    .bundle_sin_mask  (bundle_sin_mask),
    .bundle_pop       (bundle_pop)
  );

  logic                               sin_avail;
  logic [BEAT_BITS-1:0]               sin_beat;
  logic                               sin_pop;
  logic                               sout_credit;
  logic                               sout_take;

  logic [CLUSTERS-1:0]                cl_op_valid;
  logic [CLUSTERS*2-1:0]              cl_op_reads;
  logic [CLUSTERS*MAC_OP_BITS-1:0]    cl_op_mac_op;
  logic [CLUSTERS*REG_BITS-1:0]       cl_op_mac_dst;
  logic [CLUSTERS*(REG_BITS+1)-1:0]   cl_op_mac_src_a;
  logic [CLUSTERS*(REG_BITS+1)-1:0]   cl_op_mac_src_b;
  logic [CLUSTERS*SHIFT_BITS-1:0]     cl_op_mac_shift;
  logic [CLUSTERS*LANES-1:0]          cl_op_mac_mask;
  logic [CLUSTERS*WDELAY_BITS-1:0]    cl_op_mac_wdelay;
  logic [CLUSTERS*ALU_OP_BITS-1:0]    cl_op_alu_op;
  logic [CLUSTERS*TX_DST_BITS-1:0]    cl_op_alu_dst;
  logic [CLUSTERS*(REG_BITS+1)-1:0]   cl_op_alu_src_a;
  logic [CLUSTERS*(REG_BITS+1)-1:0]   cl_op_alu_src_b;
  logic [CLUSTERS*IMM_BITS-1:0]       cl_op_alu_imm;
  logic [CLUSTERS-1:0]                cl_op_alu_sout;
  logic [CLUSTERS*LANES-1:0]          cl_op_alu_mask;
  logic [CLUSTERS*WDELAY_BITS-1:0]    cl_op_alu_wdelay;
  logic [CLUSTERS-1:0]                cl_op_sin_en;
  logic [CLUSTERS*REG_BITS-1:0]       cl_op_sin_dst;
  logic [CLUSTERS*LANES-1:0]          cl_op_sin_mask;
  logic [CLUSTERS*WDELAY_BITS-1:0]    cl_op_sin_wdelay;
  logic [BEAT_BITS-1:0]               cl_sin_data;
  logic [CLUSTERS-1:0]                switch_load;
  logic [CLUSTERS*2-1:0]              switch_select;

  issue_ctrl u_issue_ctrl (
    .clk              (clk),
    .rst_n            (rst_n_sync),
    .hold             (hold),
    .clear            (clear),
    .idle             (issue_idle),
    .bundle_valid     (bundle_valid),
    .bundle_mac_op    (bundle_mac_op),
    .bundle_mac_dst   (bundle_mac_dst),
    .bundle_mac_src_a (bundle_mac_src_a),
    .bundle_mac_src_b (bundle_mac_src_b),
    .bundle_mac_shift (bundle_mac_shift),
    .bundle_mac_mask  (bundle_mac_mask),
    .bundle_alu_op    (bundle_alu_op),
    .bundle_alu_dst   (bundle_alu_dst),
    .bundle_alu_src_a (bundle_alu_src_a),
    .bundle_alu_src_b (bundle_alu_src_b),
    .bundle_alu_imm   (bundle_alu_imm),
    .bundle_alu_sout  (bundle_alu_sout),
    .bundle_alu_mask  (bundle_alu_mask),
    .bundle_sin_en    (bundle_sin_en),
    .bundle_sin_dst   (bundle_sin_dst),
    .bundle_sin_mask  (bundle_sin_mask),
    .bundle_pop       (bundle_pop),
    .sin_avail        (sin_avail),
    .sin_beat         (sin_beat),
    .sin_pop          (sin_pop),
    .sout_credit      (sout_credit),
    .sout_take        (sout_take),
    .cl_op_valid      (cl_op_valid),
    .cl_op_reads      (cl_op_reads),
    .cl_op_mac_op     (cl_op_mac_op),
    .cl_op_mac_dst    (cl_op_mac_dst),
    .cl_op_mac_src_a  (cl_op_mac_src_a),
    .cl_op_mac_src_b  (cl_op_mac_src_b),
    .cl_op_mac_shift  (cl_op_mac_shift),
    .cl_op_mac_mask   (cl_op_mac_mask),
    .cl_op_mac_wdelay (cl_op_mac_wdelay),
    .cl_op_alu_op     (cl_op_alu_op),
    .cl_op_alu_dst    (cl_op_alu_dst),
    .cl_op_alu_src_a  (cl_op_alu_src_a),
    .cl_op_alu_src_b  (cl_op_alu_src_b),
    .cl_op_alu_imm    (cl_op_alu_imm),
    .cl_op_alu_sout   (cl_op_alu_sout),
    .cl_op_alu_mask   (cl_op_alu_mask),
    .cl_op_alu_wdelay (cl_op_alu_wdelay),
    .cl_op_sin_en     (cl_op_sin_en),
    .cl_op_sin_dst    (cl_op_sin_dst),
    .cl_op_sin_mask   (cl_op_sin_mask),
    .cl_op_sin_wdelay (cl_op_sin_wdelay),
    .cl_sin_data      (cl_sin_data),
    .switch_load      (switch_load),
    .switch_select    (switch_select)
  );

  // --------------------------------------------------------------------------
  // Copy switch
  // --------------------------------------------------------------------------
  logic [CLUSTERS*TX_DST_BITS-1:0] copy_tx_dst;
  logic [CLUSTERS*LANES-1:0]       copy_tx_mask;
  logic [CLUSTERS*VEC_PBITS-1:0]   copy_tx_data;
  logic [CLUSTERS-1:0]             copy_rx_valid;
  logic [CLUSTERS*RX_DST_BITS-1:0] copy_rx_dst;
  logic [CLUSTERS*LANES-1:0]       copy_rx_mask;
  logic [CLUSTERS*VEC_PBITS-1:0]   copy_rx_data;

  copy_switch u_copy_switch (
    .clk           (clk),
    .rst_n         (rst_n_sync),
    .switch_load   (switch_load),
    .switch_select (switch_select),
    .tx_dst        (copy_tx_dst),
    .tx_mask       (copy_tx_mask),
    .tx_data       (copy_tx_data),
    .rx_valid      (copy_rx_valid),
    .rx_dst        (copy_rx_dst),
    .rx_mask       (copy_rx_mask),
    .rx_data       (copy_rx_data)
  );

  // --------------------------------------------------------------------------
  // Streams
  // --------------------------------------------------------------------------
  logic                       bist_mode;
  logic                       bist_start;
  logic                       buffer_bist_done;
  logic [SBUF_MACROS-1:0]     buffer_bist_fail;
  logic [CLUSTERS-1:0]        cluster_sout_valid;
  logic [BEAT_BITS-1:0]       cluster_sout_data;

  stream_buffer u_stream_buffer (
    .clk        (clk),
    .rst_n      (rst_n_sync),
    .srst       (buffer_srst),
    .scan_en    (scan_en),
    .sin_valid  (sin_valid),
    .sin_data   (sin_data),
    .sin_ready  (sin_ready),
    .sin_avail  (sin_avail),
    .sin_beat   (sin_beat),
    .sin_pop    (sin_pop),
    .hold       (hold),
    .clear      (clear),
    .bist_mode  (bist_mode),
    .bist_start (bist_start),
    .bist_done  (buffer_bist_done),
    .bist_fail  (buffer_bist_fail)
  );

  out_staging u_out_staging (
    .clk                (clk),
    .rst_n              (rst_n_sync),
    .scan_en            (scan_en),
    .cluster_sout_valid (cluster_sout_valid),
    .cluster_sout_data  (cluster_sout_data),
    .sout_credit        (sout_credit),
    .sout_take          (sout_take),
    .sout_valid         (sout_valid),
    .sout_data          (sout_data),
    .sout_ready         (sout_ready)
  );

  // --------------------------------------------------------------------------
  // Memory BIST and TAP
  // --------------------------------------------------------------------------
  logic                            bist_request;
  logic                            status_running;
  logic                            status_done;
  logic [55:0]                     status_fail;
  logic [CLUSTERS-1:0]             cluster_bist_done;
  logic [CLUSTERS*BIST_MACROS-1:0] cluster_bist_fail;

  bist_ctrl u_bist_ctrl (
    .clk               (clk),
    .rst_n             (rst_n_sync),
    .bist_request      (bist_request),
    .status_running    (status_running),
    .status_done       (status_done),
    .status_fail       (status_fail),
    .hold              (hold),
    .issue_idle        (issue_idle),
    .clear             (clear),
    .bist_mode         (bist_mode),
    .bist_start        (bist_start),
    .cluster_bist_done (cluster_bist_done),
    .cluster_bist_fail (cluster_bist_fail),
    .buffer_bist_done  (buffer_bist_done),
    .buffer_bist_fail  (buffer_bist_fail)
  );

  tap_ctrl u_tap_ctrl (
    .tck            (tck),
    .rst_n          (tck_rst_n_sync),
    .tms            (tms),
    .tdi            (tdi),
    .tdo            (tdo),
    .bist_request   (bist_request),
    .status_running (status_running),
    .status_done    (status_done),
    .status_fail    (status_fail)
  );

  // --------------------------------------------------------------------------
  // Configuration ring
  // --------------------------------------------------------------------------
  logic                   access_request;
  logic                   access_write;
  logic [1:0]             access_index;
  logic [15:0]            access_wdata;
  logic                   access_acknowledge;
  logic [31:0]            access_rdata;
  logic [CLUSTERS*4-1:0]  cfg_parity_err;
  logic [CLUSTERS*4-1:0]  cfg_parity_clear;
  logic [CLUSTERS-1:0]    cfg_parity_inject;

  ring_node u_ring_node (
    .ring_clk           (ring_clk),
    .rst_n              (ring_rst_n_sync),
    .core_rst_n         (ring_core_rst_n_sync),
    .ring_in_valid      (ring_in_valid),
    .ring_in_ready      (ring_in_ready),
    .ring_in_cmd        (ring_in_cmd),
    .ring_in_addr       (ring_in_addr),
    .ring_in_data       (ring_in_data),
    .ring_out_valid     (ring_out_valid),
    .ring_out_ready     (ring_out_ready),
    .ring_out_cmd       (ring_out_cmd),
    .ring_out_addr      (ring_out_addr),
    .ring_out_data      (ring_out_data),
    .access_request     (access_request),
    .access_write       (access_write),
    .access_index       (access_index),
    .access_wdata       (access_wdata),
    .access_acknowledge (access_acknowledge),
    .access_rdata       (access_rdata)
  );

  ring_regs u_ring_regs (
    .clk                (clk),
    .rst_n              (rst_n_sync),
    .access_request     (access_request),
    .access_write       (access_write),
    .access_index       (access_index),
    .access_wdata       (access_wdata),
    .access_acknowledge (access_acknowledge),
    .access_rdata       (access_rdata),
    .cfg_parity_err     (cfg_parity_err),
    .cfg_parity_clear   (cfg_parity_clear),
    .cfg_parity_inject  (cfg_parity_inject)
  );

  // --------------------------------------------------------------------------
  // Clusters
  // --------------------------------------------------------------------------
  // Scan chains are stitched in the layout. Cluster k takes scan_in chains
  // CLUSTER_CHAINS*k onward, and every scan output is 0 until then.
  //
  // Each cluster chain enters through a lockup latch on the cluster's clock,
  // transparent while clk is low, which holds the tester's bit for half a
  // period against the cluster's clock, later than the top's. The latches
  // stand here rather than in the layout alone, so that the netlist that
  // leaves synthesis and the routed one drive the clusters' scan_in pins alike.
  logic [CLUSTERS*CLUSTER_CHAINS-1:0] cluster_scan_in;

  for (genvar k = 0; k < CLUSTERS*CLUSTER_CHAINS; k++) begin : scan_lockup_cluster
    lockup_latch u_entry (
      .clk (clk),
      .d   (scan_in[k]),
      .q   (cluster_scan_in[k])
    );
  end

  cluster u_cluster0 (
    .clk               (clk),
    .srst              (cluster_srst[0]),
    .op_valid          (cl_op_valid[0]),
    .op_reads          (cl_op_reads[0*2 +: 2]),
    .op_mac_op         (cl_op_mac_op[0*MAC_OP_BITS +: MAC_OP_BITS]),
    .op_mac_dst        (cl_op_mac_dst[0*REG_BITS +: REG_BITS]),
    .op_mac_src_a      (cl_op_mac_src_a[0*(REG_BITS+1) +: REG_BITS+1]),
    .op_mac_src_b      (cl_op_mac_src_b[0*(REG_BITS+1) +: REG_BITS+1]),
    .op_mac_shift      (cl_op_mac_shift[0*SHIFT_BITS +: SHIFT_BITS]),
    .op_mac_mask       (cl_op_mac_mask[0*LANES +: LANES]),
    .op_mac_wdelay     (cl_op_mac_wdelay[0*WDELAY_BITS +: WDELAY_BITS]),
    .op_alu_op         (cl_op_alu_op[0*ALU_OP_BITS +: ALU_OP_BITS]),
    .op_alu_dst        (cl_op_alu_dst[0*TX_DST_BITS +: TX_DST_BITS]),
    .op_alu_src_a      (cl_op_alu_src_a[0*(REG_BITS+1) +: REG_BITS+1]),
    .op_alu_src_b      (cl_op_alu_src_b[0*(REG_BITS+1) +: REG_BITS+1]),
    .op_alu_imm        (cl_op_alu_imm[0*IMM_BITS +: IMM_BITS]),
    .op_alu_sout       (cl_op_alu_sout[0]),
    .op_alu_mask       (cl_op_alu_mask[0*LANES +: LANES]),
    .op_alu_wdelay     (cl_op_alu_wdelay[0*WDELAY_BITS +: WDELAY_BITS]),
    .op_sin_en         (cl_op_sin_en[0]),
    .op_sin_dst        (cl_op_sin_dst[0*REG_BITS +: REG_BITS]),
    .op_sin_mask       (cl_op_sin_mask[0*LANES +: LANES]),
    .op_sin_wdelay     (cl_op_sin_wdelay[0*WDELAY_BITS +: WDELAY_BITS]),
    .sin_data          (cl_sin_data[0*VEC_BITS +: VEC_BITS]),
    .sout_valid        (cluster_sout_valid[0]),
    .sout_data         (cluster_sout_data[0*VEC_BITS +: VEC_BITS]),
    .copy_tx_dst       (copy_tx_dst[0*TX_DST_BITS +: TX_DST_BITS]),
    .copy_tx_mask      (copy_tx_mask[0*LANES +: LANES]),
    .copy_tx_data      (copy_tx_data[0*VEC_PBITS +: VEC_PBITS]),
    .copy_rx_valid     (copy_rx_valid[0]),
    .copy_rx_dst       (copy_rx_dst[0*RX_DST_BITS +: RX_DST_BITS]),
    .copy_rx_mask      (copy_rx_mask[0*LANES +: LANES]),
    .copy_rx_data      (copy_rx_data[0*VEC_PBITS +: VEC_PBITS]),
    .cfg_parity_err    (cfg_parity_err[0*4 +: 4]),
    .cfg_parity_clear  (cfg_parity_clear[0*4 +: 4]),
    .cfg_parity_inject (cfg_parity_inject[0]),
    .bist_mode         (bist_mode),
    .bist_start        (bist_start),
    .bist_done         (cluster_bist_done[0]),
    .bist_fail         (cluster_bist_fail[0*BIST_MACROS +: BIST_MACROS]),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (cluster_scan_in[0*CLUSTER_CHAINS +: CLUSTER_CHAINS]),
    .scan_out          ()
  );

  cluster u_cluster1 (
    .clk               (clk),
    .srst              (cluster_srst[1]),
    .op_valid          (cl_op_valid[1]),
    .op_reads          (cl_op_reads[1*2 +: 2]),
    .op_mac_op         (cl_op_mac_op[1*MAC_OP_BITS +: MAC_OP_BITS]),
    .op_mac_dst        (cl_op_mac_dst[1*REG_BITS +: REG_BITS]),
    .op_mac_src_a      (cl_op_mac_src_a[1*(REG_BITS+1) +: REG_BITS+1]),
    .op_mac_src_b      (cl_op_mac_src_b[1*(REG_BITS+1) +: REG_BITS+1]),
    .op_mac_shift      (cl_op_mac_shift[1*SHIFT_BITS +: SHIFT_BITS]),
    .op_mac_mask       (cl_op_mac_mask[1*LANES +: LANES]),
    .op_mac_wdelay     (cl_op_mac_wdelay[1*WDELAY_BITS +: WDELAY_BITS]),
    .op_alu_op         (cl_op_alu_op[1*ALU_OP_BITS +: ALU_OP_BITS]),
    .op_alu_dst        (cl_op_alu_dst[1*TX_DST_BITS +: TX_DST_BITS]),
    .op_alu_src_a      (cl_op_alu_src_a[1*(REG_BITS+1) +: REG_BITS+1]),
    .op_alu_src_b      (cl_op_alu_src_b[1*(REG_BITS+1) +: REG_BITS+1]),
    .op_alu_imm        (cl_op_alu_imm[1*IMM_BITS +: IMM_BITS]),
    .op_alu_sout       (cl_op_alu_sout[1]),
    .op_alu_mask       (cl_op_alu_mask[1*LANES +: LANES]),
    .op_alu_wdelay     (cl_op_alu_wdelay[1*WDELAY_BITS +: WDELAY_BITS]),
    .op_sin_en         (cl_op_sin_en[1]),
    .op_sin_dst        (cl_op_sin_dst[1*REG_BITS +: REG_BITS]),
    .op_sin_mask       (cl_op_sin_mask[1*LANES +: LANES]),
    .op_sin_wdelay     (cl_op_sin_wdelay[1*WDELAY_BITS +: WDELAY_BITS]),
    .sin_data          (cl_sin_data[1*VEC_BITS +: VEC_BITS]),
    .sout_valid        (cluster_sout_valid[1]),
    .sout_data         (cluster_sout_data[1*VEC_BITS +: VEC_BITS]),
    .copy_tx_dst       (copy_tx_dst[1*TX_DST_BITS +: TX_DST_BITS]),
    .copy_tx_mask      (copy_tx_mask[1*LANES +: LANES]),
    .copy_tx_data      (copy_tx_data[1*VEC_PBITS +: VEC_PBITS]),
    .copy_rx_valid     (copy_rx_valid[1]),
    .copy_rx_dst       (copy_rx_dst[1*RX_DST_BITS +: RX_DST_BITS]),
    .copy_rx_mask      (copy_rx_mask[1*LANES +: LANES]),
    .copy_rx_data      (copy_rx_data[1*VEC_PBITS +: VEC_PBITS]),
    .cfg_parity_err    (cfg_parity_err[1*4 +: 4]),
    .cfg_parity_clear  (cfg_parity_clear[1*4 +: 4]),
    .cfg_parity_inject (cfg_parity_inject[1]),
    .bist_mode         (bist_mode),
    .bist_start        (bist_start),
    .bist_done         (cluster_bist_done[1]),
    .bist_fail         (cluster_bist_fail[1*BIST_MACROS +: BIST_MACROS]),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (cluster_scan_in[1*CLUSTER_CHAINS +: CLUSTER_CHAINS]),
    .scan_out          ()
  );

  cluster u_cluster2 (
    .clk               (clk),
    .srst              (cluster_srst[2]),
    .op_valid          (cl_op_valid[2]),
    .op_reads          (cl_op_reads[2*2 +: 2]),
    .op_mac_op         (cl_op_mac_op[2*MAC_OP_BITS +: MAC_OP_BITS]),
    .op_mac_dst        (cl_op_mac_dst[2*REG_BITS +: REG_BITS]),
    .op_mac_src_a      (cl_op_mac_src_a[2*(REG_BITS+1) +: REG_BITS+1]),
    .op_mac_src_b      (cl_op_mac_src_b[2*(REG_BITS+1) +: REG_BITS+1]),
    .op_mac_shift      (cl_op_mac_shift[2*SHIFT_BITS +: SHIFT_BITS]),
    .op_mac_mask       (cl_op_mac_mask[2*LANES +: LANES]),
    .op_mac_wdelay     (cl_op_mac_wdelay[2*WDELAY_BITS +: WDELAY_BITS]),
    .op_alu_op         (cl_op_alu_op[2*ALU_OP_BITS +: ALU_OP_BITS]),
    .op_alu_dst        (cl_op_alu_dst[2*TX_DST_BITS +: TX_DST_BITS]),
    .op_alu_src_a      (cl_op_alu_src_a[2*(REG_BITS+1) +: REG_BITS+1]),
    .op_alu_src_b      (cl_op_alu_src_b[2*(REG_BITS+1) +: REG_BITS+1]),
    .op_alu_imm        (cl_op_alu_imm[2*IMM_BITS +: IMM_BITS]),
    .op_alu_sout       (cl_op_alu_sout[2]),
    .op_alu_mask       (cl_op_alu_mask[2*LANES +: LANES]),
    .op_alu_wdelay     (cl_op_alu_wdelay[2*WDELAY_BITS +: WDELAY_BITS]),
    .op_sin_en         (cl_op_sin_en[2]),
    .op_sin_dst        (cl_op_sin_dst[2*REG_BITS +: REG_BITS]),
    .op_sin_mask       (cl_op_sin_mask[2*LANES +: LANES]),
    .op_sin_wdelay     (cl_op_sin_wdelay[2*WDELAY_BITS +: WDELAY_BITS]),
    .sin_data          (cl_sin_data[2*VEC_BITS +: VEC_BITS]),
    .sout_valid        (cluster_sout_valid[2]),
    .sout_data         (cluster_sout_data[2*VEC_BITS +: VEC_BITS]),
    .copy_tx_dst       (copy_tx_dst[2*TX_DST_BITS +: TX_DST_BITS]),
    .copy_tx_mask      (copy_tx_mask[2*LANES +: LANES]),
    .copy_tx_data      (copy_tx_data[2*VEC_PBITS +: VEC_PBITS]),
    .copy_rx_valid     (copy_rx_valid[2]),
    .copy_rx_dst       (copy_rx_dst[2*RX_DST_BITS +: RX_DST_BITS]),
    .copy_rx_mask      (copy_rx_mask[2*LANES +: LANES]),
    .copy_rx_data      (copy_rx_data[2*VEC_PBITS +: VEC_PBITS]),
    .cfg_parity_err    (cfg_parity_err[2*4 +: 4]),
    .cfg_parity_clear  (cfg_parity_clear[2*4 +: 4]),
    .cfg_parity_inject (cfg_parity_inject[2]),
    .bist_mode         (bist_mode),
    .bist_start        (bist_start),
    .bist_done         (cluster_bist_done[2]),
    .bist_fail         (cluster_bist_fail[2*BIST_MACROS +: BIST_MACROS]),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (cluster_scan_in[2*CLUSTER_CHAINS +: CLUSTER_CHAINS]),
    .scan_out          ()
  );

  cluster u_cluster3 (
    .clk               (clk),
    .srst              (cluster_srst[3]),
    .op_valid          (cl_op_valid[3]),
    .op_reads          (cl_op_reads[3*2 +: 2]),
    .op_mac_op         (cl_op_mac_op[3*MAC_OP_BITS +: MAC_OP_BITS]),
    .op_mac_dst        (cl_op_mac_dst[3*REG_BITS +: REG_BITS]),
    .op_mac_src_a      (cl_op_mac_src_a[3*(REG_BITS+1) +: REG_BITS+1]),
    .op_mac_src_b      (cl_op_mac_src_b[3*(REG_BITS+1) +: REG_BITS+1]),
    .op_mac_shift      (cl_op_mac_shift[3*SHIFT_BITS +: SHIFT_BITS]),
    .op_mac_mask       (cl_op_mac_mask[3*LANES +: LANES]),
    .op_mac_wdelay     (cl_op_mac_wdelay[3*WDELAY_BITS +: WDELAY_BITS]),
    .op_alu_op         (cl_op_alu_op[3*ALU_OP_BITS +: ALU_OP_BITS]),
    .op_alu_dst        (cl_op_alu_dst[3*TX_DST_BITS +: TX_DST_BITS]),
    .op_alu_src_a      (cl_op_alu_src_a[3*(REG_BITS+1) +: REG_BITS+1]),
    .op_alu_src_b      (cl_op_alu_src_b[3*(REG_BITS+1) +: REG_BITS+1]),
    .op_alu_imm        (cl_op_alu_imm[3*IMM_BITS +: IMM_BITS]),
    .op_alu_sout       (cl_op_alu_sout[3]),
    .op_alu_mask       (cl_op_alu_mask[3*LANES +: LANES]),
    .op_alu_wdelay     (cl_op_alu_wdelay[3*WDELAY_BITS +: WDELAY_BITS]),
    .op_sin_en         (cl_op_sin_en[3]),
    .op_sin_dst        (cl_op_sin_dst[3*REG_BITS +: REG_BITS]),
    .op_sin_mask       (cl_op_sin_mask[3*LANES +: LANES]),
    .op_sin_wdelay     (cl_op_sin_wdelay[3*WDELAY_BITS +: WDELAY_BITS]),
    .sin_data          (cl_sin_data[3*VEC_BITS +: VEC_BITS]),
    .sout_valid        (cluster_sout_valid[3]),
    .sout_data         (cluster_sout_data[3*VEC_BITS +: VEC_BITS]),
    .copy_tx_dst       (copy_tx_dst[3*TX_DST_BITS +: TX_DST_BITS]),
    .copy_tx_mask      (copy_tx_mask[3*LANES +: LANES]),
    .copy_tx_data      (copy_tx_data[3*VEC_PBITS +: VEC_PBITS]),
    .copy_rx_valid     (copy_rx_valid[3]),
    .copy_rx_dst       (copy_rx_dst[3*RX_DST_BITS +: RX_DST_BITS]),
    .copy_rx_mask      (copy_rx_mask[3*LANES +: LANES]),
    .copy_rx_data      (copy_rx_data[3*VEC_PBITS +: VEC_PBITS]),
    .cfg_parity_err    (cfg_parity_err[3*4 +: 4]),
    .cfg_parity_clear  (cfg_parity_clear[3*4 +: 4]),
    .cfg_parity_inject (cfg_parity_inject[3]),
    .bist_mode         (bist_mode),
    .bist_start        (bist_start),
    .bist_done         (cluster_bist_done[3]),
    .bist_fail         (cluster_bist_fail[3*BIST_MACROS +: BIST_MACROS]),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (cluster_scan_in[3*CLUSTER_CHAINS +: CLUSTER_CHAINS]),
    .scan_out          ()
  );

  assign scan_out = '0;

endmodule
