// =============================================================================
// dac_port.sv    7-tap interpolator, word interleave and DAC launch
// =============================================================================

module dac_port
  import richmond_pkg::*;
  import halfband_coefficients_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      dab_mode,
  input  logic                      flush,
  output logic                      fifo_request,
  input  logic                      fifo_valid,
  input  logic [2*SAMPLE_WIDTH-1:0] fifo_data,
  output logic [11:0]               dac_d,
  output logic                      dac_dci
);

  localparam int HISTORY_LENGTH = 4;
  localparam int SUM_WIDTH      = SAMPLE_WIDTH + 10;
  localparam int WORD_MAX       = 2047;
  localparam int WORD_MIN       = -2048;
  localparam int PAIR_WIDTH     = SAMPLE_WIDTH + 1;

  localparam logic signed [SHORT_SCALE_BITS:0] OUTER = (SHORT_SCALE_BITS+1)'(SHORT_OUTER);
  localparam logic signed [SHORT_SCALE_BITS:0] INNER = (SHORT_SCALE_BITS+1)'(SHORT_INNER);

  logic [2*SAMPLE_WIDTH-1:0]      history_q [HISTORY_LENGTH];
  logic signed [SAMPLE_WIDTH-1:0] lane_history [HISTORY_LENGTH];
  logic                           lane_q;
  logic                           half_q;
  logic                           running_q;
  logic                           frame_end;
  logic                           pop;
  logic signed [PAIR_WIDTH-1:0]   outer_pair;
  logic signed [PAIR_WIDTH-1:0]   inner_pair;
  logic signed [SUM_WIDTH-1:0]    sum;
  logic signed [SUM_WIDTH-1:0]    rounded;
  logic signed [11:0]             word;
  logic signed [11:0]             word_q;
  logic [11:0]                    launch_q;
  logic                           dci_q;

  // ---------------------------------------------------------------------------
  // Word sequence
  // ---------------------------------------------------------------------------
  // Each sample gives four words: computed I and Q, then centre-tap I and Q.
  // lane_q runs free from reset, so the DCI phase never depends on traffic.
  assign frame_end    = half_q && lane_q;
  assign fifo_request = frame_end && (running_q || fifo_valid);
  assign pop          = fifo_request && fifo_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_q    <= 1'b0;
      half_q    <= 1'b1;
      running_q <= 1'b0;
    end else begin
      lane_q <= ~lane_q;
      if (frame_end) begin
        running_q <= pop;
      end
      if (!running_q && !pop) begin
        half_q <= 1'b1;
      end else if (lane_q) begin
        half_q <= ~half_q;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Interpolator history
  // ---------------------------------------------------------------------------
  // An underflow or a re-arm of the FIFO clears the history, so the port
  // sends zeros until restart. After a conv_clk stop the re-arm comes with
  // the FIFO's synchroniser delay, and the clear keeps the words held
  // across the stop from leaving after it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int entry = 0; entry < HISTORY_LENGTH; entry++) begin
        history_q[entry] <= '0;
      end
    end else if (flush) begin
      for (int entry = 0; entry < HISTORY_LENGTH; entry++) begin
        history_q[entry] <= '0;
      end
    end else if (pop) begin
      history_q[0] <= fifo_data;
      for (int entry = 1; entry < HISTORY_LENGTH; entry++) begin
        history_q[entry] <= history_q[entry-1];
      end
    end else if (frame_end) begin
      for (int entry = 0; entry < HISTORY_LENGTH; entry++) begin
        history_q[entry] <= '0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Time-shared filter arithmetic
  // ---------------------------------------------------------------------------
  always_comb begin
    for (int entry = 0; entry < HISTORY_LENGTH; entry++) begin
      if (lane_q) begin
        lane_history[entry] = history_q[entry][SAMPLE_WIDTH-1:0];
      end else begin
        lane_history[entry] = history_q[entry][2*SAMPLE_WIDTH-1:SAMPLE_WIDTH];
      end
    end
  end

  // The path carries one ADC LSB as two, so the gain of two of the
  // interpolator cancels the halving to the 12-bit word.
  always_comb begin
    outer_pair = PAIR_WIDTH'(lane_history[0]) + PAIR_WIDTH'(lane_history[3]);
    inner_pair = PAIR_WIDTH'(lane_history[1]) + PAIR_WIDTH'(lane_history[2]);
    if (half_q) begin
      sum = SUM_WIDTH'(lane_history[1]) <<< (SHORT_SCALE_BITS - 1);
    end else begin
      sum = SUM_WIDTH'(outer_pair * OUTER) + SUM_WIDTH'(inner_pair * INNER);
    end
    rounded = (sum + SUM_WIDTH'(2 ** (SHORT_SCALE_BITS - 1))) >>> SHORT_SCALE_BITS;
    if (rounded > SUM_WIDTH'(WORD_MAX)) begin
      word = 12'(WORD_MAX);
    end else if (rounded < SUM_WIDTH'(WORD_MIN)) begin
      word = 12'(WORD_MIN);
    end else begin
      word = rounded[11:0];
    end
  end

  // ---------------------------------------------------------------------------
  // Launch and DCI
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_q   <= '0;
      launch_q <= '0;
    end else if (flush) begin
      word_q   <= '0;
      launch_q <= '0;
    end else begin
      word_q   <= word;
      launch_q <= word_q;
    end
  end

  // lane_q names the launched word again two cycles after computing it, so
  // DCI rises in the middle of every I word and falls in every Q word.
  always_ff @(negedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dci_q <= 1'b0;
    end else begin
      dci_q <= ~lane_q;
    end
  end

  assign dac_d   = launch_q;
  assign dac_dci = dci_q;

endmodule
