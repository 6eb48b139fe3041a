// ============================================================================
// issue_check.sv : bank port, switch and send-register check
// ============================================================================
module issue_check
  import vexec_pkg::*;
(
  input  logic [1:0]                                reads,
  input  logic                                      mac_used,
  input  logic [CLUSTERS-1:0][2:0]                  write_en,
  input  logic [CLUSTERS-1:0][2:0][REG_BITS-1:0]    write_reg,
  input  logic [CLUSTERS-1:0][2:0][3:0]             write_offset,
  input  logic [CLUSTERS-1:0]                       copy_en,
  input  logic [CLUSTERS-1:0][1:0]                  copy_dst,
  input  logic [CLUSTERS-1:0][REG_BITS-1:0]         copy_reg,

  input  logic [CLUSTERS-1:0][3:0][13:6]            port_view,
  input  logic [CLUSTERS-1:0][11:6]                 switch_view,
  input  logic [CLUSTERS-1:0][3:0]                  send_view,
  input  logic [2:0]                                mac_view,

  output logic                                      ok,
  output logic [CLUSTERS-1:0][1:0]                  copy_wait
);

  localparam int MAC_EXTRA = (MAC_LANES == 4) ? 1 : 0;

  logic [CLUSTERS-1:0][3:0][13:6] own_write;
  logic                           local_ok;
  logic                           copy_ok;
  logic                           send_ok;
  logic                           mac_ok;

  // ---------------------------------------------------------------- local writes
  always_comb begin
    local_ok  = 1'b1;
    own_write = '0;
    for (int c = 0; c < CLUSTERS; c++) begin
      for (int k = 0; k < 3; k++) begin
        for (int p = 6; p <= 13; p++) begin
          if (write_en[c][k] && (write_offset[c][k] == 4'(p))) begin
            own_write[c][write_reg[c][k][1:0]][p] = 1'b1;
            if (port_view[c][write_reg[c][k][1:0]][p]) begin
              local_ok = 1'b0;
            end
          end
        end
      end
    end
  end

  // ---------------------------------------------------------------- copy waits
  // Copies to one destination take its free capture cycles in source cluster order.
  always_comb begin
    logic [CLUSTERS-1:0][3:0] taken;
    taken     = '0;
    copy_ok   = 1'b1;
    copy_wait = '0;
    for (int j = 0; j < CLUSTERS; j++) begin
      logic       found;
      logic [1:0] bank;
      found = 1'b0;
      bank  = copy_reg[j][1:0];
      for (int w = 0; w < 4; w++) begin
        logic [3:0] capture;
        logic [3:0] land;
        logic       busy;
        capture = 4'd6 + {2'b0, reads} + 4'(w);
        land    = 4'd8 + {2'b0, reads} + 4'(w);
        busy    = taken[copy_dst[j]][w];
        for (int p = 6; p <= 11; p++) begin
          if (capture == 4'(p)) begin
            busy = busy || switch_view[copy_dst[j]][p];
          end
        end
        for (int p = 6; p <= 13; p++) begin
          if (land == 4'(p)) begin
            busy = busy || port_view[copy_dst[j]][bank][p] || own_write[copy_dst[j]][bank][p];
          end
        end
        if (copy_en[j] && !busy && !found) begin
          found        = 1'b1;
          copy_wait[j] = 2'(w);
          taken[copy_dst[j]][w] = 1'b1;
        end
      end
      if (copy_en[j] && !found) begin
        copy_ok = 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------- send registers and MAC slot
  always_comb begin
    send_ok = 1'b1;
    for (int j = 0; j < CLUSTERS; j++) begin
      if (copy_en[j] && (send_view[j] > (4'd5 + {2'b0, reads}))) begin
        send_ok = 1'b0;
      end
    end
    mac_ok = !((MAC_EXTRA == 1) && mac_used && ({1'b0, reads} < mac_view));
  end

  assign ok = local_ok && copy_ok && send_ok && mac_ok;

endmodule
