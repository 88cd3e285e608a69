// Steps each group of blocks through the 105 offsets of a window in the order
// o = 7 * oy + ox, nine quads an offset and one quad a clock, and starts a
// waiting group in the clock after the last quad of the one before. Each quad
// reads its weights from W, selects the quad of every column's entry in the
// register file and broadcasts the weight quad to the columns. At the end of
// every offset the windows that its blocks update are described to the
// partial-sum unit. The last offset of a group, the only one that completes
// windows, starts only when the record FIFO has room for all its records.
module hog_scheduler #(
  parameter int COLUMNS = 4
) (
  input  logic                                      clk,
  input  logic                                      reset_n,
  input  logic                                      scan_en,

  input  logic [9:0]                                cfg_width,

  input  logic                                      group_valid,
  output logic                                      group_ready,
  input  logic                                      group_half,
  input  logic [2:0]                                group_count,
  input  logic [6:0]                                group_bx,
  input  logic [6:0]                                group_by,
  input  logic                                      group_level_end,
  output logic [1:0]                                half_released,

  output logic                                      w_enable,
  output logic [8:0]                                w_address,
  input  logic [63:0]                               w_read_data,

  output logic [COLUMNS-1:0][$clog2(2*COLUMNS)-1:0] read_entry,
  output logic [3:0]                                read_quad,
  output logic [31:0]                               weight,
  output logic                                      accumulate,

  input  logic                                      record_room,
  output logic                                      dot_valid,
  output logic                                      step_first,
  output logic                                      step_last,
  output logic                                      step_level_end,
  output logic [7:0]                                step_window_x,
  output logic [6:0]                                step_window_y,
  output logic [8:0]                                step_word,
  output logic [COLUMNS-1:0]                        step_mask,

  output logic                                      busy
);

  localparam int ENTRY_BITS = $clog2(2 * COLUMNS);
  localparam int STAGES = 5;

  logic              pending_valid;
  logic              pending_half;
  logic [2:0]        pending_count;
  logic [6:0]        pending_bx;
  logic [6:0]        pending_by;
  logic              pending_level_end;
  logic              group_accept;
  logic              pending_clk;

  logic              current_valid;
  logic              current_half;
  logic [2:0]        current_count;
  logic [6:0]        current_bx;
  logic              current_level_end;
  logic              current_clk;

  logic [3:0]        quad;
  logic [2:0]        offset_x;
  logic [3:0]        offset_y;
  logic [9:0]        quad_index;
  logic signed [7:0] window_x;
  logic signed [7:0] window_y;
  logic [3:0]        ring_row;
  logic [8:0]        row_base;
  logic              counter_clk;

  logic              quad_last;
  logic              offset_x_last;
  logic              offset_last;
  logic              wait_for_room;
  logic              issue;
  logic              step_done;
  logic              group_done;
  logic              start;
  logic              weight_read;

  logic [4:0]        by_digit_sum;
  logic [3:0]        start_ring;
  logic [8:0]        start_row_base;

  logic signed [8:0] window_x_last;
  logic [8:0]        word_column;
  logic [COLUMNS-1:0] mask_next;
  logic              step_clk;

  logic [STAGES-1:0] stage_valid;
  logic [STAGES-1:0] stage_first;
  logic [STAGES-1:0] stage_last;
  logic [1:0]        stage_release;
  logic [1:0][3:0]   stage_quad;
  logic [1:0]        stage_half;
  logic [2:0]        stage_parity;
  logic              dot_last;
  logic              weight_clk;

  // Group handshake
  assign group_ready = ~pending_valid;
  assign group_accept = group_valid & ~pending_valid;

  hog_clock_gate u_pending_gate (
    .clk       (clk),
    .enable    (group_accept),
    .scan_en   (scan_en),
    .gated_clk (pending_clk)
  );

  always_ff @(posedge pending_clk) begin
    pending_half <= group_half;
    pending_count <= group_count;
    pending_bx <= group_bx;
    pending_by <= group_by;
    pending_level_end <= group_level_end;
  end

  // Issue of one quad a clock
  assign quad_last = quad == 4'd8;
  assign offset_x_last = offset_x == 3'd6;
  assign offset_last = offset_x_last & (offset_y == 4'd14);
  assign wait_for_room = offset_last & (quad == 4'd0) & ~record_room;
  assign issue = current_valid & ~wait_for_room;
  assign step_done = issue & quad_last;
  assign group_done = step_done & offset_last;
  assign start = pending_valid & (~current_valid | group_done);

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      pending_valid <= 1'b0;
      current_valid <= 1'b0;
    end
    else begin
      pending_valid <= group_accept | (pending_valid & ~start);
      current_valid <= start | (current_valid & ~group_done);
    end
  end

  // Current group
  hog_clock_gate u_current_gate (
    .clk       (clk),
    .enable    (start),
    .scan_en   (scan_en),
    .gated_clk (current_clk)
  );

  always_ff @(posedge current_clk) begin
    current_half <= pending_half;
    current_count <= pending_count;
    current_bx <= pending_bx;
    current_level_end <= pending_level_end;
  end

  // Ring row of the block row in P0 and P1, with 16 = 1 modulo 15
  assign by_digit_sum = 5'(pending_by[6:4]) + 5'(pending_by[3:0]);
  assign start_ring = (by_digit_sum >= 5'd15) ? 4'(by_digit_sum - 5'd15) : by_digit_sum[3:0];
  assign start_row_base = 9'(start_ring) * 9'd29;

  // Offset counters
  hog_clock_gate u_counter_gate (
    .clk       (clk),
    .enable    (issue | start),
    .scan_en   (scan_en),
    .gated_clk (counter_clk)
  );

  always_ff @(posedge counter_clk or negedge reset_n) begin
    if (!reset_n) begin
      quad <= 4'd0;
      offset_x <= 3'd0;
      offset_y <= 4'd0;
      quad_index <= 10'd0;
      window_x <= 8'sd0;
      window_y <= 8'sd0;
      ring_row <= 4'd0;
      row_base <= 9'd0;
    end
    else if (start) begin
      quad <= 4'd0;
      offset_x <= 3'd0;
      offset_y <= 4'd0;
      quad_index <= 10'd0;
      window_x <= {1'b0, pending_bx};
      window_y <= {1'b0, pending_by};
      ring_row <= start_ring;
      row_base <= start_row_base;
    end
    else begin
      quad <= quad_last ? 4'd0 : quad + 4'd1;
      quad_index <= quad_index + 10'd1;
      if (quad_last) begin
        offset_x <= offset_x_last ? 3'd0 : offset_x + 3'd1;
        window_x <= offset_x_last ? {1'b0, current_bx} : window_x - 8'sd1;
      end
      if (quad_last & offset_x_last) begin
        offset_y <= offset_y + 4'd1;
        window_y <= window_y - 8'sd1;
        ring_row <= (ring_row == 4'd0) ? 4'd14 : ring_row - 4'd1;
        row_base <= (ring_row == 4'd0) ? 9'd406 : row_base - 9'd29;
      end
    end
  end

  // Windows of the offset
  // Column k updates window (window_x + k, window_y) when that window exists
  // in the level's width and row 0 or below. Rows below the last window row
  // are updated but never completed.
  always_ff @(posedge clk) begin
    window_x_last <= 9'(cfg_width[9:3]) - 9'sd8;
  end

  assign word_column = 9'(window_x >>> 2);

  for (genvar column = 0; column < COLUMNS; column++) begin : gen_mask
    logic signed [8:0] column_x;

    assign column_x = 9'(window_x) + 9'(column);
    assign mask_next[column] = (column < current_count) & ~window_y[7] & ~column_x[8]
                             & (column_x <= window_x_last);
  end

  hog_clock_gate u_step_gate (
    .clk       (clk),
    .enable    (step_done),
    .scan_en   (scan_en),
    .gated_clk (step_clk)
  );

  always_ff @(posedge step_clk or negedge reset_n) begin
    if (!reset_n) begin
      step_first <= 1'b0;
      step_last <= 1'b0;
      step_level_end <= 1'b0;
      step_mask <= '0;
    end
    else begin
      step_first <= (offset_x == 3'd0) & (offset_y == 4'd0);
      step_last <= offset_last;
      step_level_end <= offset_last & current_level_end;
      step_mask <= mask_next;
    end
  end

  always_ff @(posedge step_clk) begin
    step_window_x <= window_x;
    step_window_y <= window_y[6:0];
    step_word <= row_base + word_column;
  end

  // W reads
  // A 64-bit word holds quads 2m and 2m + 1, so even quads read it. The
  // address is zero while no read is made, so that it can be ORed with the
  // configuration writes.
  assign weight_read = issue & ~quad_index[0];

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      w_enable <= 1'b0;
      w_address <= 9'd0;
    end
    else begin
      w_enable <= weight_read;
      w_address <= weight_read ? quad_index[9:1] : 9'd0;
    end
  end

  // Quad pipeline
  // A quad issued in clock t reads W in t + 1, loads the read-address registers
  // at the end of t + 2, and meets its weights in the operand registers in
  // t + 4. Products, sum and accumulator follow, so the dot product of an
  // offset is in the accumulators in t + 7 after its last quad, with dot_valid.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      stage_valid <= '0;
      stage_first <= '0;
      stage_last <= '0;
      stage_release <= '0;
      half_released <= 2'b00;
      accumulate <= 1'b0;
      dot_last <= 1'b0;
      dot_valid <= 1'b0;
    end
    else begin
      stage_valid <= {stage_valid[STAGES-2:0], issue};
      stage_first <= {stage_first[STAGES-2:0], issue & (quad == 4'd0)};
      stage_last <= {stage_last[STAGES-2:0], step_done};
      stage_release <= {stage_release[0], group_done};
      half_released <= {stage_release[1] & stage_half[1], stage_release[1] & ~stage_half[1]};
      accumulate <= stage_valid[STAGES-2] & ~stage_first[STAGES-2];
      dot_last <= stage_last[STAGES-1];
      dot_valid <= dot_last;
    end
  end

  always_ff @(posedge clk) begin
    stage_quad <= {stage_quad[0], quad};
    stage_half <= {stage_half[0], current_half};
    stage_parity <= {stage_parity[1:0], quad_index[0]};
  end

  // Register-file read addresses
  for (genvar column = 0; column < COLUMNS; column++) begin : gen_entry
    assign read_entry[column] = stage_half[1] ? ENTRY_BITS'(COLUMNS + column) : ENTRY_BITS'(column);
  end

  assign read_quad = stage_quad[1];

  // Weight register, broadcast to every column
  hog_clock_gate u_weight_gate (
    .clk       (clk),
    .enable    (stage_valid[2]),
    .scan_en   (scan_en),
    .gated_clk (weight_clk)
  );

  always_ff @(posedge weight_clk) begin
    weight <= stage_parity[2] ? w_read_data[63:32] : w_read_data[31:0];
  end

  assign busy = pending_valid | current_valid | (|stage_valid) | dot_last | dot_valid;

endmodule
