// Two-stage reset synchronizer. The raw reset only enters the first stage, so
// reset_n both asserts and releases on a clock edge, two clocks after rst_n.
module hog_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic reset_n
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk) begin
    stage1 <= rst_n;
    stage2 <= stage1;
  end

  // The tester drives the reset directly in test mode
  assign reset_n = test_mode ? rst_n : stage2;

endmodule
