// One-entry write buffer in front of a single-port macro, for a write that meets a read

module demod_write_buffer #(
  parameter int WIDTH = 64,
  parameter int ADDRESS_BITS = 7
) (
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    scan_en,
  input  logic                    read_valid,
  input  logic [ADDRESS_BITS-1:0] read_address,
  input  logic                    write_valid,
  input  logic [ADDRESS_BITS-1:0] write_address,
  input  logic [WIDTH-1:0]        write_data,
  output logic                    ram_enable,
  output logic                    ram_write,
  output logic [ADDRESS_BITS-1:0] ram_address,
  output logic [WIDTH-1:0]        ram_write_data
);

  // A write that meets a read waits one cycle here. Reads are at least two cycles apart and so are
  // writes, so the buffer is always empty again before the next write arrives.
  logic                    buffer_valid;
  logic [ADDRESS_BITS-1:0] buffer_address;
  logic [WIDTH-1:0]        buffer_data;
  logic                    buffer_load;
  logic                    buffer_gate_enable;
  logic                    buffer_clock;

  assign buffer_load = write_valid & read_valid;
  assign buffer_gate_enable = buffer_load | buffer_valid | reset;

  demod_clock_gate u_buffer_gate (
    .clk         (clk),
    .enable      (buffer_gate_enable),
    .test_enable (scan_en),
    .gated_clk   (buffer_clock)
  );

  always_ff @(posedge buffer_clock) begin
    if (reset)
      buffer_valid <= 1'b0;
    else
      buffer_valid <= buffer_load;
    buffer_address <= write_address;
    buffer_data <= write_data;
  end

  assign ram_enable = read_valid | buffer_valid | write_valid;
  assign ram_write = ~read_valid;
  assign ram_address = read_valid ? read_address : (buffer_valid ? buffer_address : write_address);
  assign ram_write_data = buffer_valid ? buffer_data : write_data;

endmodule
