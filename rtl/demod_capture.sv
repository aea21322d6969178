// =============================================================================
// demod_capture.sv    Capture writer, guard correlator and acquisition
// =============================================================================

module demod_capture
  import richmond_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    dab_mode,
  input  logic [1:0]              guard,
  input  logic                    acquire,

  input  logic                    capture_valid,
  input  logic signed [13:0]      capture_i,
  input  logic signed [13:0]      capture_q,

  output logic                    capture_read_enable,
  output logic [10:0]             capture_read_address,
  input  logic [31:0]             capture_read_data,
  output logic                    capture_write_enable,
  output logic [10:0]             capture_write_address,
  output logic [31:0]             capture_write_data,

  output logic                    symbol_end,
  output logic [6:0]              symbol_end_frame_index,
  output logic                    timing_lost,
  output logic signed [15:0]      frequency_error
);

  // ---------------------------------------------------------------------------
  // Guard and symbol lengths
  // ---------------------------------------------------------------------------
  localparam logic [9:0]  DAB_GUARD         = 10'd504;
  localparam logic [9:0]  DAB_NULL_GUARD    = 10'd608;
  localparam logic [6:0]  DAB_LAST_INDEX    = 7'd76;
  localparam logic [2:0]  DAB_LAST_WINDOW   = 3'd7;
  localparam logic [6:0]  DAB_FIRST_TRACKED = 7'd10;
  localparam int          LOSS_LIMIT        = 4;

  logic [9:0]  guard_length;
  logic [11:0] symbol_length;

  always_comb begin
    if (dab_mode) begin
      guard_length = DAB_GUARD;
    end else begin
      case (guard)
        GUARD_1_32: guard_length = 10'd64;
        GUARD_1_16: guard_length = 10'd128;
        GUARD_1_8:  guard_length = 10'd256;
        default:    guard_length = 10'd512;
      endcase
    end
  end

  assign symbol_length = 12'd2048 + {2'b00, guard_length};

  // ---------------------------------------------------------------------------
  // Acquisition and tracking states
  // ---------------------------------------------------------------------------
  typedef enum logic [2:0] {
    FILL,
    WARM,
    NULL_START,
    NULL_END,
    FIRST_WINDOW,
    SECOND_WINDOW,
    SYNC_WAIT,
    TRACK
  } state_t;

  state_t state;

  // ---------------------------------------------------------------------------
  // Sample registers and step counter
  // ---------------------------------------------------------------------------
  logic signed [12:0] sample_i;
  logic signed [12:0] sample_q;
  logic [3:0]         step;
  logic               step_active;

  function automatic logic signed [12:0] saturate_13(input logic signed [13:0] value);
    if (value > 14'sd4095) begin
      return 13'sd4095;
    end else if (value < -14'sd4096) begin
      return -13'sd4096;
    end else begin
      return value[12:0];
    end
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_i    <= '0;
      sample_q    <= '0;
      step        <= '0;
      step_active <= 1'b0;
    end else if (capture_valid) begin
      sample_i    <= saturate_13(capture_i);
      sample_q    <= saturate_13(capture_q);
      step        <= '0;
      step_active <= 1'b1;
    end else if (step_active) begin
      step        <= step + 4'd1;
      step_active <= step != 4'd10;
    end
  end

  // ---------------------------------------------------------------------------
  // Write address and position in the symbol
  // ---------------------------------------------------------------------------
  logic [10:0] write_address;
  logic [11:0] symbol_position;
  logic [9:0]  current_guard;
  logic [6:0]  frame_index;
  logic        correlate;
  logic        last_sample;

  // Useful samples that overwrite a guard sample are correlated. The first G/8
  // of them are skipped, because the window starts that much early.
  assign correlate   = state == TRACK
                    && symbol_position >= {2'b00, current_guard}
                    && write_address >= 11'(12'd2048 - {2'b00, current_guard} + {5'd0, current_guard[9:3]});
  assign last_sample = state == TRACK && symbol_position == 12'd2047 + {2'b00, current_guard};

  // ---------------------------------------------------------------------------
  // Buffer reads, the old sample first and the old product label second
  // ---------------------------------------------------------------------------
  // Requests leave from registers, so the old sample arrives at step 4 and
  // the label at step 5.
  logic acquiring;
  logic need_old_sample;

  assign acquiring       = state != TRACK && state != FILL;
  assign need_old_sample = acquiring || correlate;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_read_enable  <= 1'b0;
      capture_read_address <= '0;
    end else if (step_active && step == 4'd0) begin
      capture_read_enable  <= need_old_sample;
      capture_read_address <= write_address;
    end else if (step_active && step == 4'd1) begin
      capture_read_enable  <= acquiring;
      capture_read_address <= write_address - {1'b0, guard_length};
    end else begin
      capture_read_enable  <= 1'b0;
    end
  end

  logic signed [12:0] old_i;
  logic signed [12:0] old_q;
  logic signed [1:0]  leaving_i;
  logic signed [1:0]  leaving_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      old_i     <= '0;
      old_q     <= '0;
      leaving_i <= '0;
      leaving_q <= '0;
    end else if (step_active && step == 4'd4) begin
      old_i     <= capture_read_data[I_MSB:I_LSB];
      old_q     <= capture_read_data[Q_MSB:Q_LSB];
    end else if (step_active && step == 4'd5) begin
      leaving_i <= acquiring ? capture_read_data[LABEL_LSB+1:LABEL_LSB] : 2'sd0;
      leaving_q <= acquiring ? capture_read_data[LABEL_LSB+3:LABEL_LSB+2] : 2'sd0;
    end
  end

  // ---------------------------------------------------------------------------
  // Sign-sign product of r[n] and r[n-2048]
  // ---------------------------------------------------------------------------
  logic              sign_i;
  logic              sign_q;
  logic              old_sign_i;
  logic              old_sign_q;
  logic signed [1:0] product_i;
  logic signed [1:0] product_q;

  assign sign_i     = sample_i[12];
  assign sign_q     = sample_q[12];
  assign old_sign_i = old_i[12];
  assign old_sign_q = old_q[12];

  always_comb begin
    if (sign_i == old_sign_i && sign_q == old_sign_q) begin
      product_i = 2'sd1;
    end else if (sign_i != old_sign_i && sign_q != old_sign_q) begin
      product_i = -2'sd1;
    end else begin
      product_i = 2'sd0;
    end
    if (sign_q == old_sign_i && sign_i != old_sign_q) begin
      product_q = 2'sd1;
    end else if (sign_q != old_sign_i && sign_i == old_sign_q) begin
      product_q = -2'sd1;
    end else begin
      product_q = 2'sd0;
    end
  end

  // ---------------------------------------------------------------------------
  // Capture write
  // ---------------------------------------------------------------------------
  logic signed [1:0] stored_i;
  logic signed [1:0] stored_q;

  logic write_step;

  // Labels stay zero while the delay line fills, so the sliding sum starts
  // exact. The last fill sample leaves FILL at its product step, ahead of its
  // label write, and its old sample is the read register's power-up content,
  // so its label is zeroed by the WARM term.
  logic fill_label;

  assign fill_label = state == FILL || (state == WARM && symbol_position == 12'd0);
  assign stored_i   = fill_label || state == TRACK ? 2'sd0 : product_i;
  assign stored_q   = fill_label || state == TRACK ? 2'sd0 : product_q;
  assign write_step = step_active && step == 4'd7;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_write_enable  <= 1'b0;
      capture_write_address <= '0;
      capture_write_data    <= '0;
    end else begin
      capture_write_enable <= write_step;
      if (write_step) begin
        capture_write_address <= write_address;
        capture_write_data    <= {2'b00, stored_q, stored_i, sample_i, sample_q};
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Sliding sign correlation (acquisition) and guard sum (tracking)
  // ---------------------------------------------------------------------------
  logic signed [11:0] sign_sum_i;
  logic signed [11:0] sign_sum_q;
  logic [11:0]        metric;
  logic               product_step;

  assign product_step = step_active && step == 4'd6;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sign_sum_i <= '0;
      sign_sum_q <= '0;
    end else if (state == FILL || (state == TRACK && symbol_position == 12'd0 && step_active && step == 4'd0)) begin
      sign_sum_i <= '0;
      sign_sum_q <= '0;
    end else if (product_step && (acquiring || correlate)) begin
      sign_sum_i <= sign_sum_i + 12'(product_i) - 12'(leaving_i);
      sign_sum_q <= sign_sum_q + 12'(product_q) - 12'(leaving_q);
    end
  end

  // The sums change at step 6 and the metric is read at step 6 or 10 of a
  // later sample, so a registered copy is always up to date where it is used.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      metric <= '0;
    end else begin
      metric <= (sign_sum_i[11] ? -sign_sum_i : sign_sum_i) + (sign_sum_q[11] ? -sign_sum_q : sign_sum_q);
    end
  end

  // ---------------------------------------------------------------------------
  // Full-precision guard correlation for the frequency error
  // ---------------------------------------------------------------------------
  logic signed [6:0]  multiplicand;
  logic signed [6:0]  multiplier;
  logic signed [13:0] partial_product;
  logic signed [22:0] correlation_i;
  logic signed [22:0] correlation_q;

  // Steps 6 to 9 form I I', Q Q', Q I' and I Q'. The operands are chosen a
  // step ahead into registers, to keep the step decode out of the multiplier.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      multiplicand    <= '0;
      multiplier      <= '0;
      partial_product <= '0;
    end else begin
      multiplicand    <= step == 4'd6 || step == 4'd7 ? sample_q[12:6] : sample_i[12:6];
      multiplier      <= step == 4'd5 || step == 4'd7 ? old_i[12:6] : old_q[12:6];
      partial_product <= multiplicand * multiplier;
    end
  end

  // ---------------------------------------------------------------------------
  // Null detection by block energy (DAB acquisition)
  // ---------------------------------------------------------------------------
  logic [20:0] block_energy;
  logic [20:0] previous_energy;
  logic [20:0] reference_energy;
  logic [20:0] null_energy;
  logic [7:0]  block_count;
  logic        block_done;

  assign block_done = product_step && block_count == 8'd255;

  function automatic logic [12:0] magnitude(input logic signed [12:0] value);
    logic signed [13:0] wide;
    wide = 14'(value);
    return 13'(wide[13] ? -wide : wide);
  endfunction

  // The null is compared with the larger of the two blocks before it. The
  // block that straddles the start of the null can hold too little signal for
  // the 1/8 test, and the block before it is then still all signal.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      block_energy     <= '0;
      previous_energy  <= '0;
      reference_energy <= '0;
      block_count      <= '0;
    end else if (product_step) begin
      block_count <= block_count + 8'd1;
      if (block_done) begin
        previous_energy  <= block_energy;
        reference_energy <= block_energy > previous_energy ? block_energy : previous_energy;
        block_energy     <= '0;
      end else begin
        block_energy     <= block_energy
                         + 21'(magnitude(sample_i))
                         + 21'(magnitude(sample_q));
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Peak search over windows of one symbol length
  // ---------------------------------------------------------------------------
  logic [11:0] window_position;
  logic [11:0] peak_position;
  logic [11:0] first_peak_position;
  logic [11:0] peak_metric;
  logic [11:0] first_peak_metric;
  logic        window_end;
  logic [11:0] position_difference;
  logic        peaks_agree;
  logic        peak_strong;
  logic        first_peak_strong;
  logic        first_later;
  logic [11:0] window_peak;
  logic [2:0]  window_count;
  logic [14:0] position_sum;
  logic [14:0] position_total;

  assign window_end          = product_step && window_position == symbol_length - 12'd1;
  assign position_difference = peak_position - first_peak_position;
  assign peaks_agree         = position_difference <= 12'd1
                            || position_difference >= 12'hfff
                            || position_difference == symbol_length - 12'd1
                            || position_difference == 12'd1 - symbol_length;
  assign peak_strong         = peak_metric >= {3'b000, guard_length[9:1]};
  assign first_peak_strong   = first_peak_metric >= {3'b000, guard_length[9:1]};

  // Of two peaks one sample apart the later is kept. The first maximum of a
  // single window can land anywhere on the metric's flat top, several samples
  // early or late.
  assign first_later         = position_difference == 12'hfff
                            || position_difference == symbol_length - 12'd1;

  // DAB averages the peak positions of eight windows, the phase reference
  // and seven data symbols, rounded to the nearest sample. The first window
  // starts after the block that ends the null, inside the phase reference,
  // so each peak lies well inside its window and the positions do not wrap.
  assign window_peak    = metric > peak_metric ? window_position : peak_position;
  assign position_total = position_sum + {3'b000, window_peak} + 15'd4;

  // The window starts G/8 samples early, so that echoes later than the main
  // path do not pull the next symbol into the transform. A peak position
  // names the sample after the maximum, because the compare at the product
  // step sees the metric of the sample before, so DVB-T syncs one sample
  // earlier. DAB keeps the later sample, because the first maximum is about
  // one sample early on average.
  logic [11:0] sync_position;
  logic [7:0]  sync_advance;

  assign sync_advance  = {1'b0, guard_length[9:3]} + {7'd0, !dab_mode};
  assign sync_position = first_peak_position >= 12'(sync_advance)
                       ? first_peak_position - 12'(sync_advance)
                       : first_peak_position + symbol_length - 12'(sync_advance);

  // ---------------------------------------------------------------------------
  // State machine
  // ---------------------------------------------------------------------------
  logic [3:0] bad_symbols;
  logic       symbol_good;
  logic       symbol_finished;

  assign symbol_good     = metric >= {3'b000, current_guard[9:1]};
  assign symbol_finished = last_sample && step_active && step == 4'd9;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state               <= FILL;
      write_address       <= '0;
      symbol_position     <= '0;
      window_position     <= '0;
      peak_position       <= '0;
      peak_metric         <= '0;
      first_peak_position <= '0;
      first_peak_metric   <= '0;
      window_count        <= '0;
      position_sum        <= '0;
      null_energy         <= '0;
      current_guard       <= '0;
      frame_index         <= '0;
      bad_symbols         <= '0;
      timing_lost         <= 1'b0;
    end else begin
      timing_lost <= 1'b0;
      if (acquire) begin
        state           <= FILL;
        write_address   <= '0;
        symbol_position <= '0;
        bad_symbols     <= '0;
      end else if (product_step) begin

        if (state != TRACK) begin
          symbol_position <= symbol_position + 12'd1;
        end

        case (state)
          FILL: begin
            if (write_address == 11'd2047) begin
              state           <= WARM;
              symbol_position <= '0;
            end
          end

          WARM: begin
            if (symbol_position == {2'b00, guard_length} - 12'd1) begin
              state           <= dab_mode ? NULL_START : FIRST_WINDOW;
              window_position <= '0;
              peak_metric     <= '0;
            end
          end

          NULL_START: begin
            if (block_done && block_energy < {3'b000, reference_energy[20:3]}) begin
              state       <= NULL_END;
              null_energy <= block_energy;
            end
          end

          NULL_END: begin
            if (block_done && block_energy > {null_energy[18:0], 2'b00}) begin
              state           <= FIRST_WINDOW;
              window_position <= '0;
              peak_metric     <= '0;
              window_count    <= '0;
              position_sum    <= '0;
            end
          end

          FIRST_WINDOW, SECOND_WINDOW: begin
            window_position <= window_end ? 12'd0 : window_position + 12'd1;
            if (metric > peak_metric) begin
              peak_metric   <= metric;
              peak_position <= window_position;
            end
            if (window_end) begin
              if (!dab_mode && !(state == SECOND_WINDOW && first_later)) begin
                first_peak_position <= window_peak;
                first_peak_metric   <= metric > peak_metric ? metric : peak_metric;
              end
              peak_metric <= '0;
              if (dab_mode) begin
                if (!peak_strong) begin
                  state <= NULL_START;
                end else if (window_count == DAB_LAST_WINDOW) begin
                  state               <= SYNC_WAIT;
                  first_peak_position <= position_total[14:3];
                end else begin
                  window_count <= window_count + 3'd1;
                  position_sum <= position_sum + {3'b000, window_peak};
                end
              end else if (state == FIRST_WINDOW) begin
                state <= SECOND_WINDOW;
              end else if (peaks_agree && peak_strong && first_peak_strong) begin
                state <= SYNC_WAIT;
              end
            end
          end

          SYNC_WAIT: begin
            window_position <= window_end ? 12'd0 : window_position + 12'd1;
            // The sample after the sync position starts the tracked guard.
            // Both counters start one short, because the tracking advance
            // after this sample's write brings them there.
            if (window_position == sync_position) begin
              state           <= TRACK;
              current_guard   <= guard_length;
              write_address   <= 11'(12'd2047 - {2'b00, guard_length});
              symbol_position <= '1;
              frame_index     <= dab_mode ? DAB_FIRST_TRACKED : 7'd3;
              bad_symbols     <= '0;
            end
          end

          TRACK: begin
          end

          default: state <= FILL;
        endcase

      end else if (state != TRACK && write_step) begin

        // Delay line advances after the write
        write_address <= write_address + 11'd1;

      end else if (state == TRACK && step_active && step == 4'd10) begin

        // Tracking address and symbol position advance after the write
        write_address <= write_address + 11'd1;
        if (last_sample) begin
          symbol_position <= '0;
          frame_index     <= dab_mode && frame_index == DAB_LAST_INDEX ? 7'd0 : frame_index + 7'd1;
          current_guard   <= dab_mode && frame_index == DAB_LAST_INDEX ? DAB_NULL_GUARD : guard_length;
          write_address   <= 11'(12'd2048 - (dab_mode && frame_index == DAB_LAST_INDEX
                                             ? {2'b00, DAB_NULL_GUARD} : {2'b00, guard_length}));
          if (!(dab_mode && frame_index == 7'd0)) begin
            if (symbol_good) begin
              bad_symbols <= '0;
            end else if (bad_symbols == 4'(LOSS_LIMIT - 1)) begin
              state       <= FILL;
              timing_lost <= 1'b1;
              bad_symbols <= '0;
            end else begin
              bad_symbols <= bad_symbols + 4'd1;
            end
          end
        end else begin
          symbol_position <= symbol_position + 12'd1;
        end

      end
    end
  end

  // Pulse once the last write of the symbol has landed
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      symbol_end             <= 1'b0;
      symbol_end_frame_index <= '0;
    end else begin
      symbol_end <= symbol_finished;
      if (symbol_finished) begin
        symbol_end_frame_index <= frame_index;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Frequency error by CORDIC vectoring at the end of each symbol
  // ---------------------------------------------------------------------------
  // The correlation registers are rotated into the right half plane and halved
  // until both fit in 14 bits. The 14 vectoring steps then run bit-serially on
  // 17-bit shift registers, LSB first, one bit per cycle (238 cycles). The
  // shifted operand y >> i is a tap at position i, because bit k of the old
  // value sits there while bit k is processed. The next symbol correlates only
  // after 2,048 further samples, so the time is free.
  logic               first_correlated;
  logic               cordic_start;
  logic               normalizing;
  logic               cordic_busy;
  logic               vector_large;
  logic [3:0]         cordic_step;
  logic [4:0]         bit_index;
  logic [16:0]        serial_x;
  logic [16:0]        serial_y;
  logic               sign_x;
  logic               sign_y;
  logic               carry_x;
  logic               carry_y;
  logic               tap_x;
  logic               tap_y;
  logic               operand_x;
  logic               operand_y;
  logic               carry_in_x;
  logic               carry_in_y;
  logic               sum_x;
  logic               sum_y;
  logic               beyond_msb;
  logic signed [15:0] cordic_angle;
  logic signed [15:0] arctangent;
  logic signed [15:0] next_angle;

  assign first_correlated = write_address == 11'(12'd2048 - {2'b00, current_guard} + {5'd0, current_guard[9:3]});

  // Address and position change only at step 10, so the flags are registered
  // for the sums of steps 7 to 10.
  logic correlate_held;
  logic first_held;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      correlate_held <= 1'b0;
      first_held     <= 1'b0;
    end else begin
      correlate_held <= correlate;
      first_held     <= first_correlated;
    end
  end
  assign cordic_start     = last_sample && step_active && step == 4'd10 && !(dab_mode && frame_index == 7'd0);
  assign vector_large     = correlation_i[22:13] != {10{correlation_i[22]}}
                         || correlation_q[22:13] != {10{correlation_q[22]}};

  always_comb begin
    case (cordic_step)
      4'd0:    arctangent = 16'sd4096;
      4'd1:    arctangent = 16'sd2418;
      4'd2:    arctangent = 16'sd1278;
      4'd3:    arctangent = 16'sd649;
      4'd4:    arctangent = 16'sd326;
      4'd5:    arctangent = 16'sd163;
      4'd6:    arctangent = 16'sd81;
      4'd7:    arctangent = 16'sd41;
      4'd8:    arctangent = 16'sd20;
      4'd9:    arctangent = 16'sd10;
      4'd10:   arctangent = 16'sd5;
      4'd11:   arctangent = 16'sd3;
      default: arctangent = 16'sd1;
    endcase
  end

  // Serial add and subtract: y < 0 gives x - (y >> i) and y + (x >> i)
  always_comb begin
    beyond_msb = 6'(bit_index) + 6'(cordic_step) > 6'd16;
    tap_x      = beyond_msb ? sign_x : serial_x[5'(cordic_step)];
    tap_y      = beyond_msb ? sign_y : serial_y[5'(cordic_step)];
    operand_x  = sign_y ? ~tap_y : tap_y;
    operand_y  = sign_y ? tap_x : ~tap_x;
    carry_in_x = bit_index == 5'd0 ? sign_y : carry_x;
    carry_in_y = bit_index == 5'd0 ? !sign_y : carry_y;
    sum_x      = serial_x[0] ^ operand_x ^ carry_in_x;
    sum_y      = serial_y[0] ^ operand_y ^ carry_in_y;
    next_angle = sign_y ? cordic_angle - arctangent : cordic_angle + arctangent;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      correlation_i   <= '0;
      correlation_q   <= '0;
      normalizing     <= 1'b0;
      cordic_busy     <= 1'b0;
      cordic_step     <= '0;
      bit_index       <= '0;
      serial_x        <= '0;
      serial_y        <= '0;
      sign_x          <= 1'b0;
      sign_y          <= 1'b0;
      carry_x         <= 1'b0;
      carry_y         <= 1'b0;
      cordic_angle    <= '0;
      frequency_error <= '0;
    end else if (state != TRACK) begin
      normalizing <= 1'b0;
      cordic_busy <= 1'b0;
    end else if (cordic_start) begin
      normalizing   <= 1'b1;
      correlation_i <= correlation_i[22] ? -correlation_i : correlation_i;
      correlation_q <= correlation_i[22] ? -correlation_q : correlation_q;
      cordic_angle  <= !correlation_i[22] ? 16'sd0 : (correlation_q[22] ? -16'sd16384 : 16'sd16384);
    end else if (normalizing) begin
      if (vector_large) begin
        correlation_i <= correlation_i >>> 1;
        correlation_q <= correlation_q >>> 1;
      end else begin
        normalizing <= 1'b0;
        cordic_busy <= 1'b1;
        cordic_step <= '0;
        bit_index   <= '0;
        serial_x    <= correlation_i[16:0];
        serial_y    <= correlation_q[16:0];
        sign_x      <= correlation_i[16];
        sign_y      <= correlation_q[16];
      end
    end else if (cordic_busy) begin
      serial_x  <= {sum_x, serial_x[16:1]};
      serial_y  <= {sum_y, serial_y[16:1]};
      carry_x   <= (serial_x[0] & operand_x) | (carry_in_x & (serial_x[0] ^ operand_x));
      carry_y   <= (serial_y[0] & operand_y) | (carry_in_y & (serial_y[0] ^ operand_y));
      bit_index <= bit_index == 5'd16 ? 5'd0 : bit_index + 5'd1;
      if (bit_index == 5'd16) begin
        sign_x       <= sum_x;
        sign_y       <= sum_y;
        cordic_angle <= next_angle;
        cordic_step  <= cordic_step + 4'd1;
        if (cordic_step == 4'd13) begin
          cordic_busy     <= 1'b0;
          frequency_error <= next_angle;
        end
      end
    end else if (correlate_held && step_active) begin
      // Steps 7 to 10 add Re and Im of r[n] r*[n-2048], and the first sample reloads them
      case (step)
        4'd7:    correlation_i <= (first_held ? 23'd0 : correlation_i) + 23'(partial_product);
        4'd8:    correlation_i <= correlation_i + 23'(partial_product);
        4'd9:    correlation_q <= (first_held ? 23'd0 : correlation_q) + 23'(partial_product);
        4'd10:   correlation_q <= correlation_q - 23'(partial_product);
        default: ;
      endcase
    end
  end

endmodule
