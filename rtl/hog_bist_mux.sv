// Memory-test bus at the south edge. Every bus input is registered once and
// drives the BIST pins of all seven macros, and A_BIST_EN follows one clock
// later. The engine is held off the macros while memory test is on and for one
// clock around each change of A_BIST_EN, and BIST accesses are blocked in those
// clocks too. The north group (L0, L1, H0, H1) and the south group (P0, P1, W)
// each select their read data into a register of their own, and bist_dout takes
// the word of the macro that was read from those two registers.
module hog_bist_mux (
  input  logic        clk,
  input  logic        reset_n,

  input  logic        bist_en,
  input  logic [2:0]  bist_sel,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [8:0]  bist_addr,
  input  logic [63:0] bist_din,
  input  logic [63:0] bist_bm,
  output logic [63:0] bist_dout,

  output logic        sram_bist_enable,
  output logic [6:0]  sram_bist_memory_enable,
  output logic        sram_bist_write,
  output logic        sram_bist_read,
  output logic [8:0]  sram_bist_address,
  output logic [63:0] sram_bist_data,
  output logic [63:0] sram_bist_mask,

  input  logic [31:0] l0_read_data,
  input  logic [31:0] l1_read_data,
  input  logic [63:0] h0_read_data,
  input  logic [63:0] h1_read_data,
  input  logic [63:0] p0_read_data,
  input  logic [63:0] p1_read_data,
  input  logic [63:0] w_read_data,

  output logic        engine_hold
);

  logic        enable_stage1;
  logic        enable_stage2;
  logic        access_allowed;
  logic [6:0]  select_decoded;
  logic        read_reaches_macro;
  logic [2:0]  select_stage1;
  logic [2:0]  select_stage2;
  logic [2:0]  select_stage3;
  logic [2:0]  select_stage4;
  logic [63:0] north_read_data;
  logic [63:0] south_read_data;
  logic [63:0] north_crossing;
  logic [63:0] south_crossing;

  // Mode pipeline
  // engine_hold and the memory enables are registered from the port side, so
  // each leaves a flop. engine_hold is high after an edge if bist_en was high at
  // that edge or one of the two before, and a BIST access sampled at an edge
  // passes only if bist_en was high at that edge and the two before.
  assign access_allowed = bist_men & bist_en & enable_stage1 & enable_stage2;
  assign select_decoded = 7'd1 << bist_sel;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      enable_stage1 <= 1'b0;
      enable_stage2 <= 1'b0;
      engine_hold <= 1'b0;
      sram_bist_memory_enable <= 7'd0;
    end
    else begin
      enable_stage1 <= bist_en;
      enable_stage2 <= enable_stage1;
      engine_hold <= bist_en | enable_stage1 | enable_stage2;
      sram_bist_memory_enable <= select_decoded & {7{access_allowed}};
    end
  end

  assign sram_bist_enable = enable_stage2;

  // Bus registers
  always_ff @(posedge clk) begin
    sram_bist_write <= bist_wen;
    sram_bist_read <= bist_ren;
    sram_bist_address <= bist_addr;
    sram_bist_data <= bist_din;
    sram_bist_mask <= bist_bm;
  end

  // Select of each read, aligned with its data. It moves only with a read that
  // reaches a macro, so bist_dout keeps the last word read until the next read.
  assign read_reaches_macro = (|sram_bist_memory_enable) & sram_bist_read;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      select_stage1 <= 3'd7;
      select_stage2 <= 3'd7;
      select_stage3 <= 3'd7;
      select_stage4 <= 3'd7;
    end
    else begin
      select_stage1 <= bist_sel;
      if (read_reaches_macro) begin
        select_stage2 <= select_stage1;
      end
      select_stage3 <= select_stage2;
      select_stage4 <= select_stage3;
    end
  end

  // The north group (L0, L1, H0, H1) is selected on its own first, so that only
  // one word of its read data has to cross the east gap of the middle row.
  always_comb begin
    case (select_stage3[1:0])
      2'd0: north_read_data = {32'd0, l0_read_data};
      2'd1: north_read_data = {32'd0, l1_read_data};
      2'd2: north_read_data = h0_read_data;
      default: north_read_data = h1_read_data;
    endcase
  end

  always_comb begin
    case (select_stage3[1:0])
      2'd0: south_read_data = p0_read_data;
      2'd1: south_read_data = p1_read_data;
      2'd2: south_read_data = w_read_data;
      default: south_read_data = 64'd0;
    endcase
  end

  // Group registers
  // north_crossing is placed at the north mouth of the east gap, so the north
  // word crosses the middle row from a register. The south word is held as well,
  // because a back-to-back read of the same macro reloads its capture register
  // one clock later.
  always_ff @(posedge clk) begin
    north_crossing <= north_read_data;
    south_crossing <= south_read_data;
  end

  // Read data port
  // A read sampled on the bus at edge E is on bist_dout after edge E+4. The
  // reset clears the port at once, like the other outputs that the reset holds
  // low.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      bist_dout <= 64'd0;
    end
    else begin
      bist_dout <= enable_stage1 ? (select_stage4[2] ? south_crossing : north_crossing) : 64'd0;
    end
  end

endmodule
