// Gradient unit. Row r of the level is written to the line store L1 while it
// streams in, next to rows r-1 and r-2 in two slots of 256 words. Pixel x of
// row r gives the centered differences of column x-2 of row r-1, so the first
// two pixels of a row finish the row before it, and two extra steps after the
// level's last pixel finish the last gradient row. The differences go through
// the CORDIC, and the vote stages split the magnitude between two bins.
module hog_gradient (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,

  input  logic [9:0]  cfg_width,
  input  logic [7:0]  block_rows_read,

  input  logic        level_start,
  input  logic        pixel_valid,
  input  logic        pixel_ready_rescaler,
  output logic        pixel_ready_gradient,
  input  logic [7:0]  pixel_data,
  input  logic [9:0]  pixel_x,
  input  logic [10:0] pixel_y,
  input  logic        pixel_row_end,
  input  logic        pixel_level_end,

  output logic        line_enable,
  output logic        line_write,
  output logic [8:0]  line_address,
  output logic [31:0] line_write_data,
  input  logic [31:0] line_read_data,

  output logic        vote_valid,
  output logic        vote_last,
  output logic [3:0]  vote_bin,
  output logic [11:0] vote_low,
  output logic [11:0] vote_high,
  output logic [10:0] level_rows,

  output logic        gradient_idle
);

  logic        pixel_taken;
  logic        level_open;
  logic        level_open_next;
  logic        flush_first;
  logic        flush_second;
  logic        column_low;
  logic        column_low_next;
  logic [8:0]  row_top;
  logic        rows_open;
  logic        row_top_load;
  logic        row_top_clk;
  logic        level_rows_load;
  logic        level_rows_clk;

  logic        stage1_pixel;
  logic        stage1_flush;
  logic [7:0]  stage1_data;
  logic [9:0]  stage1_x;
  logic        stage1_rows_high;
  logic        stage1_rows_low;
  logic        stage1_load;
  logic        stage1_clk;
  logic        stage1_token;
  logic        stage1_low;
  logic        stage1_vote;
  logic        stage1_last;
  logic        stage1_border;
  logic [1:0]  stage1_center;
  logic [1:0]  stage1_above;
  logic [1:0]  phase;

  logic        center_read;
  logic        above_read;
  logic        word_done;
  logic        read_now;
  logic        write_now;
  logic        write_pending;
  logic [8:0]  write_address;
  logic [2:0][7:0] assembly;
  logic [31:0] assembled_word;
  logic        word_clk;
  logic        center_tag1;
  logic        center_tag2;
  logic        center_tag3;
  logic        above_tag1;
  logic        above_tag2;
  logic        above_tag3;
  logic [31:0] center_word;
  logic [31:0] above_word;
  logic        center_word_clk;
  logic        above_word_clk;

  logic        stage2_token;
  logic        stage2_vote;
  logic        stage2_last;
  logic        stage2_border;
  logic [1:0]  stage2_center;
  logic [1:0]  stage2_above;
  logic [7:0]  stage2_data;
  logic        stage2_clk;
  logic        stage3_token;
  logic        stage3_vote;
  logic        stage3_last;
  logic        stage3_border;
  logic [1:0]  stage3_center;
  logic [1:0]  stage3_above;
  logic [7:0]  stage3_data;
  logic        stage3_clk;

  logic [7:0]  center_byte;
  logic [7:0]  above_byte;
  logic [7:0]  stream_previous1;
  logic [7:0]  stream_previous2;
  logic [7:0]  center_previous1;
  logic [7:0]  center_previous2;
  logic        neighbour_clk;
  logic [8:0]  difference_x;
  logic [8:0]  difference_y;
  logic        stage4_vote;
  logic        stage4_last;
  logic [8:0]  stage4_x;
  logic [8:0]  stage4_y;
  logic        stage4_clk;

  logic        cordic_vote;
  logic        cordic_last;
  logic [8:0]  cordic_length;
  logic [11:0] cordic_angle;
  logic        cordic_busy;

  logic [7:0]  magnitude;
  logic [11:0] bin_angle;
  logic        split_vote;
  logic        split_last;
  logic [7:0]  split_magnitude;
  logic [3:0]  split_bin;
  logic [3:0]  split_weight;
  logic [4:0]  split_low_weight;
  logic        split_clk;
  logic        vote_clk;
  logic        busy;

  // Acceptance and ring flow
  // A pixel at x >= 2 of row r completes row r-1, whose upper cell row may be
  // written only once block_rows_read has reached that row minus 3. Pixels at
  // x < 2 finish row r-2, which passed the same check before.
  assign pixel_taken = pixel_valid & pixel_ready_gradient & pixel_ready_rescaler;
  assign level_open_next = level_start | (level_open & ~(pixel_taken & pixel_level_end));
  assign rows_open = ({2'b00, block_rows_read} + 10'd3) >= {1'b0, row_top};

  always_comb begin
    if (level_start) begin
      column_low_next = 1'b1;
    end
    else if (pixel_taken) begin
      column_low_next = pixel_row_end | (pixel_x == 10'd0);
    end
    else begin
      column_low_next = column_low;
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      level_open <= 1'b0;
      column_low <= 1'b0;
      flush_first <= 1'b0;
      flush_second <= 1'b0;
      pixel_ready_gradient <= 1'b0;
    end
    else begin
      level_open <= level_open_next;
      column_low <= column_low_next;
      flush_first <= pixel_taken & pixel_level_end;
      flush_second <= flush_first;
      pixel_ready_gradient <= level_open_next & (column_low_next | rows_open);
    end
  end

  // Highest cell row of the gradient row that the next row's pixels complete
  assign row_top_load = level_start | (pixel_taken & pixel_row_end);

  hog_clock_gate u_row_top_gate (
    .clk       (clk),
    .enable    (row_top_load),
    .scan_en   (scan_en),
    .gated_clk (row_top_clk)
  );

  always_ff @(posedge row_top_clk or negedge reset_n) begin
    if (!reset_n) begin
      row_top <= 9'd0;
    end
    else if (level_start) begin
      row_top <= 9'd0;
    end
    else begin
      row_top <= 9'(({1'b0, pixel_y, 1'b0} + 13'd9) >> 4);
    end
  end

  // Rows received
  assign level_rows_load = pixel_taken & pixel_level_end;

  hog_clock_gate u_level_rows_gate (
    .clk       (clk),
    .enable    (level_rows_load),
    .scan_en   (scan_en),
    .gated_clk (level_rows_clk)
  );

  always_ff @(posedge level_rows_clk) begin
    level_rows <= pixel_y + 11'd1;
  end

  // Stage 1: taken pixel, or one of the two flush steps
  assign stage1_load = pixel_taken | flush_first | flush_second;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      stage1_pixel <= 1'b0;
      stage1_flush <= 1'b0;
    end
    else begin
      stage1_pixel <= pixel_taken;
      stage1_flush <= flush_first | flush_second;
    end
  end

  hog_clock_gate u_stage1_gate (
    .clk       (clk),
    .enable    (stage1_load),
    .scan_en   (scan_en),
    .gated_clk (stage1_clk)
  );

  // The flush steps act as pixels 0 and 1 of a row after the last one
  always_ff @(posedge stage1_clk) begin
    if (pixel_taken) begin
      stage1_data <= pixel_data;
      stage1_x <= pixel_x;
      stage1_rows_high <= pixel_y >= 11'd2;
      stage1_rows_low <= pixel_y >= 11'd3;
    end
    else begin
      stage1_data <= 8'd0;
      stage1_x <= {9'd0, flush_second};
      stage1_rows_high <= 1'b0;
      stage1_rows_low <= level_rows >= 11'd3;
    end
  end

  // Output column c of the token: x-2, or the end of the row before for x < 2.
  // The center row byte taken in is x-1, which is the byte after c except at
  // x = 1, where the border column W-1 is skipped and byte 0 of the new row is
  // taken in for column 1.
  assign stage1_token = stage1_pixel | stage1_flush;
  assign stage1_low = stage1_x[9:1] == 9'd0;
  assign stage1_vote = stage1_token & (stage1_low ? stage1_rows_low : stage1_rows_high);
  assign stage1_last = stage1_flush & stage1_x[0];
  assign stage1_border = (stage1_x == 10'd1) | (stage1_x == 10'd2);
  assign stage1_center = (stage1_x == 10'd0) ? (cfg_width[1:0] + 2'd3) : (stage1_x[1:0] + 2'd3);
  assign stage1_above = stage1_low ? (cfg_width[1:0] + stage1_x[1:0] + 2'd2) : (stage1_x[1:0] + 2'd2);

  // Line store schedule by pixel phase
  // Every access is issued at the transfer of a pixel. Phase 0 reads the
  // center row's word and phase 1 the row above, so the words arrive just
  // before stage 3 needs them, and phase 3 writes the word of the streaming
  // row. A row's last pixel writes its partial word too, and when it also
  // reads, the write waits for the next free clock, which comes at phase 2 of
  // the next row at the latest.
  assign phase = pixel_x[1:0];
  assign center_read = pixel_taken & (phase == 2'd0) & (pixel_y >= 11'd2);
  assign above_read = pixel_taken & (phase == 2'd1) & (pixel_y >= 11'd2);
  assign word_done = pixel_taken & ((phase == 2'd3) | pixel_row_end);
  assign read_now = center_read | above_read;
  assign write_now = (word_done | write_pending) & ~read_now;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      write_pending <= 1'b0;
      line_enable <= 1'b0;
      line_write <= 1'b0;
      center_tag1 <= 1'b0;
      center_tag2 <= 1'b0;
      center_tag3 <= 1'b0;
      above_tag1 <= 1'b0;
      above_tag2 <= 1'b0;
      above_tag3 <= 1'b0;
    end
    else begin
      write_pending <= (word_done | write_pending) & read_now;
      line_enable <= read_now | write_now;
      line_write <= write_now;
      center_tag1 <= center_read;
      center_tag2 <= center_tag1;
      center_tag3 <= center_tag2;
      above_tag1 <= above_read;
      above_tag2 <= above_tag1;
      above_tag3 <= above_tag2;
    end
  end

  always_ff @(posedge clk) begin
    if (center_read) begin
      line_address <= {~pixel_y[0], pixel_x[9:2]};
    end
    else if (above_read) begin
      line_address <= {pixel_y[0], pixel_x[9:2]};
    end
    else if (word_done) begin
      line_address <= {pixel_y[0], pixel_x[9:2]};
    end
    else begin
      line_address <= write_address;
    end
  end

  // Word assembly
  for (genvar index = 0; index < 3; index++) begin : gen_assembly
    logic byte_clk;

    hog_clock_gate u_byte_gate (
      .clk       (clk),
      .enable    (pixel_taken & (phase == 2'(index))),
      .scan_en   (scan_en),
      .gated_clk (byte_clk)
    );

    always_ff @(posedge byte_clk) begin
      assembly[index] <= pixel_data;
    end

    assign assembled_word[8 * index +: 8] = (phase == 2'(index)) ? pixel_data : assembly[index];
  end

  assign assembled_word[31:24] = pixel_data;

  hog_clock_gate u_word_gate (
    .clk       (clk),
    .enable    (word_done),
    .scan_en   (scan_en),
    .gated_clk (word_clk)
  );

  always_ff @(posedge word_clk) begin
    line_write_data <= assembled_word;
    write_address <= {pixel_y[0], pixel_x[9:2]};
  end

  // Read words, three clocks after their request, in time for stage 3
  hog_clock_gate u_center_word_gate (
    .clk       (clk),
    .enable    (center_tag3),
    .scan_en   (scan_en),
    .gated_clk (center_word_clk)
  );

  always_ff @(posedge center_word_clk) begin
    center_word <= line_read_data;
  end

  hog_clock_gate u_above_word_gate (
    .clk       (clk),
    .enable    (above_tag3),
    .scan_en   (scan_en),
    .gated_clk (above_word_clk)
  );

  always_ff @(posedge above_word_clk) begin
    above_word <= line_read_data;
  end

  // Stages 2 and 3: wait for the words
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      stage2_token <= 1'b0;
      stage2_vote <= 1'b0;
      stage2_last <= 1'b0;
      stage3_token <= 1'b0;
      stage3_vote <= 1'b0;
      stage3_last <= 1'b0;
    end
    else begin
      stage2_token <= stage1_token;
      stage2_vote <= stage1_vote;
      stage2_last <= stage1_last;
      stage3_token <= stage2_token;
      stage3_vote <= stage2_vote;
      stage3_last <= stage2_last;
    end
  end

  hog_clock_gate u_stage2_gate (
    .clk       (clk),
    .enable    (stage1_token),
    .scan_en   (scan_en),
    .gated_clk (stage2_clk)
  );

  always_ff @(posedge stage2_clk) begin
    stage2_border <= stage1_border;
    stage2_center <= stage1_center;
    stage2_above <= stage1_above;
    stage2_data <= stage1_data;
  end

  hog_clock_gate u_stage3_gate (
    .clk       (clk),
    .enable    (stage2_token),
    .scan_en   (scan_en),
    .gated_clk (stage3_clk)
  );

  always_ff @(posedge stage3_clk) begin
    stage3_border <= stage2_border;
    stage3_center <= stage2_center;
    stage3_above <= stage2_above;
    stage3_data <= stage2_data;
  end

  // Stage 4: centered differences
  // The center row gives bytes c+1 and c-1, the row above and the streaming
  // row give byte c.
  always_comb begin
    case (stage3_center)
      2'd0: center_byte = center_word[7:0];
      2'd1: center_byte = center_word[15:8];
      2'd2: center_byte = center_word[23:16];
      default: center_byte = center_word[31:24];
    endcase
  end

  always_comb begin
    case (stage3_above)
      2'd0: above_byte = above_word[7:0];
      2'd1: above_byte = above_word[15:8];
      2'd2: above_byte = above_word[23:16];
      default: above_byte = above_word[31:24];
    endcase
  end

  assign difference_x = {1'b0, center_byte} - {1'b0, center_previous2};
  assign difference_y = {1'b0, stream_previous2} - {1'b0, above_byte};

  hog_clock_gate u_neighbour_gate (
    .clk       (clk),
    .enable    (stage3_token),
    .scan_en   (scan_en),
    .gated_clk (neighbour_clk)
  );

  always_ff @(posedge neighbour_clk) begin
    stream_previous1 <= stage3_data;
    stream_previous2 <= stream_previous1;
    center_previous1 <= center_byte;
    center_previous2 <= center_previous1;
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      stage4_vote <= 1'b0;
      stage4_last <= 1'b0;
    end
    else begin
      stage4_vote <= stage3_vote;
      stage4_last <= stage3_last;
    end
  end

  hog_clock_gate u_stage4_gate (
    .clk       (clk),
    .enable    (stage3_vote | stage3_last),
    .scan_en   (scan_en),
    .gated_clk (stage4_clk)
  );

  // Border columns get a zero vector, which gives magnitude 0
  always_ff @(posedge stage4_clk) begin
    stage4_x <= stage3_border ? 9'd0 : difference_x;
    stage4_y <= stage3_border ? 9'd0 : difference_y;
  end

  // Orientation and magnitude
  hog_cordic u_cordic (
    .clk        (clk),
    .reset_n    (reset_n),
    .scan_en    (scan_en),
    .in_vote    (stage4_vote),
    .in_last    (stage4_last),
    .gradient_x (stage4_x),
    .gradient_y (stage4_y),
    .out_vote   (cordic_vote),
    .out_last   (cordic_last),
    .length     (cordic_length),
    .angle      (cordic_angle),
    .busy       (cordic_busy)
  );

  // Bins and weights
  // The angle is shifted by half a bin, so bin b0 is the lower of the two
  // nearest bin centers and the upper weight is the distance from its center.
  assign magnitude = cordic_length[8] ? 8'd255 : cordic_length[7:0];
  assign bin_angle = (cordic_angle >= 12'd128) ? (cordic_angle - 12'd128) : (cordic_angle + 12'd2176);

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      split_vote <= 1'b0;
      split_last <= 1'b0;
      vote_valid <= 1'b0;
      vote_last <= 1'b0;
    end
    else begin
      split_vote <= cordic_vote;
      split_last <= cordic_last;
      vote_valid <= split_vote;
      vote_last <= split_last;
    end
  end

  hog_clock_gate u_split_gate (
    .clk       (clk),
    .enable    (cordic_vote | cordic_last),
    .scan_en   (scan_en),
    .gated_clk (split_clk)
  );

  always_ff @(posedge split_clk) begin
    split_magnitude <= magnitude;
    split_bin <= bin_angle[11:8];
    split_weight <= bin_angle[7:4];
  end

  // Vote weights
  assign split_low_weight = 5'd16 - {1'b0, split_weight};

  hog_clock_gate u_vote_gate (
    .clk       (clk),
    .enable    (split_vote | split_last),
    .scan_en   (scan_en),
    .gated_clk (vote_clk)
  );

  always_ff @(posedge vote_clk) begin
    vote_bin <= split_bin;
    vote_low <= split_magnitude * split_low_weight;
    vote_high <= split_magnitude * split_weight;
  end

  // Idle once the level's last token has left
  assign busy = level_start | level_open | flush_first | flush_second | stage1_token | stage2_token
              | stage3_token | stage4_vote | stage4_last | cordic_busy | split_vote | split_last
              | vote_valid | vote_last | write_pending | line_enable;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      gradient_idle <= 1'b1;
    end
    else begin
      gradient_idle <= ~busy;
    end
  end

endmodule
