// =============================================================================
// canceller_mac.sv    Complex multiply-accumulate unit of the canceller
// =============================================================================

module canceller_mac
  import richmond_pkg::*;
#(
  localparam int SUM_WIDTH = 22
)
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           slot_valid,
  input  logic                           slot_first,
  input  logic signed [SAMPLE_WIDTH-1:0] history_i,
  input  logic signed [SAMPLE_WIDTH-1:0] history_q,
  input  logic signed [TAP_WIDTH-1:0]    tap_i,
  input  logic signed [TAP_WIDTH-1:0]    tap_q,
  output logic signed [SUM_WIDTH-1:0]    sum_i,
  output logic signed [SUM_WIDTH-1:0]    sum_q
);

  localparam int DIGITS        = TAP_WIDTH / 2;
  localparam int ROW_WIDTH     = SAMPLE_WIDTH + 2;
  localparam int PRODUCT_WIDTH = SAMPLE_WIDTH + TAP_WIDTH + 1;
  localparam int ROWS          = 2 * DIGITS + 2;
  localparam int ROUND_SHIFT   = 12;
  localparam int TERM_WIDTH    = PRODUCT_WIDTH - ROUND_SHIFT;

  typedef struct packed {
    logic one;
    logic two;
    logic negative;
  } digit_t;

  typedef logic [PRODUCT_WIDTH-1:0] word_t;

  // ---------------------------------------------------------------------------
  // Radix-4 Booth arithmetic
  // ---------------------------------------------------------------------------
  // The digits of the negated tap are those of the tap with the sign
  // inverted. A zero digit then gives an all-ones row plus one, which is zero.
  function automatic digit_t [DIGITS-1:0] encode(
    input logic [TAP_WIDTH-1:0] tap,
    input logic                 invert
  );
    digit_t [DIGITS-1:0] digits;
    logic [TAP_WIDTH:0]  extended;
    extended = {tap, 1'b0};
    for (int digit = 0; digit < DIGITS; digit++) begin
      digits[digit].one      = extended[2*digit+1] ^ extended[2*digit];
      digits[digit].two      = (extended[2*digit+2] && !extended[2*digit+1] && !extended[2*digit]) || (!extended[2*digit+2] && extended[2*digit+1] && extended[2*digit]);
      digits[digit].negative = extended[2*digit+2] ^ invert;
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

  // Rows of two products, each with its sign bit inverted. The last row holds
  // the sign extension of all rows and the rounding constant of the term.
  function automatic word_t [ROWS-1:0] booth_rows(
    input logic [SAMPLE_WIDTH-1:0] sample_a,
    input digit_t [DIGITS-1:0]     digits_a,
    input logic [SAMPLE_WIDTH-1:0] sample_b,
    input digit_t [DIGITS-1:0]     digits_b
  );
    word_t [ROWS-1:0]     rows;
    logic [ROW_WIDTH-1:0] row;
    rows[2*DIGITS] = '0;
    for (int digit = 0; digit < DIGITS; digit++) begin
      row = '0;
      if (digits_a[digit].one) begin
        row = {{2{sample_a[SAMPLE_WIDTH-1]}}, sample_a};
      end
      if (digits_a[digit].two) begin
        row = {sample_a[SAMPLE_WIDTH-1], sample_a, 1'b0};
      end
      row = row ^ {ROW_WIDTH{digits_a[digit].negative}};
      row[ROW_WIDTH-1] = !row[ROW_WIDTH-1];
      rows[digit] = word_t'(row) << (2 * digit);

      row = '0;
      if (digits_b[digit].one) begin
        row = {{2{sample_b[SAMPLE_WIDTH-1]}}, sample_b};
      end
      if (digits_b[digit].two) begin
        row = {sample_b[SAMPLE_WIDTH-1], sample_b, 1'b0};
      end
      row = row ^ {ROW_WIDTH{digits_b[digit].negative}};
      row[ROW_WIDTH-1] = !row[ROW_WIDTH-1];
      rows[DIGITS+digit] = word_t'(row) << (2 * digit);

      rows[2*DIGITS][2*digit]   = digits_a[digit].negative;
      rows[2*DIGITS][2*digit+1] = 1'b0;
    end
    rows[2*DIGITS+1] = 2 * sign_correction() + word_t'(2 ** (ROUND_SHIFT - 1));
    for (int digit = 0; digit < DIGITS; digit++) begin
      rows[2*DIGITS+1] = rows[2*DIGITS+1] + (word_t'(digits_b[digit].negative) << (2 * digit));
    end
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

  logic                            operand_valid_q;
  logic                            operand_first_q;
  logic [SAMPLE_WIDTH-1:0]         history_i_q;
  logic [SAMPLE_WIDTH-1:0]         history_q_q;
  digit_t [DIGITS-1:0]             tap_i_q;
  digit_t [DIGITS-1:0]             tap_q_q;
  digit_t [DIGITS-1:0]             tap_q_negated_q;

  word_t [ROWS-1:0]                real_rows;
  word_t [ROWS-1:0]                imag_rows;
  word_t [1:0]                     real_save;
  word_t [1:0]                     imag_save;
  logic [ROUND_SHIFT:0]            real_low;
  logic [ROUND_SHIFT:0]            imag_low;
  logic                            product_valid_q;
  logic                            product_first_q;
  logic [TERM_WIDTH-1:0]           real_save_q [2];
  logic [TERM_WIDTH-1:0]           imag_save_q [2];
  logic                            real_carry_q;
  logic                            imag_carry_q;

  logic signed [TERM_WIDTH-1:0]    real_term;
  logic signed [TERM_WIDTH-1:0]    imag_term;
  logic signed [SUM_WIDTH-1:0]     sum_i_q;
  logic signed [SUM_WIDTH-1:0]     sum_q_q;

  // ---------------------------------------------------------------------------
  // Operands
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_valid_q <= 1'b0;
      operand_first_q <= 1'b0;
      history_i_q     <= '0;
      history_q_q     <= '0;
      tap_i_q         <= '0;
      tap_q_q         <= '0;
      tap_q_negated_q <= '0;
    end else begin
      operand_valid_q <= slot_valid;
      operand_first_q <= slot_first;
      history_i_q     <= history_i;
      history_q_q     <= history_q;
      tap_i_q         <= encode(tap_i, 1'b0);
      tap_q_q         <= encode(tap_q, 1'b0);
      tap_q_negated_q <= encode(tap_q, 1'b1);
    end
  end

  // ---------------------------------------------------------------------------
  // Complex product in carry-save form
  // ---------------------------------------------------------------------------
  // Only the carry out of the twelve rounded-off bits is resolved here. The
  // upper bits stay as two rows, which keeps the long carry chain out of this
  // stage.
  assign real_rows = booth_rows(history_i_q, tap_i_q, history_q_q, tap_q_negated_q);
  assign imag_rows = booth_rows(history_i_q, tap_q_q, history_q_q, tap_i_q);
  assign real_save = compress(real_rows);
  assign imag_save = compress(imag_rows);
  assign real_low  = (ROUND_SHIFT+1)'(real_save[0][ROUND_SHIFT-1:0]) + (ROUND_SHIFT+1)'(real_save[1][ROUND_SHIFT-1:0]);
  assign imag_low  = (ROUND_SHIFT+1)'(imag_save[0][ROUND_SHIFT-1:0]) + (ROUND_SHIFT+1)'(imag_save[1][ROUND_SHIFT-1:0]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid_q <= 1'b0;
      product_first_q <= 1'b0;
      real_save_q[0]  <= '0;
      real_save_q[1]  <= '0;
      imag_save_q[0]  <= '0;
      imag_save_q[1]  <= '0;
      real_carry_q    <= 1'b0;
      imag_carry_q    <= 1'b0;
    end else begin
      product_valid_q <= operand_valid_q;
      product_first_q <= operand_first_q;
      real_save_q[0]  <= real_save[0][PRODUCT_WIDTH-1:ROUND_SHIFT];
      real_save_q[1]  <= real_save[1][PRODUCT_WIDTH-1:ROUND_SHIFT];
      imag_save_q[0]  <= imag_save[0][PRODUCT_WIDTH-1:ROUND_SHIFT];
      imag_save_q[1]  <= imag_save[1][PRODUCT_WIDTH-1:ROUND_SHIFT];
      real_carry_q    <= real_low[ROUND_SHIFT];
      imag_carry_q    <= imag_low[ROUND_SHIFT];
    end
  end

  // ---------------------------------------------------------------------------
  // Accumulate
  // ---------------------------------------------------------------------------
  // The term is resolved at its own width before the sign extension, because
  // the two saved rows only sum correctly modulo 2^TERM_WIDTH.
  assign real_term = real_save_q[0] + real_save_q[1] + TERM_WIDTH'(real_carry_q);
  assign imag_term = imag_save_q[0] + imag_save_q[1] + TERM_WIDTH'(imag_carry_q);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_i_q <= '0;
      sum_q_q <= '0;
    end else if (product_first_q) begin
      sum_i_q <= SUM_WIDTH'(real_term);
      sum_q_q <= SUM_WIDTH'(imag_term);
    end else if (product_valid_q) begin
      sum_i_q <= sum_i_q + SUM_WIDTH'(real_term);
      sum_q_q <= sum_q_q + SUM_WIDTH'(imag_term);
    end
  end

  assign sum_i = sum_i_q;
  assign sum_q = sum_q_q;

endmodule
