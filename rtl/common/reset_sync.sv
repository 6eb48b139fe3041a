// ============================================================================
// reset_sync.sv : reset synchronizer, asynchronous assert, synchronous release
// ============================================================================
module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic first_stage;
  logic second_stage;

  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      first_stage  <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage  <= 1'b1;
      second_stage <= first_stage;
    end
  end

  // In test mode the reset port drives the reset pins directly, so that
  // shifting through the synchronizer flops never resets the chains. The
  // port's test-mode gate is kept as a cell of its own, so that with
  // test_mode at 0 the port stops there. Synthesis otherwise merges the
  // select into one cell with a redundant term that still reads the port.
  (* keep *) logic port_in_test;

  assign port_in_test = rst_n_in && test_mode;
  assign rst_n_out    = port_in_test || (second_stage && !test_mode);

endmodule
