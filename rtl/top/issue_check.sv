// ============================================================================
// issue_check.sv : bank port, switch and send-register check
// ============================================================================
module issue_check
  import vexec_pkg::*;
(
  input  logic [1:0]                                reads,
  input  logic [3:0]                                reads_is,
  input  logic                                      mac_used,
  input  logic [CLUSTERS-1:0][3:0][LAST_WRITE_AT:6] port_use,
  input  logic [CLUSTERS-1:0][CLUSTERS-1:0]        copy_to,
  input  logic [CLUSTERS-1:0][CLUSTERS-1:0][3:0]    copy_port,
  input  logic [CLUSTERS-1:0][MAX_COPY_WAIT:0]      copy_block,
  input  logic [CLUSTERS-1:0][1:0]                  copy_rank,

  input  logic [CLUSTERS-1:0][3:0][TABLE_TOP:6]     port_view,
  input  logic [CLUSTERS-1:0][SWITCH_TOP:6]         switch_view,
  input  logic [CLUSTERS-1:0][3:0]                  send_view,
  input  logic [2:0]                                mac_view,

  output logic                                      ok,
  output logic [CLUSTERS-1:0][COPY_WAIT_BITS-1:0]   copy_wait
);

  localparam int MAC_EXTRA = (MAC_LANES == 4) ? 1 : 0;

  logic                                       local_ok;
  logic                                       copy_ok;
  logic                                       send_ok;
  logic                                       mac_ok;
  logic [CLUSTERS-1:0][MAX_COPY_WAIT:0]       switch_busy;
  logic [CLUSTERS-1:0][3:0][MAX_COPY_WAIT:0]  land_busy;
  logic [CLUSTERS-1:0][MAX_COPY_WAIT:0]       copy_free;

  // ---------------------------------------------------------------- local writes
  always_comb begin
    local_ok = 1'b1;
    for (int c = 0; c < CLUSTERS; c++) begin
      for (int b = 0; b < 4; b++) begin
        if (|(port_use[c][b] & port_view[c][b][LAST_WRITE_AT:6])) begin
          local_ok = 1'b0;
        end
      end
    end
  end

  // ---------------------------------------------------------------- views at the copy cycles
  // Wait w captures at 6+K-1+w and lands at 8+K-1+w. Cycles past the views are free.
  always_comb begin
    for (int d = 0; d < CLUSTERS; d++) begin
      for (int w = 0; w <= MAX_COPY_WAIT; w++) begin
        switch_busy[d][w] = 1'b0;
        for (int b = 0; b < 4; b++) begin
          land_busy[d][b][w] = 1'b0;
        end
        for (int s = 0; s < 4; s++) begin
          if (reads_is[s]) begin
            if (6 + s + w <= SWITCH_TOP) begin
              switch_busy[d][w] = switch_view[d][6 + s + w];
            end
            if (8 + s + w <= TABLE_TOP) begin
              for (int b = 0; b < 4; b++) begin
                land_busy[d][b][w] = port_view[d][b][8 + s + w];
              end
            end
          end
        end
      end
    end
  end

  always_comb begin
    for (int j = 0; j < CLUSTERS; j++) begin
      for (int w = 0; w <= MAX_COPY_WAIT; w++) begin
        copy_free[j][w] = !copy_block[j][w];
        for (int d = 0; d < CLUSTERS; d++) begin
          if (copy_to[j][d] && switch_busy[d][w]) begin
            copy_free[j][w] = 1'b0;
          end
          for (int b = 0; b < 4; b++) begin
            if (copy_port[j][d][b] && land_busy[d][b][w]) begin
              copy_free[j][w] = 1'b0;
            end
          end
        end
      end
    end
  end

  // ---------------------------------------------------------------- copy waits
  // Copies to one destination take consecutive capture cycles in source cluster
  // order, from the first start at which all of them are free. The rank of each
  // copy within its destination is known from decode.
  logic [CLUSTERS-1:0][MAX_COPY_WAIT:0] fits;
  logic [CLUSTERS-1:0][MAX_COPY_WAIT:0] start;

  always_comb begin
    for (int d = 0; d < CLUSTERS; d++) begin
      for (int first = 0; first <= MAX_COPY_WAIT; first++) begin
        fits[d][first] = 1'b1;
        for (int j = 0; j < CLUSTERS; j++) begin
          logic free;
          free = 1'b0;
          for (int r = 0; r < 3; r++) begin
            if ((copy_rank[j] == 2'(r)) && (first + r <= MAX_COPY_WAIT)) begin
              free = copy_free[j][(first + r <= MAX_COPY_WAIT) ? first + r : MAX_COPY_WAIT];
            end
          end
          if (copy_to[j][d] && !free) begin
            fits[d][first] = 1'b0;
          end
        end
      end
      for (int first = 0; first <= MAX_COPY_WAIT; first++) begin
        start[d][first] = fits[d][first];
        for (int earlier = first - 1; earlier >= 0; earlier--) begin
          start[d][first] = start[d][first] && !fits[d][earlier];
        end
      end
    end
  end

  always_comb begin
    copy_ok = 1'b1;
    for (int d = 0; d < CLUSTERS; d++) begin
      if (fits[d] == '0) begin
        copy_ok = 1'b0;
      end
    end
    for (int j = 0; j < CLUSTERS; j++) begin
      logic [MAX_COPY_WAIT:1]    mine;
      logic [COPY_WAIT_BITS-1:0] first;
      mine = '0;
      for (int d = 0; d < CLUSTERS; d++) begin
        if (copy_to[j][d]) begin
          mine = start[d][MAX_COPY_WAIT:1];
        end
      end
      for (int place = 0; place < COPY_WAIT_BITS; place++) begin
        first[place] = 1'b0;
        for (int w = MAX_COPY_WAIT; w >= 1; w--) begin
          if (w[place]) begin
            first[place] = first[place] || mine[w];
          end
        end
      end
      copy_wait[j] = first + COPY_WAIT_BITS'(copy_rank[j]);
    end
  end

  // ---------------------------------------------------------------- send registers and MAC slot
  always_comb begin
    send_ok = 1'b1;
    for (int j = 0; j < CLUSTERS; j++) begin
      if ((|copy_to[j]) && (send_view[j] > (4'd5 + {2'b0, reads}))) begin
        send_ok = 1'b0;
      end
    end
    mac_ok = !((MAC_EXTRA == 1) && mac_used && ({1'b0, reads} < mac_view));
  end

  assign ok = local_ok && copy_ok && send_ok && mac_ok;

endmodule
