// ============================================================================
// cluster_operand.sv : one read slot with crossbar, bypass and landing
// ============================================================================
module cluster_operand
  import vexec_pkg::*;
#(
  parameter int SLOT     = 0,
  parameter int ENTRIES  = 15,
  parameter int WAITS    = 6,
  parameter int LATE_ALU = 1,
  parameter int LATE_MAC = 4
) (
  input  logic                        clk,
  input  logic                        srst,
  input  logic                        scan_en,

  input  logic                        capture,
  input  logic [7:0]                  source,
  input  logic [7:0]                  source_next,

  input  logic [3:0][135:0]           bank_data,

  // values in flight; the level is the number of cycles to the bank write, one-hot
  input  logic [ENTRIES-1:0][7:0]     entry_mask,
  input  logic [ENTRIES-1:0][WAITS-1:0] entry_level,
  input  logic [ENTRIES-1:0][127:0]   entry_data,
  input  logic [ENTRIES-1:0]          entry_valid_next,
  input  logic [ENTRIES-1:0][6:0]     entry_reg_next,

  // bank write ports this cycle and held from the last
  input  logic [3:0]                  port_valid,
  input  logic [3:0][4:0]             port_row,
  input  logic [3:0][7:0]             held_mask,
  input  logic [3:0][127:0]           held_data,

  input  logic                        rx_valid,
  input  logic [7:0]                  rx_dst,
  input  logic [7:0]                  rx_mask,
  input  logic [135:0]                rx_data,

  input  logic [127:0]                alu_result,
  input  logic [127:0]                mac_result,

  output logic [127:0]                operand,
  output logic [7:0]                  bank_lanes
);

  logic        landing;
  logic [6:0]  register_number;
  logic [1:0]  bank;

  assign landing         = source[7];
  assign register_number = source[6:0];
  assign bank            = source[1:0];

  // ---------------------------------------------------------------- copy receive lanes
  logic [127:0] rx_value;
  logic [7:0]   rx_landing_hit;
  logic [7:0]   rx_hit;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      rx_value[16*lane +: 16] = rx_data[17*lane +: 16];
    end
  end

  assign rx_landing_hit = (rx_valid && rx_dst[7] && (rx_dst[1:0] == 2'(SLOT))) ? rx_mask : 8'd0;
  assign rx_hit         = (rx_valid && !rx_dst[7] && (rx_dst[6:0] == register_number)) ? rx_mask : 8'd0;

  // ---------------------------------------------------------------- landing register
  logic [127:0] landing_data;
  logic         landing_clk;

  clock_gate u_landing_gate (
    .clk         (clk),
    .enable      (|rx_landing_hit),
    .test_enable (scan_en),
    .gclk        (landing_clk)
  );

  always_ff @(posedge landing_clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (rx_landing_hit[lane]) begin
        landing_data[16*lane +: 16] <= rx_value[16*lane +: 16];
      end
    end
  end

  // ---------------------------------------------------------------- register match, a cycle ahead
  // Each entry is compared with the register that this slot reads in the
  // next cycle, so that only masks and waits remain for the read cycle.
  logic [ENTRIES-1:0] entry_match;
  logic               held_match;
  logic [1:0]         bank_next;
  logic [4:0]         row_next;

  assign bank_next = source_next[1:0];
  assign row_next  = source_next[6:2];

  always_ff @(posedge clk) begin
    if (srst) begin
      entry_match <= '0;
      held_match  <= 1'b0;
    end else begin
      for (int entry = 0; entry < ENTRIES; entry++) begin
        entry_match[entry] <= entry_valid_next[entry] && !source_next[7] &&
                              (entry_reg_next[entry] == source_next[6:0]);
      end
      held_match <= port_valid[bank_next] && !source_next[7] && (port_row[bank_next] == row_next);
    end
  end

  // ---------------------------------------------------------------- newest value a lane
  // No two writes of one bank share a cycle, so the longest wait that hits
  // a lane is the newest value. Copy receive waits one cycle, and it is
  // merged last, because it comes straight from the port. An entry's level
  // bits outside its range of waits are constant 0.
  logic [ENTRIES-1:0][7:0] entry_hit;
  logic [WAITS-1:0][7:0]   wait_hit;
  logic [WAITS-1:0][7:0]   wait_above;
  logic [ENTRIES-1:0][7:0] entry_newer;
  logic [ENTRIES-1:0][7:0] entry_wins;
  logic [7:0]              entry_any;
  logic [7:0]              held_hit;
  logic [7:0]              held_wins;
  logic [7:0]              bank_wins;
  logic [7:0]              rx_wins;

  always_comb begin
    wait_hit = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      entry_hit[entry] = entry_match[entry] ? entry_mask[entry] : 8'd0;
      for (int level = 0; level < WAITS; level++) begin
        wait_hit[level] = wait_hit[level] | ({8{entry_level[entry][level]}} & entry_hit[entry]);
      end
    end
    wait_above[WAITS-1] = 8'd0;
    for (int level = WAITS - 2; level >= 0; level--) begin
      wait_above[level] = wait_above[level+1] | wait_hit[level+1];
    end
    for (int entry = 0; entry < ENTRIES; entry++) begin
      entry_newer[entry] = 8'd0;
      for (int level = 0; level < WAITS; level++) begin
        entry_newer[entry] = entry_newer[entry] | ({8{entry_level[entry][level]}} & wait_above[level]);
      end
      entry_wins[entry] = entry_hit[entry] & ~entry_newer[entry];
    end
  end

  assign entry_any = wait_above[0] | wait_hit[0];
  assign held_hit  = held_match ? held_mask[bank] : 8'd0;
  assign held_wins = held_hit & ~entry_any;
  assign bank_wins = ~(entry_any | held_hit);
  assign rx_wins   = rx_hit & ~wait_above[1];

  // ---------------------------------------------------------------- operand select
  logic [127:0] bypass_value;
  logic [127:0] captured;
  logic [7:0]   late_alu_next;
  logic [7:0]   late_mac_next;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      bypass_value[16*lane +: 16] =
          ({16{held_wins[lane]}} & held_data[bank][16*lane +: 16])
        | ({16{bank_wins[lane]}} & bank_data[bank][17*lane +: 16]);
      for (int entry = 0; entry < ENTRIES; entry++) begin
        if ((entry != LATE_ALU) && (entry != LATE_MAC)) begin
          bypass_value[16*lane +: 16] = bypass_value[16*lane +: 16]
                                      | ({16{entry_wins[entry][lane]}} & entry_data[entry][16*lane +: 16]);
        end
      end
      if (landing && rx_landing_hit[lane]) begin
        captured[16*lane +: 16] = rx_value[16*lane +: 16];
      end else if (landing) begin
        captured[16*lane +: 16] = landing_data[16*lane +: 16];
      end else if (rx_wins[lane]) begin
        captured[16*lane +: 16] = rx_value[16*lane +: 16];
      end else begin
        captured[16*lane +: 16] = bypass_value[16*lane +: 16];
      end
    end
  end

  // Values still in X1 or X2 are forwarded at the X1 inputs one cycle later.
  assign late_alu_next = landing ? 8'd0 : entry_wins[LATE_ALU];
  assign late_mac_next = landing ? 8'd0 : entry_wins[LATE_MAC];
  assign bank_lanes    = (capture && !landing) ? (bank_wins & ~rx_hit) : 8'd0;

  // ---------------------------------------------------------------- operand register
  // The three sources of a lane have one-hot registered selects.
  logic [127:0] operand_data;
  logic [7:0]   late_alu;
  logic [7:0]   late_mac;
  logic [7:0]   late_none;
  logic         operand_load;
  logic         operand_clk;
  logic [127:0] operand_update;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      operand[16*lane +: 16] = ({16{late_alu[lane]}}  & alu_result[16*lane +: 16])
                             | ({16{late_mac[lane]}}  & mac_result[16*lane +: 16])
                             | ({16{late_none[lane]}} & operand_data[16*lane +: 16]);
    end
  end

  // A late value is folded into the register in the next cycle, because the
  // result registers move on while the bundle waits for its last read.
  assign operand_load   = capture || (|late_alu) || (|late_mac);
  assign operand_update = capture ? captured : operand;

  clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (operand_load),
    .test_enable (scan_en),
    .gclk        (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    operand_data <= operand_update;
  end

  always_ff @(posedge clk) begin
    if (srst || !capture) begin
      late_alu  <= 8'd0;
      late_mac  <= 8'd0;
      late_none <= 8'hff;
    end else begin
      late_alu  <= late_alu_next;
      late_mac  <= late_mac_next;
      late_none <= ~(late_alu_next | late_mac_next);
    end
  end

endmodule
