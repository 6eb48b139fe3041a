// ============================================================================
// cluster_mac_final.sv : final add, accumulate, round and saturate
// ============================================================================
module cluster_mac_final (
  input  logic [1:0]  take,
  input  logic        add_round,
  input  logic [2:0]  pick,
  input  logic [7:0]  fine,
  input  logic [3:0]  coarse,
  input  logic [23:0] fit_mask,
  input  logic [30:0] round_select,
  input  logic [39:0] sum,
  input  logic [39:0] carry,
  input  logic [39:0] lower,
  input  logic [39:0] upper,
  output logic [39:0] total,
  output logic [15:0] result,
  output logic        result_parity
);

  logic [39:0] accumulator;
  logic [39:0] third;
  logic [39:0] merged_sum;
  logic [39:0] merged_carry;
  logic        product_fits;
  logic [15:0] product_rounded;

  // accumulator of this pass; the selects are one-hot and registered
  assign accumulator = ({40{take[0]}} & lower) | ({40{take[1]}} & upper);

  // third row: accumulator, Q15 rounding constant or nothing
  assign third = accumulator | {25'd0, add_round, 14'd0};

  assign merged_sum   = sum ^ carry ^ third;
  assign merged_carry = ((sum & carry) | (sum & third) | (carry & third)) << 1;
  assign total        = merged_sum + merged_carry;

  assign product_fits    = (&total[39:30]) || !(|total[39:30]);
  assign product_rounded = product_fits ? total[30:15] : (total[39] ? 16'h8000 : 16'h7fff);

  // ---------------------------------------------------------------- read-out
  // (acc + 2^(s-1)) >>> s equals (acc >>> s) plus bit s-1 of acc. The fit
  // test and the rounding bit look at the accumulator beside the shifter.
  logic [39:0] fine_shifted;
  logic [15:0] shifted;
  logic [23:0] off_sign;
  logic        shifted_fits;
  logic        round_bit;
  logic [15:0] incremented;
  logic [15:0] readout;

  always_comb begin
    fine_shifted = '0;
    for (int amount = 0; amount < 8; amount++) begin
      fine_shifted = fine_shifted | ({40{fine[amount]}} & 40'($signed(accumulator) >>> amount));
    end
  end

  always_comb begin
    shifted = '0;
    for (int amount = 0; amount < 4; amount++) begin
      shifted = shifted | ({16{coarse[amount]}} & fine_shifted[8*amount +: 16]);
    end
  end

  assign off_sign     = accumulator[38:15] ^ {24{accumulator[39]}};
  assign shifted_fits = !(|(off_sign & fit_mask));
  assign round_bit    = |(accumulator[30:0] & round_select);
  assign incremented  = shifted + 16'd1;

  always_comb begin
    if (!shifted_fits) begin
      readout = accumulator[39] ? 16'h8000 : 16'h7fff;
    end else if (!round_bit) begin
      readout = shifted;
    end else if (shifted == 16'h7fff) begin
      readout = 16'h7fff;
    end else begin
      readout = incremented;
    end
  end

  // ---------------------------------------------------------------- result
  assign result = ({16{pick[0]}} & product_rounded)
                | ({16{pick[1]}} & total[15:0])
                | ({16{pick[2]}} & readout);

  // ---------------------------------------------------------------- even parity
  // Formed beside the saturation selects rather than after them. Both
  // saturation values, 16'h7fff and 16'h8000, have odd weight.
  logic rounded_parity;
  logic readout_parity;

  assign rounded_parity = product_fits ? (^total[30:15]) : 1'b1;

  always_comb begin
    if (!shifted_fits) begin
      readout_parity = 1'b1;
    end else if (!round_bit) begin
      readout_parity = ^shifted;
    end else if (shifted == 16'h7fff) begin
      readout_parity = 1'b1;
    end else begin
      readout_parity = ^incremented;
    end
  end

  assign result_parity = (pick[0] && rounded_parity)
                      || (pick[1] && (^total[15:0]))
                      || (pick[2] && readout_parity);

endmodule
