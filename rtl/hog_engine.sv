// Benue-HOG engine: HOG features and linear-SVM window scores for every level of an
// image pyramid. Pixels enter on the west stream, the next pyramid level and the
// detection records leave on the east streams. The front end (input stage, rescaler,
// gradient, cell accumulator) fills the histogram ring, and the back end (normalizer,
// register file, columns, scheduler, partial sums) scores the windows.
module hog_engine #(
  parameter int COLUMNS = hog_pkg::COLUMNS
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [63:0] pix_tdata,
  input  logic [1:0]  pix_tuser,
  input  logic        pix_tlast,
  input  logic        pix_tvalid,
  output logic        pix_tready,

  output logic [63:0] lvl_tdata,
  output logic        lvl_tlast,
  output logic        lvl_tvalid,
  input  logic        lvl_tready,

  output logic [63:0] det_tdata,
  output logic        det_tlast,
  output logic        det_tvalid,
  input  logic        det_tready,

  input  logic        bist_en,
  input  logic [2:0]  bist_sel,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [8:0]  bist_addr,
  input  logic [63:0] bist_din,
  input  logic [63:0] bist_bm,
  output logic [63:0] bist_dout,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  localparam int ENTRY_BITS = $clog2(2 * COLUMNS);

  logic                               reset_n;

  // Memory test
  logic                               engine_hold;
  logic                               sram_bist_enable;
  logic [6:0]                         sram_bist_memory_enable;
  logic                               sram_bist_write;
  logic                               sram_bist_read;
  logic [8:0]                         sram_bist_address;
  logic [63:0]                        sram_bist_data;
  logic [63:0]                        sram_bist_mask;

  // Configuration
  logic [9:0]                         cfg_width;
  logic [10:0]                        cfg_height;
  logic [2:0]                         cfg_level;
  logic [27:0]                        cfg_threshold;
  logic                               cfg_next_level;
  logic                               cfg_w_enable;
  logic [8:0]                         cfg_w_address;
  logic [63:0]                        cfg_w_data;

  // Pixel stream
  logic                               engine_idle;
  logic                               level_start;
  logic                               pixel_valid;
  logic                               pixel_ready_rescaler;
  logic                               pixel_ready_gradient;
  logic [7:0]                         pixel_data;
  logic [9:0]                         pixel_x;
  logic [10:0]                        pixel_y;
  logic                               pixel_row_end;
  logic                               pixel_level_end;
  logic [10:0]                        level_rows;
  logic                               level_row_cut;
  logic                               level_rows_short;
  logic                               level_rows_long;

  // Rescaler and level output
  logic                               l0_enable;
  logic                               l0_write;
  logic [8:0]                         l0_address;
  logic [31:0]                        l0_write_data;
  logic [31:0]                        l0_read_data;
  logic                               scaled_valid;
  logic [7:0]                         scaled_data;
  logic                               scaled_row_end;
  logic                               scaled_last;
  logic                               scaled_level_end;
  logic                               scaled_ready;
  logic                               rescaler_idle;
  logic                               level_output_idle;

  // Gradient and cell accumulator
  logic                               l1_enable;
  logic                               l1_write;
  logic [8:0]                         l1_address;
  logic [31:0]                        l1_write_data;
  logic [31:0]                        l1_read_data;
  logic                               vote_valid;
  logic                               vote_last;
  logic [3:0]                         vote_bin;
  logic [11:0]                        vote_low;
  logic [11:0]                        vote_high;
  logic [10:0]                        vote_level_rows;
  logic                               gradient_idle;
  logic                               accumulator_enable;
  logic                               accumulator_write;
  logic [8:0]                         accumulator_address;
  logic [125:0]                       accumulator_write_data;
  logic [125:0]                       accumulator_read_data;
  logic [7:0]                         cell_rows_complete;
  logic                               cells_final;
  logic [7:0]                         level_cell_rows;
  logic                               accumulator_idle;

  // Histogram ring
  logic                               ring_read_request;
  logic [8:0]                         ring_read_address;
  logic                               ring_read_grant;
  logic                               ring_read_valid;
  logic [125:0]                       ring_read_data;
  logic                               ring_memory_enable;
  logic                               ring_memory_write;
  logic [8:0]                         ring_memory_address;
  logic [127:0]                       ring_memory_write_data;
  logic [127:0]                       ring_memory_read_data;

  // Normalizer and register file
  logic [7:0]                         block_rows_read;
  logic                               normalizer_idle;
  logic                               rf_write_enable;
  logic [3:0]                         rf_write_entry;
  logic [3:0]                         rf_write_quad;
  logic [31:0]                        rf_write_data;
  logic [1:0]                         half_released;
  logic                               group_valid;
  logic                               group_ready;
  logic                               group_half;
  logic [2:0]                         group_count;
  logic [6:0]                         group_bx;
  logic [6:0]                         group_by;
  logic                               group_level_end;
  logic [COLUMNS-1:0][ENTRY_BITS-1:0] read_entry;
  logic [3:0]                         read_quad;
  logic [COLUMNS-1:0][31:0]           read_data;

  // Scheduler, columns and partial sums
  logic                               sched_w_enable;
  logic [8:0]                         sched_w_address;
  logic [63:0]                        w_read_data;
  logic [31:0]                        weight;
  logic                               accumulate;
  logic [COLUMNS-1:0][27:0]           dot_product;
  logic                               record_room;
  logic                               dot_valid;
  logic                               step_first;
  logic                               step_last;
  logic                               step_level_end;
  logic [7:0]                         step_window_x;
  logic [6:0]                         step_window_y;
  logic [8:0]                         step_word;
  logic [COLUMNS-1:0]                 step_mask;
  logic                               scheduler_busy;
  logic [1:0]                         partial_enable;
  logic                               partial_write;
  logic [8:0]                         partial_address;
  logic [1:0][63:0]                   partial_write_data;
  logic [1:0][63:0]                   partial_read_data;
  logic                               record_push;
  logic [63:0]                        record_data;
  logic                               end_request;
  logic [15:0]                        record_count;
  logic                               end_accept;
  logic                               partial_sums_busy;
  logic                               fifo_pop;
  logic [63:0]                        fifo_data;
  logic                               fifo_empty;
  logic [3:0]                         fifo_count;
  logic                               backend_scoring_idle;

  // W port, shared by configuration writes and scheduler reads
  logic                               w_enable;
  logic                               w_write;
  logic [8:0]                         w_address;

  // Scan chains are stitched in layout
  assign scan_out = '0;

  // Reset
  hog_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .reset_n   (reset_n)
  );

  // Memory test
  hog_bist_mux u_bist (
    .clk                     (clk),
    .reset_n                 (reset_n),
    .bist_en                 (bist_en),
    .bist_sel                (bist_sel),
    .bist_men                (bist_men),
    .bist_wen                (bist_wen),
    .bist_ren                (bist_ren),
    .bist_addr               (bist_addr),
    .bist_din                (bist_din),
    .bist_bm                 (bist_bm),
    .bist_dout               (bist_dout),
    .sram_bist_enable        (sram_bist_enable),
    .sram_bist_memory_enable (sram_bist_memory_enable),
    .sram_bist_write         (sram_bist_write),
    .sram_bist_read          (sram_bist_read),
    .sram_bist_address       (sram_bist_address),
    .sram_bist_data          (sram_bist_data),
    .sram_bist_mask          (sram_bist_mask),
    .l0_read_data            (l0_read_data),
    .l1_read_data            (l1_read_data),
    .h0_read_data            (ring_memory_read_data[63:0]),
    .h1_read_data            (ring_memory_read_data[127:64]),
    .p0_read_data            (partial_read_data[0]),
    .p1_read_data            (partial_read_data[1]),
    .w_read_data             (w_read_data),
    .engine_hold             (engine_hold)
  );

  // Input stage and configuration
  assign engine_idle = rescaler_idle & level_output_idle & gradient_idle & accumulator_idle
                       & normalizer_idle & backend_scoring_idle;

  hog_input_stage u_input (
    .clk                  (clk),
    .reset_n              (reset_n),
    .scan_en              (scan_en),
    .pix_tdata            (pix_tdata),
    .pix_tuser            (pix_tuser),
    .pix_tlast            (pix_tlast),
    .pix_tvalid           (pix_tvalid),
    .pix_tready           (pix_tready),
    .engine_idle          (engine_idle),
    .engine_hold          (engine_hold),
    .cfg_w_enable         (cfg_w_enable),
    .cfg_w_address        (cfg_w_address),
    .cfg_w_data           (cfg_w_data),
    .cfg_width            (cfg_width),
    .cfg_height           (cfg_height),
    .cfg_level            (cfg_level),
    .cfg_threshold        (cfg_threshold),
    .cfg_next_level       (cfg_next_level),
    .level_start          (level_start),
    .pixel_valid          (pixel_valid),
    .pixel_ready_rescaler (pixel_ready_rescaler),
    .pixel_ready_gradient (pixel_ready_gradient),
    .pixel_data           (pixel_data),
    .pixel_x              (pixel_x),
    .pixel_y              (pixel_y),
    .pixel_row_end        (pixel_row_end),
    .pixel_level_end      (pixel_level_end),
    .level_rows           (level_rows),
    .level_row_cut        (level_row_cut),
    .level_rows_short     (level_rows_short),
    .level_rows_long      (level_rows_long)
  );

  // Rescaler and level output
  hog_rescaler u_rescaler (
    .clk                  (clk),
    .reset_n              (reset_n),
    .scan_en              (scan_en),
    .cfg_width            (cfg_width),
    .cfg_height           (cfg_height),
    .cfg_next_level       (cfg_next_level),
    .level_start          (level_start),
    .pixel_valid          (pixel_valid),
    .pixel_ready_rescaler (pixel_ready_rescaler),
    .pixel_ready_gradient (pixel_ready_gradient),
    .pixel_data           (pixel_data),
    .pixel_x              (pixel_x),
    .pixel_y              (pixel_y),
    .pixel_row_end        (pixel_row_end),
    .pixel_level_end      (pixel_level_end),
    .l0_enable            (l0_enable),
    .l0_write             (l0_write),
    .l0_address           (l0_address),
    .l0_write_data        (l0_write_data),
    .l0_read_data         (l0_read_data),
    .scaled_valid         (scaled_valid),
    .scaled_data          (scaled_data),
    .scaled_row_end       (scaled_row_end),
    .scaled_last          (scaled_last),
    .scaled_level_end     (scaled_level_end),
    .scaled_ready         (scaled_ready),
    .rescaler_idle        (rescaler_idle)
  );

  hog_level_output u_level_output (
    .clk               (clk),
    .reset_n           (reset_n),
    .scan_en           (scan_en),
    .cfg_next_level    (cfg_next_level),
    .level_start       (level_start),
    .scaled_valid      (scaled_valid),
    .scaled_data       (scaled_data),
    .scaled_row_end    (scaled_row_end),
    .scaled_last       (scaled_last),
    .scaled_level_end  (scaled_level_end),
    .scaled_ready      (scaled_ready),
    .lvl_tdata         (lvl_tdata),
    .lvl_tlast         (lvl_tlast),
    .lvl_tvalid        (lvl_tvalid),
    .lvl_tready        (lvl_tready),
    .level_output_idle (level_output_idle)
  );

  hog_sram_512x32 u_mem_l0 (
    .clk                (clk),
    .scan_en            (scan_en),
    .hold               (engine_hold),
    .enable             (l0_enable),
    .write              (l0_write),
    .address            (l0_address),
    .write_data         (l0_write_data),
    .read_data          (l0_read_data),
    .bist_enable        (sram_bist_enable),
    .bist_memory_enable (sram_bist_memory_enable[0]),
    .bist_write         (sram_bist_write),
    .bist_read          (sram_bist_read),
    .bist_address       (sram_bist_address),
    .bist_data          (sram_bist_data[31:0]),
    .bist_mask          (sram_bist_mask[31:0])
  );

  // Gradient and cell accumulator
  hog_gradient u_gradient (
    .clk                  (clk),
    .reset_n              (reset_n),
    .scan_en              (scan_en),
    .cfg_width            (cfg_width),
    .block_rows_read      (block_rows_read),
    .level_start          (level_start),
    .pixel_valid          (pixel_valid),
    .pixel_ready_rescaler (pixel_ready_rescaler),
    .pixel_ready_gradient (pixel_ready_gradient),
    .pixel_data           (pixel_data),
    .pixel_x              (pixel_x),
    .pixel_y              (pixel_y),
    .pixel_row_end        (pixel_row_end),
    .pixel_level_end      (pixel_level_end),
    .line_enable          (l1_enable),
    .line_write           (l1_write),
    .line_address         (l1_address),
    .line_write_data      (l1_write_data),
    .line_read_data       (l1_read_data),
    .vote_valid           (vote_valid),
    .vote_last            (vote_last),
    .vote_bin             (vote_bin),
    .vote_low             (vote_low),
    .vote_high            (vote_high),
    .level_rows           (vote_level_rows),
    .gradient_idle        (gradient_idle)
  );

  hog_sram_512x32 u_mem_l1 (
    .clk                (clk),
    .scan_en            (scan_en),
    .hold               (engine_hold),
    .enable             (l1_enable),
    .write              (l1_write),
    .address            (l1_address),
    .write_data         (l1_write_data),
    .read_data          (l1_read_data),
    .bist_enable        (sram_bist_enable),
    .bist_memory_enable (sram_bist_memory_enable[1]),
    .bist_write         (sram_bist_write),
    .bist_read          (sram_bist_read),
    .bist_address       (sram_bist_address),
    .bist_data          (sram_bist_data[31:0]),
    .bist_mask          (sram_bist_mask[31:0])
  );

  hog_cell_accumulator u_cell_accumulator (
    .clk                (clk),
    .reset_n            (reset_n),
    .scan_en            (scan_en),
    .cfg_width          (cfg_width),
    .level_start        (level_start),
    .vote_valid         (vote_valid),
    .vote_last          (vote_last),
    .vote_bin           (vote_bin),
    .vote_low           (vote_low),
    .vote_high          (vote_high),
    .level_rows         (vote_level_rows),
    .ring_enable        (accumulator_enable),
    .ring_write         (accumulator_write),
    .ring_address       (accumulator_address),
    .ring_write_data    (accumulator_write_data),
    .ring_read_data     (accumulator_read_data),
    .cell_rows_complete (cell_rows_complete),
    .cells_final        (cells_final),
    .level_cell_rows    (level_cell_rows),
    .accumulator_idle   (accumulator_idle)
  );

  // Histogram ring
  assign accumulator_read_data = ring_memory_read_data[125:0];

  hog_ring_port u_ring_port (
    .clk                    (clk),
    .reset_n                (reset_n),
    .accumulator_enable     (accumulator_enable),
    .accumulator_write      (accumulator_write),
    .accumulator_address    (accumulator_address),
    .accumulator_write_data (accumulator_write_data),
    .ring_read_request      (ring_read_request),
    .ring_read_address      (ring_read_address),
    .ring_read_grant        (ring_read_grant),
    .ring_read_valid        (ring_read_valid),
    .ring_read_data         (ring_read_data),
    .memory_enable          (ring_memory_enable),
    .memory_write           (ring_memory_write),
    .memory_address         (ring_memory_address),
    .memory_write_data      (ring_memory_write_data),
    .memory_read_data       (ring_memory_read_data)
  );

  hog_sram_512x64 u_mem_h0 (
    .clk                (clk),
    .scan_en            (scan_en),
    .hold               (engine_hold),
    .enable             (ring_memory_enable),
    .write              (ring_memory_write),
    .address            (ring_memory_address),
    .write_data         (ring_memory_write_data[63:0]),
    .read_data          (ring_memory_read_data[63:0]),
    .bist_enable        (sram_bist_enable),
    .bist_memory_enable (sram_bist_memory_enable[2]),
    .bist_write         (sram_bist_write),
    .bist_read          (sram_bist_read),
    .bist_address       (sram_bist_address),
    .bist_data          (sram_bist_data),
    .bist_mask          (sram_bist_mask)
  );

  hog_sram_512x64 u_mem_h1 (
    .clk                (clk),
    .scan_en            (scan_en),
    .hold               (engine_hold),
    .enable             (ring_memory_enable),
    .write              (ring_memory_write),
    .address            (ring_memory_address),
    .write_data         (ring_memory_write_data[127:64]),
    .read_data          (ring_memory_read_data[127:64]),
    .bist_enable        (sram_bist_enable),
    .bist_memory_enable (sram_bist_memory_enable[3]),
    .bist_write         (sram_bist_write),
    .bist_read          (sram_bist_read),
    .bist_address       (sram_bist_address),
    .bist_data          (sram_bist_data),
    .bist_mask          (sram_bist_mask)
  );

  // Block normalizer
  hog_block_normalizer #(
    .COLUMNS (COLUMNS)
  ) u_normalizer (
    .clk                (clk),
    .reset_n            (reset_n),
    .scan_en            (scan_en),
    .level_start        (level_start),
    .cfg_width          (cfg_width),
    .cell_rows_complete (cell_rows_complete),
    .cells_final        (cells_final),
    .level_cell_rows    (level_cell_rows),
    .block_rows_read    (block_rows_read),
    .normalizer_idle    (normalizer_idle),
    .ring_read_request  (ring_read_request),
    .ring_read_address  (ring_read_address),
    .ring_read_grant    (ring_read_grant),
    .ring_read_valid    (ring_read_valid),
    .ring_read_data     (ring_read_data),
    .rf_write_enable    (rf_write_enable),
    .rf_write_entry     (rf_write_entry),
    .rf_write_quad      (rf_write_quad),
    .rf_write_data      (rf_write_data),
    .half_released      (half_released),
    .group_valid        (group_valid),
    .group_ready        (group_ready),
    .group_half         (group_half),
    .group_count        (group_count),
    .group_bx           (group_bx),
    .group_by           (group_by),
    .group_level_end    (group_level_end)
  );

  // Register file and columns
  hog_register_file #(
    .COLUMNS (COLUMNS)
  ) u_register_file (
    .clk             (clk),
    .scan_en         (scan_en),
    .rf_write_enable (rf_write_enable),
    .rf_write_entry  (rf_write_entry[ENTRY_BITS-1:0]),
    .rf_write_quad   (rf_write_quad),
    .rf_write_data   (rf_write_data),
    .read_entry      (read_entry),
    .read_quad       (read_quad),
    .read_data       (read_data)
  );

  for (genvar column = 0; column < COLUMNS; column++) begin : gen_column
    hog_column u_column (
      .clk          (clk),
      .operand_data (read_data[column]),
      .weight       (weight),
      .accumulate   (accumulate),
      .dot_product  (dot_product[column])
    );
  end

  // Scheduler
  hog_scheduler #(
    .COLUMNS (COLUMNS)
  ) u_scheduler (
    .clk             (clk),
    .reset_n         (reset_n),
    .scan_en         (scan_en),
    .cfg_width       (cfg_width),
    .group_valid     (group_valid),
    .group_ready     (group_ready),
    .group_half      (group_half),
    .group_count     (group_count),
    .group_bx        (group_bx),
    .group_by        (group_by),
    .group_level_end (group_level_end),
    .half_released   (half_released),
    .w_enable        (sched_w_enable),
    .w_address       (sched_w_address),
    .w_read_data     (w_read_data),
    .read_entry      (read_entry),
    .read_quad       (read_quad),
    .weight          (weight),
    .accumulate      (accumulate),
    .record_room     (record_room),
    .dot_valid       (dot_valid),
    .step_first      (step_first),
    .step_last       (step_last),
    .step_level_end  (step_level_end),
    .step_window_x   (step_window_x),
    .step_window_y   (step_window_y),
    .step_word       (step_word),
    .step_mask       (step_mask),
    .busy            (scheduler_busy)
  );

  // Weights: configuration writes only while the scheduler is idle
  assign w_enable = cfg_w_enable | sched_w_enable;
  assign w_write = cfg_w_enable;
  assign w_address = cfg_w_enable ? cfg_w_address : sched_w_address;

  hog_sram_512x64 u_mem_w (
    .clk                (clk),
    .scan_en            (scan_en),
    .hold               (engine_hold),
    .enable             (w_enable),
    .write              (w_write),
    .address            (w_address),
    .write_data         (cfg_w_data),
    .read_data          (w_read_data),
    .bist_enable        (sram_bist_enable),
    .bist_memory_enable (sram_bist_memory_enable[6]),
    .bist_write         (sram_bist_write),
    .bist_read          (sram_bist_read),
    .bist_address       (sram_bist_address),
    .bist_data          (sram_bist_data),
    .bist_mask          (sram_bist_mask)
  );

  // Partial sums
  hog_partial_sums #(
    .COLUMNS (COLUMNS)
  ) u_partial_sums (
    .clk                (clk),
    .reset_n            (reset_n),
    .scan_en            (scan_en),
    .cfg_threshold      (cfg_threshold),
    .cfg_level          (cfg_level),
    .dot_valid          (dot_valid),
    .dot_product        (dot_product),
    .step_first         (step_first),
    .step_last          (step_last),
    .step_level_end     (step_level_end),
    .step_window_x      (step_window_x),
    .step_window_y      (step_window_y),
    .step_word          (step_word),
    .step_mask          (step_mask),
    .partial_enable     (partial_enable),
    .partial_write      (partial_write),
    .partial_address    (partial_address),
    .partial_write_data (partial_write_data),
    .partial_read_data  (partial_read_data),
    .record_push        (record_push),
    .record_data        (record_data),
    .fifo_count         (fifo_count),
    .record_room        (record_room),
    .end_request        (end_request),
    .record_count       (record_count),
    .end_accept         (end_accept),
    .busy               (partial_sums_busy)
  );

  hog_sram_512x64 u_mem_p0 (
    .clk                (clk),
    .scan_en            (scan_en),
    .hold               (engine_hold),
    .enable             (partial_enable[0]),
    .write              (partial_write),
    .address            (partial_address),
    .write_data         (partial_write_data[0]),
    .read_data          (partial_read_data[0]),
    .bist_enable        (sram_bist_enable),
    .bist_memory_enable (sram_bist_memory_enable[4]),
    .bist_write         (sram_bist_write),
    .bist_read          (sram_bist_read),
    .bist_address       (sram_bist_address),
    .bist_data          (sram_bist_data),
    .bist_mask          (sram_bist_mask)
  );

  hog_sram_512x64 u_mem_p1 (
    .clk                (clk),
    .scan_en            (scan_en),
    .hold               (engine_hold),
    .enable             (partial_enable[1]),
    .write              (partial_write),
    .address            (partial_address),
    .write_data         (partial_write_data[1]),
    .read_data          (partial_read_data[1]),
    .bist_enable        (sram_bist_enable),
    .bist_memory_enable (sram_bist_memory_enable[5]),
    .bist_write         (sram_bist_write),
    .bist_read          (sram_bist_read),
    .bist_address       (sram_bist_address),
    .bist_data          (sram_bist_data),
    .bist_mask          (sram_bist_mask)
  );

  // Records and detection output
  hog_record_fifo u_record_fifo (
    .clk       (clk),
    .reset_n   (reset_n),
    .scan_en   (scan_en),
    .push      (record_push),
    .push_data (record_data),
    .pop       (fifo_pop),
    .head_data (fifo_data),
    .empty     (fifo_empty),
    .count     (fifo_count)
  );

  hog_detection_output u_detection_output (
    .clk                  (clk),
    .reset_n              (reset_n),
    .scan_en              (scan_en),
    .cfg_level            (cfg_level),
    .level_rows           (level_rows),
    .level_row_cut        (level_row_cut),
    .level_rows_short     (level_rows_short),
    .level_rows_long      (level_rows_long),
    .fifo_empty           (fifo_empty),
    .fifo_data            (fifo_data),
    .fifo_pop             (fifo_pop),
    .end_request          (end_request),
    .record_count         (record_count),
    .end_accept           (end_accept),
    .scheduler_busy       (scheduler_busy),
    .partial_sums_busy    (partial_sums_busy),
    .backend_scoring_idle (backend_scoring_idle),
    .det_tdata            (det_tdata),
    .det_tlast            (det_tlast),
    .det_tvalid           (det_tvalid),
    .det_tready           (det_tready)
  );

endmodule
