// =============================================================================
// viterbi_best_state.sv    Serial search for the smallest path metric
// =============================================================================

module viterbi_best_state (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             start,
  input  logic             accept,
  input  logic [63:0][7:0] path_metric,
  output logic             valid,
  output logic [5:0]       best_state
);

  logic       active;
  logic [5:0] index;
  logic [7:0] candidate;
  logic [7:0] difference;
  logic [7:0] best_metric;
  logic       better;

  // Compare modulo 256, first state wins a tie
  assign candidate  = path_metric[index];
  assign difference = candidate - best_metric;
  assign better     = (index == 6'd0) || difference[7];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active      <= 1'b0;
      index       <= 6'd0;
      valid       <= 1'b0;
      best_metric <= 8'd0;
      best_state  <= 6'd0;
    end else begin
      if (start) begin
        active <= 1'b1;
        index  <= 6'd0;
      end else if (active) begin
        index <= index + 6'd1;
        if (index == 6'd63) begin
          active <= 1'b0;
          valid  <= 1'b1;
        end
      end

      if (active && better) begin
        best_metric <= candidate;
        best_state  <= index;
      end

      if (accept) begin
        valid <= 1'b0;
      end
    end
  end

endmodule
