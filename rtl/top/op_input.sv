// ============================================================================
// op_input.sv : operation port registers and two-entry skid buffer
// ============================================================================
module op_input
  import vexec_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           hold,
  input  logic                           clear,

  // ---------------------------------------------------------------- top ports
  input  logic [CLUSTERS-1:0]            op_valid,
  input  logic [CLUSTERS*MAC_OP_BITS-1:0] op_mac_op,
  input  logic [CLUSTERS*REG_BITS-1:0]   op_mac_dst,
  input  logic [CLUSTERS*SRC_BITS-1:0]   op_mac_src_a,
  input  logic [CLUSTERS*SRC_BITS-1:0]   op_mac_src_b,
  input  logic [CLUSTERS*SHIFT_BITS-1:0] op_mac_shift,
  input  logic [CLUSTERS*LANES-1:0]      op_mac_mask,
  input  logic [CLUSTERS*ALU_OP_BITS-1:0] op_alu_op,
  input  logic [CLUSTERS*SRC_BITS-1:0]   op_alu_dst,
  input  logic [CLUSTERS*SRC_BITS-1:0]   op_alu_src_a,
  input  logic [CLUSTERS*SRC_BITS-1:0]   op_alu_src_b,
  input  logic [CLUSTERS*IMM_BITS-1:0]   op_alu_imm,
  input  logic [CLUSTERS-1:0]            op_alu_sout,
  input  logic [CLUSTERS*LANES-1:0]      op_alu_mask,
  input  logic [CLUSTERS-1:0]            op_sin_en,
  input  logic [CLUSTERS*REG_BITS-1:0]   op_sin_dst,
  input  logic [CLUSTERS*LANES-1:0]      op_sin_mask,
  output logic                           op_stall,

  // ---------------------------------------------------------------- head transfer
  output logic [CLUSTERS-1:0]            bundle_valid,
  output logic [CLUSTERS*MAC_OP_BITS-1:0] bundle_mac_op,
  output logic [CLUSTERS*REG_BITS-1:0]   bundle_mac_dst,
  output logic [CLUSTERS*SRC_BITS-1:0]   bundle_mac_src_a,
  output logic [CLUSTERS*SRC_BITS-1:0]   bundle_mac_src_b,
  output logic [CLUSTERS*SHIFT_BITS-1:0] bundle_mac_shift,
  output logic [CLUSTERS*LANES-1:0]      bundle_mac_mask,
  output logic [CLUSTERS*ALU_OP_BITS-1:0] bundle_alu_op,
  output logic [CLUSTERS*SRC_BITS-1:0]   bundle_alu_dst,
  output logic [CLUSTERS*SRC_BITS-1:0]   bundle_alu_src_a,
  output logic [CLUSTERS*SRC_BITS-1:0]   bundle_alu_src_b,
  output logic [CLUSTERS*IMM_BITS-1:0]   bundle_alu_imm,
  output logic [CLUSTERS-1:0]            bundle_alu_sout,
  output logic [CLUSTERS*LANES-1:0]      bundle_alu_mask,
  output logic [CLUSTERS-1:0]            bundle_sin_en,
  output logic [CLUSTERS*REG_BITS-1:0]   bundle_sin_dst,
  output logic [CLUSTERS*LANES-1:0]      bundle_sin_mask,
  input  logic                           bundle_pop
);

  localparam int ENTRY_BITS = CLUSTERS * (1 + MAC_OP_BITS + REG_BITS + 2 * SRC_BITS + SHIFT_BITS +
                                          LANES + ALU_OP_BITS + 3 * SRC_BITS + IMM_BITS + 1 +
                                          LANES + 1 + REG_BITS + LANES);

  // The head select is held in registers, one set per group of entry bits, so
  // that the decode behind the head mux does not wait for a buffer tree.
  localparam int SELECT_GROUP  = 16;
  localparam int SELECT_COPIES = (ENTRY_BITS + SELECT_GROUP - 1) / SELECT_GROUP;

  logic [ENTRY_BITS-1:0] port_entry;
  logic [ENTRY_BITS-1:0] port_data;
  logic [ENTRY_BITS-1:0] skid_data [2];
  logic [ENTRY_BITS-1:0] head_data;
  logic                  port_full;
  logic [SELECT_COPIES-1:0][2:0] head_select;
  logic [2:0]            head_select_next;
  logic                  write_pointer;
  logic                  read_pointer;
  logic                  read_pointer_next;
  logic                  direct_pop;
  logic [1:0]            skid_count;
  logic [1:0]            skid_count_next;
  logic                  accept;
  logic                  head_present;
  logic                  stall_if_pop;
  logic                  stall_if_keep;

  // ---------------------------------------------------------------- port register
  assign port_entry = {op_valid, op_mac_op, op_mac_dst, op_mac_src_a, op_mac_src_b,
                       op_mac_shift, op_mac_mask, op_alu_op, op_alu_dst, op_alu_src_a,
                       op_alu_src_b, op_alu_imm, op_alu_sout, op_alu_mask, op_sin_en,
                       op_sin_dst, op_sin_mask};

  assign accept = (|op_valid) && !op_stall;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_full <= 1'b0;
    end else if (clear) begin
      port_full <= 1'b0;
    end else begin
      port_full <= accept;
    end
  end

  // The data load enable leaves out op_valid, which arrives late at the pin.
  always_ff @(posedge clk) begin
    if (!op_stall) begin
      port_data <= port_entry;
    end
  end

  // ---------------------------------------------------------------- skid buffer
  // Two entries with read and write pointers. The port register is written into
  // the entry at the write pointer whenever it is full, so that the late pop
  // moves only the pointers and never the data. An empty buffer passes the port
  // register through, and a head taken from there leaves the pointer in place.
  assign head_present = (skid_count != 2'd0) || port_full;
  assign direct_pop   = bundle_pop && (skid_count == 2'd0);

  always_comb begin
    for (int b = 0; b < ENTRY_BITS; b++) begin
      head_data[b] = (head_select[b / SELECT_GROUP][0] && port_data[b]) ||
                     (head_select[b / SELECT_GROUP][1] && skid_data[0][b]) ||
                     (head_select[b / SELECT_GROUP][2] && skid_data[1][b]);
    end
  end

  always_comb begin
    skid_count_next = skid_count;
    if (bundle_pop) begin
      if (skid_count == 2'd0) begin
        skid_count_next = 2'd0;
      end else if (port_full) begin
        skid_count_next = skid_count;
      end else begin
        skid_count_next = skid_count - 2'd1;
      end
    end else if (port_full) begin
      skid_count_next = skid_count + 2'd1;
    end
  end

  assign read_pointer_next = (bundle_pop && (skid_count != 2'd0)) ? !read_pointer : read_pointer;
  assign head_select_next  = (skid_count_next == 2'd0) ? 3'b001 :
                             read_pointer_next ? 3'b100 : 3'b010;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_count    <= 2'd0;
      write_pointer <= 1'b0;
      read_pointer  <= 1'b0;
      head_select   <= {SELECT_COPIES{3'b001}};
    end else if (clear) begin
      skid_count    <= 2'd0;
      write_pointer <= 1'b0;
      read_pointer  <= 1'b0;
      head_select   <= {SELECT_COPIES{3'b001}};
    end else begin
      skid_count    <= skid_count_next;
      write_pointer <= (port_full && !direct_pop) ? !write_pointer : write_pointer;
      read_pointer  <= read_pointer_next;
      head_select   <= {SELECT_COPIES{head_select_next}};
    end
  end

  always_ff @(posedge clk) begin
    if (port_full && !write_pointer) begin
      skid_data[0] <= port_data;
    end
    if (port_full && write_pointer) begin
      skid_data[1] <= port_data;
    end
  end

  // ---------------------------------------------------------------- stall
  // The stall register counts the port register, which always drains into the buffer.
  // The late pop only picks between two precomputed values.
  assign stall_if_keep = ({1'b0, skid_count} + {2'b0, port_full} + {2'b0, accept}) >= 3'd2;
  assign stall_if_pop  = ({1'b0, skid_count} + {2'b0, port_full} + {2'b0, accept}) >= 3'd3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      op_stall <= 1'b1;
    end else if (clear) begin
      op_stall <= hold;
    end else begin
      op_stall <= hold || (bundle_pop ? stall_if_pop : stall_if_keep);
    end
  end

  // ---------------------------------------------------------------- head fields
  always_comb begin
    {bundle_valid, bundle_mac_op, bundle_mac_dst, bundle_mac_src_a, bundle_mac_src_b,
     bundle_mac_shift, bundle_mac_mask, bundle_alu_op, bundle_alu_dst, bundle_alu_src_a,
     bundle_alu_src_b, bundle_alu_imm, bundle_alu_sout, bundle_alu_mask, bundle_sin_en,
     bundle_sin_dst, bundle_sin_mask} = head_data;
    if (!head_present) begin
      bundle_valid = '0;
    end
  end

  // ---------------------------------------------------------------- checks
  skid_no_overflow : assert property (@(posedge clk) disable iff (!rst_n)
    !(port_full && !bundle_pop && (skid_count == 2'd2)));

endmodule
