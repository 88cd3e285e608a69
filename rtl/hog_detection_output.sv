// Detection stream. After every reset it sends the reset record first, then
// the detection records from the FIFO, and the end-of-level record once the
// partial-sum unit asks for it after the last record of the level. All beats
// leave through a skid buffer, so det_* come from flip-flops.
module hog_detection_output (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,

  input  logic [2:0]  cfg_level,
  input  logic [10:0] level_rows,
  input  logic        level_row_cut,
  input  logic        level_rows_short,
  input  logic        level_rows_long,

  input  logic        fifo_empty,
  input  logic [63:0] fifo_data,
  output logic        fifo_pop,

  input  logic        end_request,
  input  logic [15:0] record_count,
  output logic        end_accept,

  input  logic        scheduler_busy,
  input  logic        partial_sums_busy,
  output logic        backend_scoring_idle,

  output logic [63:0] det_tdata,
  output logic        det_tlast,
  output logic        det_tvalid,
  input  logic        det_tready
);

  // TLAST, bit 63 and the reset flag in bit 51
  localparam logic [64:0] RESET_BEAT = {1'b1, 64'h8008_0000_0000_0000};

  logic        reset_pending;
  logic        offer_valid;
  logic        offer_ready;
  logic        offer_take;
  logic [64:0] end_beat;
  logic [64:0] offer_beat;

  // Beat selection
  assign end_beat = {1'b1, 1'b1, 12'd0, level_row_cut, level_rows_long, level_rows_short, record_count,
                     13'd0, cfg_level, 5'd0, level_rows};

  always_comb begin
    if (reset_pending) begin
      offer_beat = RESET_BEAT;
    end
    else if (!fifo_empty) begin
      offer_beat = {1'b0, fifo_data};
    end
    else begin
      offer_beat = end_beat;
    end
  end

  assign offer_valid = reset_pending | ~fifo_empty | end_request;
  assign offer_take = offer_valid & offer_ready;
  assign fifo_pop = offer_take & ~reset_pending & ~fifo_empty;
  assign end_accept = offer_take & ~reset_pending & fifo_empty;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      reset_pending <= 1'b1;
    end
    else begin
      reset_pending <= reset_pending & ~offer_take;
    end
  end

  // Idle is made of flip-flop outputs alone, so it falls in the clock after a
  // group is taken, when the normalizer's own busy state rises
  assign backend_scoring_idle = ~scheduler_busy & ~partial_sums_busy & fifo_empty & ~reset_pending & ~det_tvalid;

  // Output stage
  hog_skid_buffer #(
    .WIDTH (65)
  ) u_skid (
    .clk       (clk),
    .reset_n   (reset_n),
    .scan_en   (scan_en),
    .in_valid  (offer_valid),
    .in_ready  (offer_ready),
    .in_data   (offer_beat),
    .out_valid (det_tvalid),
    .out_ready (det_tready),
    .out_data  ({det_tlast, det_tdata})
  );

endmodule
