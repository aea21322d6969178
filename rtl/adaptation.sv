// =============================================================================
// adaptation.sv    Residual pass, smoothed estimate, lag reads, tap update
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
  input  logic [1:0]                  guard,
  input  logic [2:0]                  gain_exponent,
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
  localparam logic [10:0] LAST_BIN         = BIN_OF_CARRIER_0 - 11'd1;

  // The canceller's tap k weights tx[n-3-D-s*k]: three samples of pipeline
  // in DVB-T, and in DAB D = 1 + 2*BULK_DELAY[2:0] at 4.096 MS/s, which is
  // two 2.048 MS/s samples plus BULK_DELAY[2:0]
  localparam int          DVBT_LAG_OFFSET  = 3;
  localparam int          DAB_LAG_OFFSET   = 2;
  localparam logic [4:0]  LAST_TAP         = 5'(TAPS - 1);

  // Boxcar of 17 pilot-grid points. Its first null lies at 2048 / 51 samples
  // (4.4 us), so a feedback echo from about 2.4 us on stays in the residual.
  localparam int          BOXCAR           = 17;
  localparam int          HALF_BOXCAR      = BOXCAR / 2;
  localparam logic [8:0]  FIRST_UPDATE     = 9'(HALF_BOXCAR / 2);
  localparam logic [8:0]  LAST_UPDATE      = 9'((568 - HALF_BOXCAR - 1) / 2);
  localparam logic [8:0]  LAST_FRAME       = 9'd284;

  // Grid schedule in cycles of the pass. The warm-up sum reads words 0 to 8,
  // and carrier 0 reaches the residual stage when T0 and T1 are in place.
  // Carrier reads start a cycle before CARRIER_START, because the buffer data
  // is registered on arrival.
  localparam logic [4:0]  LAST_WARM_READ   = 5'd16;
  localparam logic [4:0]  FIRST_WARM_OP    = 5'd4;
  localparam logic [4:0]  LAST_WARM_OP     = 5'd20;
  localparam logic [4:0]  FRAME_START      = 5'd22;
  localparam logic [4:0]  CARRIER_START    = 5'd28;

  // DAB carriers 0 to 767 lie in bins 1,280 to 2,047 and carriers 768 to
  // 1,535 in bins 1 to 768. The window of 256 carriers slides for carriers
  // 129 to 1,408.
  localparam logic [10:0] DAB_FIRST_BIN    = 11'd1280;
  localparam logic [10:0] DAB_LAST_BIN     = 11'd768;
  localparam logic [10:0] DAB_UPPER_HALF   = 11'd768;
  localparam logic [10:0] DAB_WINDOW_HALF  = 11'd128;
  localparam logic [10:0] DAB_LAST_WARM    = 11'd255;
  localparam logic [10:0] DAB_FIRST_SLIDE  = 11'd128;
  localparam logic [10:0] DAB_LAST_SLIDE   = 11'd1407;
  localparam logic [10:0] DAB_LAST_CARRIER = 11'd1535;
  localparam logic [8:0]  DAB_LAST_WORD    = 9'd85;
  localparam logic [9:0]  DAB_UNUSED_BINS  = 10'd512;

  // DAB takes the unused constellation code, which selects its own rotation
  // table. The residual stage reads no constellation in DAB.
  localparam logic [1:0]  DAB_TABLE        = 2'd3;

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
  // Configuration, held for the whole pass
  // ---------------------------------------------------------------------------
  logic       dab_q;
  logic [1:0] constellation_q;
  logic [3:0] mu_q;
  logic [4:0] bulk_delay_q;
  logic [1:0] guard_q;
  logic [3:0] back_shift_q;
  logic [1:0] left_shift_q;
  logic [1:0] phase_q;
  state_t     state_q;

  // Shift of the rotation back, 7 + G - e with G = 0, 1, 2 for QPSK, 16-QAM
  // and 64-QAM (see the rotation tables). DAB scales by 2^(e-3), which is a
  // right shift of the doubled product by 4 - e and a left shift by e - 4.
  logic [3:0] back_shift;
  logic [1:0] left_shift;

  assign left_shift = dab_mode && gain_exponent > 3'd4 ? 2'(gain_exponent - 3'd4) : 2'd0;

  always_comb begin
    if (dab_mode) begin
      back_shift = gain_exponent < 3'd4 ? 4'd4 - 4'(gain_exponent) : 4'd0;
    end else begin
      case (constellation)
        QAM_64:  back_shift = 4'd9 - 4'(gain_exponent);
        QAM_16:  back_shift = 4'd8 - 4'(gain_exponent);
        default: back_shift = 4'd7 - 4'(gain_exponent);
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dab_q           <= 1'b0;
      constellation_q <= '0;
      mu_q            <= '0;
      bulk_delay_q    <= '0;
      guard_q         <= '0;
      back_shift_q    <= '0;
      left_shift_q    <= '0;
      phase_q         <= '0;
    end else if (state_q == IDLE && (residual_start || lag_start)) begin
      dab_q           <= dab_mode;
      constellation_q <= dab_mode ? DAB_TABLE : constellation;
      mu_q            <= mu;
      bulk_delay_q    <= bulk_delay;
      guard_q         <= guard;
      back_shift_q    <= back_shift;
      left_shift_q    <= left_shift;
      phase_q         <= symbol_phase;
    end
  end

  // ---------------------------------------------------------------------------
  // Sequencing
  // ---------------------------------------------------------------------------
  logic        issuing_q;
  logic [10:0] count_q;
  logic [1:0]  third_q;
  logic [4:0]  warm_time_q;
  logic        last_issue;
  logic        residual_tail_q;
  logic [1:0]  residual_wait_q;
  logic        residual_final_q;
  logic        residual_done_q;
  logic        adapt_done_q;
  logic        commit_pending_q;
  logic        tap_commit_q;
  logic        last_product;
  logic        last_tap_write;
  logic        is_residual;
  logic        dab_issue;

  logic        map_active;
  logic        map_data;
  logic        map_scattered;
  logic        map_continual;
  logic        map_tps;
  logic        map_inverted;
  logic        map_table_inverted;

  assign is_residual = (state_q == RESIDUAL);
  assign last_issue  = is_residual ? (count_q == LAST_CARRIER)
                                   : (count_q[4:0] == LAST_TAP);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q          <= IDLE;
      issuing_q        <= 1'b0;
      count_q          <= '0;
      third_q          <= '0;
      warm_time_q      <= '0;
      residual_tail_q  <= 1'b0;
      residual_wait_q  <= '0;
      residual_final_q <= 1'b0;
      residual_done_q  <= 1'b0;
      adapt_done_q     <= 1'b0;
      commit_pending_q <= 1'b0;
      tap_commit_q     <= 1'b0;
    end else begin
      residual_tail_q  <= last_product;
      residual_wait_q  <= {residual_wait_q[0], residual_tail_q};
      residual_final_q <= residual_wait_q[1];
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
          count_q     <= '0;
          third_q     <= '0;
          warm_time_q <= '0;
          if (residual_start) begin
            state_q <= RESIDUAL;
          end else if (lag_start) begin
            state_q   <= LAGS;
            issuing_q <= 1'b1;
          end
        end
        default: begin
          if (warm_time_q != 5'd31) begin
            warm_time_q <= warm_time_q + 5'd1;
          end
          if (is_residual && !dab_q && warm_time_q == CARRIER_START - 5'd2) begin
            issuing_q <= 1'b1;
          end
          if (dab_issue) begin
            count_q <= count_q + 11'd1;
          end
          if (issuing_q) begin
            count_q <= count_q + 11'd1;
            if (last_issue) begin
              issuing_q <= 1'b0;
            end
            if (third_q == 2'd2) begin
              third_q <= '0;
            end else begin
              third_q <= third_q + 2'd1;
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
  // Grid schedule
  // ---------------------------------------------------------------------------
  // Frame p covers grid points 2p and 2p+1. Its six slots are the leading
  // entry 2p+9, the trailing entry 2p-8, rotation back of T(2p), the leading
  // entry 2p+10, the trailing entry 2p-7 and rotation back of T(2p+1).
  //
  // In DAB frame_q counts the warm-up entry m from -4, so that the first
  // reads lead the first entries, and then the block n from 0 to 1,535.
  // Block n adds entry n + 128 and removes entry n - 128 in slots 0 and 1,
  // which make the window of carrier n + 1, and rotates back T(n) in slot 2.
  // lead_word_q and lead_entry_q hold the word and entry of m, or of n + 128.
  logic        framing_q;
  logic [2:0]  slot_q;
  logic [10:0] frame_q;
  logic        frame_update;
  logic        next_frame_update;
  logic        dab_warming_q;
  logic        dab_blocks_q;
  logic [8:0]  lead_word_q;
  logic [1:0]  lead_entry_q;
  logic        dab_slide;
  logic        dab_step;

  assign frame_update      = (frame_q >= 11'(FIRST_UPDATE)) && (frame_q <= 11'(LAST_UPDATE));
  assign next_frame_update = (frame_q >= 11'(FIRST_UPDATE - 9'd1)) && (frame_q <= 11'(LAST_UPDATE - 9'd1));
  assign dab_slide         = (frame_q >= DAB_FIRST_SLIDE) && (frame_q <= DAB_LAST_SLIDE);
  assign dab_step          = dab_warming_q || dab_blocks_q && slot_q == 3'd2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      framing_q     <= 1'b0;
      slot_q        <= '0;
      frame_q       <= '0;
      dab_warming_q <= 1'b0;
      dab_blocks_q  <= 1'b0;
      lead_word_q   <= '0;
      lead_entry_q  <= '0;
    end else if (!is_residual) begin
      framing_q     <= 1'b0;
      slot_q        <= '0;
      frame_q       <= -11'sd4;
      dab_warming_q <= dab_mode && state_q == IDLE && residual_start;
      dab_blocks_q  <= 1'b0;
      lead_word_q   <= -9'sd2;
      lead_entry_q  <= 2'd2;
    end else if (dab_q) begin
      if (dab_step) begin
        lead_word_q  <= lead_entry_q == 2'd2 ? lead_word_q + 9'd1 : lead_word_q;
        lead_entry_q <= lead_entry_q == 2'd2 ? 2'd0 : lead_entry_q + 2'd1;
        frame_q      <= frame_q + 11'd1;
      end
      if (dab_blocks_q) begin
        slot_q <= slot_q == 3'd2 ? 3'd0 : slot_q + 3'd1;
      end
      // One idle cycle follows the warm-up, so that the first rotation back
      // finds entry 255 in the sum register. Entry 128 is entry 2 of word 42.
      if (dab_warming_q && frame_q == DAB_LAST_WARM + 11'd1) begin
        dab_warming_q <= 1'b0;
        dab_blocks_q  <= 1'b1;
        frame_q       <= '0;
        lead_word_q   <= 9'd42;
        lead_entry_q  <= 2'd2;
      end
      if (dab_step && dab_blocks_q && frame_q == DAB_LAST_CARRIER) begin
        dab_blocks_q <= 1'b0;
      end
    end else if (warm_time_q == FRAME_START - 5'd1) begin
      framing_q <= 1'b1;
      frame_q   <= '0;
    end else if (framing_q) begin
      if (slot_q == 3'd5) begin
        slot_q  <= '0;
        frame_q <= frame_q + 11'd1;
        if (frame_q == 11'(LAST_FRAME)) begin
          framing_q <= 1'b0;
        end
      end else begin
        slot_q <= slot_q + 3'd1;
      end
    end
  end

  // Channel memory reads, four cycles ahead of the operation that uses them
  logic       read_request;
  logic [8:0] read_word;
  logic       warming;

  assign warming = is_residual & ~dab_q;

  // DAB reads lead their entries by four cycles as well. In the warm-up the
  // word of entries m + 4 to m + 6 is read when m is entry 2 of its word. In
  // slot 2 of block n the word of entry n + 130 is read for block n + 2, and
  // in slot 0 the word of entry n - 127 for block n + 1, which is 85 words
  // below the word of n + 128.
  logic [8:0] dab_next_word;

  assign dab_next_word = lead_word_q + 9'd2;

  always_comb begin
    read_request = 1'b0;
    read_word    = '0;
    if (dab_warming_q) begin
      read_request = dab_q && lead_entry_q == 2'd2 && dab_next_word <= DAB_LAST_WORD;
      read_word    = dab_next_word;
    end else if (dab_blocks_q) begin
      if (slot_q == 3'd2) begin
        read_request = dab_q && frame_q >= DAB_FIRST_SLIDE - 11'd2 && frame_q <= DAB_LAST_SLIDE - 11'd2;
        read_word    = lead_word_q + 9'(lead_entry_q != 2'd0);
      end else if (slot_q == 3'd0) begin
        read_request = dab_q && frame_q >= DAB_FIRST_SLIDE - 11'd1 && frame_q <= DAB_LAST_SLIDE - 11'd1;
        read_word    = lead_word_q - 9'd85;
      end
    end else if (warming && warm_time_q <= LAST_WARM_READ && !warm_time_q[0]) begin
      read_request = 1'b1;
      read_word    = 9'(warm_time_q[4:1]);
    end else if (framing_q) begin
      case (slot_q)
        3'd0: begin
          read_request = frame_update;
          read_word    = frame_q[8:0] - 9'(HALF_BOXCAR / 2);
        end
        3'd2, 3'd5: begin
          read_request = next_frame_update;
          read_word    = frame_q[8:0] + 9'(HALF_BOXCAR / 2 + 1);
        end
        3'd3: begin
          read_request = next_frame_update;
          read_word    = frame_q[8:0] - 9'(HALF_BOXCAR / 2 - 1);
        end
        default: begin
        end
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      channel_read_enable  <= 1'b0;
      channel_read_address <= '0;
    end else begin
      channel_read_enable  <= read_request;
      channel_read_address <= read_word;
    end
  end

  // ---------------------------------------------------------------------------
  // Operations on the rotation multiplier
  // ---------------------------------------------------------------------------
  logic        op_valid;
  logic        op_rotate_back;
  logic        op_subtract;
  logic [1:0]  op_entry;
  logic [9:0]  op_point;
  logic [10:0] op_carrier;

  always_comb begin
    op_valid       = 1'b0;
    op_rotate_back = 1'b0;
    op_subtract    = 1'b0;
    op_entry       = '0;
    op_point       = '0;
    op_carrier     = frame_q;
    if (dab_warming_q) begin
      op_valid = dab_q && frame_q <= DAB_LAST_WARM;
      op_entry = lead_entry_q;
    end else if (dab_blocks_q) begin
      case (slot_q)
        3'd0: begin
          op_valid   = dab_q && dab_slide;
          op_entry   = lead_entry_q;
          op_carrier = frame_q + DAB_WINDOW_HALF;
        end
        3'd1: begin
          op_valid    = dab_q && dab_slide;
          op_subtract = 1'b1;
          op_entry    = lead_entry_q == 2'd0 ? 2'd2 : lead_entry_q - 2'd1;
          op_carrier  = frame_q - DAB_WINDOW_HALF;
        end
        default: begin
          op_valid       = dab_q;
          op_rotate_back = 1'b1;
        end
      endcase
    end else if (warming && warm_time_q >= FIRST_WARM_OP && warm_time_q <= LAST_WARM_OP) begin
      op_valid = 1'b1;
      op_entry = {1'b0, warm_time_q[0]};
      op_point = 10'(warm_time_q - FIRST_WARM_OP);
    end else if (framing_q) begin
      case (slot_q)
        3'd0: begin
          op_valid = frame_update;
          op_entry = 2'd1;
          op_point = {frame_q[8:0], 1'b0} + 10'(HALF_BOXCAR + 1);
        end
        3'd1: begin
          op_valid    = frame_update;
          op_subtract = 1'b1;
          op_entry    = 2'd0;
          op_point    = {frame_q[8:0], 1'b0} - 10'(HALF_BOXCAR);
        end
        3'd3: begin
          op_valid = frame_update;
          op_entry = 2'd2;
          op_point = {frame_q[8:0], 1'b0} + 10'(HALF_BOXCAR + 2);
        end
        3'd4: begin
          op_valid    = frame_update;
          op_subtract = 1'b1;
          op_entry    = 2'd1;
          op_point    = {frame_q[8:0], 1'b0} - 10'(HALF_BOXCAR - 1);
        end
        3'd2: begin
          op_valid       = 1'b1;
          op_rotate_back = 1'b1;
          op_point       = {frame_q[8:0], 1'b0};
        end
        default: begin
          op_valid       = 1'b1;
          op_rotate_back = 1'b1;
          op_point       = {frame_q[8:0], 1'b1};
        end
      endcase
    end
  end

  // Ramp of the transform window, which starts G/8 samples inside the guard:
  // grid point g turns by 3g x 2^GUARD in steps of 1/256 of a cycle. DAB
  // carrier k turns by (63 k + 4) >> 3, with k = c - 768 below the centre
  // and c - 767 above, and 63 k + 4 is 63 c + 772 (+ 63 above) modulo 2,048.
  logic [7:0]  op_angle;
  logic [7:0]  tripled;
  logic [10:0] ramp;

  assign tripled  = op_point[7:0] + {op_point[6:0], 1'b0};
  assign ramp     = {op_carrier[4:0], 6'd0} - op_carrier
                  + (op_carrier >= DAB_UPPER_HALF ? 11'd835 : 11'd772);
  assign op_angle = dab_q ? ramp[10:3] : tripled << guard_q;

  // Operation register. The decode of the schedule and the angle take one
  // cycle and the table and operand select the next. The entry is taken here
  // from the channel word, which is valid only in the operation's own cycle.
  logic              op_valid_q;
  logic              op_rotate_back_q;
  logic              op_subtract_q;
  logic [7:0]        op_angle_q;
  logic signed [9:0] op_entry_re_q;
  logic signed [9:0] op_entry_im_q;
  logic signed [9:0] entry_re;
  logic signed [9:0] entry_im;

  assign entry_re = channel_read_data[20*op_entry+10 +: 10];
  assign entry_im = channel_read_data[20*op_entry +: 10];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      op_valid_q       <= 1'b0;
      op_rotate_back_q <= 1'b0;
      op_subtract_q    <= 1'b0;
      op_angle_q       <= '0;
      op_entry_re_q    <= '0;
      op_entry_im_q    <= '0;
    end else begin
      op_valid_q       <= op_valid;
      op_rotate_back_q <= op_rotate_back;
      op_subtract_q    <= op_subtract;
      op_angle_q       <= op_angle;
      op_entry_re_q    <= entry_re;
      op_entry_im_q    <= entry_im;
    end
  end

  // Quarter-wave tables of A cos(2 pi o / 256) with A^2 = 2^(18+G) / (17 sqrt(L)),
  // G = 0, 1, 2 for L = 2, 10, 42. The derotation, the sum and the rotation
  // back then scale the estimate by 2^(10+G-e) / sqrt(L), which the shift of
  // the rotation back takes to 2^4 H / sqrt(L) in LSB of C.
  localparam logic [6:0] QPSK_COSINE [65] = '{
    7'd104, 7'd104, 7'd104, 7'd104, 7'd104, 7'd104, 7'd103, 7'd103, 7'd102, 7'd102, 7'd101,
    7'd101, 7'd100,  7'd99,  7'd98,  7'd97,  7'd96,  7'd95,  7'd94,  7'd93,  7'd92,  7'd91,
     7'd90,  7'd88,  7'd87,  7'd85,  7'd84,  7'd82,  7'd81,  7'd79,  7'd77,  7'd76,  7'd74,
     7'd72,  7'd70,  7'd68,  7'd66,  7'd64,  7'd62,  7'd60,  7'd58,  7'd56,  7'd54,  7'd51,
     7'd49,  7'd47,  7'd45,  7'd42,  7'd40,  7'd38,  7'd35,  7'd33,  7'd30,  7'd28,  7'd25,
     7'd23,  7'd20,  7'd18,  7'd15,  7'd13,  7'd10,   7'd8,   7'd5,   7'd3,   7'd0
  };
  localparam logic [6:0] QAM16_COSINE [65] = '{
     7'd99,  7'd99,  7'd99,  7'd98,  7'd98,  7'd98,  7'd98,  7'd97,  7'd97,  7'd96,  7'd96,
     7'd95,  7'd95,  7'd94,  7'd93,  7'd92,  7'd91,  7'd90,  7'd89,  7'd88,  7'd87,  7'd86,
     7'd85,  7'd83,  7'd82,  7'd81,  7'd79,  7'd78,  7'd76,  7'd75,  7'd73,  7'd72,  7'd70,
     7'd68,  7'd66,  7'd65,  7'd63,  7'd61,  7'd59,  7'd57,  7'd55,  7'd53,  7'd51,  7'd49,
     7'd47,  7'd44,  7'd42,  7'd40,  7'd38,  7'd36,  7'd33,  7'd31,  7'd29,  7'd26,  7'd24,
     7'd22,  7'd19,  7'd17,  7'd14,  7'd12,  7'd10,   7'd7,   7'd5,   7'd2,   7'd0
  };
  localparam logic [6:0] QAM64_COSINE [65] = '{
     7'd98,  7'd98,  7'd97,  7'd97,  7'd97,  7'd97,  7'd97,  7'd96,  7'd96,  7'd95,  7'd95,
     7'd94,  7'd93,  7'd93,  7'd92,  7'd91,  7'd90,  7'd89,  7'd88,  7'd87,  7'd86,  7'd85,
     7'd84,  7'd82,  7'd81,  7'd80,  7'd78,  7'd77,  7'd75,  7'd74,  7'd72,  7'd71,  7'd69,
     7'd67,  7'd66,  7'd64,  7'd62,  7'd60,  7'd58,  7'd56,  7'd54,  7'd52,  7'd50,  7'd48,
     7'd46,  7'd44,  7'd42,  7'd40,  7'd37,  7'd35,  7'd33,  7'd31,  7'd28,  7'd26,  7'd24,
     7'd21,  7'd19,  7'd17,  7'd14,  7'd12,  7'd10,   7'd7,   7'd5,   7'd2,   7'd0
  };
  // DAB: 64 sqrt(2) cos(2 pi o / 256), amplitude squared 2^13
  localparam logic [6:0] DAB_COSINE [65] = '{
     7'd91,  7'd90,  7'd90,  7'd90,  7'd90,  7'd90,  7'd90,  7'd89,  7'd89,  7'd88,  7'd88,
     7'd87,  7'd87,  7'd86,  7'd85,  7'd84,  7'd84,  7'd83,  7'd82,  7'd81,  7'd80,  7'd79,
     7'd78,  7'd76,  7'd75,  7'd74,  7'd73,  7'd71,  7'd70,  7'd69,  7'd67,  7'd66,  7'd64,
     7'd62,  7'd61,  7'd59,  7'd57,  7'd56,  7'd54,  7'd52,  7'd50,  7'd48,  7'd47,  7'd45,
     7'd43,  7'd41,  7'd39,  7'd37,  7'd35,  7'd33,  7'd30,  7'd28,  7'd26,  7'd24,  7'd22,
     7'd20,  7'd18,  7'd15,  7'd13,  7'd11,   7'd9,   7'd7,   7'd4,   7'd2,   7'd0
  };
  function automatic logic [6:0] quarter(input logic [1:0] kind, input logic [6:0] offset);
    case (kind)
      DAB_TABLE: quarter = DAB_COSINE[offset];
      QAM_64:    quarter = QAM64_COSINE[offset];
      QAM_16:    quarter = QAM16_COSINE[offset];
      default:   quarter = QPSK_COSINE[offset];
    endcase
  endfunction

  logic [6:0]        cosine_magnitude;
  logic [6:0]        sine_magnitude;
  logic signed [7:0] cosine;
  logic signed [7:0] sine;
  logic [1:0]        quadrant;
  logic [5:0]        offset;

  assign quadrant         = op_angle_q[7:6];
  assign offset           = op_angle_q[5:0];
  assign cosine_magnitude = quarter(constellation_q, quadrant[0] ? 7'd64 - 7'(offset) : 7'(offset));
  assign sine_magnitude   = quarter(constellation_q, quadrant[0] ? 7'(offset) : 7'd64 - 7'(offset));
  assign cosine           = (quadrant == 2'd1 || quadrant == 2'd2) ? -$signed({1'b0, cosine_magnitude})
                                                                  : $signed({1'b0, cosine_magnitude});
  assign sine             = quadrant[1] ^ op_rotate_back_q ? -$signed({1'b0, sine_magnitude})
                                                           : $signed({1'b0, sine_magnitude});

  // Operand A is an entry of the channel word or the running sum / 32 (DAB
  // / 256). The sum is clipped to 11 bits, which in DVB-T only a mean entry
  // above 2.9 times the nominal 200 LSB can reach.
  logic signed [19:0] sum_re_q;
  logic signed [19:0] sum_im_q;
  logic signed [19:0] sum_re_next;
  logic signed [19:0] sum_im_next;

  function automatic logic signed [10:0] clip_sum(input logic dab, input logic signed [19:0] sum);
    logic signed [11:0] scaled;
    scaled = dab ? 12'(sum >>> 8) : 12'(sum >>> 5);
    if (scaled > 12'sd1023) begin
      clip_sum = 11'sd1023;
    end else if (scaled < -12'sd1024) begin
      clip_sum = -11'sd1024;
    end else begin
      clip_sum = scaled[10:0];
    end
  endfunction

  // Three-product complex multiply: K1 = C (Ar + Ai), K2 = Ar (S - C) and
  // K3 = Ai (C + S) give Ar C - Ai S = K1 - K3 and Ai C + Ar S = K1 + K2
  logic signed [10:0]   operand_re;
  logic signed [10:0]   operand_im;

  // A DAB rotation back takes the sum register itself, because the operation
  // three cycles before it is always the previous rotation back.
  logic signed [10:0] mean_re;
  logic signed [10:0] mean_im;

  assign mean_re    = dab_q ? clip_sum(1'b1, sum_re_q) : clip_sum(1'b0, sum_re_next);
  assign mean_im    = dab_q ? clip_sum(1'b1, sum_im_q) : clip_sum(1'b0, sum_im_next);
  assign operand_re = op_rotate_back_q ? mean_re : 11'(op_entry_re_q);
  assign operand_im = op_rotate_back_q ? mean_im : 11'(op_entry_im_q);

  logic                 multiply_valid_q;
  logic                 multiply_rotate_back_q;
  logic                 multiply_subtract_q;
  logic signed [10:0]   multiply_a_re_q;
  logic signed [10:0]   multiply_a_im_q;
  logic signed [11:0]   multiply_a_sum_q;
  logic signed [7:0]    multiply_cosine_q;
  logic signed [8:0]    multiply_sum_q;
  logic signed [8:0]    multiply_difference_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      multiply_valid_q       <= 1'b0;
      multiply_rotate_back_q <= 1'b0;
      multiply_subtract_q    <= 1'b0;
      multiply_a_re_q        <= '0;
      multiply_a_im_q        <= '0;
      multiply_a_sum_q       <= '0;
      multiply_cosine_q      <= '0;
      multiply_sum_q         <= '0;
      multiply_difference_q  <= '0;
    end else begin
      multiply_valid_q       <= op_valid_q;
      multiply_rotate_back_q <= op_rotate_back_q;
      multiply_subtract_q    <= op_subtract_q;
      multiply_a_re_q        <= operand_re;
      multiply_a_im_q        <= operand_im;
      multiply_a_sum_q       <= 12'(operand_re) + 12'(operand_im);
      multiply_cosine_q      <= cosine;
      multiply_sum_q         <= 9'(cosine) + 9'(sine);
      multiply_difference_q  <= 9'(sine) - 9'(cosine);
    end
  end

  // Products
  logic                 product_valid_q;
  logic                 product_rotate_back_q;
  logic                 product_subtract_q;
  logic signed [19:0]   product_first_q;
  logic signed [19:0]   product_second_q;
  logic signed [19:0]   product_third_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid_q       <= 1'b0;
      product_rotate_back_q <= 1'b0;
      product_subtract_q    <= 1'b0;
      product_first_q       <= '0;
      product_second_q      <= '0;
      product_third_q       <= '0;
    end else begin
      product_valid_q       <= multiply_valid_q;
      product_rotate_back_q <= multiply_rotate_back_q;
      product_subtract_q    <= multiply_subtract_q;
      product_first_q       <= multiply_a_sum_q * multiply_cosine_q;
      product_second_q      <= multiply_a_re_q * multiply_difference_q;
      product_third_q       <= multiply_a_im_q * multiply_sum_q;
    end
  end

  // Complex sum, then 2^-5 for an entry and 2^-(6+G-e) for the rotation
  // back, which is a left shift by one at e = 7 in QPSK. The parts stay
  // within 20 bits, so the sums may wrap in between. DAB takes 2^-6 for an
  // entry and 2^(e-3) for the rotation back, whose left shift beyond one
  // is made with the saturation that follows.
  logic signed [19:0]   combined_re;
  logic signed [19:0]   combined_im;
  logic signed [20:0]   doubled_re;
  logic signed [20:0]   doubled_im;
  logic [3:0]           rotated_shift;
  logic                 rotated_valid_q;
  logic                 rotated_rotate_back_q;
  logic                 rotated_subtract_q;
  logic signed [19:0]   rotated_re_q;
  logic signed [19:0]   rotated_im_q;

  assign combined_re   = product_first_q - product_third_q;
  assign combined_im   = product_first_q + product_second_q;
  assign doubled_re    = {combined_re, 1'b0};
  assign doubled_im    = {combined_im, 1'b0};
  assign rotated_shift = product_rotate_back_q ? back_shift_q : (dab_q ? 4'd7 : 4'd6);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rotated_valid_q       <= 1'b0;
      rotated_rotate_back_q <= 1'b0;
      rotated_subtract_q    <= 1'b0;
      rotated_re_q          <= '0;
      rotated_im_q          <= '0;
    end else begin
      rotated_valid_q       <= product_valid_q;
      rotated_rotate_back_q <= product_rotate_back_q;
      rotated_subtract_q    <= product_subtract_q;
      rotated_re_q          <= 20'(doubled_re >>> rotated_shift);
      rotated_im_q          <= 20'(doubled_im >>> rotated_shift);
    end
  end

  // Running sum of the derotated entries
  logic accumulate;

  // A rotation back takes the running sum in the cycle after its operation,
  // which adds no entry, because the operation three cycles before it is
  // always the previous rotation back.
  assign accumulate  = rotated_valid_q & ~rotated_rotate_back_q;
  assign sum_re_next = !accumulate         ? sum_re_q
                     : rotated_subtract_q  ? sum_re_q - rotated_re_q
                     :                       sum_re_q + rotated_re_q;
  assign sum_im_next = !accumulate         ? sum_im_q
                     : rotated_subtract_q  ? sum_im_q - rotated_im_q
                     :                       sum_im_q + rotated_im_q;

  // The sum starts at 24 rather than 0. Sixteen of that rounds the division
  // by 32 and eight offsets the truncation of the 17 entries in the window.
  // DAB starts at 128, which rounds the division by 256.
  localparam logic signed [19:0] SUM_START     = 20'sd24;
  localparam logic signed [19:0] DAB_SUM_START = 20'sd128;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_re_q <= SUM_START;
      sum_im_q <= SUM_START;
    end else if (!is_residual) begin
      sum_re_q <= dab_mode ? DAB_SUM_START : SUM_START;
      sum_im_q <= dab_mode ? DAB_SUM_START : SUM_START;
    end else begin
      sum_re_q <= sum_re_next;
      sum_im_q <= sum_im_next;
    end
  end

  // Smoothed estimates of grid points g and g+1 for carriers 3g to 3g+2. DAB
  // keeps T of one carrier in near, shifted left by e - 4 and saturated.
  function automatic logic signed [19:0] saturate_20(input logic signed [22:0] value);
    if (value > 23'sd524287) begin
      return 20'sd524287;
    end else if (value < -23'sd524288) begin
      return -20'sd524288;
    end else begin
      return value[19:0];
    end
  endfunction

  logic signed [19:0] dab_estimate_re;
  logic signed [19:0] dab_estimate_im;

  assign dab_estimate_re = saturate_20(23'(rotated_re_q) <<< left_shift_q);
  assign dab_estimate_im = saturate_20(23'(rotated_im_q) <<< left_shift_q);

  logic signed [19:0] near_re_q;
  logic signed [19:0] near_im_q;
  logic signed [19:0] far_re_q;
  logic signed [19:0] far_im_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      near_re_q <= '0;
      near_im_q <= '0;
      far_re_q  <= '0;
      far_im_q  <= '0;
    end else if (rotated_valid_q && rotated_rotate_back_q) begin
      near_re_q <= dab_q ? dab_estimate_re : far_re_q;
      near_im_q <= dab_q ? dab_estimate_im : far_im_q;
      far_re_q  <= rotated_re_q;
      far_im_q  <= rotated_im_q;
    end
  end

  // ---------------------------------------------------------------------------
  // Read issue, the memory latency and the data register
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

  // A DAB carrier's word is read in the cycle after the operation register
  // takes its rotation back, so that it reaches the residual stage while
  // T of the carrier sits in near.
  logic [10:0] dab_bin;

  assign dab_issue = dab_q & is_residual & op_valid_q & op_rotate_back_q;
  assign dab_bin   = count_q < DAB_UPPER_HALF ? count_q + DAB_FIRST_BIN : count_q - 11'd767;

  logic        issue_valid_q;
  logic [10:0] issue_address_q;
  logic        issue_pilot_q;
  logic        issue_inverted_q;
  logic        issue_data_q;
  logic [1:0]  issue_fraction_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_valid_q    <= 1'b0;
      issue_address_q  <= '0;
      issue_pilot_q    <= 1'b0;
      issue_inverted_q <= 1'b0;
      issue_data_q     <= 1'b0;
      issue_fraction_q <= '0;
    end else begin
      issue_valid_q    <= issuing_q | dab_issue;
      issue_address_q  <= dab_issue   ? bit_reverse(dab_bin)
                        : is_residual ? bit_reverse(count_q + BIN_OF_CARRIER_0)
                                      : 11'(bulk_delay_q[4:0] & {{2{~dab_q}}, 3'b111})
                                        + (dab_q ? 11'(DAB_LAG_OFFSET) : 11'(DVBT_LAG_OFFSET))
                                        + 11'(count_q[4:0]);
      issue_pilot_q    <= map_active & (map_scattered | map_continual);
      issue_inverted_q <= map_inverted;
      issue_data_q     <= map_active & map_data;
      issue_fraction_q <= dab_q ? 2'd0 : third_q;
    end
  end

  assign buffer_read_enable  = issue_valid_q;
  assign buffer_read_address = issue_address_q;

  localparam int DELAY_STAGES = READ_LATENCY + 1;
  localparam int ARRIVAL      = DELAY_STAGES - 1;

  logic [ARRIVAL:0] delay_valid_q;
  logic [4:0]       delay_flags_q [DELAY_STAGES];
  logic [31:0]      buffer_word_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delay_valid_q <= '0;
      buffer_word_q <= '0;
      for (int d = 0; d < DELAY_STAGES; d++) begin
        delay_flags_q[d] <= '0;
      end
    end else begin
      delay_valid_q    <= {delay_valid_q[ARRIVAL-1:0], issue_valid_q};
      buffer_word_q    <= buffer_read_data;
      delay_flags_q[0] <= {issue_pilot_q, issue_inverted_q, issue_data_q, issue_fraction_q};
      for (int d = 1; d < DELAY_STAGES; d++) begin
        delay_flags_q[d] <= delay_flags_q[d-1];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Residual pass
  // ---------------------------------------------------------------------------
  logic        product_valid;
  logic        product_next;
  logic [25:0] product;
  logic        power_valid;
  logic [16:0] power_term;

  adapt_residual u_residual (
    .clk             (clk),
    .rst_n           (rst_n),
    .dab_mode        (dab_q),
    .constellation   (constellation_q),
    .arrive_valid    (delay_valid_q[ARRIVAL] & is_residual),
    .arrive_pilot    (delay_flags_q[ARRIVAL][4]),
    .arrive_inverted (delay_flags_q[ARRIVAL][3]),
    .arrive_data     (delay_flags_q[ARRIVAL][2]),
    .arrive_fraction (delay_flags_q[ARRIVAL][1:0]),
    .buffer_word     (buffer_word_q),
    .near_re         (near_re_q),
    .near_im         (near_im_q),
    .far_re          (far_re_q),
    .far_im          (far_im_q),
    .product_next    (product_next),
    .product_valid   (product_valid),
    .product         (product),
    .power_valid     (power_valid),
    .power_term      (power_term)
  );

  // Products go back in carrier order, starting at the bin of carrier 0. The
  // DAB order skips bin 0, which lies between the two halves.
  logic [10:0] write_bin_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_bin_q <= BIN_OF_CARRIER_0;
    end else if (state_q == IDLE) begin
      write_bin_q <= dab_mode ? DAB_FIRST_BIN : BIN_OF_CARRIER_0;
    end else if (product_valid) begin
      write_bin_q <= write_bin_q + 11'd1 + 11'(dab_q && write_bin_q == 11'd2047);
    end
  end

  // The 512 DAB bins without a carrier are cleared in cycles without a
  // product: bin 0 first, then bins 769 to 1,279. The next cycle's product
  // flag is taken from the stage before it.
  logic [9:0]  zero_count_q;
  logic        zero_write_q;
  logic [10:0] zero_bin;

  assign zero_bin = zero_count_q == 10'd0 ? 11'd0 : DAB_LAST_BIN + 11'(zero_count_q);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      zero_count_q <= '0;
      zero_write_q <= 1'b0;
    end else if (state_q == IDLE) begin
      zero_count_q <= '0;
      zero_write_q <= 1'b0;
    end else begin
      zero_write_q <= dab_q && is_residual && !product_next
                   && zero_count_q + 10'(zero_write_q) != DAB_UNUSED_BINS;
      if (zero_write_q) begin
        zero_count_q <= zero_count_q + 10'd1;
      end
    end
  end

  assign buffer_write_enable  = product_valid | zero_write_q;
  assign buffer_write_address = bit_reverse(zero_write_q ? zero_bin : write_bin_q);
  assign buffer_write_data    = zero_write_q ? 32'd0 : {{LABEL_WIDTH{1'b0}}, product};
  assign last_product         = product_valid & (write_bin_q == (dab_q ? DAB_LAST_BIN : LAST_BIN));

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

  // Tap values arrive with the raw buffer word and are registered beside it
  logic [4:0]                  update_index_q;
  logic signed [TAP_WIDTH-1:0] tap_i_q;
  logic signed [TAP_WIDTH-1:0] tap_q_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_index_q <= '0;
      tap_i_q        <= '0;
      tap_q_q        <= '0;
    end else begin
      update_index_q <= tap_read_index_q - 5'd1;
      tap_i_q        <= tap_read_i;
      tap_q_q        <= tap_read_q;
    end
  end

  adapt_tap_update u_tap_update (
    .clk              (clk),
    .rst_n            (rst_n),
    .mu               (mu_q),
    .update_valid     (delay_valid_q[ARRIVAL] & ~is_residual),
    .update_index     (update_index_q),
    .correlation_word (buffer_word_q),
    .tap_i            (tap_i_q),
    .tap_q            (tap_q_q),
    .tap_write_enable (tap_write_enable),
    .tap_write_index  (tap_write_index),
    .tap_write_i      (tap_write_i),
    .tap_write_q      (tap_write_q)
  );

  assign last_tap_write = tap_write_enable & (tap_write_index == LAST_TAP);

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------
  // No read of the channel memory outside the residual pass, so the clock
  // can stop with the request low
  read_only_in_pass : assert property (@(posedge clk) disable iff (!rst_n)
    !channel_read_enable || is_residual);

endmodule
