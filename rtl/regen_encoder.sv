// =============================================================================
// regen_encoder.sv    Re-encoder and re-puncture
// =============================================================================

module regen_encoder
  import richmond_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic [2:0] code_rate,
  input  logic       in_valid,
  output logic       in_ready,
  input  logic       in_bit,
  input  logic       in_last,
  input  logic       in_first,
  input  logic [5:0] in_state,
  output logic       out_valid,
  input  logic       out_ready,
  output logic       out_bit
);

  // ---------------------------------------------------------------------------
  // Mother code K = 7, G1 = 171 and G2 = 133 octal
  // ---------------------------------------------------------------------------
  // The transmitter's code runs on across symbols, but the previous symbol's
  // last bits are not decoded. A symbol's first bit therefore comes with the
  // state that the decoded path passes through ahead of it.
  logic [5:0] state;
  logic [5:0] previous;
  logic       code_x;
  logic       code_y;

  assign previous = in_first ? in_state : state;
  assign code_x   = in_bit ^ previous[5] ^ previous[4] ^ previous[3] ^ previous[0];
  assign code_y   = in_bit ^ previous[4] ^ previous[3] ^ previous[1] ^ previous[0];

  // ---------------------------------------------------------------------------
  // Kept bits per trellis step
  // ---------------------------------------------------------------------------
  // 2/3 XY Y    3/4 XY Y X    5/6 XY Y X Y X    7/8 XY Y Y Y X Y X
  logic [2:0] step;
  logic [2:0] last_step;
  logic       keep_x;
  logic       keep_y;

  always_comb begin
    case (code_rate)
      RATE_1_2: last_step = 3'd0;
      RATE_2_3: last_step = 3'd1;
      RATE_3_4: last_step = 3'd2;
      RATE_5_6: last_step = 3'd4;
      default:  last_step = 3'd6;
    endcase
    case (code_rate)
      RATE_3_4: keep_x = step == 3'd0 || step == 3'd2;
      RATE_5_6: keep_x = step == 3'd0 || step == 3'd2 || step == 3'd4;
      RATE_7_8: keep_x = step == 3'd0 || step == 3'd4 || step == 3'd6;
      default:  keep_x = step == 3'd0;
    endcase
    case (code_rate)
      RATE_3_4: keep_y = step != 3'd2;
      RATE_5_6: keep_y = step == 3'd0 || step == 3'd1 || step == 3'd3;
      RATE_7_8: keep_y = step != 3'd4 && step != 3'd6;
      default:  keep_y = 1'b1;
    endcase
  end

  // ---------------------------------------------------------------------------
  // Coded bit register, two deep
  // ---------------------------------------------------------------------------
  logic [1:0] held_count;
  logic [1:0] held_bits;
  logic       take;
  logic       emit;

  assign emit     = out_valid && out_ready;
  assign in_ready = held_count == 2'd0 || held_count == 2'd1 && emit;
  assign take     = in_valid && in_ready;
  assign out_valid = held_count != 2'd0;
  assign out_bit   = held_bits[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state      <= '0;
      step       <= '0;
      held_count <= '0;
      held_bits  <= '0;
    end else begin
      if (take) begin
        state <= {in_bit, previous[5:1]};
        step  <= step == last_step || in_last ? 3'd0 : step + 3'd1;
        if (keep_x && keep_y) begin
          held_bits  <= {code_y, code_x};
          held_count <= 2'd2;
        end else begin
          held_bits  <= {1'b0, keep_x ? code_x : code_y};
          held_count <= 2'd1;
        end
      end else if (emit) begin
        held_bits  <= {1'b0, held_bits[1]};
        held_count <= held_count - 2'd1;
      end
    end
  end

endmodule
