// ============================================================================
// cluster_write_hold.sv : holding registers for a delayed bank write
// ============================================================================
module cluster_write_hold
  import vexec_pkg::*;
(
  input  logic                 clk,
  input  logic                 srst,
  input  logic                 scan_en,

  input  logic                 stage_valid,
  input  logic [6:0]           stage_reg,
  input  logic [7:0]           stage_mask,
  input  logic [1:0]           stage_wdelay,
  input  logic [VEC_PBITS-1:0] stage_data,

  // holding registers for delays 1, 2 and 3, first at index 0
  output logic [2:0]           hold_valid,
  output logic [2:0][6:0]      hold_reg,
  output logic [2:0][7:0]      hold_mask,
  output logic [2:0][1:0]      hold_wait,
  output logic [2:0][VEC_PBITS-1:0] hold_data,

  // the same registers one cycle ahead, for the bypass match
  output logic [2:0]           hold_valid_next,
  output logic [2:0][6:0]      hold_reg_next
);

  logic [1:0] first_wait;
  logic       second_wait;
  logic [2:0] hold_clk;

  assign hold_valid_next[0] = stage_valid && (stage_wdelay != 2'd0);
  assign hold_valid_next[1] = hold_valid[0] && (first_wait != 2'd0);
  assign hold_valid_next[2] = hold_valid[1] && second_wait;

  assign hold_reg_next[0] = stage_reg;
  assign hold_reg_next[1] = hold_reg[0];
  assign hold_reg_next[2] = hold_reg[1];

  assign hold_wait[0] = first_wait;
  assign hold_wait[1] = {1'b0, second_wait};
  assign hold_wait[2] = 2'd0;

  always_ff @(posedge clk) begin
    if (srst) begin
      hold_valid <= '0;
    end else begin
      hold_valid <= hold_valid_next;
    end
  end

  for (genvar index = 0; index < 3; index++) begin : g_gate
    clock_gate u_gate (
      .clk         (clk),
      .enable      (hold_valid_next[index]),
      .test_enable (scan_en),
      .gclk        (hold_clk[index])
    );
  end

  // One register block a gate, each with signals of its own.
  for (genvar index = 0; index < 3; index++) begin : g_hold
    logic [6:0]   register_number;
    logic [7:0]   mask;
    logic [VEC_PBITS-1:0] data;

    if (index == 0) begin : g_first
      always_ff @(posedge hold_clk[index]) begin
        register_number <= stage_reg;
        mask            <= stage_mask;
        data            <= stage_data;
      end
    end else begin : g_later
      always_ff @(posedge hold_clk[index]) begin
        register_number <= hold_reg[index-1];
        mask            <= hold_mask[index-1];
        data            <= hold_data[index-1];
      end
    end

    assign hold_reg[index]  = register_number;
    assign hold_mask[index] = mask;
    assign hold_data[index] = data;
  end

  always_ff @(posedge hold_clk[0]) begin
    first_wait <= stage_wdelay - 2'd1;
  end

  always_ff @(posedge hold_clk[1]) begin
    second_wait <= first_wait[1];
  end

endmodule
