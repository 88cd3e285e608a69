// Functional port of the cell histogram ring (H0 and H1 side by side). The
// cell accumulator drives the port from its own registers and always has it;
// a normalizer read is granted in any clock that the accumulator leaves free,
// and its data is flagged two clocks later, when the capture registers hold it.
module hog_ring_port (
  input  logic         clk,
  input  logic         reset_n,

  input  logic         accumulator_enable,
  input  logic         accumulator_write,
  input  logic [8:0]   accumulator_address,
  input  logic [125:0] accumulator_write_data,

  input  logic         ring_read_request,
  input  logic [8:0]   ring_read_address,
  output logic         ring_read_grant,
  output logic         ring_read_valid,
  output logic [125:0] ring_read_data,

  output logic         memory_enable,
  output logic         memory_write,
  output logic [8:0]   memory_address,
  output logic [127:0] memory_write_data,
  input  logic [127:0] memory_read_data
);

  logic grant_delayed;

  // Port arbitration
  assign ring_read_grant = ring_read_request & ~accumulator_enable;
  assign memory_enable = accumulator_enable | ring_read_request;
  assign memory_write = accumulator_enable & accumulator_write;
  assign memory_address = accumulator_enable ? accumulator_address : ring_read_address;
  assign memory_write_data = {2'b00, accumulator_write_data};

  // Read data of a grant
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      grant_delayed <= 1'b0;
      ring_read_valid <= 1'b0;
    end
    else begin
      grant_delayed <= ring_read_grant;
      ring_read_valid <= grant_delayed;
    end
  end

  assign ring_read_data = memory_read_data[125:0];

endmodule
