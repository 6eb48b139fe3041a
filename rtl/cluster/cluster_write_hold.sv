// ============================================================================
// cluster_write_hold.sv : holding registers for a delayed bank write
// ============================================================================
module cluster_write_hold
  import vexec_pkg::*;
#(
  parameter int HOLDS = MAX_WRITE_DELAY
) (
  input  logic                 clk,
  input  logic                 srst,
  input  logic                 scan_en,

  input  logic                 stage_valid,
  input  logic [6:0]           stage_reg,
  input  logic [7:0]           stage_mask,
  input  logic [1:0]           stage_wdelay,
  input  logic [VEC_PBITS-1:0] stage_data,

  // holding registers for delays 1 to HOLDS, first at index 0
  output logic [HOLDS-1:0]                hold_valid,
  output logic [HOLDS-1:0][6:0]           hold_reg,
  output logic [HOLDS-1:0][7:0]           hold_mask,
  output logic [HOLDS-1:0][1:0]           hold_wait,
  output logic [HOLDS-1:0][VEC_PBITS-1:0] hold_data,

  // the same registers one cycle ahead, for the bypass match
  output logic [HOLDS-1:0]                hold_valid_next,
  output logic [HOLDS-1:0][6:0]           hold_reg_next
);

  logic [HOLDS-1:0] hold_clk;

  assign hold_valid_next[0] = stage_valid && (stage_wdelay != 2'd0);

  assign hold_reg_next[0] = stage_reg;

  for (genvar index = 1; index < HOLDS; index++) begin : g_reg_next
    assign hold_reg_next[index] = hold_reg[index-1];
  end

  always_ff @(posedge clk) begin
    if (srst) begin
      hold_valid <= '0;
    end else begin
      hold_valid <= hold_valid_next;
    end
  end

  for (genvar index = 0; index < HOLDS; index++) begin : g_gate
    clock_gate u_gate (
      .clk         (clk),
      .enable      (hold_valid_next[index]),
      .test_enable (scan_en),
      .gclk        (hold_clk[index])
    );
  end

  // One register block a gate, each with signals of its own.
  for (genvar index = 0; index < HOLDS; index++) begin : g_hold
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

  // ---------------------------------------------------------------- waits
  // Only a register with another behind it waits, so a single one keeps no
  // wait at all.
  if (HOLDS == 1) begin : g_one
    assign hold_wait[0] = 2'd0;
  end else if (HOLDS == 2) begin : g_two
    logic first_wait;

    assign hold_valid_next[1] = hold_valid[0] && first_wait;
    assign hold_wait[0]       = {1'b0, first_wait};
    assign hold_wait[1]       = 2'd0;

    always_ff @(posedge hold_clk[0]) begin
      first_wait <= 1'(stage_wdelay - 2'd1);
    end
  end else begin : g_three
    logic [1:0] first_wait;
    logic       second_wait;

    assign hold_valid_next[1] = hold_valid[0] && (first_wait != 2'd0);
    assign hold_valid_next[2] = hold_valid[1] && second_wait;
    assign hold_wait[0]       = first_wait;
    assign hold_wait[1]       = {1'b0, second_wait};
    assign hold_wait[2]       = 2'd0;

    always_ff @(posedge hold_clk[0]) begin
      first_wait <= stage_wdelay - 2'd1;
    end

    always_ff @(posedge hold_clk[1]) begin
      second_wait <= first_wait[1];
    end
  end

endmodule
