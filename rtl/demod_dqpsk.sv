// =============================================================================
// demod_dqpsk.sv    Quarter-turn slicer, phase reference and entry turn
// =============================================================================

module demod_dqpsk (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic        reference,
  input  logic        parity,
  input  logic        contributes,
  input  logic        in_valid,
  input  logic        in_real_negative,
  input  logic        in_imaginary_negative,
  input  logic [9:0]  in_entry_i,
  input  logic [9:0]  in_entry_q,
  input  logic [1:0]  in_position,
  output logic        out_valid,
  output logic [2:0]  out_label,
  output logic [19:0] out_entry,
  output logic [1:0]  out_position
);

  // ---------------------------------------------------------------------------
  // Phase reference tables, EN 300 401 section 14.3.2, transmission mode I
  // ---------------------------------------------------------------------------
  // Rows of h, which repeat after 16 values
  localparam logic [1:0] H_VALUES [4][16] = '{
    '{2'd0, 2'd2, 2'd0, 2'd0, 2'd0, 2'd0, 2'd1, 2'd1, 2'd2, 2'd0, 2'd0, 2'd0, 2'd2, 2'd2, 2'd1, 2'd1},
    '{2'd0, 2'd3, 2'd2, 2'd3, 2'd0, 2'd1, 2'd3, 2'd0, 2'd2, 2'd1, 2'd2, 2'd3, 2'd2, 2'd3, 2'd3, 2'd0},
    '{2'd0, 2'd0, 2'd0, 2'd2, 2'd0, 2'd2, 2'd1, 2'd3, 2'd2, 2'd2, 2'd0, 2'd2, 2'd2, 2'd0, 2'd1, 2'd3},
    '{2'd0, 2'd1, 2'd2, 2'd1, 2'd0, 2'd3, 2'd3, 2'd2, 2'd2, 2'd3, 2'd2, 2'd1, 2'd2, 2'd1, 2'd3, 2'd2}
  };

  // Offset n of each run of 32 carriers
  localparam logic [1:0] OFFSETS [48] = '{
    2'd1, 2'd2, 2'd0, 2'd1, 2'd3, 2'd2, 2'd2, 2'd3,
    2'd2, 2'd1, 2'd2, 2'd3, 2'd1, 2'd2, 2'd3, 2'd3,
    2'd2, 2'd2, 2'd2, 2'd1, 2'd1, 2'd3, 2'd1, 2'd2,
    2'd3, 2'd1, 2'd1, 2'd1, 2'd2, 2'd2, 2'd1, 2'd0,
    2'd2, 2'd2, 2'd3, 2'd3, 2'd0, 2'd2, 2'd1, 2'd3,
    2'd3, 2'd3, 2'd3, 2'd0, 2'd3, 2'd0, 2'd1, 2'd1
  };

  // ---------------------------------------------------------------------------
  // Carrier count
  // ---------------------------------------------------------------------------
  logic [10:0] carrier;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      carrier <= '0;
    end else if (start) begin
      carrier <= '0;
    end else if (in_valid) begin
      carrier <= carrier + 11'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Quarter turn
  // ---------------------------------------------------------------------------
  // Row i of run s is s mod 4 below the centre and -s mod 4 above it
  logic [5:0] run;
  logic [1:0] row;
  logic [1:0] table_turn;
  logic [1:0] quadrant;
  logic [1:0] turn;

  assign run        = carrier[10:5];
  assign row        = run < 6'd24 ? run[1:0] : 2'd0 - run[1:0];
  assign table_turn = H_VALUES[row][carrier[3:0]] + OFFSETS[run];
  assign quadrant   = {in_imaginary_negative, in_real_negative ^ in_imaginary_negative};
  assign turn       = reference ? table_turn : quadrant + {1'b0, parity};

  // ---------------------------------------------------------------------------
  // Entry turned back by (-j)^q
  // ---------------------------------------------------------------------------
  // A negated -512 is taken to 511
  function automatic logic [9:0] negate(input logic [9:0] value);
    return value == 10'h200 ? 10'h1ff : 10'd0 - value;
  endfunction

  logic [9:0] negative_i;
  logic [9:0] negative_q;
  logic [9:0] turned_i;
  logic [9:0] turned_q;

  assign negative_i = negate(in_entry_i);
  assign negative_q = negate(in_entry_q);

  always_comb begin
    case (turn)
      2'd1: begin
        turned_i = in_entry_q;
        turned_q = negative_i;
      end
      2'd2: begin
        turned_i = negative_i;
        turned_q = negative_q;
      end
      2'd3: begin
        turned_i = negative_q;
        turned_q = in_entry_i;
      end
      default: begin
        turned_i = in_entry_i;
        turned_q = in_entry_q;
      end
    endcase
  end

  // The entry is held until the next carrier, so a write that waits a
  // cycle for a channel read still finds it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid    <= 1'b0;
      out_label    <= '0;
      out_entry    <= '0;
      out_position <= '0;
    end else begin
      out_valid <= in_valid;
      if (in_valid) begin
        out_label    <= {contributes, turn};
        out_entry    <= {turned_i, turned_q};
        out_position <= in_position;
      end
    end
  end

endmodule
