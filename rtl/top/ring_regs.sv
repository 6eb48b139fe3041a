// ============================================================================
// ring_regs.sv : configuration registers behind the ring node
// ============================================================================
module ring_regs
  import vexec_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // ring node in the ring clock domain
  input  logic                  access_request,
  input  logic                  access_write,
  input  logic [1:0]            access_index,
  input  logic [CLUSTERS*4-1:0] access_wdata,
  output logic                  access_acknowledge,
  output logic [31:0]           access_rdata,

  // clusters
  input  logic [CLUSTERS*4-1:0] cfg_parity_err,
  output logic [CLUSTERS*4-1:0] cfg_parity_clear,
  output logic [CLUSTERS-1:0]   cfg_parity_inject
);

  localparam logic [1:0] INDEX_ID     = 2'd0;
  localparam logic [1:0] INDEX_STATUS = 2'd1;
  localparam logic [1:0] INDEX_INJECT = 2'd2;

  // --------------------------------------------------------------------------
  // Four-phase handshake
  // --------------------------------------------------------------------------
  logic request_sync;
  logic armed;
  logic serve;

  // The synchronizer resets to 1, so that the request counts as seen low only
  // once a real low level has passed both stages after a reset.
  sync_2ff #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (access_request),
    .q     (request_sync)
  );

  // A request that was pending when the core reset came is abandoned by the
  // ring node. It is never served after the reset, because the request must
  // first be seen low.
  assign serve = armed && request_sync && !access_acknowledge;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed              <= 1'b0;
      access_acknowledge <= 1'b0;
    end else begin
      if (!request_sync) begin
        armed <= 1'b1;
      end
      if (serve) begin
        access_acknowledge <= 1'b1;
      end else if (!request_sync) begin
        access_acknowledge <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Registers
  // --------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_parity_clear  <= '0;
      cfg_parity_inject <= '0;
    end else begin
      cfg_parity_clear <= '0;
      if (serve && access_write && (access_index == INDEX_STATUS)) begin
        cfg_parity_clear <= access_wdata;
      end
      if (serve && access_write && (access_index == INDEX_INJECT)) begin
        cfg_parity_inject <= access_wdata[CLUSTERS-1:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (serve && !access_write) begin
      case (access_index)
        INDEX_ID:     access_rdata <= RING_ID;
        INDEX_STATUS: access_rdata <= 32'(cfg_parity_err);
        INDEX_INJECT: access_rdata <= 32'(cfg_parity_inject);
        default:      access_rdata <= '0;
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------
  // The fields of a request stand still from the edge at which the first
  // synchronizer stage can take the request until the synchronized request
  // falls, ring reset included. The write data counts only for a write.
  logic [18:0] request_fields;

  assign request_fields = {access_write, access_index, access_write ? access_wdata : 16'h0};

  request_held : assert property (@(posedge clk) disable iff (!rst_n)
    (armed && request_sync) |-> (request_fields == $past(request_fields)) &&
                                (request_fields == $past(request_fields, 2)));

endmodule
