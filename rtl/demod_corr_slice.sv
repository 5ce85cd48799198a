// Products and segment sums of one history slice for every correlator engine, kept in carry-save form,
// with the grid sums of the engine's turned reference and the slice's share of the window energy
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
  output logic [ENGINES-1:0][3:0][1:0][11:0] piece_sum,
  output logic [ENGINES-1:0][3:0][1:0][11:1] piece_carry,
  output logic [ENGINES-1:0][3:0][1:0][4:0]  piece_grid,
  output logic [1:0][13:0]                   partial_energy_sum,
  output logic [1:0][13:1]                   partial_energy_carry
);
  localparam int COUNT = LAST - FIRST + 1;
  localparam int FIRST_SEGMENT = FIRST / 8;
  localparam int PIECES = LAST / 8 - FIRST / 8 + 1;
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
  // more row, which saves a carry chain per product. Each piece is the part of one segment that lies
  // in this slice.
  for (genvar e = 0; e < ENGINES; e++) begin : g_engine
    logic       late_pass;
    logic [2:0] rotated [COUNT];

    // Each engine keeps its own copy of the pass flag, to keep its fan-out local.
    always_ff @(posedge clk) begin
      if (reset)
        late_pass <= 1'b0;
      else
        late_pass <= first_pass;
    end

    always_comb begin
      for (int k = 0; k < COUNT; k++)
        rotated[k] = phases[3*k +: 3] - (late_pass ? bin_offset(e + ENGINES, FIRST + k) : bin_offset(e, FIRST + k));
    end

    for (genvar p = 0; p < 4; p++) begin : g_piece
      if (p < PIECES) begin : g_used
        localparam int START = (8 * (FIRST_SEGMENT + p) > FIRST) ? 8 * (FIRST_SEGMENT + p) - FIRST : 0;
        localparam int STOP = (8 * (FIRST_SEGMENT + p) + 7 < LAST) ? 8 * (FIRST_SEGMENT + p) + 7 - FIRST : COUNT - 1;
        localparam int SIZE = STOP - START + 1;

        logic [SIZE:0][11:0] rows [2];
        logic [11:0]         sum [2];
        logic [11:0]         carry [2];
        logic signed [4:0]   grid [2];

        always_comb begin
          for (int part = 0; part < 2; part++) begin
            logic [3:0] negated;
            negated = '0;
            for (int k = 0; k < SIZE; k++) begin
              logic [2:0] index;
              logic [1:0] operand;
              logic       negate;
              logic [7:0] term;
              index = rotated[START + k];
              if (part == 0) begin
                operand = index[1:0];
                negate = index[2];
              end else begin
                operand = {~index[1], index[0]};
                negate = index[2] ^ index[1];
              end
              term = base[START + k][operand] ^ {8{negate}};
              rows[part][k] = {{4{term[7]}}, term};
              negated = negated + 4'(negate);
            end
            rows[part][SIZE] = 12'(negated);
          end
        end

        // Grid vector of each turned index: the real part is +1 for 7, 0, 1 and -1 for 3, 4, 5, the
        // imaginary part +1 for 1, 2, 3 and -1 for 5, 6, 7.
        always_comb begin
          logic [3:0] count [2][2];
          for (int part = 0; part < 2; part++) begin
            count[part][0] = '0;
            count[part][1] = '0;
          end
          for (int k = 0; k < SIZE; k++) begin
            logic [2:0] index;
            index = rotated[START + k];
            count[0][0] = count[0][0] + 4'(index == 3'd7 || index <= 3'd1);
            count[0][1] = count[0][1] + 4'(index >= 3'd3 && index <= 3'd5);
            count[1][0] = count[1][0] + 4'(index >= 3'd1 && index <= 3'd3);
            count[1][1] = count[1][1] + 4'(index >= 3'd5);
          end
          for (int part = 0; part < 2; part++)
            grid[part] = 5'(count[part][0]) - 5'(count[part][1]);
        end

        for (genvar part = 0; part < 2; part++) begin : g_part
          demod_corr_csa #(
            .ROWS  (SIZE + 1),
            .WIDTH (12)
          ) u_reduce (
            .rows  (rows[part]),
            .sum   (sum[part]),
            .carry (carry[part])
          );
        end

        // The lowest carry bit is always 0 and is not stored.
        always_ff @(posedge slice_clk) begin
          for (int part = 0; part < 2; part++) begin
            piece_sum[e][p][part] <= sum[part];
            piece_carry[e][p][part] <= carry[part][11:1];
            piece_grid[e][p][part] <= grid[part];
          end
        end
      end
      else begin : g_unused
        assign piece_sum[e][p] = '0;
        assign piece_carry[e][p] = '0;
        assign piece_grid[e][p] = '0;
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
