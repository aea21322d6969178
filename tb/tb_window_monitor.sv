// =============================================================================
// tb_window_monitor.sv    DAB transform window start from the carrier pass
// =============================================================================

// The slicer's entry input holds V = sat10(C >> e) for carriers 0 to 1,535 in
// frequency order. A window that starts d samples after the start exactly G/8
// inside the guard turns carrier k by 2 pi k (d - G/8) / 2048. The fourth
// power of V removes the quarter turns of the data, so the phase step between
// neighbours, summed as unit vectors, gives d. The pair across the unused
// centre carrier spans two bins and is left out. The monitor is bound into
// the RTL by the feedback runs' build alone, so the sign-off bench never
// reaches inside the design.
module tb_window_monitor
  import tb_window_pkg::*;
(
  input logic       clk,
  input logic       start,
  input logic       in_valid,
  input logic [9:0] in_entry_i,
  input logic [9:0] in_entry_q
);

  localparam int  CARRIERS      = 1536;
  localparam real GUARD_ADVANCE = 504.0 / 8.0;

  initial begin
    int  carrier;
    real angle;
    real last_angle;
    real step_i;
    real step_q;

    carrier    = 0;
    last_angle = 0.0;
    step_i     = 0.0;
    step_q     = 0.0;
    forever begin
      wait (window_watch);
      @(negedge clk);
      if (start) begin
        carrier = 0;
        step_i  = 0.0;
        step_q  = 0.0;
      end else if (in_valid) begin
        angle = 4.0 * $atan2(real'($signed(in_entry_q)), real'($signed(in_entry_i)));
        if (carrier > 0 && carrier != CARRIERS / 2) begin
          step_i += $cos(angle - last_angle);
          step_q += $sin(angle - last_angle);
        end
        last_angle = angle;
        carrier++;
        if (carrier == CARRIERS) begin
          window_errors.push_back($atan2(step_q, step_i) * 2048.0 / (8.0 * 3.141592653589793) + GUARD_ADVANCE);
        end
      end
    end
  end

endmodule

bind demod_dqpsk tb_window_monitor u_window_monitor (
  .clk        (clk),
  .start      (start),
  .in_valid   (in_valid),
  .in_entry_i (in_entry_i),
  .in_entry_q (in_entry_q)
);
