// =============================================================================
// halfband_interpolator.sv    27-tap halfband interpolator by two
// =============================================================================

module halfband_interpolator
  import richmond_pkg::*;
  import halfband_coefficients_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           in_valid,
  input  logic signed [SAMPLE_WIDTH-1:0] in_i,
  input  logic signed [SAMPLE_WIDTH-1:0] in_q,
  output logic                           out_valid,
  output logic signed [SAMPLE_WIDTH-1:0] out_i,
  output logic signed [SAMPLE_WIDTH-1:0] out_q
);

  localparam int WORD_WIDTH        = 2 * SAMPLE_WIDTH;
  localparam int LINE_LENGTH       = 2 * LONG_PAIRS;
  localparam int CENTRE            = LONG_PAIRS - 1;
  localparam int PAIR_WIDTH        = SAMPLE_WIDTH + 1;
  localparam int PRODUCT_SHIFT     = 8;
  localparam int MULTIPLY_WIDTH    = PAIR_WIDTH + 14;
  localparam int PRODUCT_WIDTH     = MULTIPLY_WIDTH - PRODUCT_SHIFT;
  localparam int PART_WIDTH        = PAIR_WIDTH + 7;
  localparam int ACCUMULATOR_WIDTH = 24;
  localparam int OUTPUT_SHIFT      = LONG_SCALE_BITS - 1 - PRODUCT_SHIFT;
  localparam int SAMPLE_MAX        = 2 ** (SAMPLE_WIDTH - 1) - 1;
  localparam int SAMPLE_MIN        = -(2 ** (SAMPLE_WIDTH - 1));
  localparam int CENTRE_DELAY      = 5;
  localparam int SINCE_WIDTH       = 5;
  localparam int CENTRE_AGE        = 16;

  logic                                in_valid_q;
  logic signed [SAMPLE_WIDTH-1:0]      in_i_q;
  logic signed [SAMPLE_WIDTH-1:0]      in_q_q;
  logic [WORD_WIDTH-1:0]               line_q [LINE_LENGTH];
  logic                                reading_q;
  logic [2:0]                          slot_q;
  logic [WORD_WIDTH-1:0]               left;
  logic [WORD_WIDTH-1:0]               right;
  logic [SINCE_WIDTH-1:0]              since_q;
  logic                                centre_pending_q;
  logic [2:0]                          centre_count_q;
  logic [WORD_WIDTH-1:0]               centre;

  logic                                select_valid_q;
  logic                                select_first_q;
  logic                                select_last_q;
  logic signed [13:0]                  select_coefficient_q;
  logic [WORD_WIDTH-1:0]               left_q;
  logic [WORD_WIDTH-1:0]               right_q;
  logic                                pair_valid_q;
  logic                                pair_first_q;
  logic                                pair_last_q;
  logic signed [13:0]                  coefficient_q;
  logic signed [PAIR_WIDTH-1:0]        pair_i_q;
  logic signed [PAIR_WIDTH-1:0]        pair_q_q;
  logic signed [6:0]                   coefficient_high;
  logic signed [7:0]                   coefficient_low;
  logic                                product_valid_q;
  logic                                product_first_q;
  logic                                product_last_q;
  logic signed [PART_WIDTH-1:0]        high_i_q;
  logic signed [PART_WIDTH-1:0]        high_q_q;
  logic signed [PART_WIDTH-1:0]        low_i_q;
  logic signed [PART_WIDTH-1:0]        low_q_q;
  logic signed [MULTIPLY_WIDTH-1:0]    multiply_i;
  logic signed [MULTIPLY_WIDTH-1:0]    multiply_q;
  logic signed [PRODUCT_WIDTH-1:0]     product_i;
  logic signed [PRODUCT_WIDTH-1:0]     product_q;
  logic                                sum_done_q;
  logic signed [ACCUMULATOR_WIDTH-1:0] sum_i_q;
  logic signed [ACCUMULATOR_WIDTH-1:0] sum_q_q;
  logic                                out_valid_q;
  logic signed [SAMPLE_WIDTH-1:0]      out_i_q;
  logic signed [SAMPLE_WIDTH-1:0]      out_q_q;

  // ---------------------------------------------------------------------------
  // Input line
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid_q <= 1'b0;
      in_i_q     <= '0;
      in_q_q     <= '0;
    end else begin
      in_valid_q <= in_valid;
      in_i_q     <= in_i;
      in_q_q     <= in_q;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int entry = 0; entry < LINE_LENGTH; entry++) begin
        line_q[entry] <= '0;
      end
    end else if (in_valid_q) begin
      line_q[0] <= {in_i_q, in_q_q};
      for (int entry = 1; entry < LINE_LENGTH; entry++) begin
        line_q[entry] <= line_q[entry-1];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Slot sequence
  // ---------------------------------------------------------------------------
  // Slots 0 to 6 read the pairs in the seven cycles after the shift
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reading_q <= 1'b0;
      slot_q    <= '0;
    end else if (in_valid_q) begin
      reading_q <= 1'b1;
      slot_q    <= '0;
    end else if (reading_q) begin
      reading_q <= slot_q != 3'(LONG_PAIRS - 1);
      slot_q    <= slot_q + 1'b1;
    end
  end

  always_comb begin
    left  = line_q[CENTRE];
    right = line_q[CENTRE+1];
    for (int pair = 0; pair < LONG_PAIRS; pair++) begin
      if (slot_q == 3'(pair)) begin
        left  = line_q[LONG_PAIRS-1-pair];
        right = line_q[LONG_PAIRS+pair];
      end
    end
  end

  // The selected samples are registered before the pair sum, because the
  // slot decode fans out to every bit of both selectors.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select_valid_q       <= 1'b0;
      select_first_q       <= 1'b0;
      select_last_q        <= 1'b0;
      select_coefficient_q <= '0;
      left_q               <= '0;
      right_q              <= '0;
    end else begin
      select_valid_q       <= reading_q;
      select_first_q       <= reading_q && slot_q == '0;
      select_last_q        <= reading_q && slot_q == 3'(LONG_PAIRS - 1);
      select_coefficient_q <= LONG_COEFFICIENTS[slot_q];
      left_q               <= left;
      right_q              <= right;
    end
  end

  // ---------------------------------------------------------------------------
  // Multiply and accumulate
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_valid_q  <= 1'b0;
      pair_first_q  <= 1'b0;
      pair_last_q   <= 1'b0;
      coefficient_q <= '0;
      pair_i_q      <= '0;
      pair_q_q      <= '0;
    end else begin
      pair_valid_q  <= select_valid_q;
      pair_first_q  <= select_first_q;
      pair_last_q   <= select_last_q;
      coefficient_q <= select_coefficient_q;
      pair_i_q      <= PAIR_WIDTH'($signed(left_q[WORD_WIDTH-1:SAMPLE_WIDTH])) + PAIR_WIDTH'($signed(right_q[WORD_WIDTH-1:SAMPLE_WIDTH]));
      pair_q_q      <= PAIR_WIDTH'($signed(left_q[SAMPLE_WIDTH-1:0])) + PAIR_WIDTH'($signed(right_q[SAMPLE_WIDTH-1:0]));
    end
  end

  // The coefficient is split into a signed upper part and an unsigned lower
  // seven bits. The two partial products are registered and summed at full
  // width before the shift, so the result is that of one multiply.
  assign coefficient_high = coefficient_q[13:7];
  assign coefficient_low  = $signed({1'b0, coefficient_q[6:0]});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid_q <= 1'b0;
      product_first_q <= 1'b0;
      product_last_q  <= 1'b0;
      high_i_q        <= '0;
      high_q_q        <= '0;
      low_i_q         <= '0;
      low_q_q         <= '0;
    end else begin
      product_valid_q <= pair_valid_q;
      product_first_q <= pair_first_q;
      product_last_q  <= pair_last_q;
      high_i_q        <= pair_i_q * coefficient_high;
      high_q_q        <= pair_q_q * coefficient_high;
      low_i_q         <= PART_WIDTH'(pair_i_q * coefficient_low);
      low_q_q         <= PART_WIDTH'(pair_q_q * coefficient_low);
    end
  end

  assign multiply_i = (MULTIPLY_WIDTH'(high_i_q) <<< 7) + MULTIPLY_WIDTH'(low_i_q);
  assign multiply_q = (MULTIPLY_WIDTH'(high_q_q) <<< 7) + MULTIPLY_WIDTH'(low_q_q);
  assign product_i  = PRODUCT_WIDTH'(multiply_i >>> PRODUCT_SHIFT);
  assign product_q  = PRODUCT_WIDTH'(multiply_q >>> PRODUCT_SHIFT);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_done_q <= 1'b0;
      sum_i_q    <= '0;
      sum_q_q    <= '0;
    end else begin
      sum_done_q <= product_last_q;
      if (product_first_q) begin
        sum_i_q <= ACCUMULATOR_WIDTH'(product_i);
        sum_q_q <= ACCUMULATOR_WIDTH'(product_q);
      end else if (product_valid_q) begin
        sum_i_q <= sum_i_q + ACCUMULATOR_WIDTH'(product_i);
        sum_q_q <= sum_q_q + ACCUMULATOR_WIDTH'(product_q);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Centre-tap output
  // ---------------------------------------------------------------------------
  // The odd output is the input delayed by six samples, sent five cycles after
  // the even one to spread the writes into the output FIFO. It leaves exactly
  // CENTRE_AGE cycles after its input, and a newer input may have shifted the
  // line by then, which since_q detects.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      since_q <= '0;
    end else if (in_valid_q) begin
      since_q <= SINCE_WIDTH'(1);
    end else if (since_q != '1) begin
      since_q <= since_q + 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      centre_pending_q <= 1'b0;
      centre_count_q   <= '0;
    end else if (sum_done_q) begin
      centre_pending_q <= 1'b1;
      centre_count_q   <= 3'(CENTRE_DELAY - 1);
    end else if (centre_pending_q) begin
      centre_pending_q <= centre_count_q != '0;
      centre_count_q   <= centre_count_q - 1'b1;
    end
  end

  assign centre = (since_q == SINCE_WIDTH'(CENTRE_AGE)) ? line_q[CENTRE] : line_q[CENTRE+1];

  // ---------------------------------------------------------------------------
  // Round and saturate
  // ---------------------------------------------------------------------------
  function automatic logic signed [SAMPLE_WIDTH-1:0] round_sample(
    input logic signed [ACCUMULATOR_WIDTH-1:0] sum
  );
    logic signed [ACCUMULATOR_WIDTH-1:0] rounded;
    rounded = (sum + ACCUMULATOR_WIDTH'(2 ** (OUTPUT_SHIFT - 1))) >>> OUTPUT_SHIFT;
    if (rounded > ACCUMULATOR_WIDTH'(SAMPLE_MAX)) begin
      return SAMPLE_WIDTH'(SAMPLE_MAX);
    end else if (rounded < ACCUMULATOR_WIDTH'(SAMPLE_MIN)) begin
      return SAMPLE_WIDTH'(SAMPLE_MIN);
    end
    return rounded[SAMPLE_WIDTH-1:0];
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid_q <= 1'b0;
      out_i_q     <= '0;
      out_q_q     <= '0;
    end else begin
      out_valid_q <= sum_done_q || (centre_pending_q && centre_count_q == '0);
      if (sum_done_q) begin
        out_i_q <= round_sample(sum_i_q);
        out_q_q <= round_sample(sum_q_q);
      end else if (centre_pending_q && centre_count_q == '0) begin
        out_i_q <= centre[WORD_WIDTH-1:SAMPLE_WIDTH];
        out_q_q <= centre[SAMPLE_WIDTH-1:0];
      end
    end
  end

  assign out_valid = out_valid_q;
  assign out_i     = out_i_q;
  assign out_q     = out_q_q;

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------
  // Inputs come at most once per eight cycles, after the pair reads
  assert property (@(posedge clk) disable iff (!rst_n) !(in_valid_q && reading_q));

endmodule
