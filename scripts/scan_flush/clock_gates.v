// =============================================================================
// clock_gates.v    Clock gate models that Liberty import leaves out
// =============================================================================

// Yosys does not model the kit's statetable clock gates, so both are written
// here as a latch open while CLK is low, as the cells' Liberty describes them.

module sg13g2_lgcp_1 (
  input  CLK,
  input  GATE,
  output GCLK
);

  reg enable_latched;

  always @(CLK or GATE) begin
    if (!CLK) begin
      enable_latched = GATE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule

module sg13g2_slgcp_1 (
  input  CLK,
  input  GATE,
  input  SCE,
  output GCLK
);

  reg enable_latched;

  always @(CLK or GATE or SCE) begin
    if (!CLK) begin
      enable_latched = GATE | SCE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule
