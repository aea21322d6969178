// =============================================================================
// afc_modulator.sv    First-order sigma-delta of the frequency error
// =============================================================================

module afc_modulator (
  input  logic               clk,
  input  logic               rst_n,
  input  logic signed [15:0] frequency_error,
  output logic               afc_out
);

  // ---------------------------------------------------------------------------
  // Update rate
  // ---------------------------------------------------------------------------
  // One output bit per 16 cycles (6.65 MHz) keeps the pad's edge rate low
  // next to the synthesizer, which filters the stream far below that rate.
  logic [3:0] prescale_q;
  logic       update;

  assign update = (prescale_q == 4'd15);

  // ---------------------------------------------------------------------------
  // Modulator
  // ---------------------------------------------------------------------------
  // Offset binary, so the output is high for (error + 2^15) / 2^16 of the bits
  logic [15:0] level;
  logic [15:0] accumulator_q;
  logic [16:0] sum;
  logic        afc_q;

  assign level = {~frequency_error[15], frequency_error[14:0]};
  assign sum   = 17'(accumulator_q) + 17'(level);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prescale_q    <= '0;
      accumulator_q <= '0;
      afc_q         <= 1'b0;
    end else begin
      prescale_q <= prescale_q + 4'd1;
      if (update) begin
        accumulator_q <= sum[15:0];
        afc_q         <= sum[16];
      end
    end
  end

  assign afc_out = afc_q;

endmodule
