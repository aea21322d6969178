// =============================================================================
// adc_port.sv    ADC capture, DC removal and 7-tap decimator
// =============================================================================

module adc_port
  import richmond_pkg::*;
  import halfband_coefficients_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic [11:0]                    adc_d,
  input  logic                           dab_mode,
  input  logic                           dc_enable,
  output logic                           sample_valid,
  output logic signed [SAMPLE_WIDTH-1:0] sample_i,
  output logic signed [SAMPLE_WIDTH-1:0] sample_q
);

  localparam int DC_SHIFT     = 12;
  localparam int DC_WIDTH     = SAMPLE_WIDTH + DC_SHIFT;
  localparam int LINE_LENGTH  = 7;
  localparam int SUM_WIDTH    = SAMPLE_WIDTH + 10;
  localparam int SAMPLE_MAX   = 2 ** (SAMPLE_WIDTH - 1) - 1;
  localparam int SAMPLE_MIN   = -(2 ** (SAMPLE_WIDTH - 1));
  localparam int PAIR_WIDTH   = SAMPLE_WIDTH + 1;

  localparam logic signed [SHORT_SCALE_BITS:0] OUTER = (SHORT_SCALE_BITS+1)'(SHORT_OUTER);
  localparam logic signed [SHORT_SCALE_BITS:0] INNER = (SHORT_SCALE_BITS+1)'(SHORT_INNER);

  logic signed [11:0]             rise_q;
  logic signed [11:0]             fall_q;
  logic signed [DC_WIDTH-1:0]     dc_i_q;
  logic signed [DC_WIDTH-1:0]     dc_q_q;
  logic signed [SAMPLE_WIDTH-1:0] clean_i;
  logic signed [SAMPLE_WIDTH-1:0] clean_q;
  logic signed [SAMPLE_WIDTH-1:0] line_i_q [LINE_LENGTH];
  logic signed [SAMPLE_WIDTH-1:0] line_q_q [LINE_LENGTH];
  logic signed [SAMPLE_WIDTH-1:0] filtered_i;
  logic signed [SAMPLE_WIDTH-1:0] filtered_q;
  logic                           phase_q;
  logic                           valid_q;
  logic signed [SAMPLE_WIDTH-1:0] out_i_q;
  logic signed [SAMPLE_WIDTH-1:0] out_q_q;

  // ---------------------------------------------------------------------------
  // DDR capture
  // ---------------------------------------------------------------------------
  // These flops sit at the pads, so nothing may be placed in front of them.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rise_q <= '0;
    end else begin
      rise_q <= adc_d;
    end
  end

  always_ff @(negedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fall_q <= '0;
    end else begin
      fall_q <= adc_d;
    end
  end

  // ---------------------------------------------------------------------------
  // DC removal
  // ---------------------------------------------------------------------------
  function automatic logic signed [SAMPLE_WIDTH-1:0] remove_dc(
    input logic signed [11:0]         code,
    input logic signed [DC_WIDTH-1:0] estimate
  );
    logic signed [SAMPLE_WIDTH+1:0] difference;
    difference = SAMPLE_WIDTH'(code) * 2 - (SAMPLE_WIDTH+2)'(estimate >>> DC_SHIFT);
    if (difference > (SAMPLE_WIDTH+2)'(SAMPLE_MAX)) begin
      return SAMPLE_WIDTH'(SAMPLE_MAX);
    end else if (difference < (SAMPLE_WIDTH+2)'(SAMPLE_MIN)) begin
      return SAMPLE_WIDTH'(SAMPLE_MIN);
    end
    return difference[SAMPLE_WIDTH-1:0];
  endfunction

  assign clean_i = remove_dc(rise_q, dc_i_q);
  assign clean_q = remove_dc(fall_q, dc_q_q);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dc_i_q <= '0;
      dc_q_q <= '0;
    end else if (dc_enable) begin
      dc_i_q <= dc_i_q + DC_WIDTH'(clean_i);
      dc_q_q <= dc_q_q + DC_WIDTH'(clean_q);
    end
  end

  // ---------------------------------------------------------------------------
  // 7-tap halfband decimator
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int tap = 0; tap < LINE_LENGTH; tap++) begin
        line_i_q[tap] <= '0;
        line_q_q[tap] <= '0;
      end
    end else begin
      line_i_q[0] <= clean_i;
      line_q_q[0] <= clean_q;
      for (int tap = 1; tap < LINE_LENGTH; tap++) begin
        line_i_q[tap] <= line_i_q[tap-1];
        line_q_q[tap] <= line_q_q[tap-1];
      end
    end
  end

  function automatic logic signed [SAMPLE_WIDTH-1:0] decimate(
    input logic signed [SAMPLE_WIDTH-1:0] line [LINE_LENGTH]
  );
    logic signed [PAIR_WIDTH-1:0] outer_pair;
    logic signed [PAIR_WIDTH-1:0] inner_pair;
    logic signed [SUM_WIDTH-1:0]  sum;
    logic signed [SUM_WIDTH-1:0]  rounded;
    outer_pair = PAIR_WIDTH'(line[0]) + PAIR_WIDTH'(line[6]);
    inner_pair = PAIR_WIDTH'(line[2]) + PAIR_WIDTH'(line[4]);
    sum = SUM_WIDTH'(outer_pair * OUTER)
        + SUM_WIDTH'(inner_pair * INNER)
        + (SUM_WIDTH'(line[3]) <<< (SHORT_SCALE_BITS - 1));
    rounded = (sum + SUM_WIDTH'(2 ** (SHORT_SCALE_BITS - 1))) >>> SHORT_SCALE_BITS;
    if (rounded > SUM_WIDTH'(SAMPLE_MAX)) begin
      return SAMPLE_WIDTH'(SAMPLE_MAX);
    end else if (rounded < SUM_WIDTH'(SAMPLE_MIN)) begin
      return SAMPLE_WIDTH'(SAMPLE_MIN);
    end
    return rounded[SAMPLE_WIDTH-1:0];
  endfunction

  assign filtered_i = decimate(line_i_q);
  assign filtered_q = decimate(line_q_q);

  // Output on every second cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_q <= 1'b0;
      valid_q <= 1'b0;
      out_i_q <= '0;
      out_q_q <= '0;
    end else begin
      phase_q <= ~phase_q;
      valid_q <= phase_q;
      if (phase_q) begin
        out_i_q <= filtered_i;
        out_q_q <= filtered_q;
      end
    end
  end

  assign sample_valid = valid_q;
  assign sample_i     = out_i_q;
  assign sample_q     = out_q_q;

endmodule
