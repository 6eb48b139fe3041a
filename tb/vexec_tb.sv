// ============================================================================
// vexec_tb.sv : self-checking top-level testbench of vexec
// ============================================================================
`timescale 1ns/1ps

module vexec_tb;
  import vexec_pkg::*;

  localparam int MAX_OPS       = 4096;
  localparam int MAX_BEATS     = 4096;
  localparam int MAX_SEGMENTS  = 16;
  localparam int MAX_ACTIONS   = 128;
  localparam int LONG_HOLD     = 200;
  localparam int BIST_LIMIT    = 50000;
  // March C- has six elements over the 64 buffer rows. A two-port macro may overlap
  // the read and the write of an element, so no run is shorter than 6 x 64 cycles.
  localparam int MARCH_MINIMUM = 384;

  // Test-mode and pattern codes shared with the stimulus generator
  localparam int SOUT_ALWAYS = 0, SOUT_RANDOM = 1, SOUT_STRETCH = 2, SOUT_MOSTLY = 3;
  localparam int SIN_GAPS = 1;
  localparam int MODE_FIGURES = 1 << 9;
  localparam int MODE_PREFIX  = 1 << 10;
  localparam int GAP_EXACT = 1, GAP_MAX = 2, GAP_MIN = 3, SAME_AS_LAST = 4;
  localparam int ACT_RING = 1, ACT_BIST = 2, ACT_RING_DURING = 3;
  localparam int SHORT_HOLD = 12;

  // ==========================================================================
  // Clocks
  // ==========================================================================
  real  period_ns;
  real  high_ns;
  logic clk;
  logic ring_clk;
  logic tck;
  logic tck_stop;

  initial begin
    period_ns = 1.111;
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    clk = 1'b0;
    #(0.2);
    forever begin
      clk = 1'b1;
      #(high_ns);
      clk = 1'b0;
      #(period_ns - high_ns);
    end
  end

  initial begin
    ring_clk = 1'b0;
    #(3.37);
    forever begin
      ring_clk = ~ring_clk;
      #(5.0);
    end
  end

  // tck_stop holds tck low from its next falling edge on.
  initial begin
    tck      = 1'b0;
    tck_stop = 1'b0;
    #(7.9);
    forever begin
      tck = !tck && !tck_stop;
      #(20.0);
    end
  end

  // ==========================================================================
  // Design under test
  // ==========================================================================
  logic                       rst_n;
  logic                       ring_rst_n;
  logic                       trst_n;
  logic [3:0]                 op_valid;
  logic                       op_stall;
  logic [4*3-1:0]             op_mac_op;
  logic [4*7-1:0]             op_mac_dst;
  logic [4*9-1:0]             op_mac_src_a;
  logic [4*9-1:0]             op_mac_src_b;
  logic [4*5-1:0]             op_mac_shift;
  logic [4*8-1:0]             op_mac_mask;
  logic [4*4-1:0]             op_alu_op;
  logic [4*9-1:0]             op_alu_dst;
  logic [4*9-1:0]             op_alu_src_a;
  logic [4*9-1:0]             op_alu_src_b;
  logic [4*16-1:0]            op_alu_imm;
  logic [3:0]                 op_alu_sout;
  logic [4*8-1:0]             op_alu_mask;
  logic [3:0]                 op_sin_en;
  logic [4*7-1:0]             op_sin_dst;
  logic [4*8-1:0]             op_sin_mask;
  logic                       sin_valid;
  logic [511:0]               sin_data;
  logic                       sin_ready;
  logic                       sout_valid;
  logic [511:0]               sout_data;
  logic                       sout_ready;
  logic                       ring_in_valid;
  logic                       ring_in_ready;
  logic [1:0]                 ring_in_cmd;
  logic [15:0]                ring_in_addr;
  logic [31:0]                ring_in_data;
  logic                       ring_out_valid;
  logic                       ring_out_ready;
  logic [1:0]                 ring_out_cmd;
  logic [15:0]                ring_out_addr;
  logic [31:0]                ring_out_data;
  logic                       tms;
  logic                       tdi;
  logic                       tdo;
  logic                       test_mode;
  logic                       scan_en;
  logic [SCAN_CHAINS_TOP-1:0] scan_in;
  logic [SCAN_CHAINS_TOP-1:0] scan_out;

  vexec dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .op_valid       (op_valid),
    .op_stall       (op_stall),
    .op_mac_op      (op_mac_op),
    .op_mac_dst     (op_mac_dst),
    .op_mac_src_a   (op_mac_src_a),
    .op_mac_src_b   (op_mac_src_b),
    .op_mac_shift   (op_mac_shift),
    .op_mac_mask    (op_mac_mask),
    .op_alu_op      (op_alu_op),
    .op_alu_dst     (op_alu_dst),
    .op_alu_src_a   (op_alu_src_a),
    .op_alu_src_b   (op_alu_src_b),
    .op_alu_imm     (op_alu_imm),
    .op_alu_sout    (op_alu_sout),
    .op_alu_mask    (op_alu_mask),
    .op_sin_en      (op_sin_en),
    .op_sin_dst     (op_sin_dst),
    .op_sin_mask    (op_sin_mask),
    .sin_valid      (sin_valid),
    .sin_data       (sin_data),
    .sin_ready      (sin_ready),
    .sout_valid     (sout_valid),
    .sout_data      (sout_data),
    .sout_ready     (sout_ready),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_ready  (ring_in_ready),
    .ring_in_cmd    (ring_in_cmd),
    .ring_in_addr   (ring_in_addr),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_ready (ring_out_ready),
    .ring_out_cmd   (ring_out_cmd),
    .ring_out_addr  (ring_out_addr),
    .ring_out_data  (ring_out_data),
    .tck            (tck),
    .trst_n         (trst_n),
    .tms            (tms),
    .tdi            (tdi),
    .tdo            (tdo),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  tap_master u_tap (
    .tck    (tck),
    .trst_n (trst_n),
    .tms    (tms),
    .tdi    (tdi),
    .tdo    (tdo)
  );

  ring_master u_ring (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_ready  (ring_in_ready),
    .ring_in_cmd    (ring_in_cmd),
    .ring_in_addr   (ring_in_addr),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_ready (ring_out_ready),
    .ring_out_cmd   (ring_out_cmd),
    .ring_out_addr  (ring_out_addr),
    .ring_out_data  (ring_out_data)
  );

  // ==========================================================================
  // Test files
  // ==========================================================================
  string       test_name;
  logic        trace;
  logic [143:0] ops_memory  [0:5*MAX_OPS-1];
  logic [511:0] sin_memory  [0:2*MAX_BEATS-1];
  logic [511:0] sout_memory [0:2*MAX_BEATS-1];
  logic [31:0]  table_memory[0:3+9*MAX_SEGMENTS+6*MAX_ACTIONS];

  int segment_count;
  int action_count;
  int table_lanes;

  function automatic int seg_field(int s, int field);
    return int'(table_memory[3 + 9 * s + field]);
  endfunction

  function automatic int action_field(int a, int field);
    return int'(table_memory[3 + 9 * segment_count + 6 * a + field]);
  endfunction

  task automatic load_files();
    string folder;
    string base;
    if (!$value$plusargs("cases=%s", folder))
      folder = "tests/cases";
    base = {folder, "/", test_name};
    for (int i = 0; i < $size(table_memory); i++)
      table_memory[i] = '0;
    $readmemh({base, ".seg.hex"}, table_memory);
    $readmemh({base, ".ops.hex"}, ops_memory);
    $readmemh({base, ".sin.hex"}, sin_memory);
    $readmemh({base, ".sout.hex"}, sout_memory);
    segment_count = int'(table_memory[0]);
    table_lanes   = int'(table_memory[1]);
    action_count  = int'(table_memory[2]);
    if (segment_count < 1 || segment_count > MAX_SEGMENTS)
      fail($sformatf("cannot read %s.seg.hex", base));
    if (table_lanes != MAC_LANES)
      fail($sformatf("stimulus written for MAC_LANES = %0d, the design has %0d", table_lanes, MAC_LANES));
  endtask

  // ==========================================================================
  // Reporting
  // ==========================================================================
  longint cycle;

  task automatic fail(string message);
    $display("BENCH FAIL: %s (test %s, cycle %0d, %0t)", message, test_name, cycle, $time);
    $finish;
  endtask

  initial cycle = 0;
  always @(posedge clk)
    cycle <= cycle + 1;

  // ==========================================================================
  // Bundle fields
  // ==========================================================================
  // A slot word holds 36 hex digits, MAC fields first and the valid bit last.
  // Sources and destinations are a cluster digit and two register digits.
  function automatic logic [8:0] source_field(logic [11:0] field);
    return {field[9:8], field[6:0]};
  endfunction

  task automatic put_slot(int k, logic [143:0] word);
    op_valid[k]             = word[0];
    op_mac_op[3*k +: 3]     = word[142:140];
    op_mac_dst[7*k +: 7]    = word[138:132];
    op_mac_src_a[9*k +: 9]  = source_field(word[131:120]);
    op_mac_src_b[9*k +: 9]  = source_field(word[119:108]);
    op_mac_shift[5*k +: 5]  = word[104:100];
    op_mac_mask[8*k +: 8]   = word[99:92];
    op_alu_op[4*k +: 4]     = word[91:88];
    op_alu_dst[9*k +: 9]    = source_field(word[87:76]);
    op_alu_src_a[9*k +: 9]  = source_field(word[75:64]);
    op_alu_src_b[9*k +: 9]  = source_field(word[63:52]);
    op_alu_imm[16*k +: 16]  = word[51:36];
    op_alu_sout[k]          = word[32];
    op_alu_mask[8*k +: 8]   = word[31:24];
    op_sin_en[k]            = word[20];
    op_sin_dst[7*k +: 7]    = word[18:12];
    op_sin_mask[8*k +: 8]   = word[11:4];
  endtask

  task automatic put_junk(logic [3:0] valid);
    op_mac_op    = 12'($urandom);
    op_mac_dst   = 28'($urandom);
    op_mac_src_a = {4'($urandom), $urandom};
    op_mac_src_b = {4'($urandom), $urandom};
    op_mac_shift = 20'($urandom);
    op_mac_mask  = $urandom;
    op_alu_op    = 16'($urandom);
    op_alu_dst   = {4'($urandom), $urandom};
    op_alu_src_a = {4'($urandom), $urandom};
    op_alu_src_b = {4'($urandom), $urandom};
    op_alu_imm   = {$urandom, $urandom};
    op_alu_sout  = 4'($urandom);
    op_alu_mask  = $urandom;
    op_sin_en    = 4'($urandom);
    op_sin_dst   = 28'($urandom);
    op_sin_mask  = $urandom;
    op_valid     = valid;
  endtask

  function automatic logic [511:0] junk_beat();
    logic [511:0] beat;
    for (int i = 0; i < 16; i++)
      beat[32*i +: 32] = $urandom;
    return beat;
  endfunction

  // ==========================================================================
  // Segment state
  // ==========================================================================
  int     current;
  int     mode;
  logic   ops_on;
  int     ops_ptr;
  int     ops_end;
  int     ops_idle;
  logic   sin_on;
  int     sin_ptr;
  int     sin_end;
  int     sin_idle;
  int     sout_ptr;
  int     sout_start;
  int     sout_end;
  longint last_beat_cycle;
  int     stretch_left;
  logic   stretch_done;
  longint accepted;
  longint beats_in;
  longint beats_out;

  // switch to an armed segment at the end of a long hold
  logic   armed;
  int     armed_segment;
  int     armed_hold;
  logic   hold_seen;
  logic   ops_switched;
  logic   sin_switched;
  logic   expect_long_hold;
  int     stall_run;
  int     sin_low_run;
  int     run_sin_high;
  int     last_hold_length;

  // reset tracking
  int     core_reset_edges;
  logic   core_acted;
  logic   after_core_reset;
  logic   hold_pending;
  logic [511:0] hold_data;
  logic [511:0] last_taken;

  // workload window
  longint window_first;
  longint window_last;
  longint window_cycles_start;
  longint window_cycles_end;
  longint window_macs;
  longint window_alu;
  longint window_copies;
  longint window_in;
  longint window_out;
  logic   in_window;

  initial begin
    current          = 0;
    mode             = 0;
    ops_on           = 1'b0;
    ops_ptr          = 0;
    ops_end          = 0;
    ops_idle         = 0;
    sin_on           = 1'b0;
    sin_ptr          = 0;
    sin_end          = 0;
    sin_idle         = 0;
    sout_ptr         = 0;
    sout_start       = 0;
    sout_end         = 0;
    last_beat_cycle  = 0;
    stretch_left     = 0;
    stretch_done     = 1'b0;
    accepted         = 0;
    beats_in         = 0;
    beats_out        = 0;
    armed            = 1'b0;
    armed_segment    = 0;
    armed_hold       = LONG_HOLD;
    hold_seen        = 1'b0;
    ops_switched     = 1'b0;
    sin_switched     = 1'b0;
    expect_long_hold = 1'b0;
    stall_run        = 0;
    sin_low_run      = 0;
    run_sin_high     = 0;
    last_hold_length = 0;
    core_reset_edges = 0;
    core_acted       = 1'b0;
    after_core_reset = 1'b0;
    hold_pending     = 1'b0;
    hold_data        = '0;
    last_taken       = '0;
    window_first     = -1;
    window_last      = -1;
    window_cycles_start = 0;
    window_cycles_end   = 0;
    window_macs      = 0;
    window_alu       = 0;
    window_copies    = 0;
    window_in        = 0;
    window_out       = 0;
    in_window        = 1'b0;
  end

  task automatic point_ops(int s);
    ops_ptr  = seg_field(s, 0);
    ops_end  = seg_field(s, 0) + seg_field(s, 1);
    ops_idle = (ops_ptr < ops_end) ? int'(ops_memory[5 * ops_ptr][15:0]) : 0;
    ops_on   = 1'b1;
    sout_ptr   = seg_field(s, 4);
    sout_start = seg_field(s, 4);
    sout_end   = seg_field(s, 4) + seg_field(s, 5);
    last_beat_cycle = -1;
    stretch_done = 1'b0;
    stretch_left = 0;
    current = s;
    mode    = seg_field(s, 6);
    window_first = (mode & MODE_FIGURES) ? seg_field(s, 0) + seg_field(s, 7) : -1;
    window_last  = (mode & MODE_FIGURES) ? seg_field(s, 0) + seg_field(s, 8) : -1;
  endtask

  task automatic point_sin(int s);
    sin_ptr  = seg_field(s, 2);
    sin_end  = seg_field(s, 2) + seg_field(s, 3);
    sin_idle = 0;
    sin_on   = 1'b1;
  endtask

  // ==========================================================================
  // Core-clock drivers and checkers, all at the falling edge
  // ==========================================================================
  always @(posedge clk) begin
    if (!rst_n)
      core_reset_edges <= core_reset_edges + 1;
    if (core_reset_edges >= 2)
      core_acted <= 1'b1;
  end

  // clk edges since rst_n rose
  int release_edges;
  initial release_edges = 0;
  always @(posedge clk) begin
    if (!rst_n)
      release_edges <= 0;
    else if (release_edges < 8)
      release_edges <= release_edges + 1;
  end

  always @(negedge clk) begin
    logic        ready;
    logic [3:0]  junk_valid;
    logic [511:0] expected;
    int          kind;
    int          limit;
    longint      gap;

    if (core_acted) begin

      // ------------------------------------------------------------ reset rules
      if (!rst_n) begin
        if (op_stall !== 1'b1 || sin_ready !== 1'b0 || sout_valid !== 1'b0)
          fail($sformatf("core reset: op_stall %b sin_ready %b sout_valid %b", op_stall, sin_ready, sout_valid));
        after_core_reset = 1'b1;
        hold_pending     = 1'b0;
      end else begin
        if ($isunknown(op_stall) || $isunknown(sin_ready) || $isunknown(sout_valid))
          fail($sformatf("unknown handshake: op_stall %b sin_ready %b sout_valid %b", op_stall, sin_ready, sout_valid));
        if (after_core_reset && sout_valid)
          fail("sout_valid after core reset before any transfer");

        // op_stall is 1 until the third clk edge after rst_n rises, then 0
        if (release_edges <= 2 && op_stall !== 1'b1)
          fail($sformatf("op_stall fell %0d clk edges after rst_n rose", release_edges));
        if (release_edges == 3 && after_core_reset && op_stall !== 1'b0)
          fail("op_stall still 1 three clk edges after rst_n rose");

        // op_stall and sin_ready are released together after a core reset
        if (after_core_reset && op_stall !== ~sin_ready)
          fail($sformatf("after core reset op_stall %b and sin_ready %b change in different cycles",
                         op_stall, sin_ready));
        if (!op_stall)
          after_core_reset = 1'b0;
      end

      // ------------------------------------------------------------ long holds (BIST and reset)
      if (op_stall === 1'b1) begin
        stall_run++;
        if (stall_run > 2 && sin_ready === 1'b1)
          run_sin_high++;
        if (stall_run == armed_hold && armed)
          hold_seen = 1'b1;
      end else begin
        if (stall_run >= LONG_HOLD) begin
          last_hold_length = stall_run;
          if (expect_long_hold && run_sin_high > 0)
            fail($sformatf("sin_ready high in %0d cycles of a %0d-cycle hold", run_sin_high, stall_run));
        end
        stall_run    = 0;
        run_sin_high = 0;
      end
      sin_low_run = (sin_ready === 1'b0) ? sin_low_run + 1 : 0;

      // ------------------------------------------------------------ stream out
      if (hold_pending && (sout_valid !== 1'b1 || sout_data !== hold_data))
        fail("sout_ beat withdrawn or changed while sout_ready was low");
      hold_pending = 1'b0;

      case (mode & 15)
        SOUT_ALWAYS: ready = 1'b1;
        SOUT_RANDOM: ready = ($urandom % 2) == 0;
        SOUT_MOSTLY: ready = ($urandom % 4) != 0;
        SOUT_STRETCH: begin
          if (!stretch_done && sout_ptr - sout_start == (sout_end - sout_start) / 3) begin
            stretch_done = 1'b1;
            stretch_left = 20;
          end
          if (stretch_left > 0) begin
            stretch_left--;
            ready = 1'b0;
          end else begin
            ready = ($urandom % 4) != 0;
          end
        end
        default: ready = 1'b1;
      endcase

      if (sout_valid === 1'b1 && ready) begin
        if (sout_ptr >= sout_end)
          fail($sformatf("unexpected stream-out beat %h", sout_data));
        kind  = int'(sout_memory[2 * sout_ptr][31:28]);
        limit = int'(sout_memory[2 * sout_ptr][27:16]);
        expected = (kind == SAME_AS_LAST) ? last_taken : sout_memory[2 * sout_ptr + 1];
        if (sout_data !== expected) begin
          for (int q = 0; q < 4; q++)
            if (sout_data[128*q +: 128] !== expected[128*q +: 128])
              $display("  quarter %0d: got %h expected %h", q, sout_data[128*q +: 128], expected[128*q +: 128]);
          fail($sformatf("segment %0d beat %0d (bundle %0d of the segment) differs",
                         current, sout_ptr - sout_start, sout_memory[2 * sout_ptr][15:0]));
        end
        gap   = cycle - last_beat_cycle;
        if (kind == GAP_EXACT && last_beat_cycle >= 0 && gap != limit)
          fail($sformatf("segment %0d beat %0d (bundle %0d) came %0d cycles after the previous, expected %0d",
                         current, sout_ptr - sout_start, sout_memory[2 * sout_ptr][15:0], gap, limit));
        if (kind == GAP_MAX && last_beat_cycle >= 0 && gap > limit)
          fail($sformatf("segment %0d beat %0d (bundle %0d) came %0d cycles after the previous, at most %0d expected",
                         current, sout_ptr - sout_start, sout_memory[2 * sout_ptr][15:0], gap, limit));
        if (kind == GAP_MIN && last_beat_cycle >= 0 && gap < limit)
          fail($sformatf("segment %0d beat %0d (bundle %0d) came %0d cycles after the previous, at least %0d expected",
                         current, sout_ptr - sout_start, sout_memory[2 * sout_ptr][15:0], gap, limit));
        if (trace)
          $display("%0d: beat %0d of segment %0d", cycle, sout_ptr - sout_start, current);
        last_beat_cycle = cycle;
        last_taken      = sout_data;
        sout_ptr++;
        beats_out++;
        if (in_window)
          window_out++;
      end else if (sout_valid === 1'b1) begin
        hold_pending = 1'b1;
        hold_data    = sout_data;
      end
      sout_ready = ready;

      // ------------------------------------------------------------ armed segment after a long hold
      if (armed && hold_seen && !ops_switched && op_stall === 1'b0) begin
        point_ops(armed_segment);
        ops_switched = 1'b1;
      end
      if (armed && hold_seen && !sin_switched && sin_ready === 1'b1 && sin_low_run == 0) begin
        point_sin(armed_segment);
        sin_switched = 1'b1;
      end

      // ------------------------------------------------------------ operations
      if (ops_on && ops_ptr < ops_end && ops_idle == 0 && !(armed && hold_seen && !ops_switched)) begin
        if (op_stall === 1'b0) begin
          for (int k = 0; k < 4; k++)
            put_slot(k, ops_memory[5 * ops_ptr + 1 + k]);
          count_transfer(ops_ptr);
          if (trace)
            $display("%0d: transfer of bundle %0d of segment %0d", cycle, ops_ptr - seg_field(current, 0), current);
          ops_ptr++;
          accepted++;
          ops_idle = (ops_ptr < ops_end) ? int'(ops_memory[5 * ops_ptr][15:0]) : 0;
        end else if ($urandom % 2) begin
          junk_valid = 4'($urandom);
          put_junk(junk_valid == 0 ? 4'b0001 : junk_valid);
        end else begin
          for (int k = 0; k < 4; k++)
            put_slot(k, ops_memory[5 * ops_ptr + 1 + k]);
        end
      end else begin
        if (ops_on && ops_ptr < ops_end && ops_idle > 0)
          ops_idle--;
        put_junk(op_stall === 1'b1 ? 4'($urandom) : 4'b0000);
      end

      // ------------------------------------------------------------ stream in
      if (sin_on && sin_ptr < sin_end && sin_idle == 0 && !(armed && hold_seen && !sin_switched)
          && !(((mode >> 4) & 15) == SIN_GAPS && $urandom % 3 == 0)) begin
        sin_valid = 1'b1;
        sin_data  = sin_memory[2 * sin_ptr + 1];
        if (sin_ready === 1'b1) begin
          sin_ptr++;
          beats_in++;
          if (in_window)
            window_in++;
          sin_idle = (sin_ptr < sin_end) ? int'(sin_memory[2 * sin_ptr][15:0]) : 0;
        end
      end else begin
        if (sin_idle > 0)
          sin_idle--;
        sin_valid = (sin_ready === 1'b0) ? 1'($urandom) : 1'b0;
        sin_data  = junk_beat();
      end
    end else begin
      put_junk(4'b0000);
      sin_valid  = 1'b0;
      sin_data   = '0;
      sout_ready = 1'b0;
    end
  end

  // ------------------------------------------------------------ workload figures
  task automatic count_transfer(int index);
    logic [143:0] word;
    if (index == window_first) begin
      in_window = 1'b1;
      window_cycles_start = cycle;
    end
    if (index == window_last) begin
      in_window = 1'b0;
      window_cycles_end = cycle;
    end
    if (!in_window)
      return;
    for (int k = 0; k < 4; k++) begin
      word = ops_memory[5 * index + 1 + k];
      if (word[0]) begin
        if (word[142:140] >= 3'd1 && word[142:140] <= 3'd5)
          window_macs += LANES;
        if (word[91:88] >= 4'd1 && word[91:88] <= 4'd14) begin
          window_alu++;
          if (word[85:84] != 2'(k))
            window_copies++;
        end
      end
    end
  endtask

  // ==========================================================================
  // Segment sequencing
  // ==========================================================================
  task automatic start_segment(int s);
    point_ops(s);
    point_sin(s);
  endtask

  task automatic finish_segment(int s);
    longint started;
    longint limit;
    started = cycle;
    limit   = 40 * (seg_field(s, 1) + seg_field(s, 3)) + 5000;
    while (ops_ptr < ops_end || sout_ptr < sout_end) begin
      @(negedge clk);
      if (cycle - started > limit)
        fail($sformatf("segment %0d stuck: %0d of %0d transfers, %0d of %0d beats out, %0d of %0d beats in",
                       s, ops_ptr - seg_field(s, 0), seg_field(s, 1), sout_ptr - seg_field(s, 4),
                       seg_field(s, 5), sin_ptr - seg_field(s, 2), seg_field(s, 3)));
    end
    ops_on = 1'b0;
    if (sin_ptr != sin_end)
      fail($sformatf("segment %0d: %0d stream-in beats were not taken", s, sin_end - sin_ptr));
    repeat (64) @(negedge clk);
    $display("segment %0d: %0d transfers, %0d beats in, %0d beats out checked", s,
             seg_field(s, 1), seg_field(s, 3), seg_field(s, 5));
  endtask

  task automatic run_segment(int s);
    start_segment(s);
    finish_segment(s);
  endtask

  task automatic arm_segment(int s, int hold = LONG_HOLD);
    if ((mode & MODE_PREFIX) == 0)
      fail($sformatf("segment %0d is cut short, but its stimulus does not allow that", current));
    armed         = 1'b1;
    armed_segment = s;
    armed_hold    = hold;
    hold_seen     = 1'b0;
    ops_switched  = 1'b0;
    sin_switched  = 1'b0;
  endtask

  // Wait until the drivers have moved to the armed segment after a long hold.
  task automatic wait_switch(int limit);
    longint started;
    started = cycle;
    while (!(ops_switched && sin_switched)) begin
      @(negedge clk);
      if (cycle - started > limit)
        fail($sformatf("no release after the hold: op_stall %b sin_ready %b, hold seen %b",
                       op_stall, sin_ready, hold_seen));
    end
    armed = 1'b0;
  endtask

  task automatic run_actions(int s);
    for (int a = 0; a < action_count; a++) begin
      if (action_field(a, 0) != s)
        continue;
      case (action_field(a, 1) & 255)
        ACT_RING: begin
          u_ring.send(2'(action_field(a, 2) >> 16), 16'(action_field(a, 2)), 32'(action_field(a, 3)),
                      2'(action_field(a, 4) >> 16), 16'(action_field(a, 4)), 32'(action_field(a, 5)));
        end
        ACT_BIST: begin
          u_ring.wait_idle(2000);
          bist_run(1'b0);
        end
        ACT_RING_DURING: ;
        default: fail("unknown action");
      endcase
    end
    u_ring.wait_idle(2000);
  endtask

  // Ring accesses while segment s runs, each after its delay in core cycles.
  task automatic run_segment_with_accesses(int s);
    start_segment(s);
    for (int a = 0; a < action_count; a++) begin
      if (action_field(a, 0) != s || (action_field(a, 1) & 255) != ACT_RING_DURING)
        continue;
      wait_cycles(action_field(a, 1) >> 8);
      if (ops_ptr >= ops_end)
        fail($sformatf("segment %0d ended before its ring access %0d", s, a));
      u_ring.access(2'(action_field(a, 2) >> 16), 16'(action_field(a, 2)), 32'(action_field(a, 3)),
                    2'(action_field(a, 4) >> 16), 32'(action_field(a, 5)));
    end
    finish_segment(s);
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  // ==========================================================================
  // TAP sequences
  // ==========================================================================
  task automatic check_idcode(string where);
    logic [63:0] value;
    u_tap.shift_dr(32, 64'h0, value);
    if (value[31:0] !== TAP_IDCODE_VALUE)
      fail($sformatf("IDCODE %h %s, expected %h", value[31:0], where, TAP_IDCODE_VALUE));
  endtask

  task automatic check_bypass(logic [3:0] code);
    logic [63:0] value;
    u_tap.load_ir(code);
    u_tap.shift_dr(9, 64'h0A5, value);
    if (value[8:0] !== 9'h14A)
      fail($sformatf("instruction %b: bypass returned %h, expected 14a", code, value[8:0]));
  endtask

  task automatic bist_start();
    logic [63:0] value;
    u_tap.shift_dr(1, 64'h1, value);
  endtask

  // The request is a level, written 0 before the next run. A completed run keeps
  // done and its fail bits until the next run starts.
  task automatic bist_stop();
    logic [63:0] value;
    u_tap.load_ir(TAP_BIST_CTRL);
    u_tap.shift_dr(1, 64'h0, value);
    if (value[0] !== 1'b1)
      fail($sformatf("BIST_CTRL captured %b, the request written 1", value[0]));
    u_tap.load_ir(TAP_BIST_STATUS);
    u_tap.shift_dr(58, 64'h0, value);
    if (value[57:0] !== {2'b01, 56'h0})
      fail($sformatf("BIST_STATUS %h after the request returned to 0, expected done alone", value[57:0]));
  endtask

  // Poll BIST_STATUS until done; optionally require a clean pass.
  task automatic bist_wait(output logic [63:0] status);
    u_tap.load_ir(TAP_BIST_STATUS);
    for (int poll = 0; poll < 40; poll++) begin
      u_tap.shift_dr(58, 64'h0, status);
      if (status[56] === 1'b1 && status[57] === 1'b0)
        return;
    end
    fail($sformatf("BIST not done after 40 status reads: %h", status));
  endtask

  task automatic bist_run(logic report);
    logic [63:0] status;
    longint      started;
    started = cycle;
    u_tap.reset_by_tms();
    check_idcode("before BIST");
    u_tap.load_ir(TAP_BIST_CTRL);
    bist_start();
    bist_wait(status);
    if (status[55:0] !== 56'h0)
      fail($sformatf("BIST failed: fail bits %h", status[55:0]));
    if (report) begin
      $display("FIGURE bist_cycles %0d", cycle - started);
      if (cycle - started >= BIST_LIMIT)
        fail($sformatf("BIST took %0d clk cycles", cycle - started));
    end
    bist_stop();
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================
  task automatic core_reset_pulse(int nanoseconds);
    @(posedge clk);
    #(period_ns / 4);
    rst_n = 1'b0;
    #(nanoseconds);
    @(posedge clk);
    #(period_ns / 4);
    rst_n = 1'b1;
  endtask

  // trst_n is released through a two-flop synchronizer, so the first tms = 0 edges
  // after it may find the TAP still in reset. Three cycles leave it in Run-Test/Idle.
  task automatic trst_pulse();
    @(negedge tck);
    trst_n = 1'b0;
    #(60);
    @(negedge tck);
    trst_n = 1'b1;
    u_tap.idle(3);
  endtask

  // Asserted at once, to place the abort within a few core cycles.
  task automatic trst_now();
    trst_n = 1'b0;
    #(60);
    @(negedge tck);
    trst_n = 1'b1;
    u_tap.idle(3);
  endtask

  // A ring write whose request ring_rst_n abandons. The reset falls offset_ns
  // after the ring_clk edge that raises the node's request, the edge after the
  // one that takes the packet, and no response is expected.
  task automatic ring_write_under_reset(logic [15:0] addr, logic [31:0] data, real offset_ns);
    int taken;
    taken = u_ring.send_head;
    u_ring.send(RING_WRITE, addr, data, RING_RESP_OK, addr, data);
    wait (u_ring.send_head != taken);
    #(15.0 + offset_ns);
    ring_rst_n = 1'b0;
    u_ring.flush();
    #(60);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
  endtask

  // A PARITY_INJECT write of f, and a W1C of 5a5a with all 16 sticky bits
  // set, each with ring_rst_n falling in steps of a fifth of a clk period from
  // one period before the request rises to four after it, across the serve.
  // Each write must take effect whole or not at all.
  task automatic ring_reset_sweep();
    logic [31:0] value;
    real         offset;
    int          whole;
    int          none;

    u_ring.random_gaps = 1'b0;
    whole = 0;
    none  = 0;
    for (int n = -5; n <= 20; n++) begin
      offset = n * period_ns / 5.0;
      ring_write_under_reset(16'hA008, 32'hF, offset);
      u_ring.read_free(16'hA008, value);
      if (value === 32'hF)
        whole++;
      else if (value === 32'h0)
        none++;
      else
        fail($sformatf("PARITY_INJECT %h after a write of f cut by a ring reset %0.3f ns after its request",
                       value, offset));
      u_ring.access(RING_WRITE, 16'hA008, 32'h0, RING_RESP_OK, 32'h0);
    end
    $display("ring reset sweep: PARITY_INJECT written in %0d steps, unchanged in %0d", whole, none);

    u_ring.access(RING_WRITE, 16'hA008, 32'hF, RING_RESP_OK, 32'hF);
    run_segment(6);
    u_ring.access(RING_WRITE, 16'hA008, 32'h0, RING_RESP_OK, 32'h0);
    whole = 0;
    none  = 0;
    for (int n = -5; n <= 20; n++) begin
      offset = n * period_ns / 5.0;
      run_segment(7);
      u_ring.access(RING_READ, 16'hA004, 32'h0, RING_RESP_OK, 32'hFFFF);
      ring_write_under_reset(16'hA004, 32'h5A5A, offset);
      u_ring.read_free(16'hA004, value);
      if (value === 32'hA5A5)
        whole++;
      else if (value === 32'hFFFF)
        none++;
      else
        fail($sformatf("PARITY_STATUS %h after a W1C of 5a5a cut by a ring reset %0.3f ns after its request",
                       value, offset));
    end
    $display("ring reset sweep: PARITY_STATUS cleared in %0d steps, unchanged in %0d", whole, none);
    u_ring.access(RING_WRITE, 16'hA004, 32'hFFFF, RING_RESP_OK, 32'hFFFF);
    u_ring.access(RING_READ, 16'hA004, 32'h0, RING_RESP_OK, 32'h0);
    u_ring.random_gaps = 1'b1;
  endtask

  // BIST_STATUS must show neither running nor done.
  task automatic check_aborted(string where);
    logic [63:0] status;
    u_tap.load_ir(TAP_BIST_STATUS);
    u_tap.shift_dr(58, 64'h0, status);
    if (status[57:56] !== 2'b00)
      fail($sformatf("BIST_STATUS %h after %s, running and done must be clear", status[57:0], where));
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================
  task automatic test_generic();
    for (int s = 0; s < segment_count; s++) begin
      run_segment_with_accesses(s);
      run_actions(s);
    end
  endtask

  task automatic test_workload();
    real cycles;
    run_segment(0);
    cycles = real'(window_cycles_end - window_cycles_start);
    if (cycles <= 0)
      fail("workload window not seen");
    $display("FIGURE macs_per_cycle %0.2f", real'(window_macs) / cycles);
    $display("FIGURE alu_ops_per_cycle %0.2f", real'(window_alu) / cycles);
    $display("FIGURE copies_per_cycle %0.2f", real'(window_copies) / cycles);
    $display("FIGURE stream_in_beats_per_cycle %0.2f", real'(window_in) / cycles);
    $display("FIGURE stream_out_beats_per_cycle %0.2f", real'(window_out) / cycles);

    // Hazard-free bundles must issue without a hold, one beat in and out every cycle.
    if (window_cycles_end - window_cycles_start != window_last - window_first)
      fail($sformatf("workload held: %0d transfers in %0d cycles", window_last - window_first,
                     window_cycles_end - window_cycles_start));
    if (window_in < window_last - window_first - 1 || window_out < window_last - window_first - 1)
      fail($sformatf("stream rates below one beat a cycle: %0d in, %0d out in %0d cycles",
                     window_in, window_out, window_last - window_first));
    if (window_macs != longint'(LANES * 4 * MAC_LANES / 8) * (window_last - window_first)
        || window_alu != 4 * (window_last - window_first) || window_copies != 4 * (window_last - window_first))
      fail("workload bundles are not full");
  endtask

  task automatic test_resets();
    expect_long_hold = 1'b1;

    // core reset alone, ring errors while it lasts
    start_segment(0);
    wait_cycles(300);
    arm_segment(1);
    fork
      core_reset_pulse(2500);
      begin
        #(80);
        u_ring.access(RING_READ, 16'hA000, 32'h0, RING_RESP_ERR, 32'h0);
        u_ring.access(RING_WRITE, 16'hA008, 32'h3, RING_RESP_ERR, 32'h3);
        u_ring.access(RING_READ, 16'h1230, 32'h5, RING_READ, 32'h5);
      end
      begin
        #(80);
        check_idcode("during core reset");
      end

      // test_mode passes the reset port straight to the reset pins, and the
      // outputs must stay in reset while it is set
      begin
        #(1000);
        test_mode = 1'b1;
        #(500);
        test_mode = 1'b0;
      end

      // Requests that reach the node within 4 ring cycles of the release may be
      // refused. The ones after them must be performed.
      begin
        @(posedge rst_n);
        u_ring.random_gaps = 1'b0;
        u_ring.send_either(RING_READ, 16'hA000, 32'h0, RING_RESP_OK, RING_ID);
        u_ring.send_either(RING_WRITE, 16'hA000, 32'h1234_5678, RING_RESP_OK, 32'h1234_5678);
        u_ring.wait_idle(400);
        u_ring.random_gaps = 1'b1;
      end
    join
    wait_switch(64);
    finish_segment(1);
    u_ring.access(RING_READ, 16'hA000, 32'h0, RING_RESP_OK, RING_ID);
    u_ring.access(RING_READ, 16'hA008, 32'h0, RING_RESP_OK, 32'h0);

    // ring reset alone with a register access in flight
    start_segment(2);
    wait_cycles(200);
    u_ring.send(RING_READ, 16'hA000, 32'h0, RING_RESP_OK, 16'hA000, RING_ID);
    #(25);
    ring_rst_n = 1'b0;
    u_ring.flush();
    #(60);
    @(negedge ring_clk);
    u_ring.random_gaps = 1'b0;
    ring_rst_n = 1'b1;
    u_ring.access(RING_READ, 16'hA000, 32'h0, RING_RESP_OK, RING_ID);
    u_ring.access(RING_READ, 16'hA004, 32'h0, RING_RESP_OK, 32'h0);
    u_ring.random_gaps = 1'b1;
    finish_segment(2);

    // TAP reset alone, IDCODE in the first access after it
    u_tap.load_ir(TAP_BYPASS);
    start_segment(3);
    wait_cycles(150);
    trst_pulse();
    check_idcode("in the first access after trst_n");
    finish_segment(3);

    // Core reset with nothing in flight. The register file and the
    // accumulators keep their values, and no MAC left in the pipeline's
    // fields runs again after the release.
    run_segment(4);
    core_reset_pulse(100);
    run_segment(5);

    ring_reset_sweep();
  endtask

  task automatic test_bist();
    logic [63:0] status;
    logic [63:0] chained;
    int          reference;

    // TAP access and a full run
    check_idcode("after reset");
    u_tap.load_ir(TAP_IDCODE);
    check_idcode("after loading IDCODE");
    check_bypass(TAP_BYPASS);
    check_bypass(4'b0101);

    // Pause-IR and Pause-DR in mid-shift, and updates without a shift
    u_tap.load_ir_paused(TAP_BYPASS);
    u_tap.shift_dr_paused(9, 4, 64'h0A5, status);
    if (status[8:0] !== 9'h14A)
      fail($sformatf("bypass with a pause returned %h, expected 14a", status[8:0]));
    u_tap.load_ir_chained(TAP_IDCODE, 32, 64'h0, status, chained);
    if (status[31:0] !== TAP_IDCODE_VALUE || chained[31:0] !== TAP_IDCODE_VALUE)
      fail($sformatf("IDCODE %h and %h in chained scans", status[31:0], chained[31:0]));
    u_tap.load_ir_chained(TAP_BYPASS, 9, 64'h0A5, status, chained);
    if (status[8:0] !== 9'h14A || chained[8:0] !== 9'h14A)
      fail($sformatf("bypass %h and %h in chained scans, expected 14a", status[8:0], chained[8:0]));
    u_tap.skip_ir();
    u_tap.skip_dr();
    u_tap.shift_dr_paused(32, 12, 64'h0, status);
    if (status[31:0] !== TAP_IDCODE_VALUE)
      fail($sformatf("IDCODE %h after an instruction update without a shift", status[31:0]));
    bist_run(1'b1);

    // BIST started in mid-stream
    expect_long_hold = 1'b1;
    u_tap.load_ir(TAP_BIST_CTRL);
    start_segment(0);
    wait_cycles(100);
    arm_segment(1);
    bist_start();
    bist_wait(status);
    if (status[55:0] !== 56'h0)
      fail($sformatf("BIST in mid-stream failed: fail bits %h", status[55:0]));
    wait_switch(200);
    bist_stop();
    if (last_hold_length < MARCH_MINIMUM)
      fail($sformatf("issue held for only %0d cycles around BIST", last_hold_length));
    finish_segment(1);

    // trst_n in mid-March
    u_tap.load_ir(TAP_BIST_CTRL);
    start_segment(2);
    wait_cycles(100);
    arm_segment(3);
    // The drain and settling take about 30 cycles and the March about 640, so
    // trst_n falls 250 to 290 cycles after op_stall rose, well inside the March.
    bist_start();
    while (stall_run < 150)
      @(negedge clk);
    wait_cycles(100);
    trst_pulse();
    wait_switch(400);
    check_idcode("after trst_n in mid-March");
    check_aborted("trst_n in mid-March");
    finish_segment(3);

    // a clean run after the abort
    bist_run(1'b0);
    reference = last_hold_length;

    // A second run with no bundle since the first. The request written 1 again
    // while running changes nothing, and the ring is served during the run.
    // PARITY_INJECT written then must not reach the macros.
    u_tap.load_ir(TAP_BIST_CTRL);
    bist_start();
    fork
      begin
        u_ring.random_gaps = 1'b0;
        u_ring.access(RING_READ, 16'hA000, 32'h0, RING_RESP_OK, RING_ID);
        u_ring.access(RING_WRITE, 16'hA008, 32'h5, RING_RESP_OK, 32'h5);
        u_ring.access(RING_READ, 16'hA008, 32'h0, RING_RESP_OK, 32'h5);
        u_ring.access(RING_READ, 16'hA004, 32'h0, RING_RESP_OK, 32'h0);
        u_ring.random_gaps = 1'b1;
      end
      begin
        while (stall_run < 100)
          @(negedge clk);
        bist_start();
      end
    join
    bist_wait(status);
    if (status[55:0] !== 56'h0)
      fail($sformatf("BIST with the request written twice failed: fail bits %h", status[55:0]));
    while (op_stall !== 1'b0)
      @(negedge clk);
    @(negedge clk);
    if (last_hold_length < reference - 8 || last_hold_length > reference + 8)
      fail($sformatf("hold of %0d cycles with the request written twice, %0d for one run",
                     last_hold_length, reference));
    u_ring.access(RING_WRITE, 16'hA008, 32'h0, RING_RESP_OK, 32'h0);
    bist_stop();

    // trst_n while the pipeline drains, then while the engines are entered.
    // The hold is counted from the falling edge in Update-DR, which writes the
    // request, while the TAP goes on to Run-Test/Idle.
    for (int n = 0; n < 2; n++) begin
      u_tap.load_ir(TAP_BIST_CTRL);
      start_segment(4 + 2 * n);
      wait_cycles(100);
      arm_segment(5 + 2 * n, SHORT_HOLD);
      u_tap.shift_dr_to_update(1, 64'h1);
      fork
        u_tap.move(1'b0);
        begin
          while (stall_run < (n == 0 ? 4 : 17))
            @(negedge clk);
          trst_now();
        end
      join
      wait_switch(400);
      check_aborted(n == 0 ? "trst_n in the drain" : "trst_n as the engines are entered");
      finish_segment(5 + 2 * n);
    end

    // Core reset in mid-March. BIST_STATUS captures zeros during the reset, and
    // the request, still 1, starts a new run after it.
    u_tap.load_ir(TAP_BIST_CTRL);
    bist_start();
    while (stall_run < 150)
      @(negedge clk);
    fork
      core_reset_pulse(2500);
      begin
        #(100);
        u_tap.load_ir(TAP_BIST_STATUS);
        u_tap.shift_dr(58, 64'h0, status);
        if (status[57:0] !== 58'h0)
          fail($sformatf("BIST_STATUS %h during core reset, expected zeros", status[57:0]));
      end
    join
    bist_wait(status);
    if (status[55:0] !== 56'h0)
      fail($sformatf("BIST after a core reset failed: fail bits %h", status[55:0]));
    bist_stop();

    // BIST_CTRL written 1 with tck stopped low after the falling edge in
    // Update-DR. The request is written at that edge, so the run starts
    // without a further rising edge. tms is set to 0 at that edge for the
    // rising edge after the stop.
    u_tap.reset_by_tms();
    u_tap.load_ir(TAP_BIST_CTRL);
    u_tap.shift_dr_to_update(1, 64'h1);
    tck_stop = 1'b1;
    fork
      u_tap.move(1'b0);
      begin
        @(negedge tck);
        wait_hold("with tck stopped low after the falling edge in Update-DR");
        tck_stop = 1'b0;
      end
    join
    bist_wait(status);
    if (status[55:0] !== 56'h0)
      fail($sformatf("BIST started in Update-DR failed: fail bits %h", status[55:0]));
    bist_stop();

    // trst_n half a tck cycle after that edge, with tck still stopped. The
    // request was 1 from the edge until trst_n cleared it, so a run starts
    // and is aborted.
    u_tap.reset_by_tms();
    u_tap.load_ir(TAP_BIST_CTRL);
    u_tap.shift_dr_to_update(1, 64'h1);
    tck_stop = 1'b1;
    @(negedge tck);
    fork
      wait_hold("with trst_n half a tck cycle after the falling edge in Update-DR");
      begin
        #(10);
        trst_n = 1'b0;
        #(50);
        trst_n = 1'b1;
      end
    join
    tck_stop = 1'b0;
    u_tap.idle(3);
    wait_release(400);
    check_aborted("trst_n half a tck cycle after the falling edge in Update-DR");
  endtask

  // op_stall and sin_ready must show the BIST hold within 300 clk cycles.
  task automatic wait_hold(string where);
    for (int n = 0; n < 300; n++) begin
      @(negedge clk);
      if (op_stall === 1'b1 && sin_ready === 1'b0)
        return;
    end
    fail($sformatf("BIST_CTRL written 1 %s: no hold within 300 clk cycles", where));
  endtask

  task automatic wait_release(int limit);
    for (int n = 0; n < limit; n++) begin
      @(negedge clk);
      if (op_stall === 1'b0 && sin_ready === 1'b1)
        return;
    end
    fail($sformatf("op_stall %b sin_ready %b %0d clk cycles after the abort", op_stall, sin_ready, limit));
  endtask

  // The macro models carry a coupling fault that March C- finds only in its
  // last element, in every macro (+macro_fault) or in the macros whose fail
  // bits are set in +macro_fault=MASK. Exactly the faulty macros must be
  // reported, and a completed run keeps the bits after the request falls.
  task automatic test_faults();
    logic [63:0] status;
    logic [55:0] faulty;
    if (!$value$plusargs("macro_fault=%h", faulty)) begin
      if (!$test$plusargs("macro_fault"))
        fail("the fault run needs +macro_fault or +macro_fault=MASK");
      faulty = {56{1'b1}};
    end
    run_segment(0);
    u_tap.load_ir(TAP_BIST_CTRL);
    bist_start();
    bist_wait(status);
    if (status[55:0] !== faulty)
      fail($sformatf("BIST on faulty macros: fail bits %h, expected %h", status[55:0], faulty));
    u_tap.load_ir(TAP_BIST_CTRL);
    u_tap.shift_dr(1, 64'h0, status);
    u_tap.load_ir(TAP_BIST_STATUS);
    u_tap.shift_dr(58, 64'h0, status);
    if (status[57:0] !== {2'b01, faulty})
      fail($sformatf("BIST_STATUS %h after the request returned to 0, expected done and fail bits %h",
                     status[57:0], faulty));
  endtask

  // ==========================================================================
  // Main sequence
  // ==========================================================================
  initial begin : main
    realtime limit_ns;
    rst_n      = 1'b0;
    ring_rst_n = 1'b0;
    trst_n     = 1'b0;
    put_junk(4'b0000);
    sin_valid  = 1'b0;
    sin_data   = '0;
    sout_ready = 1'b0;
    test_mode  = 1'b0;
    scan_en    = 1'b0;
    scan_in    = '0;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    trace = $test$plusargs("trace");
    limit_ns = 300000.0;
    load_files();

    // Watchdog for every run
    fork
      begin
        #(limit_ns);
        fail("watchdog");
      end
    join_none

    // reset release, each domain through its own synchronizer
    #(40);
    @(posedge clk);
    #(period_ns / 4);
    rst_n = 1'b1;
    #(20);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    #(50);
    @(negedge tck);
    trst_n = 1'b1;
    begin
      longint started;
      started = cycle;
      while (op_stall !== 1'b0 || sin_ready !== 1'b1) begin
        @(negedge clk);
        if (cycle - started > 200)
          fail($sformatf("no release after reset: op_stall %b sin_ready %b", op_stall, sin_ready));
      end
    end
    u_tap.reset_by_tms();

    case (test_name)
      "workload": test_workload();
      "resets":   test_resets();
      "bist":     test_bist();
      "faults":   test_faults();
      "hazards", "banks", "copies", "stream", "random", "partial", "parity", "ring":
        test_generic();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    u_ring.wait_idle(2000);
    $display("FIGURE cycles %0d", cycle);
    $display("BENCH PASS");
    $finish;
  end

endmodule
