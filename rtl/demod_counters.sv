// Status counters in clk_core, read from hclk through Gray-coded synchronizers

module demod_counters #(
  parameter int COUNT = 7
) (
  input  logic                   clk_core,
  input  logic                   core_reset,
  input  logic                   scan_en,
  input  logic [COUNT-1:0]       events,
  input  logic                   hclk,
  output logic [COUNT-1:0][15:0] values
);

  logic [COUNT-1:0] events_registered;

  // The event pulses can come late in the cycle, so they are registered
  // before they reach the clock gate enables.
  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      events_registered <= '0;
    end else begin
      events_registered <= events;
    end
  end

  for (genvar n = 0; n < COUNT; n++) begin : g_counter
    logic        gated_clk;
    logic [15:0] binary;
    logic [15:0] binary_next;
    logic [15:0] gray;
    logic [15:0] gray_synced;

    // Core side
    demod_clock_gate u_gate (
      .clk        (clk_core),
      .enable     (events_registered[n] | core_reset),
      .test_enable(scan_en),
      .gated_clk  (gated_clk)
    );

    assign binary_next = binary + 16'd1;

    // Only the registered Gray code crosses, so one bit changes per count
    always_ff @(posedge gated_clk) begin
      if (core_reset) begin
        binary <= '0;
        gray <= '0;
      end else begin
        binary <= binary_next;
        gray <= binary_next ^ (binary_next >> 1);
      end
    end

    // Bus side
    demod_sync #(
      .WIDTH(16)
    ) u_sync (
      .clk     (hclk),
      .data_in (gray),
      .data_out(gray_synced)
    );

    for (genvar bit_index = 0; bit_index < 16; bit_index++) begin : g_bit
      assign values[n][bit_index] = ^gray_synced[15:bit_index];
    end
  end

endmodule
