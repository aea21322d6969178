// =============================================================================
// richmond_pkg.sv    Shared sizes and codes of the core
// =============================================================================

package richmond_pkg;

  // -------------------------------------------------------------------------
  // Sizes
  // -------------------------------------------------------------------------
  localparam int TAPS          = 8;    // canceller taps, set at first synthesis
  localparam int SAMPLE_WIDTH  = 14;   // repeat path I and Q
  localparam int BUFFER_WIDTH  = 13;   // symbol buffer I and Q
  localparam int LABEL_WIDTH   = 6;
  localparam int TAP_WIDTH     = 16;
  localparam int GAIN_WIDTH    = 9;
  localparam int GAIN_UNITY    = 256;
  localparam int READ_LATENCY  = 3;    // symbol buffer request to data

  // -------------------------------------------------------------------------
  // Buffer word fields
  // -------------------------------------------------------------------------
  localparam int LABEL_MSB = 31;
  localparam int LABEL_LSB = 26;
  localparam int I_MSB     = 25;
  localparam int I_LSB     = 13;
  localparam int Q_MSB     = 12;
  localparam int Q_LSB     = 0;

  // -------------------------------------------------------------------------
  // MODE register codes
  // -------------------------------------------------------------------------
  localparam logic [1:0] GUARD_1_32 = 2'd0;
  localparam logic [1:0] GUARD_1_16 = 2'd1;
  localparam logic [1:0] GUARD_1_8  = 2'd2;
  localparam logic [1:0] GUARD_1_4  = 2'd3;

  localparam logic [1:0] QAM_4      = 2'd0;
  localparam logic [1:0] QAM_16     = 2'd1;
  localparam logic [1:0] QAM_64     = 2'd2;

  localparam logic [2:0] RATE_1_2   = 3'd0;
  localparam logic [2:0] RATE_2_3   = 3'd1;
  localparam logic [2:0] RATE_3_4   = 3'd2;
  localparam logic [2:0] RATE_5_6   = 3'd3;
  localparam logic [2:0] RATE_7_8   = 3'd4;

endpackage
