// =============================================================================
// adapt_residual.sv    Per-carrier residual, sign product and power
// =============================================================================

module adapt_residual
  import richmond_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        dab_mode,
  input  logic [1:0]  constellation,
  input  logic        arrive_valid,
  input  logic        arrive_pilot,
  input  logic        arrive_inverted,
  input  logic        arrive_data,
  input  logic [1:0]  arrive_fraction,
  input  logic        arrive_odd,
  input  logic [31:0] buffer_word,
  input  logic [63:0] channel_word,
  output logic        product_valid,
  output logic [25:0] product,
  output logic        power_valid,
  output logic [16:0] power_term
);

  // ---------------------------------------------------------------------------
  // Stage A: channel interpolation, 3C and label decode
  // ---------------------------------------------------------------------------
  // H3 = 3 H is exact for the weights 0, 1/3 and 2/3. The spectrum is taken as
  // 3 C / 2^f, with f = 2, 1, 0 for QPSK, 16-QAM and 64-QAM, so that the
  // integer constellation points multiply H3 directly.
  logic signed [9:0]  entry_i [3];
  logic signed [9:0]  entry_q [3];
  logic signed [9:0]  near_i;
  logic signed [9:0]  near_q;
  logic signed [9:0]  far_i;
  logic signed [9:0]  far_q;
  logic signed [9:0]  first_i;
  logic signed [9:0]  first_q;
  logic signed [9:0]  second_i;
  logic signed [9:0]  second_q;
  logic signed [12:0] spectrum_i;
  logic signed [12:0] spectrum_q;
  logic signed [14:0] triple_i;
  logic signed [14:0] triple_q;
  logic [1:0]         fold;
  logic [LABEL_WIDTH-1:0] label;
  logic               sign_i;
  logic               sign_q;
  logic               use_i;
  logic               use_q;
  logic [1:0]         step_i;
  logic [1:0]         step_q;
  logic               contributes;
  logic               counted;

  always_comb begin
    for (int e = 0; e < 3; e++) begin
      entry_i[e] = channel_word[20*e+10 +: 10];
      entry_q[e] = channel_word[20*e +: 10];
    end
  end

  assign near_i   = arrive_odd ? entry_i[1] : entry_i[0];
  assign near_q   = arrive_odd ? entry_q[1] : entry_q[0];
  assign far_i    = arrive_odd ? entry_i[2] : entry_i[1];
  assign far_q    = arrive_odd ? entry_q[2] : entry_q[1];
  assign first_i  = (arrive_fraction == 2'd2) ? far_i : near_i;
  assign first_q  = (arrive_fraction == 2'd2) ? far_q : near_q;
  assign second_i = (arrive_fraction == 2'd1) ? far_i : near_i;
  assign second_q = (arrive_fraction == 2'd1) ? far_q : near_q;

  assign spectrum_i = buffer_word[I_MSB:I_LSB];
  assign spectrum_q = buffer_word[Q_MSB:Q_LSB];
  assign label      = buffer_word[LABEL_MSB:LABEL_LSB];

  always_comb begin
    if (dab_mode) begin
      fold = 2'd0;
    end else begin
      case (constellation)
        QAM_64:  fold = 2'd0;
        QAM_16:  fold = 2'd1;
        default: fold = 2'd2;
      endcase
    end
  end

  assign triple_i = (15'(spectrum_i) + (15'(spectrum_i) <<< 1)) >>> fold;
  assign triple_q = (15'(spectrum_q) + (15'(spectrum_q) <<< 1)) >>> fold;

  // Magnitude 2 step + 1 per axis, EN 300 744 Gray order on the label bits
  always_comb begin
    sign_i      = label[0];
    sign_q      = label[1];
    use_i       = 1'b1;
    use_q       = 1'b1;
    step_i      = 2'd0;
    step_q      = 2'd0;
    contributes = 1'b0;
    counted     = 1'b0;
    if (dab_mode) begin
      contributes = label[2];
    end else if (arrive_pilot) begin
      sign_i      = arrive_inverted;
      sign_q      = 1'b0;
      use_q       = 1'b0;
      contributes = 1'b1;
      counted     = 1'b1;
    end else if (arrive_data) begin
      contributes = 1'b1;
      counted     = 1'b1;
      case (constellation)
        QAM_16: begin
          step_i = {1'b0, ~label[2]};
          step_q = {1'b0, ~label[3]};
        end
        QAM_64: begin
          step_i = {~label[2], label[2] ~^ label[4]};
          step_q = {~label[3], label[3] ~^ label[5]};
        end
        default: begin
        end
      endcase
    end
  end

  logic                 a_valid_q;
  logic signed [11:0]   a_h3_i_q;
  logic signed [11:0]   a_h3_q_q;
  logic signed [14:0]   a_triple_i_q;
  logic signed [14:0]   a_triple_q_q;
  logic                 a_sign_i_q;
  logic                 a_sign_q_q;
  logic                 a_use_i_q;
  logic                 a_use_q_q;
  logic [1:0]           a_step_i_q;
  logic [1:0]           a_step_q_q;
  logic                 a_pilot_q;
  logic                 a_contributes_q;
  logic                 a_counted_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_valid_q       <= 1'b0;
      a_h3_i_q        <= '0;
      a_h3_q_q        <= '0;
      a_triple_i_q    <= '0;
      a_triple_q_q    <= '0;
      a_sign_i_q      <= 1'b0;
      a_sign_q_q      <= 1'b0;
      a_use_i_q       <= 1'b0;
      a_use_q_q       <= 1'b0;
      a_step_i_q      <= '0;
      a_step_q_q      <= '0;
      a_pilot_q       <= 1'b0;
      a_contributes_q <= 1'b0;
      a_counted_q     <= 1'b0;
    end else begin
      a_valid_q <= arrive_valid;
      if (arrive_valid) begin
        a_h3_i_q        <= (12'(first_i) <<< 1) + 12'(second_i);
        a_h3_q_q        <= (12'(first_q) <<< 1) + 12'(second_q);
        a_triple_i_q    <= triple_i;
        a_triple_q_q    <= triple_q;
        a_sign_i_q      <= sign_i;
        a_sign_q_q      <= sign_q;
        a_use_i_q       <= use_i;
        a_use_q_q       <= use_q;
        a_step_i_q      <= step_i;
        a_step_q_q      <= step_q;
        a_pilot_q       <= arrive_pilot;
        a_contributes_q <= contributes;
        a_counted_q     <= counted;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Stage B: E = 3 C / 2^f - H3 X as one carry-save sum per part
  // ---------------------------------------------------------------------------
  // Each axis gives two operands: |X| of 1, 3, 5, 7 is 0 + 1, 4 - 1, 4 + 1,
  // 8 - 1. Pilots use the first axis for the first two powers of two of 4/3
  // of unit power in integer units, and the second axis for the third.
  //
  //   QPSK    1.8856 ~ 2 - 1/8 + 1/128
  //   16-QAM  4.2164 ~ 4 + 1/4 - 1/32
  //   64-QAM  8.6410 ~ 8 + 1/2 + 1/8
  localparam int WIDTH = 17;

  logic signed [WIDTH-1:0] h_i;
  logic signed [WIDTH-1:0] h_q;
  logic signed [WIDTH-1:0] re_term [4];
  logic signed [WIDTH-1:0] im_term [4];
  logic [3:0]              re_invert;
  logic [3:0]              im_invert;
  logic [2:0]              re_ones;
  logic [2:0]              im_ones;
  logic signed [WIDTH-1:0] error_re;
  logic signed [WIDTH-1:0] error_im;

  assign h_i = WIDTH'(a_h3_i_q);
  assign h_q = WIDTH'(a_h3_q_q);

  function automatic logic signed [WIDTH-1:0] pilot_term(
    input logic signed [WIDTH-1:0] h,
    input logic [1:0]              kind,
    input int                      index
  );
    case (index)
      0: case (kind)
           QAM_64:  pilot_term = h <<< 3;
           QAM_16:  pilot_term = h <<< 2;
           default: pilot_term = h <<< 1;
         endcase
      1: case (kind)
           QAM_64:  pilot_term = h >>> 1;
           QAM_16:  pilot_term = h >>> 2;
           default: pilot_term = h >>> 3;
         endcase
      default: case (kind)
           QAM_64:  pilot_term = h >>> 3;
           QAM_16:  pilot_term = h >>> 5;
           default: pilot_term = h >>> 7;
         endcase
    endcase
  endfunction

  function automatic logic signed [WIDTH-1:0] coarse_term(
    input logic signed [WIDTH-1:0] h,
    input logic [1:0]              step
  );
    case (step)
      2'd0:    coarse_term = '0;
      2'd3:    coarse_term = h <<< 3;
      default: coarse_term = h <<< 2;
    endcase
  endfunction

  logic [2:0] pilot_negative;

  always_comb begin
    case (constellation)
      QAM_64:  pilot_negative = 3'b000;
      QAM_16:  pilot_negative = 3'b100;
      default: pilot_negative = 3'b010;
    endcase

    // Re E = 3C'i - Hi Xi + Hq Xq, Im E = 3C'q - Hq Xi - Hi Xq
    if (a_pilot_q) begin
      re_term[0]   = pilot_term(h_i, constellation, 0);
      re_term[1]   = pilot_term(h_i, constellation, 1);
      re_term[2]   = pilot_term(h_i, constellation, 2);
      re_term[3]   = '0;
      im_term[0]   = pilot_term(h_q, constellation, 0);
      im_term[1]   = pilot_term(h_q, constellation, 1);
      im_term[2]   = pilot_term(h_q, constellation, 2);
      im_term[3]   = '0;
      re_invert[0] = ~a_sign_i_q;
      re_invert[1] = ~a_sign_i_q ^ pilot_negative[1];
      re_invert[2] = ~a_sign_i_q ^ pilot_negative[2];
      re_invert[3] = 1'b0;
      im_invert    = re_invert;
    end else begin
      re_term[0]   = coarse_term(h_i, a_step_i_q);
      re_term[1]   = a_use_i_q ? h_i : '0;
      re_term[2]   = coarse_term(h_q, a_step_q_q);
      re_term[3]   = a_use_q_q ? h_q : '0;
      im_term[0]   = coarse_term(h_q, a_step_i_q);
      im_term[1]   = a_use_i_q ? h_q : '0;
      im_term[2]   = coarse_term(h_i, a_step_q_q);
      im_term[3]   = a_use_q_q ? h_i : '0;
      re_invert[0] = ~a_sign_i_q;
      re_invert[1] = ~a_sign_i_q ^ a_step_i_q[0];
      re_invert[2] = a_sign_q_q;
      re_invert[3] = a_sign_q_q ^ a_step_q_q[0];
      im_invert[0] = ~a_sign_i_q;
      im_invert[1] = ~a_sign_i_q ^ a_step_i_q[0];
      im_invert[2] = ~a_sign_q_q;
      im_invert[3] = ~a_sign_q_q ^ a_step_q_q[0];
    end
  end

  // The ones of the inverted operands enter as one small operand
  assign re_ones = 3'(re_invert[0]) + 3'(re_invert[1]) + 3'(re_invert[2]) + 3'(re_invert[3]);
  assign im_ones = 3'(im_invert[0]) + 3'(im_invert[1]) + 3'(im_invert[2]) + 3'(im_invert[3]);

  assign error_re = WIDTH'(a_triple_i_q) + WIDTH'(re_ones)
                  + (re_term[0] ^ {WIDTH{re_invert[0]}})
                  + (re_term[1] ^ {WIDTH{re_invert[1]}})
                  + (re_term[2] ^ {WIDTH{re_invert[2]}})
                  + (re_term[3] ^ {WIDTH{re_invert[3]}});
  assign error_im = WIDTH'(a_triple_q_q) + WIDTH'(im_ones)
                  + (im_term[0] ^ {WIDTH{im_invert[0]}})
                  + (im_term[1] ^ {WIDTH{im_invert[1]}})
                  + (im_term[2] ^ {WIDTH{im_invert[2]}})
                  + (im_term[3] ^ {WIDTH{im_invert[3]}});

  // Sum and difference of the parts of 3C' / 8 for the product
  logic signed [15:0] sum_eighth;
  logic signed [15:0] difference_eighth;

  assign sum_eighth        = (16'(a_triple_i_q) + 16'(a_triple_q_q)) >>> 3;
  assign difference_eighth = (16'(a_triple_i_q) - 16'(a_triple_q_q)) >>> 3;

  // Power input is |3E / 32| in units of C, saturated to eight bits. The
  // inversion stands for the negation before the shift, where it costs
  // less than an LSB of the result.
  function automatic logic [7:0] power_input(
    input logic signed [WIDTH-1:0] error,
    input logic [1:0]              shift
  );
    logic [WIDTH-1:0] magnitude;
    magnitude = (error ^ {WIDTH{error[WIDTH-1]}}) >> (3'd5 - 3'(shift));
    power_input = (magnitude > WIDTH'(255)) ? 8'd255 : magnitude[7:0];
  endfunction

  logic                 b_valid_q;
  logic                 b_sign_re_q;
  logic                 b_sign_im_q;
  logic signed [WIDTH-1:0] b_error_re_q;
  logic signed [WIDTH-1:0] b_error_im_q;
  logic [1:0]           b_fold_q;
  logic signed [12:0]   b_sum_q;
  logic signed [12:0]   b_difference_q;
  logic                 b_contributes_q;
  logic                 b_counted_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      b_valid_q       <= 1'b0;
      b_sign_re_q     <= 1'b0;
      b_sign_im_q     <= 1'b0;
      b_error_re_q    <= '0;
      b_error_im_q    <= '0;
      b_fold_q        <= '0;
      b_sum_q         <= '0;
      b_difference_q  <= '0;
      b_contributes_q <= 1'b0;
      b_counted_q     <= 1'b0;
    end else begin
      b_valid_q <= a_valid_q;
      if (a_valid_q) begin
        b_sign_re_q     <= dab_mode ? a_sign_i_q : error_re[WIDTH-1];
        b_sign_im_q     <= dab_mode ? a_sign_q_q : error_im[WIDTH-1];
        b_error_re_q    <= error_re;
        b_error_im_q    <= error_im;
        b_fold_q        <= fold;
        b_sum_q         <= sum_eighth[12:0];
        b_difference_q  <= difference_eighth[12:0];
        b_contributes_q <= a_contributes_q;
        b_counted_q     <= a_counted_q;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Stage C: csgn(E) conj(3C' / 8) and the power inputs
  // ---------------------------------------------------------------------------
  // (si + j sq)(Ci - j Cq): Re is +-(Ci + Cq) when the signs agree, else
  // +-(Ci - Cq), and Im the other one. Negation by inversion is one LSB low,
  // which the correlation does not see. csgn(0) is +1.
  logic               agree;
  logic signed [12:0] product_re;
  logic signed [12:0] product_im;
  logic               c_valid_q;
  logic               c_counted_q;
  logic [7:0]         c_power_i_q;
  logic [7:0]         c_power_q_q;

  assign agree      = (b_sign_re_q == b_sign_im_q);
  assign product_re = agree ? (b_sum_q ^ {13{b_sign_re_q}})
                            : (b_difference_q ^ {13{b_sign_re_q}});
  assign product_im = agree ? (b_difference_q ^ {13{b_sign_re_q}})
                            : (b_sum_q ^ {13{b_sign_im_q}});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      product       <= '0;
      c_valid_q     <= 1'b0;
      c_counted_q   <= 1'b0;
      c_power_i_q   <= '0;
      c_power_q_q   <= '0;
    end else begin
      product_valid <= b_valid_q;
      c_valid_q     <= b_valid_q;
      if (b_valid_q) begin
        product     <= b_contributes_q ? {product_re, product_im} : 26'd0;
        c_counted_q <= b_counted_q;
        c_power_i_q <= power_input(b_error_re_q, b_fold_q);
        c_power_q_q <= power_input(b_error_im_q, b_fold_q);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Stage D: power term
  // ---------------------------------------------------------------------------
  // x^2 = sum of x_k (4^k + 4^(k+1) (x >> (k+1))), one row per bit, both
  // squares in one carry-save sum. Adding x makes (x + 1/2)^2 - 1/4, which
  // removes most of the bias of the truncated magnitude.
  logic [16:0] square_rows [16];
  logic [16:0] power_sum;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      square_rows[k]     = c_power_i_q[k] ? (17'(c_power_i_q >> (k + 1)) << (2 * k + 2)) | (17'd1 << (2 * k)) : '0;
      square_rows[k + 8] = c_power_q_q[k] ? (17'(c_power_q_q >> (k + 1)) << (2 * k + 2)) | (17'd1 << (2 * k)) : '0;
    end
  end

  assign power_sum = square_rows[0]  + square_rows[1]  + square_rows[2]  + square_rows[3]
                   + square_rows[4]  + square_rows[5]  + square_rows[6]  + square_rows[7]
                   + square_rows[8]  + square_rows[9]  + square_rows[10] + square_rows[11]
                   + square_rows[12] + square_rows[13] + square_rows[14] + square_rows[15]
                   + 17'(c_power_i_q) + 17'(c_power_q_q);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      power_valid <= 1'b0;
      power_term  <= '0;
    end else begin
      power_valid <= c_valid_q & c_counted_q;
      if (c_valid_q) begin
        power_term <= power_sum;
      end
    end
  end

endmodule
