// =============================================================================
// reset_sync.sv    Reset synchroniser with test bypass
// =============================================================================

module reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_sync_n
);

  logic stage1_q;
  logic stage2_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_q <= 1'b0;
      stage2_q <= 1'b0;
    end else begin
      stage1_q <= 1'b1;
      stage2_q <= stage1_q;
    end
  end

  // In scan shift every register must follow rst_n directly
  clock_mux u_bypass (
    .clk0   (stage2_q),
    .clk1   (rst_n),
    .select (test_mode),
    .clk    (rst_sync_n)
  );

endmodule
