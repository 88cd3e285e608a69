// Normalizes one block position at a time, in raster order. Each block takes
// three passes over its four cells, each reading them from the histogram ring
// again: the sum of squares, the clipped sum of squares and the final products,
// with the square-root and reciprocal units in between. A pass stages one cell
// at a time and streams its nine bins through the four multipliers in three
// clocks. Blocks fill the two register-file halves in turn, in groups of
// COLUMNS positions that are offered to the scheduler once written.
module hog_block_normalizer #(
  parameter int COLUMNS = 4
) (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,

  input  logic         level_start,
  input  logic [9:0]   cfg_width,
  input  logic [7:0]   cell_rows_complete,
  input  logic         cells_final,
  input  logic [7:0]   level_cell_rows,
  output logic [7:0]   block_rows_read,
  output logic         normalizer_idle,

  output logic         ring_read_request,
  output logic [8:0]   ring_read_address,
  input  logic         ring_read_grant,
  input  logic         ring_read_valid,
  input  logic [125:0] ring_read_data,

  output logic         rf_write_enable,
  output logic [3:0]   rf_write_entry,
  output logic [3:0]   rf_write_quad,
  output logic [31:0]  rf_write_data,

  input  logic [1:0]   half_released,
  output logic         group_valid,
  input  logic         group_ready,
  output logic         group_half,
  output logic [2:0]   group_count,
  output logic [6:0]   group_bx,
  output logic [6:0]   group_by,
  output logic         group_level_end
);

  localparam logic [3:0] STATE_IDLE = 4'd0;
  localparam logic [3:0] STATE_ROW = 4'd1;
  localparam logic [3:0] STATE_CLAIM = 4'd2;
  localparam logic [3:0] STATE_SUM = 4'd3;
  localparam logic [3:0] STATE_ROOT = 4'd4;
  localparam logic [3:0] STATE_CLIP = 4'd5;
  localparam logic [3:0] STATE_CLIPPED_SUM = 4'd6;
  localparam logic [3:0] STATE_DIVIDE = 4'd7;
  localparam logic [3:0] STATE_FEATURES = 4'd8;
  localparam logic [3:0] STATE_GROUP = 4'd9;
  localparam logic [3:0] STATE_FINAL = 4'd10;

  localparam logic [2:0] LAST_INDEX = 3'(COLUMNS - 1);
  localparam logic [3:0] SECOND_HALF = 4'(COLUMNS);

  logic [3:0]         state;
  logic [3:0]         state_next;
  logic               state_change;
  logic               stepping;
  logic [4:0]         step;
  logic               step_clk;
  logic               second_pass;

  logic [6:0]         cell_columns;
  logic               row_empty;
  logic [8:0]         rows_for_row;
  logic [8:0]         rows_for_next_row;
  logic               row_ready;
  logic               next_row_ready;
  logic               level_ends;
  logic               last_in_row;
  logic               last_in_group;

  logic [7:0]         block_row;
  logic [6:0]         block_column;
  logic [2:0]         group_index;
  logic               half;
  logic [1:0]         half_free;
  logic [1:0]         half_claimed;
  logic               row_clk;
  logic               column_clk;
  logic               rows_read_clk;

  logic               row_skip;
  logic               row_begin;
  logic               claim;
  logic               rows_read_count;
  logic               drained;
  logic               group_decided;
  logic               offer_group;
  logic               offer_empty;

  logic               reading;
  logic               pass_start;
  logic               sum_start;
  logic               clipped_sum_start;
  logic               features_start;
  logic               features_done;

  logic               grant_taken;
  logic               cell_arrives;
  logic               request_next;
  logic [2:0]         cells_received;
  logic [1:0]         address_cell;
  logic [6:0]         address_column;
  logic [1:0]         address_row;
  logic               address_clk;

  logic [8:0][13:0]   cell_bins;
  logic [8:0][13:0]   staged;
  logic               staged_full;
  logic [1:0]         staged_step;
  logic [1:0]         staged_cell;
  logic               staged_clk;
  logic               feed;
  logic               last_feed;
  logic               cells_fed;

  logic [14:0]        clip;
  logic               clip_clk;
  logic               clip_first;
  logic               clip_last;

  logic               scale_operands;
  logic [3:0][13:0]   multiplier_b;
  logic [3:0][13:0]   multiplier_b_next;
  logic [3:0][27:0]   product;
  logic [1:0]         product_cell;
  logic [1:0]         product_step;
  logic               product_last_bin;
  logic               product_square;
  logic               product_final;
  logic               product_clk;

  logic [33:0]        accumulator;
  logic [33:0]        clip_addend;
  logic [33:0]        addend;
  logic [33:0]        accumulator_sum;
  logic               accumulator_enable;
  logic               accumulator_clk;

  logic               root_clear;
  logic [16:0]        root;
  logic [16:0]        remainder_next;
  logic               quotient_bit;
  logic [12:0]        quotient;
  logic [4:0]         shift;

  logic [3:0][27:0]   shifted;
  logic [3:0][7:0]    feature;
  logic [3:0][7:0]    quad_features;
  logic [2:0][7:0]    carried;
  logic               quad_complete;
  logic               write_clk;
  logic               entry_clk;
  logic               group_clk;

  // Level geometry
  assign cell_columns = cfg_width[9:3];
  assign row_empty = (cfg_width[9:4] == 6'd0);
  assign rows_for_row = {1'b0, block_row} + 9'd2;
  assign rows_for_next_row = {1'b0, block_row} + 9'd3;
  assign row_ready = ({1'b0, cell_rows_complete} >= rows_for_row)
                   | (cells_final & ({1'b0, level_cell_rows} >= rows_for_row));
  assign next_row_ready = ({1'b0, cell_rows_complete} >= rows_for_next_row)
                        | (cells_final & ({1'b0, level_cell_rows} >= rows_for_next_row));
  assign level_ends = cells_final & ({1'b0, level_cell_rows} < rows_for_next_row);
  assign last_in_row = (({1'b0, block_column} + 8'd2) == {1'b0, cell_columns});
  assign last_in_group = last_in_row | (group_index == LAST_INDEX);

  // Sequencer events
  assign row_skip = (state == STATE_ROW) & row_ready & row_empty;
  assign row_begin = (state == STATE_ROW) & row_ready & ~row_empty;
  assign offer_empty = (state == STATE_ROW) & ~row_ready & cells_final;
  assign claim = (state == STATE_CLAIM) & half_free[half];
  assign features_done = (state == STATE_FEATURES) & last_feed;
  assign drained = ~product_final;

  // The ring rows of a block row may be overwritten once block_rows_read counts
  // it, so the count waits for the last cell of the last pass of its last block.
  assign rows_read_count = row_skip
                         | ((state == STATE_FEATURES) & cell_arrives & (cells_received == 3'd3) & last_in_row);

  // The last group of a block row waits until the next block row is known to
  // exist or the level is known to end, because only the last group of the
  // level carries group_level_end.
  assign group_decided = ~last_in_row | next_row_ready | level_ends;
  assign offer_group = (state == STATE_GROUP) & drained & ~group_valid & group_decided;

  // Sequencer
  always_comb begin
    state_next = state;
    case (state)
      STATE_ROW: begin
        if (row_begin) begin
          state_next = STATE_CLAIM;
        end
        else if (offer_empty) begin
          state_next = STATE_FINAL;
        end
      end
      STATE_CLAIM: begin
        if (claim) begin
          state_next = STATE_SUM;
        end
      end
      STATE_SUM: begin
        if (cells_fed) begin
          state_next = STATE_ROOT;
        end
      end
      STATE_ROOT: begin
        if (step == 5'd16) begin
          state_next = second_pass ? STATE_DIVIDE : STATE_CLIP;
        end
      end
      STATE_CLIP: begin
        if (clip_last) begin
          state_next = STATE_CLIPPED_SUM;
        end
      end
      STATE_CLIPPED_SUM: begin
        if (cells_fed) begin
          state_next = STATE_ROOT;
        end
      end
      STATE_DIVIDE: begin
        if (step == 5'd12) begin
          state_next = STATE_FEATURES;
        end
      end
      STATE_FEATURES: begin
        if (features_done) begin
          state_next = last_in_group ? STATE_GROUP : STATE_SUM;
        end
      end
      STATE_GROUP: begin
        if (offer_group) begin
          if (!last_in_row) begin
            state_next = STATE_CLAIM;
          end
          else if (level_ends) begin
            state_next = STATE_FINAL;
          end
          else begin
            state_next = STATE_ROW;
          end
        end
      end
      STATE_FINAL: begin
        if (group_valid && group_ready) begin
          state_next = STATE_IDLE;
        end
      end
      default: begin
        state_next = state;
      end
    endcase
    if (level_start) begin
      state_next = STATE_ROW;
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      state <= STATE_IDLE;
    end
    else begin
      state <= state_next;
    end
  end

  assign normalizer_idle = (state == STATE_IDLE);

  // Pass starts
  assign state_change = (state_next != state);
  assign sum_start = state_change & (state_next == STATE_SUM);
  assign clipped_sum_start = state_change & (state_next == STATE_CLIPPED_SUM);
  assign features_start = state_change & (state_next == STATE_FEATURES);
  assign pass_start = sum_start | clipped_sum_start | features_start;
  assign reading = (state == STATE_SUM) | (state == STATE_CLIPPED_SUM) | (state == STATE_FEATURES);

  // Step within a state
  assign stepping = (state == STATE_ROOT) | (state == STATE_CLIP) | (state == STATE_DIVIDE);

  hog_clock_gate u_step_gate (
    .clk       (clk),
    .enable    (state_change | stepping),
    .scan_en   (scan_en),
    .gated_clk (step_clk)
  );

  always_ff @(posedge step_clk or negedge reset_n) begin
    if (!reset_n) begin
      step <= '0;
    end
    else if (state_change) begin
      step <= '0;
    end
    else begin
      step <= step + 5'd1;
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      second_pass <= 1'b0;
    end
    else if (sum_start) begin
      second_pass <= 1'b0;
    end
    else if (clip_last) begin
      second_pass <= 1'b1;
    end
  end

  // Block row
  hog_clock_gate u_row_gate (
    .clk       (clk),
    .enable    (level_start | row_skip | (offer_group & last_in_row)),
    .scan_en   (scan_en),
    .gated_clk (row_clk)
  );

  always_ff @(posedge row_clk or negedge reset_n) begin
    if (!reset_n) begin
      block_row <= '0;
    end
    else if (level_start) begin
      block_row <= '0;
    end
    else begin
      block_row <= block_row + 8'd1;
    end
  end

  // Block column and place in the group
  hog_clock_gate u_column_gate (
    .clk       (clk),
    .enable    (row_begin | (features_done & ~last_in_group) | offer_group),
    .scan_en   (scan_en),
    .gated_clk (column_clk)
  );

  always_ff @(posedge column_clk or negedge reset_n) begin
    if (!reset_n) begin
      block_column <= '0;
      group_index <= '0;
    end
    else if (row_begin) begin
      block_column <= '0;
      group_index <= '0;
    end
    else if (offer_group) begin
      block_column <= block_column + 7'd1;
      group_index <= '0;
    end
    else begin
      block_column <= block_column + 7'd1;
      group_index <= group_index + 3'd1;
    end
  end

  // Register-file halves
  assign half_claimed = claim ? (half ? 2'b10 : 2'b01) : 2'b00;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      half <= 1'b0;
      half_free <= 2'b11;
    end
    else if (level_start) begin
      half <= 1'b0;
      half_free <= 2'b11;
    end
    else begin
      half <= half ^ offer_group;
      half_free <= (half_free & ~half_claimed) | half_released;
    end
  end

  // Block rows read
  hog_clock_gate u_rows_read_gate (
    .clk       (clk),
    .enable    (level_start | rows_read_count),
    .scan_en   (scan_en),
    .gated_clk (rows_read_clk)
  );

  always_ff @(posedge rows_read_clk or negedge reset_n) begin
    if (!reset_n) begin
      block_rows_read <= '0;
    end
    else if (level_start) begin
      block_rows_read <= '0;
    end
    else begin
      block_rows_read <= block_rows_read + 8'd1;
    end
  end

  // Ring requests
  // A pass keeps one cell in flight. The next cell is asked for when the last
  // one arrives, so it can arrive no earlier than the clock in which the staged
  // cell feeds its last bin, whatever the read latency.
  assign grant_taken = ring_read_request & ring_read_grant;
  assign cell_arrives = reading & ring_read_valid;
  assign request_next = cell_arrives & (cells_received != 3'd3);

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      ring_read_request <= 1'b0;
      cells_received <= '0;
    end
    else if (level_start) begin
      ring_read_request <= 1'b0;
      cells_received <= '0;
    end
    else if (pass_start) begin
      ring_read_request <= 1'b1;
      cells_received <= '0;
    end
    else begin
      if (request_next) begin
        ring_read_request <= 1'b1;
      end
      else if (grant_taken) begin
        ring_read_request <= 1'b0;
      end
      if (cell_arrives) begin
        cells_received <= cells_received + 3'd1;
      end
    end
  end

  // Cells in the order (bx, by), (bx + 1, by), (bx, by + 1), (bx + 1, by + 1).
  // The first pass of the next block in a group starts in the clock that moves
  // block_column on, so its first address takes the next column.
  assign address_cell = pass_start ? 2'd0 : cells_received[1:0] + 2'd1;
  assign address_column = block_column + {6'd0, address_cell[0] | features_done};
  assign address_row = block_row[1:0] + {1'b0, address_cell[1]};

  hog_clock_gate u_address_gate (
    .clk       (clk),
    .enable    (pass_start | request_next),
    .scan_en   (scan_en),
    .gated_clk (address_clk)
  );

  always_ff @(posedge address_clk) begin
    ring_read_address <= {address_row, address_column};
  end

  // Staged cell
  // The cell is clipped as it arrives, then shifts down by four bins a clock,
  // so the multipliers always take bins 0 to 3: bins 0-3, 4-7, and bin 8 with
  // three zeros.
  for (genvar b = 0; b < 9; b++) begin : gen_bin
    logic [13:0] bin_value;

    assign bin_value = ring_read_data[14 * b +: 14];
    assign cell_bins[b] = ({1'b0, bin_value} <= clip) ? bin_value : clip[13:0];
  end

  assign feed = staged_full;
  assign staged_cell = cells_received[1:0] - 2'd1;
  assign last_feed = feed & (staged_step == 2'd2) & (staged_cell == 2'd3);

  hog_clock_gate u_staged_gate (
    .clk       (clk),
    .enable    (cell_arrives | feed),
    .scan_en   (scan_en),
    .gated_clk (staged_clk)
  );

  // The second operands of the multipliers load with the staged bins, so that
  // every multiplier runs from flops with no select in front of it.
  for (genvar j = 0; j < 4; j++) begin : gen_multiplier_b
    assign multiplier_b_next[j] = scale_operands ? {1'b0, quotient}
                                : cell_arrives   ? cell_bins[j]
                                :                  staged[j + 4];
  end

  always_ff @(posedge staged_clk) begin
    multiplier_b <= multiplier_b_next;
    for (int b = 0; b < 9; b++) begin
      if (cell_arrives) begin
        staged[b] <= cell_bins[b];
      end
      else if (b < 5) begin
        staged[b] <= staged[b + 4];
      end
      else begin
        staged[b] <= '0;
      end
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      staged_full <= 1'b0;
      staged_step <= '0;
      cells_fed <= 1'b0;
    end
    else if (level_start) begin
      staged_full <= 1'b0;
      staged_step <= '0;
      cells_fed <= 1'b0;
    end
    else begin
      if (cell_arrives) begin
        staged_full <= 1'b1;
        staged_step <= '0;
      end
      else if (feed) begin
        staged_full <= (staged_step != 2'd2);
        staged_step <= staged_step + 2'd1;
      end
      cells_fed <= (last_feed | cells_fed) & ~pass_start;
    end
  end

  // Clip level
  // The clip is at its maximum through the first pass, so that every value
  // passes unchanged. It is 0.2 * n1 = n1 * 0x3333 >> 16, built as
  // n1 * 3 * 0x1111 by three shifted additions in the accumulator.
  assign clip_first = (state == STATE_CLIP) & (step == 5'd0);
  assign clip_last = (state == STATE_CLIP) & (step == 5'd3);

  hog_clock_gate u_clip_gate (
    .clk       (clk),
    .enable    (sum_start | clip_last),
    .scan_en   (scan_en),
    .gated_clk (clip_clk)
  );

  always_ff @(posedge clip_clk) begin
    if (clip_last) begin
      clip <= accumulator_sum[30:16];
    end
    else begin
      clip <= '1;
    end
  end

  // Multipliers
  // The last pass multiplies by the reciprocal, the others square
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      scale_operands <= 1'b0;
    end
    else begin
      scale_operands <= (state_next == STATE_FEATURES);
    end
  end

  hog_clock_gate u_product_gate (
    .clk       (clk),
    .enable    (feed),
    .scan_en   (scan_en),
    .gated_clk (product_clk)
  );

  always_ff @(posedge product_clk) begin
    for (int j = 0; j < 4; j++) begin
      product[j] <= staged[j] * multiplier_b[j];
    end
    product_cell <= staged_cell;
    product_step <= staged_step;
  end

  assign product_last_bin = (product_step == 2'd2);

  // Pipeline flags
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      product_square <= 1'b0;
      product_final <= 1'b0;
      rf_write_enable <= 1'b0;
    end
    else begin
      product_square <= feed & ~scale_operands;
      product_final <= feed & scale_operands;
      rf_write_enable <= quad_complete;
    end
  end

  // Accumulator
  // It sums the squares of a pass (starting at 1 in the second pass), then
  // shifts its total into the square-root unit two bits a clock, then forms the
  // clip level from n1. After n2 it holds the divider's remainder (bits 29:13)
  // and quotient (bits 12:0), and the quotient stays there through the last pass.
  always_comb begin
    case (step[1:0])
      2'd1: clip_addend = {accumulator[32:0], 1'b0};
      2'd2: clip_addend = {accumulator[29:0], 4'd0};
      default: clip_addend = {accumulator[25:0], 8'd0};
    endcase
  end

  assign addend = product_square ? {6'd0, product[0]} : clip_addend;
  assign accumulator_sum = accumulator + addend
                         + ({34{product_square}} & {6'd0, product[1]})
                         + ({34{product_square}} & {6'd0, product[2]})
                         + ({34{product_square}} & {6'd0, product[3]});
  assign accumulator_enable = sum_start | clipped_sum_start | product_square
                            | (state == STATE_ROOT) | (state == STATE_CLIP) | (state == STATE_DIVIDE);

  hog_clock_gate u_accumulator_gate (
    .clk       (clk),
    .enable    (accumulator_enable),
    .scan_en   (scan_en),
    .gated_clk (accumulator_clk)
  );

  always_ff @(posedge accumulator_clk) begin
    if (sum_start | clipped_sum_start) begin
      accumulator <= {33'd0, clipped_sum_start};
    end
    else if (state == STATE_ROOT) begin
      accumulator <= {accumulator[31:0], 2'b00};
    end
    else if (clip_first) begin
      accumulator <= {17'd0, root};
    end
    else if (state == STATE_DIVIDE) begin
      accumulator <= {4'd0, remainder_next, accumulator[11:0], quotient_bit};
    end
    else begin
      accumulator <= accumulator_sum;
    end
  end

  // Square root, n1 after the first pass and n2 after the second
  // The root is cleared when the first cell of a sum arrives, because n2 sets
  // the feature shift until the last features of the block have left.
  assign root_clear = cell_arrives & (cells_received == 3'd0) & (state != STATE_FEATURES);

  hog_isqrt u_isqrt (
    .clk          (clk),
    .scan_en      (scan_en),
    .clear        (root_clear),
    .step         (state == STATE_ROOT),
    .operand_pair (accumulator[33:32]),
    .root         (root)
  );

  // Reciprocal of n2
  hog_reciprocal u_reciprocal (
    .divisor        (root),
    .first          (step == 5'd0),
    .remainder      (accumulator[29:13]),
    .remainder_next (remainder_next),
    .quotient_bit   (quotient_bit),
    .shift          (shift)
  );

  assign quotient = accumulator[12:0];

  // Features
  // w * r >> (L + 3) is at most 256, which saturates to 255
  for (genvar j = 0; j < 4; j++) begin : gen_feature
    assign shifted[j] = product[j] >> shift;
    assign feature[j] = (|shifted[j][27:8]) ? 8'hff : shifted[j][7:0];
  end

  // Quads of features
  // Cells 0 to c - 1 give 9 * c features, c more than whole quads, so every quad
  // written while cell c streams begins with c features carried from an earlier
  // clock. The last bin of cell c is carried as feature c, except that of cell
  // 3, which completes the block's last quad.
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      if (i < int'(product_cell)) begin
        quad_features[i] = carried[i];
      end
      else begin
        quad_features[i] = feature[i - int'(product_cell)];
      end
    end
  end

  assign quad_complete = product_final & (~product_last_bin | (product_cell == 2'd3));

  for (genvar i = 0; i < 3; i++) begin : gen_carried
    logic       carry_enable;
    logic       carry_clk;
    logic [7:0] carry_feature;
    logic [7:0] carried_byte;

    assign carry_enable = product_final
                        & (product_last_bin ? (product_cell == 2'(i)) : (product_cell > 2'(i)));

    always_comb begin
      carry_feature = feature[0];
      for (int c = i + 1; c < 4; c++) begin
        if (!product_last_bin && product_cell == 2'(c)) begin
          carry_feature = feature[4 + i - c];
        end
      end
    end

    hog_clock_gate u_carry_gate (
      .clk       (clk),
      .enable    (carry_enable),
      .scan_en   (scan_en),
      .gated_clk (carry_clk)
    );

    always_ff @(posedge carry_clk) begin
      carried_byte <= carry_feature;
    end

    assign carried[i] = carried_byte;
  end

  hog_clock_gate u_write_gate (
    .clk       (clk),
    .enable    (quad_complete),
    .scan_en   (scan_en),
    .gated_clk (write_clk)
  );

  always_ff @(posedge write_clk) begin
    rf_write_data <= quad_features;
    if ((product_cell == 2'd0) && (product_step == 2'd0)) begin
      rf_write_quad <= '0;
    end
    else begin
      rf_write_quad <= rf_write_quad + 4'd1;
    end
  end

  hog_clock_gate u_entry_gate (
    .clk       (clk),
    .enable    (features_start),
    .scan_en   (scan_en),
    .gated_clk (entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    rf_write_entry <= half ? SECOND_HALF + {1'b0, group_index} : {1'b0, group_index};
  end

  // Group offer
  hog_clock_gate u_group_gate (
    .clk       (clk),
    .enable    (offer_group | offer_empty),
    .scan_en   (scan_en),
    .gated_clk (group_clk)
  );

  always_ff @(posedge group_clk) begin
    group_half <= half;
    group_by <= block_row[6:0];
    if (offer_empty) begin
      group_count <= '0;
      group_bx <= '0;
      group_level_end <= 1'b1;
    end
    else begin
      group_count <= group_index + 3'd1;
      group_bx <= block_column - {4'd0, group_index};
      group_level_end <= last_in_row & level_ends;
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      group_valid <= 1'b0;
    end
    else if (level_start) begin
      group_valid <= 1'b0;
    end
    else if (offer_group | offer_empty) begin
      group_valid <= 1'b1;
    end
    else if (group_ready) begin
      group_valid <= 1'b0;
    end
  end

endmodule
