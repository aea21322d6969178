// =============================================================================
// demod_soft_demapper.sv    Max-log soft bits with channel weighting
// =============================================================================

module demod_soft_demapper
  import richmond_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic [1:0]         constellation,
  input  logic               in_valid,
  input  logic signed [16:0] in_component,
  input  logic signed [16:0] in_power,
  input  logic [2:0]         in_bit,
  input  logic               in_first,
  input  logic               in_last,
  output logic               out_valid,
  output logic signed [4:0]  out_soft,
  output logic               out_first,
  output logic               out_last
);

  // ---------------------------------------------------------------------------
  // Stage 1: decision threshold and distance, in units of |H|^2
  // ---------------------------------------------------------------------------
  // 16-QAM: 2 / sqrt(10) = 0.6325    64-QAM: 4 / sqrt(42) = 0.6172 and half of it
  logic signed [16:0] outer_threshold;
  logic signed [16:0] magnitude;
  logic               valid_1;
  logic signed [16:0] component_1;
  logic signed [16:0] distance_1;
  logic signed [16:0] inner_threshold_1;
  logic [1:0]         bit_pair_1;
  logic               first_1;
  logic               last_1;

  always_comb begin
    if (constellation == QAM_16) begin
      outer_threshold = (in_power >>> 1) + (in_power >>> 3) + (in_power >>> 7);
    end else begin
      outer_threshold = (in_power >>> 1) + (in_power >>> 3) - (in_power >>> 7);
    end
    magnitude = in_component[16] ? -in_component : in_component;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_1           <= 1'b0;
      component_1       <= '0;
      distance_1        <= '0;
      inner_threshold_1 <= '0;
      bit_pair_1        <= '0;
      first_1           <= 1'b0;
      last_1            <= 1'b0;
    end else begin
      valid_1           <= in_valid;
      component_1       <= in_component;
      distance_1        <= magnitude - outer_threshold;
      inner_threshold_1 <= outer_threshold >>> 1;
      bit_pair_1        <= in_bit[2:1];
      first_1           <= in_first;
      last_1            <= in_last;
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 2: metric, scaling and saturation
  // ---------------------------------------------------------------------------
  logic signed [16:0] metric;
  logic signed [16:0] scaled;

  always_comb begin
    case (bit_pair_1)
      2'd0:    metric = component_1;
      2'd1:    metric = distance_1;
      default: metric = (distance_1[16] ? -distance_1 : distance_1) - inner_threshold_1;
    endcase

    case (constellation)
      QAM_4:   scaled = metric >>> 7;
      QAM_16:  scaled = metric >>> 6;
      default: scaled = metric >>> 5;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_soft  <= '0;
      out_first <= 1'b0;
      out_last  <= 1'b0;
    end else begin
      out_valid <= valid_1;
      out_first <= first_1;
      out_last  <= last_1;
      if (scaled > 17'sd15) begin
        out_soft <= 5'sd15;
      end else if (scaled < -17'sd15) begin
        out_soft <= -5'sd15;
      end else begin
        out_soft <= scaled[4:0];
      end
    end
  end

endmodule
