// Sync correlator. Each bin turns the channel's reference by its own phase ramp, forms the products with
// the written-back window, sums them into four coherent pairs of segments and adds the pair magnitudes.
// We share the engines between the two cycles that every sample has (bins 0 to E-1 first, then the rest,
// with E = ceil(NUM_BINS/2)), which halves the product and adder area, the bulk of the unit, and still
// leaves four cycles per pass. Each history slice reduces its own products to partial pair sums in
// carry-save form, so only those leave the row. The best bin is the highest metric, the lowest on ties.
// Alongside, the slices sum the squared symbol magnitudes of the window, half the window in each pass.
// The root of that energy, scaled by the reference's ratio, is the signal level, and the tracker gets the
// larger of that level and the reference's threshold as its sync threshold. For the DC fit we also keep
// each engine's segment sums and grid sums until the metric's choices pick the best bin's, and hand on
// the window's own segment sums, and those of the positions that moved the DC estimate with their
// prefix sums.
module demod_correlator #(
  parameter int NUM_BINS = 4
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic [767:0] window,
  input  logic         window_valid,
  input  logic [255:0] ref_data,
  input  logic [63:0]  fit_mask,
  output logic [12:0]  corr_metric,
  output logic [2:0]   corr_bin,
  output logic [11:0]  corr_symbol1,
  output logic [15:0]  corr_threshold,
  output logic [11:0]  corr_max_len,
  output logic         corr_modulation,
  output logic         fit_window_valid,
  output logic [159:0] fit_segment_sums,
  output logic [79:0]  fit_grid_sums,
  output logic [79:0]  fit_next_segment_sums,
  output logic [39:0]  fit_next_grid_sums,
  output logic [23:0]  fit_window_total,
  output logic [143:0] fit_moved_sums,
  output logic [167:0] fit_moved_prefixes,
  output logic [11:0]  fit_own
);
  localparam int ENGINES = (NUM_BINS + 1) / 2;
  localparam int LATE_BINS = NUM_BINS - ENGINES;
  localparam int SLICES = 3;
  localparam int FIRST [SLICES] = '{0, 21, 43};
  localparam int LAST [SLICES] = '{20, 42, 63};

  initial begin
    if (NUM_BINS < 3 || NUM_BINS > 7)
      $fatal(1, "NUM_BINS must be 3 to 7");
  end

  logic                      valid9;
  logic                      valid10;
  logic                      valid11;
  logic                      valid12;
  logic                      reference_clk;
  logic                      fields_clk;
  logic                      pair_clk;
  logic                      metric_clk;
  logic                      early_clk;
  logic                      result_clk;
  logic [191:0]              phases;
  logic [15:0]               threshold;
  logic [11:0]               max_len;
  logic                      modulation;
  logic [9:0]                ratio;
  logic [11:0]               symbol1;
  logic [11:0]               own;
  logic [15:0]               held_threshold;
  logic [9:0]                held_ratio;
  logic [11:0]               held_max_len;
  logic                      held_modulation;
  logic [ENGINES-1:0][3:0][1:0][11:0] piece_sum [SLICES];
  logic [ENGINES-1:0][3:0][1:0][11:1] piece_carry [SLICES];
  logic [ENGINES-1:0][3:0][1:0][4:0]  piece_grid [SLICES];
  logic [1:0][13:0]          partial_energy_sum [SLICES];
  logic [1:0][13:1]          partial_energy_carry [SLICES];
  logic                      root_clk;
  logic [17:0]               first_energy;
  logic [2:0]                root_high;
  logic [3:0]                root_remainder;
  logic [11:0]               energy_low;
  logic [5:0]                root_low;
  logic [12:0]               high_product;
  logic [9:0]                level_ratio;
  logic [15:0]               floor_threshold;
  logic [10:0]               pair_abs [ENGINES][4][2];
  logic [12:0]               metric [ENGINES];
  logic [12:0]               early_metric;
  logic [2:0]                early_bin;

  // Stage valids
  // window_valid marks cycle 8, the first pass. valid9 marks the second pass.
  always_ff @(posedge clk) begin
    if (reset) begin
      valid9 <= 1'b0;
      valid10 <= 1'b0;
      valid11 <= 1'b0;
      valid12 <= 1'b0;
    end else begin
      valid9 <= window_valid;
      valid10 <= valid9;
      valid11 <= valid10;
      valid12 <= valid11;
    end
  end

  // Reference register
  // The reference arrives in cycle 7 without a valid of its own. The register loads in every cycle but
  // cycle 8, so it holds the sample's reference through both passes (cycles 8 and 9).
  demod_clock_gate u_reference_gate (
    .clk         (clk),
    .enable      (~window_valid | reset),
    .test_enable (scan_en),
    .gated_clk   (reference_clk)
  );

  always_ff @(posedge reference_clk) begin
    phases <= ref_data[191:0];
    threshold <= ref_data[207:192];
    max_len <= ref_data[219:208];
    modulation <= ref_data[220];
    ratio <= ref_data[230:221];
  end

  // Slice reductions
  for (genvar s = 0; s < SLICES; s++) begin : g_slice
    demod_corr_slice #(
      .NUM_BINS (NUM_BINS),
      .ENGINES  (ENGINES),
      .FIRST    (FIRST[s]),
      .LAST     (LAST[s])
    ) u_reduce (
      .clk                  (clk),
      .reset                (reset),
      .scan_en              (scan_en),
      .enable               (window_valid | valid9),
      .first_pass           (window_valid),
      .symbols              (window[12*LAST[s]+11:12*FIRST[s]]),
      .phases               (phases[3*LAST[s]+2:3*FIRST[s]]),
      .piece_sum            (piece_sum[s]),
      .piece_carry          (piece_carry[s]),
      .piece_grid           (piece_grid[s]),
      .partial_energy_sum   (partial_energy_sum[s]),
      .partial_energy_carry (partial_energy_carry[s])
    );
  end

  // Pair sums and their absolute values
  demod_clock_gate u_pair_gate (
    .clk         (clk),
    .enable      (valid9 | valid10 | reset),
    .test_enable (scan_en),
    .gated_clk   (pair_clk)
  );

  logic [9:0]  segment_sum [ENGINES][8][2];
  logic [4:0]  grid_sum [ENGINES][8][2];

  for (genvar e = 0; e < ENGINES; e++) begin : g_pair
    logic [11:0] pair [4][2];
    logic [11:0] segment [8][2];
    logic [4:0]  grid [8][2];

    // Segments 2 and 5 are split between two slices
    always_comb begin
      for (int m = 0; m < 8; m++) begin
        for (int part = 0; part < 2; part++) begin
          segment[m][part] = '0;
          grid[m][part] = '0;
          for (int s = 0; s < SLICES; s++) begin
            for (int p = 0; p < 4; p++) begin
              if (FIRST[s] / 8 + p == m && 8 * m <= LAST[s]) begin
                segment[m][part] = segment[m][part] + piece_sum[s][e][p][part] + {piece_carry[s][e][p][part], 1'b0};
                grid[m][part] = grid[m][part] + piece_grid[s][e][p][part];
              end
            end
          end
        end
      end
      for (int j = 0; j < 4; j++) begin
        for (int part = 0; part < 2; part++)
          pair[j][part] = segment[2 * j][part] + segment[2 * j + 1][part];
      end
    end

    // With symbols in [-31, 31] a segment sum fits in 10 bits and a pair sum in 11.
    always_ff @(posedge pair_clk) begin
      for (int j = 0; j < 4; j++) begin
        for (int part = 0; part < 2; part++) begin
          pair_abs[e][j][part] <= pair[j][part][11] ? 11'(-pair[j][part]) : pair[j][part][10:0];
        end
      end
      for (int m = 0; m < 8; m++) begin
        for (int part = 0; part < 2; part++) begin
          segment_sum[e][m][part] <= segment[m][part][9:0];
          grid_sum[e][m][part] <= grid[m][part];
        end
      end
    end
  end

  // Window energy and the top of its square root
  // The slices hold the first half in cycle 9 and the second in cycle 10. The whole energy (at most
  // 64 x 48 x 48, 18 bits) stands only in cycle 10, where the first three root bits are found. The
  // other six follow in cycle 11, and the first product with the ratio meanwhile.
  logic [17:0] half_energy;
  logic [17:0] energy;
  logic [2:0]  top_root;
  logic [10:0] top_remainder;

  always_comb begin
    half_energy = '0;
    for (int s = 0; s < SLICES; s++) begin
      for (int group = 0; group < 2; group++) begin
        half_energy = half_energy + 18'(partial_energy_sum[s][group]) + 18'({partial_energy_carry[s][group], 1'b0});
      end
    end
  end

  assign energy = first_energy + half_energy;

  always_comb begin
    logic [11:0] trial;
    top_root = '0;
    top_remainder = '0;
    for (int bit_index = 8; bit_index >= 6; bit_index--) begin
      top_remainder = {top_remainder[8:0], energy[2*bit_index +: 2]};
      trial = {1'b0, 6'd0, top_root, 2'b01};
      if ({1'b0, top_remainder} >= trial) begin
        top_remainder = 11'({1'b0, top_remainder} - trial);
        top_root = {top_root[1:0], 1'b1};
      end else begin
        top_root = {top_root[1:0], 1'b0};
      end
    end
  end

  always_ff @(posedge fields_clk) begin
    first_energy <= half_energy;
  end

  demod_clock_gate u_root_gate (
    .clk         (clk),
    .enable      (valid10 | reset),
    .test_enable (scan_en),
    .gated_clk   (root_clk)
  );

  // The remainder after three steps is at most 2 x 7.
  always_ff @(posedge root_clk) begin
    root_high <= top_root;
    root_remainder <= top_remainder[3:0];
    energy_low <= energy[11:0];
  end

  // Magnitudes and metric
  demod_clock_gate u_metric_gate (
    .clk         (clk),
    .enable      (valid10 | valid11 | reset),
    .test_enable (scan_en),
    .gated_clk   (metric_clk)
  );

  logic [12:0] total [ENGINES];
  logic [1:0]  early_first;
  logic [1:0]  early_second;
  logic [1:0]  early_choice;
  logic [1:0]  late_first;
  logic [1:0]  late_second;
  logic [1:0]  late_choice;

  for (genvar e = 0; e < ENGINES; e++) begin : g_metric
    always_comb begin
      total[e] = '0;
      for (int j = 0; j < 4; j++) begin
        logic [10:0] larger;
        logic [10:0] smaller;
        if (pair_abs[e][j][0] >= pair_abs[e][j][1]) begin
          larger = pair_abs[e][j][0];
          smaller = pair_abs[e][j][1];
        end else begin
          larger = pair_abs[e][j][1];
          smaller = pair_abs[e][j][0];
        end
        total[e] = total[e] + 13'(larger) + 13'(smaller[10:1]);
      end
    end

    always_ff @(posedge metric_clk) begin
      metric[e] <= total[e];
    end
  end

  // Best bin for the DC fit
  // The segment and grid sums of each engine wait one cycle, so that the best bin's can be taken with
  // the choices of the metric: the first pass's best in cycle 11 and the second pass's in cycle 12,
  // if it wins.
  logic       delay_clk;
  logic       fit_clk;
  logic [9:0] delayed_segment [ENGINES][8][2];
  logic [4:0] delayed_grid [ENGINES][8][2];
  logic [9:0] fit_segment [8][2];
  logic [4:0] fit_grid [8][2];
  logic [9:0] fit_segment_next [8][2];
  logic [4:0] fit_grid_next [8][2];

  demod_clock_gate u_delay_gate (
    .clk         (clk),
    .enable      (valid10 | valid11 | reset),
    .test_enable (scan_en),
    .gated_clk   (delay_clk)
  );

  always_ff @(posedge delay_clk) begin
    delayed_segment <= segment_sum;
    delayed_grid <= grid_sum;
  end

  always_comb begin
    if (valid11) begin
      fit_segment_next = delayed_segment[int'(early_choice) % ENGINES];
      fit_grid_next = delayed_grid[int'(early_choice) % ENGINES];
    end
    else if (late_choice != 2'd0) begin
      fit_segment_next = delayed_segment[(int'(late_choice) - 1) % ENGINES];
      fit_grid_next = delayed_grid[(int'(late_choice) - 1) % ENGINES];
    end
    else begin
      fit_segment_next = fit_segment;
      fit_grid_next = fit_grid;
    end
  end

  demod_clock_gate u_fit_gate (
    .clk         (clk),
    .enable      (valid11 | valid12 | reset),
    .test_enable (scan_en),
    .gated_clk   (fit_clk)
  );

  always_ff @(posedge fit_clk) begin
    fit_segment <= fit_segment_next;
    fit_grid <= fit_grid_next;
  end

  // The fit takes the low half of the final choice in cycle 12 already.
  always_comb begin
    for (int m = 0; m < 8; m++) begin
      for (int part = 0; part < 2; part++) begin
        fit_segment_sums[20*m + 10*part +: 10] = fit_segment[m][part];
        fit_grid_sums[10*m + 5*part +: 5] = fit_grid[m][part];
      end
    end
    for (int m = 0; m < 4; m++) begin
      for (int part = 0; part < 2; part++) begin
        fit_next_segment_sums[20*m + 10*part +: 10] = fit_segment_next[m][part];
        fit_next_grid_sums[10*m + 5*part +: 5] = fit_grid_next[m][part];
      end
    end
  end

  assign fit_window_valid = valid11;

  // Window sums for the DC fit
  // One set of segment trees serves both cycles of the window: in cycle 8 it sums the whole window,
  // of which the fit needs only the total, and in cycle 9 the positions that moved the estimate.
  logic [8:0]  segment_total [8][2];
  logic [8:0]  moved_sum [8][2];
  logic [11:0] window_total [2];
  logic        whole_clk;


  always_comb begin
    for (int m = 0; m < 8; m++) begin
      for (int part = 0; part < 2; part++) begin
        segment_total[m][part] = '0;
        for (int k = 8 * m; k < 8 * m + 8; k++) begin
          if (fit_mask[k])
            segment_total[m][part] = segment_total[m][part]
                                   + {{3{window[12*k + 6*part + 5]}}, window[12*k + 6*part +: 6]};
        end
      end
    end
  end

  // The two halves of the total are added in cycle 9, so that cycle 8 holds the trees alone.
  logic [10:0] whole_half [2][2];

  demod_clock_gate u_whole_gate (
    .clk         (clk),
    .enable      (window_valid | reset),
    .test_enable (scan_en),
    .gated_clk   (whole_clk)
  );

  always_ff @(posedge whole_clk) begin
    for (int half = 0; half < 2; half++) begin
      for (int part = 0; part < 2; part++) begin
        logic [10:0] total;
        total = '0;
        for (int m = 4 * half; m < 4 * half + 4; m++)
          total = total + {{2{segment_total[m][part][8]}}, segment_total[m][part]};
        whole_half[half][part] <= total;
      end
    end
  end

  always_ff @(posedge fields_clk) begin
    moved_sum <= segment_total;
    for (int part = 0; part < 2; part++)
      window_total[part] <= {whole_half[0][part][10], whole_half[0][part]}
                          + {whole_half[1][part][10], whole_half[1][part]};
    own <= fit_mask[0] ? window[11:0] : 12'd0;
  end

  // Sums of the moved segments before each one, formed once in the cycle after the moved sums
  logic        prefix_clk;
  logic [11:0] moved_prefix [1:7][2];

  demod_clock_gate u_prefix_gate (
    .clk         (clk),
    .enable      (valid10 | reset),
    .test_enable (scan_en),
    .gated_clk   (prefix_clk)
  );

  always_ff @(posedge prefix_clk) begin
    for (int part = 0; part < 2; part++) begin
      logic [11:0] running;
      running = '0;
      for (int m = 1; m < 8; m++) begin
        running = running + {{3{moved_sum[m - 1][part][8]}}, moved_sum[m - 1][part]};
        moved_prefix[m][part] <= running;
      end
    end
  end

  always_comb begin
    for (int m = 0; m < 8; m++) begin
      for (int part = 0; part < 2; part++)
        fit_moved_sums[18*m + 9*part +: 9] = moved_sum[m][part];
    end
    for (int m = 1; m < 8; m++) begin
      for (int part = 0; part < 2; part++)
        fit_moved_prefixes[24*(m - 1) + 12*part +: 12] = moved_prefix[m][part];
    end
    for (int part = 0; part < 2; part++)
      fit_window_total[12*part +: 12] = window_total[part];
  end

  assign fit_own = own;

  // Best of the first pass, and the fields
  // Samples are at least two cycles apart, so the fields can skip stages. They are held from cycle 10
  // and loaded into the outputs together with the first pass result. The tracker takes the symbols in
  // cycle 12 and the other fields in cycle 13. The threshold waits one stage more, for its maximum with
  // the signal level.
  demod_clock_gate u_fields_gate (
    .clk         (clk),
    .enable      (valid9 | reset),
    .test_enable (scan_en),
    .gated_clk   (fields_clk)
  );

  always_ff @(posedge fields_clk) begin
    symbol1 <= window[23:12];
    held_threshold <= threshold;
    held_ratio <= ratio;
    held_max_len <= max_len;
    held_modulation <= modulation;
  end

  demod_clock_gate u_early_gate (
    .clk         (clk),
    .enable      (valid11 | reset),
    .test_enable (scan_en),
    .gated_clk   (early_clk)
  );

  logic [8:0]  energy_root;
  logic [12:0] early_candidate [4];

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      early_candidate[c] = (c < ENGINES) ? metric[c % ENGINES] : 13'd0;
    end
  end

  assign early_first = (early_candidate[1] > early_candidate[0]) ? 2'd1 : 2'd0;
  assign early_second = (early_candidate[3] > early_candidate[2]) ? 2'd3 : 2'd2;
  assign early_choice = (early_candidate[early_second] > early_candidate[early_first]) ? early_second : early_first;

  // Rest of the square root, rounded down
  // One result bit a step: the bit is set when the remainder covers the trial value.
  always_comb begin
    logic [10:0] remainder;
    logic [11:0] trial;
    energy_root = 9'(root_high);
    remainder = 11'(root_remainder);
    for (int bit_index = 5; bit_index >= 0; bit_index--) begin
      remainder = {remainder[8:0], energy_low[2*bit_index +: 2]};
      trial = {1'b0, energy_root, 2'b01};
      if ({1'b0, remainder} >= trial) begin
        remainder = 11'({1'b0, remainder} - trial);
        energy_root = {energy_root[7:0], 1'b1};
      end else begin
        energy_root = {energy_root[7:0], 1'b0};
      end
    end
  end

  always_ff @(posedge early_clk) begin
    early_metric <= early_candidate[early_choice];
    early_bin <= 3'(early_choice);
    corr_symbol1 <= symbol1;
    floor_threshold <= held_threshold;
    level_ratio <= held_ratio;
    root_low <= energy_root[5:0];
    high_product <= 13'(held_ratio) * 13'(root_high);
    corr_max_len <= held_max_len;
    corr_modulation <= held_modulation;
  end

  // Best of both passes
  // The first pass holds the lower bins, so a second-pass bin wins only with a strictly higher metric.
  demod_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (valid12 | reset),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  logic [18:0] scaled_root;
  logic [13:0] level;
  logic [12:0] late_candidate [4];
  logic [2:0]  late_bin [4];

  always_comb begin
    late_candidate[0] = early_metric;
    late_bin[0] = early_bin;
    for (int c = 1; c < 4; c++) begin
      late_candidate[c] = (c <= LATE_BINS) ? metric[(c - 1) % ENGINES] : 13'd0;
      late_bin[c] = 3'(ENGINES + c - 1);
    end
  end

  assign late_first = (late_candidate[1] > late_candidate[0]) ? 2'd1 : 2'd0;
  assign late_second = (late_candidate[3] > late_candidate[2]) ? 2'd3 : 2'd2;
  assign late_choice = (late_candidate[late_second] > late_candidate[late_first]) ? late_second : late_first;

  // Signal level, rounded up
  assign scaled_root = {high_product, 6'd0} + 19'(level_ratio) * 19'(root_low) + 19'd31;
  assign level = scaled_root[18:5];

  always_ff @(posedge result_clk) begin
    corr_metric <= late_candidate[late_choice];
    corr_bin <= late_bin[late_choice];
    corr_threshold <= (16'(level) > floor_threshold) ? 16'(level) : floor_threshold;
  end
endmodule
