// =============================================================================
// demod_position.sv    Carrier and label bit of each coded bit
// =============================================================================

module demod_position
  import richmond_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [1:0]  constellation,
  input  logic        symbol_phase_high,
  input  logic        take,
  output logic        out_valid,
  output logic [10:0] out_address,
  output logic [9:0]  out_grid_index,
  output logic [1:0]  out_grid_offset,
  output logic [2:0]  out_bit,
  output logic        out_first,
  output logic        out_last
);

  // ---------------------------------------------------------------------------
  // Data carrier to carrier offset for symbol phases 0 and 2
  // ---------------------------------------------------------------------------
  typedef logic [7:0] offset_table_t [1512];

  function automatic offset_table_t offset_table(input int phase);
    offset_table_t table_values;
    logic [1704:0] skipped;
    int            data_index;
    int            continual[45] = '{0, 48, 54, 87, 141, 156, 192, 201, 255, 279, 282, 333, 432, 450, 483,
                                     525, 531, 618, 636, 714, 759, 765, 780, 804, 873, 888, 918, 939, 942,
                                     969, 984, 1050, 1101, 1107, 1110, 1137, 1140, 1146, 1206, 1269, 1323,
                                     1377, 1491, 1683, 1704};
    int            tps_carriers[17] = '{34, 50, 209, 346, 413, 569, 595, 688, 790, 901, 1073, 1219, 1262,
                                        1286, 1469, 1594, 1687};
    skipped = '0;
    foreach (continual[n]) skipped[continual[n]] = 1'b1;
    foreach (tps_carriers[n]) skipped[tps_carriers[n]] = 1'b1;
    for (int k = 0; k < 1705; k++) begin
      if (k % 12 == 3 * phase) skipped[k] = 1'b1;
    end
    data_index = 0;
    for (int k = 0; k < 1705; k++) begin
      if (!skipped[k]) begin
        table_values[data_index] = 8'(k - data_index);
        data_index++;
      end
    end
    return table_values;
  endfunction

  localparam offset_table_t OFFSET_PHASE_0 = offset_table(0);
  localparam offset_table_t OFFSET_PHASE_2 = offset_table(2);

  // ---------------------------------------------------------------------------
  // Symbol interleaver permutation H(q), 2k mode
  // ---------------------------------------------------------------------------
  // State is {i mod 2, R'}. R' is zero only for i = 0 and 1.
  function automatic logic [10:0] lfsr_step(input logic [10:0] state);
    if (state[9:0] == 10'd0) begin
      return state[10] ? 11'd1 : {1'b1, 10'd0};
    end else begin
      return {~state[10], state[0] ^ state[3], state[9:1]};
    end
  endfunction

  function automatic logic [10:0] permuted(input logic [10:0] state);
    logic [9:0] r;
    r[0] = state[9];
    r[7] = state[8];
    r[5] = state[7];
    r[1] = state[6];
    r[8] = state[5];
    r[2] = state[4];
    r[6] = state[3];
    r[9] = state[2];
    r[3] = state[1];
    r[4] = state[0];
    return {state[10], r};
  endfunction

  // Two odd steps in a row are impossible, so at most one candidate is skipped
  function automatic logic [10:0] next_word(input logic [10:0] state);
    logic [10:0] candidate;
    candidate = lfsr_step(state);
    if (permuted(candidate) >= 11'd1512) begin
      candidate = lfsr_step(candidate);
    end
    return candidate;
  endfunction

  // ---------------------------------------------------------------------------
  // Bit interleaver walk
  // ---------------------------------------------------------------------------
  // Sub-stream i reads word (t - offset_i) mod 126 of its block. The offsets
  // 0, 63, 105, 42, 21 and 84 are whole chunks of 21 words, so each sub-stream
  // walks one chunk at a time from a saved chunk start.
  logic [3:0] block;
  logic [2:0] chunk_step;
  logic [4:0] chunk_word;
  logic [2:0] bit_slot;
  logic [2:0] last_slot;
  logic       walk_done;
  logic       loaded;

  assign last_slot = constellation == QAM_4 ? 3'd1 : (constellation == QAM_16 ? 3'd3 : 3'd5);

  logic [2:0] stream;
  logic [2:0] stream_chunk_offset;
  logic [2:0] word_chunk;
  logic [2:0] next_slot;

  // Sub-stream of a bit slot, kept in a register beside the slot, so that the
  // constellation stays out of the pointer update
  function automatic logic [2:0] stream_of(input logic [1:0] kind, input logic [2:0] slot);
    case (kind)
      QAM_4: return slot;
      QAM_16: begin
        case (slot)
          3'd0:    return 3'd0;
          3'd1:    return 3'd2;
          3'd2:    return 3'd1;
          default: return 3'd3;
        endcase
      end
      default: begin
        case (slot)
          3'd0:    return 3'd0;
          3'd1:    return 3'd2;
          3'd2:    return 3'd4;
          3'd3:    return 3'd1;
          3'd4:    return 3'd3;
          default: return 3'd5;
        endcase
      end
    endcase
  endfunction

  assign next_slot = bit_slot != last_slot ? bit_slot + 3'd1 : 3'd0;

  always_comb begin
    case (stream)
      3'd0:    stream_chunk_offset = 3'd0;
      3'd1:    stream_chunk_offset = 3'd3;
      3'd2:    stream_chunk_offset = 3'd5;
      3'd3:    stream_chunk_offset = 3'd2;
      3'd4:    stream_chunk_offset = 3'd1;
      default: stream_chunk_offset = 3'd4;
    endcase
  end

  assign word_chunk = chunk_step >= stream_chunk_offset
                    ? chunk_step - stream_chunk_offset
                    : chunk_step + 3'd6 - stream_chunk_offset;

  // ---------------------------------------------------------------------------
  // Chunk starts and one pointer per sub-stream
  // ---------------------------------------------------------------------------
  // Chunk starts are needed only in the block's first word round, and later
  // chunks follow from the pointers. The look-ahead therefore writes the next
  // block's starts over this block's once that round is over. Chunk 0 is kept
  // apart, because every sub-stream but one wraps to it later in the block.
  logic [10:0] chunk_start [6];
  logic [10:0] block_start;
  logic [10:0] next_block_start;
  logic [10:0] pointer [6];
  logic [10:0] lookahead;
  logic [2:0]  lookahead_chunk;
  logic [4:0]  lookahead_word;
  logic        lookahead_run;
  logic        next_full;
  logic [10:0] current_word;
  logic        stage_a_valid;
  logic        move;
  logic        produce;
  logic        block_end;
  logic        symbol_end;

  always_comb begin
    if (chunk_word == 5'd0 && word_chunk == 3'd0) begin
      current_word = block_start;
    end else if (chunk_word == 5'd0 && chunk_step == 3'd0) begin
      current_word = chunk_start[word_chunk];
    end else begin
      current_word = pointer[stream];
    end
  end

  assign lookahead_run = !next_full && !(loaded && chunk_step == 3'd0 && chunk_word == 5'd0);
  assign stage_a_valid = loaded && !walk_done;
  assign produce       = move && stage_a_valid;
  assign symbol_end    = block_end && block == 4'd11;
  assign block_end     = bit_slot == last_slot && chunk_word == 5'd20 && chunk_step == 3'd5;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lookahead        <= '0;
      lookahead_chunk  <= '0;
      lookahead_word   <= '0;
      next_full        <= 1'b0;
      loaded           <= 1'b0;
      block_start      <= '0;
      next_block_start <= '0;
      for (int n = 0; n < 6; n++) begin
        chunk_start[n] <= '0;
      end
    end else if (start) begin
      lookahead       <= '0;
      lookahead_chunk <= '0;
      lookahead_word  <= '0;
      next_full       <= 1'b0;
      loaded          <= 1'b0;
    end else begin
      if (lookahead_run) begin
        if (lookahead_word == 5'd0 && lookahead_chunk == 3'd0) begin
          next_block_start <= lookahead;
        end else if (lookahead_word == 5'd0) begin
          chunk_start[lookahead_chunk] <= lookahead;
        end
        lookahead      <= next_word(lookahead);
        lookahead_word <= lookahead_word == 5'd20 ? 5'd0 : lookahead_word + 5'd1;
        if (lookahead_word == 5'd20) begin
          lookahead_chunk <= lookahead_chunk + 3'd1;
          next_full       <= lookahead_chunk == 3'd5;
        end
      end
      if (next_full && !loaded) begin
        block_start     <= next_block_start;
        loaded          <= 1'b1;
        next_full       <= 1'b0;
        lookahead_chunk <= '0;
      end else if (produce && block_end) begin
        loaded <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      block      <= '0;
      chunk_step <= '0;
      chunk_word <= '0;
      bit_slot   <= '0;
      stream     <= '0;
      walk_done  <= 1'b0;
      for (int n = 0; n < 6; n++) begin
        pointer[n] <= '0;
      end
    end else if (start) begin
      block      <= '0;
      chunk_step <= '0;
      chunk_word <= '0;
      bit_slot   <= '0;
      stream     <= '0;
      walk_done  <= 1'b0;
    end else if (produce) begin
      pointer[stream] <= next_word(current_word);
      bit_slot        <= next_slot;
      stream          <= stream_of(constellation, next_slot);
      if (bit_slot == last_slot) begin
        if (chunk_word != 5'd20) begin
          chunk_word <= chunk_word + 5'd1;
        end else begin
          chunk_word <= '0;
          if (chunk_step != 3'd5) begin
            chunk_step <= chunk_step + 3'd1;
          end else begin
            chunk_step <= '0;
            block      <= block + 4'd1;
            walk_done  <= block == 4'd11;
          end
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Stage B: data carrier to carrier number
  // ---------------------------------------------------------------------------
  logic        valid_b;
  logic [10:0] data_carrier_b;
  logic [2:0]  bit_b;
  logic        first_b;
  logic        last_b;
  logic        valid_c;
  logic [10:0] carrier_c;
  logic [2:0]  bit_c;
  logic        first_c;
  logic        last_c;
  logic [7:0]  carrier_offset;

  assign carrier_offset = symbol_phase_high ? OFFSET_PHASE_2[data_carrier_b] : OFFSET_PHASE_0[data_carrier_b];
  assign move           = take || !out_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_b        <= 1'b0;
      data_carrier_b <= '0;
      bit_b          <= '0;
      first_b        <= 1'b0;
      last_b         <= 1'b0;
      valid_c        <= 1'b0;
      carrier_c      <= '0;
      bit_c          <= '0;
      first_c        <= 1'b0;
      last_c         <= 1'b0;
    end else if (start) begin
      valid_b <= 1'b0;
      valid_c <= 1'b0;
    end else if (move) begin
      valid_b        <= stage_a_valid;
      data_carrier_b <= permuted(current_word);
      bit_b          <= stream;
      first_b        <= block == 4'd0 && chunk_step == 3'd0 && chunk_word == 5'd0 && bit_slot == 3'd0;
      last_b         <= symbol_end;
      valid_c        <= valid_b;
      carrier_c      <= data_carrier_b + 11'(carrier_offset);
      bit_c          <= bit_b;
      first_c        <= first_b;
      last_c         <= last_b;
    end
  end

  // ---------------------------------------------------------------------------
  // Stage D: buffer address and pilot-grid position
  // ---------------------------------------------------------------------------
  logic [10:0] bin_c;
  logic [9:0]  grid_index_c;
  logic [1:0]  grid_offset_c;
  logic [10:0] bin_d;

  // Carrier k sits in bin (k - 852) mod 2048, and on grid point k / 3
  function automatic logic [11:0] divide_by_3(input logic [10:0] value);
    logic [1:0]  remainder;
    logic [2:0]  partial;
    logic [9:0]  quotient;
    remainder = '0;
    quotient  = '0;
    for (int n = 10; n >= 0; n--) begin
      partial = {remainder, value[n]};
      if (partial >= 3'd3) begin
        partial = partial - 3'd3;
        if (n < 10) begin
          quotient[n] = 1'b1;
        end
      end
      remainder = partial[1:0];
    end
    return {quotient, remainder};
  endfunction

  assign bin_c                         = carrier_c + 11'd1196;
  assign {grid_index_c, grid_offset_c} = divide_by_3(carrier_c);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid       <= 1'b0;
      bin_d           <= '0;
      out_grid_index  <= '0;
      out_grid_offset <= '0;
      out_bit         <= '0;
      out_first       <= 1'b0;
      out_last        <= 1'b0;
    end else if (start) begin
      out_valid <= 1'b0;
    end else if (move) begin
      out_valid       <= valid_c;
      bin_d           <= bin_c;
      out_grid_index  <= grid_index_c;
      out_grid_offset <= grid_offset_c;
      out_bit         <= bit_c;
      out_first       <= first_c;
      out_last        <= last_c;
    end
  end

  always_comb begin
    for (int n = 0; n < 11; n++) begin
      out_address[n] = bin_d[10 - n];
    end
  end

endmodule
