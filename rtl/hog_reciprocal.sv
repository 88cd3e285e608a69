// Scaled reciprocal r = 2^(L + 11) / d of a 17-bit divisor d with bit length L,
// by restoring division, one quotient bit a clock. The dividend is a single one
// at bit L + 11, so the partial remainder of the first quotient bit (bit 12) is
// the top bit of d, and every later step only doubles the remainder. No
// normalizing shifter is needed. The caller holds the remainder and collects the
// quotient bits, most significant first; 13 steps give r (2,048 to 4,096).
module hog_reciprocal (
  input  logic [16:0] divisor,
  input  logic        first,
  input  logic [16:0] remainder,
  output logic [16:0] remainder_next,
  output logic        quotient_bit,
  output logic [4:0]  shift
);

  logic [16:0] top_bit;
  logic [4:0]  top_index;
  logic [17:0] partial;
  logic [17:0] difference;
  logic        borrow;

  // Leading one of the divisor
  always_comb begin
    for (int i = 0; i < 17; i++) begin
      top_bit[i] = divisor[i] & ~|(divisor >> (i + 1));
    end
  end

  always_comb begin
    top_index = '0;
    for (int i = 0; i < 17; i++) begin
      top_index = top_index | ({5{top_bit[i]}} & 5'(i));
    end
  end

  // Feature shift, L + 3
  assign shift = top_index + 5'd4;

  // Trial subtraction
  assign partial = first ? {1'b0, top_bit} : {remainder, 1'b0};
  assign {borrow, difference} = {1'b0, partial} - {2'b00, divisor};
  assign remainder_next = borrow ? partial[16:0] : difference[16:0];
  assign quotient_bit = ~borrow;

endmodule
