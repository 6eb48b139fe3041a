// ============================================================================
// cluster_write_hold.sv : holding registers for a delayed bank write
// ============================================================================
module cluster_write_hold (
  input  logic         clk,
  input  logic         srst,
  input  logic         scan_en,

  input  logic         stage_valid,
  input  logic [6:0]   stage_reg,
  input  logic [7:0]   stage_mask,
  input  logic [1:0]   stage_wdelay,
  input  logic [127:0] stage_data,

  output logic         first_valid,
  output logic [6:0]   first_reg,
  output logic [7:0]   first_mask,
  output logic         first_waits,
  output logic [127:0] first_data,

  output logic         second_valid,
  output logic [6:0]   second_reg,
  output logic [7:0]   second_mask,
  output logic [127:0] second_data
);

  logic first_load;
  logic second_load;
  logic first_clk;
  logic second_clk;

  assign first_load  = stage_valid && (stage_wdelay != 2'd0);
  assign second_load = first_valid && first_waits;

  always_ff @(posedge clk) begin
    if (srst) begin
      first_valid  <= 1'b0;
      second_valid <= 1'b0;
    end else begin
      first_valid  <= first_load;
      second_valid <= second_load;
    end
  end

  // first holding register
  clock_gate u_first_gate (
    .clk         (clk),
    .enable      (first_load),
    .test_enable (scan_en),
    .gclk        (first_clk)
  );

  always_ff @(posedge first_clk) begin
    first_reg   <= stage_reg;
    first_mask  <= stage_mask;
    first_waits <= stage_wdelay[1];
    first_data  <= stage_data;
  end

  // second holding register
  clock_gate u_second_gate (
    .clk         (clk),
    .enable      (second_load),
    .test_enable (scan_en),
    .gclk        (second_clk)
  );

  always_ff @(posedge second_clk) begin
    second_reg  <= first_reg;
    second_mask <= first_mask;
    second_data <= first_data;
  end

endmodule
