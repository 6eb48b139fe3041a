// ============================================================================
// issue_decode.sv : bundle decode into hazard-check form
// ============================================================================
module issue_decode
  import vexec_pkg::*;
(
  input  logic [CLUSTERS-1:0]                                  bundle_valid,
  input  logic [CLUSTERS*MAC_OP_BITS-1:0]                      bundle_mac_op,
  input  logic [CLUSTERS*REG_BITS-1:0]                         bundle_mac_dst,
  input  logic [CLUSTERS*SRC_BITS-1:0]                         bundle_mac_src_a,
  input  logic [CLUSTERS*SRC_BITS-1:0]                         bundle_mac_src_b,
  input  logic [CLUSTERS*LANES-1:0]                            bundle_mac_mask,
  input  logic [CLUSTERS*ALU_OP_BITS-1:0]                      bundle_alu_op,
  input  logic [CLUSTERS*SRC_BITS-1:0]                         bundle_alu_dst,
  input  logic [CLUSTERS*SRC_BITS-1:0]                         bundle_alu_src_a,
  input  logic [CLUSTERS*SRC_BITS-1:0]                         bundle_alu_src_b,
  input  logic [CLUSTERS-1:0]                                  bundle_alu_sout,
  input  logic [CLUSTERS*LANES-1:0]                            bundle_alu_mask,
  input  logic [CLUSTERS-1:0]                                  bundle_sin_en,
  input  logic [CLUSTERS*REG_BITS-1:0]                         bundle_sin_dst,
  input  logic [CLUSTERS*LANES-1:0]                            bundle_sin_mask,

  output logic [CLUSTERS-1:0][OPERAND_SLOTS-1:0]               src_local,
  output logic [CLUSTERS-1:0][OPERAND_SLOTS-1:0]               src_remote,
  output logic [CLUSTERS-1:0][OPERAND_SLOTS-1:0][CLUSTERS-1:0] src_from,
  output logic [CLUSTERS-1:0][OPERAND_SLOTS-1:0][REG_BITS-1:0] src_reg,
  output logic [1:0]                                           reads,
  output logic [3:0]                                           reads_is,
  output logic [CLUSTERS-1:0][2:0][REG_BITS-1:0]               write_reg,
  output logic [CLUSTERS-1:0][ALU_WDELAY_BITS-1:0]             alu_wdelay,
  output logic [CLUSTERS-1:0][WDELAY_BITS-1:0]                 sin_wdelay,
  output logic [CLUSTERS-1:0][2:0][LAST_WRITE_AT:6]            write_at,
  output logic [CLUSTERS-1:0][3:0][LAST_WRITE_AT:6]            port_use,
  output logic [CLUSTERS-1:0][1:0]                             copy_rel,
  output logic [CLUSTERS-1:0][REG_BITS-1:0]                    copy_reg,
  output logic [CLUSTERS-1:0][MAX_COPY_WAIT:0]                 copy_block,
  output logic [CLUSTERS-1:0][1:0]                             copy_rank,
  output logic [CLUSTERS-1:0][CLUSTERS-1:0]                    copy_to,
  output logic [CLUSTERS-1:0][CLUSTERS-1:0][3:0]               copy_port,
  output logic                                                 need_sin,
  output logic                                                 need_sout,
  output logic                                                 mac_used
);

  // Write slots in bundle order: MAC, ALU, stream-in.
  localparam int WR_MAC = 0;
  localparam int WR_ALU = 1;
  localparam int WR_SIN = 2;

  // At four MAC lanes the product is written after its upper half, a cycle late.
  localparam int MAC_EXTRA = (MAC_LANES == 4) ? 1 : 0;
  localparam logic [3:0] BASE_LOCAL = 4'd6;
  localparam logic [3:0] BASE_MAC   = 4'(6 + MAC_EXTRA);

  // latest write offset at one read cycle
  localparam int LAST_ONE_READ = LAST_WRITE_AT - 3;

  logic [CLUSTERS-1:0][OPERAND_SLOTS-1:0] src_used;
  logic [CLUSTERS-1:0]                    alu_active_c;
  logic [CLUSTERS-1:0][2:0][3:0]          write_offset;
  logic [CLUSTERS-1:0][2:0]               write_en;
  logic [CLUSTERS-1:0]                    copy_en;
  logic [CLUSTERS-1:0]                    copy_write;
  logic [CLUSTERS-1:0][1:0]               copy_dst;
  logic                                   reads_ge2;
  logic                                   reads_ge3;
  logic                                   reads_ge4;

  // ---------------------------------------------------------------- sources
  always_comb begin
    for (int c = 0; c < CLUSTERS; c++) begin
      logic [SRC_BITS-1:0] field [OPERAND_SLOTS];
      field[0] = bundle_mac_src_a[c*SRC_BITS +: SRC_BITS];
      field[1] = bundle_mac_src_b[c*SRC_BITS +: SRC_BITS];
      field[2] = bundle_alu_src_a[c*SRC_BITS +: SRC_BITS];
      field[3] = bundle_alu_src_b[c*SRC_BITS +: SRC_BITS];
      src_used[c][0] = bundle_valid[c] && mac_uses_ab(bundle_mac_op[c*MAC_OP_BITS +: MAC_OP_BITS]);
      src_used[c][1] = src_used[c][0];
      src_used[c][2] = bundle_valid[c] && alu_uses_a(bundle_alu_op[c*ALU_OP_BITS +: ALU_OP_BITS]);
      src_used[c][3] = bundle_valid[c] && alu_uses_b(bundle_alu_op[c*ALU_OP_BITS +: ALU_OP_BITS]);
      for (int i = 0; i < OPERAND_SLOTS; i++) begin
        for (int j = 0; j < CLUSTERS; j++) begin
          src_from[c][i][j] = field[i][SRC_BITS-1 -: 2] == 2'(j);
        end
        src_reg[c][i]     = field[i][REG_BITS-1:0];
        src_remote[c][i]  = src_used[c][i] && (field[i][SRC_BITS-1 -: 2] != 2'(c));
        src_local[c][i]   = src_used[c][i] && (field[i][SRC_BITS-1 -: 2] == 2'(c));
      end
    end
  end

  // ---------------------------------------------------------------- read cycles
  // Remote operands come from landing registers and take no bank read. K is found
  // from pairs of distinct registers in one bank, which is shallower than counting.
  always_comb begin
    reads_ge2 = 1'b0;
    reads_ge3 = 1'b0;
    reads_ge4 = 1'b0;
    for (int c = 0; c < CLUSTERS; c++) begin
      logic [OPERAND_SLOTS-1:0][OPERAND_SLOTS-1:0] apart;
      logic                                        all_apart;
      apart     = '0;
      all_apart = 1'b1;
      for (int i = 0; i < OPERAND_SLOTS; i++) begin
        for (int j = i + 1; j < OPERAND_SLOTS; j++) begin
          apart[i][j] = src_local[c][i] && src_local[c][j] &&
                        (src_reg[c][i][1:0] == src_reg[c][j][1:0]) &&
                        (src_reg[c][i][REG_BITS-1:2] != src_reg[c][j][REG_BITS-1:2]);
          reads_ge2   = reads_ge2 || apart[i][j];
          all_apart   = all_apart && apart[i][j];
        end
      end
      for (int i = 0; i < OPERAND_SLOTS; i++) begin
        for (int j = i + 1; j < OPERAND_SLOTS; j++) begin
          for (int k = j + 1; k < OPERAND_SLOTS; k++) begin
            reads_ge3 = reads_ge3 || (apart[i][j] && apart[i][k] && apart[j][k]);
          end
        end
      end
      reads_ge4 = reads_ge4 || all_apart;
    end
    reads = reads_ge4 ? 2'd3 : reads_ge3 ? 2'd2 : reads_ge2 ? 2'd1 : 2'd0;
    reads_is[0] = !reads_ge2;
    reads_is[1] = reads_ge2 && !reads_ge3;
    reads_is[2] = reads_ge3 && !reads_ge4;
    reads_is[3] = reads_ge4;
  end

  // ---------------------------------------------------------------- writes and copies
  // A slot with lane mask 0 writes nothing, so it takes no port and no table entry.
  // A copy with mask 0 still passes the send register and the switch.
  always_comb begin
    for (int c = 0; c < CLUSTERS; c++) begin
      logic [ALU_OP_BITS-1:0] alu_op;
      logic [SRC_BITS-1:0]    alu_dst;
      logic                   alu_mask_set;
      alu_op       = bundle_alu_op[c*ALU_OP_BITS +: ALU_OP_BITS];
      alu_dst      = bundle_alu_dst[c*SRC_BITS +: SRC_BITS];
      alu_mask_set = bundle_alu_mask[c*LANES +: LANES] != '0;
      alu_active_c[c] = bundle_valid[c] && alu_active(alu_op);
      copy_dst[c]     = alu_dst[SRC_BITS-1 -: 2];
      copy_rel[c]     = alu_dst[SRC_BITS-1 -: 2] - 2'(c);
      copy_reg[c]     = alu_dst[REG_BITS-1:0];
      copy_en[c]      = alu_active_c[c] && (copy_rel[c] != 2'd0);
      copy_write[c]   = copy_en[c] && alu_mask_set;
      write_en[c][WR_MAC]  = bundle_valid[c] &&
                             mac_writes_reg(bundle_mac_op[c*MAC_OP_BITS +: MAC_OP_BITS]) &&
                             (bundle_mac_mask[c*LANES +: LANES] != '0);
      write_en[c][WR_ALU]  = alu_active_c[c] && (copy_rel[c] == 2'd0) && alu_mask_set;
      write_en[c][WR_SIN]  = bundle_valid[c] && bundle_sin_en[c] &&
                             (bundle_sin_mask[c*LANES +: LANES] != '0);
      write_reg[c][WR_MAC] = bundle_mac_dst[c*REG_BITS +: REG_BITS];
      write_reg[c][WR_ALU] = alu_dst[REG_BITS-1:0];
      write_reg[c][WR_SIN] = bundle_sin_dst[c*REG_BITS +: REG_BITS];
    end
  end

  // ---------------------------------------------------------------- write delays
  // A later slot in the same bank takes the first free cycle, and comes after an
  // earlier write of the same register so that the bundle order holds lane by lane.
  // The last cycle tried is never blocked, so every slot finds one.
  always_comb begin
    for (int c = 0; c < CLUSTERS; c++) begin
      logic [3:0] alu_cycle;
      logic       alu_set;
      logic       sin_set;
      logic       same_bank_ma;
      logic       same_bank_ms;
      logic       same_bank_as;
      logic       same_reg_ma;
      logic       same_reg_ms;
      logic       same_reg_as;
      same_bank_ma = write_en[c][WR_MAC] && (write_reg[c][WR_MAC][1:0] == write_reg[c][WR_ALU][1:0]);
      same_bank_ms = write_en[c][WR_MAC] && (write_reg[c][WR_MAC][1:0] == write_reg[c][WR_SIN][1:0]);
      same_bank_as = write_en[c][WR_ALU] && (write_reg[c][WR_ALU][1:0] == write_reg[c][WR_SIN][1:0]);
      same_reg_ma  = write_reg[c][WR_MAC] == write_reg[c][WR_ALU];
      same_reg_ms  = write_reg[c][WR_MAC] == write_reg[c][WR_SIN];
      same_reg_as  = write_reg[c][WR_ALU] == write_reg[c][WR_SIN];

      alu_wdelay[c] = ALU_WDELAY_BITS'(MAX_ALU_DELAY);
      alu_set = 1'b0;
      for (int d = 0; d <= MAX_ALU_DELAY; d++) begin
        logic [3:0] cycle;
        logic       blocked;
        cycle   = BASE_LOCAL + 4'(d);
        blocked = same_bank_ma && ((cycle == BASE_MAC) || (same_reg_ma && (cycle < BASE_MAC)));
        if (!blocked && !alu_set) begin
          alu_wdelay[c] = ALU_WDELAY_BITS'(d);
          alu_set = 1'b1;
        end
      end
      alu_cycle = BASE_LOCAL + 4'(alu_wdelay[c]);

      sin_wdelay[c] = 2'(MAX_WRITE_DELAY);
      sin_set = 1'b0;
      for (int d = 0; d <= MAX_WRITE_DELAY; d++) begin
        logic [3:0] cycle;
        logic       blocked;
        cycle   = BASE_LOCAL + 4'(d);
        blocked = (same_bank_ms && ((cycle == BASE_MAC) || (same_reg_ms && (cycle < BASE_MAC)))) ||
                  (same_bank_as && ((cycle == alu_cycle) || (same_reg_as && (cycle < alu_cycle))));
        if (!blocked && !sin_set) begin
          sin_wdelay[c] = 2'(d);
          sin_set = 1'b1;
        end
      end

      write_offset[c][WR_MAC] = BASE_MAC;
      write_offset[c][WR_ALU] = BASE_LOCAL + 4'(alu_wdelay[c]);
      write_offset[c][WR_SIN] = BASE_LOCAL + {2'b0, sin_wdelay[c]};
    end
  end

  // ---------------------------------------------------------------- write cycles
  // Offsets from issue, one-hot by slot and by bank port. They are formed for one
  // read cycle and moved by K-1 last, because K is the deepest decode.
  logic [CLUSTERS-1:0][2:0][LAST_ONE_READ:6] write_first;
  logic [CLUSTERS-1:0][3:0][LAST_ONE_READ:6] port_first;

  always_comb begin
    port_first = '0;
    for (int c = 0; c < CLUSTERS; c++) begin
      for (int k = 0; k < 3; k++) begin
        for (int p = 6; p <= LAST_ONE_READ; p++) begin
          write_first[c][k][p] = write_en[c][k] && (write_offset[c][k] == 4'(p));
          port_first[c][write_reg[c][k][1:0]][p] = port_first[c][write_reg[c][k][1:0]][p] ||
                                                   write_first[c][k][p];
        end
      end
    end
  end

  always_comb begin
    write_at = '0;
    port_use = '0;
    for (int s = 0; s < 4; s++) begin
      if (reads == 2'(s)) begin
        for (int c = 0; c < CLUSTERS; c++) begin
          for (int p = 6; p <= LAST_ONE_READ; p++) begin
            for (int k = 0; k < 3; k++) begin
              write_at[c][k][p + s] = write_first[c][k][p];
            end
            for (int b = 0; b < 4; b++) begin
              port_use[c][b][p + s] = port_first[c][b][p];
            end
          end
        end
      end
    end
  end

  // ---------------------------------------------------------------- copy waits the bundle itself rules out
  // A copy must not land on a bank port that its destination's own slots use,
  // and lands after every own write of its register in that cluster. Both hold
  // for any K, because the copy and the own writes move by K-1 alike.
  always_comb begin
    for (int j = 0; j < CLUSTERS; j++) begin
      for (int w = 0; w <= MAX_COPY_WAIT; w++) begin
        copy_block[j][w] = 1'b0;
        for (int k = 0; k < 3; k++) begin
          if (copy_write[j] && write_en[copy_dst[j]][k] && (write_reg[copy_dst[j]][k][1:0] == copy_reg[j][1:0]) &&
              (write_offset[copy_dst[j]][k] == 4'(8 + w))) begin
            copy_block[j][w] = 1'b1;
          end
          if (copy_write[j] && write_en[copy_dst[j]][k] && (write_reg[copy_dst[j]][k] == copy_reg[j]) &&
              (write_offset[copy_dst[j]][k] >= 4'(8 + w))) begin
            copy_block[j][w] = 1'b1;
          end
        end
      end
    end
  end

  // ---------------------------------------------------------------- copy rank
  // Number of earlier copies of the bundle to the same destination cluster.
  always_comb begin
    for (int j = 0; j < CLUSTERS; j++) begin
      copy_rank[j] = 2'd0;
      for (int i = 0; i < j; i++) begin
        if (copy_en[i] && (copy_dst[i] == copy_dst[j])) begin
          copy_rank[j] = copy_rank[j] + 2'd1;
        end
      end
    end
  end

  // ---------------------------------------------------------------- copy targets
  // One-hot by destination cluster, and by destination bank for copies that write.
  always_comb begin
    for (int j = 0; j < CLUSTERS; j++) begin
      for (int d = 0; d < CLUSTERS; d++) begin
        copy_to[j][d] = copy_en[j] && (copy_dst[j] == 2'(d));
        for (int b = 0; b < 4; b++) begin
          copy_port[j][d][b] = copy_write[j] && (copy_dst[j] == 2'(d)) && (copy_reg[j][1:0] == 2'(b));
        end
      end
    end
  end

  // ---------------------------------------------------------------- bundle flags
  always_comb begin
    need_sin  = 1'b0;
    need_sout = 1'b0;
    mac_used  = 1'b0;
    for (int c = 0; c < CLUSTERS; c++) begin
      logic [MAC_OP_BITS-1:0] mac_op;
      mac_op    = bundle_mac_op[c*MAC_OP_BITS +: MAC_OP_BITS];
      need_sin  = need_sin || (bundle_valid[c] && bundle_sin_en[c]);
      need_sout = need_sout || (bundle_valid[c] && bundle_alu_sout[c]);
      mac_used  = mac_used || (bundle_valid[c] && (mac_op != MAC_NOP) && (mac_op != 3'd7));
    end
  end

endmodule
