// Kit 512x32 SRAM with its read data registered at the macro pins. The capture
// register loads only in the clock after a read, so read_data keeps the last
// word read until the next read.
module hog_sram_512x32 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        hold,

  input  logic        enable,
  input  logic        write,
  input  logic [8:0]  address,
  input  logic [31:0] write_data,
  output logic [31:0] read_data,

  input  logic        bist_enable,
  input  logic        bist_memory_enable,
  input  logic        bist_write,
  input  logic        bist_read,
  input  logic [8:0]  bist_address,
  input  logic [31:0] bist_data,
  input  logic [31:0] bist_mask
);

  logic        memory_enable;
  logic        read_enable;
  logic [31:0] macro_read_data;
  logic        read_issued;
  logic        capture_clk;

  // Functional port
  assign memory_enable = enable & ~hold;
  assign read_enable = ~write;

  RM_IHPSG13_1P_512x32_c2_bm_bist u_sram (
    .A_CLK       (clk),
    .A_MEN       (memory_enable),
    .A_WEN       (write),
    .A_REN       (read_enable),
    .A_ADDR      (address),
    .A_DIN       (write_data),
    .A_BM        ({32{1'b1}}),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_read_data),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_enable),
    .A_BIST_MEN  (bist_memory_enable),
    .A_BIST_WEN  (bist_write),
    .A_BIST_REN  (bist_read),
    .A_BIST_ADDR (bist_address),
    .A_BIST_DIN  (bist_data),
    .A_BIST_BM   (bist_mask)
  );

  // Read in flight
  always_ff @(posedge clk) begin
    read_issued <= (memory_enable & read_enable) | (bist_memory_enable & bist_read);
  end

  // A read presented in cycle t is on read_data from cycle t+2
  hog_clock_gate u_capture_gate (
    .clk       (clk),
    .enable    (read_issued),
    .scan_en   (scan_en),
    .gated_clk (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    read_data <= macro_read_data;
  end

endmodule
