// =============================================================================
// viterbi_acs_array.sv    Add-compare-select for 64 states
// =============================================================================

module viterbi_acs_array (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,
  input  logic             step,
  input  logic [3:0][3:0]  branch_metric,
  output logic [63:0]      decision,
  output logic [63:0][7:0] path_metric
);

  // ---------------------------------------------------------------------------
  // Reset release
  // ---------------------------------------------------------------------------
  // The path metrics take the release from a synchroniser of their own, so
  // that their recovery paths start inside the fence and not across the die.
  // test_mode selects its bypass, as in every other reset synchroniser, so
  // in test the path metrics follow rst_n whatever scan_en is.
  logic metric_rst_n;

  reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (metric_rst_n)
  );

  // State bit 5 is the newest input bit. The predecessors of state s are
  // 2(s mod 32) and 2(s mod 32) + 1, and the decision is the bit dropped.
  for (genvar state = 0; state < 64; state++) begin : g_state

    localparam bit [5:0] STATE = 6'(state);
    localparam int       LOWER = 2 * (state % 32);
    localparam bit       G1    = STATE[5] ^ STATE[4] ^ STATE[3] ^ STATE[2];
    localparam bit       G2    = STATE[5] ^ STATE[3] ^ STATE[2] ^ STATE[0];

    logic [7:0] candidate0;
    logic [7:0] candidate1;
    logic [7:0] difference;

    // Add
    assign candidate0 = path_metric[LOWER]     + 8'(branch_metric[{G1, G2}]);
    assign candidate1 = path_metric[LOWER + 1] + 8'(branch_metric[{~G1, ~G2}]);

    // Compare modulo 256
    assign difference      = candidate1 - candidate0;
    assign decision[state] = difference[7];

    // Select
    always_ff @(posedge clk or negedge metric_rst_n) begin
      if (!metric_rst_n) begin
        path_metric[state] <= 8'd0;
      end else if (step) begin
        path_metric[state] <= decision[state] ? candidate1 : candidate0;
      end
    end

  end

endmodule
