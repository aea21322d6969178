// =============================================================================
// halfband_interpolator.sv    27-tap halfband interpolator by two
// =============================================================================

module halfband_interpolator
  import richmond_pkg::*;
  import halfband_coefficients_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           clear,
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
  localparam int ACCUMULATOR_WIDTH = 24;
  localparam int OUTPUT_SHIFT      = LONG_SCALE_BITS - 1 - PRODUCT_SHIFT;
  localparam int SAMPLE_MAX        = 2 ** (SAMPLE_WIDTH - 1) - 1;
  localparam int SAMPLE_MIN        = -(2 ** (SAMPLE_WIDTH - 1));
  localparam int CENTRE_DELAY      = 5;
  localparam int SINCE_WIDTH       = 5;
  localparam int CENTRE_AGE        = 16;

  // ---------------------------------------------------------------------------
  // Radix-4 Booth arithmetic
  // ---------------------------------------------------------------------------
  // The coefficients are constants, so their digits come from a table. The
  // rows are kept 32 bits wide, because the product leaves this stage as two
  // carry-save rows that are only summed correctly modulo the accumulator.
  localparam int DIGITS     = 7;
  localparam int ROW_WIDTH  = PAIR_WIDTH + 2;
  localparam int ROWS       = DIGITS + 2;
  localparam int SAVE_WIDTH = ACCUMULATOR_WIDTH + PRODUCT_SHIFT;
  localparam int SLOTS      = LONG_PAIRS + 1;

  typedef struct packed {
    logic one;
    logic two;
    logic negative;
  } digit_t;

  typedef logic [SAVE_WIDTH-1:0] word_t;

  function automatic digit_t [DIGITS-1:0] encode(input logic [2*DIGITS-1:0] coefficient);
    digit_t [DIGITS-1:0] digits;
    logic [2*DIGITS:0]   extended;
    extended = {coefficient, 1'b0};
    for (int digit = 0; digit < DIGITS; digit++) begin
      digits[digit].one      = extended[2*digit+1] ^ extended[2*digit];
      digits[digit].two      = (extended[2*digit+2] && !extended[2*digit+1] && !extended[2*digit]) || (!extended[2*digit+2] && extended[2*digit+1] && extended[2*digit]);
      digits[digit].negative = extended[2*digit+2] && !(extended[2*digit+1] && extended[2*digit]);
    end
    return digits;
  endfunction

  function automatic word_t sign_correction();
    word_t total;
    total = '0;
    for (int digit = 0; digit < DIGITS; digit++) begin
      total = total - (word_t'(1) << (ROW_WIDTH - 1 + 2 * digit));
    end
    return total;
  endfunction

  // Every row has its sign bit inverted. The last row restores the sign
  // extension of all rows.
  function automatic word_t [ROWS-1:0] booth_rows(
    input logic [PAIR_WIDTH-1:0] pair,
    input digit_t [DIGITS-1:0]   digits
  );
    word_t [ROWS-1:0]     rows;
    logic [ROW_WIDTH-1:0] row;
    rows[DIGITS] = '0;
    for (int digit = 0; digit < DIGITS; digit++) begin
      row = '0;
      if (digits[digit].one) begin
        row = {{2{pair[PAIR_WIDTH-1]}}, pair};
      end
      if (digits[digit].two) begin
        row = {pair[PAIR_WIDTH-1], pair, 1'b0};
      end
      row = row ^ {ROW_WIDTH{digits[digit].negative}};
      row[ROW_WIDTH-1] = !row[ROW_WIDTH-1];
      rows[digit] = word_t'(row) << (2 * digit);
      rows[DIGITS][2*digit] = digits[digit].negative;
    end
    rows[DIGITS+1] = sign_correction();
    return rows;
  endfunction

  // Carry-save reduction with three-to-two compressors down to two rows
  function automatic word_t [1:0] compress(input word_t [ROWS-1:0] rows);
    word_t [ROWS-1:0] current;
    word_t [ROWS-1:0] next;
    int               count;
    int               kept;
    current = rows;
    count   = ROWS;
    for (int level = 0; level < ROWS; level++) begin
      if (count > 2) begin
        next = '0;
        kept = 0;
        for (int group = 0; group < ROWS / 3; group++) begin
          if (3 * group + 2 < count) begin
            next[kept]   = current[3*group] ^ current[3*group+1] ^ current[3*group+2];
            next[kept+1] = ((current[3*group] & current[3*group+1]) | (current[3*group] & current[3*group+2]) | (current[3*group+1] & current[3*group+2])) << 1;
            kept         = kept + 2;
          end
        end
        for (int rest = 0; rest < 2; rest++) begin
          if (3 * (count / 3) + rest < count) begin
            next[kept] = current[3*(count/3)+rest];
            kept       = kept + 1;
          end
        end
        current = next;
        count   = kept;
      end
    end
    return current[1:0];
  endfunction

  function automatic digit_t [SLOTS-1:0][DIGITS-1:0] digit_table();
    digit_t [SLOTS-1:0][DIGITS-1:0] table_digits;
    table_digits = '0;
    for (int pair = 0; pair < LONG_PAIRS; pair++) begin
      table_digits[pair] = encode(LONG_COEFFICIENTS[pair]);
    end
    return table_digits;
  endfunction

  localparam digit_t [SLOTS-1:0][DIGITS-1:0] DIGIT_TABLE = digit_table();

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
  digit_t [DIGITS-1:0]                 select_digits_q;
  logic [WORD_WIDTH-1:0]               left_q;
  logic [WORD_WIDTH-1:0]               right_q;
  logic                                pair_valid_q;
  logic                                pair_first_q;
  logic                                pair_last_q;
  digit_t [DIGITS-1:0]                 digits_q;
  logic signed [PAIR_WIDTH-1:0]        pair_i_q;
  logic signed [PAIR_WIDTH-1:0]        pair_q_q;
  word_t [ROWS-1:0]                    rows_i;
  word_t [ROWS-1:0]                    rows_q;
  word_t [1:0]                         pair_sum_i;
  word_t [1:0]                         pair_sum_q;
  logic                                product_valid_q;
  logic                                product_first_q;
  logic                                product_last_q;
  logic [PRODUCT_SHIFT:0]              low_i;
  logic [PRODUCT_SHIFT:0]              low_q;
  logic [ACCUMULATOR_WIDTH-1:0]        save_i_q [2];
  logic [ACCUMULATOR_WIDTH-1:0]        save_q_q [2];
  logic                                carry_i_q;
  logic                                carry_q_q;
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
      in_valid_q <= in_valid && !clear;
      in_i_q     <= in_i;
      in_q_q     <= in_q;
    end
  end

  // A clear empties the line, so that samples scaled by a gain that the
  // hardware has since cleared never leave with later inputs.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int entry = 0; entry < LINE_LENGTH; entry++) begin
        line_q[entry] <= '0;
      end
    end else if (clear) begin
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
    end else if (clear) begin
      reading_q <= 1'b0;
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
      select_digits_q      <= '0;
      left_q               <= '0;
      right_q              <= '0;
    end else begin
      select_valid_q       <= reading_q && !clear;
      select_first_q       <= reading_q && !clear && slot_q == '0;
      select_last_q        <= reading_q && !clear && slot_q == 3'(LONG_PAIRS - 1);
      select_digits_q      <= DIGIT_TABLE[slot_q];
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
      digits_q      <= '0;
      pair_i_q      <= '0;
      pair_q_q      <= '0;
    end else begin
      pair_valid_q  <= select_valid_q && !clear;
      pair_first_q  <= select_first_q && !clear;
      pair_last_q   <= select_last_q && !clear;
      digits_q      <= select_digits_q;
      pair_i_q      <= PAIR_WIDTH'($signed(left_q[WORD_WIDTH-1:SAMPLE_WIDTH])) + PAIR_WIDTH'($signed(right_q[WORD_WIDTH-1:SAMPLE_WIDTH]));
      pair_q_q      <= PAIR_WIDTH'($signed(left_q[SAMPLE_WIDTH-1:0])) + PAIR_WIDTH'($signed(right_q[SAMPLE_WIDTH-1:0]));
    end
  end

  assign rows_i     = booth_rows(pair_i_q, digits_q);
  assign rows_q     = booth_rows(pair_q_q, digits_q);
  assign pair_sum_i = compress(rows_i);
  assign pair_sum_q = compress(rows_q);
  assign low_i      = (PRODUCT_SHIFT+1)'(pair_sum_i[0][PRODUCT_SHIFT-1:0]) + (PRODUCT_SHIFT+1)'(pair_sum_i[1][PRODUCT_SHIFT-1:0]);
  assign low_q      = (PRODUCT_SHIFT+1)'(pair_sum_q[0][PRODUCT_SHIFT-1:0]) + (PRODUCT_SHIFT+1)'(pair_sum_q[1][PRODUCT_SHIFT-1:0]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid_q <= 1'b0;
      product_first_q <= 1'b0;
      product_last_q  <= 1'b0;
      save_i_q[0]     <= '0;
      save_i_q[1]     <= '0;
      save_q_q[0]     <= '0;
      save_q_q[1]     <= '0;
      carry_i_q       <= 1'b0;
      carry_q_q       <= 1'b0;
    end else begin
      product_valid_q <= pair_valid_q && !clear;
      product_first_q <= pair_first_q && !clear;
      product_last_q  <= pair_last_q && !clear;
      save_i_q[0]     <= pair_sum_i[0][SAVE_WIDTH-1:PRODUCT_SHIFT];
      save_i_q[1]     <= pair_sum_i[1][SAVE_WIDTH-1:PRODUCT_SHIFT];
      save_q_q[0]     <= pair_sum_q[0][SAVE_WIDTH-1:PRODUCT_SHIFT];
      save_q_q[1]     <= pair_sum_q[1][SAVE_WIDTH-1:PRODUCT_SHIFT];
      carry_i_q       <= low_i[PRODUCT_SHIFT];
      carry_q_q       <= low_q[PRODUCT_SHIFT];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_done_q <= 1'b0;
      sum_i_q    <= '0;
      sum_q_q    <= '0;
    end else begin
      sum_done_q <= product_last_q && !clear;
      if (product_first_q) begin
        sum_i_q <= save_i_q[0] + save_i_q[1] + ACCUMULATOR_WIDTH'(carry_i_q);
        sum_q_q <= save_q_q[0] + save_q_q[1] + ACCUMULATOR_WIDTH'(carry_q_q);
      end else if (product_valid_q) begin
        sum_i_q <= sum_i_q + save_i_q[0] + save_i_q[1] + ACCUMULATOR_WIDTH'(carry_i_q);
        sum_q_q <= sum_q_q + save_q_q[0] + save_q_q[1] + ACCUMULATOR_WIDTH'(carry_q_q);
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
    end else if (clear) begin
      centre_pending_q <= 1'b0;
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
      out_valid_q <= !clear && (sum_done_q || (centre_pending_q && centre_count_q == '0));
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
