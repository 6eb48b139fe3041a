// ============================================================================
// march_engine.sv : March C- memory BIST engine for parallel macros
// ============================================================================
module march_engine #(
  parameter int ROWS      = 32,
  parameter int ADDR_BITS = 5,
  parameter int BITS      = 46,
  parameter int MACROS    = 12
) (
  input  logic                   clk,
  input  logic                   srst,
  input  logic                   start,
  input  logic                   abort,
  output logic                   running,
  output logic                   done,
  output logic [MACROS-1:0]      fail,
  output logic                   mem_ren,
  output logic [ADDR_BITS-1:0]   mem_raddr,
  output logic                   mem_wen,
  output logic [ADDR_BITS-1:0]   mem_waddr,
  output logic [BITS-1:0]        mem_wdata,
  input  logic [MACROS*BITS-1:0] mem_rdata
);

  // --------------------------------------------------------------------------
  // March elements
  // --------------------------------------------------------------------------
  // 0: up w0   1: up r0 w1   2: up r1 w0   3: down r0 w1   4: down r1 w0
  // 5: up r0
  localparam logic [ADDR_BITS-1:0] FIRST_ROW = '0;
  localparam logic [ADDR_BITS-1:0] LAST_ROW  = ADDR_BITS'(ROWS - 1);
  localparam logic [2:0]           LAST_ELEMENT = 3'd5;

  logic                 active;
  logic                 gap;
  logic [2:0]           element;
  logic [ADDR_BITS-1:0] row;

  logic                 element_reads;
  logic                 element_writes;
  logic                 element_down;
  logic                 read_value;
  logic                 write_value;
  logic                 row_is_last;
  logic                 issue;

  always_comb begin
    element_reads  = (element != 3'd0);
    element_writes = (element != 3'd5);
    element_down   = (element == 3'd3) || (element == 3'd4);
    read_value     = (element == 3'd2) || (element == 3'd4);
    write_value    = (element == 3'd1) || (element == 3'd3);
  end

  assign row_is_last = element_down ? (row == FIRST_ROW) : (row == LAST_ROW);
  assign issue       = active && !gap;

  // --------------------------------------------------------------------------
  // Sequencer
  // --------------------------------------------------------------------------
  // One idle cycle separates the elements. Each row is written one cycle after
  // it is read, so without the gap the first read of a reversed element would
  // meet the last write to the same row at one edge and return the old word.
  always_ff @(posedge clk) begin
    if (srst || abort) begin
      active  <= 1'b0;
      gap     <= 1'b0;
      element <= 3'd0;
    end else if (start && !running) begin
      active  <= 1'b1;
      gap     <= 1'b0;
      element <= 3'd0;
    end else if (active) begin
      if (gap) begin
        gap <= 1'b0;
      end else if (row_is_last) begin
        if (element == LAST_ELEMENT) begin
          active <= 1'b0;
        end else begin
          gap     <= 1'b1;
          element <= element + 3'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start && !running) begin
      row <= FIRST_ROW;
    end else if (gap) begin
      row <= element_down ? LAST_ROW : FIRST_ROW;
    end else if (active) begin
      row <= element_down ? row - 1'b1 : row + 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Read issue, then write of the same row one cycle later
  // --------------------------------------------------------------------------
  logic stage_write;
  logic stage_write_value;
  logic stage_check;
  logic stage_expect;
  logic check;
  logic expect_value;
  logic wdata_value;

  always_ff @(posedge clk) begin
    if (srst || abort) begin
      mem_ren     <= 1'b0;
      stage_write <= 1'b0;
      stage_check <= 1'b0;
      mem_wen     <= 1'b0;
      check       <= 1'b0;
    end else begin
      mem_ren     <= issue && element_reads;
      stage_write <= issue && element_writes;
      stage_check <= issue && element_reads;
      mem_wen     <= stage_write;
      check       <= stage_check;
    end
  end

  always_ff @(posedge clk) begin
    mem_raddr         <= row;
    stage_write_value <= write_value;
    stage_expect      <= read_value;
    mem_waddr         <= mem_raddr;
    wdata_value       <= stage_write_value;
    expect_value      <= stage_expect;
  end

  assign mem_wdata = {BITS{wdata_value}};

  // --------------------------------------------------------------------------
  // Compare, straight from the macro outputs
  // --------------------------------------------------------------------------
  logic [MACROS-1:0] mismatch;

  always_comb begin
    for (int m = 0; m < MACROS; m++) begin
      mismatch[m] = check && (mem_rdata[m*BITS +: BITS] != {BITS{expect_value}});
    end
  end

  // --------------------------------------------------------------------------
  // Status
  // --------------------------------------------------------------------------
  logic pipeline_empty;

  assign pipeline_empty = !active && !mem_ren && !stage_write && !mem_wen && !check;

  always_ff @(posedge clk) begin
    if (srst) begin
      running <= 1'b0;
      done    <= 1'b0;
      fail    <= '0;
    end else if (abort) begin
      running <= 1'b0;
    end else if (start && !running) begin
      running <= 1'b1;
      done    <= 1'b0;
      fail    <= '0;
    end else begin
      fail <= fail | mismatch;
      if (running && pipeline_empty) begin
        running <= 1'b0;
        done    <= 1'b1;
      end
    end
  end

endmodule
