// ============================================================================
// cluster_write_stage.sv : write sources, holding registers and bank ports
// ============================================================================
module cluster_write_stage
  import vexec_pkg::*;
#(
  parameter int ENTRIES = 3 + MAX_ALU_DELAY + MAX_WRITE_DELAY
) (
  input  logic                        clk,
  input  logic                        srst,
  input  logic                        scan_en,

  // ALU result in X2, with parity
  input  logic                        alu_valid,
  input  logic [6:0]                  alu_reg,
  input  logic [7:0]                  alu_mask,
  input  logic [1:0]                  alu_wdelay,
  input  logic [VEC_PBITS-1:0]        alu_word,

  // MAC product in its write cycle, from the product register
  input  logic                        mac_valid,
  input  logic [6:0]                  mac_reg,
  input  logic [7:0]                  mac_mask,
  input  logic [VEC_PBITS-1:0]        mac_word,

  // stream-in quarter in X2, with parity
  input  logic                        sin_valid,
  input  logic [6:0]                  sin_reg,
  input  logic [7:0]                  sin_mask,
  input  logic [1:0]                  sin_wdelay,
  input  logic [VEC_PBITS-1:0]        sin_word,

  // copy receive, straight from the port
  input  logic                        rx_valid,
  input  logic [6:0]                  rx_reg,
  input  logic [7:0]                  rx_mask,
  input  logic [VEC_PBITS-1:0]        rx_word,

  // bank write ports
  output logic [3:0]                  port_valid,
  output logic [3:0][4:0]             port_row,
  output logic [3:0][VEC_PBITS-1:0]   port_word,
  output logic [3:0][7:0]             port_mask,

  // the same ports one cycle later
  output logic [3:0][7:0]             held_mask,
  output logic [3:0][VEC_BITS-1:0]    held_data,

  // every value this stage holds, with the cycles left to its write
  output logic [ENTRIES-1:0]          entry_valid,
  output logic [ENTRIES-1:0][6:0]     entry_reg,
  output logic [ENTRIES-1:0][7:0]     entry_mask,
  output logic [ENTRIES-1:0][1:0]     entry_wait,
  output logic [ENTRIES-1:0][VEC_BITS-1:0] entry_data,
  output logic [ENTRIES-1:0]          entry_valid_next,
  output logic [ENTRIES-1:0][6:0]     entry_reg_next
);

  // entries: ALU and stream-in W registers, holding registers of both, copy
  localparam int ALU_HOLDS = MAX_ALU_DELAY;
  localparam int SIN_HOLDS = MAX_WRITE_DELAY;
  localparam int ALU_W     = 0;
  localparam int SIN_W     = 1;
  localparam int ALU_H     = 2;
  localparam int SIN_H     = ALU_H + ALU_HOLDS;
  localparam int COPY_W    = SIN_H + SIN_HOLDS;

  function automatic logic [VEC_BITS-1:0] value_of(input logic [VEC_PBITS-1:0] word);
    for (int lane = 0; lane < LANES; lane++) begin
      value_of[16*lane +: 16] = word[17*lane +: 16];
    end
  endfunction

  // ---------------------------------------------------------------- W-stage registers
  logic                 alu_w_valid;
  logic [6:0]           alu_w_reg;
  logic [7:0]           alu_w_mask;
  logic [1:0]           alu_w_wdelay;
  logic [VEC_PBITS-1:0] alu_w_word;
  logic                 sin_w_valid;
  logic [6:0]           sin_w_reg;
  logic [7:0]           sin_w_mask;
  logic [1:0]           sin_w_wdelay;
  logic [VEC_PBITS-1:0] sin_w_word;
  logic                 copy_valid;
  logic [6:0]           copy_reg;
  logic [7:0]           copy_mask;
  logic [VEC_PBITS-1:0] copy_word;
  logic                 alu_w_clk;
  logic                 sin_w_clk;
  logic                 copy_clk;

  always_ff @(posedge clk) begin
    if (srst) begin
      alu_w_valid <= 1'b0;
      sin_w_valid <= 1'b0;
      copy_valid  <= 1'b0;
    end else begin
      alu_w_valid <= alu_valid;
      sin_w_valid <= sin_valid;
      copy_valid  <= rx_valid;
    end
  end

  clock_gate u_alu_gate (
    .clk         (clk),
    .enable      (alu_valid),
    .test_enable (scan_en),
    .gclk        (alu_w_clk)
  );

  always_ff @(posedge alu_w_clk) begin
    alu_w_reg    <= alu_reg;
    alu_w_mask   <= alu_mask;
    alu_w_wdelay <= alu_wdelay;
    alu_w_word   <= alu_word;
  end

  clock_gate u_sin_gate (
    .clk         (clk),
    .enable      (sin_valid),
    .test_enable (scan_en),
    .gclk        (sin_w_clk)
  );

  always_ff @(posedge sin_w_clk) begin
    sin_w_reg    <= sin_reg;
    sin_w_mask   <= sin_mask;
    sin_w_wdelay <= sin_wdelay;
    sin_w_word   <= sin_word;
  end

  clock_gate u_copy_gate (
    .clk         (clk),
    .enable      (rx_valid),
    .test_enable (scan_en),
    .gclk        (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    copy_reg  <= rx_reg;
    copy_mask <= rx_mask;
    copy_word <= rx_word;
  end

  // ---------------------------------------------------------------- holding registers
  logic [ALU_HOLDS-1:0][VEC_PBITS-1:0] alu_hold_word;
  logic [SIN_HOLDS-1:0][VEC_PBITS-1:0] sin_hold_word;

  cluster_write_hold #(
    .HOLDS (ALU_HOLDS)
  ) u_alu_hold (
    .clk             (clk),
    .srst            (srst),
    .scan_en         (scan_en),
    .stage_valid     (alu_w_valid),
    .stage_reg       (alu_w_reg),
    .stage_mask      (alu_w_mask),
    .stage_wdelay    (alu_w_wdelay),
    .stage_data      (alu_w_word),
    .hold_valid      (entry_valid[ALU_H +: ALU_HOLDS]),
    .hold_reg        (entry_reg[ALU_H +: ALU_HOLDS]),
    .hold_mask       (entry_mask[ALU_H +: ALU_HOLDS]),
    .hold_wait       (entry_wait[ALU_H +: ALU_HOLDS]),
    .hold_data       (alu_hold_word),
    .hold_valid_next (entry_valid_next[ALU_H +: ALU_HOLDS]),
    .hold_reg_next   (entry_reg_next[ALU_H +: ALU_HOLDS])
  );

  cluster_write_hold #(
    .HOLDS (SIN_HOLDS)
  ) u_sin_hold (
    .clk             (clk),
    .srst            (srst),
    .scan_en         (scan_en),
    .stage_valid     (sin_w_valid),
    .stage_reg       (sin_w_reg),
    .stage_mask      (sin_w_mask),
    .stage_wdelay    (sin_w_wdelay),
    .stage_data      (sin_w_word),
    .hold_valid      (entry_valid[SIN_H +: SIN_HOLDS]),
    .hold_reg        (entry_reg[SIN_H +: SIN_HOLDS]),
    .hold_mask       (entry_mask[SIN_H +: SIN_HOLDS]),
    .hold_wait       (entry_wait[SIN_H +: SIN_HOLDS]),
    .hold_data       (sin_hold_word),
    .hold_valid_next (entry_valid_next[SIN_H +: SIN_HOLDS]),
    .hold_reg_next   (entry_reg_next[SIN_H +: SIN_HOLDS])
  );

  // ---------------------------------------------------------------- stage entries
  logic [ENTRIES-1:0][VEC_PBITS-1:0] entry_word;

  assign entry_valid[ALU_W]      = alu_w_valid;
  assign entry_reg[ALU_W]        = alu_w_reg;
  assign entry_mask[ALU_W]       = alu_w_mask;
  assign entry_wait[ALU_W]       = alu_w_wdelay;
  assign entry_word[ALU_W]       = alu_w_word;
  assign entry_valid_next[ALU_W] = alu_valid;
  assign entry_reg_next[ALU_W]   = alu_reg;

  assign entry_valid[SIN_W]      = sin_w_valid;
  assign entry_reg[SIN_W]        = sin_w_reg;
  assign entry_mask[SIN_W]       = sin_w_mask;
  assign entry_wait[SIN_W]       = sin_w_wdelay;
  assign entry_word[SIN_W]       = sin_w_word;
  assign entry_valid_next[SIN_W] = sin_valid;
  assign entry_reg_next[SIN_W]   = sin_reg;

  assign entry_word[ALU_H +: ALU_HOLDS] = alu_hold_word;
  assign entry_word[SIN_H +: SIN_HOLDS] = sin_hold_word;

  assign entry_valid[COPY_W]      = copy_valid;
  assign entry_reg[COPY_W]        = copy_reg;
  assign entry_mask[COPY_W]       = copy_mask;
  assign entry_wait[COPY_W]       = 2'd0;
  assign entry_word[COPY_W]       = copy_word;
  assign entry_valid_next[COPY_W] = rx_valid;
  assign entry_reg_next[COPY_W]   = rx_reg;

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry_data
    assign entry_data[entry] = value_of(entry_word[entry]);
  end

  // ---------------------------------------------------------------- writers this cycle
  // Every entry writes when its wait is zero, and the MAC product register
  // in its own write cycle.
  localparam int WRITERS = ENTRIES + 1;
  localparam int MAC_W   = ENTRIES;

  logic [WRITERS-1:0]                writer_valid;
  logic [WRITERS-1:0][6:0]           writer_reg;
  logic [WRITERS-1:0][7:0]           writer_mask;
  logic [WRITERS-1:0][VEC_PBITS-1:0] writer_word;

  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      writer_valid[entry] = entry_valid[entry] && (entry_wait[entry] == 2'd0);
      writer_reg[entry]   = entry_reg[entry];
      writer_mask[entry]  = entry_mask[entry];
      writer_word[entry]  = entry_word[entry];
    end
    writer_valid[MAC_W] = mac_valid;
    writer_reg[MAC_W]   = mac_reg;
    writer_mask[MAC_W]  = mac_mask;
    writer_word[MAC_W]  = mac_word;
  end

  // ---------------------------------------------------------------- bank ports
  // Every word carries its parity from where it was produced, so a port is
  // a one-hot AND-OR of whole 17-bit lanes.
  logic [3:0][WRITERS-1:0] select;

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      port_row[bank]  = '0;
      port_mask[bank] = '0;
      port_word[bank] = '0;
      for (int writer = 0; writer < WRITERS; writer++) begin
        select[bank][writer] = writer_valid[writer] && (writer_reg[writer][1:0] == 2'(bank));
        if (select[bank][writer]) begin
          port_row[bank]  = port_row[bank] | writer_reg[writer][6:2];
          port_mask[bank] = port_mask[bank] | writer_mask[writer];
          port_word[bank] = port_word[bank] | writer_word[writer];
        end
      end
      port_valid[bank] = |select[bank];
    end
  end

  // ---------------------------------------------------------------- ports held one cycle
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_held
    logic                held_clk;
    logic [7:0]          mask;
    logic [VEC_BITS-1:0] data;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (port_valid[bank]),
      .test_enable (scan_en),
      .gclk        (held_clk)
    );

    always_ff @(posedge held_clk) begin
      mask <= port_mask[bank];
      data <= value_of(port_word[bank]);
    end

    assign held_mask[bank] = mask;
    assign held_data[bank] = data;
  end

  // ---------------------------------------------------------------- contract
  // One write a bank a cycle, copy receive included.
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_check
    a_one_writer : assert property (@(posedge clk) disable iff (srst) $onehot0(select[bank]));
  end

endmodule
