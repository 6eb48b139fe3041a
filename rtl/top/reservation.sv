// ============================================================================
// reservation.sv : write, switch and send-register reservation tables
// ============================================================================
module reservation
  import vexec_pkg::*;
(
  input  logic                                                clk,
  input  logic                                                rst_n,
  input  logic                                                clear,
  input  logic                                                issue_bundle,
  input  logic                                                issue_copy,

  // ---------------------------------------------------------------- bundle in Q
  input  logic [1:0]                                          bundle_reads,
  input  logic [CLUSTERS-1:0][3:0]                            bundle_reads_is,
  input  logic                                                bundle_mac_used,
  input  logic [CLUSTERS-1:0][2:0][REG_BITS-1:0]              bundle_write_reg,
  input  logic [CLUSTERS-1:0][2:0][LAST_WRITE_AT:6]           bundle_write_at,
  input  logic [CLUSTERS-1:0][3:0][LAST_WRITE_AT:6]           bundle_port_use,
  input  logic [CLUSTERS-1:0][CLUSTERS-1:0]                   bundle_copy_to,
  input  logic [CLUSTERS-1:0][CLUSTERS-1:0][3:0]              bundle_copy_port,
  input  logic [CLUSTERS-1:0][REG_BITS-1:0]                   bundle_copy_reg,
  input  logic [CLUSTERS-1:0][COPY_WAIT_BITS-1:0]             bundle_copy_wait,

  // ---------------------------------------------------------------- inserted copy bundle
  input  logic [CLUSTERS-1:0]                                 insert_en,
  input  logic [CLUSTERS-1:0][1:0]                            insert_dst,
  input  logic [CLUSTERS-1:0][1:0]                            insert_wait,

  // ---------------------------------------------------------------- current tables
  output logic [CLUSTERS-1:0][3:0][TABLE_TOP:6]               tab_valid,
  output logic [CLUSTERS-1:0][3:0][TABLE_TOP:6][REG_BITS-1:0] tab_reg,

  // ---------------------------------------------------------------- next-cycle views
  output logic [CLUSTERS-1:0][3:0][TABLE_TOP:5]               go_tab_valid,
  output logic [CLUSTERS-1:0][3:0][TABLE_TOP:5][REG_BITS-1:0] go_tab_reg,
  output logic [CLUSTERS-1:0][3:0][TABLE_TOP:6]               stay_port,
  output logic [CLUSTERS-1:0][3:0][TABLE_TOP:6]               go_port,
  output logic [CLUSTERS-1:0][SWITCH_TOP:6]                   stay_switch,
  output logic [CLUSTERS-1:0][SWITCH_TOP:6]                   go_switch,
  output logic [CLUSTERS-1:0][3:0]                            stay_send,
  output logic [CLUSTERS-1:0][3:0]                            go_send,
  output logic [2:0]                                          stay_mac,
  output logic [2:0]                                          go_mac,

  // ---------------------------------------------------------------- copy switch
  output logic [CLUSTERS-1:0]                                 switch_load,
  output logic [CLUSTERS-1:0][1:0]                            switch_select
);

  // Table slots per cluster: MAC, ALU and stream-in writes, copy receive.
  localparam int SLOT_MAC  = 0;
  localparam int SLOT_ALU  = 1;
  localparam int SLOT_COPY = 3;
  localparam int MAC_EXTRA = (MAC_LANES == 4) ? 1 : 0;

  // latest landing cycle after issue of each local write slot
  localparam int LAST_MAC_AT = 6 + MAC_EXTRA + 3;
  localparam int LAST_ALU_AT = 6 + MAX_ALU_DELAY + 3;

  function automatic int last_at(input int slot);
    case (slot)
      SLOT_MAC: last_at = LAST_MAC_AT;
      SLOT_ALU: last_at = LAST_ALU_AT;
      default:  last_at = LAST_WRITE_AT;
    endcase
  endfunction

  logic [CLUSTERS-1:0][3:0][TABLE_TOP:7]   port;
  logic [CLUSTERS-1:0][SWITCH_TOP:0]       switch_valid;
  logic [CLUSTERS-1:0][SWITCH_TOP:0][1:0]  switch_source;
  logic [CLUSTERS-1:0][3:0]                send_count;
  logic [2:0]                              mac_count;

  logic [CLUSTERS-1:0][SWITCH_TOP:0]       stay_switch_all;
  logic [CLUSTERS-1:0][SWITCH_TOP:0]       go_switch_all;
  logic [CLUSTERS-1:0][SWITCH_TOP:0][1:0]  go_switch_source;
  logic [CLUSTERS-1:0][SWITCH_TOP:0]       insert_switch;
  logic [CLUSTERS-1:0][SWITCH_TOP:0][1:0]  insert_source;
  logic [CLUSTERS-1:0][3:0]                copy_capture;
  logic [CLUSTERS-1:0][3:0]                insert_capture;
  logic [CLUSTERS-1:0][SWITCH_TOP:0]       bundle_switch_hit;
  logic [CLUSTERS-1:0][3:0][TABLE_TOP:6]   bundle_port_hit;
  logic [CLUSTERS-1:0][3:0][TABLE_TOP:6]   bundle_port_double;

  // ---------------------------------------------------------------- copy timing
  // Capture and landing cycles of the bundle's copies, one-hot by offset from issue.
  logic [CLUSTERS-1:0][MAX_COPY_WAIT:0]   wait_is;
  logic [CLUSTERS-1:0][LAST_SWITCH_AT:6]  capture_at;
  logic [CLUSTERS-1:0][LAST_LAND_AT:6]    land_at;

  always_comb begin
    for (int j = 0; j < CLUSTERS; j++) begin
      for (int w = 0; w <= MAX_COPY_WAIT; w++) begin
        wait_is[j][w] = bundle_copy_wait[j] == COPY_WAIT_BITS'(w);
      end
      capture_at[j] = '0;
      land_at[j]    = '0;
      for (int s = 0; s < 4; s++) begin
        for (int w = 0; w <= MAX_COPY_WAIT; w++) begin
          capture_at[j][6 + s + w] = capture_at[j][6 + s + w] || (bundle_reads_is[j][s] && wait_is[j][w]);
          land_at[j][8 + s + w] = land_at[j][8 + s + w] || (bundle_reads_is[j][s] && wait_is[j][w]);
        end
      end
      copy_capture[j]   = 4'd6 + {2'b0, bundle_reads} + 4'(bundle_copy_wait[j]);
      insert_capture[j] = 4'd6 + {2'b0, insert_wait[j]};
    end
  end

  // ---------------------------------------------------------------- write table view
  // The views take the bundle in Q without its valid bit. An empty Q holds the
  // decode of an empty slot, whose enables are all 0, so the valid bit only
  // delayed every view.
  always_comb begin
    for (int c = 0; c < CLUSTERS; c++) begin
      for (int k = 0; k < 4; k++) begin
        for (int p = 5; p <= TABLE_TOP; p++) begin
          logic                hit;
          logic [REG_BITS-1:0] reg_in;
          hit    = 1'b0;
          reg_in = '0;
          if (k < SLOT_COPY) begin
            hit    = (p < LAST_WRITE_AT) && bundle_write_at[c][k][(p < LAST_WRITE_AT) ? p + 1 : LAST_WRITE_AT];
            reg_in = bundle_write_reg[c][k];
          end else begin
            for (int j = 0; j < CLUSTERS; j++) begin
              if ((|bundle_copy_port[j][c]) &&
                  land_at[j][p + 1]) begin
                hit    = 1'b1;
                reg_in = reg_in | bundle_copy_reg[j];
              end
            end
          end
          if (p < TABLE_TOP) begin
            go_tab_valid[c][k][p] = tab_valid[c][k][p+1] || hit;
            go_tab_reg[c][k][p]   = hit ? reg_in : tab_reg[c][k][p+1];
          end else begin
            go_tab_valid[c][k][p] = hit;
            go_tab_reg[c][k][p]   = reg_in;
          end
        end
      end
    end
  end

  // ---------------------------------------------------------------- bank port view
  always_comb begin
    for (int c = 0; c < CLUSTERS; c++) begin
      for (int b = 0; b < 4; b++) begin
        for (int p = 6; p <= TABLE_TOP; p++) begin
          logic hit;
          logic one;
          hit = (p < LAST_WRITE_AT) && bundle_port_use[c][b][(p < LAST_WRITE_AT) ? p + 1 : LAST_WRITE_AT];
          bundle_port_double[c][b][p] = 1'b0;
          for (int j = 0; j < CLUSTERS; j++) begin
            one = bundle_copy_port[j][c][b] && land_at[j][p + 1];
            bundle_port_double[c][b][p] = bundle_port_double[c][b][p] || (hit && one);
            hit = hit || one;
          end
          bundle_port_hit[c][b][p] = hit;
          stay_port[c][b][p] = (p < TABLE_TOP) ? port[c][b][p+1] : 1'b0;
          go_port[c][b][p]   = stay_port[c][b][p] || hit;
        end
      end
    end
  end

  // ---------------------------------------------------------------- switch schedule view
  always_comb begin
    for (int d = 0; d < CLUSTERS; d++) begin
      for (int p = 0; p <= SWITCH_TOP; p++) begin
        logic       hit;
        logic [1:0] source;
        logic       insert_hit;
        logic [1:0] insert_from;
        hit         = 1'b0;
        source      = 2'd0;
        insert_hit  = 1'b0;
        insert_from = 2'd0;
        for (int j = 0; j < CLUSTERS; j++) begin
          if (bundle_copy_to[j][d] &&
              (p >= 5) && capture_at[j][(p >= 5) ? p + 1 : 6]) begin
            hit    = 1'b1;
            source = source | 2'(j);
          end
          if (insert_en[j] && (insert_dst[j] == 2'(d)) && (insert_capture[j] == 4'(p + 1))) begin
            insert_hit  = 1'b1;
            insert_from = insert_from | 2'(j);
          end
        end
        stay_switch_all[d][p]  = (p < SWITCH_TOP) ? switch_valid[d][p+1] : 1'b0;
        go_switch_all[d][p]    = stay_switch_all[d][p] || hit;
        insert_switch[d][p]    = insert_hit;
        bundle_switch_hit[d][p] = hit;
        insert_source[d][p]    = insert_from;
        if (hit) begin
          go_switch_source[d][p] = source;
        end else if (p < SWITCH_TOP) begin
          go_switch_source[d][p] = switch_source[d][p+1];
        end else begin
          go_switch_source[d][p] = 2'd0;
        end
      end
      stay_switch[d] = stay_switch_all[d][SWITCH_TOP:6];
      go_switch[d]   = go_switch_all[d][SWITCH_TOP:6];
    end
  end

  // ---------------------------------------------------------------- send registers and MAC slot
  always_comb begin
    for (int j = 0; j < CLUSTERS; j++) begin
      stay_send[j] = (send_count[j] != 4'd0) ? send_count[j] - 4'd1 : 4'd0;
      go_send[j]   = stay_send[j];
      if (|bundle_copy_to[j]) begin
        go_send[j] = copy_capture[j] - 4'd1;
      end
    end
    stay_mac = (mac_count != 3'd0) ? mac_count - 3'd1 : 3'd0;
    go_mac   = stay_mac;
    if ((MAC_EXTRA == 1) && bundle_mac_used) begin
      go_mac = {1'b0, bundle_reads} + 3'd1;
    end
  end

  // ---------------------------------------------------------------- write slot tables
  // A write slot keeps only the cycles before its own latest landing, and the
  // cycles above read as empty.
  for (genvar k = 0; k < SLOT_COPY; k++) begin : g_write_tab
    localparam int LAST = last_at(k) - 1;

    logic [CLUSTERS-1:0][LAST:6]               slot_valid;
    logic [CLUSTERS-1:0][LAST:6][REG_BITS-1:0] slot_reg;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        slot_valid <= '0;
      end else if (clear) begin
        slot_valid <= '0;
      end else begin
        for (int c = 0; c < CLUSTERS; c++) begin
          for (int p = 6; p <= LAST; p++) begin
            slot_valid[c][p] <= issue_bundle ? go_tab_valid[c][k][p] : tab_valid[c][k][p+1];
          end
        end
      end
    end

    always_ff @(posedge clk) begin
      for (int c = 0; c < CLUSTERS; c++) begin
        for (int p = 6; p <= LAST; p++) begin
          if (issue_bundle) begin
            slot_reg[c][p] <= go_tab_reg[c][k][p];
          end else begin
            slot_reg[c][p] <= tab_reg[c][k][p+1];
          end
        end
      end
    end

    for (genvar c = 0; c < CLUSTERS; c++) begin : g_view
      assign tab_valid[c][k][LAST:6]    = slot_valid[c];
      assign tab_reg[c][k][LAST:6]      = slot_reg[c];
      assign tab_valid[c][k][TABLE_TOP:LAST+1] = '0;
      assign tab_reg[c][k][TABLE_TOP:LAST+1]   = '0;
    end
  end

  // ---------------------------------------------------------------- copy table and counters
  logic [CLUSTERS-1:0][TABLE_TOP:6]               copy_tab_valid;
  logic [CLUSTERS-1:0][TABLE_TOP:6][REG_BITS-1:0] copy_tab_reg;

  for (genvar c = 0; c < CLUSTERS; c++) begin : g_copy_view
    assign tab_valid[c][SLOT_COPY] = copy_tab_valid[c];
    assign tab_reg[c][SLOT_COPY]   = copy_tab_reg[c];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      copy_tab_valid <= '0;
      port           <= '0;
      switch_valid   <= '0;
      send_count     <= '0;
      mac_count      <= '0;
    end else if (clear) begin
      copy_tab_valid <= '0;
      port           <= '0;
      switch_valid   <= '0;
      send_count     <= '0;
      mac_count      <= '0;
    end else begin
      for (int c = 0; c < CLUSTERS; c++) begin
        for (int p = 6; p <= TABLE_TOP; p++) begin
          copy_tab_valid[c][p] <= issue_bundle ? go_tab_valid[c][SLOT_COPY][p] :
                                  ((p < TABLE_TOP) ? tab_valid[c][SLOT_COPY][p+1] : 1'b0);
        end
        for (int b = 0; b < 4; b++) begin
          for (int p = 7; p <= TABLE_TOP; p++) begin
            port[c][b][p] <= issue_bundle ? go_port[c][b][p] : stay_port[c][b][p];
          end
        end
        for (int p = 0; p <= SWITCH_TOP; p++) begin
          switch_valid[c][p] <= issue_bundle ? go_switch_all[c][p] :
                                (stay_switch_all[c][p] || (issue_copy && insert_switch[c][p]));
        end
        if (issue_bundle) begin
          send_count[c] <= go_send[c];
        end else if (issue_copy && insert_en[c]) begin
          send_count[c] <= insert_capture[c] - 4'd1;
        end else begin
          send_count[c] <= stay_send[c];
        end
      end
      mac_count <= issue_bundle ? go_mac : stay_mac;
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < CLUSTERS; c++) begin
      for (int p = 6; p <= TABLE_TOP; p++) begin
        if (issue_bundle) begin
          copy_tab_reg[c][p] <= go_tab_reg[c][SLOT_COPY][p];
        end else if (p < TABLE_TOP) begin
          copy_tab_reg[c][p] <= tab_reg[c][SLOT_COPY][p+1];
        end
      end
      for (int p = 0; p <= SWITCH_TOP; p++) begin
        if (issue_bundle) begin
          switch_source[c][p] <= go_switch_source[c][p];
        end else if (issue_copy && insert_switch[c][p]) begin
          switch_source[c][p] <= insert_source[c][p];
        end else if (p < SWITCH_TOP) begin
          switch_source[c][p] <= switch_source[c][p+1];
        end
      end
    end
  end

  // ---------------------------------------------------------------- copy switch control
  always_comb begin
    for (int d = 0; d < CLUSTERS; d++) begin
      switch_load[d]   = switch_valid[d][0];
      switch_select[d] = switch_source[d][0];
    end
  end

  // ---------------------------------------------------------------- checks
  // One capture per destination port and cycle, one write per bank port and cycle.
  switch_single : assert property (@(posedge clk) disable iff (!rst_n)
    !(issue_bundle && |(stay_switch_all & bundle_switch_hit)) &&
    !(issue_copy && |(stay_switch_all & insert_switch)));

  port_single : assert property (@(posedge clk) disable iff (!rst_n)
    !(issue_bundle && (|(stay_port & bundle_port_hit) || |bundle_port_double)));

  // A copy never loads a send register before the switch has taken the waiting copy.
  for (genvar j = 0; j < CLUSTERS; j++) begin : g_send_check
    send_free : assert property (@(posedge clk) disable iff (!rst_n)
      !(issue_bundle && (|bundle_copy_to[j]) && (send_count[j] > (4'd5 + {2'b0, bundle_reads}))) &&
      !(issue_copy && insert_en[j] && (send_count[j] > 4'd5)));
  end

endmodule
