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

  logic            active;
  logic [5:0]      index;
  logic            select;
  logic [5:0]      select_index;
  logic [7:0][7:0] group_candidate;
  logic            compare;
  logic [5:0]      compare_index;
  logic [7:0]      candidate;
  logic [7:0]      difference;
  logic [7:0]      best_metric;
  logic            better;

  // The 64-way select is split into an 8-way select inside each group of
  // eight states and an 8-way select across the groups, each registered,
  // because the path metrics spread over the whole ACS fence. The path
  // metrics do not change during the search, because no step is accepted
  // while a symbol end waits.
  assign difference = candidate - best_metric;
  assign better     = (compare_index == 6'd0) || difference[7];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active        <= 1'b0;
      index         <= 6'd0;
      select          <= 1'b0;
      select_index    <= 6'd0;
      group_candidate <= '0;
      compare         <= 1'b0;
      compare_index   <= 6'd0;
      candidate       <= 8'd0;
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

      // Select within each group, then across the groups
      select       <= active;
      select_index <= index;
      for (int group = 0; group < 8; group++) begin
        group_candidate[group] <= path_metric[{3'(group), index[2:0]}];
      end

      // Compare modulo 256, first state wins a tie
      compare       <= select;
      compare_index <= select_index;
      candidate     <= group_candidate[select_index[5:3]];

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
