// ============================================================================
// bist_ctrl.sv : top memory BIST sequencer in the core domain
// ============================================================================
module bist_ctrl
  import vexec_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,

  // TAP side
  input  logic                      bist_request,
  output logic                      status_running,
  output logic                      status_done,
  output logic [55:0]               status_fail,

  // issue control, stream buffer and skid buffers
  output logic                      hold,
  input  logic                      issue_idle,
  output logic                      clear,

  // engines
  output logic                      bist_mode,
  output logic                      bist_start,
  input  logic [CLUSTERS-1:0]       cluster_bist_done,
  input  logic [CLUSTERS*12-1:0]    cluster_bist_fail,
  input  logic                      buffer_bist_done,
  input  logic [SBUF_MACROS-1:0]    buffer_bist_fail
);

  // Cycles allowed for bist_mode and bist_start to pass the port registers of
  // the clusters and the buffer, and for a done left over from the previous
  // run to fall.
  localparam logic [2:0] SETTLE_CYCLES = 3'd7;

  // --------------------------------------------------------------------------
  // Request from the TAP
  // --------------------------------------------------------------------------
  logic request_sync;
  logic request_seen;
  logic start_event;
  logic abort;

  sync_2ff #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (bist_request),
    .q     (request_sync)
  );

  // A run starts on the rising edge of the request, also when it is found
  // high after a core reset.
  assign start_event = request_sync && !request_seen;
  assign abort       = !request_sync;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_seen <= 1'b0;
    end else begin
      request_seen <= request_sync;
    end
  end

  // --------------------------------------------------------------------------
  // Sequencer
  // --------------------------------------------------------------------------
  typedef enum logic [2:0] {
    IDLE,
    DRAIN,
    ENTER,
    RUN,
    LEAVE,
    FLUSH,
    RELEASE
  } bist_state_t;

  bist_state_t state;
  logic [2:0]  wait_count;
  logic        waited;
  logic        complete;
  logic        all_done;

  assign waited   = (wait_count == SETTLE_CYCLES);
  assign all_done = (&cluster_bist_done) && buffer_bist_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state          <= IDLE;
      wait_count     <= '0;
      complete       <= 1'b0;
      hold           <= 1'b0;
      bist_mode      <= 1'b0;
      bist_start     <= 1'b0;
      clear          <= 1'b0;
      status_running <= 1'b0;
      status_done    <= 1'b0;
    end else begin
      bist_start <= 1'b0;
      clear      <= 1'b0;
      wait_count <= waited ? wait_count : wait_count + 3'd1;

      case (state)
        IDLE: begin
          if (start_event) begin
            state          <= DRAIN;
            hold           <= 1'b1;
            complete       <= 1'b0;
            status_running <= 1'b1;
            status_done    <= 1'b0;
          end
        end

        // Issue and input are held. The macros are taken only once the
        // pipeline is empty, even when the run is aborted here, so that the
        // clear never meets a bundle in flight.
        DRAIN: begin
          if (issue_idle) begin
            wait_count <= '0;
            if (abort) begin
              state <= LEAVE;
            end else begin
              state     <= ENTER;
              bist_mode <= 1'b1;
            end
          end
        end

        ENTER: begin
          if (abort) begin
            state      <= LEAVE;
            bist_mode  <= 1'b0;
            wait_count <= '0;
          end else if (waited) begin
            state      <= RUN;
            bist_start <= 1'b1;
            wait_count <= '0;
          end
        end

        RUN: begin
          if (abort) begin
            state      <= LEAVE;
            bist_mode  <= 1'b0;
            wait_count <= '0;
          end else if (waited && all_done) begin
            state      <= LEAVE;
            bist_mode  <= 1'b0;
            complete   <= 1'b1;
            wait_count <= '0;
          end
        end

        LEAVE: begin
          if (waited) begin
            state <= FLUSH;
            clear <= 1'b1;
          end
        end

        FLUSH: begin
          state <= RELEASE;
          hold  <= 1'b0;
        end

        RELEASE: begin
          state          <= IDLE;
          status_running <= 1'b0;
          status_done    <= complete;
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Result
  // --------------------------------------------------------------------------
  // Loaded at the end of a complete run, several cycles before status_done
  // rises, and held until the next complete run. The TAP reads it only while
  // its synchronized done is high. A run lasts at least the buffer's March
  // (about 390 cycles), far longer than done takes to cross to TCK, so the
  // bits never change while the TAP still sees done.
  always_ff @(posedge clk) begin
    if ((state == RUN) && waited && all_done && !abort) begin
      status_fail <= {buffer_bist_fail, cluster_bist_fail};
    end
  end

endmodule
