// ============================================================================
// out_staging.sv : stream output staging FIFO and east port registers
// ============================================================================
module out_staging
  import vexec_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // cluster stream-out registers
  input  logic [CLUSTERS-1:0]  cluster_sout_valid,
  input  logic [BEAT_BITS-1:0] cluster_sout_data,

  // issue control
  output logic                 sout_credit,
  input  logic                 sout_take,

  // east stream port
  output logic                 sout_valid,
  output logic [BEAT_BITS-1:0] sout_data,
  input  logic                 sout_ready
);

  // --------------------------------------------------------------------------
  // Depth
  // --------------------------------------------------------------------------
  // Credit loop, from the Q cycle t of a bundle that takes a credit:
  //   t       sout_take, credit counter decremented at the end of t
  //   t+5     cluster stream-out register loaded at the end of t+5
  //   t+6     staging entry written at the end of t+6
  //   t+7     earliest pop into the sout_ registers, credit returned at its end
  //   t+8     sout_credit shows the credit, Q can take it again
  // The loop is 8 cycles, so 8 entries sustain one beat per cycle.
  localparam int DEPTH      = 8;
  localparam int PTR_BITS   = $clog2(DEPTH);
  localparam int COUNT_BITS = $clog2(DEPTH + 1);
  localparam int QUARTER    = BEAT_BITS / CLUSTERS;

  // --------------------------------------------------------------------------
  // Entry write from the clusters
  // --------------------------------------------------------------------------
  logic                  write;
  logic [BEAT_BITS-1:0]  write_data;
  logic [BEAT_BITS-1:0]  entry [DEPTH];
  logic [PTR_BITS-1:0]   write_ptr;
  logic [PTR_BITS-1:0]   read_ptr;
  logic [COUNT_BITS-1:0] stored;

  assign write = |cluster_sout_valid;

  always_comb begin
    for (int k = 0; k < CLUSTERS; k++) begin
      write_data[k*QUARTER +: QUARTER] = cluster_sout_valid[k] ? cluster_sout_data[k*QUARTER +: QUARTER] : '0;
    end
  end

  // One clock gate for each entry, in place of an enable on 512 flops.
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic                 entry_clk;
    logic [BEAT_BITS-1:0] data;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (write && (write_ptr == PTR_BITS'(i))),
      .test_enable (scan_en),
      .gclk        (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data <= write_data;
    end

    assign entry[i] = data;
  end

  // --------------------------------------------------------------------------
  // Pop into the port registers
  // --------------------------------------------------------------------------
  // sout_ready arrives late from the pin and acts only as the load enable of
  // the port registers and the pop.
  logic filled;
  logic load;
  logic pop;

  // The late pop only selects between sums formed ahead of it.
  logic [COUNT_BITS-1:0] stored_kept;
  logic [COUNT_BITS-1:0] stored_popped;

  assign stored_kept   = stored + COUNT_BITS'(write);
  assign stored_popped = stored_kept - 1'b1;
  assign filled        = (stored != '0);
  assign load   = !sout_valid || sout_ready;
  assign pop    = load && filled;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr  <= '0;
      stored    <= '0;
    end else begin
      stored <= pop ? stored_popped : stored_kept;
      if (write) begin
        write_ptr <= (write_ptr == PTR_BITS'(DEPTH - 1)) ? '0 : write_ptr + 1'b1;
      end
      if (pop) begin
        read_ptr <= (read_ptr == PTR_BITS'(DEPTH - 1)) ? '0 : read_ptr + 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sout_valid <= 1'b0;
    end else if (load) begin
      sout_valid <= filled;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      sout_data <= entry[read_ptr];
    end
  end

  // --------------------------------------------------------------------------
  // Credits
  // --------------------------------------------------------------------------
  logic [COUNT_BITS-1:0] credits;
  logic [COUNT_BITS-1:0] credits_up;
  logic [COUNT_BITS-1:0] credits_down;

  assign credits_up   = credits + 1'b1;
  assign credits_down = credits - 1'b1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credits     <= COUNT_BITS'(DEPTH);
      sout_credit <= 1'b0;
    end else begin
      case ({pop, sout_take})
        2'b10: begin
          credits     <= credits_up;
          sout_credit <= 1'b1;
        end
        2'b01: begin
          credits     <= credits_down;
          sout_credit <= (credits > COUNT_BITS'(1));
        end
        default: begin
          sout_credit <= (credits != '0);
        end
      endcase
    end
  end

endmodule
