// ============================================================================
// ring_node.sv : configuration ring node, answers block accesses in place
// ============================================================================
module ring_node
  import vexec_pkg::*;
(
  input  logic        ring_clk,
  input  logic        rst_n,
  input  logic        core_rst_n,

  // upstream link
  input  logic        ring_in_valid,
  output logic        ring_in_ready,
  input  logic [1:0]  ring_in_cmd,
  input  logic [15:0] ring_in_addr,
  input  logic [31:0] ring_in_data,

  // downstream link
  output logic        ring_out_valid,
  input  logic        ring_out_ready,
  output logic [1:0]  ring_out_cmd,
  output logic [15:0] ring_out_addr,
  output logic [31:0] ring_out_data,

  // register block in the core domain
  output logic        access_request,
  output logic        access_write,
  output logic [1:0]  access_index,
  output logic [15:0] access_wdata,
  input  logic        access_acknowledge,
  input  logic [31:0] access_rdata
);

  // --------------------------------------------------------------------------
  // Core domain status
  // --------------------------------------------------------------------------
  // core_rst_n is the core reset after a reset synchronizer in this domain,
  // so every core reset, however short, holds it low past a ring_clk edge,
  // and it rises on an edge. It falls at once, so it passes a synchronizer
  // before the packet stage reads it.
  logic core_alive;
  logic acknowledge_sync;

  sync_2ff #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_alive_sync (
    .clk   (ring_clk),
    .rst_n (rst_n),
    .d     (core_rst_n),
    .q     (core_alive)
  );

  sync_2ff #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_acknowledge_sync (
    .clk   (ring_clk),
    .rst_n (rst_n),
    .d     (access_acknowledge),
    .q     (acknowledge_sync)
  );

  // --------------------------------------------------------------------------
  // Packet stage
  // --------------------------------------------------------------------------
  logic forward;
  logic access;
  logic accept;
  logic sent;
  logic claimed;

  assign accept  = ring_in_valid && ring_in_ready;
  assign sent    = ring_out_valid && ring_out_ready;
  assign claimed = ((ring_in_cmd == RING_READ) || (ring_in_cmd == RING_WRITE)) &&
                   (ring_in_addr[15:8] == RING_WINDOW);

  assign ring_out_valid = forward;

  // A write to the read-only ID is answered ok and has no effect.
  logic mapped;
  logic idle;
  logic refuse;
  logic launch;
  logic answer;
  logic abandon;
  logic finish;

  always_comb begin
    case (ring_out_addr[7:0])
      8'h00, 8'h04, 8'h08: mapped = 1'b1;
      default:             mapped = 1'b0;
    endcase
  end

  assign idle    = access && !access_request && !acknowledge_sync;
  assign refuse  = idle && (!mapped || !core_alive);
  assign launch  = idle && mapped && core_alive;
  assign answer  = access && access_request && acknowledge_sync;
  assign abandon = access && access_request && !acknowledge_sync && !core_alive;
  assign finish  = refuse || answer || abandon;

  always_ff @(posedge ring_clk or negedge rst_n) begin
    if (!rst_n) begin
      forward        <= 1'b0;
      access         <= 1'b0;
      access_request <= 1'b0;
      ring_in_ready  <= 1'b0;
    end else begin
      if (accept) begin
        forward <= !claimed;
        access  <= claimed;
      end else if (finish) begin
        forward <= 1'b1;
        access  <= 1'b0;
      end else if (sent) begin
        forward <= 1'b0;
      end

      if (launch) begin
        access_request <= 1'b1;
      end else if (answer || abandon) begin
        access_request <= 1'b0;
      end

      ring_in_ready <= !accept && !finish && !access && !(forward && !sent);
    end
  end

  // The stage is rewritten in place with the response.
  // The command is reset so that no control output of the ring is unknown
  // after reset; address and data are qualified by ring_out_valid.
  always_ff @(posedge ring_clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_out_cmd <= RING_READ;
    end else if (accept) begin
      ring_out_cmd <= ring_in_cmd;
    end else if (answer) begin
      ring_out_cmd <= RING_RESP_OK;
    end else if (refuse || abandon) begin
      ring_out_cmd <= RING_RESP_ERR;
    end
  end

  // The core decodes the write flag, address and write data while its
  // synchronized request is high, which stays high for two clk edges after a
  // ring reset has dropped the request. The flag is therefore kept apart from
  // ring_out_cmd, which the ring reset clears, and none of the three is reset.
  always_ff @(posedge ring_clk) begin
    if (accept) begin
      access_write  <= (ring_in_cmd == RING_WRITE);
      ring_out_addr <= ring_in_addr;
      ring_out_data <= ring_in_data;
    end else if (answer && !access_write) begin
      ring_out_data <= access_rdata;
    end
  end

  assign access_index = ring_out_addr[3:2];
  assign access_wdata = ring_out_data[15:0];

endmodule
