// One scoring column: four MACs of an unsigned feature byte and a signed weight
// byte, their sum and a 28-bit accumulator. The operand register is the
// destination of the column's register-file read, and the weight quad comes
// from the scheduler's weight register in the same clock. Products, sum and
// accumulator are registered in turn, so a quad read in clock t reaches the
// accumulator at the end of t + 3. The scheduler drives accumulate low with the
// products of the first quad of every offset, so that its sum is loaded
// instead of added.
module hog_column (
  input  logic        clk,

  input  logic [31:0] operand_data,
  input  logic [31:0] weight,
  input  logic        accumulate,

  output logic [27:0] dot_product
);

  logic [31:0]        operand;
  logic [3:0][15:0]   product;
  logic signed [17:0] sum;
  logic               sum_accumulate;
  logic signed [27:0] accumulator;

  // Operand register
  always_ff @(posedge clk) begin
    operand <= operand_data;
  end

  // Products
  for (genvar lane = 0; lane < 4; lane++) begin : gen_lane
    logic signed [8:0]  feature;
    logic signed [7:0]  lane_weight;
    logic signed [15:0] lane_product;

    assign feature = {1'b0, operand[8*lane +: 8]};
    assign lane_weight = weight[8*lane +: 8];
    assign lane_product = feature * lane_weight;

    always_ff @(posedge clk) begin
      product[lane] <= lane_product;
    end
  end

  // Sum of four
  always_ff @(posedge clk) begin
    sum_accumulate <= accumulate;
    sum <= 18'($signed(product[0])) + 18'($signed(product[1])) + 18'($signed(product[2]))
         + 18'($signed(product[3]));
  end

  // Accumulator
  // The choice between adding and loading comes after the adder, so that the
  // loop runs from the accumulator through the adder alone.
  always_ff @(posedge clk) begin
    accumulator <= sum_accumulate ? accumulator + 28'(sum) : 28'(sum);
  end

  assign dot_product = accumulator;

endmodule
