// Integer square root of a 34-bit operand by the digit-by-digit method. The
// operand enters two bits a clock, most significant pair first, and each step
// decides one root bit by a trial subtraction from the partial remainder. After
// clear and 17 steps, root holds the largest integer whose square is at most the
// operand.
module hog_isqrt (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        clear,
  input  logic        step,
  input  logic [1:0]  operand_pair,
  output logic [16:0] root
);

  // The remainder never exceeds twice the root, at most 196,596 for 36 bins
  // of 16,383, so 18 bits hold it
  logic [17:0] remainder;
  logic [19:0] partial;
  logic [19:0] trial;
  logic [19:0] difference;
  logic        borrow;
  logic        root_clk;

  // Trial subtraction
  assign partial = {remainder, operand_pair};
  assign trial = {1'b0, root, 2'b01};
  assign {borrow, difference} = {1'b0, partial} - {1'b0, trial};

  // Root and remainder
  hog_clock_gate u_root_gate (
    .clk       (clk),
    .enable    (clear | step),
    .scan_en   (scan_en),
    .gated_clk (root_clk)
  );

  always_ff @(posedge root_clk) begin
    if (clear) begin
      remainder <= '0;
      root <= '0;
    end
    else if (borrow) begin
      remainder <= partial[17:0];
      root <= {root[15:0], 1'b0};
    end
    else begin
      remainder <= difference[17:0];
      root <= {root[15:0], 1'b1};
    end
  end

endmodule
