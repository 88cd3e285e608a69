// Scaled reciprocal r = 2^(L + 11) / d of a 17-bit divisor d with bit length L,
// by restoring division, one quotient bit a clock. The dividend is a single one
// at bit L + 11, so the partial remainder of the first quotient bit (bit 12) is
// the top bit of d, and every later step only doubles the remainder. No
// normalizing shifter is needed. After load and 13 steps, quotient holds r
// (2,049 to 4,096) and shift holds L + 3.
module hog_reciprocal (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        load,
  input  logic        step,
  input  logic [16:0] divisor,
  output logic [12:0] quotient,
  output logic [4:0]  shift
);

  logic [16:0] top_bit;
  logic [4:0]  top_index;
  logic [16:0] remainder;
  logic        first;
  logic [17:0] partial;
  logic [17:0] difference;
  logic        borrow;
  logic        divide_clk;
  logic        shift_clk;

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

  // Trial subtraction
  assign partial = first ? {1'b0, remainder} : {remainder, 1'b0};
  assign {borrow, difference} = {1'b0, partial} - {2'b00, divisor};

  // Remainder and quotient
  hog_clock_gate u_divide_gate (
    .clk       (clk),
    .enable    (load | step),
    .scan_en   (scan_en),
    .gated_clk (divide_clk)
  );

  always_ff @(posedge divide_clk) begin
    if (load) begin
      remainder <= top_bit;
      first <= 1'b1;
      quotient <= '0;
    end
    else begin
      remainder <= borrow ? partial[16:0] : difference[16:0];
      first <= 1'b0;
      quotient <= {quotient[11:0], ~borrow};
    end
  end

  // Feature shift
  hog_clock_gate u_shift_gate (
    .clk       (clk),
    .enable    (load),
    .scan_en   (scan_en),
    .gated_clk (shift_clk)
  );

  always_ff @(posedge shift_clk) begin
    shift <= top_index + 5'd4;
  end

endmodule
