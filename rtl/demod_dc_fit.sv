// DC fit of every correlated window against the best bin's reference. The window's own segment sums
// give the part of the numerator that does not depend on the bin, the best bin's segment and grid sums
// give the products, and the step is the exact quotient of the numerator and denominator, divided out
// in two cycles. Only the window positions that moved the running estimate enter its movement, and
// the correlator sums those apart. The tracker applies the step only on a sync or a restart, and
// tells us in cycle 13 how many of the newest positions a restart holds and the step they lack. The
// multipliers are shared between two cycles of each sample (low segments first), since samples are
// at least two cycles apart.

module demod_dc_fit (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         window_valid,
  input  logic [23:0]  window_total,
  input  logic [143:0] moved_sums,
  input  logic [167:0] moved_prefixes,
  input  logic [11:0]  own,
  input  logic [159:0] segment_sums,
  input  logic [79:0]  grid_sums,
  input  logic [79:0]  next_segment_sums,
  input  logic [39:0]  next_grid_sums,
  input  logic [6:0]   held,
  input  logic [11:0]  old_step,
  output logic [5:0]   step_i,
  output logic [5:0]   step_q
);

  // Stage valids, cycles 12 to 18
  logic valid [12:18];

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int c = 12; c <= 18; c++)
        valid[c] <= 1'b0;
    end
    else begin
      valid[12] <= window_valid;
      for (int c = 13; c <= 18; c++)
        valid[c] <= valid[c - 1];
    end
  end

  // Operand fields
  logic signed [11:0] total_part [2];
  logic signed [8:0] moved_sum [8][2];
  logic signed [5:0] own_part [2];
  logic signed [9:0] segment_sum [8][2];
  logic signed [4:0] grid_sum [8][2];

  always_comb begin
    for (int m = 0; m < 8; m++) begin
      for (int part = 0; part < 2; part++) begin
        moved_sum[m][part] = moved_sums[18*m + 9*part +: 9];
        segment_sum[m][part] = segment_sums[20*m + 10*part +: 10];
        grid_sum[m][part] = grid_sums[10*m + 5*part +: 5];
      end
    end
    for (int part = 0; part < 2; part++) begin
      own_part[part] = own[6*part +: 6];
      total_part[part] = window_total[12*part +: 12];
    end
  end

  // Cycle 11: window terms
  // We keep R without the newest symbol's term, 8 B + 4 W' + (W' >>> 1) with W' the moved sums, and
  // fold A = sum of 12 W - R - (R >>> 1) into 12 T - 6 (B_7 + W'_7) - 12 (B_1 + ... + B_7) less the
  // shifted moved sums, with T the window total, because R >>> 1 = 4 B + 2 W' - 3 I0 + (W' >>> 2)
  // exactly.
  logic               terms_clk;
  logic signed [16:0] moving [8][2];
  logic signed [20:0] window_rest [2];

  // The correlator forms the prefix sums B_m of the moved sums in cycle 10.
  always_comb begin
    for (int part = 0; part < 2; part++) begin
      logic signed [14:0] earlier_total;
      logic signed [11:0] moved_total;
      earlier_total = '0;
      window_rest[part] = 21'(12 * 21'(total_part[part]));
      for (int m = 0; m < 8; m++) begin
        logic signed [11:0] earlier;
        earlier = (m == 0) ? 12'sd0 : moved_prefixes[24*(m - 1) + 12*part +: 12];
        earlier_total = earlier_total + 15'(earlier);
        moving[m][part] = (17'(earlier) <<< 3) + 17'(4 * 17'(moved_sum[m][part])) + 17'(moved_sum[m][part] >>> 1);
        window_rest[part] = window_rest[part] - 21'(moved_sum[m][part] >>> 1) - 21'(moved_sum[m][part] >>> 2);
      end
      moved_total = 12'(moved_prefixes[24*6 + 12*part +: 12]) + 12'(moved_sum[7][part]);
      window_rest[part] = window_rest[part] - 21'(6 * 21'(moved_total)) - 21'(12 * 21'(earlier_total));
    end
  end

  demod_clock_gate u_terms_gate (
    .clk         (clk),
    .enable      (window_valid | reset),
    .test_enable (scan_en),
    .gated_clk   (terms_clk)
  );

  logic signed [16:0] moving12 [8][2];
  logic signed [20:0] window_rest12 [2];
  logic signed [5:0]  own12 [2];

  always_ff @(posedge terms_clk) begin
    moving12 <= moving;
    window_rest12 <= window_rest;
    own12 <= own_part;
  end

  // Cycle 13: grid energies and the denominator
  // A grid sum is at most 8 in size, so its square is a table.
  function automatic logic [6:0] square(input logic signed [4:0] value);
    logic [3:0] size;
    size = value[4] ? 4'(-value) : 4'(value);
    case (size)
      4'd0: return 7'd0;
      4'd1: return 7'd1;
      4'd2: return 7'd4;
      4'd3: return 7'd9;
      4'd4: return 7'd16;
      4'd5: return 7'd25;
      4'd6: return 7'd36;
      4'd7: return 7'd49;
      default: return 7'd64;
    endcase
  endfunction

  logic [7:0]  energy [8];
  logic [10:0] grid_total;
  logic [9:0]  denominator;

  always_comb begin
    grid_total = '0;
    for (int m = 0; m < 8; m++) begin
      energy[m] = 8'(square(grid_sum[m][0])) + 8'(square(grid_sum[m][1]));
      grid_total = grid_total + 11'(energy[m]);
    end
  end

  assign denominator = (grid_total > 11'd576) ? 10'd192 : 10'(11'd768 - grid_total);

  // Cycle 13: the newest symbol's own term
  // On a sync the estimate in the carrier word has taken the sample's own update, which R counts
  // as a quarter of the newest symbol.
  logic signed [11:0] moved [8][2];
  logic signed [22:0] window_term [2];

  always_comb begin
    for (int part = 0; part < 2; part++) begin
      logic signed [22:0] total;
      for (int m = 0; m < 8; m++) begin
        logic signed [16:0] ramp;
        ramp = moving12[m][part] - 17'(6 * 17'(own12[part]));
        moved[m][part] = ramp[15:4];
      end
      total = 23'(window_rest12[part]) + 23'(72 * 23'(own12[part]));
      window_term[part] = total <<< 2;
    end
  end

  // Cycle 13: share of the old step
  // Positions from h on were taken before the first sync word, without the step that the
  // estimate has had since. Each counts (96 - E_m) / 8 of the fit, and a step is 843 / 1024 of a
  // 6-bit LSB, so N loses (843 s Q) >> 13 with Q the sum of the counts times 96 - E_m.
  logic signed [13:0] old_share;
  logic signed [5:0]  old_part [2];

  // Segments past the one that holds position h count whole, that one from h on.
  always_comb begin
    logic signed [11:0] whole;
    logic signed [8:0]  weight;
    logic signed [8:0]  edge_weight;
    logic [3:0]         edge_count;
    logic signed [13:0] edge_share;
    whole = '0;
    edge_weight = '0;
    for (int m = 0; m < 8; m++) begin
      weight = 9'sd96 - $signed({1'b0, energy[m]});
      if (held[6:3] < 4'(m))
        whole = whole + 12'(weight);
      if (held[6:3] == 4'(m))
        edge_weight = weight;
    end
    edge_count = 4'd8 - {1'b0, held[2:0]};
    edge_share = $signed({1'b0, edge_count}) * edge_weight;
    old_share = (14'(whole) <<< 3) + edge_share;
    old_part[0] = old_step[5:0];
    old_part[1] = old_step[11:6];
  end

  // Multiplier operands
  // The multipliers serve the low segments in the first of their two cycles and the high ones in
  // the second. Their operands are loaded into registers, low half first, so that no select sits
  // in front of the products. The cross operands take the low half of the best bin's sums as the
  // correlator chooses it in cycle 12.
  logic               cross_operand_clk;
  logic               scale_operand_clk;
  logic signed [9:0]  cross_segment [4][2];
  logic signed [4:0]  cross_grid [4][2];
  logic [7:0]         scale_energy [4];
  logic signed [11:0] scale_moved [4][2];
  logic [7:0]         energy14 [4];
  logic signed [11:0] moved14 [4][2];

  demod_clock_gate u_cross_operand_gate (
    .clk         (clk),
    .enable      (valid[12] | valid[13] | reset),
    .test_enable (scan_en),
    .gated_clk   (cross_operand_clk)
  );

  always_ff @(posedge cross_operand_clk) begin
    for (int m = 0; m < 4; m++) begin
      for (int part = 0; part < 2; part++) begin
        if (valid[12]) begin
          cross_segment[m][part] <= next_segment_sums[20*m + 10*part +: 10];
          cross_grid[m][part] <= next_grid_sums[10*m + 5*part +: 5];
        end
        else begin
          cross_segment[m][part] <= segment_sum[m + 4][part];
          cross_grid[m][part] <= grid_sum[m + 4][part];
        end
      end
    end
  end

  demod_clock_gate u_scale_operand_gate (
    .clk         (clk),
    .enable      (valid[13] | valid[14] | reset),
    .test_enable (scan_en),
    .gated_clk   (scale_operand_clk)
  );

  always_ff @(posedge scale_operand_clk) begin
    for (int m = 0; m < 4; m++) begin
      scale_energy[m] <= valid[13] ? energy[m] : energy14[m];
      scale_moved[m] <= valid[13] ? moved[m] : moved14[m];
    end
  end

  // Grid times segment sum, and energy times moved sum
  function automatic logic signed [14:0] grid_product(input logic signed [4:0] grid,
                                                      input logic signed [9:0] segment);
    return grid * segment;
  endfunction

  function automatic logic signed [19:0] energy_product(input logic [7:0] scale,
                                                        input logic signed [11:0] movement);
    logic signed [8:0] factor;
    factor = $signed({1'b0, scale});
    return factor * movement;
  endfunction

  // Cross products, low segments in cycle 13 and high ones in cycle 14
  // The low half's sum comes back as one more row of the high half's tree, so that each sum is
  // built as one tree with one carry network.
  logic signed [16:0] cross_low14 [2];
  logic signed [17:0] cross_total [2];

  always_comb begin
    cross_total[0] = valid[14] ? 18'(cross_low14[0]) : 18'd0;
    cross_total[1] = valid[14] ? 18'(cross_low14[1]) : 18'd0;
    for (int m = 0; m < 4; m++) begin
      cross_total[0] = cross_total[0] + 18'(grid_product(cross_grid[m][0], cross_segment[m][0]))
                     - 18'(grid_product(cross_grid[m][1], cross_segment[m][1]));
      cross_total[1] = cross_total[1] + 18'(grid_product(cross_grid[m][0], cross_segment[m][1]))
                     + 18'(grid_product(cross_grid[m][1], cross_segment[m][0]));
    end
  end

  // Energy products, low segments in cycle 14 and high ones in cycle 15
  // Each product E x (R >>> 4) is rounded down by a quarter on its own. We add the product less its
  // two low bits, which depend only on the two low bits of each factor. The low half's sum comes
  // back as a row, as for the cross products.
  logic signed [21:0] scaled_low15 [2];
  logic signed [21:0] scaled_total [2];

  always_comb begin
    for (int part = 0; part < 2; part++) begin
      scaled_total[part] = valid[15] ? scaled_low15[part] : 22'd0;
      for (int m = 0; m < 4; m++) begin
        logic [1:0] low;
        low = 2'(scale_energy[m][1:0] * scale_moved[m][part][1:0]);
        scaled_total[part] = scaled_total[part] + 22'(energy_product(scale_energy[m], scale_moved[m][part]))
                           - 22'(low);
      end
    end
  end

  // Cycle 13: low cross products, window terms and high operands kept
  logic               sum_clk;
  logic signed [22:0] window_term14 [2];
  logic [9:0]         denominator14;
  logic signed [13:0] old_share14;
  logic signed [5:0]  old_part14 [2];

  demod_clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (valid[13] | reset),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    for (int part = 0; part < 2; part++)
      cross_low14[part] <= cross_total[part][16:0];
    window_term14 <= window_term;
    denominator14 <= denominator;
    old_share14 <= old_share;
    old_part14 <= old_part;
    for (int m = 0; m < 4; m++) begin
      energy14[m] <= energy[m + 4];
      moved14[m] <= moved[m + 4];
    end
  end

  // Cycle 14: high cross products, low energy products, the old step's share times 843
  // 843 = 512 + 256 + 64 + 8 + 2 + 1
  logic signed [23:0] old_scaled;

  assign old_scaled = (24'(old_share14) <<< 9) + (24'(old_share14) <<< 8) + (24'(old_share14) <<< 6)
                    + (24'(old_share14) <<< 3) + (24'(old_share14) <<< 1) + 24'(old_share14);

  logic               partial_clk;
  logic signed [17:0] cross15 [2];
  logic signed [29:0] old_product15 [2];

  demod_clock_gate u_partial_gate (
    .clk         (clk),
    .enable      (valid[14] | reset),
    .test_enable (scan_en),
    .gated_clk   (partial_clk)
  );

  always_ff @(posedge partial_clk) begin
    cross15 <= cross_total;
    scaled_low15 <= scaled_total;
    for (int part = 0; part < 2; part++)
      old_product15[part] <= old_part14[part] * old_scaled;
  end

  // Cycle 15: high energy products, window terms less the cross products
  logic               numerator_clk;
  logic signed [22:0] scaled16 [2];
  logic signed [22:0] window_term16 [2];
  logic [9:0]         denominator16;

  demod_clock_gate u_numerator_gate (
    .clk         (clk),
    .enable      (valid[15] | reset),
    .test_enable (scan_en),
    .gated_clk   (numerator_clk)
  );

  always_ff @(posedge numerator_clk) begin
    for (int part = 0; part < 2; part++) begin
      scaled16[part] <= 23'(scaled_total[part]);
      window_term16[part] <= window_term14[part] - (23'(cross15[part]) <<< 2)
                           - (23'(old_product15[part] >>> 13) <<< 2);
    end
    denominator16 <= denominator14;
  end

  // Cycle 16: numerator and the dividend 2487 |N| + 1024 D
  // Any |N| from 2^15 on gives a quotient of 32 or more (from 19,922 on at the largest D), so the
  // dividend is formed from 15 bits and a larger |N| only sets the flag.
  logic signed [22:0] numerator [2];
  logic               out_of_range [2];
  logic [26:0]        dividend [2];

  always_comb begin
    for (int part = 0; part < 2; part++) begin
      logic signed [22:0] total;
      logic [20:0]        size;
      total = window_term16[part] + scaled16[part];
      numerator[part] = total;
      size = total[22] ? 21'(-total[22:2]) : 21'(total[22:2]);
      out_of_range[part] = size[20:15] != 6'd0;
      // 2487 = 2048 + 512 - 64 - 8 - 1
      dividend[part] = (27'(size[14:0]) << 11) + (27'(size[14:0]) << 9) - (27'(size[14:0]) << 6)
                     - (27'(size[14:0]) << 3) - 27'(size[14:0]) + (27'(denominator16) << 10);
    end
  end

  // Cycles 17 and 18: restoring division by 2048 D
  // The quotient is needed only up to 32. Cycle 17 tests for 32 and finds bits 4 to 2, and cycle 18
  // bits 1 and 0 and the step. Below 32 the remainder stays under 65536 D, which is 26 bits.
  logic        divide_clk;
  logic        step_clk;
  logic        negative17 [2];
  logic        out_of_range17 [2];
  logic        over18 [2];
  logic [26:0] remainder17 [2];
  logic [9:0]  divisor17;
  logic [2:0]  quotient18 [2];

  demod_clock_gate u_divide_gate (
    .clk         (clk),
    .enable      (valid[16] | valid[17] | reset),
    .test_enable (scan_en),
    .gated_clk   (divide_clk)
  );

  // A step of restoring division by D x 2^(11 + b)
  function automatic logic [26:0] divide_step(input logic [25:0] remainder, input logic [9:0] divisor,
                                              input int b);
    logic [26:0] trial;
    trial = {1'b0, remainder} - (27'(divisor) << (11 + b));
    if (trial[26])
      return {1'b0, remainder};
    else
      return {1'b1, trial[25:0]};
  endfunction

  // The division registers hold the dividend after cycle 16 and the remainder after cycle 17.
  always_ff @(posedge divide_clk) begin
    for (int part = 0; part < 2; part++) begin
      if (valid[16]) begin
        negative17[part] <= numerator[part][22];
        out_of_range17[part] <= out_of_range[part];
        remainder17[part] <= dividend[part];
      end
      else begin
        logic [26:0] first;
        logic [26:0] second;
        logic [26:0] third;
        first = divide_step(remainder17[part][25:0], divisor17, 4);
        second = divide_step(first[25:0], divisor17, 3);
        third = divide_step(second[25:0], divisor17, 2);
        over18[part] <= out_of_range17[part] | (remainder17[part][26:16] >= 11'(divisor17));
        quotient18[part] <= {first[26], second[26], third[26]};
        remainder17[part] <= 27'(third[25:0]);
      end
    end
    if (valid[16])
      divisor17 <= denominator16;
  end

  // Cycle 18: bits 1 and 0, and the step
  logic [5:0] step [2];
  logic [5:0] step19 [2];

  always_comb begin
    for (int part = 0; part < 2; part++) begin
      logic [26:0] first;
      logic [26:0] second;
      logic [5:0]  quotient;
      first = divide_step(remainder17[part][25:0], divisor17, 1);
      second = divide_step(first[25:0], divisor17, 0);
      quotient = over18[part] ? 6'd32 : {1'b0, quotient18[part], first[26], second[26]};
      if (negative17[part])
        step[part] = 6'(-quotient);
      else
        step[part] = (quotient > 6'd31) ? 6'd31 : quotient;
    end
  end

  demod_clock_gate u_step_gate (
    .clk         (clk),
    .enable      (valid[18] | reset),
    .test_enable (scan_en),
    .gated_clk   (step_clk)
  );

  always_ff @(posedge step_clk) begin
    step19 <= step;
  end

  assign step_i = step19[0];
  assign step_q = step19[1];

endmodule
