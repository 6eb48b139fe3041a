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
  // A register named by an earlier slot shares its read. Otherwise the slot
  // takes the next read cycle of its bank, counted over the earlier slots
  // that read a register of their own in that bank. All terms are formed
  // side by side, not slot after slot.
  logic [3:0][3:0] same_register;
  logic [3:0]      shared;
  logic [3:0]      first;
  logic [3:0][1:0] own_cycle;

  always_comb begin
    for (int slot = 0; slot < 4; slot++) begin
      for (int earlier = 0; earlier < 4; earlier++) begin
        same_register[slot][earlier] = (earlier < slot) && slot_read[earlier] &&
                                       (slot_reg[earlier] == slot_reg[slot]);
      end
    end
  end

  always_comb begin
    for (int slot = 0; slot < 4; slot++) begin
      shared[slot] = |same_register[slot];
      first[slot]  = slot_read[slot] && !shared[slot];
    end
  end

  always_comb begin
    for (int slot = 0; slot < 4; slot++) begin
      own_cycle[slot] = 2'd0;
      for (int earlier = 0; earlier < 4; earlier++) begin
        if ((earlier < slot) && first[earlier] && (slot_reg[earlier][1:0] == slot_reg[slot][1:0])) begin
          own_cycle[slot] = own_cycle[slot] + 2'd1;
        end
      end
    end
  end

  // a shared read takes the cycle of the earliest slot with the register
  always_comb begin
    for (int slot = 0; slot < 4; slot++) begin
      slot_cycle[slot] = first[slot] ? own_cycle[slot] : 2'd0;
      for (int earlier = 3; earlier >= 0; earlier--) begin
        if (same_register[slot][earlier] && first[earlier]) begin
          slot_cycle[slot] = own_cycle[earlier];
        end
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
      if (first[slot]) begin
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
