// ============================================================================
// stream_buffer.sv : stream input FIFO with two-beat prefetch
// ============================================================================
module stream_buffer
  import vexec_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   srst,
  input  logic                   scan_en,

  // west stream port
  input  logic                   sin_valid,
  input  logic [BEAT_BITS-1:0]   sin_data,
  output logic                   sin_ready,

  // issue control
  output logic                   sin_avail,
  output logic [BEAT_BITS-1:0]   sin_beat,
  input  logic                   sin_pop,

  // BIST control
  input  logic                   hold,
  input  logic                   clear,
  input  logic                   bist_mode,
  input  logic                   bist_start,
  output logic                   bist_done,
  output logic [SBUF_MACROS-1:0] bist_fail
);

  localparam int MACRO_BITS = BEAT_BITS / SBUF_MACROS;
  localparam int ADDR_BITS  = $clog2(SBUF_DEPTH);
  localparam int COUNT_BITS = ADDR_BITS + 1;

  logic bist_mode_q;

  // --------------------------------------------------------------------------
  // Port registers
  // --------------------------------------------------------------------------
  logic                 in_valid;
  logic [BEAT_BITS-1:0] in_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else if (clear) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= sin_valid && sin_ready;
    end
  end

  always_ff @(posedge clk) begin
    in_data <= sin_data;
  end

  // --------------------------------------------------------------------------
  // Macro FIFO pointers
  // --------------------------------------------------------------------------
  logic [ADDR_BITS-1:0]  write_row;
  logic [ADDR_BITS-1:0]  read_row;
  logic [COUNT_BITS-1:0] stored;
  logic [COUNT_BITS-1:0] stored_next;
  logic                  read_issue;

  // The macro output holds the last beat read while ren is low, so it serves
  // as a third prefetch stage. A read is issued when that stage is empty or
  // moves into a prefetch register in this cycle. The decision uses registered
  // state only, never the pop, which keeps the macro read address path short.
  logic                  landed;
  logic [1:0]            prefetched;
  logic                  move;

  assign move       = landed && (prefetched != 2'd2);
  assign read_issue = !bist_mode_q && (stored != '0) && (!landed || move);

  assign stored_next = stored + COUNT_BITS'(in_valid) - COUNT_BITS'(read_issue);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_row <= '0;
      read_row  <= '0;
      stored    <= '0;
    end else if (clear) begin
      write_row <= '0;
      read_row  <= '0;
      stored    <= '0;
    end else begin
      stored <= stored_next;
      if (in_valid) begin
        write_row <= write_row + 1'b1;
      end
      if (read_issue) begin
        read_row <= read_row + 1'b1;
      end
    end
  end

  // Ready counts a beat that may still be accepted in this cycle, so that the
  // stream pin never reaches the counter.
  logic [COUNT_BITS:0] committed;

  assign committed = (COUNT_BITS + 1)'(stored_next) + (COUNT_BITS + 1)'(sin_ready);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sin_ready <= 1'b0;
    end else begin
      sin_ready <= !hold && !clear && (committed < (COUNT_BITS + 1)'(SBUF_DEPTH));
    end
  end

  // --------------------------------------------------------------------------
  // Prefetch registers
  // --------------------------------------------------------------------------
  logic [BEAT_BITS-1:0] read_data;
  logic [BEAT_BITS-1:0] slot [2];
  logic                 head;
  logic                 tail;
  logic                 pop;
  logic [1:0]           prefetched_next;

  assign pop             = sin_pop && sin_avail;
  assign prefetched_next = prefetched + 2'(move) - 2'(pop);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      landed     <= 1'b0;
      prefetched <= '0;
      head       <= 1'b0;
      tail       <= 1'b0;
      sin_avail  <= 1'b0;
    end else if (clear) begin
      landed     <= 1'b0;
      prefetched <= '0;
      head       <= 1'b0;
      tail       <= 1'b0;
      sin_avail  <= 1'b0;
    end else begin
      landed     <= read_issue || (landed && !move);
      prefetched <= prefetched_next;
      sin_avail  <= (prefetched_next != '0);
      if (move) begin
        tail <= !tail;
      end
      if (pop) begin
        head <= !head;
      end
    end
  end

  for (genvar i = 0; i < 2; i++) begin : g_slot
    logic                 slot_clk;
    logic [BEAT_BITS-1:0] data;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (move && (tail == 1'(i))),
      .test_enable (scan_en),
      .gclk        (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      data <= read_data;
    end

    assign slot[i] = data;
  end

  assign sin_beat = head ? slot[1] : slot[0];

  // --------------------------------------------------------------------------
  // Buffer BIST engine
  // --------------------------------------------------------------------------
  logic                  bist_start_q;
  logic                  engine_ren;
  logic                  engine_wen;
  logic [ADDR_BITS-1:0]  engine_raddr;
  logic [ADDR_BITS-1:0]  engine_waddr;
  logic [MACRO_BITS-1:0] engine_wdata;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_mode_q  <= 1'b0;
      bist_start_q <= 1'b0;
    end else begin
      bist_mode_q  <= bist_mode;
      bist_start_q <= bist_start;
    end
  end

  march_engine #(
    .ROWS      (SBUF_DEPTH),
    .ADDR_BITS (ADDR_BITS),
    .BITS      (MACRO_BITS),
    .MACROS    (SBUF_MACROS)
  ) u_march (
    .clk       (clk),
    .srst      (srst),
    .start     (bist_start_q),
    .abort     (!bist_mode_q),
    .running   (),
    .done      (bist_done),
    .fail      (bist_fail),
    .mem_ren   (engine_ren),
    .mem_raddr (engine_raddr),
    .mem_wen   (engine_wen),
    .mem_waddr (engine_waddr),
    .mem_wdata (engine_wdata),
    .mem_rdata (read_data)
  );

  // --------------------------------------------------------------------------
  // Macros and BIST muxes
  // --------------------------------------------------------------------------
  // Macro m holds beat bits [64m+63:64m], so macros 2k and 2k+1 hold the
  // quarter of cluster k. Each macro has its own copy of the BIST select
  // beside it: one flop driving the muxes of all eight macros down the west
  // strip missed by 219 ps once hold buffers landed on its trunk (run V13).
  for (genvar m = 0; m < SBUF_MACROS; m++) begin : g_macro
    logic                  bist_select;
    logic                  macro_ren;
    logic                  macro_wen;
    logic [ADDR_BITS-1:0]  macro_raddr;
    logic [ADDR_BITS-1:0]  macro_waddr;
    logic [MACRO_BITS-1:0] macro_wdata;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        bist_select <= 1'b0;
      end else begin
        bist_select <= bist_mode;
      end
    end

    assign macro_ren   = bist_select ? engine_ren   : read_issue;
    assign macro_raddr = bist_select ? engine_raddr : read_row;
    assign macro_wen   = bist_select ? engine_wen   : in_valid;
    assign macro_waddr = bist_select ? engine_waddr : write_row;
    assign macro_wdata = bist_select ? engine_wdata : in_data[m*MACRO_BITS +: MACRO_BITS];

    sram_64x64 u_sram (
      .clk   (clk),
      .ren   (macro_ren),
      .raddr (macro_raddr),
      .rdata (read_data[m*MACRO_BITS +: MACRO_BITS]),
      .wen   (macro_wen),
      .waddr (macro_waddr),
      .wdata (macro_wdata),
      .wmask ({MACRO_BITS{1'b1}})
    );
  end

endmodule
