// ============================================================================
// issue_lookup.sv : pending-write lookup for the next bundle
// ============================================================================
module issue_lookup
  import vexec_pkg::*;
(
  input  logic [CLUSTERS-1:0][OPERAND_SLOTS-1:0]                src_local,
  input  logic [CLUSTERS-1:0][OPERAND_SLOTS-1:0][REG_BITS-1:0]  src_reg,
  input  logic [3:0]                                            reads_is,
  input  logic [CLUSTERS-1:0][2:0][REG_BITS-1:0]                write_reg,
  input  logic [CLUSTERS-1:0][2:0][LAST_WRITE_AT:6]             write_at,
  input  logic [CLUSTERS-1:0][CLUSTERS-1:0][3:0]               copy_port,
  input  logic [CLUSTERS-1:0][REG_BITS-1:0]                     copy_reg,

  input  logic [CLUSTERS-1:0][3:0][TABLE_TOP:5]                 tab_valid,
  input  logic [CLUSTERS-1:0][3:0][TABLE_TOP:5][REG_BITS-1:0]   tab_reg,

  output logic [TABLE_TOP-5:0]                                  wait_therm
);

  // Table slots: MAC, ALU, stream-in, copy receive. Only MAC and copy receive
  // entries can still be out of bypass reach when a later bundle reads them.
  localparam int SLOT_MAC  = 0;
  localparam int SLOT_COPY = 3;
  localparam int THERM_TOP = TABLE_TOP - 5;

  // Bit k of a wait vector: the bundle is blocked k cycles after it reaches Q.
  // A read is blocked by a MAC or copy write landing 5 or more cycles after issue.
  // A write is blocked by an older write of its register landing after its own.
  function automatic logic [TABLE_TOP+1:5] suffix_or(input logic [TABLE_TOP:5] match);
    suffix_or[TABLE_TOP+1] = 1'b0;
    for (int p = 5; p <= TABLE_TOP; p++) begin
      suffix_or[p] = |(match >> (p - 5));
    end
  endfunction

  function automatic logic [THERM_TOP:0] from_fixed(input logic [TABLE_TOP+1:5] suffix, input int start);
    for (int k = 0; k <= THERM_TOP; k++) begin
      from_fixed[k] = ((start + k) <= TABLE_TOP + 1) ? suffix[start + k] : 1'b0;
    end
  endfunction

  // The start is given one-hot: the write's own offset, blocked from one past it.
  function automatic logic [THERM_TOP:0] from_onehot(input logic [TABLE_TOP+1:5] suffix,
                                                     input logic [LAST_WRITE_AT:6] at);
    for (int k = 0; k <= THERM_TOP; k++) begin
      from_onehot[k] = 1'b0;
      for (int p = 6; p <= LAST_WRITE_AT; p++) begin
        if ((p + 1 + k) <= TABLE_TOP + 1) begin
          from_onehot[k] = from_onehot[k] || (at[p] && suffix[p + 1 + k]);
        end
      end
    end
  endfunction

  always_comb begin
    wait_therm = '0;
    for (int c = 0; c < CLUSTERS; c++) begin
      // reads
      for (int i = 0; i < OPERAND_SLOTS; i++) begin
        logic [TABLE_TOP:5] match;
        for (int p = 5; p <= TABLE_TOP; p++) begin
          match[p] = (tab_valid[c][SLOT_MAC][p] && (tab_reg[c][SLOT_MAC][p] == src_reg[c][i])) ||
                     (tab_valid[c][SLOT_COPY][p] && (tab_reg[c][SLOT_COPY][p] == src_reg[c][i]));
        end
        if (src_local[c][i]) begin
          wait_therm = wait_therm | from_fixed(suffix_or(match), 5);
        end
      end

      // local writes
      for (int k = 0; k < 3; k++) begin
        logic [TABLE_TOP:5] match;
        for (int p = 5; p <= TABLE_TOP; p++) begin
          match[p] = 1'b0;
          for (int q = 0; q < 4; q++) begin
            match[p] = match[p] || (tab_valid[c][q][p] && (tab_reg[c][q][p] == write_reg[c][k]));
          end
        end
        wait_therm = wait_therm | from_onehot(suffix_or(match), write_at[c][k]);
      end

      // copies, checked at their earliest receive cycle against every write of the destination
      begin
        logic [3:0][TABLE_TOP:5]                to_valid;
        logic [3:0][TABLE_TOP:5][REG_BITS-1:0]  to_reg;
        logic [CLUSTERS-1:0]                    write_to;
        logic [TABLE_TOP:5]                     match;
        logic [THERM_TOP:0]                     blocked;
        to_valid = '0;
        to_reg   = '0;
        for (int d = 0; d < CLUSTERS; d++) begin
          write_to[d] = |copy_port[c][d];
          for (int q = 0; q < 4; q++) begin
            for (int p = 5; p <= TABLE_TOP; p++) begin
              to_valid[q][p] = to_valid[q][p] | (write_to[d] & tab_valid[d][q][p]);
              to_reg[q][p]   = to_reg[q][p] | ({REG_BITS{write_to[d]}} & tab_reg[d][q][p]);
            end
          end
        end
        for (int p = 5; p <= TABLE_TOP; p++) begin
          match[p] = 1'b0;
          for (int q = 0; q < 4; q++) begin
            match[p] = match[p] || (to_valid[q][p] && (to_reg[q][p] == copy_reg[c]));
          end
        end
        blocked = '0;
        for (int s = 0; s < 4; s++) begin
          blocked = blocked | ({(THERM_TOP+1){reads_is[s]}} & from_fixed(suffix_or(match), 9 + s));
        end
        wait_therm = wait_therm | blocked;
      end
    end
  end

endmodule
