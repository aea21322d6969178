// =============================================================================
// demod_dqpsk.sv    DQPSK slicer and residual signs for DAB
// =============================================================================

module demod_dqpsk (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               in_valid,
  input  logic               in_real_negative,
  input  logic               in_imaginary_negative,
  input  logic signed [7:0]  in_carrier_i,
  input  logic signed [7:0]  in_carrier_q,
  input  logic signed [7:0]  in_previous_i,
  input  logic signed [7:0]  in_previous_q,
  input  logic               in_contributes,
  output logic               out_valid,
  output logic [2:0]         out_label
);

  // ---------------------------------------------------------------------------
  // Decided rotation (+-1 +-j) / sqrt(2) applied to the previous carrier
  // ---------------------------------------------------------------------------
  logic               real_negative;
  logic               imaginary_negative;
  logic signed [9:0]  rotated_i;
  logic signed [9:0]  rotated_q;
  logic signed [17:0] expected_i;
  logic signed [17:0] expected_q;
  logic signed [10:0] residual_i;
  logic signed [10:0] residual_q;

  assign real_negative      = in_real_negative;
  assign imaginary_negative = in_imaginary_negative;

  always_comb begin
    rotated_i = (real_negative ? -10'(in_previous_i) : 10'(in_previous_i))
              - (imaginary_negative ? -10'(in_previous_q) : 10'(in_previous_q));
    rotated_q = (imaginary_negative ? -10'(in_previous_i) : 10'(in_previous_i))
              + (real_negative ? -10'(in_previous_q) : 10'(in_previous_q));
    // 181 / 256 = 0.7070
    expected_i = (18'(rotated_i) <<< 7) + (18'(rotated_i) <<< 5) + (18'(rotated_i) <<< 4)
               + (18'(rotated_i) <<< 2) + 18'(rotated_i);
    expected_q = (18'(rotated_q) <<< 7) + (18'(rotated_q) <<< 5) + (18'(rotated_q) <<< 4)
               + (18'(rotated_q) <<< 2) + 18'(rotated_q);
    residual_i = 11'(in_carrier_i) - 11'(expected_i >>> 8);
    residual_q = 11'(in_carrier_q) - 11'(expected_q >>> 8);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_label <= '0;
    end else begin
      out_valid <= in_valid;
      out_label <= {in_contributes, residual_q[10], residual_i[10]};
    end
  end

endmodule
