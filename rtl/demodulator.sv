// =============================================================================
// demodulator.sv    Demodulator and symbol sequencer
// =============================================================================

module demodulator
  import richmond_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    dab_mode,
  input  logic [1:0]              guard,
  input  logic [1:0]              constellation,
  input  logic [2:0]              code_rate,
  input  logic                    acquire,
  input  logic                    adapt_enable,

  input  logic                    capture_valid,
  input  logic signed [SAMPLE_WIDTH-1:0] capture_i,
  input  logic signed [SAMPLE_WIDTH-1:0] capture_q,

  output logic [1:0]              rotation,
  output logic                    capture_read_enable,
  output logic [10:0]             capture_read_address,
  input  logic [31:0]             capture_read_data,
  output logic                    capture_write_enable,
  output logic [10:0]             capture_write_address,
  output logic [31:0]             capture_write_data,
  output logic                    demod_read_enable,
  output logic [10:0]             demod_read_address,
  input  logic [31:0]             demod_read_data,
  output logic                    label_write_enable,
  output logic [10:0]             label_write_address,
  output logic [LABEL_WIDTH-1:0]  label_write_mask,
  output logic [LABEL_WIDTH-1:0]  label_write_bits,
  input  logic                    label_write_ready,

  output logic                    fft_start,
  output logic                    fft_inverse,
  output logic                    fft_target,
  input  logic                    fft_done,
  output logic                    symbol_boundary,
  output logic [1:0]              demod_symbol_phase,
  output logic [1:0]              adapt_symbol_phase,
  output logic                    adapt_symbol_valid,
  output logic                    residual_start,
  input  logic                    residual_done,
  output logic                    lag_start,
  input  logic                    adapt_done,
  input  logic                    channel_read_enable,
  input  logic [8:0]              channel_read_address,
  output logic [63:0]             channel_read_data,
  output logic [2:0]              gain_exponent,

  output logic                    soft_valid,
  input  logic                    soft_ready,
  output logic signed [4:0]       soft_value,
  output logic                    soft_first,
  output logic                    soft_last,
  input  logic                    regen_done,

  output logic                    locked,
  output logic                    lock_event,
  output logic                    unlock_event,
  output logic signed [15:0]      frequency_error,
  output logic [15:0]             symbol_cycles_last,
  output logic [15:0]             symbol_cycles_max,
  output logic [15:0]             symbol_count
);

  // ---------------------------------------------------------------------------
  // Configuration, registered on arrival
  // ---------------------------------------------------------------------------
  // The register file lies across the die, so its bits start here at a local
  // register. A change takes effect one cycle later.
  logic       dab_q;
  logic [1:0] guard_q;
  logic [1:0] constellation_q;
  logic       acquire_q;
  logic       adapt_enable_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dab_q           <= 1'b0;
      guard_q         <= '0;
      constellation_q <= '0;
      acquire_q       <= 1'b0;
      adapt_enable_q  <= 1'b0;
    end else begin
      dab_q           <= dab_mode;
      guard_q         <= guard;
      constellation_q <= constellation;
      acquire_q       <= acquire;
      adapt_enable_q  <= adapt_enable;
    end
  end

  // ---------------------------------------------------------------------------
  // Capture writer and guard correlator
  // ---------------------------------------------------------------------------
  logic       symbol_end;
  logic [6:0] symbol_end_frame_index;
  logic       timing_lost;

  demod_capture u_capture (
    .clk                    (clk),
    .rst_n                  (rst_n),
    .dab_mode               (dab_q),
    .guard                  (guard_q),
    .acquire                (acquire_q),
    .capture_valid          (capture_valid),
    .capture_i              (capture_i),
    .capture_q              (capture_q),
    .capture_read_enable    (capture_read_enable),
    .capture_read_address   (capture_read_address),
    .capture_read_data      (capture_read_data),
    .capture_write_enable   (capture_write_enable),
    .capture_write_address  (capture_write_address),
    .capture_write_data     (capture_write_data),
    .symbol_end             (symbol_end),
    .symbol_end_frame_index (symbol_end_frame_index),
    .timing_lost            (timing_lost),
    .frequency_error        (frequency_error)
  );

  // ---------------------------------------------------------------------------
  // Symbol sequencer
  // ---------------------------------------------------------------------------
  logic       residual_active;
  logic       search_start;
  logic       search_done;
  logic [1:0] search_phase;
  logic       pilot_start;
  logic       pilot_done;
  logic       data_start;
  logic       dqpsk_start;
  logic       dqpsk_reference;
  logic       dqpsk_parity;
  logic       dqpsk_contributes;
  logic       dqpsk_done;

  demod_sequencer u_sequencer (
    .clk                    (clk),
    .rst_n                  (rst_n),
    .dab_mode               (dab_q),
    .acquire                (acquire_q),
    .adapt_enable           (adapt_enable_q),
    .symbol_end             (symbol_end),
    .symbol_end_frame_index (symbol_end_frame_index),
    .timing_lost            (timing_lost),
    .rotation               (rotation),
    .symbol_boundary        (symbol_boundary),
    .demod_symbol_phase     (demod_symbol_phase),
    .adapt_symbol_phase     (adapt_symbol_phase),
    .adapt_symbol_valid     (adapt_symbol_valid),
    .fft_start              (fft_start),
    .fft_inverse            (fft_inverse),
    .fft_target             (fft_target),
    .fft_done               (fft_done),
    .residual_start         (residual_start),
    .residual_done          (residual_done),
    .residual_active        (residual_active),
    .lag_start              (lag_start),
    .adapt_done             (adapt_done),
    .search_start           (search_start),
    .search_done            (search_done),
    .search_phase           (search_phase),
    .pilot_start            (pilot_start),
    .pilot_done             (pilot_done),
    .data_start             (data_start),
    .dqpsk_start            (dqpsk_start),
    .dqpsk_reference        (dqpsk_reference),
    .dqpsk_parity           (dqpsk_parity),
    .dqpsk_contributes      (dqpsk_contributes),
    .dqpsk_done             (dqpsk_done),
    .regen_done             (regen_done),
    .locked                 (locked),
    .lock_event             (lock_event),
    .unlock_event           (unlock_event),
    .symbol_cycles_last     (symbol_cycles_last),
    .symbol_cycles_max      (symbol_cycles_max),
    .symbol_count           (symbol_count)
  );

  // ---------------------------------------------------------------------------
  // Buffer read data, registered on arrival
  // ---------------------------------------------------------------------------
  // With the request register above, both passes see their data
  // READ_LATENCY + 2 cycles after they issue a read.
  logic [31:0] read_data_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_data_q <= '0;
    end else begin
      read_data_q <= demod_read_data;
    end
  end

  // ---------------------------------------------------------------------------
  // Pilot channel estimator
  // ---------------------------------------------------------------------------
  logic        pilot_read_enable;
  logic [10:0] pilot_read_address;
  logic        pilot_channel_write;
  logic [8:0]  pilot_channel_address;
  logic [63:0] pilot_channel_data;
  logic [63:0] pilot_channel_mask;

  demod_channel_estimator u_channel_estimator (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .dab_mode              (dab_q),
    .symbol_phase          (demod_symbol_phase),
    .search_start          (search_start),
    .search_done           (search_done),
    .search_phase          (search_phase),
    .gain_exponent         (gain_exponent),
    .pilot_start           (pilot_start),
    .pilot_done            (pilot_done),
    .read_enable           (pilot_read_enable),
    .read_address          (pilot_read_address),
    .read_data             (read_data_q),
    .channel_write_enable  (pilot_channel_write),
    .channel_write_address (pilot_channel_address),
    .channel_write_data    (pilot_channel_data),
    .channel_write_mask    (pilot_channel_mask)
  );

  // ---------------------------------------------------------------------------
  // Data pass and DAB carrier pass
  // ---------------------------------------------------------------------------
  logic        carrier_read_enable;
  logic [10:0] carrier_read_address;
  logic        carrier_channel_enable;
  logic        carrier_channel_write;
  logic [8:0]  carrier_channel_address;
  logic [63:0] carrier_channel_data;
  logic [63:0] carrier_channel_mask;
  logic [63:0] channel_data;

  demod_carrier_pass u_carrier_pass (
    .clk                 (clk),
    .rst_n               (rst_n),
    .dab_mode            (dab_q),
    .constellation       (constellation_q),
    .symbol_phase        (demod_symbol_phase),
    .gain_exponent       (gain_exponent),
    .cancel              (symbol_boundary),
    .data_start          (data_start),
    .dqpsk_start         (dqpsk_start),
    .dqpsk_reference     (dqpsk_reference),
    .dqpsk_parity        (dqpsk_parity),
    .dqpsk_contributes   (dqpsk_contributes),
    .dqpsk_done          (dqpsk_done),
    .read_enable         (carrier_read_enable),
    .read_address        (carrier_read_address),
    .read_data           (read_data_q),
    .channel_enable      (carrier_channel_enable),
    .channel_write       (carrier_channel_write),
    .channel_address     (carrier_channel_address),
    .channel_write_data  (carrier_channel_data),
    .channel_write_mask  (carrier_channel_mask),
    .channel_read_data   (channel_data),
    .soft_valid          (soft_valid),
    .soft_ready          (soft_ready),
    .soft_value          (soft_value),
    .soft_first          (soft_first),
    .soft_last           (soft_last),
    .label_write_enable  (label_write_enable),
    .label_write_address (label_write_address),
    .label_write_mask    (label_write_mask),
    .label_write_bits    (label_write_bits),
    .label_write_ready   (label_write_ready)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      demod_read_enable  <= 1'b0;
      demod_read_address <= '0;
    end else begin
      demod_read_enable  <= pilot_read_enable || carrier_read_enable;
      demod_read_address <= pilot_read_enable ? pilot_read_address : carrier_read_address;
    end
  end

  // ---------------------------------------------------------------------------
  // Channel memory
  // ---------------------------------------------------------------------------
  // The passes run only after residual_done, so the adaptation unit owns the
  // port alone between residual_start and residual_done.
  logic        memory_enable;
  logic        memory_write;
  logic [8:0]  memory_address;
  logic [63:0] memory_write_data;
  logic [63:0] memory_write_mask;
  logic [63:0] memory_read_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      memory_enable     <= 1'b0;
      memory_write      <= 1'b0;
      memory_address    <= '0;
      memory_write_data <= '0;
      memory_write_mask <= '0;
    end else if (residual_active) begin
      memory_enable     <= channel_read_enable;
      memory_write      <= 1'b0;
      memory_address    <= channel_read_address;
    end else if (pilot_channel_write) begin
      memory_enable     <= 1'b1;
      memory_write      <= 1'b1;
      memory_address    <= pilot_channel_address;
      memory_write_data <= pilot_channel_data;
      memory_write_mask <= pilot_channel_mask;
    end else begin
      memory_enable     <= carrier_channel_enable;
      memory_write      <= carrier_channel_write;
      memory_address    <= carrier_channel_address;
      memory_write_data <= carrier_channel_data;
      memory_write_mask <= carrier_channel_mask;
    end
  end

  sram_1p_512x64 u_channel_memory (
    .clk          (clk),
    .scan_en      (scan_en),
    .enable       (memory_enable),
    .write_enable (memory_write),
    .address      (memory_address),
    .write_data   (memory_write_data),
    .write_mask   (memory_write_mask),
    .read_data    (memory_read_data)
  );

  // Read data is loaded only after a read, so it holds across later writes
  logic read_returned;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_returned <= 1'b0;
      channel_data  <= '0;
    end else begin
      read_returned <= memory_enable && !memory_write;
      if (read_returned) begin
        channel_data <= memory_read_data;
      end
    end
  end

  assign channel_read_data = channel_data;

  // One requester at a time on the buffer read port and the channel memory
  one_buffer_reader : assert property (@(posedge clk) disable iff (!rst_n)
    !(pilot_read_enable && carrier_read_enable));
  memory_not_shared : assert property (@(posedge clk) disable iff (!rst_n)
    !(residual_active && (pilot_channel_write || carrier_channel_enable)));

endmodule
