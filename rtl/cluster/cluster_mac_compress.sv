// ============================================================================
// cluster_mac_compress.sv : Booth partial products compressed to two rows
// ============================================================================
module cluster_mac_compress (
  input  logic [15:0] a,
  input  logic [15:0] b,
  input  logic        negate,
  output logic [39:0] sum,
  output logic [39:0] carry
);

  // Each partial product is kept as {~sign, low 17 bits}. The missing
  // sign extension of all eight rows is one constant, -sum(2^(17+2i)).
  localparam logic [39:0] SIGN_FIX = 40'hff_5556_0000;

  logic [16:0] multiplier;
  logic [39:0] rows [9];
  logic [2:0]  triple;
  logic        digit_one;
  logic        digit_two;
  logic        digit_negative;
  logic [17:0] magnitude;
  logic [17:0] partial;
  logic [39:0] level1 [6];
  logic [39:0] level2 [4];
  logic [39:0] level3 [3];

  function automatic logic [79:0] compress(input logic [39:0] x, input logic [39:0] y,
                                           input logic [39:0] z);
    logic [39:0] bit_sum;
    logic [39:0] bit_carry;
    bit_sum   = x ^ y ^ z;
    bit_carry = ((x & y) | (x & z) | (y & z)) << 1;
    return {bit_sum, bit_carry};
  endfunction

  // radix-4 Booth rows; the +1 of a negative row sits in a free bit below the next row
  assign multiplier = {b, 1'b0};

  always_comb begin
    for (int row = 0; row < 9; row++) begin
      rows[row] = '0;
    end
    rows[8] = SIGN_FIX;
    for (int digit = 0; digit < 8; digit++) begin
      triple         = multiplier[2*digit +: 3];
      digit_one      = triple[1] ^ triple[0];
      digit_two      = (triple == 3'b100) || (triple == 3'b011);
      digit_negative = triple[2] ^ negate;
      if (digit_one) begin
        magnitude = {{2{a[15]}}, a};
      end else if (digit_two) begin
        magnitude = {a[15], a, 1'b0};
      end else begin
        magnitude = 18'd0;
      end
      partial    = magnitude ^ {18{digit_negative}};
      rows[digit] = rows[digit] | (40'({~partial[17], partial[16:0]}) << (2 * digit));
      if (digit < 7) begin
        rows[digit+1][2*digit] = digit_negative;
      end else begin
        rows[8][14] = digit_negative;
      end
    end
  end

  // carry-save tree, nine rows to two
  always_comb begin
    {level1[0], level1[1]} = compress(rows[0], rows[1], rows[2]);
    {level1[2], level1[3]} = compress(rows[3], rows[4], rows[5]);
    {level1[4], level1[5]} = compress(rows[6], rows[7], rows[8]);
    {level2[0], level2[1]} = compress(level1[0], level1[1], level1[2]);
    {level2[2], level2[3]} = compress(level1[3], level1[4], level1[5]);
    {level3[0], level3[1]} = compress(level2[0], level2[1], level2[2]);
    level3[2]              = level2[3];
    {sum, carry}           = compress(level3[0], level3[1], level3[2]);
  end

endmodule
