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

  // Test-mode bypass
  // The two terms stay separate nets, so that test_mode = 0 turns the pin's term into a constant.
  // Merged into one cell, synthesis added the consensus term of the mux, through which the pin
  // reached every reset in functional mode as far as the timer could tell.
  (* keep *) logic test_reset;
  (* keep *) logic functional_reset;

  assign test_reset = test_mode & !reset_n_in;
  assign functional_reset = !test_mode & !second_stage;
  assign reset = test_reset | functional_reset;

endmodule
