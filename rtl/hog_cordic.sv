// Vectoring CORDIC of the gradient, ten stages. The first stage folds the
// vector into the upper half plane and turns it by 90 degrees when it points
// left. Eight stages then rotate it towards the x axis, one step each, while
// the angle collects the step angles in units of 1/256 of a 20-degree bin. The
// last stage scales the length by 2487/32768 and wraps the angle to 0..2303.
module hog_cordic (
  input  logic              clk,
  input  logic              reset_n,
  input  logic              scan_en,

  input  logic              in_vote,
  input  logic              in_last,
  input  logic signed [8:0] gradient_x,
  input  logic signed [8:0] gradient_y,

  output logic              out_vote,
  output logic              out_last,
  output logic [8:0]        length,
  output logic [11:0]       angle,
  output logic              busy
);

  // Step angles, the arc tangent of 2^-step
  function automatic logic signed [12:0] step_angle(input int step);
    case (step)
      0: step_angle = 13'sd576;
      1: step_angle = 13'sd340;
      2: step_angle = 13'sd180;
      3: step_angle = 13'sd91;
      4: step_angle = 13'sd46;
      5: step_angle = 13'sd23;
      6: step_angle = 13'sd11;
      default: step_angle = 13'sd6;
    endcase
  endfunction

  // Stage 0 is the folded vector, stage s follows step s-1
  logic [8:0]        stage_vote;
  logic [8:0]        stage_last;
  logic [8:0][13:0]  stage_x;
  logic [8:0][13:0]  stage_y;
  logic [8:0][12:0]  stage_z;

  logic              fold_negate;
  logic signed [9:0] extended_x;
  logic signed [9:0] extended_y;
  logic signed [9:0] folded_x;
  logic signed [9:0] folded_y;
  logic signed [9:0] turned_y;
  logic [13:0]       start_x;
  logic [13:0]       start_y;
  logic [12:0]       start_z;
  logic              fold_clk;

  logic signed [12:0] last_z;
  logic signed [12:0] wrapped_angle;
  logic [24:0]        scaled_length;
  logic               output_clk;

  // Fold into the upper half plane
  assign fold_negate = gradient_y[8] | ((gradient_y == 9'sd0) & gradient_x[8]);
  assign extended_x = {gradient_x[8], gradient_x};
  assign extended_y = {gradient_y[8], gradient_y};
  assign folded_x = fold_negate ? -extended_x : extended_x;
  assign folded_y = fold_negate ? -extended_y : extended_y;
  assign turned_y = -folded_x;

  // A vector in the second quadrant starts turned by 90 degrees
  always_comb begin
    if (folded_x < 10'sd0) begin
      start_x = {folded_y[9], folded_y, 3'b000};
      start_y = {turned_y[9], turned_y, 3'b000};
      start_z = 13'd1152;
    end
    else begin
      start_x = {folded_x[9], folded_x, 3'b000};
      start_y = {folded_y[9], folded_y, 3'b000};
      start_z = 13'd0;
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      stage_vote[0] <= 1'b0;
      stage_last[0] <= 1'b0;
    end
    else begin
      stage_vote[0] <= in_vote;
      stage_last[0] <= in_last;
    end
  end

  hog_clock_gate u_fold_gate (
    .clk       (clk),
    .enable    (in_vote | in_last),
    .scan_en   (scan_en),
    .gated_clk (fold_clk)
  );

  always_ff @(posedge fold_clk) begin
    stage_x[0] <= start_x;
    stage_y[0] <= start_y;
    stage_z[0] <= start_z;
  end

  // Rotation stages
  for (genvar stage = 1; stage <= 8; stage++) begin : gen_rotation
    localparam int STEP = stage - 1;

    logic signed [13:0] previous_x;
    logic signed [13:0] previous_y;
    logic signed [12:0] previous_z;
    logic signed [13:0] next_x;
    logic signed [13:0] next_y;
    logic signed [12:0] next_z;
    logic               stage_clk;

    assign previous_x = stage_x[stage - 1];
    assign previous_y = stage_y[stage - 1];
    assign previous_z = stage_z[stage - 1];

    always_comb begin
      if (previous_y > 14'sd0) begin
        next_x = previous_x + (previous_y >>> STEP);
        next_y = previous_y - (previous_x >>> STEP);
        next_z = previous_z + step_angle(STEP);
      end
      else begin
        next_x = previous_x - (previous_y >>> STEP);
        next_y = previous_y + (previous_x >>> STEP);
        next_z = previous_z - step_angle(STEP);
      end
    end

    always_ff @(posedge clk or negedge reset_n) begin
      if (!reset_n) begin
        stage_vote[stage] <= 1'b0;
        stage_last[stage] <= 1'b0;
      end
      else begin
        stage_vote[stage] <= stage_vote[stage - 1];
        stage_last[stage] <= stage_last[stage - 1];
      end
    end

    hog_clock_gate u_stage_gate (
      .clk       (clk),
      .enable    (stage_vote[stage - 1] | stage_last[stage - 1]),
      .scan_en   (scan_en),
      .gated_clk (stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      stage_x[stage] <= next_x;
      stage_y[stage] <= next_y;
      stage_z[stage] <= next_z;
    end
  end

  // Length and angle
  // The rotated x stays below 4,800, so the scaled length has at most 9 bits.
  assign last_z = stage_z[8];
  assign scaled_length = stage_x[8][12:0] * 12'd2487;

  always_comb begin
    if (last_z < 13'sd0) begin
      wrapped_angle = last_z + 13'sd2304;
    end
    else if (last_z >= 13'sd2304) begin
      wrapped_angle = last_z - 13'sd2304;
    end
    else begin
      wrapped_angle = last_z;
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      out_vote <= 1'b0;
      out_last <= 1'b0;
    end
    else begin
      out_vote <= stage_vote[8];
      out_last <= stage_last[8];
    end
  end

  hog_clock_gate u_output_gate (
    .clk       (clk),
    .enable    (stage_vote[8] | stage_last[8]),
    .scan_en   (scan_en),
    .gated_clk (output_clk)
  );

  always_ff @(posedge output_clk) begin
    length <= scaled_length[23:15];
    angle <= wrapped_angle[11:0];
  end

  assign busy = (|stage_vote) | (|stage_last) | out_vote | out_last;

endmodule
