// =============================================================================
// adaptation.sv    Residual pass, lag reads and tap update
// =============================================================================

module adaptation
  import richmond_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        dab_mode,
  input  logic [1:0]                  constellation,
  input  logic [3:0]                  mu,
  input  logic [4:0]                  bulk_delay,
  input  logic                        symbol_boundary,
  input  logic [1:0]                  symbol_phase,
  input  logic                        symbol_valid,
  input  logic                        residual_start,
  output logic                        residual_done,
  input  logic                        lag_start,
  output logic                        adapt_done,
  output logic                        busy,
  output logic                        buffer_read_enable,
  output logic [10:0]                 buffer_read_address,
  input  logic [31:0]                 buffer_read_data,
  output logic                        buffer_write_enable,
  output logic [10:0]                 buffer_write_address,
  output logic [31:0]                 buffer_write_data,
  output logic                        channel_read_enable,
  output logic [8:0]                  channel_read_address,
  input  logic [63:0]                 channel_read_data,
  output logic [4:0]                  tap_read_index,
  input  logic signed [TAP_WIDTH-1:0] tap_read_i,
  input  logic signed [TAP_WIDTH-1:0] tap_read_q,
  output logic                        tap_write_enable,
  output logic [4:0]                  tap_write_index,
  output logic signed [TAP_WIDTH-1:0] tap_write_i,
  output logic signed [TAP_WIDTH-1:0] tap_write_q,
  output logic                        tap_commit,
  output logic [31:0]                 residual_power
);

  // ---------------------------------------------------------------------------
  // Constants
  // ---------------------------------------------------------------------------
  // Carrier k sits in bin (k - 852) mod 2048, so counting k from 0 to 2047
  // visits every bin once and the last 343 counts are the unused bins.
  localparam logic [10:0] BIN_OF_CARRIER_0 = 11'd1196;
  localparam logic [10:0] LAST_CARRIER     = 11'd2047;
  localparam logic [10:0] LAST_ACTIVE      = 11'd1704;
  localparam logic [10:0] LAST_BIN         = BIN_OF_CARRIER_0 - 11'd1;

  // The canceller's tap k weights tx[n-3-D-s*k]: three samples of pipeline
  // in DVB-T, and in DAB D = 1 + 2*BULK_DELAY[2:0] at 4.096 MS/s, which is
  // two 2.048 MS/s samples plus BULK_DELAY[2:0]
  localparam int          DVBT_LAG_OFFSET  = 3;
  localparam int          DAB_LAG_OFFSET   = 2;
  localparam logic [4:0]  LAST_TAP         = 5'(TAPS - 1);

  typedef enum logic [1:0] {
    IDLE,
    RESIDUAL,
    LAGS
  } state_t;

  function automatic logic [10:0] bit_reverse(input logic [10:0] value);
    for (int b = 0; b < 11; b++) begin
      bit_reverse[b] = value[10-b];
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Sequencing
  // ---------------------------------------------------------------------------
  state_t      state_q;
  logic        issuing_q;
  logic [10:0] count_q;
  logic [2:0]  sixth_q;
  logic [8:0]  channel_word_q;
  logic [1:0]  phase_q;
  logic [5:0]  lag_base_q;
  logic        last_issue;
  logic        residual_tail_q;
  logic        residual_wait_q;
  logic        residual_final_q;
  logic        residual_done_q;
  logic        adapt_done_q;
  logic        commit_pending_q;
  logic        tap_commit_q;
  logic        last_product;
  logic        last_tap_write;
  logic [5:0]  lag_base;

  logic        map_active;
  logic        map_data;
  logic        map_scattered;
  logic        map_continual;
  logic        map_tps;
  logic        map_inverted;
  logic        map_table_inverted;

  assign last_issue = (state_q == RESIDUAL) ? (count_q == LAST_CARRIER)
                                            : (count_q[4:0] == LAST_TAP);

  // DAB taps sit on every second canceller sample, one capture sample apart
  assign lag_base = dab_mode ? 6'(bulk_delay[2:0]) + 6'(DAB_LAG_OFFSET)
                             : 6'(bulk_delay) + 6'(DVBT_LAG_OFFSET);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q          <= IDLE;
      issuing_q        <= 1'b0;
      count_q          <= '0;
      sixth_q          <= '0;
      channel_word_q   <= '0;
      phase_q          <= '0;
      lag_base_q       <= '0;
      residual_tail_q  <= 1'b0;
      residual_wait_q  <= 1'b0;
      residual_final_q <= 1'b0;
      residual_done_q  <= 1'b0;
      adapt_done_q     <= 1'b0;
      commit_pending_q <= 1'b0;
      tap_commit_q     <= 1'b0;
    end else begin
      residual_tail_q  <= last_product;
      residual_wait_q  <= residual_tail_q;
      residual_final_q <= residual_wait_q;
      residual_done_q  <= residual_final_q;
      adapt_done_q     <= last_tap_write;
      tap_commit_q     <= commit_pending_q & symbol_boundary;

      if (last_tap_write) begin
        commit_pending_q <= 1'b1;
      end else if (symbol_boundary) begin
        commit_pending_q <= 1'b0;
      end

      case (state_q)
        IDLE: begin
          count_q        <= '0;
          sixth_q        <= '0;
          channel_word_q <= '0;
          if (residual_start) begin
            state_q   <= RESIDUAL;
            issuing_q <= 1'b1;
            phase_q   <= symbol_phase;
          end else if (lag_start) begin
            state_q    <= LAGS;
            issuing_q  <= 1'b1;
            lag_base_q <= lag_base;
          end
        end
        default: begin
          if (issuing_q) begin
            count_q <= count_q + 11'd1;
            if (last_issue) begin
              issuing_q <= 1'b0;
            end
            if (sixth_q == 3'd5) begin
              sixth_q        <= '0;
              channel_word_q <= channel_word_q + 9'd1;
            end else begin
              sixth_q <= sixth_q + 3'd1;
            end
          end
          if (residual_final_q || last_tap_write) begin
            state_q <= IDLE;
          end
        end
      endcase
    end
  end

  assign residual_done = residual_done_q;
  assign adapt_done    = adapt_done_q;
  assign tap_commit    = tap_commit_q;

  // The gated clock must run until every output to ungated logic is idle
  assign busy = (state_q != IDLE) | commit_pending_q | tap_commit_q
              | residual_done_q | adapt_done_q;

  // ---------------------------------------------------------------------------
  // Read issue and the three-cycle memory latency
  // ---------------------------------------------------------------------------
  carrier_map u_carrier_map (
    .dab_mode        (1'b0),
    .carrier         (count_q),
    .symbol_phase    (phase_q),
    .active          (map_active),
    .data            (map_data),
    .scattered_pilot (map_scattered),
    .continual_pilot (map_continual),
    .tps             (map_tps),
    .pilot_inverted  (map_table_inverted)
  );

  // The pass visits the carriers in order, so the pilot PRBS (x^11 + x^2 + 1,
  // all ones at carrier 0) runs alongside instead of the map's table of 1,705
  logic [10:0] prbs_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prbs_q <= '1;
    end else if (state_q == IDLE) begin
      prbs_q <= '1;
    end else if (issuing_q) begin
      prbs_q <= {prbs_q[0] ^ prbs_q[2], prbs_q[10:1]};
    end
  end

  assign map_inverted = prbs_q[0];

  logic        issue_valid_q;
  logic [10:0] issue_address_q;
  logic        issue_channel_q;
  logic [8:0]  issue_channel_address_q;
  logic        issue_pilot_q;
  logic        issue_inverted_q;
  logic        issue_data_q;
  logic [1:0]  issue_fraction_q;
  logic        issue_odd_q;
  logic        is_residual;

  assign is_residual = (state_q == RESIDUAL);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_valid_q           <= 1'b0;
      issue_address_q         <= '0;
      issue_channel_q         <= 1'b0;
      issue_channel_address_q <= '0;
      issue_pilot_q           <= 1'b0;
      issue_inverted_q        <= 1'b0;
      issue_data_q            <= 1'b0;
      issue_fraction_q        <= '0;
      issue_odd_q             <= 1'b0;
    end else begin
      issue_valid_q   <= issuing_q;
      issue_channel_q <= issuing_q & is_residual & ~dab_mode & map_active;
      if (issuing_q) begin
        issue_address_q         <= is_residual ? bit_reverse(count_q + BIN_OF_CARRIER_0)
                                               : 11'(lag_base_q) + 11'(count_q[4:0]);
        issue_channel_address_q <= channel_word_q;
        issue_pilot_q           <= map_scattered | map_continual;
        issue_inverted_q        <= map_inverted;
        issue_data_q            <= map_data;
        issue_fraction_q        <= (sixth_q >= 3'd3) ? 2'(sixth_q - 3'd3) : sixth_q[1:0];
        issue_odd_q             <= (sixth_q >= 3'd3);
      end
    end
  end

  assign buffer_read_enable   = issue_valid_q;
  assign buffer_read_address  = issue_address_q;
  assign channel_read_enable  = issue_channel_q;
  assign channel_read_address = issue_channel_address_q;

  logic [2:0] delay_valid_q;
  logic [5:0] delay_flags_q [3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delay_valid_q <= '0;
      for (int d = 0; d < 3; d++) begin
        delay_flags_q[d] <= '0;
      end
    end else begin
      delay_valid_q    <= {delay_valid_q[1:0], issue_valid_q};
      delay_flags_q[0] <= {issue_pilot_q, issue_inverted_q, issue_data_q,
                           issue_fraction_q, issue_odd_q};
      delay_flags_q[1] <= delay_flags_q[0];
      delay_flags_q[2] <= delay_flags_q[1];
    end
  end

  // ---------------------------------------------------------------------------
  // Residual pass
  // ---------------------------------------------------------------------------
  logic        product_valid;
  logic [25:0] product;
  logic        power_valid;
  logic [16:0] power_term;

  adapt_residual u_residual (
    .clk             (clk),
    .rst_n           (rst_n),
    .dab_mode        (dab_mode),
    .constellation   (constellation),
    .arrive_valid    (delay_valid_q[2] & is_residual),
    .arrive_pilot    (delay_flags_q[2][5]),
    .arrive_inverted (delay_flags_q[2][4]),
    .arrive_data     (delay_flags_q[2][3]),
    .arrive_fraction (delay_flags_q[2][2:1]),
    .arrive_odd      (delay_flags_q[2][0]),
    .buffer_word     (buffer_read_data),
    .channel_word    (channel_read_data),
    .product_valid   (product_valid),
    .product         (product),
    .power_valid     (power_valid),
    .power_term      (power_term)
  );

  // Products go back in carrier order, starting at the bin of carrier 0
  logic [10:0] write_bin_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_bin_q <= BIN_OF_CARRIER_0;
    end else if (product_valid) begin
      write_bin_q <= write_bin_q + 11'd1;
    end
  end

  assign buffer_write_enable  = product_valid;
  assign buffer_write_address = bit_reverse(write_bin_q);
  assign buffer_write_data    = {{LABEL_WIDTH{1'b0}}, product};
  assign last_product         = product_valid & (write_bin_q == LAST_BIN);

  // ---------------------------------------------------------------------------
  // Residual power
  // ---------------------------------------------------------------------------
  // The 28-bit sum is split at bit 17 with the carry taken a cycle later
  logic [16:0] power_low_q;
  logic        power_carry_q;
  logic [10:0] power_high_q;
  logic [17:0] power_low_sum;

  assign power_low_sum = 18'(power_low_q) + 18'(power_term);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      power_low_q    <= '0;
      power_carry_q  <= 1'b0;
      power_high_q   <= '0;
      residual_power <= '0;
    end else begin
      if (state_q == IDLE) begin
        power_low_q   <= '0;
        power_carry_q <= 1'b0;
        power_high_q  <= '0;
      end else begin
        power_carry_q <= power_valid & power_low_sum[17];
        power_high_q  <= power_high_q + 11'(power_carry_q);
        if (power_valid) begin
          power_low_q <= power_low_sum[16:0];
        end
      end
      if (residual_final_q) begin
        residual_power <= 32'({power_high_q, power_low_q[16:4]});
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Lag reads and tap update
  // ---------------------------------------------------------------------------
  logic [4:0] tap_read_index_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_read_index_q <= '0;
    end else if (state_q == IDLE) begin
      tap_read_index_q <= '0;
    end else if (delay_valid_q[1] && !is_residual) begin
      tap_read_index_q <= tap_read_index_q + 5'd1;
    end
  end

  assign tap_read_index = tap_read_index_q;

  adapt_tap_update u_tap_update (
    .clk              (clk),
    .rst_n            (rst_n),
    .mu               (mu),
    .update_valid     (delay_valid_q[2] & ~is_residual),
    .update_index     (tap_read_index_q - 5'd1),
    .correlation_word (buffer_read_data),
    .tap_i            (tap_read_i),
    .tap_q            (tap_read_q),
    .tap_write_enable (tap_write_enable),
    .tap_write_index  (tap_write_index),
    .tap_write_i      (tap_write_i),
    .tap_write_q      (tap_write_q)
  );

  assign last_tap_write = tap_write_enable & (tap_write_index == LAST_TAP);

endmodule
