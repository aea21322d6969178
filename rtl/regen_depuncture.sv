// =============================================================================
// regen_depuncture.sv    Depuncture narrowed bits into decoder branch pairs
// =============================================================================

module regen_depuncture
  import richmond_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic [2:0]        code_rate,
  input  logic              in_valid,
  output logic              in_ready,
  input  logic signed [4:0] in_soft,
  input  logic              in_first,
  input  logic              in_last,
  output logic              out_valid,
  input  logic              out_ready,
  output logic signed [3:0] out_soft0,
  output logic signed [3:0] out_soft1,
  output logic              out_last
);

  // ---------------------------------------------------------------------------
  // Puncturing period and X positions, in transmitted order
  // ---------------------------------------------------------------------------
  // 1/2 X1 Y1    2/3 X1 Y1 Y2    3/4 X1 Y1 Y2 X3    5/6 X1 Y1 Y2 X3 Y4 X5
  // 7/8 X1 Y1 Y2 Y3 Y4 X5 Y6 X7
  logic [2:0] position;
  logic [2:0] last_position;
  logic       is_x;

  always_comb begin
    case (code_rate)
      RATE_1_2: last_position = 3'd1;
      RATE_2_3: last_position = 3'd2;
      RATE_3_4: last_position = 3'd3;
      RATE_5_6: last_position = 3'd5;
      default:  last_position = 3'd7;
    endcase
    case (code_rate)
      RATE_3_4: is_x = position == 3'd0 || position == 3'd3;
      RATE_5_6: is_x = position == 3'd0 || position == 3'd3 || position == 3'd5;
      RATE_7_8: is_x = position == 3'd0 || position == 3'd5 || position == 3'd7;
      default:  is_x = position == 3'd0;
    endcase
  end

  // ---------------------------------------------------------------------------
  // 5-bit narrowed value to the decoder's 4 bits
  // ---------------------------------------------------------------------------
  logic signed [3:0] narrowed;
  logic signed [4:0] halved;

  assign halved = in_soft >>> 1;
  assign narrowed   = halved < -5'sd7 ? -4'sd7 : halved[3:0];

  // ---------------------------------------------------------------------------
  // Pair assembly
  // ---------------------------------------------------------------------------
  logic              take;
  logic              current_position_zero;
  logic signed [3:0] held_x;

  assign in_ready              = !out_valid || out_ready;
  assign take                  = in_valid && in_ready;
  assign current_position_zero = in_first || position == 3'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      position  <= '0;
      held_x    <= '0;
      out_valid <= 1'b0;
      out_soft0 <= '0;
      out_soft1 <= '0;
      out_last  <= 1'b0;
    end else begin
      if (out_valid && out_ready) begin
        out_valid <= 1'b0;
      end
      if (take) begin
        if (current_position_zero) begin
          // First X of the period waits for Y1
          held_x   <= narrowed;
          position <= 3'd1;
        end else begin
          out_valid <= 1'b1;
          out_last  <= in_last;
          if (position == 3'd1) begin
            out_soft0 <= held_x;
            out_soft1 <= narrowed;
          end else if (is_x) begin
            out_soft0 <= narrowed;
            out_soft1 <= 4'sd0;
          end else begin
            out_soft0 <= 4'sd0;
            out_soft1 <= narrowed;
          end
          position <= position == last_position || in_last ? 3'd0 : position + 3'd1;
        end
      end
    end
  end

endmodule
