// ============================================================================
// issue_ctrl.sv : lockstep issue of the four cluster bundles
// ============================================================================
module issue_ctrl
  import vexec_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  hold,
  input  logic                                  clear,
  output logic                                  idle,

  // ---------------------------------------------------------------- head of the skid buffer
  input  logic [CLUSTERS-1:0]                   bundle_valid,
  input  logic [CLUSTERS*MAC_OP_BITS-1:0]       bundle_mac_op,
  input  logic [CLUSTERS*REG_BITS-1:0]          bundle_mac_dst,
  input  logic [CLUSTERS*SRC_BITS-1:0]          bundle_mac_src_a,
  input  logic [CLUSTERS*SRC_BITS-1:0]          bundle_mac_src_b,
  input  logic [CLUSTERS*SHIFT_BITS-1:0]        bundle_mac_shift,
  input  logic [CLUSTERS*LANES-1:0]             bundle_mac_mask,
  input  logic [CLUSTERS*ALU_OP_BITS-1:0]       bundle_alu_op,
  input  logic [CLUSTERS*SRC_BITS-1:0]          bundle_alu_dst,
  input  logic [CLUSTERS*SRC_BITS-1:0]          bundle_alu_src_a,
  input  logic [CLUSTERS*SRC_BITS-1:0]          bundle_alu_src_b,
  input  logic [CLUSTERS*IMM_BITS-1:0]          bundle_alu_imm,
  input  logic [CLUSTERS-1:0]                   bundle_alu_sout,
  input  logic [CLUSTERS*LANES-1:0]             bundle_alu_mask,
  input  logic [CLUSTERS-1:0]                   bundle_sin_en,
  input  logic [CLUSTERS*REG_BITS-1:0]          bundle_sin_dst,
  input  logic [CLUSTERS*LANES-1:0]             bundle_sin_mask,
  output logic                                  bundle_pop,

  // ---------------------------------------------------------------- streams
  input  logic                                  sin_avail,
  input  logic [BEAT_BITS-1:0]                  sin_beat,
  output logic                                  sin_pop,
  input  logic                                  sout_credit,
  output logic                                  sout_take,

  // ---------------------------------------------------------------- clusters
  output logic [CLUSTERS-1:0]                   cl_op_valid,
  output logic [CLUSTERS*2-1:0]                 cl_op_reads,
  output logic [CLUSTERS*MAC_OP_BITS-1:0]       cl_op_mac_op,
  output logic [CLUSTERS*REG_BITS-1:0]          cl_op_mac_dst,
  output logic [CLUSTERS*(REG_BITS+1)-1:0]      cl_op_mac_src_a,
  output logic [CLUSTERS*(REG_BITS+1)-1:0]      cl_op_mac_src_b,
  output logic [CLUSTERS*SHIFT_BITS-1:0]        cl_op_mac_shift,
  output logic [CLUSTERS*LANES-1:0]             cl_op_mac_mask,
  output logic [CLUSTERS*WDELAY_BITS-1:0]       cl_op_mac_wdelay,
  output logic [CLUSTERS*ALU_OP_BITS-1:0]       cl_op_alu_op,
  output logic [CLUSTERS*(REG_BITS+3)-1:0]      cl_op_alu_dst,
  output logic [CLUSTERS*(REG_BITS+1)-1:0]      cl_op_alu_src_a,
  output logic [CLUSTERS*(REG_BITS+1)-1:0]      cl_op_alu_src_b,
  output logic [CLUSTERS*IMM_BITS-1:0]          cl_op_alu_imm,
  output logic [CLUSTERS-1:0]                   cl_op_alu_sout,
  output logic [CLUSTERS*LANES-1:0]             cl_op_alu_mask,
  output logic [CLUSTERS*WDELAY_BITS-1:0]       cl_op_alu_wdelay,
  output logic [CLUSTERS-1:0]                   cl_op_sin_en,
  output logic [CLUSTERS*REG_BITS-1:0]          cl_op_sin_dst,
  output logic [CLUSTERS*LANES-1:0]             cl_op_sin_mask,
  output logic [CLUSTERS*WDELAY_BITS-1:0]       cl_op_sin_wdelay,
  output logic [BEAT_BITS-1:0]                  cl_sin_data,

  // ---------------------------------------------------------------- copy switch
  output logic [CLUSTERS-1:0]                   switch_load,
  output logic [CLUSTERS*2-1:0]                 switch_select
);

  localparam int SLOT_MAC  = 0;
  localparam int SLOT_COPY = 3;
  localparam logic [3:0] DRAIN_CYCLES = 4'd15;

  // ---------------------------------------------------------------- head decode
  logic [CLUSTERS-1:0][OPERAND_SLOTS-1:0]                head_src_local;
  logic [CLUSTERS-1:0][OPERAND_SLOTS-1:0]                head_src_remote;
  logic [CLUSTERS-1:0][OPERAND_SLOTS-1:0][CLUSTERS-1:0] head_src_from;
  logic [CLUSTERS-1:0][OPERAND_SLOTS-1:0][REG_BITS-1:0]  head_src_reg;
  logic [1:0]                                            head_reads;
  logic [3:0]                                            head_reads_is;
  logic [CLUSTERS-1:0][2:0][REG_BITS-1:0]                head_write_reg;
  logic [CLUSTERS-1:0][ALU_WDELAY_BITS-1:0]              head_alu_wdelay;
  logic [CLUSTERS-1:0][WDELAY_BITS-1:0]                  head_sin_wdelay;
  logic [CLUSTERS-1:0][2:0][LAST_WRITE_AT:6]             head_write_at;
  logic [CLUSTERS-1:0][3:0][LAST_WRITE_AT:6]             head_port_use;
  logic [CLUSTERS-1:0][1:0]                              head_copy_rel;
  logic [CLUSTERS-1:0][REG_BITS-1:0]                     head_copy_reg;
  logic [CLUSTERS-1:0][MAX_COPY_WAIT:0]                  head_copy_block;
  logic [CLUSTERS-1:0][1:0]                              head_copy_rank;
  logic [CLUSTERS-1:0][CLUSTERS-1:0]                     head_copy_to;
  logic [CLUSTERS-1:0][CLUSTERS-1:0][3:0]                head_copy_port;
  logic                                                  head_need_sin;
  logic                                                  head_need_sout;
  logic                                                  head_mac_used;
  logic                                                  head_present;

  issue_decode u_decode (
    .bundle_valid     (bundle_valid),
    .bundle_mac_op    (bundle_mac_op),
    .bundle_mac_dst   (bundle_mac_dst),
    .bundle_mac_src_a (bundle_mac_src_a),
    .bundle_mac_src_b (bundle_mac_src_b),
    .bundle_mac_mask  (bundle_mac_mask),
    .bundle_alu_op    (bundle_alu_op),
    .bundle_alu_dst   (bundle_alu_dst),
    .bundle_alu_src_a (bundle_alu_src_a),
    .bundle_alu_src_b (bundle_alu_src_b),
    .bundle_alu_sout  (bundle_alu_sout),
    .bundle_alu_mask  (bundle_alu_mask),
    .bundle_sin_en    (bundle_sin_en),
    .bundle_sin_dst   (bundle_sin_dst),
    .bundle_sin_mask  (bundle_sin_mask),
    .src_local        (head_src_local),
    .src_remote       (head_src_remote),
    .src_from         (head_src_from),
    .src_reg          (head_src_reg),
    .reads            (head_reads),
    .reads_is         (head_reads_is),
    .write_reg        (head_write_reg),
    .alu_wdelay       (head_alu_wdelay),
    .sin_wdelay       (head_sin_wdelay),
    .write_at         (head_write_at),
    .port_use         (head_port_use),
    .copy_rel         (head_copy_rel),
    .copy_reg         (head_copy_reg),
    .copy_block       (head_copy_block),
    .copy_rank        (head_copy_rank),
    .copy_to          (head_copy_to),
    .copy_port        (head_copy_port),
    .need_sin         (head_need_sin),
    .need_sout        (head_need_sout),
    .mac_used         (head_mac_used)
  );

  assign head_present = |bundle_valid;

  // ---------------------------------------------------------------- next register
  // The decoded head waits here for Q, so that no decode lies on the check paths.
  logic                                                  n_valid;
  logic [CLUSTERS-1:0]                                   n_cluster_valid;
  logic [CLUSTERS*MAC_OP_BITS-1:0]                       n_mac_op;
  logic [CLUSTERS*REG_BITS-1:0]                          n_mac_dst;
  logic [CLUSTERS*SHIFT_BITS-1:0]                        n_mac_shift;
  logic [CLUSTERS*LANES-1:0]                             n_mac_mask;
  logic [CLUSTERS*ALU_OP_BITS-1:0]                       n_alu_op;
  logic [CLUSTERS*IMM_BITS-1:0]                          n_alu_imm;
  logic [CLUSTERS-1:0]                                   n_alu_sout;
  logic [CLUSTERS*LANES-1:0]                             n_alu_mask;
  logic [CLUSTERS-1:0]                                   n_sin_en;
  logic [CLUSTERS*REG_BITS-1:0]                          n_sin_dst;
  logic [CLUSTERS*LANES-1:0]                             n_sin_mask;
  logic [CLUSTERS-1:0][OPERAND_SLOTS-1:0]                n_src_local;
  logic [CLUSTERS-1:0][OPERAND_SLOTS-1:0]                n_src_remote;
  logic [CLUSTERS-1:0][OPERAND_SLOTS-1:0][CLUSTERS-1:0] n_src_from;
  logic [CLUSTERS-1:0][OPERAND_SLOTS-1:0][REG_BITS-1:0]  n_src_reg;
  logic [1:0]                                            n_reads;
  logic [3:0]                                            n_reads_is;
  logic [CLUSTERS-1:0][2:0][REG_BITS-1:0]                n_write_reg;
  logic [CLUSTERS-1:0][ALU_WDELAY_BITS-1:0]              n_alu_wdelay;
  logic [CLUSTERS-1:0][WDELAY_BITS-1:0]                  n_sin_wdelay;
  logic [CLUSTERS-1:0][2:0][LAST_WRITE_AT:6]             n_write_at;
  logic [CLUSTERS-1:0][3:0][LAST_WRITE_AT:6]             n_port_use;
  logic [CLUSTERS-1:0][1:0]                              n_copy_rel;
  logic [CLUSTERS-1:0][REG_BITS-1:0]                     n_copy_reg;
  logic [CLUSTERS-1:0][MAX_COPY_WAIT:0]                  n_copy_block;
  logic [CLUSTERS-1:0][1:0]                              n_copy_rank;
  logic [CLUSTERS-1:0][CLUSTERS-1:0]                     n_copy_to;
  logic [CLUSTERS-1:0][CLUSTERS-1:0][3:0]                n_copy_port;
  logic                                                  n_need_sin;
  logic                                                  n_need_sout;
  logic                                                  n_mac_used;

  // ---------------------------------------------------------------- issue register
  logic                                                  q_valid;
  logic [CLUSTERS-1:0]                                   q_cluster_valid;
  logic [CLUSTERS-1:0][OPERAND_SLOTS-1:0]                q_pending;
  logic                                                  q_pending_any;
  logic                                                  q_ok;
  logic [TABLE_TOP-5:0]                                  q_wait_therm;
  logic [CLUSTERS-1:0][COPY_WAIT_BITS-1:0]               q_copy_wait;

  logic [CLUSTERS*MAC_OP_BITS-1:0]                       q_mac_op;
  logic [CLUSTERS*REG_BITS-1:0]                          q_mac_dst;
  logic [CLUSTERS*SHIFT_BITS-1:0]                        q_mac_shift;
  logic [CLUSTERS*LANES-1:0]                             q_mac_mask;
  logic [CLUSTERS*ALU_OP_BITS-1:0]                       q_alu_op;
  logic [CLUSTERS*IMM_BITS-1:0]                          q_alu_imm;
  logic [CLUSTERS-1:0]                                   q_alu_sout;
  logic [CLUSTERS*LANES-1:0]                             q_alu_mask;
  logic [CLUSTERS-1:0]                                   q_sin_en;
  logic [CLUSTERS*REG_BITS-1:0]                          q_sin_dst;
  logic [CLUSTERS*LANES-1:0]                             q_sin_mask;
  logic [CLUSTERS-1:0][OPERAND_SLOTS-1:0]                q_src_remote;
  logic [CLUSTERS-1:0][OPERAND_SLOTS-1:0][CLUSTERS-1:0] q_src_from;
  logic [CLUSTERS-1:0][OPERAND_SLOTS-1:0][REG_BITS-1:0]  q_src_reg;
  logic [1:0]                                            q_reads;
  logic [3:0]                                            q_reads_is;
  logic [CLUSTERS-1:0][3:0]                              q_copy_reads_is;
  logic [CLUSTERS-1:0][2:0][REG_BITS-1:0]                q_write_reg;
  logic [CLUSTERS-1:0][ALU_WDELAY_BITS-1:0]              q_alu_wdelay;
  logic [CLUSTERS-1:0][WDELAY_BITS-1:0]                  q_sin_wdelay;
  logic [CLUSTERS-1:0][2:0][LAST_WRITE_AT:6]             q_write_at;
  logic [CLUSTERS-1:0][3:0][LAST_WRITE_AT:6]             q_port_use;
  logic [CLUSTERS-1:0][1:0]                              q_copy_rel;
  logic [CLUSTERS-1:0][REG_BITS-1:0]                     q_copy_reg;
  logic [CLUSTERS-1:0][MAX_COPY_WAIT:0]                  q_copy_block;
  logic [CLUSTERS-1:0][1:0]                              q_copy_rank;
  logic [CLUSTERS-1:0][CLUSTERS-1:0]                     q_copy_to;
  logic [CLUSTERS-1:0][CLUSTERS-1:0][3:0]                q_copy_port;
  logic                                                  q_need_sin;
  logic                                                  q_need_sout;
  logic                                                  q_mac_used;

  // ---------------------------------------------------------------- reservation tables
  logic [CLUSTERS-1:0][3:0][TABLE_TOP:6]                 tab_valid;
  logic [CLUSTERS-1:0][3:0][TABLE_TOP:6][REG_BITS-1:0]   tab_reg;
  logic [CLUSTERS-1:0][3:0][TABLE_TOP:5]                 go_tab_valid;
  logic [CLUSTERS-1:0][3:0][TABLE_TOP:5][REG_BITS-1:0]   go_tab_reg;
  logic [CLUSTERS-1:0][3:0][TABLE_TOP:6]                 stay_port;
  logic [CLUSTERS-1:0][3:0][TABLE_TOP:6]                 go_port;
  logic [CLUSTERS-1:0][SWITCH_TOP:6]                     stay_switch;
  logic [CLUSTERS-1:0][SWITCH_TOP:6]                     go_switch;
  logic [CLUSTERS-1:0][3:0]                              stay_send;
  logic [CLUSTERS-1:0][3:0]                              go_send;
  logic [2:0]                                            stay_mac;
  logic [2:0]                                            go_mac;
  logic [CLUSTERS-1:0][1:0]                              switch_select_c;

  logic                                                  issue_bundle;
  logic                                                  issue_copy;

  // ---------------------------------------------------------------- inserted copy bundle
  logic                                                  cb_valid;
  logic [CLUSTERS-1:0]                                   cb_select;
  logic                                                  cb_ok;
  logic [CLUSTERS-1:0]                                   cb_en;
  logic [CLUSTERS-1:0][1:0]                              cb_dst;
  logic [CLUSTERS-1:0][1:0]                              cb_slot;
  logic [CLUSTERS-1:0][REG_BITS-1:0]                     cb_reg;
  logic [CLUSTERS-1:0][LANES-1:0]                        cb_mask;
  logic [CLUSTERS-1:0][1:0]                              cb_wait;
  logic [CLUSTERS-1:0][OPERAND_SLOTS-1:0]                cb_pick;

  logic [CLUSTERS-1:0]                                   form_en;
  logic [CLUSTERS-1:0][1:0]                              form_dst;
  logic [CLUSTERS-1:0][1:0]                              form_slot;
  logic [CLUSTERS-1:0][REG_BITS-1:0]                     form_reg;
  logic [CLUSTERS-1:0][LANES-1:0]                        form_mask;
  logic [CLUSTERS-1:0][1:0]                              form_wait;
  logic [CLUSTERS-1:0][OPERAND_SLOTS-1:0]                form_pick;
  logic                                                  form_ok;

  reservation u_reservation (
    .clk                 (clk),
    .rst_n               (rst_n),
    .clear               (clear),
    .issue_bundle        (issue_bundle),
    .issue_copy          (issue_copy),
    .bundle_reads        (q_reads),
    .bundle_reads_is     (q_copy_reads_is),
    .bundle_mac_used     (q_mac_used),
    .bundle_write_reg    (q_write_reg),
    .bundle_write_at     (q_write_at),
    .bundle_port_use     (q_port_use),
    .bundle_copy_to      (q_copy_to),
    .bundle_copy_port    (q_copy_port),
    .bundle_copy_reg     (q_copy_reg),
    .bundle_copy_wait    (q_copy_wait),
    .insert_en           (cb_en),
    .insert_dst          (cb_dst),
    .insert_wait         (cb_wait),
    .tab_valid           (tab_valid),
    .tab_reg             (tab_reg),
    .go_tab_valid        (go_tab_valid),
    .go_tab_reg          (go_tab_reg),
    .stay_port           (stay_port),
    .go_port             (go_port),
    .stay_switch         (stay_switch),
    .go_switch           (go_switch),
    .stay_send           (stay_send),
    .go_send             (go_send),
    .stay_mac            (stay_mac),
    .go_mac              (go_mac),
    .switch_load         (switch_load),
    .switch_select       (switch_select_c)
  );

  assign switch_select = switch_select_c;

  // ---------------------------------------------------------------- checks a cycle ahead
  // The bundle in Q is checked again as if nothing issues now; the next bundle is
  // checked as if the bundle in Q issues now. Q picks one at the clock edge.
  logic                                                  stay_ok;
  logic [CLUSTERS-1:0][COPY_WAIT_BITS-1:0]               stay_wait;
  logic                                                  go_ok;
  logic [CLUSTERS-1:0][COPY_WAIT_BITS-1:0]               go_wait;
  logic [TABLE_TOP-5:0]                                  next_wait_therm;

  issue_check u_check_stay (
    .reads        (q_reads),
    .reads_is     (q_reads_is),
    .mac_used     (q_mac_used),
    .port_use     (q_port_use),
    .copy_to      (q_copy_to),
    .copy_port    (q_copy_port),
    .copy_block   (q_copy_block),
    .copy_rank    (q_copy_rank),
    .port_view    (stay_port),
    .switch_view  (stay_switch),
    .send_view    (stay_send),
    .mac_view     (stay_mac),
    .ok           (stay_ok),
    .copy_wait    (stay_wait)
  );

  issue_check u_check_go (
    .reads        (n_reads),
    .reads_is     (n_reads_is),
    .mac_used     (n_mac_used),
    .port_use     (n_port_use),
    .copy_to      (n_copy_to),
    .copy_port    (n_copy_port),
    .copy_block   (n_copy_block),
    .copy_rank    (n_copy_rank),
    .port_view    (go_port),
    .switch_view  (go_switch),
    .send_view    (go_send),
    .mac_view     (go_mac),
    .ok           (go_ok),
    .copy_wait    (go_wait)
  );

  issue_lookup u_lookup (
    .src_local    (n_src_local),
    .src_reg      (n_src_reg),
    .reads_is     (n_reads_is),
    .write_reg    (n_write_reg),
    .write_at     (n_write_at),
    .copy_port    (n_copy_port),
    .copy_reg     (n_copy_reg),
    .tab_valid    (go_tab_valid),
    .tab_reg      (go_tab_reg),
    .wait_therm   (next_wait_therm)
  );

  // ---------------------------------------------------------------- issue decision
  // Every term of the decision is a register or a registered input, so the
  // cluster valids leave a few gates after the clock.
  logic [1:0] bubble_count;
  logic       bubble_idle;
  logic [2:0] landing_wait;
  logic [2:0] landing_next;
  logic       landing_idle;
  logic [3:0] drain_count;
  logic       q_load;
  logic       n_load;
  logic       stream_ok;
  logic       q_ready;
  logic [CLUSTERS-1:0][OPERAND_SLOTS-1:0] pending_next;

  assign stream_ok    = (!q_need_sin || sin_avail) && (!q_need_sout || sout_credit);
  assign q_ready      = q_valid && q_ok && !q_wait_therm[0] && !q_pending_any && landing_idle;
  assign issue_bundle = q_ready && stream_ok && bubble_idle && !hold;
  assign issue_copy   = cb_valid && cb_ok && bubble_idle && !hold;

  assign q_load     = (!q_valid || issue_bundle) && !clear;
  assign n_load     = (!n_valid || q_load) && !clear;
  assign bundle_pop = n_load;
  assign sin_pop    = issue_bundle && q_need_sin;
  assign sout_take  = issue_bundle && q_need_sout;

  always_comb begin
    if (q_load) begin
      pending_next = n_src_remote;
    end else if (issue_copy) begin
      pending_next = q_pending & ~cb_pick;
    end else begin
      pending_next = q_pending;
    end
  end

  // ---------------------------------------------------------------- next register update
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      n_valid <= 1'b0;
    end else if (clear) begin
      n_valid <= 1'b0;
    end else if (n_load) begin
      n_valid <= head_present;
    end
  end

  always_ff @(posedge clk) begin
    if (n_load) begin
      n_cluster_valid <= bundle_valid;
      n_mac_op        <= bundle_mac_op;
      n_mac_dst       <= bundle_mac_dst;
      n_mac_shift     <= bundle_mac_shift;
      n_mac_mask      <= bundle_mac_mask;
      n_alu_op        <= bundle_alu_op;
      n_alu_imm       <= bundle_alu_imm;
      n_alu_sout      <= bundle_alu_sout;
      n_alu_mask      <= bundle_alu_mask;
      n_sin_en        <= bundle_sin_en;
      n_sin_dst       <= bundle_sin_dst;
      n_sin_mask      <= bundle_sin_mask;
      n_src_local     <= head_src_local;
      n_src_remote    <= head_src_remote;
      n_src_from      <= head_src_from;
      n_src_reg       <= head_src_reg;
      n_reads         <= head_reads;
      n_reads_is      <= head_reads_is;
      n_write_reg     <= head_write_reg;
      n_alu_wdelay    <= head_alu_wdelay;
      n_sin_wdelay    <= head_sin_wdelay;
      n_write_at      <= head_write_at;
      n_port_use      <= head_port_use;
      n_copy_rel      <= head_copy_rel;
      n_copy_reg      <= head_copy_reg;
      n_copy_block    <= head_copy_block;
      n_copy_rank     <= head_copy_rank;
      n_copy_to       <= head_copy_to;
      n_copy_port     <= head_copy_port;
      n_need_sin      <= head_need_sin;
      n_need_sout     <= head_need_sout;
      n_mac_used      <= head_mac_used;
    end
  end

  // ---------------------------------------------------------------- issue register update
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      q_valid         <= 1'b0;
      q_cluster_valid <= '0;
      q_pending       <= '0;
      q_pending_any   <= 1'b0;
      q_ok            <= 1'b0;
      q_wait_therm    <= '0;
    end else if (clear) begin
      q_valid         <= 1'b0;
      q_cluster_valid <= '0;
      q_pending       <= '0;
      q_pending_any   <= 1'b0;
      q_ok            <= 1'b0;
      q_wait_therm    <= '0;
    end else begin
      q_pending     <= pending_next;
      q_pending_any <= |pending_next;
      if (q_load) begin
        q_valid         <= n_valid;
        q_cluster_valid <= n_cluster_valid;
        q_ok            <= go_ok;
        q_wait_therm    <= next_wait_therm;
      end else begin
        q_ok            <= stay_ok;
        q_wait_therm    <= q_wait_therm >> 1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (q_load) begin
      q_copy_wait    <= go_wait;
      q_mac_op       <= n_mac_op;
      q_mac_dst      <= n_mac_dst;
      q_mac_shift    <= n_mac_shift;
      q_mac_mask     <= n_mac_mask;
      q_alu_op       <= n_alu_op;
      q_alu_imm      <= n_alu_imm;
      q_alu_sout     <= n_alu_sout;
      q_alu_mask     <= n_alu_mask;
      q_sin_en       <= n_sin_en;
      q_sin_dst      <= n_sin_dst;
      q_sin_mask     <= n_sin_mask;
      q_src_remote   <= n_src_remote;
      q_src_from     <= n_src_from;
      q_src_reg      <= n_src_reg;
      q_reads        <= n_reads;
      q_reads_is     <= n_reads_is;
      q_copy_reads_is <= {CLUSTERS{n_reads_is}};
      q_write_reg    <= n_write_reg;
      q_alu_wdelay   <= n_alu_wdelay;
      q_sin_wdelay   <= n_sin_wdelay;
      q_write_at     <= n_write_at;
      q_port_use     <= n_port_use;
      q_copy_rel     <= n_copy_rel;
      q_copy_reg     <= n_copy_reg;
      q_copy_block   <= n_copy_block;
      q_copy_rank    <= n_copy_rank;
      q_copy_to      <= n_copy_to;
      q_copy_port    <= n_copy_port;
      q_need_sin     <= n_need_sin;
      q_need_sout    <= n_need_sout;
      q_mac_used     <= n_mac_used;
    end else begin
      q_copy_wait    <= stay_wait;
    end
  end

  // ---------------------------------------------------------------- copy bundle forming
  // Each source cluster moves at most one remote operand, and each consumer cluster
  // receives at most one, so the copies of one copy bundle never wait on each other.
  // The copy carries the consumer slot's lane mask, or every lane for a stream-out.
  always_comb begin
    logic [CLUSTERS-1:0] port_used;
    port_used = '0;
    form_en   = '0;
    form_dst  = '0;
    form_slot = '0;
    form_reg  = '0;
    form_mask = '0;
    form_pick = '0;
    for (int j = 0; j < CLUSTERS; j++) begin
      for (int c = 0; c < CLUSTERS; c++) begin
        for (int i = 0; i < OPERAND_SLOTS; i++) begin
          if (q_pending[c][i] && q_src_from[c][i][j] && !port_used[c] && !form_en[j]) begin
            form_en[j]      = 1'b1;
            form_dst[j]     = 2'(c);
            form_slot[j]    = 2'(i);
            form_reg[j]     = q_src_reg[c][i];
            form_pick[c][i] = 1'b1;
            port_used[c]    = 1'b1;
            if (i < 2) begin
              form_mask[j] = q_mac_mask[c*LANES +: LANES];
            end else if (q_alu_sout[c]) begin
              form_mask[j] = '1;
            end else begin
              form_mask[j] = q_alu_mask[c*LANES +: LANES];
            end
          end
        end
      end
    end
  end

  // A remote operand waits while its register has a MAC or copy write out of
  // bypass reach. Only the operand that a source cluster moves can hold the
  // copy bundle, so form_reg is looked up in that cluster's table alone.
  logic [CLUSTERS-1:0] source_busy;

  always_comb begin
    for (int j = 0; j < CLUSTERS; j++) begin
      source_busy[j] = 1'b0;
      for (int p = 6; p <= TABLE_TOP; p++) begin
        source_busy[j] = source_busy[j] ||
                         (tab_valid[j][SLOT_MAC][p] && (tab_reg[j][SLOT_MAC][p] == form_reg[j])) ||
                         (tab_valid[j][SLOT_COPY][p] && (tab_reg[j][SLOT_COPY][p] == form_reg[j]));
      end
    end
  end

  always_comb begin
    form_ok   = !(|(form_en & source_busy));
    form_wait = '0;
    for (int j = 0; j < CLUSTERS; j++) begin
      logic found;
      found = 1'b0;
      for (int w = 0; w < 4; w++) begin
        if (!stay_switch[form_dst[j]][6 + w] && !found) begin
          found        = 1'b1;
          form_wait[j] = 2'(w);
        end
      end
      if (form_en[j] && (!found || (stay_send[j] > 4'd5))) begin
        form_ok = 1'b0;
      end
    end
  end

  // cb_select holds one copy of cb_valid for each cluster. It switches that
  // cluster's fields to the copy bundle, so that no single flop drives the
  // field selects of all four clusters down the column.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cb_valid  <= 1'b0;
      cb_select <= '0;
      cb_ok     <= 1'b0;
      cb_en     <= '0;
    end else if (clear) begin
      cb_valid  <= 1'b0;
      cb_select <= '0;
      cb_ok     <= 1'b0;
      cb_en     <= '0;
    end else begin
      cb_valid  <= q_valid && q_pending_any && !issue_copy;
      cb_select <= {CLUSTERS{q_valid && q_pending_any && !issue_copy}};
      cb_ok     <= form_ok;
      cb_en     <= form_en;
    end
  end

  always_ff @(posedge clk) begin
    cb_dst  <= form_dst;
    cb_slot <= form_slot;
    cb_reg  <= form_reg;
    cb_mask <= form_mask;
    cb_wait <= form_wait;
    cb_pick <= form_pick;
  end

  // ---------------------------------------------------------------- counters
  always_comb begin
    logic [2:0] longest;
    longest = 3'd3;
    for (int j = 0; j < CLUSTERS; j++) begin
      if (cb_en[j] && ((3'd3 + {1'b0, cb_wait[j]}) > longest)) begin
        longest = 3'd3 + {1'b0, cb_wait[j]};
      end
    end
    if (issue_copy) begin
      landing_next = longest;
    end else if (landing_wait != 3'd0) begin
      landing_next = landing_wait - 3'd1;
    end else begin
      landing_next = 3'd0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bubble_count <= 2'd0;
      bubble_idle  <= 1'b1;
      landing_wait <= 3'd0;
      landing_idle <= 1'b1;
      drain_count  <= 4'd0;
      idle         <= 1'b1;
    end else if (clear) begin
      bubble_count <= 2'd0;
      bubble_idle  <= 1'b1;
      landing_wait <= 3'd0;
      landing_idle <= 1'b1;
      drain_count  <= 4'd0;
      idle         <= 1'b1;
    end else begin
      if (issue_bundle) begin
        bubble_count <= q_reads;
        bubble_idle  <= (q_reads == 2'd0);
      end else if (bubble_count != 2'd0) begin
        bubble_count <= bubble_count - 2'd1;
        bubble_idle  <= (bubble_count == 2'd1);
      end

      landing_wait <= landing_next;
      landing_idle <= (landing_next == 3'd0);

      if (issue_bundle || issue_copy) begin
        drain_count <= DRAIN_CYCLES;
        idle        <= 1'b0;
      end else if (drain_count != 4'd0) begin
        drain_count <= drain_count - 4'd1;
        idle        <= (drain_count == 4'd1);
      end
    end
  end

  // ---------------------------------------------------------------- cluster outputs
  // Field outputs are don't-care while a cluster's valid is low. A copy bundle
  // replaces only the fields that an ALU move reads, and turns the other slots off.
  always_comb begin
    for (int c = 0; c < CLUSTERS; c++) begin
      cl_op_valid[c] = (issue_bundle && q_cluster_valid[c]) || (issue_copy && cb_en[c]);

      cl_op_mac_dst[c*REG_BITS +: REG_BITS]          = q_mac_dst[c*REG_BITS +: REG_BITS];
      cl_op_mac_src_a[c*(REG_BITS+1) +: REG_BITS+1]  = {q_src_remote[c][0], q_src_remote[c][0] ? 7'd0 : q_src_reg[c][0]};
      cl_op_mac_src_b[c*(REG_BITS+1) +: REG_BITS+1]  = {q_src_remote[c][1], q_src_remote[c][1] ? 7'd0 : q_src_reg[c][1]};
      cl_op_mac_shift[c*SHIFT_BITS +: SHIFT_BITS]    = q_mac_shift[c*SHIFT_BITS +: SHIFT_BITS];
      cl_op_mac_mask[c*LANES +: LANES]               = q_mac_mask[c*LANES +: LANES];
      cl_op_mac_wdelay[c*WDELAY_BITS +: WDELAY_BITS] = '0;
      cl_op_alu_src_b[c*(REG_BITS+1) +: REG_BITS+1]  = {q_src_remote[c][3], q_src_remote[c][3] ? 7'd0 : q_src_reg[c][3]};
      cl_op_alu_imm[c*IMM_BITS +: IMM_BITS]          = q_alu_imm[c*IMM_BITS +: IMM_BITS];
      cl_op_sin_dst[c*REG_BITS +: REG_BITS]          = q_sin_dst[c*REG_BITS +: REG_BITS];
      cl_op_sin_mask[c*LANES +: LANES]               = q_sin_mask[c*LANES +: LANES];
      cl_op_sin_wdelay[c*WDELAY_BITS +: WDELAY_BITS] = q_sin_wdelay[c];

      if (cb_select[c]) begin
        cl_op_reads[c*2 +: 2]                          = 2'd0;
        cl_op_mac_op[c*MAC_OP_BITS +: MAC_OP_BITS]     = MAC_NOP;
        cl_op_alu_op[c*ALU_OP_BITS +: ALU_OP_BITS]     = ALU_MOV;
        cl_op_alu_dst[c*(REG_BITS+3) +: REG_BITS+3]    = {cb_dst[c] - 2'(c), 1'b1, 5'b0, cb_slot[c]};
        cl_op_alu_src_a[c*(REG_BITS+1) +: REG_BITS+1]  = {1'b0, cb_reg[c]};
        cl_op_alu_sout[c]                              = 1'b0;
        cl_op_alu_mask[c*LANES +: LANES]               = cb_mask[c];
        cl_op_alu_wdelay[c*WDELAY_BITS +: WDELAY_BITS] = '0;
        cl_op_sin_en[c]                                = 1'b0;
      end else begin
        cl_op_reads[c*2 +: 2]                          = q_reads;
        cl_op_mac_op[c*MAC_OP_BITS +: MAC_OP_BITS]     = q_mac_op[c*MAC_OP_BITS +: MAC_OP_BITS];
        cl_op_alu_op[c*ALU_OP_BITS +: ALU_OP_BITS]     = q_alu_op[c*ALU_OP_BITS +: ALU_OP_BITS];
        cl_op_alu_dst[c*(REG_BITS+3) +: REG_BITS+3]    = {q_copy_rel[c], 1'b0, q_copy_reg[c]};
        cl_op_alu_src_a[c*(REG_BITS+1) +: REG_BITS+1]  = {q_src_remote[c][2], q_src_remote[c][2] ? 7'd0 : q_src_reg[c][2]};
        cl_op_alu_sout[c]                              = q_alu_sout[c];
        cl_op_alu_mask[c*LANES +: LANES]               = q_alu_mask[c*LANES +: LANES];
        cl_op_alu_wdelay[c*WDELAY_BITS +: WDELAY_BITS] = WDELAY_BITS'(q_alu_wdelay[c]);
        cl_op_sin_en[c]                                = q_sin_en[c];
      end
    end
  end

  assign cl_sin_data = sin_beat;

  // ---------------------------------------------------------------- checks
  // A valid copy bundle implies remote operands still pending, so the bundle in Q
  // cannot issue beside it.
  one_issuer : assert property (@(posedge clk) disable iff (!rst_n)
    cb_valid |-> (q_pending != '0));

  select_copies : assert property (@(posedge clk) disable iff (!rst_n)
    cb_select == {CLUSTERS{cb_valid}});

  // A pending operand names exactly one source cluster, the one whose table
  // the copy bundle looks up for it.
  for (genvar c = 0; c < CLUSTERS; c++) begin : g_source_check
    for (genvar i = 0; i < OPERAND_SLOTS; i++) begin : g_slot
      one_source : assert property (@(posedge clk) disable iff (!rst_n)
        (q_valid && q_pending[c][i]) |-> $onehot(q_src_from[c][i]));
    end
  end

  no_remote_at_issue : assert property (@(posedge clk) disable iff (!rst_n)
    issue_bundle |-> (q_pending == '0));

  copy_four_cycles : assert property (@(posedge clk) disable iff (!rst_n)
    issue_copy |=> (landing_wait >= 3'd3));

endmodule
