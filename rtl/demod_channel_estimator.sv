// =============================================================================
// demod_channel_estimator.sv    Pilot phase search and pilot-grid update
// =============================================================================

module demod_channel_estimator
  import richmond_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        dab_mode,
  input  logic [1:0]  symbol_phase,

  input  logic        search_start,
  output logic        search_done,
  output logic [1:0]  search_phase,
  output logic [2:0]  gain_exponent,
  input  logic        pilot_start,
  output logic        pilot_done,

  output logic        read_enable,
  output logic [10:0] read_address,
  input  logic [31:0] read_data,

  output logic        channel_write_enable,
  output logic [8:0]  channel_write_address,
  output logic [63:0] channel_write_data,
  output logic [63:0] channel_write_mask
);

  localparam logic [9:0] LAST_GRID_INDEX = 10'd568;
  localparam int         TAG_STAGES      = READ_LATENCY + 2;
  localparam int         DRAIN_CYCLES    = 9;

  // ---------------------------------------------------------------------------
  // Grid walk
  // ---------------------------------------------------------------------------
  logic        walking;
  logic        searching;
  logic [9:0]  grid_index;
  logic [10:0] carrier;
  logic        hold;
  logic [3:0]  drain;
  logic        draining;

  logic        carrier_active;
  logic        carrier_data;
  logic        scattered_pilot;
  logic        continual_pilot;
  logic        carrier_tps;
  logic        map_scattered;
  logic        map_inverted;
  logic        pilot_inverted;
  logic        pilot;
  logic        issue;
  logic        double_write;
  logic [10:0] bin;

  assign carrier = {grid_index, 1'b0} + {1'b0, grid_index};

  carrier_map u_carrier_map (
    .dab_mode        (1'b0),
    .carrier         (carrier),
    .symbol_phase    (symbol_phase),
    .active          (carrier_active),
    .data            (carrier_data),
    .scattered_pilot (map_scattered),
    .continual_pilot (continual_pilot),
    .tps             (carrier_tps),
    .pilot_inverted  (map_inverted)
  );

  // The walk visits every third carrier in order, so the pilot PRBS is stepped
  // here three bits per grid point instead of looked up by carrier.
  logic [10:0] prbs;

  function automatic logic [10:0] prbs_step(input logic [10:0] state);
    return {state[0] ^ state[2], state[10:1]};
  endfunction

  assign pilot_inverted  = prbs[0];
  assign scattered_pilot = grid_index[1:0] == symbol_phase;
  assign pilot           = scattered_pilot || continual_pilot;
  assign issue        = walking && !hold && (searching ? !continual_pilot : pilot);
  assign double_write = !searching && grid_index[0] == 1'b0 && grid_index != 10'd0;
  assign bin          = carrier + 11'd1196;

  always_comb begin
    read_enable = issue;
    for (int n = 0; n < 11; n++) begin
      read_address[n] = bin[10 - n];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      walking    <= 1'b0;
      searching  <= 1'b0;
      grid_index <= '0;
      prbs       <= '1;
      hold       <= 1'b0;
      drain      <= '0;
      draining   <= 1'b0;
    end else if (search_start || pilot_start) begin
      walking    <= 1'b1;
      searching  <= search_start;
      grid_index <= '0;
      prbs       <= '1;
      hold       <= 1'b0;
    end else if (walking) begin
      // A pilot that updates two words takes two write cycles
      hold <= issue && double_write;
      if (!(issue && double_write)) begin
        grid_index <= grid_index + 10'd1;
        prbs       <= prbs_step(prbs_step(prbs_step(prbs)));
        if (grid_index == LAST_GRID_INDEX) begin
          walking  <= 1'b0;
          draining <= 1'b1;
          drain    <= '0;
        end
      end
    end else if (draining) begin
      drain    <= drain + 4'd1;
      draining <= drain != 4'(DRAIN_CYCLES - 1);
    end
  end

  // ---------------------------------------------------------------------------
  // Read tags, to the registered data
  // ---------------------------------------------------------------------------
  localparam int LAST_TAG = TAG_STAGES - 1;

  logic [LAST_TAG:0] tag_valid;
  logic [LAST_TAG:0] tag_inverted;
  logic [9:0]        tag_index [TAG_STAGES];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_valid    <= '0;
      tag_inverted <= '0;
      for (int n = 0; n < TAG_STAGES; n++) begin
        tag_index[n] <= '0;
      end
    end else begin
      tag_valid    <= {tag_valid[LAST_TAG-1:0], issue};
      tag_inverted <= {tag_inverted[LAST_TAG-1:0], pilot_inverted};
      tag_index[0] <= grid_index;
      for (int n = 1; n < TAG_STAGES; n++) begin
        tag_index[n] <= tag_index[n-1];
      end
    end
  end

  logic signed [12:0] data_i;
  logic signed [12:0] data_q;

  assign data_i = read_data[I_MSB:I_LSB];
  assign data_q = read_data[Q_MSB:Q_LSB];

  // ---------------------------------------------------------------------------
  // Phase search: boosted-pilot energy at each of the four phases
  // ---------------------------------------------------------------------------
  logic [20:0] phase_energy [4];
  logic [1:0]  best_phase;
  logic [20:0] best_energy;
  logic [20:0] gain_measure;
  logic [4:0]  measure_msb;
  logic        measure_upper;
  logic signed [5:0] gain_shift;

  assign gain_shift = 6'(measure_msb) - 6'(dab_mode ? 5'd12 : 5'd13) + 6'(measure_upper);

  function automatic logic [12:0] magnitude(input logic signed [12:0] value);
    logic signed [13:0] wide;
    wide = 14'(value);
    return 13'(wide[13] ? -wide : wide);
  endfunction

  // Carrier level max(|I|, |Q|) + min(|I|, |Q|) / 2. The sum |I| + |Q| is not
  // used, because QPSK carriers on a real channel exceed the pilots in it.
  logic [12:0] magnitude_i;
  logic [12:0] magnitude_q;
  logic [13:0] level;
  logic [13:0] level_q;
  logic        level_valid;
  logic [1:0]  level_phase;

  assign magnitude_i = magnitude(data_i);
  assign magnitude_q = magnitude(data_q);
  assign level       = magnitude_i > magnitude_q
                     ? 14'(magnitude_i) + 14'(magnitude_q[12:1])
                     : 14'(magnitude_q) + 14'(magnitude_i[12:1]);

  // The level is registered before the sums, which close one cycle later
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      level_q     <= '0;
      level_valid <= 1'b0;
      level_phase <= '0;
    end else begin
      level_q     <= level;
      level_valid <= searching && tag_valid[LAST_TAG];
      level_phase <= tag_index[LAST_TAG][1:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int n = 0; n < 4; n++) begin
        phase_energy[n] <= '0;
      end
    end else if (search_start) begin
      for (int n = 0; n < 4; n++) begin
        phase_energy[n] <= '0;
      end
    end else if (level_valid) begin
      phase_energy[level_phase] <= phase_energy[level_phase] + 21'(level_q);
    end
  end

  // The sums are final during the drain, so the best phase is registered
  // before the gain exponent is taken from it.
  logic [1:0]  lower_phase;
  logic [20:0] lower_energy;
  logic [1:0]  upper_phase;
  logic [20:0] upper_energy;

  always_comb begin
    lower_phase  = phase_energy[1] > phase_energy[0] ? 2'd1 : 2'd0;
    lower_energy = phase_energy[1] > phase_energy[0] ? phase_energy[1] : phase_energy[0];
    upper_phase  = phase_energy[3] > phase_energy[2] ? 2'd3 : 2'd2;
    upper_energy = phase_energy[3] > phase_energy[2] ? phase_energy[3] : phase_energy[2];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      best_phase  <= '0;
      best_energy <= '0;
    end else begin
      best_phase  <= upper_energy > lower_energy ? upper_phase : lower_phase;
      best_energy <= upper_energy > lower_energy ? upper_energy : lower_energy;
    end
  end

  always_comb begin
    gain_measure  = best_energy;
    measure_msb   = '0;
    measure_upper = 1'b0;
    for (int n = 1; n < 21; n++) begin
      if (gain_measure[n]) begin
        measure_msb   = 5'(n);
        measure_upper = gain_measure[n-1];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Pilot estimate 4H = 3C / (+-1), scaled by the gain exponent
  // ---------------------------------------------------------------------------
  logic signed [14:0] scaled_i;
  logic signed [14:0] scaled_q;
  logic [19:0]        estimate;
  logic [9:0]         estimate_index;
  logic               estimate_valid;
  logic               second_write;

  function automatic logic [9:0] saturate_10(input logic signed [14:0] value);
    if (value > 15'sd511) begin
      return 10'h1ff;
    end else if (value < -15'sd512) begin
      return 10'h200;
    end else begin
      return value[9:0];
    end
  endfunction

  always_comb begin
    scaled_i  = 15'(data_i) + (15'(data_i) <<< 1);
    scaled_q  = 15'(data_q) + (15'(data_q) <<< 1);
    if (tag_inverted[LAST_TAG]) begin
      scaled_i = -scaled_i;
      scaled_q = -scaled_q;
    end
  end

  // Estimate update: the newest pilot replaces the grid point
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      estimate       <= '0;
      estimate_index <= '0;
      estimate_valid <= 1'b0;
      second_write   <= 1'b0;
    end else begin
      estimate_valid <= !searching && tag_valid[LAST_TAG];
      second_write   <= estimate_valid && estimate_index[0] == 1'b0 && estimate_index != 10'd0;
      if (tag_valid[LAST_TAG]) begin
        estimate       <= {saturate_10(scaled_i >>> gain_exponent), saturate_10(scaled_q >>> gain_exponent)};
        estimate_index <= tag_index[LAST_TAG];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Channel memory writes: entry g mod 2 of word g / 2, and entry 2 of the word below
  // ---------------------------------------------------------------------------
  always_comb begin
    channel_write_enable  = estimate_valid || second_write;
    channel_write_address = estimate_index[9:1];
    channel_write_data    = {4'd0, estimate, estimate, estimate};
    channel_write_mask    = '0;
    if (second_write) begin
      channel_write_address = estimate_index[9:1] - 9'd1;
      channel_write_mask    = {4'd0, 20'hfffff, 40'd0};
    end else if (estimate_index[0]) begin
      channel_write_mask    = {24'd0, 20'hfffff, 20'd0};
    end else begin
      channel_write_mask    = {44'd0, 20'hfffff};
    end
  end

  // ---------------------------------------------------------------------------
  // Completion and search result
  // ---------------------------------------------------------------------------
  logic finishing;

  assign finishing = draining && drain == 4'(DRAIN_CYCLES - 1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      search_done   <= 1'b0;
      pilot_done    <= 1'b0;
      search_phase  <= '0;
      gain_exponent <= '0;
    end else begin
      search_done <= finishing && searching;
      pilot_done  <= finishing && !searching;
      if (finishing && searching) begin
        search_phase <= best_phase;
        // Largest phase sum, about 2^7 pilots (DVB-T) or carriers (DAB), brought
        // to 1.5 x 2^12 up to 1.5 x 2^13 (half that in DAB) by the right shift
        if (gain_shift[5]) begin
          gain_exponent <= '0;
        end else if (gain_shift > 6'sd7) begin
          gain_exponent <= 3'd7;
        end else begin
          gain_exponent <= gain_shift[2:0];
        end
      end
    end
  end

endmodule
