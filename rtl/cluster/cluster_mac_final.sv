// ============================================================================
// cluster_mac_final.sv : final add, accumulate, round and saturate
// ============================================================================
module cluster_mac_final
  import vexec_pkg::*;
(
  input  logic [2:0]  op,
  input  logic [4:0]  shift,
  input  logic [39:0] sum,
  input  logic [39:0] carry,
  input  logic [39:0] accumulator,
  output logic [39:0] total,
  output logic [15:0] result
);

  logic [39:0] third;
  logic [39:0] merged_sum;
  logic [39:0] merged_carry;
  logic        product_fits;
  logic [15:0] product_rounded;
  logic [39:0] shifted;
  logic [4:0]  round_index;
  logic [31:0] round_field;
  logic        round_bit;
  logic        shifted_fits;
  logic [15:0] readout;

  // third row: accumulator, Q15 rounding constant or nothing
  always_comb begin
    case (op)
      MAC_MAC: third = accumulator;
      MAC_MSU: third = accumulator;
      MAC_MUL: third = 40'h00_0000_4000;
      default: third = 40'd0;
    endcase
  end

  assign merged_sum   = sum ^ carry ^ third;
  assign merged_carry = ((sum & carry) | (sum & third) | (carry & third)) << 1;
  assign total        = merged_sum + merged_carry;

  assign product_fits    = (&total[39:30]) || !(|total[39:30]);
  assign product_rounded = product_fits ? total[30:15] : (total[39] ? 16'h8000 : 16'h7fff);

  // read-out: (acc + 2^(s-1)) >>> s equals (acc >>> s) plus bit s-1 of acc
  assign shifted      = $signed(accumulator) >>> shift;
  assign round_index  = shift - 5'd1;
  assign round_field  = accumulator[31:0];
  assign round_bit    = (shift != 5'd0) && round_field[round_index];
  assign shifted_fits = (&shifted[39:15]) || !(|shifted[39:15]);

  always_comb begin
    if (!shifted_fits) begin
      readout = shifted[39] ? 16'h8000 : 16'h7fff;
    end else if (round_bit && (shifted[15:0] == 16'h7fff)) begin
      readout = 16'h7fff;
    end else begin
      readout = shifted[15:0] + {15'd0, round_bit};
    end
  end

  always_comb begin
    case (op)
      MAC_MUL:   result = product_rounded;
      MAC_MULLO: result = total[15:0];
      MAC_RDACC: result = readout;
      default:   result = 16'd0;
    endcase
  end

endmodule
