// Normalizes one block position at a time, in raster order. The four cells are
// read from the histogram ring into a store of nine quads, which rotates through
// the four multipliers three times: for the sum of squares, the clipped sum of
// squares and the final products, with the square-root and reciprocal units in
// between. Blocks fill the two register-file halves in turn, in groups of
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
  localparam logic [3:0] STATE_REQUEST = 4'd3;
  localparam logic [3:0] STATE_READ = 4'd4;
  localparam logic [3:0] STATE_SQUARE = 4'd5;
  localparam logic [3:0] STATE_ROOT = 4'd6;
  localparam logic [3:0] STATE_CLIP = 4'd7;
  localparam logic [3:0] STATE_SCALE = 4'd8;
  localparam logic [3:0] STATE_DIVIDE = 4'd9;
  localparam logic [3:0] STATE_WRITE = 4'd10;
  localparam logic [3:0] STATE_GROUP = 4'd11;
  localparam logic [3:0] STATE_FINAL = 4'd12;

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
  logic               cell_arrives;
  logic               cells_done;
  logic               rows_read_count;
  logic               write_done;
  logic               drained;
  logic               group_decided;
  logic               offer_group;
  logic               offer_empty;

  logic               grant_taken;
  logic [1:0]         cells_sent;
  logic [1:0]         cells_received;
  logic [1:0]         address_cell;
  logic [6:0]         address_column;
  logic [1:0]         address_row;
  logic               address_clk;

  logic [35:0][13:0]  values;
  logic               feed;

  logic [14:0]        clip;
  logic               clip_clk;
  logic               square_first;
  logic               clip_first;
  logic               clip_last;

  logic [3:0][13:0]   operand;
  logic               operand_square;
  logic               operand_product;
  logic               operand_clk;
  logic [3:0][13:0]   multiplier_b;
  logic [3:0][27:0]   product;
  logic               product_square;
  logic               product_final;
  logic               product_clk;
  logic [28:0]        pair_low;
  logic [28:0]        pair_high;
  logic               pair_valid;
  logic               pair_clk;
  logic [29:0]        quad_sum;
  logic               quad_valid;
  logic               quad_clk;

  logic [33:0]        accumulator;
  logic [33:0]        clip_addend;
  logic [33:0]        addend;
  logic [33:0]        accumulator_sum;
  logic               accumulator_enable;
  logic               accumulator_clk;

  logic [16:0]        root;
  logic [12:0]        quotient;
  logic [4:0]         shift;

  logic [3:0][27:0]   shifted;
  logic [3:0][7:0]    feature;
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
  assign grant_taken = ring_read_request & ring_read_grant;
  assign cell_arrives = (state == STATE_READ) & ring_read_valid;
  assign cells_done = cell_arrives & (cells_received == 2'd3);
  assign rows_read_count = row_skip | (cells_done & last_in_row);
  assign write_done = (state == STATE_WRITE) & (step == 5'd8);
  assign drained = ~(operand_product | product_final);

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
          state_next = STATE_REQUEST;
        end
      end
      STATE_REQUEST: begin
        state_next = STATE_READ;
      end
      STATE_READ: begin
        if (cells_done) begin
          state_next = STATE_SQUARE;
        end
      end
      STATE_SQUARE: begin
        if (step == 5'd12) begin
          state_next = STATE_ROOT;
        end
      end
      STATE_ROOT: begin
        if (step == 5'd16) begin
          state_next = second_pass ? STATE_SCALE : STATE_CLIP;
        end
      end
      STATE_CLIP: begin
        if (clip_last) begin
          state_next = STATE_SQUARE;
        end
      end
      STATE_SCALE: begin
        state_next = STATE_DIVIDE;
      end
      STATE_DIVIDE: begin
        if (step == 5'd12) begin
          state_next = STATE_WRITE;
        end
      end
      STATE_WRITE: begin
        if (write_done) begin
          state_next = last_in_group ? STATE_GROUP : STATE_REQUEST;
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

  // Step within a state
  assign state_change = (state_next != state);
  assign stepping = (state == STATE_SQUARE) | (state == STATE_ROOT) | (state == STATE_CLIP)
                  | (state == STATE_DIVIDE) | (state == STATE_WRITE);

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
    else if (cells_done) begin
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
    .enable    (row_begin | (write_done & ~last_in_group) | offer_group),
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
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      ring_read_request <= 1'b0;
      cells_sent <= '0;
      cells_received <= '0;
    end
    else if (level_start) begin
      ring_read_request <= 1'b0;
      cells_sent <= '0;
      cells_received <= '0;
    end
    else if (state == STATE_REQUEST) begin
      ring_read_request <= 1'b1;
      cells_sent <= '0;
      cells_received <= '0;
    end
    else begin
      if (grant_taken) begin
        ring_read_request <= (cells_sent != 2'd3);
        cells_sent <= cells_sent + 2'd1;
      end
      if (cell_arrives) begin
        cells_received <= cells_received + 2'd1;
      end
    end
  end

  // Cells in the order (bx, by), (bx + 1, by), (bx, by + 1), (bx + 1, by + 1)
  assign address_cell = (state == STATE_REQUEST) ? 2'd0 : cells_sent + 2'd1;
  assign address_column = block_column + {6'd0, address_cell[0]};
  assign address_row = block_row[1:0] + {1'b0, address_cell[1]};

  hog_clock_gate u_address_gate (
    .clk       (clk),
    .enable    ((state == STATE_REQUEST) | grant_taken),
    .scan_en   (scan_en),
    .gated_clk (address_clk)
  );

  always_ff @(posedge address_clk) begin
    ring_read_address <= {address_row, address_column};
  end

  // Block values
  // Value f of the block sits at position f while the store is at rest. Each
  // pass rotates it by one quad a clock for nine clocks, so quad 0 meets the
  // multipliers in turn and the store ends where it started.
  assign feed = ((state == STATE_SQUARE) | (state == STATE_WRITE)) & (step < 5'd9);

  for (genvar c = 0; c < 4; c++) begin : gen_cell
    logic cell_enable;
    logic cell_clk;

    assign cell_enable = feed | (cell_arrives & (cells_received == 2'(c)));

    hog_clock_gate u_cell_gate (
      .clk       (clk),
      .enable    (cell_enable),
      .scan_en   (scan_en),
      .gated_clk (cell_clk)
    );

    for (genvar b = 0; b < 9; b++) begin : gen_bin
      logic [13:0] bin_value;

      always_ff @(posedge cell_clk) begin
        if (feed) begin
          bin_value <= values[(9 * c + b + 4) % 36];
        end
        else begin
          bin_value <= ring_read_data[14 * b +: 14];
        end
      end

      assign values[9 * c + b] = bin_value;
    end
  end

  // Clip level
  // The clip is at its maximum through the first pass, so that every value
  // passes unchanged. It is 0.2 * n1 = n1 * 0x3333 >> 16, built as
  // n1 * 3 * 0x1111 by three shifted additions in the accumulator.
  assign square_first = (state == STATE_SQUARE) & (step == 5'd0);
  assign clip_first = (state == STATE_CLIP) & (step == 5'd0);
  assign clip_last = (state == STATE_CLIP) & (step == 5'd3);

  hog_clock_gate u_clip_gate (
    .clk       (clk),
    .enable    ((state == STATE_REQUEST) | clip_last),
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

  // Operand registers
  hog_clock_gate u_operand_gate (
    .clk       (clk),
    .enable    (feed),
    .scan_en   (scan_en),
    .gated_clk (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    for (int j = 0; j < 4; j++) begin
      operand[j] <= ({1'b0, values[j]} <= clip) ? values[j] : clip[13:0];
    end
  end

  // Multipliers
  for (genvar j = 0; j < 4; j++) begin : gen_multiplier_b
    assign multiplier_b[j] = operand_product ? {1'b0, quotient} : operand[j];
  end

  hog_clock_gate u_product_gate (
    .clk       (clk),
    .enable    (operand_square | operand_product),
    .scan_en   (scan_en),
    .gated_clk (product_clk)
  );

  always_ff @(posedge product_clk) begin
    for (int j = 0; j < 4; j++) begin
      product[j] <= operand[j] * multiplier_b[j];
    end
  end

  // Pipeline flags
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      operand_square <= 1'b0;
      operand_product <= 1'b0;
      product_square <= 1'b0;
      product_final <= 1'b0;
      pair_valid <= 1'b0;
      quad_valid <= 1'b0;
      rf_write_enable <= 1'b0;
    end
    else begin
      operand_square <= feed & (state == STATE_SQUARE);
      operand_product <= feed & (state == STATE_WRITE);
      product_square <= operand_square;
      product_final <= operand_product;
      pair_valid <= product_square;
      quad_valid <= pair_valid;
      rf_write_enable <= product_final;
    end
  end

  // Adder tree
  hog_clock_gate u_pair_gate (
    .clk       (clk),
    .enable    (product_square),
    .scan_en   (scan_en),
    .gated_clk (pair_clk)
  );

  always_ff @(posedge pair_clk) begin
    pair_low <= {1'b0, product[0]} + {1'b0, product[1]};
    pair_high <= {1'b0, product[2]} + {1'b0, product[3]};
  end

  hog_clock_gate u_quad_gate (
    .clk       (clk),
    .enable    (pair_valid),
    .scan_en   (scan_en),
    .gated_clk (quad_clk)
  );

  always_ff @(posedge quad_clk) begin
    quad_sum <= {1'b0, pair_low} + {1'b0, pair_high};
  end

  // Accumulator
  // It sums the squares of a pass (starting at 1 in the second pass), then
  // shifts its total into the square-root unit two bits a clock, then forms the
  // clip level from n1.
  always_comb begin
    case (step[1:0])
      2'd1: clip_addend = {accumulator[32:0], 1'b0};
      2'd2: clip_addend = {accumulator[29:0], 4'd0};
      default: clip_addend = {accumulator[25:0], 8'd0};
    endcase
  end

  assign addend = quad_valid ? {4'd0, quad_sum} : clip_addend;
  assign accumulator_sum = accumulator + addend;
  assign accumulator_enable = square_first | quad_valid | (state == STATE_ROOT)
                            | (state == STATE_CLIP);

  hog_clock_gate u_accumulator_gate (
    .clk       (clk),
    .enable    (accumulator_enable),
    .scan_en   (scan_en),
    .gated_clk (accumulator_clk)
  );

  always_ff @(posedge accumulator_clk) begin
    if (square_first) begin
      accumulator <= {33'd0, second_pass};
    end
    else if (state == STATE_ROOT) begin
      accumulator <= {accumulator[31:0], 2'b00};
    end
    else if (clip_first) begin
      accumulator <= {17'd0, root};
    end
    else begin
      accumulator <= accumulator_sum;
    end
  end

  // Square root, n1 after the first pass and n2 after the second
  hog_isqrt u_isqrt (
    .clk          (clk),
    .scan_en      (scan_en),
    .clear        (square_first),
    .step         (state == STATE_ROOT),
    .operand_pair (accumulator[33:32]),
    .root         (root)
  );

  // Reciprocal of n2
  hog_reciprocal u_reciprocal (
    .clk      (clk),
    .scan_en  (scan_en),
    .load     (state == STATE_SCALE),
    .step     (state == STATE_DIVIDE),
    .divisor  (root),
    .quotient (quotient),
    .shift    (shift)
  );

  // Features
  // w * r >> (L + 3) is at most 256, which saturates to 255
  for (genvar j = 0; j < 4; j++) begin : gen_feature
    assign shifted[j] = product[j] >> shift;
    assign feature[j] = (|shifted[j][27:8]) ? 8'hff : shifted[j][7:0];
  end

  hog_clock_gate u_write_gate (
    .clk       (clk),
    .enable    (product_final),
    .scan_en   (scan_en),
    .gated_clk (write_clk)
  );

  always_ff @(posedge write_clk) begin
    rf_write_data <= feature;
    rf_write_quad <= rf_write_enable ? rf_write_quad + 4'd1 : 4'd0;
  end

  hog_clock_gate u_entry_gate (
    .clk       (clk),
    .enable    ((state == STATE_WRITE) & (step == 5'd0)),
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
