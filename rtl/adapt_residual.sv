// =============================================================================
// adapt_residual.sv    Per-carrier residual, sign product and power
// =============================================================================

module adapt_residual
  import richmond_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               dab_mode,
  input  logic [1:0]         constellation,
  input  logic               arrive_valid,
  input  logic               arrive_pilot,
  input  logic               arrive_inverted,
  input  logic               arrive_data,
  input  logic [1:0]         arrive_fraction,
  input  logic [31:0]        buffer_word,
  input  logic signed [19:0] near_re,
  input  logic signed [19:0] near_im,
  input  logic signed [19:0] far_re,
  input  logic signed [19:0] far_im,
  output logic               product_next,
  output logic               product_valid,
  output logic [25:0]        product,
  output logic               power_valid,
  output logic [16:0]        power_term
);

  // ---------------------------------------------------------------------------
  // Stage A: interpolation, scaled spectrum and label decode
  // ---------------------------------------------------------------------------
  // H3 = 3 T is exact for the weights 0, 1/3 and 2/3. T carries the smoothed
  // H scaled by 2^4 / sqrt(L), so 3C is raised by 2^4 to meet it.
  logic signed [19:0] first_re;
  logic signed [19:0] first_im;
  logic signed [19:0] second_re;
  logic signed [19:0] second_im;
  logic signed [12:0] spectrum_i;
  logic signed [12:0] spectrum_q;
  logic signed [14:0] triple_i;
  logic signed [14:0] triple_q;
  logic [LABEL_WIDTH-1:0] label;
  logic               sign_i;
  logic               sign_q;
  logic               use_i;
  logic               use_q;
  logic [1:0]         step_i;
  logic [1:0]         step_q;
  logic               contributes;
  logic               counted;

  assign first_re  = (arrive_fraction == 2'd2) ? far_re : near_re;
  assign first_im  = (arrive_fraction == 2'd2) ? far_im : near_im;
  assign second_re = (arrive_fraction == 2'd1) ? far_re : near_re;
  assign second_im = (arrive_fraction == 2'd1) ? far_im : near_im;

  assign spectrum_i = buffer_word[I_MSB:I_LSB];
  assign spectrum_q = buffer_word[Q_MSB:Q_LSB];
  assign label      = buffer_word[LABEL_MSB:LABEL_LSB];
  assign triple_i   = 15'(spectrum_i) + (15'(spectrum_i) <<< 1);
  assign triple_q   = 15'(spectrum_q) + (15'(spectrum_q) <<< 1);

  // Magnitude 2 step + 1 per axis, EN 300 744 Gray order on the label bits.
  // A DAB label holds the quarter turn q, so X = j^q lies on one axis.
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
      sign_i      = label[1];
      sign_q      = label[1];
      use_i       = !label[0];
      use_q       = label[0];
      contributes = label[2];
      counted     = label[2];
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
    end else begin
      use_i = 1'b0;
      use_q = 1'b0;
    end
  end

  localparam int WIDTH = 23;

  logic                    a_valid_q;
  logic signed [21:0]      a_h3_re_q;
  logic signed [21:0]      a_h3_im_q;
  logic signed [14:0]      a_triple_i_q;
  logic signed [14:0]      a_triple_q_q;
  logic                    a_sign_i_q;
  logic                    a_sign_q_q;
  logic                    a_use_i_q;
  logic                    a_use_q_q;
  logic [1:0]              a_step_i_q;
  logic [1:0]              a_step_q_q;
  logic                    a_pilot_re_q;
  logic                    a_pilot_im_q;
  logic                    a_contributes_q;
  logic                    a_counted_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_valid_q       <= 1'b0;
      a_h3_re_q       <= '0;
      a_h3_im_q       <= '0;
      a_triple_i_q    <= '0;
      a_triple_q_q    <= '0;
      a_sign_i_q      <= 1'b0;
      a_sign_q_q      <= 1'b0;
      a_use_i_q       <= 1'b0;
      a_use_q_q       <= 1'b0;
      a_step_i_q      <= '0;
      a_step_q_q      <= '0;
      a_pilot_re_q    <= 1'b0;
      a_pilot_im_q    <= 1'b0;
      a_contributes_q <= 1'b0;
      a_counted_q     <= 1'b0;
    end else begin
      a_valid_q       <= arrive_valid;
      a_h3_re_q       <= (22'(first_re) <<< 1) + 22'(second_re);
      a_h3_im_q       <= (22'(first_im) <<< 1) + 22'(second_im);
      a_triple_i_q    <= triple_i;
      a_triple_q_q    <= triple_q;
      a_sign_i_q      <= sign_i;
      a_sign_q_q      <= sign_q;
      a_use_i_q       <= use_i;
      a_use_q_q       <= use_q;
      a_step_i_q      <= step_i;
      a_step_q_q      <= step_q;
      a_pilot_re_q    <= arrive_pilot & ~dab_mode;
      a_pilot_im_q    <= arrive_pilot & ~dab_mode;
      a_contributes_q <= contributes;
      a_counted_q     <= counted;
    end
  end

  // ---------------------------------------------------------------------------
  // Stage B1: E = 2^4 3C - H3 X, operands reduced to two per part
  // ---------------------------------------------------------------------------
  // Each axis gives two operands: |X| of 1, 3, 5, 7 is 0 + 1, 4 - 1, 4 + 1,
  // 8 - 1. Pilots use the first axis for the first two powers of two of 4/3
  // of unit power in integer units, and the second axis for the third.
  //
  //   QPSK    1.8856 ~ 2 - 1/8 + 1/128
  //   16-QAM  4.2164 ~ 4 + 1/4 - 1/32
  //   64-QAM  8.6410 ~ 8 + 1/2 + 1/8
  logic signed [WIDTH-1:0] h_re;
  logic signed [WIDTH-1:0] h_im;
  logic signed [WIDTH-1:0] re_term [4];
  logic signed [WIDTH-1:0] im_term [4];
  logic [3:0]              re_invert;
  logic [3:0]              im_invert;
  logic [WIDTH-1:0]        re_ones;
  logic [WIDTH-1:0]        im_ones;
  logic [WIDTH-1:0]        raised_i;
  logic [WIDTH-1:0]        raised_q;

  assign h_re     = WIDTH'(a_h3_re_q);
  assign h_im     = WIDTH'(a_h3_im_q);
  assign raised_i = WIDTH'(a_triple_i_q) <<< 4;
  assign raised_q = WIDTH'(a_triple_q_q) <<< 4;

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
    if (a_pilot_re_q) begin
      re_term[0]   = pilot_term(h_re, constellation, 0);
      re_term[1]   = pilot_term(h_re, constellation, 1);
      re_term[2]   = pilot_term(h_re, constellation, 2);
      re_term[3]   = '0;
      re_invert[0] = ~a_sign_i_q;
      re_invert[1] = ~a_sign_i_q ^ pilot_negative[1];
      re_invert[2] = ~a_sign_i_q ^ pilot_negative[2];
      re_invert[3] = 1'b0;
    end else begin
      re_term[0]   = coarse_term(h_re, a_step_i_q);
      re_term[1]   = a_use_i_q ? h_re : '0;
      re_term[2]   = coarse_term(h_im, a_step_q_q);
      re_term[3]   = a_use_q_q ? h_im : '0;
      re_invert[0] = ~a_sign_i_q;
      re_invert[1] = ~a_sign_i_q ^ a_step_i_q[0];
      re_invert[2] = a_sign_q_q;
      re_invert[3] = a_sign_q_q ^ a_step_q_q[0];
    end

    // The pilot flag is kept once per part to halve its load
    if (a_pilot_im_q) begin
      im_term[0]   = pilot_term(h_im, constellation, 0);
      im_term[1]   = pilot_term(h_im, constellation, 1);
      im_term[2]   = pilot_term(h_im, constellation, 2);
      im_term[3]   = '0;
      im_invert[0] = ~a_sign_i_q;
      im_invert[1] = ~a_sign_i_q ^ pilot_negative[1];
      im_invert[2] = ~a_sign_i_q ^ pilot_negative[2];
      im_invert[3] = 1'b0;
    end else begin
      im_term[0]   = coarse_term(h_im, a_step_i_q);
      im_term[1]   = a_use_i_q ? h_im : '0;
      im_term[2]   = coarse_term(h_re, a_step_q_q);
      im_term[3]   = a_use_q_q ? h_re : '0;
      im_invert[0] = ~a_sign_i_q;
      im_invert[1] = ~a_sign_i_q ^ a_step_i_q[0];
      im_invert[2] = ~a_sign_q_q;
      im_invert[3] = ~a_sign_q_q ^ a_step_q_q[0];
    end
  end

  // The ones of the inverted operands enter as one small operand
  logic [2:0] re_count;
  logic [2:0] im_count;

  assign re_count = 3'(re_invert[0]) + 3'(re_invert[1]) + 3'(re_invert[2]) + 3'(re_invert[3]);
  assign im_count = 3'(im_invert[0]) + 3'(im_invert[1]) + 3'(im_invert[2]) + 3'(im_invert[3]);
  assign re_ones  = WIDTH'(re_count);
  assign im_ones  = WIDTH'(im_count);

  // Three levels of 3:2 compressors take six operands to two
  function automatic logic [2*WIDTH-1:0] compress(
    input logic [WIDTH-1:0] a,
    input logic [WIDTH-1:0] b,
    input logic [WIDTH-1:0] c
  );
    logic [WIDTH-1:0] carry;
    carry    = (a & b) | (a & c) | (b & c);
    compress = {a ^ b ^ c, carry[WIDTH-2:0], 1'b0};
  endfunction

  function automatic logic [2*WIDTH-1:0] reduce(
    input logic [WIDTH-1:0] raised,
    input logic [WIDTH-1:0] ones,
    input logic [WIDTH-1:0] term_0,
    input logic [WIDTH-1:0] term_1,
    input logic [WIDTH-1:0] term_2,
    input logic [WIDTH-1:0] term_3
  );
    logic [2*WIDTH-1:0] first;
    logic [2*WIDTH-1:0] second;
    logic [2*WIDTH-1:0] third;
    first  = compress(raised, term_0, term_1);
    second = compress(ones, term_2, term_3);
    third  = compress(first[2*WIDTH-1:WIDTH], first[WIDTH-1:0], second[2*WIDTH-1:WIDTH]);
    reduce = compress(third[2*WIDTH-1:WIDTH], third[WIDTH-1:0], second[WIDTH-1:0]);
  endfunction

  logic [2*WIDTH-1:0] re_pair;
  logic [2*WIDTH-1:0] im_pair;

  assign re_pair = reduce(raised_i, re_ones,
                          re_term[0] ^ {WIDTH{re_invert[0]}}, re_term[1] ^ {WIDTH{re_invert[1]}},
                          re_term[2] ^ {WIDTH{re_invert[2]}}, re_term[3] ^ {WIDTH{re_invert[3]}});
  assign im_pair = reduce(raised_q, im_ones,
                          im_term[0] ^ {WIDTH{im_invert[0]}}, im_term[1] ^ {WIDTH{im_invert[1]}},
                          im_term[2] ^ {WIDTH{im_invert[2]}}, im_term[3] ^ {WIDTH{im_invert[3]}});

  // Sum and difference of the parts of 3C / 8 for the product
  logic signed [15:0] sum_eighth;
  logic signed [15:0] difference_eighth;

  assign sum_eighth        = (16'(a_triple_i_q) + 16'(a_triple_q_q)) >>> 3;
  assign difference_eighth = (16'(a_triple_i_q) - 16'(a_triple_q_q)) >>> 3;

  logic                    b_valid_q;
  logic [2*WIDTH-1:0]      b_re_pair_q;
  logic [2*WIDTH-1:0]      b_im_pair_q;
  logic signed [12:0]      b_sum_q;
  logic signed [12:0]      b_difference_q;
  logic                    b_contributes_q;
  logic                    b_counted_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      b_valid_q        <= 1'b0;
      b_re_pair_q      <= '0;
      b_im_pair_q      <= '0;
      b_sum_q          <= '0;
      b_difference_q   <= '0;
      b_contributes_q  <= 1'b0;
      b_counted_q      <= 1'b0;
    end else begin
      b_valid_q        <= a_valid_q;
      b_re_pair_q      <= re_pair;
      b_im_pair_q      <= im_pair;
      b_sum_q          <= sum_eighth[12:0];
      b_difference_q   <= difference_eighth[12:0];
      b_contributes_q  <= a_contributes_q;
      b_counted_q      <= a_counted_q;
    end
  end

  // ---------------------------------------------------------------------------
  // Stage B2: final addition
  // ---------------------------------------------------------------------------
  logic signed [WIDTH-1:0] error_re;
  logic signed [WIDTH-1:0] error_im;

  assign error_re = b_re_pair_q[2*WIDTH-1:WIDTH] + b_re_pair_q[WIDTH-1:0];
  assign error_im = b_im_pair_q[2*WIDTH-1:WIDTH] + b_im_pair_q[WIDTH-1:0];

  logic                    e_valid_q;
  logic signed [WIDTH-1:0] e_error_re_q;
  logic signed [WIDTH-1:0] e_error_im_q;
  logic                    e_sign_re_q;
  logic                    e_sign_im_q;
  logic signed [12:0]      e_sum_q;
  logic signed [12:0]      e_difference_q;
  logic                    e_contributes_q;
  logic                    e_counted_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      e_valid_q       <= 1'b0;
      e_error_re_q    <= '0;
      e_error_im_q    <= '0;
      e_sign_re_q     <= 1'b0;
      e_sign_im_q     <= 1'b0;
      e_sum_q         <= '0;
      e_difference_q  <= '0;
      e_contributes_q <= 1'b0;
      e_counted_q     <= 1'b0;
    end else begin
      e_valid_q       <= b_valid_q;
      e_error_re_q    <= error_re;
      e_error_im_q    <= error_im;
      e_sign_re_q     <= error_re[WIDTH-1];
      e_sign_im_q     <= error_im[WIDTH-1];
      e_sum_q         <= b_sum_q;
      e_difference_q  <= b_difference_q;
      e_contributes_q <= b_contributes_q;
      e_counted_q     <= b_counted_q;
    end
  end

  // ---------------------------------------------------------------------------
  // Stage C: csgn(E) conj(3C / 8) and the power inputs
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

  assign agree       = (e_sign_re_q == e_sign_im_q);
  assign product_re  = agree ? (e_sum_q ^ {13{e_sign_re_q}})
                             : (e_difference_q ^ {13{e_sign_re_q}});
  assign product_im  = agree ? (e_difference_q ^ {13{e_sign_re_q}})
                             : (e_sum_q ^ {13{e_sign_im_q}});

  // Power input is 3 |E| / 32 in LSB of C, saturated to eight bits. The
  // inversion stands for the negation before the shift, where it costs
  // less than an LSB of the result.
  function automatic logic [7:0] power_input(input logic signed [WIDTH-1:0] error);
    logic [WIDTH-1:0] magnitude;
    magnitude = (error ^ {WIDTH{error[WIDTH-1]}}) >> 9;
    power_input = (magnitude > WIDTH'(255)) ? 8'd255 : magnitude[7:0];
  endfunction

  assign product_next = e_valid_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      product       <= '0;
      c_valid_q     <= 1'b0;
      c_counted_q   <= 1'b0;
      c_power_i_q   <= '0;
      c_power_q_q   <= '0;
    end else begin
      product_valid <= e_valid_q;
      c_valid_q     <= e_valid_q;
      product       <= e_contributes_q ? {product_re, product_im} : 26'd0;
      c_counted_q   <= e_counted_q;
      c_power_i_q   <= power_input(e_error_re_q);
      c_power_q_q   <= power_input(e_error_im_q);
    end
  end

  // ---------------------------------------------------------------------------
  // Stage D: power term
  // ---------------------------------------------------------------------------
  // x^2 = sum of x_k (4^k + 4^(k+1) (x >> (k+1))), one row per bit. Adding x
  // makes (x + 1/2)^2 - 1/4, which removes most of the bias of the truncated
  // magnitude. Each part is summed alone and the two are added a cycle later.
  function automatic logic [15:0] square_plus(input logic [7:0] x);
    logic [15:0] rows [8];
    for (int k = 0; k < 8; k++) begin
      rows[k] = x[k] ? (16'(x >> (k + 1)) << (2 * k + 2)) | (16'd1 << (2 * k)) : '0;
    end
    square_plus = rows[0] + rows[1] + rows[2] + rows[3] + rows[4] + rows[5] + rows[6] + rows[7]
                + 16'(x);
  endfunction

  logic        d_valid_q;
  logic [15:0] d_square_i_q;
  logic [15:0] d_square_q_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      d_valid_q    <= 1'b0;
      d_square_i_q <= '0;
      d_square_q_q <= '0;
    end else begin
      d_valid_q    <= c_valid_q & c_counted_q;
      d_square_i_q <= square_plus(c_power_i_q);
      d_square_q_q <= square_plus(c_power_q_q);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      power_valid <= 1'b0;
      power_term  <= '0;
    end else begin
      power_valid <= d_valid_q;
      power_term  <= 17'(d_square_i_q) + 17'(d_square_q_q);
    end
  end

endmodule
