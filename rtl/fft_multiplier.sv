// =============================================================================
// fft_multiplier.sv    First stage of a Booth radix-4 twiddle multiply
// =============================================================================

module fft_multiplier (
  input  logic               clk,
  input  logic               rst_n,
  input  logic signed [13:0] multiplicand,
  input  logic [7:0]         negate,
  input  logic [7:0]         single,
  input  logic [7:0]         double,
  output logic signed [21:0] high_sum,
  output logic signed [13:0] low_sum
);

  logic signed [14:0] term [8];
  logic signed [21:0] high_rows [4];
  logic signed [13:0] low_rows [4];
  logic signed [21:0] high_carry_in;

  // ---------------------------------------------------------------------------
  // Partial products
  // ---------------------------------------------------------------------------
  // A negative digit takes the one's complement of its row. The missing +1 is
  // added back in the upper half and dropped in the lower half, where only
  // the bits from weight 2^8 upwards are kept. A zero digit never has negate
  // set, so it adds nothing to either half.
  always_comb begin
    high_carry_in = '0;
    for (int digit = 0; digit < 8; digit++) begin
      if (single[digit]) begin
        term[digit] = 15'(multiplicand) ^ {15{negate[digit]}};
      end else if (double[digit]) begin
        term[digit] = (15'(multiplicand) <<< 1) ^ {15{negate[digit]}};
      end else begin
        term[digit] = '0;
      end
    end

    for (int row = 0; row < 4; row++) begin
      high_rows[row]          = 22'(term[row + 4]) <<< (2 * row);
      high_carry_in[2 * row]  = negate[row + 4];
      low_rows[row]           = 14'(term[row] >>> (8 - 2 * row));
    end
  end

  // ---------------------------------------------------------------------------
  // Row sums
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      high_sum <= '0;
      low_sum  <= '0;
    end else begin
      high_sum <= high_rows[0] + high_rows[1] + high_rows[2] + high_rows[3]
                + high_carry_in;
      low_sum  <= low_rows[0] + low_rows[1] + low_rows[2] + low_rows[3];
    end
  end

endmodule
