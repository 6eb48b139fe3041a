// ============================================================================
// tap_ctrl.sv : IEEE 1149.1 TAP with BIST control and status
// ============================================================================
module tap_ctrl
  import vexec_pkg::*;
(
  input  logic        tck,
  input  logic        rst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,

  // BIST controller in the core domain
  output logic        bist_request,
  input  logic        status_running,
  input  logic        status_done,
  input  logic [55:0] status_fail
);

  localparam int STATUS_BITS = 58;

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET = 4'hF,
    RUN_TEST_IDLE    = 4'hC,
    SELECT_DR        = 4'h7,
    CAPTURE_DR       = 4'h6,
    SHIFT_DR         = 4'h2,
    EXIT1_DR         = 4'h1,
    PAUSE_DR         = 4'h3,
    EXIT2_DR         = 4'h0,
    UPDATE_DR        = 4'h5,
    SELECT_IR        = 4'h4,
    CAPTURE_IR       = 4'hE,
    SHIFT_IR         = 4'hA,
    EXIT1_IR         = 4'h9,
    PAUSE_IR         = 4'hB,
    EXIT2_IR         = 4'h8,
    UPDATE_IR        = 4'hD
  } tap_state_t;

  // --------------------------------------------------------------------------
  // State machine
  // --------------------------------------------------------------------------
  tap_state_t state;
  tap_state_t state_next;

  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tms ? SELECT_DR        : RUN_TEST_IDLE;
      SELECT_DR:        state_next = tms ? SELECT_IR        : CAPTURE_DR;
      CAPTURE_DR:       state_next = tms ? EXIT1_DR         : SHIFT_DR;
      SHIFT_DR:         state_next = tms ? EXIT1_DR         : SHIFT_DR;
      EXIT1_DR:         state_next = tms ? UPDATE_DR        : PAUSE_DR;
      PAUSE_DR:         state_next = tms ? EXIT2_DR         : PAUSE_DR;
      EXIT2_DR:         state_next = tms ? UPDATE_DR        : SHIFT_DR;
      UPDATE_DR:        state_next = tms ? SELECT_DR        : RUN_TEST_IDLE;
      SELECT_IR:        state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tms ? EXIT1_IR         : SHIFT_IR;
      SHIFT_IR:         state_next = tms ? EXIT1_IR         : SHIFT_IR;
      EXIT1_IR:         state_next = tms ? UPDATE_IR        : PAUSE_IR;
      PAUSE_IR:         state_next = tms ? EXIT2_IR         : PAUSE_IR;
      EXIT2_IR:         state_next = tms ? UPDATE_IR        : SHIFT_IR;
      UPDATE_IR:        state_next = tms ? SELECT_DR        : RUN_TEST_IDLE;
      default:          state_next = TEST_LOGIC_RESET;
    endcase
  end

  always_ff @(posedge tck or negedge rst_n) begin
    if (!rst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // --------------------------------------------------------------------------
  // Instruction register
  // --------------------------------------------------------------------------
  logic [3:0] ir_shift;
  logic [3:0] ir;

  always_ff @(posedge tck or negedge rst_n) begin
    if (!rst_n) begin
      ir_shift <= 4'b0001;
    end else if (state == CAPTURE_IR) begin
      ir_shift <= 4'b0001;
    end else if (state == SHIFT_IR) begin
      ir_shift <= {tdi, ir_shift[3:1]};
    end
  end

  always_ff @(negedge tck or negedge rst_n) begin
    if (!rst_n) begin
      ir <= TAP_IDCODE;
    end else if (state == TEST_LOGIC_RESET) begin
      ir <= TAP_IDCODE;
    end else if (state == UPDATE_IR) begin
      ir <= ir_shift;
    end
  end

  // --------------------------------------------------------------------------
  // Status from the core domain
  // --------------------------------------------------------------------------
  // running and done are synchronized. The fail bits are only captured while
  // the synchronized done is set, because they change only while done is low.
  logic running_sync;
  logic done_sync;

  sync_2ff #(
    .WIDTH       (2),
    .RESET_VALUE (2'b00)
  ) u_status_sync (
    .clk   (tck),
    .rst_n (rst_n),
    .d     ({status_running, status_done}),
    .q     ({running_sync, done_sync})
  );

  // --------------------------------------------------------------------------
  // Data registers
  // --------------------------------------------------------------------------
  logic [STATUS_BITS-1:0] dr_shift;
  logic [STATUS_BITS-1:0] dr_capture;
  logic [STATUS_BITS-1:0] dr_shifted;

  always_comb begin
    dr_capture = '0;
    dr_shifted = {1'b0, dr_shift[STATUS_BITS-1:1]};
    case (ir)
      TAP_IDCODE: begin
        dr_capture[31:0] = TAP_IDCODE_VALUE;
        dr_shifted[31]   = tdi;
      end
      TAP_BIST_CTRL: begin
        dr_capture[0] = bist_request;
        dr_shifted[0] = tdi;
      end
      TAP_BIST_STATUS: begin
        dr_capture                = {running_sync, done_sync, status_fail & {56{done_sync}}};
        dr_shifted[STATUS_BITS-1] = tdi;
      end
      default: begin
        dr_shifted[0] = tdi;
      end
    endcase
  end

  always_ff @(posedge tck or negedge rst_n) begin
    if (!rst_n) begin
      dr_shift <= '0;
    end else if (state == CAPTURE_DR) begin
      dr_shift <= dr_capture;
    end else if (state == SHIFT_DR) begin
      dr_shift <= dr_shifted;
    end
  end

  always_ff @(negedge tck or negedge rst_n) begin
    if (!rst_n) begin
      tdo <= 1'b0;
    end else if (state == SHIFT_IR) begin
      tdo <= ir_shift[0];
    end else if (state == SHIFT_DR) begin
      tdo <= dr_shift[0];
    end else begin
      tdo <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // BIST request
  // --------------------------------------------------------------------------
  // A level: 1 requests a run, 0 aborts it. It is updated at the falling edge
  // of tck in Update-DR and cleared in Test-Logic-Reset.
  always_ff @(negedge tck or negedge rst_n) begin
    if (!rst_n) begin
      bist_request <= 1'b0;
    end else if (state == TEST_LOGIC_RESET) begin
      bist_request <= 1'b0;
    end else if ((state == UPDATE_DR) && (ir == TAP_BIST_CTRL)) begin
      bist_request <= dr_shift[0];
    end
  end

endmodule
