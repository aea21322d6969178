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

  // The tap is split into a signed upper byte and an unsigned lower byte, so
  // each 14x16 product is two 14x8 products. All eight are registered before
  // they are combined.
  localparam int PRODUCT_WIDTH = SAMPLE_WIDTH + 8;
  localparam int HIGH_WIDTH    = SAMPLE_WIDTH + 9;
  localparam int LOW_WIDTH     = SAMPLE_WIDTH + 10;
  localparam int LOW_KEPT      = LOW_WIDTH - 8;
  localparam int TERM_WIDTH    = HIGH_WIDTH - 4;

  logic                            operand_valid_q;
  logic                            operand_first_q;
  logic signed [SAMPLE_WIDTH-1:0]  history_i_q;
  logic signed [SAMPLE_WIDTH-1:0]  history_q_q;
  logic signed [TAP_WIDTH-1:0]     tap_i_q;
  logic signed [TAP_WIDTH-1:0]     tap_q_q;
  logic signed [8:0]               tap_i_low;
  logic signed [8:0]               tap_q_low;
  logic signed [7:0]               tap_i_high;
  logic signed [7:0]               tap_q_high;

  logic                            product_valid_q;
  logic                            product_first_q;
  logic signed [PRODUCT_WIDTH-1:0] ii_high_q;
  logic signed [PRODUCT_WIDTH-1:0] qq_high_q;
  logic signed [PRODUCT_WIDTH-1:0] iq_high_q;
  logic signed [PRODUCT_WIDTH-1:0] qi_high_q;
  logic signed [PRODUCT_WIDTH-1:0] ii_low_q;
  logic signed [PRODUCT_WIDTH-1:0] qq_low_q;
  logic signed [PRODUCT_WIDTH-1:0] iq_low_q;
  logic signed [PRODUCT_WIDTH-1:0] qi_low_q;
  logic signed [HIGH_WIDTH-1:0]    real_high;
  logic signed [HIGH_WIDTH-1:0]    imag_high;
  logic signed [LOW_WIDTH-1:0]     real_low;
  logic signed [LOW_WIDTH-1:0]     imag_low;
  logic                            split_valid_q;
  logic                            split_first_q;
  logic signed [HIGH_WIDTH-1:0]    real_high_q;
  logic signed [HIGH_WIDTH-1:0]    imag_high_q;
  logic signed [LOW_KEPT-1:0]      real_low_q;
  logic signed [LOW_KEPT-1:0]      imag_low_q;

  logic                            term_valid_q;
  logic                            term_first_q;
  logic signed [TERM_WIDTH-1:0]    real_term_q;
  logic signed [TERM_WIDTH-1:0]    imag_term_q;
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
    end else begin
      operand_valid_q <= slot_valid;
      operand_first_q <= slot_first;
      history_i_q     <= history_i;
      history_q_q     <= history_q;
      tap_i_q         <= tap_i;
      tap_q_q         <= tap_q;
    end
  end

  // ---------------------------------------------------------------------------
  // Partial products
  // ---------------------------------------------------------------------------
  assign tap_i_low  = $signed({1'b0, tap_i_q[7:0]});
  assign tap_q_low  = $signed({1'b0, tap_q_q[7:0]});
  assign tap_i_high = tap_i_q[15:8];
  assign tap_q_high = tap_q_q[15:8];

  // A 14-bit sample times an unsigned byte still fits PRODUCT_WIDTH
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid_q <= 1'b0;
      product_first_q <= 1'b0;
      ii_high_q       <= '0;
      qq_high_q       <= '0;
      iq_high_q       <= '0;
      qi_high_q       <= '0;
      ii_low_q        <= '0;
      qq_low_q        <= '0;
      iq_low_q        <= '0;
      qi_low_q        <= '0;
    end else begin
      product_valid_q <= operand_valid_q;
      product_first_q <= operand_first_q;
      ii_high_q       <= history_i_q * tap_i_high;
      qq_high_q       <= history_q_q * tap_q_high;
      iq_high_q       <= history_i_q * tap_q_high;
      qi_high_q       <= history_q_q * tap_i_high;
      ii_low_q        <= PRODUCT_WIDTH'(history_i_q * tap_i_low);
      qq_low_q        <= PRODUCT_WIDTH'(history_q_q * tap_q_low);
      iq_low_q        <= PRODUCT_WIDTH'(history_i_q * tap_q_low);
      qi_low_q        <= PRODUCT_WIDTH'(history_q_q * tap_i_low);
    end
  end

  // ---------------------------------------------------------------------------
  // Complex sums of the upper and lower halves
  // ---------------------------------------------------------------------------
  // The rounding constant of the term enters with the lower products
  assign real_high = HIGH_WIDTH'(ii_high_q) - HIGH_WIDTH'(qq_high_q);
  assign imag_high = HIGH_WIDTH'(iq_high_q) + HIGH_WIDTH'(qi_high_q);
  assign real_low  = LOW_WIDTH'(ii_low_q) - LOW_WIDTH'(qq_low_q) + LOW_WIDTH'(2048);
  assign imag_low  = LOW_WIDTH'(iq_low_q) + LOW_WIDTH'(qi_low_q) + LOW_WIDTH'(2048);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      split_valid_q <= 1'b0;
      split_first_q <= 1'b0;
      real_high_q   <= '0;
      imag_high_q   <= '0;
      real_low_q    <= '0;
      imag_low_q    <= '0;
    end else begin
      split_valid_q <= product_valid_q;
      split_first_q <= product_first_q;
      real_high_q   <= real_high;
      imag_high_q   <= imag_high;
      real_low_q    <= LOW_KEPT'(real_low >>> 8);
      imag_low_q    <= LOW_KEPT'(imag_low >>> 8);
    end
  end

  // ---------------------------------------------------------------------------
  // Term, rounded to a quarter of the sample LSB
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      term_valid_q <= 1'b0;
      term_first_q <= 1'b0;
      real_term_q  <= '0;
      imag_term_q  <= '0;
    end else begin
      term_valid_q <= split_valid_q;
      term_first_q <= split_first_q;
      real_term_q  <= TERM_WIDTH'((real_high_q + HIGH_WIDTH'(real_low_q)) >>> 4);
      imag_term_q  <= TERM_WIDTH'((imag_high_q + HIGH_WIDTH'(imag_low_q)) >>> 4);
    end
  end

  // ---------------------------------------------------------------------------
  // Accumulate
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_i_q <= '0;
      sum_q_q <= '0;
    end else if (term_first_q) begin
      sum_i_q <= SUM_WIDTH'(real_term_q);
      sum_q_q <= SUM_WIDTH'(imag_term_q);
    end else if (term_valid_q) begin
      sum_i_q <= sum_i_q + SUM_WIDTH'(real_term_q);
      sum_q_q <= sum_q_q + SUM_WIDTH'(imag_term_q);
    end
  end

  assign sum_i = sum_i_q;
  assign sum_q = sum_q_q;

endmodule
