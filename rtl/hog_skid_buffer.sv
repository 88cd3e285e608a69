// Two-entry skid buffer for an AXI4-Stream edge. Every output comes from a flop,
// and in_ready is registered, so a beat that arrives while the output is stalled
// is parked in the skid entry and in_ready falls one clock later. The output
// entry loads from the skid entry first, which keeps the beats in order at one
// beat per clock.
module hog_skid_buffer #(
  parameter int WIDTH = 64
) (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             scan_en,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic             in_accept;
  logic             out_open;
  logic             out_load;
  logic             skid_load;
  logic             out_valid_next;
  logic             skid_valid_next;
  logic             out_clk;
  logic             skid_clk;

  // Handshake
  assign in_accept = in_valid & in_ready;
  assign out_open = out_ready | ~out_valid;
  assign out_load = out_open & (skid_valid | in_accept);
  assign skid_load = in_accept & ~out_open;
  assign out_valid_next = ~out_open | skid_valid | in_accept;
  assign skid_valid_next = ~out_open & (skid_valid | in_accept);

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      in_ready <= 1'b0;
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
    end
    else begin
      in_ready <= ~skid_valid_next;
      out_valid <= out_valid_next;
      skid_valid <= skid_valid_next;
    end
  end

  // Output entry
  hog_clock_gate u_out_gate (
    .clk       (clk),
    .enable    (out_load),
    .scan_en   (scan_en),
    .gated_clk (out_clk)
  );

  // The output entry is reset so that TLAST and TDATA are known from reset on,
  // although they are read only with TVALID.
  always_ff @(posedge out_clk or negedge reset_n) begin
    if (!reset_n) begin
      out_data <= '0;
    end
    else begin
      out_data <= skid_valid ? skid_data : in_data;
    end
  end

  // Skid entry
  hog_clock_gate u_skid_gate (
    .clk       (clk),
    .enable    (skid_load),
    .scan_en   (scan_en),
    .gated_clk (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data <= in_data;
  end

endmodule
