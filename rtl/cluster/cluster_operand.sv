// ============================================================================
// cluster_operand.sv : one read slot with crossbar, bypass and landing
// ============================================================================
module cluster_operand
  import vexec_pkg::*;
#(
  parameter int SLOT     = 0,
  parameter int ENTRIES  = 12,
  parameter int LATE_ALU = 1,
  parameter int LATE_MAC = 4
) (
  input  logic                        clk,
  input  logic                        srst,
  input  logic                        scan_en,

  input  logic                        capture,
  input  logic [7:0]                  source,

  input  logic [3:0][135:0]           bank_data,

  input  logic [ENTRIES-1:0]          entry_valid,
  input  logic [ENTRIES-1:0][6:0]     entry_reg,
  input  logic [ENTRIES-1:0][7:0]     entry_mask,
  input  logic [ENTRIES-1:0][1:0]     entry_rank,
  input  logic [ENTRIES-1:0][127:0]   entry_data,

  input  logic [3:0]                  port_valid,
  input  logic [3:0][4:0]             port_row,
  input  logic [3:0][7:0]             port_mask,
  input  logic [3:0][127:0]           port_data,
  input  logic [3:0]                  held_valid,
  input  logic [3:0][4:0]             held_row,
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
  logic [4:0]  row;

  assign landing         = source[7];
  assign register_number = source[6:0];
  assign bank            = source[1:0];
  assign row             = source[6:2];

  // ---------------------------------------------------------------- copy receive lanes
  logic [127:0] rx_value;
  logic [7:0]   rx_landing_hit;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      rx_value[16*lane +: 16] = rx_data[17*lane +: 16];
    end
  end

  assign rx_landing_hit = (rx_valid && rx_dst[7] && (rx_dst[1:0] == 2'(SLOT))) ? rx_mask : 8'd0;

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

  // ---------------------------------------------------------------- in-flight hits
  // An entry's rank orders it by write cycle, and no two entries of one bank
  // share a write cycle, so the highest rank that hits a lane is the newest.
  logic [ENTRIES-1:0][7:0] entry_hit;
  logic [3:0][7:0]         rank_hit;
  logic [3:0][7:0]         rank_above;
  logic [ENTRIES-1:0][7:0] entry_wins;
  logic [7:0]              entry_any;
  logic [7:0]              port_hit;
  logic [7:0]              held_hit;
  logic [7:0]              port_wins;
  logic [7:0]              held_wins;
  logic [7:0]              bank_wins;

  always_comb begin
    rank_hit = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      entry_hit[entry] = (entry_valid[entry] && (entry_reg[entry] == register_number))
                         ? entry_mask[entry] : 8'd0;
      rank_hit[entry_rank[entry]] = rank_hit[entry_rank[entry]] | entry_hit[entry];
    end
  end

  assign rank_above[3] = 8'd0;
  assign rank_above[2] = rank_hit[3];
  assign rank_above[1] = rank_hit[3] | rank_hit[2];
  assign rank_above[0] = rank_hit[3] | rank_hit[2] | rank_hit[1];
  assign entry_any     = rank_above[0] | rank_hit[0];

  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      entry_wins[entry] = entry_hit[entry] & ~rank_above[entry_rank[entry]];
    end
  end

  assign port_hit  = (port_valid[bank] && (port_row[bank] == row)) ? port_mask[bank] : 8'd0;
  assign held_hit  = (held_valid[bank] && (held_row[bank] == row)) ? held_mask[bank] : 8'd0;
  assign port_wins = port_hit & ~entry_any;
  assign held_wins = held_hit & ~entry_any & ~port_hit;
  assign bank_wins = ~(entry_any | port_hit | held_hit);

  // ---------------------------------------------------------------- operand select
  logic [127:0] bypass_value;
  logic [127:0] captured;
  logic [7:0]   late_alu_next;
  logic [7:0]   late_mac_next;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      bypass_value[16*lane +: 16] =
          ({16{port_wins[lane]}} & port_data[bank][16*lane +: 16])
        | ({16{held_wins[lane]}} & held_data[bank][16*lane +: 16])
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
      end else begin
        captured[16*lane +: 16] = bypass_value[16*lane +: 16];
      end
    end
  end

  // Values still in X1 or X2 are forwarded at the X1 inputs one cycle later.
  assign late_alu_next = landing ? 8'd0 : entry_wins[LATE_ALU];
  assign late_mac_next = landing ? 8'd0 : entry_wins[LATE_MAC];
  assign bank_lanes    = (capture && !landing) ? bank_wins : 8'd0;

  // ---------------------------------------------------------------- operand register
  logic [127:0] operand_data;
  logic [7:0]   late_alu;
  logic [7:0]   late_mac;
  logic         operand_load;
  logic         operand_clk;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (late_alu[lane]) begin
        operand[16*lane +: 16] = alu_result[16*lane +: 16];
      end else if (late_mac[lane]) begin
        operand[16*lane +: 16] = mac_result[16*lane +: 16];
      end else begin
        operand[16*lane +: 16] = operand_data[16*lane +: 16];
      end
    end
  end

  // A late value is folded into the register in the next cycle, because the
  // result registers move on while the bundle waits or a MAC half is pending.
  assign operand_load = capture || (|late_alu) || (|late_mac);

  clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (operand_load),
    .test_enable (scan_en),
    .gclk        (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    operand_data <= capture ? captured : operand;
  end

  always_ff @(posedge clk) begin
    if (srst || !capture) begin
      late_alu <= 8'd0;
      late_mac <= 8'd0;
    end else begin
      late_alu <= late_alu_next;
      late_mac <= late_mac_next;
    end
  end

endmodule
