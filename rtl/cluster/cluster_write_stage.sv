// ============================================================================
// cluster_write_stage.sv : write sources, holding registers and bank ports
// ============================================================================
module cluster_write_stage
  import vexec_pkg::*;
(
  input  logic                  clk,
  input  logic                  srst,
  input  logic                  scan_en,

  // ALU result in X2
  input  logic                  alu_valid,
  input  logic [6:0]            alu_reg,
  input  logic [7:0]            alu_mask,
  input  logic [1:0]            alu_wdelay,
  input  logic [127:0]          alu_data,

  // MAC product in W
  input  logic                  mac_valid,
  input  logic [6:0]            mac_reg,
  input  logic [7:0]            mac_mask,
  input  logic [1:0]            mac_wdelay,
  input  logic [127:0]          mac_data,

  // stream-in quarter in X2
  input  logic                  sin_valid,
  input  logic [6:0]            sin_reg,
  input  logic [7:0]            sin_mask,
  input  logic [1:0]            sin_wdelay,
  input  logic [127:0]          sin_data,

  // copy receive, straight from the port
  input  logic                  rx_valid,
  input  logic [6:0]            rx_reg,
  input  logic [7:0]            rx_mask,
  input  logic [135:0]          rx_data,

  // bank write ports
  output logic [3:0]            port_valid,
  output logic [3:0][4:0]       port_row,
  output logic [3:0][7:0]       port_mask,
  output logic [3:0][127:0]     port_data,
  output logic [3:0][135:0]     port_word,

  // the same ports one cycle later
  output logic [3:0]            held_valid,
  output logic [3:0][4:0]       held_row,
  output logic [3:0][7:0]       held_mask,
  output logic [3:0][127:0]     held_data,

  // values waiting for a later write cycle: W stage, then first holding register
  output logic [5:0]            pending_valid,
  output logic [5:0][6:0]       pending_reg,
  output logic [5:0][7:0]       pending_mask,
  output logic [5:0][1:0]       pending_rank,
  output logic [5:0][127:0]     pending_data
);

  localparam int WRITERS = 10;
  localparam int COPY    = 9;

  // ---------------------------------------------------------------- W-stage registers
  logic         alu_w_valid;
  logic [6:0]   alu_w_reg;
  logic [7:0]   alu_w_mask;
  logic [1:0]   alu_w_wdelay;
  logic [127:0] alu_w_data;
  logic         sin_w_valid;
  logic [6:0]   sin_w_reg;
  logic [7:0]   sin_w_mask;
  logic [1:0]   sin_w_wdelay;
  logic [127:0] sin_w_data;
  logic         copy_valid;
  logic [6:0]   copy_reg;
  logic [7:0]   copy_mask;
  logic [135:0] copy_data;
  logic         alu_w_clk;
  logic         sin_w_clk;
  logic         copy_clk;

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
    alu_w_data   <= alu_data;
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
    sin_w_data   <= sin_data;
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
    copy_data <= rx_data;
  end

  // ---------------------------------------------------------------- holding registers
  logic         alu_h1_valid;
  logic [6:0]   alu_h1_reg;
  logic [7:0]   alu_h1_mask;
  logic         alu_h1_waits;
  logic [127:0] alu_h1_data;
  logic         alu_h2_valid;
  logic [6:0]   alu_h2_reg;
  logic [7:0]   alu_h2_mask;
  logic [127:0] alu_h2_data;
  logic         mac_h1_valid;
  logic [6:0]   mac_h1_reg;
  logic [7:0]   mac_h1_mask;
  logic         mac_h1_waits;
  logic [127:0] mac_h1_data;
  logic         mac_h2_valid;
  logic [6:0]   mac_h2_reg;
  logic [7:0]   mac_h2_mask;
  logic [127:0] mac_h2_data;
  logic         sin_h1_valid;
  logic [6:0]   sin_h1_reg;
  logic [7:0]   sin_h1_mask;
  logic         sin_h1_waits;
  logic [127:0] sin_h1_data;
  logic         sin_h2_valid;
  logic [6:0]   sin_h2_reg;
  logic [7:0]   sin_h2_mask;
  logic [127:0] sin_h2_data;

  cluster_write_hold u_alu_hold (
    .clk          (clk),
    .srst         (srst),
    .scan_en      (scan_en),
    .stage_valid  (alu_w_valid),
    .stage_reg    (alu_w_reg),
    .stage_mask   (alu_w_mask),
    .stage_wdelay (alu_w_wdelay),
    .stage_data   (alu_w_data),
    .first_valid  (alu_h1_valid),
    .first_reg    (alu_h1_reg),
    .first_mask   (alu_h1_mask),
    .first_waits  (alu_h1_waits),
    .first_data   (alu_h1_data),
    .second_valid (alu_h2_valid),
    .second_reg   (alu_h2_reg),
    .second_mask  (alu_h2_mask),
    .second_data  (alu_h2_data)
  );

  cluster_write_hold u_mac_hold (
    .clk          (clk),
    .srst         (srst),
    .scan_en      (scan_en),
    .stage_valid  (mac_valid),
    .stage_reg    (mac_reg),
    .stage_mask   (mac_mask),
    .stage_wdelay (mac_wdelay),
    .stage_data   (mac_data),
    .first_valid  (mac_h1_valid),
    .first_reg    (mac_h1_reg),
    .first_mask   (mac_h1_mask),
    .first_waits  (mac_h1_waits),
    .first_data   (mac_h1_data),
    .second_valid (mac_h2_valid),
    .second_reg   (mac_h2_reg),
    .second_mask  (mac_h2_mask),
    .second_data  (mac_h2_data)
  );

  cluster_write_hold u_sin_hold (
    .clk          (clk),
    .srst         (srst),
    .scan_en      (scan_en),
    .stage_valid  (sin_w_valid),
    .stage_reg    (sin_w_reg),
    .stage_mask   (sin_w_mask),
    .stage_wdelay (sin_w_wdelay),
    .stage_data   (sin_w_data),
    .first_valid  (sin_h1_valid),
    .first_reg    (sin_h1_reg),
    .first_mask   (sin_h1_mask),
    .first_waits  (sin_h1_waits),
    .first_data   (sin_h1_data),
    .second_valid (sin_h2_valid),
    .second_reg   (sin_h2_reg),
    .second_mask  (sin_h2_mask),
    .second_data  (sin_h2_data)
  );

  // ---------------------------------------------------------------- writers this cycle
  logic [WRITERS-1:0]        writer_valid;
  logic [WRITERS-1:0][6:0]   writer_reg;
  logic [WRITERS-1:0][7:0]   writer_mask;
  logic [WRITERS-1:0][127:0] writer_data;

  assign writer_valid[0] = alu_w_valid && (alu_w_wdelay == 2'd0);
  assign writer_valid[1] = alu_h1_valid && !alu_h1_waits;
  assign writer_valid[2] = alu_h2_valid;
  assign writer_valid[3] = mac_valid && (mac_wdelay == 2'd0);
  assign writer_valid[4] = mac_h1_valid && !mac_h1_waits;
  assign writer_valid[5] = mac_h2_valid;
  assign writer_valid[6] = sin_w_valid && (sin_w_wdelay == 2'd0);
  assign writer_valid[7] = sin_h1_valid && !sin_h1_waits;
  assign writer_valid[8] = sin_h2_valid;
  assign writer_valid[COPY] = copy_valid;

  assign writer_reg  = {copy_reg, sin_h2_reg, sin_h1_reg, sin_w_reg, mac_h2_reg, mac_h1_reg,
                        mac_reg, alu_h2_reg, alu_h1_reg, alu_w_reg};
  assign writer_mask = {copy_mask, sin_h2_mask, sin_h1_mask, sin_w_mask, mac_h2_mask, mac_h1_mask,
                        mac_mask, alu_h2_mask, alu_h1_mask, alu_w_mask};

  always_comb begin
    writer_data = {128'd0, sin_h2_data, sin_h1_data, sin_w_data, mac_h2_data, mac_h1_data,
                   mac_data, alu_h2_data, alu_h1_data, alu_w_data};
    for (int lane = 0; lane < LANES; lane++) begin
      writer_data[COPY][16*lane +: 16] = copy_data[17*lane +: 16];
    end
  end

  // ---------------------------------------------------------------- bank ports
  logic [3:0][WRITERS-1:0] select;
  logic [3:0][7:0]         copy_parity;
  logic [3:0]              copy_selected;

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      port_row[bank]      = '0;
      port_mask[bank]     = '0;
      port_data[bank]     = '0;
      copy_parity[bank]   = '0;
      for (int writer = 0; writer < WRITERS; writer++) begin
        select[bank][writer] = writer_valid[writer] && (writer_reg[writer][1:0] == 2'(bank));
        if (select[bank][writer]) begin
          port_row[bank]  = port_row[bank] | writer_reg[writer][6:2];
          port_mask[bank] = port_mask[bank] | writer_mask[writer];
          port_data[bank] = port_data[bank] | writer_data[writer];
        end
      end
      copy_selected[bank] = select[bank][COPY];
      port_valid[bank]    = |select[bank];
      for (int lane = 0; lane < LANES; lane++) begin
        copy_parity[bank][lane] = copy_data[17*lane + 16];
      end
    end
  end

  // Even parity is made here for local values. A copy keeps the parity it was sent with.
  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        port_word[bank][17*lane +: 16] = port_data[bank][16*lane +: 16];
        port_word[bank][17*lane + 16]  = copy_selected[bank] ? copy_parity[bank][lane]
                                                             : ^port_data[bank][16*lane +: 16];
      end
    end
  end

  // ---------------------------------------------------------------- ports held one cycle
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_held
    logic         held_clk;
    logic [4:0]   row;
    logic [7:0]   mask;
    logic [127:0] data;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (port_valid[bank]),
      .test_enable (scan_en),
      .gclk        (held_clk)
    );

    always_ff @(posedge held_clk) begin
      row  <= port_row[bank];
      mask <= port_mask[bank];
      data <= port_data[bank];
    end

    assign held_row[bank]  = row;
    assign held_mask[bank] = mask;
    assign held_data[bank] = data;
  end

  always_ff @(posedge clk) begin
    if (srst) begin
      held_valid <= '0;
    end else begin
      held_valid <= port_valid;
    end
  end

  // ---------------------------------------------------------------- waiting values
  // Rank is the number of cycles to the write, less one.
  assign pending_valid = {mac_h1_valid && mac_h1_waits,
                          alu_h1_valid && alu_h1_waits,
                          sin_h1_valid && sin_h1_waits,
                          mac_valid && (mac_wdelay != 2'd0),
                          alu_w_valid && (alu_w_wdelay != 2'd0),
                          sin_w_valid && (sin_w_wdelay != 2'd0)};
  assign pending_reg   = {mac_h1_reg, alu_h1_reg, sin_h1_reg, mac_reg, alu_w_reg, sin_w_reg};
  assign pending_mask  = {mac_h1_mask, alu_h1_mask, sin_h1_mask, mac_mask, alu_w_mask, sin_w_mask};
  assign pending_rank  = {2'd0, 2'd0, 2'd0, mac_wdelay - 2'd1, alu_w_wdelay - 2'd1, sin_w_wdelay - 2'd1};
  assign pending_data  = {mac_h1_data, alu_h1_data, sin_h1_data, mac_data, alu_w_data, sin_w_data};

  // ---------------------------------------------------------------- contract
  // One write a bank a cycle, copy receive included.
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_check
    a_one_writer : assert property (@(posedge clk) disable iff (srst) $onehot0(select[bank]));
  end

endmodule
