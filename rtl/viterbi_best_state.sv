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
  logic       compare;
  logic [5:0] compare_index;
  logic [7:0] candidate;
  logic [7:0] difference;
  logic [7:0] best_metric;
  logic       better;

  // The metric is registered before the compare, so the 64-way select and
  // the subtraction fall in different cycles. The path metrics do not change
  // during the search, because no step is accepted while a symbol end waits.
  assign difference = candidate - best_metric;
  assign better     = (compare_index == 6'd0) || difference[7];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active        <= 1'b0;
      index         <= 6'd0;
      compare       <= 1'b0;
      compare_index <= 6'd0;
      candidate     <= 8'd0;
      valid         <= 1'b0;
      best_metric   <= 8'd0;
      best_state    <= 6'd0;
    end else begin
      if (start) begin
        active <= 1'b1;
        index  <= 6'd0;
      end else if (active) begin
        index <= index + 6'd1;
        if (index == 6'd63) begin
          active <= 1'b0;
        end
      end

      // Compare modulo 256, first state wins a tie
      compare       <= active;
      compare_index <= index;
      candidate     <= path_metric[index];

      if (compare && better) begin
        best_metric <= candidate;
        best_state  <= compare_index;
      end

      if (compare && (compare_index == 6'd63)) begin
        valid <= 1'b1;
      end else if (accept) begin
        valid <= 1'b0;
      end
    end
  end

endmodule
