// =============================================================================
// tb_kit_cells.sv    Functional pad and kit cells for Verilator
// =============================================================================

// The kit's pad models have an inout pad, which Verilator cannot tie to an
// input port of the chip, and its cell models take their inputs through the
// delayed signals of their timing checks, which Verilator leaves undriven.
// These cells are therefore modelled by their function.

// -----------------------------------------------------------------------------
// Pads
// -----------------------------------------------------------------------------
module sg13g2_IOPadIn (
  output wire p2c,
  input  wire pad
);

  assign p2c = pad;

endmodule

module sg13g2_IOPadOut16mA (
  output wire pad,
  input  wire c2p
);

  assign pad = c2p;

endmodule

module sg13g2_IOPadTriOut16mA (
  output wire pad,
  input  wire c2p,
  input  wire c2p_en
);

  assign pad = c2p_en ? c2p : 1'bz;

endmodule

module sg13g2_IOPadVdd;
endmodule

module sg13g2_IOPadVss;
endmodule

module sg13g2_IOPadIOVdd;
endmodule

module sg13g2_IOPadIOVss;
endmodule

// -----------------------------------------------------------------------------
// Clock multiplexer and clock gate
// -----------------------------------------------------------------------------
module sg13g2_mux2_2 (
  output wire X,
  input  wire A0,
  input  wire A1,
  input  wire S
);

  assign X = S ? A1 : A0;

endmodule

module sg13g2_slgcp_1 (
  output wire GCLK,
  input  wire CLK,
  input  wire GATE,
  input  wire SCE
);

  logic enable;

  always_latch begin
    if (!CLK) begin
      enable = GATE | SCE;
    end
  end

  assign GCLK = CLK & enable;

endmodule
