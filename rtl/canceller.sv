// =============================================================================
// canceller.sv    Feedback canceller with transmit gain
// =============================================================================

module canceller
  import richmond_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           dab_mode,
  input  logic [4:0]                     bulk_delay,
  input  logic [GAIN_WIDTH-1:0]          tx_gain,
  input  logic                           flush,
  input  logic                           in_valid,
  input  logic signed [SAMPLE_WIDTH-1:0] in_i,
  input  logic signed [SAMPLE_WIDTH-1:0] in_q,
  output logic                           cancel_valid,
  output logic signed [SAMPLE_WIDTH-1:0] cancel_i,
  output logic signed [SAMPLE_WIDTH-1:0] cancel_q,
  output logic                           tx_valid,
  output logic signed [SAMPLE_WIDTH-1:0] tx_i,
  output logic signed [SAMPLE_WIDTH-1:0] tx_q,
  input  logic                           tap_commit,
  input  logic [4:0]                     tap_read_index,
  output logic signed [TAP_WIDTH-1:0]    tap_read_i,
  output logic signed [TAP_WIDTH-1:0]    tap_read_q,
  input  logic                           tap_write_enable,
  input  logic [4:0]                     tap_write_index,
  input  logic signed [TAP_WIDTH-1:0]    tap_write_i,
  input  logic signed [TAP_WIDTH-1:0]    tap_write_q,
  input  logic [4:0]                     tap_monitor_index,
  output logic [31:0]                    tap_monitor_value
);

  localparam int WORD_WIDTH     = 2 * SAMPLE_WIDTH;
  localparam int TAP_WORD_WIDTH = 2 * TAP_WIDTH;
  localparam int SLOTS          = 8;
  localparam int DAB_SLOTS      = 2 * SLOTS;
  localparam int MACS           = (TAPS + SLOTS - 1) / SLOTS;
  localparam int SECTIONS       = 4;
  localparam int SECTION_TOTAL  = 2 ** SECTIONS - 1;
  localparam int FAR_STEP       = 2 ** SECTIONS;
  localparam int DAB_SPAN       = 2 * TAPS - 1;
  localparam int DVBT_SPAN      = FAR_STEP + TAPS;
  localparam int LINE_LENGTH    = DAB_SPAN > DVBT_SPAN ? DAB_SPAN : DVBT_SPAN;
  localparam int SUM_WIDTH      = 22;
  localparam int TOTAL_WIDTH    = SUM_WIDTH + 2;
  localparam int ESTIMATE_WIDTH = 16;
  localparam int SAMPLE_MAX     = 2 ** (SAMPLE_WIDTH - 1) - 1;
  localparam int SAMPLE_MIN     = -(2 ** (SAMPLE_WIDTH - 1));
  localparam int ESTIMATE_MAX   = 2 ** (ESTIMATE_WIDTH - 1) - 1;
  localparam int ESTIMATE_MIN   = -(2 ** (ESTIMATE_WIDTH - 1));
  localparam int FILTER_SUM     = 18;
  localparam int HOLD_SAMPLES   = 63;

  // Tap banks
  logic [TAP_WORD_WIDTH-1:0]           active_q [TAPS];
  logic [TAP_WORD_WIDTH-1:0]           idle_q [TAPS];
  logic                                commit_pending_q;
  logic                                commit_apply;
  logic [TAP_WORD_WIDTH-1:0]           tap_read_word_q;
  logic [TAP_WORD_WIDTH-1:0]           tap_read_word;
  logic [TAP_WORD_WIDTH-1:0]           monitor;
  logic [TAP_WORD_WIDTH-1:0]           monitor_q;

  // Configuration
  logic                                dab_mode_q;
  logic [4:0]                          bulk_delay_q;
  logic [GAIN_WIDTH-1:0]               gain_q;
  logic                                hold_wait_q;
  logic [5:0]                          hold_count_q;

  // Front end
  logic                                in_valid_q;
  logic signed [SAMPLE_WIDTH-1:0]      in_i_q;
  logic signed [SAMPLE_WIDTH-1:0]      in_q_q;
  logic                                pending_valid_q;
  logic [WORD_WIDTH-1:0]               pending_q;
  logic                                take;
  logic [WORD_WIDTH-1:0]               take_data;
  logic                                parity_q;
  logic [2*ESTIMATE_WIDTH-1:0]         estimate_q [2];
  logic [2*ESTIMATE_WIDTH-1:0]         estimate;
  logic signed [SAMPLE_WIDTH-1:0]      cancelled_i;
  logic signed [SAMPLE_WIDTH-1:0]      cancelled_q;
  logic                                cancel_valid_q;
  logic signed [SAMPLE_WIDTH-1:0]      cancel_i_q;
  logic signed [SAMPLE_WIDTH-1:0]      cancel_q_q;
  logic                                tx_load_q;
  logic                                tx_valid_q;
  logic signed [SAMPLE_WIDTH-1:0]      tx_i_q;
  logic signed [SAMPLE_WIDTH-1:0]      tx_q_q;

  // Channel filter
  logic [1:0]                          filter_step_q;
  logic signed [SAMPLE_WIDTH-1:0]      filter_operand_i;
  logic signed [SAMPLE_WIDTH-1:0]      filter_operand_q;
  logic signed [TAP_WIDTH-1:0]         filter_coefficient;
  logic signed [SAMPLE_WIDTH-1:0]      filter_i;
  logic signed [SAMPLE_WIDTH-1:0]      filter_q;

  // History
  logic [SECTIONS-1:0]                 section_enable;
  logic                                far;
  logic [WORD_WIDTH-1:0]               section_q [SECTION_TOTAL];
  logic [WORD_WIDTH-1:0]               section_out [SECTIONS];
  logic [WORD_WIDTH-1:0]               line_q [LINE_LENGTH];

  // Sweep
  logic                                reading_q;
  logic [3:0]                          slot_q;
  logic                                estimate_reading;
  logic                                push_q;
  logic                                slot_valid;
  logic                                slot_first;
  logic [2:0]                          done_delay_q;
  logic                                write_parity_q;
  logic [WORD_WIDTH-1:0]               history_word [MACS];
  logic [TAP_WORD_WIDTH-1:0]           tap_word [MACS];
  logic signed [SUM_WIDTH-1:0]         mac_sum_i [MACS];
  logic signed [SUM_WIDTH-1:0]         mac_sum_q [MACS];
  logic signed [TOTAL_WIDTH-1:0]       total_i;
  logic signed [TOTAL_WIDTH-1:0]       total_q;

  // ---------------------------------------------------------------------------
  // Tap banks
  // ---------------------------------------------------------------------------
  // A commit copies the idle bank into the active bank. It waits until no
  // sweep reads taps, so every estimate uses taps of one bank.
  assign commit_apply = commit_pending_q && !estimate_reading;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      commit_pending_q <= 1'b0;
    end else if (tap_commit) begin
      commit_pending_q <= 1'b1;
    end else if (commit_apply) begin
      commit_pending_q <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int tap = 0; tap < TAPS; tap++) begin
        idle_q[tap] <= '0;
      end
    end else if (tap_write_enable) begin
      for (int tap = 0; tap < TAPS; tap++) begin
        if (tap_write_index == 5'(tap)) begin
          idle_q[tap] <= {tap_write_i, tap_write_q};
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int tap = 0; tap < TAPS; tap++) begin
        active_q[tap] <= '0;
      end
    end else if (commit_apply) begin
      for (int tap = 0; tap < TAPS; tap++) begin
        active_q[tap] <= idle_q[tap];
      end
    end
  end

  // Indices at or above TAPS read as zero
  always_comb begin
    tap_read_word = '0;
    monitor       = '0;
    for (int tap = 0; tap < TAPS; tap++) begin
      if (tap_read_index == 5'(tap)) begin
        tap_read_word = active_q[tap];
      end
      if (tap_monitor_index == 5'(tap)) begin
        monitor = active_q[tap];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_read_word_q <= '0;
      monitor_q       <= '0;
    end else begin
      tap_read_word_q <= tap_read_word;
      monitor_q       <= monitor;
    end
  end

  assign tap_read_i = tap_read_word_q[TAP_WORD_WIDTH-1:TAP_WIDTH];
  assign tap_read_q = tap_read_word_q[TAP_WIDTH-1:0];

  assign tap_monitor_value = monitor_q;

  // ---------------------------------------------------------------------------
  // Transmit hold
  // ---------------------------------------------------------------------------
  // Samples received before a re-arm stall ahead of the gain, and the
  // transmitted history behind the taps holds older ones. After a re-arm the
  // gain stays at zero until the input delivers again and 63 more samples
  // have been transmitted, which pushes every stalled sample and the longest
  // tap lag out, whatever TX_GAIN the host writes meanwhile.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_wait_q  <= 1'b0;
      hold_count_q <= '0;
    end else if (flush) begin
      hold_wait_q  <= 1'b1;
      hold_count_q <= 6'(HOLD_SAMPLES);
    end else if (hold_wait_q) begin
      hold_wait_q  <= !in_valid_q;
    end else if (tx_load_q && hold_count_q != '0) begin
      hold_count_q <= hold_count_q - 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Configuration and input registers
  // ---------------------------------------------------------------------------
  // Both arrive from units placed far from the canceller. A gain above unity
  // is taken as unity.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dab_mode_q   <= 1'b0;
      bulk_delay_q <= '0;
      gain_q       <= '0;
      in_valid_q   <= 1'b0;
      in_i_q       <= '0;
      in_q_q       <= '0;
    end else begin
      dab_mode_q   <= dab_mode;
      bulk_delay_q <= bulk_delay;
      if (hold_count_q != '0) begin
        gain_q <= '0;
      end else begin
        gain_q <= tx_gain[GAIN_WIDTH-1] ? GAIN_WIDTH'(GAIN_UNITY) : tx_gain;
      end
      in_valid_q   <= in_valid;
      in_i_q       <= in_i;
      in_q_q       <= in_q;
    end
  end

  // ---------------------------------------------------------------------------
  // Sample intake
  // ---------------------------------------------------------------------------
  // A sample is taken when no sweep reads, which spaces samples by at least
  // nine cycles. A second sample arriving earlier waits in pending_q.
  assign take      = !reading_q && (pending_valid_q || in_valid_q);
  assign take_data = pending_valid_q ? pending_q : {in_i_q, in_q_q};
  assign estimate  = estimate_q[parity_q];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_valid_q <= 1'b0;
      pending_q       <= '0;
    end else if (in_valid_q && !(take && !pending_valid_q)) begin
      pending_valid_q <= 1'b1;
      pending_q       <= {in_i_q, in_q_q};
    end else if (take) begin
      pending_valid_q <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Cancel and transmit gain
  // ---------------------------------------------------------------------------
  function automatic logic signed [SAMPLE_WIDTH-1:0] subtract(
    input logic signed [SAMPLE_WIDTH-1:0]   sample,
    input logic signed [ESTIMATE_WIDTH-1:0] estimate_part
  );
    logic signed [ESTIMATE_WIDTH:0] difference;
    difference = (ESTIMATE_WIDTH+1)'(sample) - (ESTIMATE_WIDTH+1)'(estimate_part);
    if (difference > (ESTIMATE_WIDTH+1)'(SAMPLE_MAX)) begin
      return SAMPLE_WIDTH'(SAMPLE_MAX);
    end else if (difference < (ESTIMATE_WIDTH+1)'(SAMPLE_MIN)) begin
      return SAMPLE_WIDTH'(SAMPLE_MIN);
    end
    return difference[SAMPLE_WIDTH-1:0];
  endfunction

  // The product never exceeds the sample, because the gain is at most unity
  function automatic logic signed [SAMPLE_WIDTH-1:0] scale(
    input logic signed [SAMPLE_WIDTH-1:0] sample,
    input logic [GAIN_WIDTH-1:0]          factor
  );
    logic signed [SAMPLE_WIDTH+GAIN_WIDTH:0] product;
    product = sample * $signed({1'b0, factor}) + (SAMPLE_WIDTH+GAIN_WIDTH+1)'(GAIN_UNITY / 2);
    return SAMPLE_WIDTH'(product >>> 8);
  endfunction

  assign cancelled_i = subtract($signed(take_data[WORD_WIDTH-1:SAMPLE_WIDTH]), $signed(estimate[2*ESTIMATE_WIDTH-1:ESTIMATE_WIDTH]));
  assign cancelled_q = subtract($signed(take_data[SAMPLE_WIDTH-1:0]), $signed(estimate[ESTIMATE_WIDTH-1:0]));

  // The gain always takes the channel filter's output register, which holds
  // the cancelled sample in the cycle after a DVB-T take. Its operand and
  // load enable come from registers, so the buffer tree of dab_mode_q stays
  // out of the multiply's cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      parity_q       <= 1'b0;
      cancel_valid_q <= 1'b0;
      cancel_i_q     <= '0;
      cancel_q_q     <= '0;
      tx_load_q      <= 1'b0;
      tx_valid_q     <= 1'b0;
      tx_i_q         <= '0;
      tx_q_q         <= '0;
    end else begin
      cancel_valid_q <= take;
      tx_load_q      <= dab_mode_q ? filter_step_q[1] : take;
      tx_valid_q     <= tx_load_q;
      if (take) begin
        parity_q   <= ~parity_q;
        cancel_i_q <= cancelled_i;
        cancel_q_q <= cancelled_q;
      end
      if (tx_load_q) begin
        tx_i_q <= scale(filter_i, gain_q);
        tx_q_q <= scale(filter_q, gain_q);
      end
    end
  end

  assign cancel_valid = cancel_valid_q;
  assign cancel_i     = cancel_i_q;
  assign cancel_q     = cancel_q_q;
  assign tx_valid     = tx_valid_q;
  assign tx_i         = tx_i_q;
  assign tx_q         = tx_q_q;

  // ---------------------------------------------------------------------------
  // Sweep sequence
  // ---------------------------------------------------------------------------
  // Slots 0 to 7 are read in the eight cycles after the take, from registers
  // only. The push of the new transmitted sample follows the last read, so a
  // sweep never sees the history move. The next take may share the push
  // cycle, because its own reads start after the push.
  //
  // In DAB slots 8 to 15 form the channel filter's older products for the
  // next sample in the first unit. The next take then waits for slot 15, so
  // samples are at least 17 cycles apart, against 25.98 at the DAB rate.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reading_q <= 1'b0;
      slot_q    <= '0;
      push_q    <= 1'b0;
    end else begin
      push_q <= reading_q && slot_q == 4'(SLOTS - 1);
      if (take) begin
        reading_q <= 1'b1;
        slot_q    <= '0;
      end else if (reading_q) begin
        reading_q <= slot_q != (dab_mode_q ? 4'(DAB_SLOTS - 1) : 4'(SLOTS - 1));
        slot_q    <= slot_q + 1'b1;
      end
    end
  end

  assign estimate_reading = reading_q && !slot_q[3];
  assign slot_valid       = reading_q;
  assign slot_first       = reading_q && slot_q[2:0] == '0;

  // ---------------------------------------------------------------------------
  // Transmitted history
  // ---------------------------------------------------------------------------
  // The bulk delay is a chain of sections of 1, 2, 4 and 8 samples. The step
  // of 16 in DVB-T is taken by reading the tap line further down. In DAB the
  // taps sit on every second sample and the delay is one plus twice
  // bulk_delay[2:0], which keeps every tap on the grid of the 2.048 MS/s
  // correlation.
  always_comb begin
    if (dab_mode_q) begin
      section_enable = {bulk_delay_q[2:0], 1'b1};
      far            = 1'b0;
    end else begin
      section_enable = bulk_delay_q[3:0];
      far            = bulk_delay_q[4];
    end
  end

  always_comb begin
    for (int section = 0; section < SECTIONS; section++) begin
      if (section_enable[section]) begin
        section_out[section] = section_q[2 ** (section + 1) - 2];
      end else if (section == 0) begin
        section_out[section] = {tx_i_q, tx_q_q};
      end else begin
        section_out[section] = section_out[section-1];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int entry = 0; entry < SECTION_TOTAL; entry++) begin
        section_q[entry] <= '0;
      end
      for (int entry = 0; entry < LINE_LENGTH; entry++) begin
        line_q[entry] <= '0;
      end
    end else if (push_q) begin
      section_q[0] <= {tx_i_q, tx_q_q};
      for (int section = 1; section < SECTIONS; section++) begin
        section_q[2 ** section - 1] <= section_out[section-1];
        for (int entry = 2 ** section; entry < 2 ** (section + 1) - 1; entry++) begin
          section_q[entry] <= section_q[entry-1];
        end
      end
      line_q[0] <= section_out[SECTIONS-1];
      for (int entry = 1; entry < LINE_LENGTH; entry++) begin
        line_q[entry] <= line_q[entry-1];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Multiply-accumulate units
  // ---------------------------------------------------------------------------
  // MAC m takes taps 8m to 8m+7. Tap k reads the line at 2k in DAB and at k,
  // or k+16 when far is set, in DVB-T. The channel filter's slots use the
  // first unit only.
  for (genvar mac = 0; mac < MACS; mac++) begin : g_mac
    always_comb begin
      history_word[mac] = '0;
      tap_word[mac]     = '0;
      if (mac == 0 && slot_q[3]) begin
        history_word[mac] = {filter_operand_i, filter_operand_q};
        tap_word[mac]     = {filter_coefficient, TAP_WIDTH'(0)};
      end
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (slot_q == 4'(slot) && SLOTS * mac + slot < TAPS) begin
          tap_word[mac] = active_q[SLOTS*mac+slot];
          if (dab_mode_q) begin
            history_word[mac] = line_q[2*(SLOTS*mac+slot)];
          end else if (far) begin
            history_word[mac] = line_q[FAR_STEP+SLOTS*mac+slot];
          end else begin
            history_word[mac] = line_q[SLOTS*mac+slot];
          end
        end
      end
    end

    canceller_mac u_mac (
      .clk        (clk),
      .rst_n      (rst_n),
      .slot_valid (slot_valid),
      .slot_first (slot_first),
      .history_i  (history_word[mac][WORD_WIDTH-1:SAMPLE_WIDTH]),
      .history_q  (history_word[mac][SAMPLE_WIDTH-1:0]),
      .tap_i      (tap_word[mac][TAP_WORD_WIDTH-1:TAP_WIDTH]),
      .tap_q      (tap_word[mac][TAP_WIDTH-1:0]),
      .sum_i      (mac_sum_i[mac]),
      .sum_q      (mac_sum_q[mac])
    );
  end

  // ---------------------------------------------------------------------------
  // DAB channel filter
  // ---------------------------------------------------------------------------
  // Product step and sum step, one cycle each after a DAB take. The
  // first unit's sum holds the older products from three cycles after slot
  // 15 until the first product of the next sweep, which covers the sum step.
  // The sum stays below 2^16 in size, so 18 bits are exact.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      filter_step_q <= '0;
    end else begin
      filter_step_q <= {filter_step_q[0], dab_mode_q && take};
    end
  end

  channel_filter u_channel_filter (
    .clk          (clk),
    .rst_n        (rst_n),
    .shift        (dab_mode_q && take),
    .cancelled_i  (cancelled_i),
    .cancelled_q  (cancelled_q),
    .newest_i     (cancel_i_q),
    .newest_q     (cancel_q_q),
    .slot_valid   (reading_q && slot_q[3]),
    .slot         (slot_q[2:0]),
    .operand_i    (filter_operand_i),
    .operand_q    (filter_operand_q),
    .coefficient  (filter_coefficient),
    .product_load (filter_step_q[0]),
    .sum_load     (filter_step_q[1]),
    .older_sum_i  (mac_sum_i[0][FILTER_SUM-1:0]),
    .older_sum_q  (mac_sum_q[0][FILTER_SUM-1:0]),
    .out_i        (filter_i),
    .out_q        (filter_q)
  );

  // ---------------------------------------------------------------------------
  // Estimate
  // ---------------------------------------------------------------------------
  // The sweep started by sample n gives the estimate for sample n+2, which
  // has the same parity, so two registers indexed by parity are enough.
  // Estimates are written in sample order, so their parity simply alternates.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done_delay_q <= '0;
    end else begin
      done_delay_q <= {done_delay_q[1:0], reading_q && slot_q == 4'(SLOTS - 1)};
    end
  end

  always_comb begin
    total_i = '0;
    total_q = '0;
    for (int mac = 0; mac < MACS; mac++) begin
      total_i = total_i + TOTAL_WIDTH'(mac_sum_i[mac]);
      total_q = total_q + TOTAL_WIDTH'(mac_sum_q[mac]);
    end
  end

  function automatic logic [ESTIMATE_WIDTH-1:0] round_estimate(
    input logic signed [TOTAL_WIDTH-1:0] total
  );
    logic signed [TOTAL_WIDTH-1:0] rounded;
    rounded = (total + TOTAL_WIDTH'(2)) >>> 2;
    if (rounded > TOTAL_WIDTH'(ESTIMATE_MAX)) begin
      return ESTIMATE_WIDTH'(ESTIMATE_MAX);
    end else if (rounded < TOTAL_WIDTH'(ESTIMATE_MIN)) begin
      return ESTIMATE_WIDTH'(ESTIMATE_MIN);
    end
    return rounded[ESTIMATE_WIDTH-1:0];
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_parity_q <= 1'b0;
      estimate_q[0]  <= '0;
      estimate_q[1]  <= '0;
    end else if (done_delay_q[2]) begin
      write_parity_q             <= ~write_parity_q;
      estimate_q[write_parity_q] <= {round_estimate(total_i), round_estimate(total_q)};
    end
  end

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------
  // A sample must find pending_q free
  assert property (@(posedge clk) disable iff (!rst_n) !(in_valid_q && pending_valid_q && !take));

endmodule
