// =============================================================================
// viterbi_traceback.sv    Decision memory schedule and traceback
// =============================================================================

module viterbi_traceback
  import viterbi_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  write_valid,
  input  logic                  write_last,
  input  logic                  end_valid,
  input  logic [5:0]            end_state,
  output logic                  end_ready,
  output logic [STEP_WIDTH-1:0] oldest_step,
  output logic [1:0]            memory_enable,
  output logic [1:0]            memory_write,
  output logic [1:0][7:0]       memory_address,
  input  logic [1:0][63:0]      memory_read_data,
  output logic                  out_valid,
  input  logic                  out_ready,
  output logic                  out_bit,
  output logic                  out_last,
  output logic                  out_first,
  output logic [5:0]            out_state,
  output logic                  busy
);

  localparam logic [STEP_WIDTH-1:0] SPAN_STEPS  = STEP_WIDTH'(SPAN);
  localparam logic [STEP_WIDTH-1:0] BLOCK_STEPS = STEP_WIDTH'(BLOCK);

  // ---------------------------------------------------------------------------
  // Step pointers
  // ---------------------------------------------------------------------------
  logic [STEP_WIDTH-1:0] write_step;
  logic [STEP_WIDTH-1:0] oldest;
  logic [STEP_WIDTH-1:0] last_step;
  logic [STEP_WIDTH-1:0] end_step;
  logic [5:0]            end_state_held;
  logic                  end_pending;
  logic                  end_take;

  assign oldest_step = oldest;
  assign end_ready   = !end_pending;
  assign end_take    = end_valid && !end_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_step <= '0;
      last_step  <= '0;
    end else if (write_valid) begin
      write_step <= write_step + 1'b1;
      if (write_last) begin
        last_step <= write_step;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Pass selection
  // ---------------------------------------------------------------------------
  logic                  pass_active;
  logic                  pass_final;
  logic [STEP_WIDTH-1:0] pass_count;
  logic [STEP_WIDTH-1:0] read_step;
  logic                  pass_done;
  logic                  pipeline_empty;
  logic [STEP_WIDTH-1:0] written;
  logic [STEP_WIDTH-1:0] to_end;
  logic                  regular_due;
  logic                  pass_start;
  logic                  memory_issue;
  logic                  pair_issue;
  logic [STEP_WIDTH-1:0] read_step_lower;
  logic [STEP_WIDTH-1:0] position;
  logic [STEP_WIDTH-1:0] position_lower;
  logic                  upper_decode;
  logic                  upper_chunk_end;
  logic                  upper_bottom;
  logic                  upper_last;
  logic                  upper_ready;
  logic                  lower_decode;
  logic                  lower_chunk_end;
  logic                  lower_bottom;
  logic                  lower_last;
  logic                  lower_ready;
  logic                  upper_free;
  logic                  push_ready;
  logic                  bottom_ready;

  // A regular pass starts from state 0, DEPTH steps above the BLOCK steps it
  // decodes. Near a symbol end the rest is decoded from the best state at
  // the symbol's last step instead, at most BLOCK bits per pass.
  assign written     = write_step - oldest;
  assign to_end      = end_step - oldest;
  assign regular_due = (written >= SPAN_STEPS) && (!end_pending || (to_end >= SPAN_STEPS - 1'b1));

  // A pass starts only after the previous pass's reads have landed, because
  // its start state is loaded into the trace register.
  assign pass_start  = !pass_active && pipeline_empty && (regular_due || end_pending);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_active    <= 1'b0;
      pass_final     <= 1'b0;
      pass_count     <= '0;
      oldest         <= '0;
      end_pending    <= 1'b0;
      end_step       <= '0;
      end_state_held <= 6'd0;
    end else begin
      if (pass_start) begin
        pass_active <= 1'b1;
        if (regular_due) begin
          pass_count <= BLOCK_STEPS;
          pass_final <= 1'b0;
        end else begin
          pass_count  <= (to_end >= BLOCK_STEPS) ? BLOCK_STEPS : to_end + 1'b1;
          pass_final  <= (to_end < BLOCK_STEPS);
        end
      end else if (pass_done) begin
        pass_active <= 1'b0;
        oldest      <= oldest + pass_count;
      end

      if (end_take) begin
        end_pending    <= 1'b1;
        end_step       <= last_step;
        end_state_held <= end_state;
      end else if (pass_done && pass_final) begin
        end_pending <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Read issue
  // ---------------------------------------------------------------------------
  assign read_step_lower = read_step - 1'b1;
  assign position        = read_step - oldest;
  assign position_lower  = position - 1'b1;

  // Upper word, the next step down
  assign upper_decode    = position < pass_count;
  assign upper_chunk_end = upper_decode && (position[5:0] == 6'd0);
  assign upper_bottom    = (position == '0);
  assign upper_last      = pass_final && (position == pass_count - 1'b1);
  assign upper_ready     = !upper_chunk_end || (upper_bottom ? bottom_ready : push_ready);

  // Lower word, read in the same cycle when no decision is written
  assign lower_decode    = position_lower < pass_count;
  assign lower_chunk_end = lower_decode && (position_lower[5:0] == 6'd0);
  assign lower_bottom    = (position_lower == '0);
  assign lower_last      = pass_final && (position_lower == pass_count - 1'b1);
  assign lower_ready     = !lower_chunk_end || (lower_bottom ? bottom_ready : push_ready);

  // Even steps live in macro 0 and odd steps in macro 1, so a decision write
  // blocks at most one of the two words. The write always goes first.
  assign upper_free   = !(write_valid && (write_step[0] == read_step[0]));
  assign memory_issue = pass_active && upper_free && upper_ready;
  assign pair_issue   = memory_issue && !write_valid && !upper_bottom && !upper_chunk_end && lower_ready;
  assign pass_done    = (memory_issue && upper_bottom) || (pair_issue && lower_bottom);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_step <= '0;
    end else if (pass_start) begin
      read_step <= regular_due ? oldest + SPAN_STEPS - 1'b1 : end_step;
    end else if (memory_issue) begin
      read_step <= pair_issue ? read_step - STEP_WIDTH'(2) : read_step_lower;
    end
  end

  // ---------------------------------------------------------------------------
  // Macro ports
  // ---------------------------------------------------------------------------
  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic write_here;
    logic upper_here;
    logic lower_here;

    assign write_here = write_valid && (write_step[0] == 1'(bank));
    assign upper_here = memory_issue && (read_step[0] == 1'(bank));
    assign lower_here = pair_issue && (read_step[0] != 1'(bank));

    assign memory_enable[bank]  = write_here || upper_here || lower_here;
    assign memory_write[bank]   = write_here;
    assign memory_address[bank] = write_here ? write_step[8:1] :
                                  upper_here ? read_step[8:1] :
                                               read_step_lower[8:1];

    assert property (@(posedge clk) disable iff (!rst_n) !(write_here && (upper_here || lower_here)));
  end

  // ---------------------------------------------------------------------------
  // Read pipeline tags
  // ---------------------------------------------------------------------------
  // The landing stage's flags are formed at issue, so that the chunk
  // collection and the reorder see register outputs only.
  typedef struct packed {
    logic valid;
    logic pair;
    logic bank;
    logic push_upper;
    logic push_lower;
    logic chunk_end;
    logic chunk_bottom;
    logic last;
  } read_tag_t;

  read_tag_t issue_tag;
  read_tag_t macro_tag;
  read_tag_t land_tag;

  assign issue_tag.valid        = memory_issue;
  assign issue_tag.pair         = pair_issue;
  assign issue_tag.bank         = read_step[0];
  assign issue_tag.push_upper   = memory_issue && upper_decode;
  assign issue_tag.push_lower   = pair_issue && lower_decode;
  assign issue_tag.chunk_end    = (memory_issue && upper_chunk_end) || (pair_issue && lower_chunk_end);
  assign issue_tag.chunk_bottom = upper_bottom || (pair_issue && lower_bottom);
  assign issue_tag.last         = (memory_issue && upper_decode && upper_last)
                               || (pair_issue && lower_decode && lower_last);

  assign pipeline_empty = !macro_tag.valid && !land_tag.valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      macro_tag <= '0;
      land_tag  <= '0;
    end else begin
      macro_tag <= issue_tag;
      land_tag  <= macro_tag;
    end
  end

  // Read registers at the macro pins
  logic [1:0][63:0] read_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_data <= '0;
    end else begin
      read_data <= memory_read_data;
    end
  end

  // ---------------------------------------------------------------------------
  // Traceback, one or two steps per cycle
  // ---------------------------------------------------------------------------
  // Both macros' decision bits are selected before the bank is known, and the
  // lower step's two candidates before the upper decision is known, so that
  // only one 64-way select lies between trace_state and its next value.
  logic [5:0] trace_state;
  logic [5:0] trace_next;
  logic [1:0] upper_decision;
  logic [1:0] lower_even;
  logic [1:0] lower_odd;
  logic       decision_upper;
  logic       decision_lower;
  logic       bit_upper;
  logic       bit_lower;

  for (genvar bank = 0; bank < 2; bank++) begin : g_select
    assign upper_decision[bank] = read_data[bank][trace_state];
    assign lower_even[bank]     = read_data[bank][{trace_state[4:0], 1'b0}];
    assign lower_odd[bank]      = read_data[bank][{trace_state[4:0], 1'b1}];
  end

  assign decision_upper = upper_decision[land_tag.bank];
  assign decision_lower = decision_upper ? lower_odd[~land_tag.bank] : lower_even[~land_tag.bank];
  assign bit_upper      = trace_state[5];
  assign bit_lower      = trace_state[4];
  assign trace_next     = land_tag.pair ? {trace_state[3:0], decision_upper, decision_lower}
                                        : {trace_state[4:0], decision_upper};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trace_state <= 6'd0;
    end else if (pass_start) begin
      trace_state <= regular_due ? 6'd0 : end_state_held;
    end else if (land_tag.valid) begin
      trace_state <= trace_next;
    end
  end

  // ---------------------------------------------------------------------------
  // Symbol start state
  // ---------------------------------------------------------------------------
  // The first pass after reset or after a symbol's last pass ends at the new
  // symbol's first step. Once its bottom word has landed, the trace register
  // holds the state ahead of that step, which goes out with the first bit.
  logic       first_due;
  logic       pass_first;
  logic       first_landed;
  logic       first_held;
  logic [5:0] start_state;

  assign first_landed = pass_first && land_tag.valid && land_tag.chunk_bottom;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_due  <= 1'b1;
      pass_first <= 1'b0;
    end else if (pass_start) begin
      first_due  <= 1'b0;
      pass_first <= first_due;
    end else if (pass_done && pass_final) begin
      first_due <= 1'b1;
    end
  end

  // The bottom chunk reaches the output shifter in the landing cycle, and
  // only once the previous bits have left it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_held  <= 1'b0;
      start_state <= 6'd0;
    end else if (first_landed) begin
      first_held  <= 1'b1;
      start_state <= trace_next;
    end else if (out_valid && out_ready) begin
      first_held <= 1'b0;
    end
  end

  assign out_first = first_held;
  assign out_state = start_state;

  // ---------------------------------------------------------------------------
  // Chunk collection
  // ---------------------------------------------------------------------------
  logic [63:0] collect;
  logic [63:0] collect_next;
  logic [6:0]  collect_fill;
  logic [6:0]  fill_next;
  logic        collect_last;
  logic        push_upper;
  logic        push_lower;
  logic        chunk_valid;
  logic        chunk_bottom;
  logic        chunk_last;

  // Bits arrive from the highest step down and enter at bit 0, so a full
  // chunk holds its lowest step in bit 0.
  assign push_upper = land_tag.push_upper;
  assign push_lower = land_tag.push_lower;

  always_comb begin
    collect_next = collect;
    if (push_upper && push_lower) begin
      collect_next = {collect[61:0], bit_upper, bit_lower};
    end else if (push_upper) begin
      collect_next = {collect[62:0], bit_upper};
    end else if (push_lower) begin
      collect_next = {collect[62:0], bit_lower};
    end
  end

  assign fill_next    = collect_fill + 7'(push_upper) + 7'(push_lower);
  assign chunk_valid  = land_tag.chunk_end;
  assign chunk_bottom = land_tag.chunk_bottom;
  assign chunk_last   = collect_last || land_tag.last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      collect      <= 64'd0;
      collect_fill <= 7'd0;
      collect_last <= 1'b0;
    end else begin
      collect <= collect_next;
      if (chunk_valid) begin
        collect_fill <= 7'd0;
        collect_last <= 1'b0;
      end else begin
        collect_fill <= fill_next;
        collect_last <= chunk_last;
      end
    end
  end

  logic reorder_busy;

  viterbi_reorder u_reorder (
    .clk          (clk),
    .rst_n        (rst_n),
    .chunk_valid  (chunk_valid),
    .chunk_bottom (chunk_bottom),
    .chunk_data   (collect_next),
    .chunk_length (fill_next),
    .chunk_last   (chunk_last),
    .push_ready   (push_ready),
    .bottom_ready (bottom_ready),
    .out_valid    (out_valid),
    .out_ready    (out_ready),
    .out_bit      (out_bit),
    .out_last     (out_last),
    .busy         (reorder_busy)
  );

  assign busy = pass_active || !pipeline_empty || (collect_fill != 7'd0) || reorder_busy || end_pending || regular_due;

endmodule
