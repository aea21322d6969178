// =============================================================================
// demod_equalizer.sv    Channel interpolation and carrier products
// =============================================================================

module demod_equalizer
  import richmond_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,

  input  logic               in_valid,
  input  logic               in_dab,
  input  logic               in_imaginary,
  input  logic [31:0]        in_word,
  input  logic [63:0]        in_channel,
  input  logic [1:0]         in_entry,
  input  logic [1:0]         in_offset,
  input  logic [2:0]         gain_exponent,
  input  logic [4:0]         in_tag,

  output logic               out_valid,
  output logic signed [16:0] out_sum_a,
  output logic signed [16:0] out_sum_b,
  output logic [4:0]         out_tag
);

  // ---------------------------------------------------------------------------
  // Saturation
  // ---------------------------------------------------------------------------
  // Right shift with rounding into eight signed bits
  function automatic logic signed [7:0] scale_8(input logic signed [14:0] value, input logic [3:0] shift);
    logic signed [15:0] shifted;
    shifted = (16'(value) + (16'sd1 <<< (shift - 4'd1))) >>> shift;
    if (shifted > 16'sd127) begin
      return 8'sd127;
    end else if (shifted < -16'sd127) begin
      return -8'sd127;
    end else begin
      return shifted[7:0];
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Stage 1: 3C and the interpolated 3H
  // ---------------------------------------------------------------------------
  // Three times the linear interpolation is exact for the weights 0, 1/3 and
  // 2/3, so C is tripled as well and no division by three is needed.
  logic signed [12:0] word_i;
  logic signed [12:0] word_q;
  logic signed [9:0]  entry_i [3];
  logic signed [9:0]  entry_q [3];
  logic signed [9:0]  lower_i;
  logic signed [9:0]  lower_q;
  logic signed [9:0]  upper_i;
  logic signed [9:0]  upper_q;
  logic signed [11:0] first_i;
  logic signed [11:0] first_q;
  logic signed [11:0] second_i;
  logic signed [11:0] second_q;
  logic [1:0]         fraction;

  assign word_i = in_word[I_MSB:I_LSB];
  assign word_q = in_word[Q_MSB:Q_LSB];

  always_comb begin
    for (int n = 0; n < 3; n++) begin
      entry_i[n] = in_channel[20*n+19 -: 10];
      entry_q[n] = in_channel[20*n+9 -: 10];
    end
  end

  always_comb begin
    fraction = in_dab ? 2'd0 : in_offset;
    lower_i  = in_dab ? entry_i[in_entry] : (in_entry[0] ? entry_i[1] : entry_i[0]);
    lower_q  = in_dab ? entry_q[in_entry] : (in_entry[0] ? entry_q[1] : entry_q[0]);
    upper_i  = in_entry[0] ? entry_i[2] : entry_i[1];
    upper_q  = in_entry[0] ? entry_q[2] : entry_q[1];
    case (fraction)
      2'd1: begin
        first_i  = 12'(lower_i) <<< 1;
        first_q  = 12'(lower_q) <<< 1;
        second_i = 12'(upper_i);
        second_q = 12'(upper_q);
      end
      2'd2: begin
        first_i  = 12'(lower_i);
        first_q  = 12'(lower_q);
        second_i = 12'(upper_i) <<< 1;
        second_q = 12'(upper_q) <<< 1;
      end
      default: begin
        first_i  = 12'(lower_i);
        first_q  = 12'(lower_q);
        second_i = 12'(lower_i) <<< 1;
        second_q = 12'(lower_q) <<< 1;
      end
    endcase
  end

  logic               valid_1;
  logic               dab_1;
  logic               imaginary_1;
  logic signed [14:0] carrier_i_1;
  logic signed [14:0] carrier_q_1;
  logic signed [11:0] reference_i_1;
  logic signed [11:0] reference_q_1;
  logic [4:0]         tag_1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_1         <= 1'b0;
      dab_1           <= 1'b0;
      imaginary_1     <= 1'b0;
      carrier_i_1     <= '0;
      carrier_q_1     <= '0;
      reference_i_1   <= '0;
      reference_q_1   <= '0;
      tag_1           <= '0;
    end else begin
      valid_1         <= in_valid;
      dab_1           <= in_dab;
      imaginary_1     <= in_imaginary;
      carrier_i_1     <= 15'(word_i) + (15'(word_i) <<< 1);
      carrier_q_1     <= 15'(word_q) + (15'(word_q) <<< 1);
      reference_i_1   <= first_i + second_i;
      reference_q_1   <= first_q + second_q;
      tag_1           <= in_tag;
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 2: gain scaling
  // ---------------------------------------------------------------------------
  // Both operands come out at 3/4 of their level, shifted right by e. The
  // channel memory already holds 4H >> e (DVB-T) or C >> e (DAB).
  logic [3:0]         carrier_shift;
  logic [3:0]         reference_shift;
  logic               valid_2;
  logic               imaginary_2;
  logic signed [7:0]  carrier_i_2;
  logic signed [7:0]  carrier_q_2;
  logic signed [7:0]  reference_i_2;
  logic signed [7:0]  reference_q_2;
  logic [4:0]         tag_2;

  assign carrier_shift   = 4'(gain_exponent) + 4'd2;
  assign reference_shift = dab_1 ? 4'd2 : 4'd4;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_2       <= 1'b0;
      imaginary_2   <= 1'b0;
      carrier_i_2   <= '0;
      carrier_q_2   <= '0;
      reference_i_2 <= '0;
      reference_q_2 <= '0;
      tag_2         <= '0;
    end else begin
      valid_2       <= valid_1;
      imaginary_2   <= imaginary_1;
      carrier_i_2   <= scale_8(carrier_i_1, carrier_shift);
      carrier_q_2   <= scale_8(carrier_q_1, carrier_shift);
      reference_i_2 <= scale_8(15'(reference_i_1), reference_shift);
      reference_q_2 <= scale_8(15'(reference_q_1), reference_shift);
      tag_2         <= tag_1;
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 3: Re or Im of C conj(H), and |H|^2 from two squares
  // ---------------------------------------------------------------------------
  logic signed [7:0] left [2];
  logic signed [7:0] right [2];
  logic [6:0]        magnitude_i;
  logic [6:0]        magnitude_q;

  always_comb begin
    left[0]     = imaginary_2 ? carrier_q_2 : carrier_i_2;
    left[1]     = imaginary_2 ? -carrier_i_2 : carrier_q_2;
    right[0]    = reference_i_2;
    right[1]    = reference_q_2;
    magnitude_i = 7'(reference_i_2[7] ? -reference_i_2 : reference_i_2);
    magnitude_q = 7'(reference_q_2[7] ? -reference_q_2 : reference_q_2);
  end

  logic signed [15:0] product [2];
  logic [13:0]        square [2];
  logic               valid_3;
  logic [4:0]         tag_3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int n = 0; n < 2; n++) begin
        product[n] <= '0;
        square[n]  <= '0;
      end
      valid_3       <= 1'b0;
      tag_3         <= '0;
    end else begin
      for (int n = 0; n < 2; n++) begin
        product[n] <= 16'(left[n]) * 16'(right[n]);
      end
      square[0] <= 14'(magnitude_i) * 14'(magnitude_i);
      square[1] <= 14'(magnitude_q) * 14'(magnitude_q);
      valid_3       <= valid_2;
      tag_3         <= tag_2;
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 4: sums
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid       <= 1'b0;
      out_sum_a       <= '0;
      out_sum_b       <= '0;
      out_tag         <= '0;
    end else begin
      out_valid       <= valid_3;
      out_sum_a       <= 17'(product[0]) + 17'(product[1]);
      out_sum_b       <= 17'(square[0]) + 17'(square[1]);
      out_tag         <= tag_3;
    end
  end

endmodule
