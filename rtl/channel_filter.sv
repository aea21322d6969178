// =============================================================================
// channel_filter.sv    DAB channel filter of the canceller
// =============================================================================

module channel_filter
  import richmond_pkg::*;
#(
  localparam int OLDER     = 7,
  localparam int SUM_WIDTH = 18
)
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           shift,
  input  logic signed [SAMPLE_WIDTH-1:0] cancelled_i,
  input  logic signed [SAMPLE_WIDTH-1:0] cancelled_q,
  input  logic signed [SAMPLE_WIDTH-1:0] newest_i,
  input  logic signed [SAMPLE_WIDTH-1:0] newest_q,
  input  logic                           slot_valid,
  input  logic [2:0]                     slot,
  output logic signed [SAMPLE_WIDTH-1:0] operand_i,
  output logic signed [SAMPLE_WIDTH-1:0] operand_q,
  output logic signed [TAP_WIDTH-1:0]    coefficient,
  input  logic                           product_load,
  input  logic                           sum_load,
  input  logic signed [SUM_WIDTH-1:0]    older_sum_i,
  input  logic signed [SUM_WIDTH-1:0]    older_sum_q,
  output logic signed [SAMPLE_WIDTH-1:0] out_i,
  output logic signed [SAMPLE_WIDTH-1:0] out_q
);

  localparam int WORD_WIDTH        = 2 * SAMPLE_WIDTH;
  localparam int PRODUCT_WIDTH     = SAMPLE_WIDTH + 7;
  localparam int PRODUCT_SHIFT     = 6;
  localparam int RESULT_WIDTH      = PRODUCT_WIDTH - PRODUCT_SHIFT;
  localparam int ROUNDING          = 160;
  localparam int COEFFICIENT_SHIFT = 6;
  localparam int SAMPLE_MAX        = 2 ** (SAMPLE_WIDTH - 1) - 1;
  localparam int SAMPLE_MIN        = -(2 ** (SAMPLE_WIDTH - 1));

  logic [WORD_WIDTH-1:0]           older_q [OLDER];
  logic                            rotate;
  logic signed [7:0]               slot_coefficient;
  logic signed [RESULT_WIDTH-1:0]  result_i_q;
  logic signed [RESULT_WIDTH-1:0]  result_q_q;

  // ---------------------------------------------------------------------------
  // Older samples
  // ---------------------------------------------------------------------------
  // Slot 0 reads x[n] from the cancel register. Slots 1 to 7 read the last
  // entry while the line rotates by one, so it is back in order when the
  // sweep ends. Every sweep ends with the slot count back at 0, so the shift
  // at a take loads the cancel register through the same operand select.
  assign rotate = slot_valid && slot != 3'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int entry = 0; entry < OLDER; entry++) begin
        older_q[entry] <= '0;
      end
    end else if (shift || rotate) begin
      older_q[0] <= {operand_i, operand_q};
      for (int entry = 1; entry < OLDER; entry++) begin
        older_q[entry] <= older_q[entry-1];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Operands of the older products
  // ---------------------------------------------------------------------------
  // Slot 0 weights x[n] by c[1], slot k weights x[n+k-8] by c[9-k]
  always_comb begin
    case (slot)
      3'd0:    slot_coefficient = 8'sd108;
      3'd1:    slot_coefficient = -8'sd15;
      3'd2:    slot_coefficient = 8'sd29;
      3'd3:    slot_coefficient = 8'sd14;
      3'd4:    slot_coefficient = -8'sd19;
      3'd5:    slot_coefficient = -8'sd32;
      3'd6:    slot_coefficient = 8'sd10;
      default: slot_coefficient = 8'sd80;
    endcase
  end

  // A tap of 64 c makes the unit's rounding that of the filter
  assign coefficient = TAP_WIDTH'(slot_coefficient) <<< COEFFICIENT_SHIFT;
  assign operand_i   = slot == 3'd0 ? newest_i : older_q[OLDER-1][WORD_WIDTH-1:SAMPLE_WIDTH];
  assign operand_q   = slot == 3'd0 ? newest_q : older_q[OLDER-1][SAMPLE_WIDTH-1:0];

  // ---------------------------------------------------------------------------
  // Newest product and rounding
  // ---------------------------------------------------------------------------
  // The product step adds 81 x[n] as three shifted copies. Its rounding
  // constant also holds the final rounding of 2, scaled by 64, so the sum
  // step is a single add of the older products and a shift.
  function automatic logic signed [RESULT_WIDTH-1:0] newest_product(
    input logic signed [SAMPLE_WIDTH-1:0] sample
  );
    logic signed [PRODUCT_WIDTH-1:0] product;
    product = (PRODUCT_WIDTH'(sample) <<< 6) + (PRODUCT_WIDTH'(sample) <<< 4) + PRODUCT_WIDTH'(sample) + PRODUCT_WIDTH'(ROUNDING);
    return product[PRODUCT_WIDTH-1:PRODUCT_SHIFT];
  endfunction

  function automatic logic signed [RESULT_WIDTH-1:0] rounded_sum(
    input logic signed [RESULT_WIDTH-1:0] product,
    input logic signed [SUM_WIDTH-1:0]    older_sum
  );
    logic signed [SUM_WIDTH-1:0] total;
    logic signed [SUM_WIDTH-1:0] shifted;
    total   = SUM_WIDTH'(product) + older_sum;
    shifted = total >>> 2;
    if (shifted > SUM_WIDTH'(SAMPLE_MAX)) begin
      return RESULT_WIDTH'(SAMPLE_MAX);
    end else if (shifted < SUM_WIDTH'(SAMPLE_MIN)) begin
      return RESULT_WIDTH'(SAMPLE_MIN);
    end
    return shifted[RESULT_WIDTH-1:0];
  endfunction

  // One register holds the product and then the output, because each is
  // read only in the cycle after its load. In every other cycle it follows
  // the cancelled sample, which the gain takes unfiltered in DVB-T.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_i_q <= '0;
      result_q_q <= '0;
    end else if (product_load) begin
      result_i_q <= newest_product(newest_i);
      result_q_q <= newest_product(newest_q);
    end else if (sum_load) begin
      result_i_q <= rounded_sum(result_i_q, older_sum_i);
      result_q_q <= rounded_sum(result_q_q, older_sum_q);
    end else begin
      result_i_q <= RESULT_WIDTH'(cancelled_i);
      result_q_q <= RESULT_WIDTH'(cancelled_q);
    end
  end

  assign out_i = result_i_q[SAMPLE_WIDTH-1:0];
  assign out_q = result_q_q[SAMPLE_WIDTH-1:0];

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------
  // A shift must find the operand select on the cancel register
  assert property (@(posedge clk) disable iff (!rst_n) !(shift && slot != 3'd0));

endmodule
