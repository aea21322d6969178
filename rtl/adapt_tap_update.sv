// =============================================================================
// adapt_tap_update.sv    Sign-error tap step with rounding and saturation
// =============================================================================

module adapt_tap_update
  import richmond_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic [3:0]                  mu,
  input  logic                        update_valid,
  input  logic [4:0]                  update_index,
  input  logic [31:0]                 correlation_word,
  input  logic signed [TAP_WIDTH-1:0] tap_i,
  input  logic signed [TAP_WIDTH-1:0] tap_q,
  output logic                        tap_write_enable,
  output logic [4:0]                  tap_write_index,
  output logic signed [TAP_WIDTH-1:0] tap_write_i,
  output logic signed [TAP_WIDTH-1:0] tap_write_q
);

  localparam int CORRELATION_WIDTH = BUFFER_WIDTH;

  // ---------------------------------------------------------------------------
  // Stage 1: correlation times 2^-(MU+1)
  // ---------------------------------------------------------------------------
  // round(u / 2^(MU+1)) with ties away from zero is formed as
  // (((u - [u < 0]) >>> MU) + 1) >>> 1. Lowering a negative correlation by one
  // moves its ties down, so a noise-only correlation gives the taps no drift.
  function automatic logic signed [CORRELATION_WIDTH-1:0] scaled(
    input logic signed [CORRELATION_WIDTH-1:0] correlation,
    input logic [3:0]                          code
  );
    logic signed [CORRELATION_WIDTH:0] lowered;
    logic signed [CORRELATION_WIDTH:0] halves;
    lowered = (CORRELATION_WIDTH+1)'(correlation) - (CORRELATION_WIDTH+1)'(correlation < 0);
    halves  = (lowered >>> code) + 1;
    scaled  = CORRELATION_WIDTH'(halves >>> 1);
  endfunction

  logic                                update_valid_q;
  logic [4:0]                          update_index_q;
  logic signed [TAP_WIDTH-1:0]         tap_i_q;
  logic signed [TAP_WIDTH-1:0]         tap_q_q;
  logic signed [CORRELATION_WIDTH-1:0] step_i_q;
  logic signed [CORRELATION_WIDTH-1:0] step_q_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_valid_q <= 1'b0;
      update_index_q <= '0;
      tap_i_q        <= '0;
      tap_q_q        <= '0;
      step_i_q       <= '0;
      step_q_q       <= '0;
    end else begin
      update_valid_q <= update_valid;
      if (update_valid) begin
        update_index_q <= update_index;
        tap_i_q        <= tap_i;
        tap_q_q        <= tap_q;
        step_i_q       <= scaled(correlation_word[I_MSB:I_LSB], mu);
        step_q_q       <= scaled(correlation_word[Q_MSB:Q_LSB], mu);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 2: add and saturate
  // ---------------------------------------------------------------------------
  function automatic logic signed [TAP_WIDTH-1:0] stepped(
    input logic signed [TAP_WIDTH-1:0]         tap,
    input logic signed [CORRELATION_WIDTH-1:0] step
  );
    logic signed [TAP_WIDTH:0] sum;
    sum = (TAP_WIDTH+1)'(tap) + (TAP_WIDTH+1)'(step);
    if (sum[TAP_WIDTH] != sum[TAP_WIDTH-1]) begin
      stepped = sum[TAP_WIDTH] ? {1'b1, {(TAP_WIDTH-1){1'b0}}} : {1'b0, {(TAP_WIDTH-1){1'b1}}};
    end else begin
      stepped = sum[TAP_WIDTH-1:0];
    end
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_write_enable <= 1'b0;
      tap_write_index  <= '0;
      tap_write_i      <= '0;
      tap_write_q      <= '0;
    end else begin
      tap_write_enable <= update_valid_q;
      if (update_valid_q) begin
        tap_write_index <= update_index_q;
        tap_write_i     <= stepped(tap_i_q, step_i_q);
        tap_write_q     <= stepped(tap_q_q, step_q_q);
      end
    end
  end

endmodule
