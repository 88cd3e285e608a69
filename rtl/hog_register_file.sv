// Block descriptors of the groups being scored: 2 x COLUMNS entries of nine
// 32-bit quads in flip-flops, one write port from the normalizer and one read
// port per column. Every quad bank has its own clock gate, so the storage has
// no enable multiplexer. A read port registers a one-hot entry and quad
// address, and its read runs in one clock from that register through the
// multiplexer to the column's operand register. The storage is built in 32 bit
// slices, each holding one bit of every quad of every entry and the read
// multiplexers of that bit, so that the read-port nets stay inside a slice.
module hog_register_file #(
  parameter int COLUMNS = 4
) (
  input  logic                                      clk,
  input  logic                                      scan_en,

  input  logic                                      rf_write_enable,
  input  logic [$clog2(2*COLUMNS)-1:0]              rf_write_entry,
  input  logic [3:0]                                rf_write_quad,
  input  logic [31:0]                               rf_write_data,

  input  logic [COLUMNS-1:0][$clog2(2*COLUMNS)-1:0] read_entry,
  input  logic [3:0]                                read_quad,
  output logic [COLUMNS-1:0][31:0]                  read_data
);

  localparam int ENTRIES = 2 * COLUMNS;
  localparam int QUADS = 9;

  logic [ENTRIES-1:0][QUADS-1:0] bank_clk;
  logic [COLUMNS-1:0][ENTRIES-1:0] entry_select;
  logic [COLUMNS-1:0][QUADS-1:0] quad_select;

  // Quad bank clocks
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : gen_entry
    for (genvar quad = 0; quad < QUADS; quad++) begin : gen_quad
      logic bank_write;

      assign bank_write = rf_write_enable & (rf_write_entry == entry) & (rf_write_quad == quad);

      hog_clock_gate u_bank_gate (
        .clk       (clk),
        .enable    (bank_write),
        .scan_en   (scan_en),
        .gated_clk (bank_clk[entry][quad])
      );
    end
  end

  // Read addresses, one-hot
  for (genvar port = 0; port < COLUMNS; port++) begin : gen_address
    always_ff @(posedge clk) begin
      entry_select[port] <= ENTRIES'(1) << read_entry[port];
      quad_select[port] <= QUADS'(1) << read_quad;
    end
  end

  // Bit slices
  for (genvar bit_index = 0; bit_index < 32; bit_index++) begin : gen_slice
    logic [ENTRIES*QUADS-1:0] cells;

    for (genvar entry = 0; entry < ENTRIES; entry++) begin : gen_entry
      for (genvar quad = 0; quad < QUADS; quad++) begin : gen_quad
        logic stored;

        always_ff @(posedge bank_clk[entry][quad]) begin
          stored <= rf_write_data[bit_index];
        end

        assign cells[QUADS * entry + quad] = stored;
      end
    end

    // Quad of every entry, then the entry
    for (genvar port = 0; port < COLUMNS; port++) begin : gen_port
      logic [ENTRIES-1:0] entry_bits;

      for (genvar entry = 0; entry < ENTRIES; entry++) begin : gen_entry
        assign entry_bits[entry] = |(cells[QUADS * entry +: QUADS] & quad_select[port]);
      end

      assign read_data[port][bit_index] = |(entry_bits & entry_select[port]);
    end
  end

endmodule
