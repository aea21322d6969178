// =============================================================================
// viterbi_branch_metric.sv    Branch costs from one soft pair
// =============================================================================

module viterbi_branch_metric (
  input  logic signed [3:0] soft0,
  input  logic signed [3:0] soft1,
  output logic [3:0][3:0]   metric
);

  logic [2:0] cost0_zero;
  logic [2:0] cost0_one;
  logic [2:0] cost1_zero;
  logic [2:0] cost1_one;

  // Cost of each hypothesis
  // A soft value only costs the hypothesis it argues against, so every
  // metric is 0 to 14 and the path metric spread stays inside 8 bits.
  assign cost0_zero = soft0[3] ? 3'(-soft0) : 3'd0;
  assign cost0_one  = soft0[3] ? 3'd0 : soft0[2:0];
  assign cost1_zero = soft1[3] ? 3'(-soft1) : 3'd0;
  assign cost1_one  = soft1[3] ? 3'd0 : soft1[2:0];

  // Metric indexed by the expected G1 and G2 bits
  assign metric[0] = 4'(cost0_zero) + 4'(cost1_zero);
  assign metric[1] = 4'(cost0_zero) + 4'(cost1_one);
  assign metric[2] = 4'(cost0_one)  + 4'(cost1_zero);
  assign metric[3] = 4'(cost0_one)  + 4'(cost1_one);

endmodule
