// ============================================================================
// ring_master.sv : ring neighbour nodes and packet checker
// ============================================================================
`timescale 1ns/1ps

module ring_master (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  output logic        ring_in_valid,
  input  logic        ring_in_ready,
  output logic [1:0]  ring_in_cmd,
  output logic [15:0] ring_in_addr,
  output logic [31:0] ring_in_data,
  input  logic        ring_out_valid,
  output logic        ring_out_ready,
  input  logic [1:0]  ring_out_cmd,
  input  logic [15:0] ring_out_addr,
  input  logic [31:0] ring_out_data
);

  localparam int DEPTH = 256;

  logic [49:0] send_queue [0:DEPTH-1];
  logic [49:0] expect_queue [0:DEPTH-1];
  logic        either_queue [0:DEPTH-1];
  logic [49:0] error_queue  [0:DEPTH-1];
  logic        free_queue   [0:DEPTH-1];
  int          send_head;
  int          send_tail;
  int          expect_head;
  int          expect_tail;
  int          received;
  logic        random_ready;
  logic        random_gaps;
  logic        acted;
  logic        hold_pending;
  logic [49:0] hold_packet;
  logic [49:0] last_response;

  initial begin
    ring_in_valid  = 1'b0;
    ring_in_cmd    = '0;
    ring_in_addr   = '0;
    ring_in_data   = '0;
    ring_out_ready = 1'b1;
    send_head      = 0;
    send_tail      = 0;
    expect_head    = 0;
    expect_tail    = 0;
    received       = 0;
    random_ready   = 1'b1;
    random_gaps    = 1'b1;
    acted          = 1'b0;
    hold_pending   = 1'b0;
    hold_packet    = '0;
    last_response  = '0;
  end

  function automatic string show(logic [49:0] packet);
    return $sformatf("cmd %0d addr %04h data %08h", packet[49:48], packet[47:32], packet[31:0]);
  endfunction

  longint ring_cycle;

  initial ring_cycle = 0;
  always @(posedge ring_clk)
    ring_cycle <= ring_cycle + 1;

  task automatic fail(string message);
    $display("BENCH FAIL: ring: %s (ring_clk cycle %0d, %0t)", message, ring_cycle, $time);
    $finish;
  endtask

  // ---------------------------------------------------------------- queue access
  // The node answers in place, so responses and passed packets leave in request order.
  task automatic send(input logic [1:0] cmd, input logic [15:0] addr, input logic [31:0] data,
                      input logic [1:0] want_cmd, input logic [15:0] want_addr, input logic [31:0] want_data);
    if (send_tail - send_head >= DEPTH || expect_tail - expect_head >= DEPTH)
      fail("bench queue full");
    send_queue[send_tail % DEPTH] = {cmd, addr, data};
    send_tail++;
    expect_queue[expect_tail % DEPTH] = {want_cmd, want_addr, want_data};
    either_queue[expect_tail % DEPTH] = 1'b0;
    free_queue[expect_tail % DEPTH]   = 1'b0;
    expect_tail++;
  endtask

  // A request that may also be refused, with an error response and its data unchanged.
  task automatic send_either(input logic [1:0] cmd, input logic [15:0] addr, input logic [31:0] data,
                             input logic [1:0] want_cmd, input logic [31:0] want_data);
    send(cmd, addr, data, want_cmd, addr, want_data);
    either_queue[(expect_tail - 1) % DEPTH] = 1'b1;
    error_queue[(expect_tail - 1) % DEPTH]  = {2'd3, addr, data};
  endtask

  // A read whose data the caller judges. The response must be ok, with the
  // request's address, and its data is returned.
  task automatic read_free(input logic [15:0] addr, output logic [31:0] data);
    send(2'd0, addr, 32'h0, 2'd2, addr, 32'h0);
    free_queue[(expect_tail - 1) % DEPTH] = 1'b1;
    wait_idle(400);
    data = last_response[31:0];
  endtask

  task automatic flush();
    send_head   = send_tail;
    expect_head = expect_tail;
  endtask

  task automatic wait_idle(input int ring_cycles);
    int waited;
    waited = 0;
    while (expect_head != expect_tail) begin
      @(negedge ring_clk);
      waited++;
      if (waited > ring_cycles)
        fail($sformatf("no response after %0d ring cycles, waiting for %s", ring_cycles,
                       show(expect_queue[expect_head % DEPTH])));
    end
  endtask

  task automatic access(input logic [1:0] cmd, input logic [15:0] addr, input logic [31:0] data,
                        input logic [1:0] want_cmd, input logic [31:0] want_data);
    send(cmd, addr, data, want_cmd, addr, want_data);
    wait_idle(400);
  endtask

  // ring_clk edges since ring_rst_n rose
  int release_edges;
  initial release_edges = 0;
  always @(posedge ring_clk) begin
    if (!ring_rst_n)
      release_edges <= 0;
    else if (release_edges < 8)
      release_edges <= release_edges + 1;
  end

  // ---------------------------------------------------------------- drive and check
  always @(negedge ring_clk) begin
    // The release passes a two-flop synchronizer, and ring_in_ready is a register behind it.
    if (ring_rst_n && acted && release_edges <= 2 && ring_in_ready !== 1'b0)
      fail($sformatf("ring_in_ready is 1 %0d ring_clk edges after ring_rst_n rose", release_edges));
    if (!ring_rst_n) begin
      if (acted && (ring_in_ready !== 1'b0 || ring_out_valid !== 1'b0))
        fail($sformatf("ring_in_ready %b ring_out_valid %b during ring reset", ring_in_ready, ring_out_valid));
      acted = 1'b1;
      hold_pending = 1'b0;
    end else if (acted) begin
      if ($isunknown(ring_in_ready) || $isunknown(ring_out_valid))
        fail("ring handshake unknown");

      // held packet must stay while not taken
      if (hold_pending && (ring_out_valid !== 1'b1 || {ring_out_cmd, ring_out_addr, ring_out_data} !== hold_packet))
        fail($sformatf("packet %s withdrawn or changed while ring_out_ready was low", show(hold_packet)));
      hold_pending = 1'b0;

      // downstream node: a packet shown while ring_out_ready is driven high is taken at the next edge
      ring_out_ready = random_ready ? ($urandom % 4 != 0) : 1'b1;
      if (ring_out_valid && ring_out_ready) begin
        if (expect_head == expect_tail)
          fail($sformatf("unexpected packet %s", show({ring_out_cmd, ring_out_addr, ring_out_data})));
        if ({ring_out_cmd, ring_out_addr, ring_out_data} !== expect_queue[expect_head % DEPTH] &&
            !(either_queue[expect_head % DEPTH] &&
              {ring_out_cmd, ring_out_addr, ring_out_data} === error_queue[expect_head % DEPTH]) &&
            !(free_queue[expect_head % DEPTH] && !$isunknown(ring_out_data) &&
              {ring_out_cmd, ring_out_addr} === expect_queue[expect_head % DEPTH][49:32]))
          fail($sformatf("packet %0d is %s, expected %s", received,
                         show({ring_out_cmd, ring_out_addr, ring_out_data}),
                         show(expect_queue[expect_head % DEPTH])));
        last_response = {ring_out_cmd, ring_out_addr, ring_out_data};
        expect_head++;
        received++;
      end else if (ring_out_valid) begin
        hold_pending = 1'b1;
        hold_packet  = {ring_out_cmd, ring_out_addr, ring_out_data};
      end

    end

    // upstream node: a packet driven while ring_in_ready is high is taken at the next edge
    if (ring_rst_n && acted && send_head != send_tail && (!random_gaps || $urandom % 5 != 0)) begin
      ring_in_valid = 1'b1;
      {ring_in_cmd, ring_in_addr, ring_in_data} = send_queue[send_head % DEPTH];
      if (ring_in_ready === 1'b1)
        send_head++;
    end else begin
      ring_in_valid = 1'b0;
      ring_in_cmd   = 2'($urandom);
      ring_in_addr  = 16'($urandom);
      ring_in_data  = $urandom;
    end
  end

endmodule
