// =============================================================================
// adapt_tap_update.sv    Sign-sign tap step with saturation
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

  // ---------------------------------------------------------------------------
  // Step size
  // ---------------------------------------------------------------------------
  // Unity is 2^14, so a step of 2^-(mu+6) is 2^(8-mu) LSB. MU above 8 keeps
  // the smallest step of one LSB.
  logic [8:0] step;

  always_comb begin
    step = '0;
    if (mu >= 4'd8) begin
      step[0] = 1'b1;
    end else begin
      step[4'd8 - mu] = 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Move each part by one step toward the sign of its correlation
  // ---------------------------------------------------------------------------
  function automatic logic signed [TAP_WIDTH-1:0] stepped(
    input logic signed [TAP_WIDTH-1:0] tap,
    input logic signed [12:0]          correlation,
    input logic [8:0]                  size
  );
    logic signed [TAP_WIDTH:0] sum;
    if (correlation == 13'sd0) begin
      sum = (TAP_WIDTH+1)'(tap);
    end else if (correlation[12]) begin
      sum = (TAP_WIDTH+1)'(tap) - (TAP_WIDTH+1)'(size);
    end else begin
      sum = (TAP_WIDTH+1)'(tap) + (TAP_WIDTH+1)'(size);
    end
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
      tap_write_enable <= update_valid;
      if (update_valid) begin
        tap_write_index <= update_index;
        tap_write_i     <= stepped(tap_i, correlation_word[I_MSB:I_LSB], step);
        tap_write_q     <= stepped(tap_q, correlation_word[Q_MSB:Q_LSB], step);
      end
    end
  end

endmodule
