// ============================================================================
// cluster_read_schedule.sv : bank read cycles and read address registers
// ============================================================================
module cluster_read_schedule
  import vexec_pkg::*;
(
  input  logic                 clk,
  input  logic                 srst,

  input  logic                 load,
  input  logic [3:0]           slot_read,
  input  logic [3:0][6:0]      slot_reg,
  output logic [3:0][1:0]      slot_cycle,

  output logic [3:0]           bank_read,
  output logic [3:0][4:0]      bank_row
);

  // ---------------------------------------------------------------- read cycle of each slot
  // A register named by an earlier slot shares its read. Otherwise the
  // slot takes the next read cycle of its bank.
  logic [3:0]           shared;
  logic [3:0][1:0]      bank_count;

  always_comb begin
    for (int slot = 0; slot < 4; slot++) begin
      shared[slot]     = 1'b0;
      slot_cycle[slot] = 2'd0;
      bank_count[slot] = 2'd0;
    end
    for (int slot = 0; slot < 4; slot++) begin
      for (int earlier = 0; earlier < slot; earlier++) begin
        if (!shared[slot] && slot_read[earlier] && (slot_reg[earlier] == slot_reg[slot])) begin
          shared[slot]     = 1'b1;
          slot_cycle[slot] = slot_cycle[earlier];
        end
      end
      if (slot_read[slot] && !shared[slot]) begin
        slot_cycle[slot] = bank_count[slot_reg[slot][1:0]];
        bank_count[slot_reg[slot][1:0]] = bank_count[slot_reg[slot][1:0]] + 2'd1;
      end
    end
  end

  // ---------------------------------------------------------------- address queue per bank
  logic [3:0][3:0]      next_read;
  logic [3:0][3:0][4:0] next_row;
  logic [3:0][3:0]      queue_read;
  logic [3:0][3:0][4:0] queue_row;

  always_comb begin
    next_read = '0;
    next_row  = '0;
    for (int slot = 0; slot < 4; slot++) begin
      if (slot_read[slot] && !shared[slot]) begin
        next_read[slot_reg[slot][1:0]][slot_cycle[slot]] = 1'b1;
        next_row[slot_reg[slot][1:0]][slot_cycle[slot]]  = slot_reg[slot][6:2];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (srst) begin
      queue_read <= '0;
    end else if (load) begin
      queue_read <= next_read;
    end else begin
      for (int bank = 0; bank < BANKS; bank++) begin
        queue_read[bank] <= {1'b0, queue_read[bank][3:1]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      queue_row <= next_row;
    end else begin
      for (int bank = 0; bank < BANKS; bank++) begin
        queue_row[bank] <= {5'd0, queue_row[bank][3:1]};
      end
    end
  end

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_head
    assign bank_read[bank] = queue_read[bank][0];
    assign bank_row[bank]  = queue_row[bank][0];
  end

endmodule
