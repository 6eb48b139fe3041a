// ============================================================================
// issue_lookup.sv : pending-write lookup for the next bundle
// ============================================================================
module issue_lookup
  import vexec_pkg::*;
(
  input  logic [CLUSTERS-1:0][OPERAND_SLOTS-1:0]                src_local,
  input  logic [CLUSTERS-1:0][OPERAND_SLOTS-1:0][REG_BITS-1:0]  src_reg,
  input  logic [1:0]                                            reads,
  input  logic [CLUSTERS-1:0][2:0]                              write_en,
  input  logic [CLUSTERS-1:0][2:0][REG_BITS-1:0]                write_reg,
  input  logic [CLUSTERS-1:0][2:0][3:0]                         write_offset,
  input  logic [CLUSTERS-1:0]                                   copy_en,
  input  logic [CLUSTERS-1:0][1:0]                              copy_dst,
  input  logic [CLUSTERS-1:0][REG_BITS-1:0]                     copy_reg,

  input  logic [CLUSTERS-1:0][3:0][13:5]                        tab_valid,
  input  logic [CLUSTERS-1:0][3:0][13:5][REG_BITS-1:0]          tab_reg,

  output logic [8:0]                                            wait_therm
);

  // Table slots: MAC, ALU, stream-in, copy receive. Only MAC and copy receive
  // entries can still be out of bypass reach when a later bundle reads them.
  localparam int SLOT_MAC  = 0;
  localparam int SLOT_COPY = 3;

  // Bit k of a wait vector: the bundle is blocked k cycles after it reaches Q.
  // A read is blocked by a MAC or copy write landing 5 or more cycles after issue.
  // A write is blocked by an older write of its register landing after its own.
  function automatic logic [8:0] from_position(input logic [14:5] suffix, input logic [3:0] start);
    for (int k = 0; k < 9; k++) begin
      from_position[k] = 1'b0;
      for (int p = 5; p <= 14; p++) begin
        if ((4'(p) == start + 4'(k)) && (start + 4'(k) <= 4'd14)) begin
          from_position[k] = suffix[p];
        end
      end
    end
  endfunction

  function automatic logic [14:5] suffix_or(input logic [13:5] match);
    suffix_or[14] = 1'b0;
    for (int p = 5; p <= 13; p++) begin
      suffix_or[p] = |(match >> (p - 5));
    end
  endfunction

  always_comb begin
    wait_therm = '0;
    for (int c = 0; c < CLUSTERS; c++) begin
      // reads
      for (int i = 0; i < OPERAND_SLOTS; i++) begin
        logic [13:5] match;
        for (int p = 5; p <= 13; p++) begin
          match[p] = (tab_valid[c][SLOT_MAC][p] && (tab_reg[c][SLOT_MAC][p] == src_reg[c][i])) ||
                     (tab_valid[c][SLOT_COPY][p] && (tab_reg[c][SLOT_COPY][p] == src_reg[c][i]));
        end
        if (src_local[c][i]) begin
          wait_therm = wait_therm | from_position(suffix_or(match), 4'd5);
        end
      end

      // local writes
      for (int k = 0; k < 3; k++) begin
        logic [13:5] match;
        for (int p = 5; p <= 13; p++) begin
          match[p] = 1'b0;
          for (int q = 0; q < 4; q++) begin
            match[p] = match[p] || (tab_valid[c][q][p] && (tab_reg[c][q][p] == write_reg[c][k]));
          end
        end
        if (write_en[c][k]) begin
          wait_therm = wait_therm | from_position(suffix_or(match), write_offset[c][k] + 4'd1);
        end
      end

      // copies, checked at their earliest receive cycle
      begin
        logic [13:5] match;
        for (int p = 5; p <= 13; p++) begin
          match[p] = tab_valid[copy_dst[c]][SLOT_COPY][p] &&
                     (tab_reg[copy_dst[c]][SLOT_COPY][p] == copy_reg[c]);
        end
        if (copy_en[c]) begin
          wait_therm = wait_therm | from_position(suffix_or(match), 4'd9 + {2'b0, reads});
        end
      end
    end
  end

endmodule
