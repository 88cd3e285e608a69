// Level output. Pixels of the next level are packed eight to a beat, lowest
// byte first, and every row starts a new beat. The newest complete beat is held
// back until the next one is complete or the input level has ended, so that
// the last beat can carry lvl_tlast; a beat that ends the last row of the
// output level leaves at once. The rescaler's pipeline cannot stall, so
// scaled_ready only stays high while the beats that its pixels can complete
// still fit.
module hog_level_output (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,

  input  logic        cfg_next_level,
  input  logic        level_start,

  input  logic        scaled_valid,
  input  logic [7:0]  scaled_data,
  input  logic        scaled_row_end,
  input  logic        scaled_last,
  input  logic        scaled_level_end,
  output logic        scaled_ready,

  output logic [63:0] lvl_tdata,
  output logic        lvl_tlast,
  output logic        lvl_tvalid,
  input  logic        lvl_tready,

  output logic        level_output_idle
);

  logic [2:0]  byte_count;
  logic [2:0]  byte_count_next;
  logic [7:0]  assembly [7];
  logic [6:0]  lane_load;
  logic [6:0]  lane_clk;
  logic        complete;
  logic [63:0] beat;

  logic        held_valid;
  logic        held_valid_next;
  logic [63:0] held_data;
  logic        held_clk;
  logic        held_last;
  logic        input_ended;
  logic        drained;

  logic        push;
  logic        push_ready;
  logic        push_accept;
  logic        pop;
  logic [1:0]  occupancy;
  logic [1:0]  occupancy_next;
  logic [1:0]  free_next;
  logic [64:0] out_data;

  // Byte lanes
  assign complete = scaled_valid & ((byte_count == 3'd7) | scaled_row_end);

  always_comb begin
    if (complete) begin
      byte_count_next = 3'd0;
    end
    else if (scaled_valid) begin
      byte_count_next = byte_count + 3'd1;
    end
    else begin
      byte_count_next = byte_count;
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      byte_count <= 3'd0;
    end
    else begin
      byte_count <= byte_count_next;
    end
  end

  for (genvar lane = 0; lane < 7; lane++) begin : gen_lane
    assign lane_load[lane] = scaled_valid & ~complete & (byte_count == 3'(lane));

    hog_clock_gate u_lane_gate (
      .clk       (clk),
      .enable    (lane_load[lane]),
      .scan_en   (scan_en),
      .gated_clk (lane_clk[lane])
    );

    logic [7:0] lane_data;

    always_ff @(posedge lane_clk[lane]) begin
      lane_data <= scaled_data;
    end

    assign assembly[lane] = lane_data;
  end

  // Complete beat, zero past the last pixel
  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      if (lane == int'(byte_count)) begin
        beat[8 * lane +: 8] = scaled_data;
      end
      else if (lane < int'(byte_count)) begin
        beat[8 * lane +: 8] = assembly[lane];
      end
      else begin
        beat[8 * lane +: 8] = 8'd0;
      end
    end
  end

  // Held beat
  // A complete beat pushes the held one out and takes its place. The held beat
  // leaves with TLAST when it ends the last output row or the input level has
  // ended.
  assign push = held_valid & (complete | held_last | input_ended);
  assign push_accept = push & push_ready;
  assign held_valid_next = complete | (held_valid & ~push_accept);

  hog_clock_gate u_held_gate (
    .clk       (clk),
    .enable    (complete),
    .scan_en   (scan_en),
    .gated_clk (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_data <= beat;
  end

  hog_skid_buffer #(
    .WIDTH (65)
  ) u_skid (
    .clk       (clk),
    .reset_n   (reset_n),
    .scan_en   (scan_en),
    .in_valid  (push),
    .in_ready  (push_ready),
    .in_data   ({held_last | input_ended, held_data}),
    .out_valid (lvl_tvalid),
    .out_ready (lvl_tready),
    .out_data  (out_data)
  );

  assign lvl_tlast = out_data[64];
  assign lvl_tdata = out_data[63:0];

  // Flow control
  // Up to five pixels are in the rescaler or on their way into it when
  // scaled_ready falls. Output rows are at least 11 pixels long, so they
  // complete at most two beats, or at most one when no more than three bytes
  // are packed. Each complete beat needs a free place in the held register or
  // the skid buffer.
  assign pop = lvl_tvalid & lvl_tready;
  assign occupancy_next = occupancy + {1'b0, push_accept} - {1'b0, pop};
  assign free_next = 2'd2 - occupancy_next + {1'b0, ~held_valid_next};

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      occupancy <= 2'd0;
      held_valid <= 1'b0;
      scaled_ready <= 1'b0;
    end
    else begin
      occupancy <= occupancy_next;
      held_valid <= held_valid_next;
      scaled_ready <= (free_next >= 2'd2) | ((free_next == 2'd1) & (byte_count_next <= 3'd3));
    end
  end

  // Level end and idle
  assign drained = ~held_valid_next & (occupancy_next == 2'd0);

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      held_last <= 1'b0;
      input_ended <= 1'b0;
      level_output_idle <= 1'b1;
    end
    else begin
      if (complete) begin
        held_last <= scaled_last;
      end
      else if (push_accept) begin
        held_last <= 1'b0;
      end

      if (scaled_level_end) begin
        input_ended <= 1'b1;
      end
      else if (input_ended && drained) begin
        input_ended <= 1'b0;
      end

      if (level_start && cfg_next_level) begin
        level_output_idle <= 1'b0;
      end
      else if (input_ended && drained) begin
        level_output_idle <= 1'b1;
      end
    end
  end

endmodule
