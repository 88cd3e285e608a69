// Adds the dot products of every offset into the window sums in P0 (even
// window columns) and P1 (odd). The windows of one offset are consecutive, so
// in each bank they fall in at most two neighbouring words, and every word is
// updated by one read-modify-write that carries all its updates, at most one a
// half. The offset that completes windows compares each score with the
// threshold and pushes the records into the FIFO in window-column order, and
// after the last offset of a level the end-of-level record is requested.
module hog_partial_sums #(
  parameter int COLUMNS = 4
) (
  input  logic                         clk,
  input  logic                         reset_n,
  input  logic                         scan_en,

  input  logic [27:0]                  cfg_threshold,
  input  logic [2:0]                   cfg_level,

  input  logic                         dot_valid,
  input  logic [COLUMNS-1:0][27:0]     dot_product,
  input  logic                         step_first,
  input  logic                         step_last,
  input  logic                         step_level_end,
  input  logic [7:0]                   step_window_x,
  input  logic [6:0]                   step_window_y,
  input  logic [8:0]                   step_word,
  input  logic [COLUMNS-1:0]           step_mask,

  output logic [1:0]                   partial_enable,
  output logic                         partial_write,
  output logic [8:0]                   partial_address,
  output logic [1:0][63:0]             partial_write_data,
  input  logic [1:0][63:0]             partial_read_data,

  output logic                         record_push,
  output logic [63:0]                  record_data,
  input  logic [3:0]                   fifo_count,
  output logic                         record_room,

  output logic                         end_request,
  output logic [15:0]                  record_count,
  input  logic                         end_accept,

  output logic                         busy
);

  // Read word 0, read word 1, add word 0, add word 1, scores of word 1, then one push a column
  localparam int PHASES = COLUMNS + 4;
  localparam int FIFO_ENTRIES = 8;

  logic [PHASES:1]              phase;
  logic                         held_first;
  logic                         held_last;
  logic                         held_level_end;
  logic [COLUMNS-1:0]           held_mask;
  logic [COLUMNS-1:0][3:0]      column_half;
  logic [COLUMNS-1:0]           column_second;
  logic [7:0]                   slot_valid;
  logic [7:0]                   slot_valid_next;
  logic [8:0]                   held_word;
  logic [6:0]                   held_window_y;
  logic                         step_clk;

  logic                         add_phase;
  logic [1:0]                   enable_next;
  logic                         write_next;
  logic [1:0]                   words_first;
  logic [1:0]                   words_second;

  logic                         operand_load;
  logic                         operand_clk;
  logic [3:0][27:0]             half_sum;
  logic [3:0][27:0]             half_new;
  logic [1:0][55:0]             write_halves;
  logic                         write_clk;

  logic [COLUMNS-1:0][27:0]     dot_hold;

  logic [COLUMNS-1:0]           detect;
  logic [COLUMNS-1:0]           push_select;
  logic [27:0]                  push_score;
  logic [7:0]                   record_x;
  logic                         record_x_clk;
  logic                         count_clk;

  // Offset phases
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      phase <= '0;
    end
    else begin
      phase <= {phase[PHASES-1:1], dot_valid};
    end
  end

  // Update slots
  // Slot t = 4 * word + 2 * half + bank of the pair of words holds window
  // step_window_x + t - offset, where offset is step_window_x modulo 4.
  always_comb begin
    slot_valid_next = 8'd0;
    for (int column = 0; column < COLUMNS; column++) begin
      slot_valid_next[3'(step_window_x[1:0]) + 3'(column)] = step_mask[column];
    end
  end

  // Offset capture
  hog_clock_gate u_step_gate (
    .clk       (clk),
    .enable    (dot_valid),
    .scan_en   (scan_en),
    .gated_clk (step_clk)
  );

  always_ff @(posedge step_clk or negedge reset_n) begin
    if (!reset_n) begin
      held_first <= 1'b0;
      held_last <= 1'b0;
      held_level_end <= 1'b0;
      held_mask <= '0;
      slot_valid <= 8'd0;
    end
    else begin
      held_first <= step_first;
      held_last <= step_last;
      held_level_end <= step_level_end;
      held_mask <= step_mask;
      slot_valid <= slot_valid_next;
    end
  end

  always_ff @(posedge step_clk) begin
    held_word <= step_word;
    held_window_y <= step_window_y;
  end

  // Slot of every column, one-hot half and word, to keep the selects local
  for (genvar column = 0; column < COLUMNS; column++) begin : gen_slot
    logic [2:0] slot;

    assign slot = 3'(step_window_x[1:0]) + 3'(column);

    always_ff @(posedge step_clk) begin
      column_half[column] <= 4'(1) << slot[1:0];
      column_second[column] <= slot[2];
    end
  end

  // Bank requests
  // Reads go out one and two clocks after dot_valid and their words come back
  // in phases 3 and 4, which write them in the clock after.
  assign add_phase = phase[3] | phase[4];
  assign words_first = {slot_valid[1] | slot_valid[3], slot_valid[0] | slot_valid[2]};
  assign words_second = {slot_valid[5] | slot_valid[7], slot_valid[4] | slot_valid[6]};

  always_comb begin
    enable_next = 2'b00;
    write_next = 1'b0;
    if (dot_valid) begin
      enable_next = {slot_valid_next[1] | slot_valid_next[3], slot_valid_next[0] | slot_valid_next[2]};
    end
    if (phase[1]) begin
      enable_next = words_second;
    end
    if (phase[3]) begin
      enable_next = words_first;
      write_next = 1'b1;
    end
    if (phase[4]) begin
      enable_next = words_second;
      write_next = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      partial_enable <= 2'b00;
      partial_write <= 1'b0;
      partial_address <= 9'd0;
    end
    else begin
      partial_enable <= enable_next;
      partial_write <= write_next;
      partial_address <= dot_valid ? step_word : held_word + 9'(phase[1] | phase[4]);
    end
  end

  // Half adders
  // Half h of bank b is slot 2h + b of the word in hand. Its dot product and
  // the choice of its new value are registered one clock ahead, in phases 2
  // and 3, so that the read data meets only the adder and one AND-OR. A window
  // is first written with the dot product alone, and a half without an update
  // is written back as it was read.
  assign operand_load = phase[2] | phase[3];

  hog_clock_gate u_operand_gate (
    .clk       (clk),
    .enable    (operand_load),
    .scan_en   (scan_en),
    .gated_clk (operand_clk)
  );

  for (genvar half_slot = 0; half_slot < 4; half_slot++) begin : gen_half
    logic [COLUMNS-1:0] half_column;
    logic [27:0]        half_dot;
    logic               half_valid;
    logic [27:0]        operand;
    logic               take_sum;
    logic               take_dot;
    logic               take_read;
    logic [27:0]        half_read;

    for (genvar column = 0; column < COLUMNS; column++) begin : gen_column
      assign half_column[column] = column_half[column][half_slot] & (column_second[column] == phase[3]);
    end

    always_comb begin
      half_dot = 28'd0;
      for (int column = 0; column < COLUMNS; column++) begin
        half_dot = half_dot | (dot_hold[column] & {28{half_column[column]}});
      end
    end

    assign half_valid = slot_valid[{phase[3], 2'(half_slot)}];

    always_ff @(posedge operand_clk) begin
      operand <= half_dot;
      take_sum <= half_valid & ~held_first;
      take_dot <= half_valid & held_first;
      take_read <= ~half_valid;
    end

    assign half_read = partial_read_data[half_slot % 2][32 * (half_slot / 2) +: 28];
    assign half_sum[half_slot] = half_read + operand;
    assign half_new[half_slot] = (half_sum[half_slot] & {28{take_sum}}) | (operand & {28{take_dot}})
                               | (half_read & {28{take_read}});
  end

  // Write data, bits 31:28 and 63:60 zero
  hog_clock_gate u_write_gate (
    .clk       (clk),
    .enable    (add_phase),
    .scan_en   (scan_en),
    .gated_clk (write_clk)
  );

  for (genvar bank = 0; bank < 2; bank++) begin : gen_bank
    always_ff @(posedge write_clk) begin
      write_halves[bank] <= {half_new[2 + bank], half_new[bank]};
    end

    assign partial_write_data[bank] = {4'd0, write_halves[bank][55:28], 4'd0, write_halves[bank][27:0]};
  end

  // Dot products, then scores
  // At the last offset the score of a window replaces its dot product in the
  // clock after its word is added, taken from the write data, and is compared
  // with the threshold on the way.
  for (genvar column = 0; column < COLUMNS; column++) begin : gen_hold
    logic [27:0] score;
    logic        score_load;
    logic        hold_clk;
    logic [27:0] held;
    logic        held_detect;

    assign score = (write_halves[0][27:0] & {28{column_half[column][0]}})
                 | (write_halves[1][27:0] & {28{column_half[column][1]}})
                 | (write_halves[0][55:28] & {28{column_half[column][2]}})
                 | (write_halves[1][55:28] & {28{column_half[column][3]}});

    assign score_load = held_last & ((phase[4] & ~column_second[column]) | (phase[5] & column_second[column]));

    hog_clock_gate u_hold_gate (
      .clk       (clk),
      .enable    (dot_valid | score_load),
      .scan_en   (scan_en),
      .gated_clk (hold_clk)
    );

    always_ff @(posedge hold_clk) begin
      held <= dot_valid ? dot_product[column] : score;
      held_detect <= ~dot_valid & ($signed(score) > $signed(cfg_threshold));
    end

    assign dot_hold[column] = held;
    assign detect[column] = held_detect;
  end

  // Records
  // Column k is pushed in phase 5 + k, once its score is in. The scheduler
  // starts a completing offset only with room for COLUMNS records, and the
  // next one is at least 936 clocks later, so a push always has room.
  assign push_select = phase[PHASES:5];

  always_comb begin
    push_score = 28'd0;
    for (int column = 0; column < COLUMNS; column++) begin
      push_score = push_score | (dot_hold[column] & {28{push_select[column]}});
    end
  end

  assign record_push = held_last & |(push_select & held_mask & detect);
  assign record_data = {4'd0, push_score, 13'd0, cfg_level, 1'b0, held_window_y, record_x};
  assign record_room = fifo_count <= 4'(FIFO_ENTRIES - COLUMNS);

  hog_clock_gate u_record_x_gate (
    .clk       (clk),
    .enable    (dot_valid | (|push_select)),
    .scan_en   (scan_en),
    .gated_clk (record_x_clk)
  );

  always_ff @(posedge record_x_clk) begin
    record_x <= dot_valid ? step_window_x : record_x + 8'd1;
  end

  // Level count and end request
  hog_clock_gate u_count_gate (
    .clk       (clk),
    .enable    (record_push | end_accept),
    .scan_en   (scan_en),
    .gated_clk (count_clk)
  );

  always_ff @(posedge count_clk or negedge reset_n) begin
    if (!reset_n) begin
      record_count <= 16'd0;
    end
    else begin
      record_count <= end_accept ? 16'd0 : record_count + 16'd1;
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      end_request <= 1'b0;
    end
    else begin
      end_request <= (end_request & ~end_accept) | (phase[PHASES] & held_last & held_level_end);
    end
  end

  assign busy = (|phase) | end_request;

endmodule
