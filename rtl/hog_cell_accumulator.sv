// Cell accumulator. Along a gradient row, the votes are summed in two banks of
// row sums, one for each cell column that the current pixel votes into. When a
// cell column is finished (every eight pixels, and at the row's end) its sums
// are copied out and weighted into the two cell rows around the pixel row, and
// each weighted sum is added to its ring word by read-modify-write. The first
// pixel row of a cell row writes without reading.
module hog_cell_accumulator (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,

  input  logic [9:0]   cfg_width,
  input  logic         level_start,

  input  logic         vote_valid,
  input  logic         vote_last,
  input  logic [3:0]   vote_bin,
  input  logic [11:0]  vote_low,
  input  logic [11:0]  vote_high,
  input  logic [10:0]  level_rows,

  output logic         ring_enable,
  output logic         ring_write,
  output logic [8:0]   ring_address,
  output logic [125:0] ring_write_data,
  input  logic [125:0] ring_read_data,

  output logic [7:0]   cell_rows_complete,
  output logic         cells_final,
  output logic [7:0]   level_cell_rows,
  output logic         accumulator_idle
);

  logic [9:0]       column;
  logic             column_last;
  logic             column_load;
  logic             column_clk;
  logic [3:0]       weight_right;
  logic [3:0]       weight_left;

  logic             part_valid;
  logic             part_last;
  logic             part_row_start;
  logic             part_row_end;
  logic             part_shift;
  logic             part_emit;
  logic             part_left_open;
  logic [15:0]      part_left_low;
  logic [15:0]      part_left_high;
  logic [15:0]      part_right_low;
  logic [15:0]      part_right_high;
  logic [3:0]       part_bin_low;
  logic [3:0]       part_bin_high;
  logic [6:0]       part_cell;
  logic             part_clk;

  logic [8:0][18:0] left_sum;
  logic [8:0][17:0] right_sum;
  logic             left_clk;
  logic             right_clk;

  logic [10:0]      row;
  logic             row_load;
  logic             row_clk;
  logic             closing;
  logic [10:0]      closing_row;
  logic             closing_clk;
  logic             pending;
  logic             final_pending;
  logic             row_done;
  logic             level_done;

  logic [2:0]       step;
  logic             free;
  logic             start_shift;
  logic             start_pending;
  logic             start;
  logic [10:0]      job_row;
  logic [11:0]      job_code;
  logic [6:0]       job_cell;
  logic [1:0]       job_top;
  logic [3:0]       job_weight;
  logic             job_first;
  logic             job_bottom;
  logic             job_clk;
  logic [8:0][18:0] finished;
  logic [3:0]       row_weight;
  logic             row_weight_load;
  logic             row_weight_clk;
  logic [8:0][10:0] weighted;
  logic             weighted_load;
  logic             weighted_clk;
  logic             sum_load;
  logic             sum_clk;
  logic             complete_load;
  logic             complete_clk;

  // Cell column fractions
  // fx = (2x - 7) mod 16 is odd and depends only on x mod 8.
  assign column_last = column == (cfg_width - 10'd1);
  assign column_load = level_start | vote_valid;
  assign weight_right = {~column[2], column[1:0], 1'b1};
  assign weight_left = {column[2], ~column[1:0], 1'b1};

  hog_clock_gate u_column_gate (
    .clk       (clk),
    .enable    (column_load),
    .scan_en   (scan_en),
    .gated_clk (column_clk)
  );

  always_ff @(posedge column_clk or negedge reset_n) begin
    if (!reset_n) begin
      column <= 10'd0;
    end
    else if (level_start | column_last) begin
      column <= 10'd0;
    end
    else begin
      column <= column + 10'd1;
    end
  end

  // Weighted votes
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      part_valid <= 1'b0;
      part_last <= 1'b0;
      part_row_start <= 1'b0;
      part_row_end <= 1'b0;
      part_shift <= 1'b0;
      part_emit <= 1'b0;
      part_left_open <= 1'b0;
    end
    else begin
      part_valid <= vote_valid;
      part_last <= vote_last;
      part_row_start <= vote_valid & (column == 10'd0);
      part_row_end <= vote_valid & column_last;
      part_shift <= vote_valid & (column[2:0] == 3'd4);
      part_emit <= vote_valid & (column[2:0] == 3'd4) & (column[9:3] != 7'd0);
      part_left_open <= vote_valid & (column[9:2] != 8'd0);
    end
  end

  hog_clock_gate u_part_gate (
    .clk       (clk),
    .enable    (vote_valid),
    .scan_en   (scan_en),
    .gated_clk (part_clk)
  );

  always_ff @(posedge part_clk) begin
    part_left_low <= vote_low * weight_left;
    part_left_high <= vote_high * weight_left;
    part_right_low <= vote_low * weight_right;
    part_right_high <= vote_high * weight_right;
    part_bin_low <= vote_bin;
    part_bin_high <= (vote_bin == 4'd8) ? 4'd0 : vote_bin + 4'd1;
    part_cell <= column[9:3] - 7'd1;
  end

  // Row sums
  // The left bank is the cell column cx0 and the right bank cx0 + 1. Pixels 0
  // to 3 of a row vote into column -1, so they leave the left bank alone, and
  // it keeps the last column of the row before until that one is copied out.
  hog_clock_gate u_left_gate (
    .clk       (clk),
    .enable    (part_left_open),
    .scan_en   (scan_en),
    .gated_clk (left_clk)
  );

  hog_clock_gate u_right_gate (
    .clk       (clk),
    .enable    (part_valid),
    .scan_en   (scan_en),
    .gated_clk (right_clk)
  );

  for (genvar bin = 0; bin < 9; bin++) begin : gen_bin
    logic [15:0] add_left;
    logic [15:0] add_right;
    logic [18:0] left_base;
    logic [17:0] right_base;

    always_comb begin
      if (part_bin_low == 4'(bin)) begin
        add_left = part_left_low;
        add_right = part_right_low;
      end
      else if (part_bin_high == 4'(bin)) begin
        add_left = part_left_high;
        add_right = part_right_high;
      end
      else begin
        add_left = 16'd0;
        add_right = 16'd0;
      end
    end

    assign left_base = part_shift ? {1'b0, right_sum[bin]} : left_sum[bin];
    assign right_base = (part_shift | part_row_start) ? 18'd0 : right_sum[bin];

    always_ff @(posedge left_clk) begin
      left_sum[bin] <= left_base + {3'd0, add_left};
    end

    always_ff @(posedge right_clk) begin
      right_sum[bin] <= right_base + {2'd0, add_right};
    end
  end

  // Row bookkeeping
  // A finished row closes once its last ring write has been issued.
  assign row_load = level_start | part_row_end;

  hog_clock_gate u_row_gate (
    .clk       (clk),
    .enable    (row_load),
    .scan_en   (scan_en),
    .gated_clk (row_clk)
  );

  always_ff @(posedge row_clk or negedge reset_n) begin
    if (!reset_n) begin
      row <= 11'd1;
    end
    else if (level_start) begin
      row <= 11'd1;
    end
    else begin
      row <= row + 11'd1;
    end
  end

  hog_clock_gate u_closing_gate (
    .clk       (clk),
    .enable    (part_row_end),
    .scan_en   (scan_en),
    .gated_clk (closing_clk)
  );

  always_ff @(posedge closing_clk) begin
    closing_row <= row;
  end

  assign row_done = closing & ~pending & (step == 3'd0);
  assign level_done = final_pending & ~closing & ~pending & (step == 3'd0);

  // The left bank holds a column at the row's end only when the width modulo
  // 8 is at most 4; otherwise its last column was copied out at a shift.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      closing <= 1'b0;
      pending <= 1'b0;
      final_pending <= 1'b0;
    end
    else if (level_start) begin
      closing <= 1'b0;
      pending <= 1'b0;
      final_pending <= 1'b0;
    end
    else begin
      closing <= part_row_end | (closing & ~row_done);
      pending <= (part_row_end & (cfg_width[2:0] <= 3'd4)) | (pending & ~start_pending);
      final_pending <= part_last | (final_pending & ~level_done);
    end
  end

  // Ring update sequence
  // Step 1 reads the lower cell row, step 2 the upper one, steps 4 and 5 write
  // them back with the weighted sums added. A finished column starts at once;
  // the row's last column waits for the sequence before it.
  assign free = (step == 3'd0) | (step == 3'd5);
  assign start_shift = part_emit;
  assign start_pending = pending & free & ~start_shift;
  assign start = start_shift | start_pending;
  assign job_row = start_shift ? row : closing_row;
  assign job_code = {job_row, 1'b0} + 12'd9;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      step <= 3'd0;
    end
    else if (start) begin
      step <= 3'd1;
    end
    else if (step == 3'd5) begin
      step <= 3'd0;
    end
    else if (step != 3'd0) begin
      step <= step + 3'd1;
    end
  end

  hog_clock_gate u_job_gate (
    .clk       (clk),
    .enable    (start),
    .scan_en   (scan_en),
    .gated_clk (job_clk)
  );

  always_ff @(posedge job_clk) begin
    finished <= left_sum;
    job_cell <= start_shift ? part_cell : cfg_width[9:3] - 7'd1;
    job_top <= job_code[5:4];
    job_weight <= job_code[3:0];
    job_first <= (job_row == 11'd1) | (job_row[2:0] == 3'd4);
    job_bottom <= job_row >= 11'd4;
  end

  // Row weights, 16 - fy for the lower cell row and fy for the upper one
  // The weight of the next product is registered ahead, so the multipliers
  // start from flops and not from the step decode.
  assign row_weight_load = start | (step == 3'd1);

  hog_clock_gate u_row_weight_gate (
    .clk       (clk),
    .enable    (row_weight_load),
    .scan_en   (scan_en),
    .gated_clk (row_weight_clk)
  );

  always_ff @(posedge row_weight_clk) begin
    row_weight <= start ? 4'd0 - job_code[3:0] : job_weight;
  end

  assign weighted_load = (step == 3'd1) | (step == 3'd4);
  assign sum_load = (step == 3'd4) | (step == 3'd5);

  hog_clock_gate u_weighted_gate (
    .clk       (clk),
    .enable    (weighted_load),
    .scan_en   (scan_en),
    .gated_clk (weighted_clk)
  );

  hog_clock_gate u_sum_gate (
    .clk       (clk),
    .enable    (sum_load),
    .scan_en   (scan_en),
    .gated_clk (sum_clk)
  );

  for (genvar bin = 0; bin < 9; bin++) begin : gen_update
    logic [22:0] product;
    logic [13:0] stored;

    assign product = finished[bin] * row_weight;
    assign stored = ((step == 3'd5) & job_first) ? 14'd0 : ring_read_data[14 * bin +: 14];

    always_ff @(posedge weighted_clk) begin
      weighted[bin] <= product[22:12];
    end

    always_ff @(posedge sum_clk) begin
      ring_write_data[14 * bin +: 14] <= stored + {3'd0, weighted[bin]};
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      ring_enable <= 1'b0;
      ring_write <= 1'b0;
    end
    else begin
      ring_enable <= ((step == 3'd1) & job_bottom) | ((step == 3'd2) & ~job_first)
                   | ((step == 3'd4) & job_bottom) | (step == 3'd5);
      ring_write <= (step == 3'd4) | (step == 3'd5);
    end
  end

  always_ff @(posedge clk) begin
    if ((step == 3'd1) | (step == 3'd4)) begin
      ring_address <= {job_top - 2'd1, job_cell};
    end
    else begin
      ring_address <= {job_top, job_cell};
    end
  end

  // Ring flow
  assign complete_load = level_start | level_done | (row_done & (closing_row[2:0] == 3'd3));

  hog_clock_gate u_complete_gate (
    .clk       (clk),
    .enable    (complete_load),
    .scan_en   (scan_en),
    .gated_clk (complete_clk)
  );

  always_ff @(posedge complete_clk or negedge reset_n) begin
    if (!reset_n) begin
      cell_rows_complete <= 8'd0;
      level_cell_rows <= 8'd0;
    end
    else if (level_start) begin
      cell_rows_complete <= 8'd0;
      level_cell_rows <= 8'd0;
    end
    else if (level_done) begin
      cell_rows_complete <= level_rows[10:3];
      level_cell_rows <= level_rows[10:3];
    end
    else begin
      cell_rows_complete <= closing_row[10:3];
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      cells_final <= 1'b0;
      accumulator_idle <= 1'b1;
    end
    else if (level_start) begin
      cells_final <= 1'b0;
      accumulator_idle <= 1'b0;
    end
    else if (level_done) begin
      cells_final <= 1'b1;
      accumulator_idle <= 1'b1;
    end
  end

endmodule
