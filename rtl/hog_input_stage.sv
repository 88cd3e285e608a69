// Pixel input stage. Beats enter through a skid buffer and are framed into
// packets by pix_tuser: configuration packets write the registers or the
// weights in W, and pixel packets are unpacked into one pixel a clock with its
// position. A packet's first beat is taken at the port only when it can be
// decoded on the next edge, with the engine idle and the skid buffer empty, so
// every beat that the port has taken is decoded before a reset can reach it.
// Beats that arrive where no first beat is expected (after a reset) are dropped.
module hog_input_stage (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,

  input  logic [63:0] pix_tdata,
  input  logic [1:0]  pix_tuser,
  input  logic        pix_tlast,
  input  logic        pix_tvalid,
  output logic        pix_tready,

  input  logic        engine_idle,
  input  logic        engine_hold,

  output logic        cfg_w_enable,
  output logic [8:0]  cfg_w_address,
  output logic [63:0] cfg_w_data,

  output logic [9:0]  cfg_width,
  output logic [10:0] cfg_height,
  output logic [2:0]  cfg_level,
  output logic [27:0] cfg_threshold,
  output logic        cfg_next_level,

  output logic        level_start,
  output logic        pixel_valid,
  input  logic        pixel_ready_rescaler,
  input  logic        pixel_ready_gradient,
  output logic [7:0]  pixel_data,
  output logic [9:0]  pixel_x,
  output logic [10:0] pixel_y,
  output logic        pixel_row_end,
  output logic        pixel_level_end,

  output logic [10:0] level_rows,
  output logic        level_row_cut,
  output logic        level_rows_short,
  output logic        level_rows_long
);

  typedef enum logic [1:0] {
    STATE_EXPECT,
    STATE_CONFIG,
    STATE_PIXELS
  } state_t;

  localparam logic [3:0] OPERATION_WEIGHTS = 4'd1;
  localparam logic [3:0] OPERATION_REGISTERS = 4'd2;

  state_t      state;
  state_t      state_next;

  logic        skid_in_valid;
  logic        skid_in_ready;
  logic        skid_full_next;
  logic        skid_empty_next;
  logic        port_expect;
  logic        port_expect_next;
  logic        port_expect_after;
  logic        header_wait;
  logic        head_valid;
  logic        head_ready;
  logic        head_open;
  logic [66:0] head_data;
  logic        head_first;
  logic        head_config;
  logic        head_last;
  logic [63:0] head_word;
  logic        head_take;

  logic        start_allowed;
  logic        stage_idle;
  logic        header_take;
  logic        config_start;
  logic        level_begin;
  logic        config_beat;
  logic        pixel_beat;

  logic        config_weights;
  logic        config_registers;
  logic [9:0]  config_address;
  logic [9:0]  config_remaining;
  logic        config_update;
  logic        config_clk;
  logic        count_left;
  logic        write_allowed;
  logic        weight_write;
  logic        register_write;
  logic        weight_clk;

  logic [9:0]  width_field;
  logic [9:0]  width_clamped;
  logic        width_write;
  logic        height_write;
  logic        level_write;
  logic        threshold_write;
  logic        control_write;
  logic        width_clk;
  logic        height_clk;
  logic        threshold_clk;

  logic        unpack_valid;
  logic        unpack_last;
  logic [63:0] unpack_data;
  logic        unpack_load;
  logic        unpack_free;
  logic        unpack_done;
  logic        unpack_clk;

  logic        fill;
  logic [9:0]  column;
  logic [10:0] row;
  logic [9:0]  last_column;
  logic        position_update;
  logic        position_clk;
  logic        last_column_clk;

  logic        pixel_transfer;
  logic        pixel_open;
  logic        emit;
  logic        emit_row_end;
  logic        emit_level_end;
  logic        beat_end;
  logic        cut;
  logic [7:0]  emit_data;
  logic        pixel_clk;

  logic [10:0] rows_received;
  logic        summary_update;
  logic        summary_clk;

  // Input skid buffer
  // The skid buffer's in_ready is low exactly while its skid entry is full.
  // pix_tready repeats that decision with engine_hold and header_wait folded
  // in, so the port is driven by a flop of its own and is never high while the
  // buffer is full.
  assign skid_in_valid = pix_tvalid & pix_tready;

  hog_skid_buffer #(
    .WIDTH (67)
  ) u_skid (
    .clk       (clk),
    .reset_n   (reset_n),
    .scan_en   (scan_en),
    .in_valid  (skid_in_valid),
    .in_ready  (skid_in_ready),
    .in_data   ({pix_tuser, pix_tlast, pix_tdata}),
    .out_valid (head_valid),
    .out_ready (head_ready),
    .out_data  (head_data)
  );

  assign head_open = head_ready | ~head_valid;
  assign skid_full_next = ~head_open & (~skid_in_ready | skid_in_valid);
  assign skid_empty_next = head_open & skid_in_ready & ~skid_in_valid;

  // Packet boundary at the port
  // port_expect is high when the next beat that the port takes is framed as a
  // possible first beat: after reset, after a last beat, and after a beat that
  // the framer drops. It frames the beats as the framer below will, one to two
  // edges ahead of it.
  assign port_expect_next = port_expect ? ~(pix_tuser[1] & ~pix_tlast) : pix_tlast;
  assign port_expect_after = skid_in_valid ? port_expect_next : port_expect;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      port_expect <= 1'b1;
    end
    else if (skid_in_valid) begin
      port_expect <= port_expect_next;
    end
  end

  // Between packets the port waits until a first beat taken on the next edge
  // is decoded on the edge after it: the skid buffer is empty after this edge,
  // and the engine is idle and is not starting a level on this edge. The engine
  // stays idle until this stage starts a level, so the header never waits in
  // the buffer.
  assign header_wait = port_expect_after & ~(start_allowed & ~level_begin & skid_empty_next);

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      pix_tready <= 1'b0;
    end
    else begin
      pix_tready <= ~engine_hold & ~skid_full_next & ~header_wait;
    end
  end

  // Head beat fields
  assign head_first = head_data[66];
  assign head_config = head_data[65];
  assign head_last = head_data[64];
  assign head_word = head_data[63:0];

  // Framing
  // A first beat is taken only with the engine idle and this stage drained, so
  // the previous level has left the pixel stream before the registers change.
  assign stage_idle = ~unpack_valid & ~fill & ~pixel_valid;
  assign start_allowed = engine_idle & ~engine_hold & stage_idle;

  always_comb begin
    case (state)
      STATE_EXPECT: head_ready = ~head_first | start_allowed;
      STATE_CONFIG: head_ready = ~engine_hold;
      default: head_ready = ~engine_hold & unpack_free;
    endcase
  end

  assign head_take = head_valid & head_ready;
  assign header_take = head_take & (state == STATE_EXPECT) & head_first;
  assign config_start = header_take & head_config;
  assign level_begin = header_take & ~head_config;
  assign config_beat = head_take & (state == STATE_CONFIG);
  assign pixel_beat = head_take & (state == STATE_PIXELS);

  always_comb begin
    state_next = state;
    if (config_start && !head_last) begin
      state_next = STATE_CONFIG;
    end
    else if (level_begin && !head_last) begin
      state_next = STATE_PIXELS;
    end
    else if (head_take && head_last) begin
      state_next = STATE_EXPECT;
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      state <= STATE_EXPECT;
    end
    else begin
      state <= state_next;
    end
  end

  // Configuration header and beat counter
  assign config_update = config_start | config_beat;

  hog_clock_gate u_config_gate (
    .clk       (clk),
    .enable    (config_update),
    .scan_en   (scan_en),
    .gated_clk (config_clk)
  );

  always_ff @(posedge config_clk or negedge reset_n) begin
    if (!reset_n) begin
      config_weights <= 1'b0;
      config_registers <= 1'b0;
      config_address <= 10'd0;
      config_remaining <= 10'd0;
    end
    else if (config_start) begin
      config_weights <= head_word[3:0] == OPERATION_WEIGHTS;
      config_registers <= head_word[3:0] == OPERATION_REGISTERS;
      config_address <= {1'b0, head_word[24:16]};
      config_remaining <= head_word[41:32];
    end
    else begin
      config_address <= config_address + 10'd1;
      config_remaining <= config_remaining - {9'd0, count_left};
    end
  end

  // A beat writes while the count lasts and the address is below 512. The count
  // runs out before the address can wrap, since it is at most 512.
  assign count_left = config_remaining != 10'd0;
  assign write_allowed = count_left & ~config_address[9];
  assign weight_write = config_beat & config_weights & write_allowed;
  assign register_write = config_beat & config_registers & write_allowed;

  // Weight write request
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      cfg_w_enable <= 1'b0;
    end
    else begin
      cfg_w_enable <= weight_write;
    end
  end

  hog_clock_gate u_weight_gate (
    .clk       (clk),
    .enable    (weight_write),
    .scan_en   (scan_en),
    .gated_clk (weight_clk)
  );

  always_ff @(posedge weight_clk) begin
    cfg_w_address <= config_address[8:0];
    cfg_w_data <= head_word;
  end

  // Register decode
  assign width_write = register_write & (config_address[8:0] == 9'd0);
  assign height_write = register_write & (config_address[8:0] == 9'd1);
  assign level_write = register_write & (config_address[8:0] == 9'd2);
  assign threshold_write = register_write & (config_address[8:0] == 9'd3);
  assign control_write = register_write & (config_address[8:0] == 9'd4);

  // Width clamp, 16 to 960
  assign width_field = head_word[9:0];

  always_comb begin
    if (width_field < 10'd16) begin
      width_clamped = 10'd16;
    end
    else if (width_field > 10'd960) begin
      width_clamped = 10'd960;
    end
    else begin
      width_clamped = width_field;
    end
  end

  // Registers
  hog_clock_gate u_width_gate (
    .clk       (clk),
    .enable    (width_write),
    .scan_en   (scan_en),
    .gated_clk (width_clk)
  );

  always_ff @(posedge width_clk or negedge reset_n) begin
    if (!reset_n) begin
      cfg_width <= 10'd960;
    end
    else begin
      cfg_width <= width_clamped;
    end
  end

  hog_clock_gate u_height_gate (
    .clk       (clk),
    .enable    (height_write),
    .scan_en   (scan_en),
    .gated_clk (height_clk)
  );

  always_ff @(posedge height_clk or negedge reset_n) begin
    if (!reset_n) begin
      cfg_height <= 11'd540;
    end
    else begin
      cfg_height <= head_word[10:0];
    end
  end

  hog_clock_gate u_threshold_gate (
    .clk       (clk),
    .enable    (threshold_write),
    .scan_en   (scan_en),
    .gated_clk (threshold_clk)
  );

  always_ff @(posedge threshold_clk or negedge reset_n) begin
    if (!reset_n) begin
      cfg_threshold <= 28'd0;
    end
    else begin
      cfg_threshold <= head_word[27:0];
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      cfg_level <= 3'd0;
      cfg_next_level <= 1'b1;
    end
    else begin
      if (level_write) begin
        cfg_level <= head_word[2:0];
      end
      if (control_write) begin
        cfg_next_level <= head_word[0];
      end
    end
  end

  // Beat being unpacked
  assign unpack_load = level_begin | pixel_beat;
  assign unpack_free = ~unpack_valid | unpack_done;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      unpack_valid <= 1'b0;
    end
    else if (unpack_load) begin
      unpack_valid <= 1'b1;
    end
    else if (unpack_done) begin
      unpack_valid <= 1'b0;
    end
  end

  hog_clock_gate u_unpack_gate (
    .clk       (clk),
    .enable    (unpack_load),
    .scan_en   (scan_en),
    .gated_clk (unpack_clk)
  );

  always_ff @(posedge unpack_clk) begin
    unpack_data <= head_word;
    unpack_last <= head_last;
  end

  // Pixel selection
  // A beat ends at byte 7 or at the row end. When the last beat of the packet
  // ends before the row does, the row is completed with zero pixels.
  assign pixel_transfer = pixel_valid & pixel_ready_rescaler & pixel_ready_gradient;
  assign pixel_open = ~pixel_valid | pixel_transfer;
  assign emit = pixel_open & (unpack_valid | fill);
  assign emit_row_end = column == last_column;
  assign emit_level_end = emit_row_end & (fill | unpack_last);
  assign beat_end = (column[2:0] == 3'd7) | emit_row_end;
  assign unpack_done = emit & ~fill & beat_end;
  assign cut = unpack_done & unpack_last & ~emit_row_end;
  assign emit_data = fill ? 8'd0 : unpack_data[{column[2:0], 3'b000} +: 8];

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      fill <= 1'b0;
    end
    else if (cut) begin
      fill <= 1'b1;
    end
    else if (emit && emit_row_end) begin
      fill <= 1'b0;
    end
  end

  // Position of the next pixel
  assign position_update = level_begin | emit;

  hog_clock_gate u_position_gate (
    .clk       (clk),
    .enable    (position_update),
    .scan_en   (scan_en),
    .gated_clk (position_clk)
  );

  always_ff @(posedge position_clk or negedge reset_n) begin
    if (!reset_n) begin
      column <= 10'd0;
      row <= 11'd0;
    end
    else if (level_begin) begin
      column <= 10'd0;
      row <= 11'd0;
    end
    else if (emit_row_end) begin
      column <= 10'd0;
      row <= row + 11'd1;
    end
    else begin
      column <= column + 10'd1;
    end
  end

  hog_clock_gate u_last_column_gate (
    .clk       (clk),
    .enable    (level_begin),
    .scan_en   (scan_en),
    .gated_clk (last_column_clk)
  );

  always_ff @(posedge last_column_clk or negedge reset_n) begin
    if (!reset_n) begin
      last_column <= 10'd959;
    end
    else begin
      last_column <= cfg_width - 10'd1;
    end
  end

  // Pixel stream
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      level_start <= 1'b0;
      pixel_valid <= 1'b0;
      pixel_row_end <= 1'b0;
      pixel_level_end <= 1'b0;
    end
    else begin
      level_start <= level_begin;
      if (emit) begin
        pixel_valid <= 1'b1;
        pixel_row_end <= emit_row_end;
        pixel_level_end <= emit_level_end;
      end
      else if (pixel_transfer) begin
        pixel_valid <= 1'b0;
      end
    end
  end

  hog_clock_gate u_pixel_gate (
    .clk       (clk),
    .enable    (emit),
    .scan_en   (scan_en),
    .gated_clk (pixel_clk)
  );

  always_ff @(posedge pixel_clk) begin
    pixel_data <= emit_data;
    pixel_x <= column;
    pixel_y <= row;
  end

  // Level summary, loaded with the last pixel
  assign rows_received = row + 11'd1;
  assign summary_update = emit & emit_level_end;

  hog_clock_gate u_summary_gate (
    .clk       (clk),
    .enable    (summary_update),
    .scan_en   (scan_en),
    .gated_clk (summary_clk)
  );

  always_ff @(posedge summary_clk or negedge reset_n) begin
    if (!reset_n) begin
      level_rows <= 11'd0;
      level_row_cut <= 1'b0;
      level_rows_short <= 1'b0;
      level_rows_long <= 1'b0;
    end
    else begin
      level_rows <= rows_received;
      level_row_cut <= fill;
      level_rows_short <= rows_received < cfg_height;
      level_rows_long <= rows_received > cfg_height;
    end
  end

endmodule
