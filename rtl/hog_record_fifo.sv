// Eight-entry FIFO of detection records between the partial-sum unit and the
// detection output. Every entry is clocked through its own clock gate, and the
// head is read from the entry under the read pointer.
module hog_record_fifo (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,

  input  logic        push,
  input  logic [63:0] push_data,

  input  logic        pop,
  output logic [63:0] head_data,

  output logic        empty,
  output logic [3:0]  count
);

  localparam int ENTRIES = 8;

  wire  [64*ENTRIES-1:0]    entries;
  logic [2:0]               write_pointer;
  logic [2:0]               read_pointer;

  // Pointers and count
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      write_pointer <= 3'd0;
      read_pointer <= 3'd0;
      count <= 4'd0;
    end
    else begin
      write_pointer <= write_pointer + 3'(push);
      read_pointer <= read_pointer + 3'(pop);
      count <= count + 4'(push) - 4'(pop);
    end
  end

  assign empty = count == 4'd0;

  // Entries
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : gen_entry
    logic        entry_write;
    logic        entry_clk;
    logic [63:0] stored;

    assign entry_write = push & (write_pointer == entry);

    hog_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (entry_write),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= push_data;
    end

    assign entries[64 * entry +: 64] = stored;
  end

  assign head_data = entries[64 * read_pointer +: 64];

endmodule
