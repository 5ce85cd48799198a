// Products and partial pair sums of one history slice for every correlator engine, and the slice's share
// of the window energy, all kept in carry-save form
module demod_corr_slice #(
  parameter int NUM_BINS = 4,
  parameter int ENGINES  = 3,
  parameter int FIRST    = 0,
  parameter int LAST     = 20
) (
  input  logic                               clk,
  input  logic                               reset,
  input  logic                               scan_en,
  input  logic                               enable,
  input  logic                               first_pass,
  input  logic [12*(LAST-FIRST+1)-1:0]       symbols,
  input  logic [3*(LAST-FIRST+1)-1:0]        phases,
  output logic [ENGINES-1:0][1:0][1:0][11:0] partial_sum,
  output logic [ENGINES-1:0][1:0][1:0][11:1] partial_carry,
  output logic [1:0][13:0]                   partial_energy_sum,
  output logic [1:0][13:1]                   partial_energy_carry
);
  localparam int COUNT = LAST - FIRST + 1;
  localparam int SPLIT = 16 * (FIRST / 16 + 1);
  localparam int LOW_COUNT = SPLIT - FIRST;
  localparam int HIGH_COUNT = LAST + 1 - SPLIT;
  localparam int HALF = (COUNT + 1) / 2;
  localparam int ENERGY_GROUP = (HALF + 1) / 2;

  // Phase ramp of a bin, rounded half away from zero
  function automatic logic [2:0] bin_offset(int bin, int position);
    int step;
    int ramp;
    int rounded;
    if (bin >= NUM_BINS)
      return 3'd0;
    step = 2 * bin - (NUM_BINS - 1);
    ramp = 16 * step * position;
    rounded = ((ramp < 0 ? -ramp : ramp) + 50) / 100;
    return 3'(ramp < 0 ? -rounded : rounded);
  endfunction

  logic       slice_clk;
  logic [7:0] base [COUNT][4];

  // Operand set per position
  always_comb begin
    for (int k = 0; k < COUNT; k++) begin
      logic signed [5:0] i_part;
      logic signed [5:0] q_part;
      i_part = symbols[12*k +: 6];
      q_part = symbols[12*k+6 +: 6];
      base[k][0] = 8'(i_part);
      base[k][1] = 8'(i_part) + 8'(q_part);
      base[k][2] = 8'(q_part);
      base[k][3] = 8'(q_part) - 8'(i_part);
    end
  end

  // Register clock
  demod_clock_gate u_gate (
    .clk         (clk),
    .enable      (enable | reset),
    .test_enable (scan_en),
    .gated_clk   (slice_clk)
  );

  // Engine reductions
  // A product is negated as its ones' complement, and the count of negated products is added as one
  // more row, which saves a carry chain per product.
  for (genvar e = 0; e < ENGINES; e++) begin : g_engine
    logic                      late_pass;
    logic [LOW_COUNT:0][11:0]  low_rows [2];
    logic [HIGH_COUNT:0][11:0] high_rows [2];
    logic [11:0]               sum [2][2];
    logic [11:0]               carry [2][2];

    // Each engine keeps its own copy of the pass flag, to keep its fan-out local.
    always_ff @(posedge clk) begin
      if (reset)
        late_pass <= 1'b0;
      else
        late_pass <= first_pass;
    end

    always_comb begin
      logic [4:0] low_negated [2];
      logic [4:0] high_negated [2];
      for (int part = 0; part < 2; part++) begin
        low_negated[part] = '0;
        high_negated[part] = '0;
      end
      for (int k = 0; k < COUNT; k++) begin
        logic [2:0]  rotated;
        logic [1:0]  index [2];
        logic        negate [2];
        logic [7:0]  term;
        rotated = phases[3*k +: 3] - (late_pass ? bin_offset(e + ENGINES, FIRST + k) : bin_offset(e, FIRST + k));
        index[0] = rotated[1:0];
        negate[0] = rotated[2];
        index[1] = {~rotated[1], rotated[0]};
        negate[1] = rotated[2] ^ rotated[1];
        for (int part = 0; part < 2; part++) begin
          term = base[k][index[part]] ^ {8{negate[part]}};
          if (FIRST + k < SPLIT) begin
            low_rows[part][k] = {{4{term[7]}}, term};
            low_negated[part] = low_negated[part] + 5'(negate[part]);
          end else begin
            high_rows[part][k - LOW_COUNT] = {{4{term[7]}}, term};
            high_negated[part] = high_negated[part] + 5'(negate[part]);
          end
        end
      end
      for (int part = 0; part < 2; part++) begin
        low_rows[part][LOW_COUNT] = 12'(low_negated[part]);
        high_rows[part][HIGH_COUNT] = 12'(high_negated[part]);
      end
    end

    for (genvar part = 0; part < 2; part++) begin : g_part
      demod_corr_csa #(
        .ROWS  (LOW_COUNT + 1),
        .WIDTH (12)
      ) u_low (
        .rows  (low_rows[part]),
        .sum   (sum[0][part]),
        .carry (carry[0][part])
      );

      demod_corr_csa #(
        .ROWS  (HIGH_COUNT + 1),
        .WIDTH (12)
      ) u_high (
        .rows  (high_rows[part]),
        .sum   (sum[1][part]),
        .carry (carry[1][part])
      );
    end

    // The lowest carry bit is always 0 and is not stored.
    always_ff @(posedge slice_clk) begin
      for (int half = 0; half < 2; half++) begin
        for (int part = 0; part < 2; part++) begin
          partial_sum[e][half][part] <= sum[half][part];
          partial_carry[e][half][part] <= carry[half][part][11:1];
        end
      end
    end
  end

  // Window energy
  // The first pass takes the lower half of the slice's positions and the second pass the upper half, so
  // one set of magnitude units serves both. Every position keeps its own copy of the pass flag, because
  // one flag driving all the selects put its buffer tree on the slice's longest path.
  logic [HALF-1:0] energy_late_pass;
  logic [5:0]      magnitude [HALF];

  always_ff @(posedge clk) begin
    energy_late_pass <= {HALF{first_pass}};
  end

  always_comb begin
    for (int k = 0; k < HALF; k++) begin
      logic [11:0]       symbol;
      logic signed [5:0] i_part;
      logic signed [5:0] q_part;
      logic [5:0]        i_size;
      logic [5:0]        q_size;
      logic [5:0]        larger;
      logic [5:0]        smaller;
      if (!energy_late_pass[k])
        symbol = symbols[12*k +: 12];
      else if (k + HALF < COUNT)
        symbol = symbols[12*((k + HALF) % COUNT) +: 12];
      else
        symbol = 12'd0;
      i_part = symbol[5:0];
      q_part = symbol[11:6];
      i_size = i_part[5] ? 6'(-i_part) : 6'(i_part);
      q_size = q_part[5] ? 6'(-q_part) : 6'(q_part);
      if (i_size >= q_size) begin
        larger = i_size;
        smaller = q_size;
      end else begin
        larger = q_size;
        smaller = i_size;
      end
      magnitude[k] = larger + 6'(smaller[5:1]);
    end
  end

  // Squared magnitudes in two carry-save groups
  // Every square enters as six rows of partial products, each cross product counted once at double
  // weight, so no adder is needed per symbol. A group of six sums to at most 6 x 48 x 48 = 13824, so
  // 14 bits never wrap.
  logic [6*ENERGY_GROUP-1:0][13:0] square_rows [2];

  always_comb begin
    for (int group = 0; group < 2; group++) begin
      square_rows[group] = '0;
      for (int k = group * ENERGY_GROUP; k < HALF && k < (group + 1) * ENERGY_GROUP; k++) begin
        for (int b = 0; b < 6; b++) begin
          if (magnitude[k][b])
            square_rows[group][6 * (k - group * ENERGY_GROUP) + b] = (14'd1 << (2 * b)) | (14'(magnitude[k] >> (b + 1)) << (2 * b + 2));
        end
      end
    end
  end

  for (genvar group = 0; group < 2; group++) begin : g_energy
    logic [13:0] sum;
    logic [13:0] carry;

    demod_corr_csa #(
      .ROWS  (6 * ENERGY_GROUP),
      .WIDTH (14)
    ) u_reduce (
      .rows  (square_rows[group]),
      .sum   (sum),
      .carry (carry)
    );

    always_ff @(posedge slice_clk) begin
      partial_energy_sum[group] <= sum;
      partial_energy_carry[group] <= carry[13:1];
    end
  end
endmodule
