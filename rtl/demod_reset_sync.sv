// Reset synchronizer for an active-low reset pin, bypassed in test mode

module demod_reset_sync (
  input  logic clk,
  input  logic reset_n_in,
  input  logic test_mode,
  output logic reset
);

  logic first_stage;
  logic second_stage;

  // Both edges of the pin pass through the two stages, because every flop
  // in the design resets synchronously and needs the clock running anyway.
  always_ff @(posedge clk) begin
    first_stage <= reset_n_in;
    second_stage <= first_stage;
  end

  assign reset = test_mode ? !reset_n_in : !second_stage;

endmodule
