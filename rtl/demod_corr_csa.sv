// Carry-save reduction of ROWS words to a sum word and a carry word, one level of full adders at a time
module demod_corr_csa #(
  parameter int ROWS  = 17,
  parameter int WIDTH = 12
) (
  input  logic [ROWS-1:0][WIDTH-1:0] rows,
  output logic [WIDTH-1:0]           sum,
  output logic [WIDTH-1:0]           carry
);
  localparam int GROUPS = ROWS / 3;
  localparam int NEXT_ROWS = 2 * GROUPS + ROWS % 3;

  if (ROWS == 1) begin : g_last
    assign sum = rows[0];
    assign carry = '0;
  end else if (ROWS == 2) begin : g_last
    assign sum = rows[0];
    assign carry = rows[1];
  end else begin : g_level
    logic [NEXT_ROWS-1:0][WIDTH-1:0] next_rows;

    // Full adders on groups of three, the rest passed on
    // Rows left over go last, so that a late row (such as a correction) meets the adders one level later.
    for (genvar g = 0; g < GROUPS; g++) begin : g_adder
      assign next_rows[2*g] = rows[3*g] ^ rows[3*g+1] ^ rows[3*g+2];
      assign next_rows[2*g+1] = {(rows[3*g][WIDTH-2:0] & rows[3*g+1][WIDTH-2:0])
                                 | (rows[3*g][WIDTH-2:0] & rows[3*g+2][WIDTH-2:0])
                                 | (rows[3*g+1][WIDTH-2:0] & rows[3*g+2][WIDTH-2:0]), 1'b0};
    end

    for (genvar r = 3 * GROUPS; r < ROWS; r++) begin : g_pass
      assign next_rows[2*GROUPS + r - 3*GROUPS] = rows[r];
    end

    demod_corr_csa #(
      .ROWS  (NEXT_ROWS),
      .WIDTH (WIDTH)
    ) u_next (
      .rows  (next_rows),
      .sum   (sum),
      .carry (carry)
    );
  end
endmodule
