// ============================================================================
// copy_switch.sv : 4 x 4 copy crossbar with its T2 registers
// ============================================================================
module copy_switch
  import vexec_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,

  // ---------------------------------------------------------------- schedule
  input  logic [CLUSTERS-1:0]              switch_load,
  input  logic [CLUSTERS*2-1:0]            switch_select,

  // ---------------------------------------------------------------- send registers
  input  logic [CLUSTERS*(REG_BITS+3)-1:0] tx_dst,
  input  logic [CLUSTERS*LANES-1:0]        tx_mask,
  input  logic [CLUSTERS*VEC_PBITS-1:0]    tx_data,

  // ---------------------------------------------------------------- receive ports
  output logic [CLUSTERS-1:0]              rx_valid,
  output logic [CLUSTERS*(REG_BITS+1)-1:0] rx_dst,
  output logic [CLUSTERS*LANES-1:0]        rx_mask,
  output logic [CLUSTERS*VEC_PBITS-1:0]    rx_data
);

  localparam int DST_BITS = REG_BITS + 3;

  logic [CLUSTERS-1:0][1:0]           source;
  logic [CLUSTERS-1:0][REG_BITS:0]    pick_dst;
  logic [CLUSTERS-1:0][LANES-1:0]     pick_mask;
  logic [CLUSTERS-1:0][VEC_PBITS-1:0] pick_data;
  logic [CLUSTERS-1:0][1:0]           pick_target;

  // ---------------------------------------------------------------- crossbar
  // The send register carries a destination relative to its own cluster, so the
  // absolute target is the source index plus that field.
  always_comb begin
    for (int d = 0; d < CLUSTERS; d++) begin
      source[d] = switch_select[d*2 +: 2];
      pick_dst[d]    = '0;
      pick_mask[d]   = '0;
      pick_data[d]   = '0;
      pick_target[d] = '0;
      for (int s = 0; s < CLUSTERS; s++) begin
        if (source[d] == 2'(s)) begin
          pick_dst[d]    = tx_dst[s*DST_BITS +: REG_BITS+1];
          pick_mask[d]   = tx_mask[s*LANES +: LANES];
          pick_data[d]   = tx_data[s*VEC_PBITS +: VEC_PBITS];
          pick_target[d] = 2'(s) + tx_dst[s*DST_BITS + REG_BITS + 1 +: 2];
        end
      end
    end
  end

  // ---------------------------------------------------------------- T2 registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_valid <= '0;
    end else begin
      rx_valid <= switch_load;
    end
  end

  always_ff @(posedge clk) begin
    for (int d = 0; d < CLUSTERS; d++) begin
      if (switch_load[d]) begin
        rx_dst[d*(REG_BITS+1) +: REG_BITS+1] <= pick_dst[d];
        rx_mask[d*LANES +: LANES]            <= pick_mask[d];
        rx_data[d*VEC_PBITS +: VEC_PBITS]    <= pick_data[d];
      end
    end
  end

  // ---------------------------------------------------------------- checks
  for (genvar d = 0; d < CLUSTERS; d++) begin : g_check
    scheduled_copy : assert property (@(posedge clk) disable iff (!rst_n)
      switch_load[d] |-> (pick_target[d] == 2'(d)));
  end

endmodule
