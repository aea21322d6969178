// =============================================================================
// fft_butterfly.sv    Radix-2 butterfly with two-stage twiddle multiply
// =============================================================================

module fft_butterfly
  import richmond_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        inverse,
  input  logic        halve,
  input  logic [31:0] read_data_a,
  input  logic [31:0] read_data_b,
  input  logic [7:0]  real_negate,
  input  logic [7:0]  real_single,
  input  logic [7:0]  real_double,
  input  logic [7:0]  imag_negate,
  input  logic [7:0]  imag_single,
  input  logic [7:0]  imag_double,
  output logic [31:0] write_data_a,
  output logic [31:0] write_data_b
);

  localparam int SUM_WIDTH     = BUFFER_WIDTH + 1;
  localparam int HIGH_WIDTH    = 22;
  localparam int LOW_WIDTH     = 14;
  localparam int TOTAL_WIDTH   = HIGH_WIDTH + 2;
  localparam int PRODUCT_WIDTH = SUM_WIDTH + 3;
  localparam int RESULT_WIDTH  = PRODUCT_WIDTH + 1;

  logic signed [BUFFER_WIDTH-1:0] a_real;
  logic signed [BUFFER_WIDTH-1:0] a_imag;
  logic signed [BUFFER_WIDTH-1:0] b_real;
  logic signed [BUFFER_WIDTH-1:0] b_imag;

  logic signed [SUM_WIDTH-1:0] upper_real_q;
  logic signed [SUM_WIDTH-1:0] upper_imag_q;
  logic signed [SUM_WIDTH-1:0] lower_real_q;
  logic signed [SUM_WIDTH-1:0] lower_imag_q;

  logic signed [HIGH_WIDTH-1:0] real_real_high;
  logic signed [HIGH_WIDTH-1:0] imag_imag_high;
  logic signed [HIGH_WIDTH-1:0] real_imag_high;
  logic signed [HIGH_WIDTH-1:0] imag_real_high;
  logic signed [LOW_WIDTH-1:0]  real_real_low;
  logic signed [LOW_WIDTH-1:0]  imag_imag_low;
  logic signed [LOW_WIDTH-1:0]  real_imag_low;
  logic signed [LOW_WIDTH-1:0]  imag_real_low;
  logic signed [SUM_WIDTH-1:0]  upper_real_m1_q;
  logic signed [SUM_WIDTH-1:0]  upper_imag_m1_q;

  logic signed [TOTAL_WIDTH-1:0]   product_real_sum;
  logic signed [TOTAL_WIDTH-1:0]   product_imag_sum;
  logic signed [PRODUCT_WIDTH-1:0] product_real_q;
  logic signed [PRODUCT_WIDTH-1:0] product_imag_q;
  logic signed [SUM_WIDTH-1:0]     upper_real_m2_q;
  logic signed [SUM_WIDTH-1:0]     upper_imag_m2_q;

  logic signed [RESULT_WIDTH-1:0] upper_real_scaled;
  logic signed [RESULT_WIDTH-1:0] upper_imag_scaled;
  logic signed [RESULT_WIDTH-1:0] result_a_real;
  logic signed [RESULT_WIDTH-1:0] result_a_imag;
  logic signed [RESULT_WIDTH-1:0] result_b_real;
  logic signed [RESULT_WIDTH-1:0] result_b_imag;

  logic signed [BUFFER_WIDTH-1:0] out_a_real_q;
  logic signed [BUFFER_WIDTH-1:0] out_a_imag_q;
  logic signed [BUFFER_WIDTH-1:0] out_b_real_q;
  logic signed [BUFFER_WIDTH-1:0] out_b_imag_q;

  // Scale by 2^-(2 + extra_halve) with round half to even, then saturate
  function automatic logic signed [BUFFER_WIDTH-1:0] scale(
    input logic signed [RESULT_WIDTH-1:0] value,
    input logic                           extra_halve
  );
    logic signed [RESULT_WIDTH-1:0] kept;
    logic                           round_up;
    logic signed [RESULT_WIDTH-1:0] rounded;

    if (extra_halve) begin
      kept     = value >>> 3;
      round_up = value[2] & (value[3] | value[1] | value[0]);
    end else begin
      kept     = value >>> 2;
      round_up = value[1] & (value[2] | value[0]);
    end

    rounded = kept + RESULT_WIDTH'(round_up);

    if (rounded > RESULT_WIDTH'(4095)) begin
      scale = 13'sh0fff;
    end else if (rounded < -RESULT_WIDTH'(4096)) begin
      scale = 13'sh1000;
    end else begin
      scale = rounded[BUFFER_WIDTH-1:0];
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Pre-add, taken by the decimation-in-frequency butterfly
  // ---------------------------------------------------------------------------
  assign a_real = read_data_a[I_MSB:I_LSB];
  assign a_imag = read_data_a[Q_MSB:Q_LSB];
  assign b_real = read_data_b[I_MSB:I_LSB];
  assign b_imag = read_data_b[Q_MSB:Q_LSB];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      upper_real_q <= '0;
      upper_imag_q <= '0;
      lower_real_q <= '0;
      lower_imag_q <= '0;
    end else if (inverse) begin
      upper_real_q <= SUM_WIDTH'(a_real);
      upper_imag_q <= SUM_WIDTH'(a_imag);
      lower_real_q <= SUM_WIDTH'(b_real);
      lower_imag_q <= SUM_WIDTH'(b_imag);
    end else begin
      upper_real_q <= SUM_WIDTH'(a_real) + SUM_WIDTH'(b_real);
      upper_imag_q <= SUM_WIDTH'(a_imag) + SUM_WIDTH'(b_imag);
      lower_real_q <= SUM_WIDTH'(a_real) - SUM_WIDTH'(b_real);
      lower_imag_q <= SUM_WIDTH'(a_imag) - SUM_WIDTH'(b_imag);
    end
  end

  // ---------------------------------------------------------------------------
  // Multiply, first stage
  // ---------------------------------------------------------------------------
  // The twiddle digits arrive with the pre-add results. Each product leaves
  // this stage as an upper half of weight 2^8 and a lower half already
  // shifted down by 8.
  fft_multiplier u_real_real (
    .clk          (clk),
    .rst_n        (rst_n),
    .multiplicand (lower_real_q),
    .negate       (real_negate),
    .single       (real_single),
    .double       (real_double),
    .high_sum     (real_real_high),
    .low_sum      (real_real_low)
  );

  fft_multiplier u_imag_imag (
    .clk          (clk),
    .rst_n        (rst_n),
    .multiplicand (lower_imag_q),
    .negate       (imag_negate),
    .single       (imag_single),
    .double       (imag_double),
    .high_sum     (imag_imag_high),
    .low_sum      (imag_imag_low)
  );

  fft_multiplier u_real_imag (
    .clk          (clk),
    .rst_n        (rst_n),
    .multiplicand (lower_real_q),
    .negate       (imag_negate),
    .single       (imag_single),
    .double       (imag_double),
    .high_sum     (real_imag_high),
    .low_sum      (real_imag_low)
  );

  fft_multiplier u_imag_real (
    .clk          (clk),
    .rst_n        (rst_n),
    .multiplicand (lower_imag_q),
    .negate       (real_negate),
    .single       (real_single),
    .double       (real_double),
    .high_sum     (imag_real_high),
    .low_sum      (imag_real_low)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      upper_real_m1_q <= '0;
      upper_imag_m1_q <= '0;
    end else begin
      upper_real_m1_q <= upper_real_q;
      upper_imag_m1_q <= upper_imag_q;
    end
  end

  // ---------------------------------------------------------------------------
  // Multiply, second stage
  // ---------------------------------------------------------------------------
  // The sums are in units of 2^-6 LSB; two fraction bits are kept.
  assign product_real_sum = TOTAL_WIDTH'(real_real_high) - TOTAL_WIDTH'(imag_imag_high)
                          + TOTAL_WIDTH'(real_real_low) - TOTAL_WIDTH'(imag_imag_low);
  assign product_imag_sum = TOTAL_WIDTH'(real_imag_high) + TOTAL_WIDTH'(imag_real_high)
                          + TOTAL_WIDTH'(real_imag_low) + TOTAL_WIDTH'(imag_real_low);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_real_q  <= '0;
      product_imag_q  <= '0;
      upper_real_m2_q <= '0;
      upper_imag_m2_q <= '0;
    end else begin
      product_real_q  <= product_real_sum[PRODUCT_WIDTH+3:4];
      product_imag_q  <= product_imag_sum[PRODUCT_WIDTH+3:4];
      upper_real_m2_q <= upper_real_m1_q;
      upper_imag_m2_q <= upper_imag_m1_q;
    end
  end

  // ---------------------------------------------------------------------------
  // Post-add, taken by the decimation-in-time butterfly
  // ---------------------------------------------------------------------------
  assign upper_real_scaled = RESULT_WIDTH'(upper_real_m2_q) <<< 2;
  assign upper_imag_scaled = RESULT_WIDTH'(upper_imag_m2_q) <<< 2;

  always_comb begin
    if (inverse) begin
      result_a_real = upper_real_scaled + RESULT_WIDTH'(product_real_q);
      result_a_imag = upper_imag_scaled + RESULT_WIDTH'(product_imag_q);
      result_b_real = upper_real_scaled - RESULT_WIDTH'(product_real_q);
      result_b_imag = upper_imag_scaled - RESULT_WIDTH'(product_imag_q);
    end else begin
      result_a_real = upper_real_scaled;
      result_a_imag = upper_imag_scaled;
      result_b_real = RESULT_WIDTH'(product_real_q);
      result_b_imag = RESULT_WIDTH'(product_imag_q);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_a_real_q <= '0;
      out_a_imag_q <= '0;
      out_b_real_q <= '0;
      out_b_imag_q <= '0;
    end else begin
      out_a_real_q <= scale(result_a_real, halve);
      out_a_imag_q <= scale(result_a_imag, halve);
      out_b_real_q <= scale(result_b_real, halve);
      out_b_imag_q <= scale(result_b_imag, halve);
    end
  end

  // Labels are written as zero
  assign write_data_a = {{LABEL_WIDTH{1'b0}}, out_a_real_q, out_a_imag_q};
  assign write_data_b = {{LABEL_WIDTH{1'b0}}, out_b_real_q, out_b_imag_q};

endmodule
