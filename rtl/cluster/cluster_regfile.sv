// ============================================================================
// cluster_regfile.sv : register banks, BIST muxes and parity check
// ============================================================================
module cluster_regfile
  import vexec_pkg::*;
(
  input  logic                  clk,
  input  logic                  srst,

  input  logic [3:0]            read_enable,
  input  logic [3:0][4:0]       read_row,
  output logic [3:0][135:0]     read_data,

  input  logic [3:0]            write_enable,
  input  logic [3:0][4:0]       write_row,
  input  logic [3:0][7:0]       write_mask,
  input  logic [3:0][135:0]     write_word,
  input  logic                  parity_inject,

  input  logic [3:0][7:0]       checked_lanes,
  input  logic [3:0]            parity_clear,
  output logic [3:0]            parity_error,

  input  logic                  bist_mode,
  input  logic                  bist_start,
  output logic                  bist_done,
  output logic [11:0]           bist_fail
);

  localparam int MACROS     = BANKS * BANK_MACROS;
  localparam int MACRO_BITS = 46;

  // ---------------------------------------------------------------- BIST engine
  logic                          engine_running;
  logic                          engine_read;
  logic [4:0]                    engine_read_row;
  logic                          engine_write;
  logic [4:0]                    engine_write_row;
  logic [MACRO_BITS-1:0]         engine_data;
  logic [MACROS*MACRO_BITS-1:0]  macro_data;

  march_engine #(
    .ROWS      (BANK_ROWS),
    .ADDR_BITS (5),
    .BITS      (MACRO_BITS),
    .MACROS    (MACROS)
  ) u_march (
    .clk       (clk),
    .srst      (srst),
    .start     (bist_start),
    .abort     (!bist_mode),
    .running   (engine_running),
    .done      (bist_done),
    .fail      (bist_fail),
    .mem_ren   (engine_read),
    .mem_raddr (engine_read_row),
    .mem_wen   (engine_write),
    .mem_waddr (engine_write_row),
    .mem_wdata (engine_data),
    .mem_rdata (macro_data)
  );

  // ---------------------------------------------------------------- banks
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    logic [137:0] function_word;
    logic [137:0] function_mask;
    logic [137:0] bank_word;

    // lane 0 parity is inverted while injection is on; bits 136 and 137 are written 0
    always_comb begin
      function_word       = {2'b00, write_word[bank]};
      function_word[16]   = write_word[bank][16] ^ parity_inject;
      function_mask       = {{2{write_enable[bank]}}, 136'd0};
      for (int lane = 0; lane < LANES; lane++) begin
        function_mask[17*lane +: 17] = {17{write_mask[bank][lane]}};
      end
    end

    for (genvar part = 0; part < BANK_MACROS; part++) begin : g_macro
      logic                  macro_read;
      logic [4:0]            macro_read_row;
      logic                  macro_write;
      logic [4:0]            macro_write_row;
      logic [MACRO_BITS-1:0] macro_word;
      logic [MACRO_BITS-1:0] macro_mask;

      // BIST muxes at the macro inputs
      assign macro_read      = bist_mode ? engine_read      : read_enable[bank];
      assign macro_read_row  = bist_mode ? engine_read_row  : read_row[bank];
      assign macro_write     = bist_mode ? engine_write     : write_enable[bank];
      assign macro_write_row = bist_mode ? engine_write_row : write_row[bank];
      assign macro_word      = bist_mode ? engine_data      : function_word[MACRO_BITS*part +: MACRO_BITS];
      assign macro_mask      = bist_mode ? {MACRO_BITS{1'b1}} : function_mask[MACRO_BITS*part +: MACRO_BITS];

      sram_32x46 u_sram (
        .clk   (clk),
        .ren   (macro_read),
        .raddr (macro_read_row),
        .rdata (bank_word[MACRO_BITS*part +: MACRO_BITS]),
        .wen   (macro_write),
        .waddr (macro_write_row),
        .wdata (macro_word),
        .wmask (macro_mask)
      );

      assign macro_data[MACRO_BITS*(BANK_MACROS*bank + part) +: MACRO_BITS] =
        bank_word[MACRO_BITS*part +: MACRO_BITS];
    end

    assign read_data[bank] = bank_word[135:0];
  end

  // ---------------------------------------------------------------- parity check
  // Only lanes that an operation takes from a bank are checked, never in BIST.
  logic [3:0] lane_error;

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      lane_error[bank] = 1'b0;
      for (int lane = 0; lane < LANES; lane++) begin
        lane_error[bank] = lane_error[bank] ||
                           (checked_lanes[bank][lane] && (^read_data[bank][17*lane +: 17]));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (srst) begin
      parity_error <= '0;
    end else begin
      parity_error <= (parity_error & ~parity_clear) | (lane_error & {4{!bist_mode}});
    end
  end

endmodule
