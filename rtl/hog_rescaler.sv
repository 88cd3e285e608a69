// Bilinear resampling of a level by the square root of two in both directions.
// Output row Y is computed while input row y0 + 1 streams in, and output pixel
// X when input pixel x0 + 1 arrives, from that pixel, the one before it and the
// same two pixels of the previous row, which L0 holds four to a word. L0 is read
// and written once every four pixels at fixed pixel phases, so the schedule
// holds whatever cycles the stream stalls in. The output stops after the rows
// that the height register gives.
module hog_rescaler (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,

  input  logic [9:0]  cfg_width,
  input  logic [10:0] cfg_height,
  input  logic        cfg_next_level,

  input  logic        level_start,
  input  logic        pixel_valid,
  output logic        pixel_ready_rescaler,
  input  logic        pixel_ready_gradient,
  input  logic [7:0]  pixel_data,
  input  logic [9:0]  pixel_x,
  input  logic [10:0] pixel_y,
  input  logic        pixel_row_end,
  input  logic        pixel_level_end,

  output logic        l0_enable,
  output logic        l0_write,
  output logic [8:0]  l0_address,
  output logic [31:0] l0_write_data,
  input  logic [31:0] l0_read_data,

  output logic        scaled_valid,
  output logic [7:0]  scaled_data,
  output logic        scaled_row_end,
  output logic        scaled_last,
  output logic        scaled_level_end,
  input  logic        scaled_ready,

  output logic        rescaler_idle
);

  // Step of the square root of two in 16.16, and the first source position
  // plus one pixel, so that bits 16 and up give x0 + 1 and y0 + 1 directly
  localparam logic [16:0] STEP = 17'd92682;
  localparam logic [25:0] COLUMN_ORIGIN = 26'd65536;
  localparam logic [27:0] ROW_ORIGIN = 28'd65536;
  localparam logic signed [25:0] ROUNDING = 26'sd32768;

  logic                transfer;
  logic                take;
  logic [1:0]          phase;
  logic [7:0]          group;
  logic                first_column;

  logic [25:0]         width_product;
  logic [9:0]          output_width;
  logic [26:0]         height_product;
  logic [10:0]         output_height;

  logic [25:0]         column_position;
  logic [9:0]          columns_left;
  logic                column_update;
  logic                column_clk;
  logic [27:0]         row_position;
  logic [10:0]         rows_left;
  logic                row_active;
  logic                row_update;
  logic                row_clk;
  logic                produce;

  logic [23:0]         assembly;
  logic [7:0]          previous_pixel;
  logic                stream_clk;
  logic [31:0]         line_word;
  logic                read_request;
  logic                write_request;
  logic                request_clk;
  logic [31:0]         row_start_word;
  logic                row_start_write;
  logic                row_start_clk;
  logic [31:0]         previous_word;
  logic                previous_load;
  logic                previous_clk;

  logic [7:0]          above_left;
  logic [7:0]          above_right;
  logic [8:0]          top_step;
  logic [8:0]          left_step;
  logic [9:0]          step_change;

  logic                stage1_valid;
  logic                stage1_row_end;
  logic                stage1_last;
  logic                stage1_level_end;
  logic [7:0]          stage1_above_left;
  logic signed [8:0]   stage1_top_step;
  logic signed [8:0]   stage1_left_step;
  logic signed [9:0]   stage1_step_change;
  logic [7:0]          stage1_fx;
  logic [7:0]          stage1_fy;
  logic                stage1_clk;

  logic signed [17:0]  top_value;
  logic signed [17:0]  vertical_value;
  logic                stage2_valid;
  logic                stage2_row_end;
  logic                stage2_last;
  logic                stage2_level_end;
  logic [15:0]         stage2_top;
  logic signed [17:0]  stage2_vertical;
  logic [7:0]          stage2_fy;
  logic                stage2_clk;

  logic                stage3_valid;
  logic                stage3_row_end;
  logic                stage3_last;
  logic                stage3_level_end;
  logic [15:0]         stage3_top;
  logic signed [21:0]  stage3_low;
  logic signed [21:0]  stage3_high;
  logic                stage3_clk;

  logic signed [25:0]  blend;
  logic                scaled_clk;

  // Stream position
  assign pixel_ready_rescaler = scaled_ready | ~cfg_next_level;
  assign transfer = pixel_valid & pixel_ready_rescaler & pixel_ready_gradient;
  assign take = transfer & cfg_next_level;
  assign phase = pixel_x[1:0];
  assign group = pixel_x[9:2];
  assign first_column = pixel_x == 10'd0;

  // Output size from the static width and height registers
  assign width_product = cfg_width * 16'd46341;
  assign height_product = cfg_height * 16'd46341;

  always_ff @(posedge clk) begin
    output_width <= width_product[25:16];
    output_height <= height_product[26:16];
  end

  // Output column
  // An input pixel produces output pixel X when it is pixel x0 + 1 of a row
  // that is row y0 + 1 of the next output row.
  assign produce = take & row_active & (pixel_x == column_position[25:16]) & (columns_left != 10'd0);
  assign column_update = level_start | produce | (take & (first_column | pixel_row_end));

  hog_clock_gate u_column_gate (
    .clk       (clk),
    .enable    (column_update),
    .scan_en   (scan_en),
    .gated_clk (column_clk)
  );

  always_ff @(posedge column_clk or negedge reset_n) begin
    if (!reset_n) begin
      column_position <= COLUMN_ORIGIN;
      columns_left <= 10'd0;
    end
    else begin
      if (level_start || (take && pixel_row_end)) begin
        column_position <= COLUMN_ORIGIN;
      end
      else if (produce) begin
        column_position <= column_position + {9'd0, STEP};
      end

      if (take && first_column) begin
        columns_left <= output_width;
      end
      else if (produce) begin
        columns_left <= columns_left - 10'd1;
      end
    end
  end

  // Output row
  assign row_update = level_start | (take & pixel_row_end & row_active);

  hog_clock_gate u_row_gate (
    .clk       (clk),
    .enable    (row_update),
    .scan_en   (scan_en),
    .gated_clk (row_clk)
  );

  always_ff @(posedge row_clk or negedge reset_n) begin
    if (!reset_n) begin
      row_position <= ROW_ORIGIN;
      rows_left <= 11'd0;
    end
    else if (level_start) begin
      row_position <= ROW_ORIGIN;
      rows_left <= output_height;
    end
    else begin
      row_position <= row_position + {11'd0, STEP};
      rows_left <= rows_left - 11'd1;
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      row_active <= 1'b0;
    end
    else if (level_start) begin
      row_active <= 1'b0;
    end
    else if (take && first_column) begin
      row_active <= ({1'b0, pixel_y} == row_position[27:16]) & (rows_left != 11'd0);
    end
    else if (take && pixel_row_end) begin
      row_active <= 1'b0;
    end
  end

  // Line store word
  // Bytes below the phase come from the pixels already taken, the rest from
  // this pixel. Bytes past the row end are never read back.
  always_comb begin
    line_word[31:24] = pixel_data;
    line_word[23:16] = (phase == 2'd3) ? assembly[23:16] : pixel_data;
    line_word[15:8] = (phase[1] == 1'b1) ? assembly[15:8] : pixel_data;
    line_word[7:0] = (phase != 2'd0) ? assembly[7:0] : pixel_data;
  end

  hog_clock_gate u_stream_gate (
    .clk       (clk),
    .enable    (take),
    .scan_en   (scan_en),
    .gated_clk (stream_clk)
  );

  always_ff @(posedge stream_clk) begin
    assembly <= line_word[23:0];
    previous_pixel <= pixel_data;
  end

  // L0 schedule
  // Phase 1 reads the previous row's next word, phase 3 or the row end writes
  // this row's word, so each pixel makes at most one request. Word 0 is kept in
  // a register instead, because the next row needs it before any read could
  // return.
  assign read_request = take & (phase == 2'd1) & ~pixel_row_end;
  assign write_request = take & ((phase == 2'd3) | pixel_row_end);

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      l0_enable <= 1'b0;
      l0_write <= 1'b0;
    end
    else begin
      l0_enable <= read_request | write_request;
      l0_write <= write_request;
    end
  end

  hog_clock_gate u_request_gate (
    .clk       (clk),
    .enable    (read_request | write_request),
    .scan_en   (scan_en),
    .gated_clk (request_clk)
  );

  always_ff @(posedge request_clk) begin
    l0_address <= {1'b0, group} + {8'd0, read_request};
    l0_write_data <= line_word;
  end

  assign row_start_write = write_request & (group == 8'd0);

  hog_clock_gate u_row_start_gate (
    .clk       (clk),
    .enable    (row_start_write),
    .scan_en   (scan_en),
    .gated_clk (row_start_clk)
  );

  always_ff @(posedge row_start_clk) begin
    row_start_word <= line_word;
  end

  // Previous row around this pixel
  // The word read at phase 1 of a group is on l0_read_data two clocks later,
  // before phase 0 of the next group can arrive, and stays there until the
  // next read at phase 1 of that group.
  assign previous_load = take & (phase == 2'd0);

  hog_clock_gate u_previous_gate (
    .clk       (clk),
    .enable    (previous_load),
    .scan_en   (scan_en),
    .gated_clk (previous_clk)
  );

  always_ff @(posedge previous_clk) begin
    previous_word <= first_column ? row_start_word : l0_read_data;
  end

  always_comb begin
    case (phase)
      2'd0: begin
        above_left = previous_word[31:24];
        above_right = l0_read_data[7:0];
      end
      2'd1: begin
        above_left = previous_word[7:0];
        above_right = previous_word[15:8];
      end
      2'd2: begin
        above_left = previous_word[15:8];
        above_right = previous_word[23:16];
      end
      default: begin
        above_left = previous_word[23:16];
        above_right = previous_word[31:24];
      end
    endcase
  end

  // Differences
  // top = 256 * A + fx * (B - A) and bottom - top = 256 * (C - A) +
  // fx * ((D - C) - (B - A)), with A, B above and C, D in this row.
  assign top_step = {1'b0, above_right} - {1'b0, above_left};
  assign left_step = {1'b0, previous_pixel} - {1'b0, above_left};
  assign step_change = {2'b00, pixel_data} - {2'b00, previous_pixel} - {2'b00, above_right} + {2'b00, above_left};

  // Pipeline control
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      stage1_valid <= 1'b0;
      stage1_row_end <= 1'b0;
      stage1_last <= 1'b0;
      stage1_level_end <= 1'b0;
      stage2_valid <= 1'b0;
      stage2_row_end <= 1'b0;
      stage2_last <= 1'b0;
      stage2_level_end <= 1'b0;
      stage3_valid <= 1'b0;
      stage3_row_end <= 1'b0;
      stage3_last <= 1'b0;
      stage3_level_end <= 1'b0;
      scaled_valid <= 1'b0;
      scaled_row_end <= 1'b0;
      scaled_last <= 1'b0;
      scaled_level_end <= 1'b0;
    end
    else begin
      stage1_valid <= produce;
      stage1_row_end <= produce & (columns_left == 10'd1);
      stage1_last <= produce & (columns_left == 10'd1) & (rows_left == 11'd1);
      stage1_level_end <= take & pixel_level_end;
      stage2_valid <= stage1_valid;
      stage2_row_end <= stage1_row_end;
      stage2_last <= stage1_last;
      stage2_level_end <= stage1_level_end;
      stage3_valid <= stage2_valid;
      stage3_row_end <= stage2_row_end;
      stage3_last <= stage2_last;
      stage3_level_end <= stage2_level_end;
      scaled_valid <= stage3_valid;
      scaled_row_end <= stage3_row_end;
      scaled_last <= stage3_last;
      scaled_level_end <= stage3_level_end;
    end
  end

  // Stage 1, operands
  hog_clock_gate u_stage1_gate (
    .clk       (clk),
    .enable    (produce),
    .scan_en   (scan_en),
    .gated_clk (stage1_clk)
  );

  always_ff @(posedge stage1_clk) begin
    stage1_above_left <= above_left;
    stage1_top_step <= top_step;
    stage1_left_step <= left_step;
    stage1_step_change <= step_change;
    stage1_fx <= column_position[15:8];
    stage1_fy <= row_position[15:8];
  end

  // Stage 2, horizontal products
  assign top_value = $signed({2'b00, stage1_above_left, 8'd0}) + $signed({1'b0, stage1_fx}) * stage1_top_step;
  assign vertical_value = $signed({stage1_left_step, 8'd0}) + $signed({1'b0, stage1_fx}) * stage1_step_change;

  hog_clock_gate u_stage2_gate (
    .clk       (clk),
    .enable    (stage1_valid),
    .scan_en   (scan_en),
    .gated_clk (stage2_clk)
  );

  always_ff @(posedge stage2_clk) begin
    stage2_top <= top_value[15:0];
    stage2_vertical <= vertical_value;
    stage2_fy <= stage1_fy;
  end

  // Stage 3, vertical products by the two halves of fy
  hog_clock_gate u_stage3_gate (
    .clk       (clk),
    .enable    (stage2_valid),
    .scan_en   (scan_en),
    .gated_clk (stage3_clk)
  );

  always_ff @(posedge stage3_clk) begin
    stage3_top <= stage2_top;
    stage3_low <= stage2_vertical * $signed({1'b0, stage2_fy[3:0]});
    stage3_high <= stage2_vertical * $signed({1'b0, stage2_fy[7:4]});
  end

  // Stage 4, sum and rounding
  // The sum is (256 - fy) * top + fy * bottom + 32768, which is never negative
  // and below 2^24.
  assign blend = $signed({2'b00, stage3_top, 8'd0}) + $signed({{4{stage3_low[21]}}, stage3_low}) + $signed({stage3_high, 4'd0}) + ROUNDING;

  hog_clock_gate u_scaled_gate (
    .clk       (clk),
    .enable    (stage3_valid),
    .scan_en   (scan_en),
    .gated_clk (scaled_clk)
  );

  always_ff @(posedge scaled_clk) begin
    scaled_data <= blend[23:16];
  end

  // Idle from the end of the level until the next level_start
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      rescaler_idle <= 1'b1;
    end
    else if (level_start && cfg_next_level) begin
      rescaler_idle <= 1'b0;
    end
    else if (scaled_level_end) begin
      rescaler_idle <= 1'b1;
    end
  end

endmodule
