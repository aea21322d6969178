// =============================================================================
// demod_sequencer.sv    Buffer rotation, transform schedule and lock state
// =============================================================================

module demod_sequencer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        dab_mode,
  input  logic        acquire,
  input  logic        adapt_enable,

  input  logic        symbol_end,
  input  logic [6:0]  symbol_end_frame_index,
  input  logic        timing_lost,

  output logic [1:0]  rotation,
  output logic        symbol_boundary,
  output logic [1:0]  demod_symbol_phase,
  output logic [1:0]  adapt_symbol_phase,
  output logic        adapt_symbol_valid,

  output logic        fft_start,
  output logic        fft_inverse,
  output logic        fft_target,
  input  logic        fft_done,
  output logic        residual_start,
  input  logic        residual_done,
  output logic        residual_active,
  output logic        lag_start,
  input  logic        adapt_done,

  output logic        search_start,
  input  logic        search_done,
  input  logic [1:0]  search_phase,
  output logic        pilot_start,
  input  logic        pilot_done,
  output logic        data_start,
  output logic        dqpsk_start,
  output logic        dqpsk_reference,
  output logic        dqpsk_parity,
  output logic        dqpsk_contributes,
  input  logic        dqpsk_done,
  input  logic        regen_done,

  output logic        locked,
  output logic        lock_event,
  output logic        unlock_event,
  output logic [15:0] symbol_cycles_last,
  output logic [15:0] symbol_cycles_max,
  output logic [15:0] symbol_count
);

  // ---------------------------------------------------------------------------
  // Symbol tags of the capture, demodulate and adapt buffers
  // ---------------------------------------------------------------------------
  logic [1:0] capture_phase;
  logic       demod_valid;
  logic [6:0] demod_frame_index;
  logic       labelled;
  logic       reference_valid;
  logic [2:0] pilot_passes;

  // ---------------------------------------------------------------------------
  // Period steps
  // ---------------------------------------------------------------------------
  typedef enum logic [2:0] {
    PASS_IDLE,
    PASS_WAIT,
    PASS_SEARCH,
    PASS_PILOT,
    PASS_CARRIERS,
    PASS_DONE
  } pass_state_t;

  pass_state_t pass_state;

  logic        forward_running;
  logic        forward_finished;
  logic        inverse_started;
  logic        inverse_running;
  logic        lag_running;
  logic        regen_expected;
  logic        data_wanted;
  logic        steps_open;
  logic [15:0] period_cycles;
  logic [15:0] last_step_end;
  logic        measuring;
  logic        boundary;
  logic        step_end;

  assign boundary    = symbol_end;
  assign data_wanted = !dab_mode && demod_symbol_phase[0] == 1'b0 && pilot_passes >= 3'd3;
  assign steps_open  = forward_running || !forward_finished && demod_valid
                    || residual_active || inverse_running || lag_running
                    || pass_state != PASS_IDLE && pass_state != PASS_DONE
                    || regen_expected
                    || adapt_symbol_valid && !inverse_started;
  assign step_end    = fft_done || residual_done || adapt_done || regen_done || dqpsk_done
                    || pilot_done && pass_state == PASS_PILOT && !data_wanted;

  // ---------------------------------------------------------------------------
  // Rotation and tags
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rotation           <= '0;
      symbol_boundary    <= 1'b0;
      capture_phase      <= '0;
      demod_symbol_phase <= '0;
      adapt_symbol_phase <= '0;
      demod_valid        <= 1'b0;
      demod_frame_index  <= '0;
    end else begin
      symbol_boundary <= boundary;
      if (acquire || timing_lost) begin
        demod_valid <= 1'b0;
      end else if (boundary) begin
        rotation           <= rotation == 2'd2 ? 2'd0 : rotation + 2'd1;
        adapt_symbol_phase <= demod_symbol_phase;
        demod_symbol_phase <= capture_phase;
        capture_phase      <= capture_phase + 2'd1;
        demod_valid        <= 1'b1;
        demod_frame_index  <= symbol_end_frame_index;
      end else if (search_done) begin
        demod_symbol_phase <= search_phase;
        capture_phase      <= search_phase + 2'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      adapt_symbol_valid <= 1'b0;
    end else if (acquire || timing_lost) begin
      adapt_symbol_valid <= 1'b0;
    end else if (boundary) begin
      adapt_symbol_valid <= locked && adapt_enable && labelled && demod_valid;
    end
  end

  // ---------------------------------------------------------------------------
  // Transforms, residual and lag steps
  // ---------------------------------------------------------------------------
  logic forward_wanted;

  assign forward_wanted = demod_valid && !(dab_mode && demod_frame_index == 7'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fft_start        <= 1'b0;
      fft_inverse      <= 1'b0;
      fft_target       <= 1'b0;
      forward_running  <= 1'b0;
      forward_finished <= 1'b0;
      inverse_started  <= 1'b0;
      inverse_running  <= 1'b0;
      residual_start   <= 1'b0;
      residual_active  <= 1'b0;
      lag_start        <= 1'b0;
      lag_running      <= 1'b0;
    end else begin
      fft_start      <= 1'b0;
      residual_start <= 1'b0;
      lag_start      <= 1'b0;
      if (symbol_boundary) begin
        forward_finished <= 1'b0;
        inverse_started  <= 1'b0;
        if (forward_wanted) begin
          fft_start       <= 1'b1;
          fft_inverse     <= 1'b0;
          fft_target      <= 1'b0;
          forward_running <= 1'b1;
        end
        if (adapt_symbol_valid) begin
          residual_start  <= 1'b1;
          residual_active <= 1'b1;
        end
      end else begin
        if (fft_done && forward_running) begin
          forward_running  <= 1'b0;
          forward_finished <= 1'b1;
        end
        if (fft_done && inverse_running) begin
          inverse_running <= 1'b0;
          lag_start       <= 1'b1;
          lag_running     <= 1'b1;
        end
        if (residual_done) begin
          residual_active <= 1'b0;
        end
        if (adapt_done) begin
          lag_running <= 1'b0;
        end
        // Inverse transform once the forward transform and the residual pass are over
        if (adapt_symbol_valid && forward_finished && !residual_active && !inverse_started
            && !forward_running && !fft_start) begin
          fft_start       <= 1'b1;
          fft_inverse     <= 1'b1;
          fft_target      <= 1'b1;
          inverse_started <= 1'b1;
          inverse_running <= 1'b1;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Demodulator passes on the demodulate buffer
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_state        <= PASS_IDLE;
      search_start      <= 1'b0;
      pilot_start       <= 1'b0;
      data_start        <= 1'b0;
      dqpsk_start       <= 1'b0;
      dqpsk_reference   <= 1'b0;
      dqpsk_parity      <= 1'b0;
      dqpsk_contributes <= 1'b0;
      regen_expected    <= 1'b0;
      labelled          <= 1'b0;
      locked            <= 1'b0;
      lock_event        <= 1'b0;
      unlock_event      <= 1'b0;
      reference_valid   <= 1'b0;
      pilot_passes      <= '0;
    end else begin
      search_start <= 1'b0;
      pilot_start  <= 1'b0;
      data_start   <= 1'b0;
      dqpsk_start  <= 1'b0;
      lock_event   <= 1'b0;
      unlock_event <= 1'b0;

      if (acquire || timing_lost) begin
        pass_state       <= PASS_IDLE;
        regen_expected   <= 1'b0;
        labelled         <= 1'b0;
        locked           <= 1'b0;
        unlock_event     <= locked;
        reference_valid  <= 1'b0;
        dqpsk_parity     <= 1'b0;
        pilot_passes     <= '0;
      end else if (symbol_boundary) begin
        pass_state       <= forward_wanted ? PASS_WAIT : PASS_IDLE;
        regen_expected   <= 1'b0;
        labelled         <= 1'b0;
      end else begin
        if (regen_done) begin
          regen_expected <= 1'b0;
          labelled       <= 1'b1;
        end
        // Parity f of the symbol now held in the channel memory
        if (dqpsk_done) begin
          labelled     <= dqpsk_contributes;
          dqpsk_parity <= !dqpsk_reference && !dqpsk_parity;
          if (dqpsk_reference) begin
            reference_valid <= 1'b1;
          end
        end

        case (pass_state)
          // The channel memory is lent to the residual pass until it is done
          PASS_WAIT: begin
            if (forward_finished && !residual_active) begin
              if (!locked) begin
                pass_state   <= PASS_SEARCH;
                search_start <= 1'b1;
              end else if (dab_mode) begin
                pass_state        <= PASS_CARRIERS;
                dqpsk_start       <= 1'b1;
                dqpsk_reference   <= demod_frame_index == 7'd1;
                dqpsk_contributes <= reference_valid && demod_frame_index >= 7'd2;
              end else begin
                pass_state  <= PASS_PILOT;
                pilot_start <= 1'b1;
              end
            end
          end

          PASS_SEARCH: begin
            if (search_done) begin
              locked     <= 1'b1;
              lock_event <= 1'b1;
              if (dab_mode) begin
                pass_state        <= PASS_CARRIERS;
                dqpsk_start       <= 1'b1;
                dqpsk_reference   <= demod_frame_index == 7'd1;
                dqpsk_contributes <= 1'b0;
              end else begin
                pass_state  <= PASS_PILOT;
                pilot_start <= 1'b1;
              end
            end
          end

          PASS_PILOT: begin
            if (pilot_done) begin
              pilot_passes <= pilot_passes == 3'd4 ? 3'd4 : pilot_passes + 3'd1;
              if (data_wanted) begin
                pass_state     <= PASS_CARRIERS;
                data_start     <= 1'b1;
                regen_expected <= 1'b1;
              end else begin
                pass_state <= PASS_DONE;
              end
            end
          end

          PASS_CARRIERS: begin
            if (dab_mode ? dqpsk_done : regen_done) begin
              pass_state <= PASS_DONE;
            end
          end

          default: ;
        endcase
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Busiest-symbol measurement
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      period_cycles      <= '0;
      last_step_end      <= '0;
      measuring          <= 1'b0;
      symbol_cycles_last <= '0;
      symbol_cycles_max  <= '0;
    end else if (symbol_boundary) begin
      // Steps still open at the next boundary are an overrun
      if (measuring && steps_open) begin
        symbol_cycles_last <= 16'hffff;
        symbol_cycles_max  <= 16'hffff;
      end
      period_cycles <= 16'd1;
      last_step_end <= '0;
      measuring     <= forward_wanted;
    end else if (measuring) begin
      period_cycles <= period_cycles == 16'hffff ? period_cycles : period_cycles + 16'd1;
      if (step_end) begin
        last_step_end <= period_cycles;
      end
      if (!steps_open && !step_end && !fft_start && !residual_start && !lag_start
          && !search_start && !pilot_start && !data_start && !dqpsk_start) begin
        measuring          <= 1'b0;
        symbol_cycles_last <= last_step_end;
        if (last_step_end > symbol_cycles_max) begin
          symbol_cycles_max <= last_step_end;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      symbol_count <= '0;
    end else if (lock_event || acquire || timing_lost) begin
      symbol_count <= '0;
    end else if (symbol_boundary && locked && symbol_count != 16'hffff) begin
      symbol_count <= symbol_count + 16'd1;
    end
  end

endmodule
