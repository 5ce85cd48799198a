// History store: the last 64 symbols of every channel and sample phase, in five bank groups of three macros.
// A sample reads its group in cycle 7 and writes the same word back in cycle 8, shifted by one symbol.
// The write data is the macros' own read data rewired, with 12 bits crossing to the next slice, so the
// write-back needs no register. The window that is written back also goes through a 5:1 select into the
// window register for the correlator.
module demod_history (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         s6_valid,
  input  logic [2:0]   s6_group,
  input  logic [5:0]   s6_word,
  input  logic         s7_valid,
  input  logic         s7_live,
  input  logic [11:0]  s7_symbol,
  output logic [767:0] window,
  output logic         window_valid
);
  localparam int GROUPS = 5;
  localparam int SLICES = 3;

  logic         address_clk;
  logic         window_clk;
  logic [4:0]   write_group;
  logic [5:0]   write_word;
  logic [5:0]   bank_address;
  logic [4:0]   bank_read;
  logic [4:0]   bank_write;
  logic [255:0] read_data [GROUPS][SLICES];
  logic [255:0] write_data [GROUPS][SLICES];
  logic [255:0] selected [SLICES];

  // Clock gates
  demod_clock_gate u_address_gate (
    .clk         (clk),
    .enable      (s6_valid | reset),
    .test_enable (scan_en),
    .gated_clk   (address_clk)
  );

  demod_clock_gate u_window_gate (
    .clk         (clk),
    .enable      (s7_valid | reset),
    .test_enable (scan_en),
    .gated_clk   (window_clk)
  );

  // Write address for cycle 7
  always_ff @(posedge address_clk) begin
    for (int g = 0; g < GROUPS; g++) begin
      write_group[g] <= (s6_group == 3'(g));
    end
    write_word <= s6_word;
  end

  // Bank controls
  // A read in cycle 6 and a write in cycle 7 never meet, because accepted samples are at least two
  // cycles apart. The write takes the address whenever s7_valid is high.
  assign bank_address = s7_valid ? write_word : s6_word;

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      bank_read[g] = s6_valid & (s6_group == 3'(g));
      bank_write[g] = s7_valid & s7_live & write_group[g];
    end
  end

  // Banks
  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    for (genvar s = 0; s < SLICES; s++) begin : g_slice
      if (s == 0) begin : g_carry
        assign write_data[g][s] = {read_data[g][s][243:0], s7_symbol};
      end else begin : g_carry
        assign write_data[g][s] = {read_data[g][s][243:0], read_data[g][s-1][255:244]};
      end

      demod_sram_64x256 u_bank (
        .clk        (clk),
        .enable     (bank_read[g] | bank_write[g]),
        .write      (s7_valid),
        .address    (bank_address),
        .write_data (write_data[g][s]),
        .read_data  (read_data[g][s])
      );
    end
  end

  // Window select
  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      selected[s] = '0;
      for (int g = 0; g < GROUPS; g++) begin
        selected[s] = selected[s] | (write_data[g][s] & {256{write_group[g]}});
      end
    end
  end

  always_ff @(posedge window_clk) begin
    window <= {selected[2], selected[1], selected[0]};
  end

  always_ff @(posedge clk) begin
    if (reset)
      window_valid <= 1'b0;
    else
      window_valid <= s7_valid;
  end
endmodule
