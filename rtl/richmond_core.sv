// =============================================================================
// richmond_core.sv    Core of the gap-filler baseband
// =============================================================================

module richmond_core
  import richmond_pkg::*;
(
  input  logic        core_clk,
  input  logic        adc_clk,
  input  logic        conv_clk,
  input  logic        spi_clk,
  input  logic        rst_n,
  input  logic        core_rst_n,
  input  logic        datapath_rst_n,
  input  logic        adc_rst_n,
  input  logic        conv_rst_n,
  output logic        soft_core_reset,
  output logic        soft_adc_reset,
  output logic        soft_dac_reset,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,
  input  logic [11:0] adc_d,
  output logic [11:0] dac_d,
  output logic        dac_dci,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  output logic        spi_miso_enable,
  output logic        irq_n,
  output logic        afc_out
);

  // ---------------------------------------------------------------------------
  // Configuration and status
  // ---------------------------------------------------------------------------
  logic                          cfg_dab;
  logic [1:0]                    cfg_guard;
  logic [1:0]                    cfg_constellation;
  logic [2:0]                    cfg_code_rate;
  logic                          cfg_dc_enable;
  logic                          cfg_adapt_enable;
  logic                          cfg_acquire;
  logic [GAIN_WIDTH-1:0]         cfg_tx_gain;
  logic [4:0]                    cfg_bulk_delay;
  logic [3:0]                    cfg_mu;
  logic [4:0]                    cfg_tap_select;

  logic                          locked;
  logic                          lock_event;
  logic                          unlock_event;
  logic signed [15:0]            frequency_error;
  logic [31:0]                   residual_power;
  logic [15:0]                   symbol_cycles_last;
  logic [15:0]                   symbol_cycles_max;
  logic [15:0]                   symbol_count;
  logic [31:0]                   tap_monitor_value;

  // ---------------------------------------------------------------------------
  // Repeat path signals
  // ---------------------------------------------------------------------------
  logic                          adc_sample_valid;
  logic signed [SAMPLE_WIDTH-1:0] adc_sample_i;
  logic signed [SAMPLE_WIDTH-1:0] adc_sample_q;

  logic                          in_fifo_valid;
  logic [2*SAMPLE_WIDTH-1:0]     in_fifo_data;
  logic                          in_rearm_toggle;

  logic                          decimator_in_valid;
  logic signed [SAMPLE_WIDTH-1:0] decimator_in_i;
  logic signed [SAMPLE_WIDTH-1:0] decimator_in_q;
  logic                          decimator_valid;
  logic signed [SAMPLE_WIDTH-1:0] decimator_i;
  logic signed [SAMPLE_WIDTH-1:0] decimator_q;

  logic                          canceller_in_valid;
  logic signed [SAMPLE_WIDTH-1:0] canceller_in_i;
  logic signed [SAMPLE_WIDTH-1:0] canceller_in_q;
  logic                          cancel_valid;
  logic signed [SAMPLE_WIDTH-1:0] cancel_i;
  logic signed [SAMPLE_WIDTH-1:0] cancel_q;
  logic                          tx_valid;
  logic signed [SAMPLE_WIDTH-1:0] tx_i;
  logic signed [SAMPLE_WIDTH-1:0] tx_q;

  logic                          interpolator_valid;
  logic signed [SAMPLE_WIDTH-1:0] interpolator_i;
  logic signed [SAMPLE_WIDTH-1:0] interpolator_q;

  logic                          out_fifo_write;
  logic [2*SAMPLE_WIDTH-1:0]     out_fifo_data;
  logic                          out_fifo_request;
  logic                          out_fifo_valid;
  logic [2*SAMPLE_WIDTH-1:0]     out_fifo_read_data;
  logic                          out_rearm_toggle_conv;
  logic                          out_rearm_toggle;
  logic                          out_fifo_rearm;
  logic                          transmit_flush;
  logic [3:0]                    transmit_flush_q;
  logic                          interpolator_clear;

  logic                          capture_valid;
  logic signed [SAMPLE_WIDTH-1:0] capture_i;
  logic signed [SAMPLE_WIDTH-1:0] capture_q;

  // ---------------------------------------------------------------------------
  // Decision loop signals
  // ---------------------------------------------------------------------------
  logic [1:0]                    rotation;
  logic                          symbol_boundary;
  logic [1:0]                    demod_symbol_phase;
  logic [1:0]                    adapt_symbol_phase;
  logic                          adapt_symbol_valid;

  logic                          fft_start;
  logic                          fft_inverse;
  logic                          fft_target;
  logic                          fft_busy;
  logic                          fft_done;
  logic                          fft_read_enable;
  logic [10:0]                   fft_read_address_a;
  logic [10:0]                   fft_read_address_b;
  logic [31:0]                   fft_read_data_a;
  logic [31:0]                   fft_read_data_b;
  logic                          fft_write_enable;
  logic [10:0]                   fft_write_address_a;
  logic [10:0]                   fft_write_address_b;
  logic [31:0]                   fft_write_data_a;
  logic [31:0]                   fft_write_data_b;

  logic                          capture_read_enable;
  logic [10:0]                   capture_read_address;
  logic [31:0]                   capture_read_data;
  logic                          capture_write_enable;
  logic [10:0]                   capture_write_address;
  logic [31:0]                   capture_write_data;
  logic                          demod_read_enable;
  logic [10:0]                   demod_read_address;
  logic [31:0]                   demod_read_data;

  logic                          label_write_enable;
  logic [10:0]                   label_write_address;
  logic [LABEL_WIDTH-1:0]        label_write_mask;
  logic [LABEL_WIDTH-1:0]        label_write_bits;
  logic                          label_write_ready;
  logic                          regen_label_write_enable;
  logic [10:0]                   regen_label_write_address;
  logic [LABEL_WIDTH-1:0]        regen_label_write_mask;
  logic [LABEL_WIDTH-1:0]        regen_label_write_bits;
  logic                          dab_label_write_enable;
  logic [10:0]                   dab_label_write_address;
  logic [LABEL_WIDTH-1:0]        dab_label_write_mask;
  logic [LABEL_WIDTH-1:0]        dab_label_write_bits;

  logic                          adapt_read_enable;
  logic [10:0]                   adapt_read_address;
  logic [31:0]                   adapt_read_data;
  logic                          adapt_write_enable;
  logic [10:0]                   adapt_write_address;
  logic [31:0]                   adapt_write_data;

  logic                          soft_valid;
  logic                          soft_ready;
  logic signed [4:0]             soft_value;
  logic                          soft_first;
  logic                          soft_last;
  logic                          regen_busy;
  logic                          regen_done;

  logic                          residual_start;
  logic                          residual_done;
  logic                          lag_start;
  logic                          adapt_done;
  logic                          adapt_busy;
  logic                          channel_read_enable;
  logic [8:0]                    channel_read_address;
  logic [63:0]                   channel_read_data;
  logic [2:0]                    gain_exponent;

  logic [4:0]                    tap_read_index;
  logic signed [TAP_WIDTH-1:0]   tap_read_i;
  logic signed [TAP_WIDTH-1:0]   tap_read_q;
  logic                          tap_write_enable;
  logic [4:0]                    tap_write_index;
  logic signed [TAP_WIDTH-1:0]   tap_write_i;
  logic signed [TAP_WIDTH-1:0]   tap_write_q;
  logic                          tap_commit;

  logic                          fft_clk;
  logic                          regen_clk;
  logic                          adapt_clk;

  // Scan chains are stitched after synthesis
  assign scan_out = 8'd0;

  // ---------------------------------------------------------------------------
  // Converter input
  // ---------------------------------------------------------------------------
  adc_port u_adc_port (
    .clk          (adc_clk),
    .rst_n        (adc_rst_n),
    .adc_d        (adc_d),
    .dab_mode     (cfg_dab),
    .dc_enable    (cfg_dc_enable),
    .sample_valid (adc_sample_valid),
    .sample_i     (adc_sample_i),
    .sample_q     (adc_sample_q)
  );

  sample_fifo u_input_fifo (
    .write_clk     (adc_clk),
    .write_rst_n   (adc_rst_n),
    .write_valid   (adc_sample_valid),
    .write_data    ({adc_sample_i, adc_sample_q}),
    .read_clk      (core_clk),
    .read_rst_n    (datapath_rst_n),
    .read_request  (1'b1),
    .read_valid    (in_fifo_valid),
    .read_data     (in_fifo_data),
    .read_rearm    (),
    .rearm_toggle  (in_rearm_toggle)
  );

  // ---------------------------------------------------------------------------
  // Rate conversion and canceller
  // ---------------------------------------------------------------------------
  // DVB-T: FIFO, decimator, canceller, interpolator, FIFO; capture after the canceller.
  // DAB: FIFO, canceller, FIFO; the decimator feeds only the capture buffer.
  always_comb begin
    if (cfg_dab) begin
      decimator_in_valid = cancel_valid;
      decimator_in_i     = cancel_i;
      decimator_in_q     = cancel_q;
      canceller_in_valid = in_fifo_valid;
      canceller_in_i     = in_fifo_data[2*SAMPLE_WIDTH-1:SAMPLE_WIDTH];
      canceller_in_q     = in_fifo_data[SAMPLE_WIDTH-1:0];
      capture_valid      = decimator_valid;
      capture_i          = decimator_i;
      capture_q          = decimator_q;
      out_fifo_write     = tx_valid;
      out_fifo_data      = {tx_i, tx_q};
    end else begin
      decimator_in_valid = in_fifo_valid;
      decimator_in_i     = in_fifo_data[2*SAMPLE_WIDTH-1:SAMPLE_WIDTH];
      decimator_in_q     = in_fifo_data[SAMPLE_WIDTH-1:0];
      canceller_in_valid = decimator_valid;
      canceller_in_i     = decimator_i;
      canceller_in_q     = decimator_q;
      capture_valid      = cancel_valid;
      capture_i          = cancel_i;
      capture_q          = cancel_q;
      out_fifo_write     = interpolator_valid;
      out_fifo_data      = {interpolator_i, interpolator_q};
    end
  end

  halfband_decimator u_halfband_decimator (
    .clk       (core_clk),
    .rst_n     (datapath_rst_n),
    .in_valid  (decimator_in_valid),
    .in_i      (decimator_in_i),
    .in_q      (decimator_in_q),
    .out_valid (decimator_valid),
    .out_i     (decimator_i),
    .out_q     (decimator_q)
  );

  canceller u_canceller (
    .clk               (core_clk),
    .rst_n             (datapath_rst_n),
    .dab_mode          (cfg_dab),
    .bulk_delay        (cfg_bulk_delay),
    .tx_gain           (cfg_tx_gain),
    .flush             (transmit_flush),
    .in_valid          (canceller_in_valid),
    .in_i              (canceller_in_i),
    .in_q              (canceller_in_q),
    .cancel_valid      (cancel_valid),
    .cancel_i          (cancel_i),
    .cancel_q          (cancel_q),
    .tx_valid          (tx_valid),
    .tx_i              (tx_i),
    .tx_q              (tx_q),
    .tap_commit        (tap_commit),
    .tap_read_index    (tap_read_index),
    .tap_read_i        (tap_read_i),
    .tap_read_q        (tap_read_q),
    .tap_write_enable  (tap_write_enable),
    .tap_write_index   (tap_write_index),
    .tap_write_i       (tap_write_i),
    .tap_write_q       (tap_write_q),
    .tap_monitor_index (cfg_tap_select),
    .tap_monitor_value (tap_monitor_value)
  );

  // The clear spans the cycles in which samples scaled by the old gain can
  // still enter the interpolator after the hardware has cleared TX_GAIN.
  always_ff @(posedge core_clk or negedge datapath_rst_n) begin
    if (!datapath_rst_n) begin
      transmit_flush_q <= '0;
    end else begin
      transmit_flush_q <= {transmit_flush_q[2:0], transmit_flush};
    end
  end

  assign interpolator_clear = |transmit_flush_q;

  halfband_interpolator u_halfband_interpolator (
    .clk       (core_clk),
    .rst_n     (datapath_rst_n),
    .clear     (interpolator_clear),
    .in_valid  (tx_valid & ~cfg_dab),
    .in_i      (tx_i),
    .in_q      (tx_q),
    .out_valid (interpolator_valid),
    .out_i     (interpolator_i),
    .out_q     (interpolator_q)
  );

  // ---------------------------------------------------------------------------
  // Converter output
  // ---------------------------------------------------------------------------
  sample_fifo u_output_fifo (
    .write_clk     (core_clk),
    .write_rst_n   (datapath_rst_n),
    .write_valid   (out_fifo_write),
    .write_data    (out_fifo_data),
    .read_clk      (conv_clk),
    .read_rst_n    (conv_rst_n),
    .read_request  (out_fifo_request),
    .read_valid    (out_fifo_valid),
    .read_data     (out_fifo_read_data),
    .read_rearm    (out_fifo_rearm),
    .rearm_toggle  (out_rearm_toggle_conv)
  );

  sync_2ff u_out_rearm_sync (
    .clk      (core_clk),
    .rst_n    (core_rst_n),
    .data_in  (out_rearm_toggle_conv),
    .data_out (out_rearm_toggle)
  );

  dac_port u_dac_port (
    .clk          (conv_clk),
    .rst_n        (conv_rst_n),
    .dab_mode     (cfg_dab),
    .flush        (out_fifo_rearm),
    .fifo_request (out_fifo_request),
    .fifo_valid   (out_fifo_valid),
    .fifo_data    (out_fifo_read_data),
    .dac_d        (dac_d),
    .dac_dci      (dac_dci)
  );

  // ---------------------------------------------------------------------------
  // Clock gates
  // ---------------------------------------------------------------------------
  clock_gate u_fft_clock_gate (
    .clk       (core_clk),
    .enable    (fft_start | fft_busy),
    .scan_en   (scan_en),
    .gated_clk (fft_clk)
  );

  clock_gate u_regen_clock_gate (
    .clk       (core_clk),
    .enable    (soft_valid | regen_busy),
    .scan_en   (scan_en),
    .gated_clk (regen_clk)
  );

  clock_gate u_adapt_clock_gate (
    .clk       (core_clk),
    .enable    (residual_start | lag_start | adapt_busy),
    .scan_en   (scan_en),
    .gated_clk (adapt_clk)
  );

  // ---------------------------------------------------------------------------
  // Transform engine and symbol buffers
  // ---------------------------------------------------------------------------
  fft_engine u_fft_engine (
    .clk             (fft_clk),
    .rst_n           (datapath_rst_n),
    .start           (fft_start),
    .inverse         (fft_inverse),
    .busy            (fft_busy),
    .done            (fft_done),
    .read_enable     (fft_read_enable),
    .read_address_a  (fft_read_address_a),
    .read_address_b  (fft_read_address_b),
    .read_data_a     (fft_read_data_a),
    .read_data_b     (fft_read_data_b),
    .write_enable    (fft_write_enable),
    .write_address_a (fft_write_address_a),
    .write_address_b (fft_write_address_b),
    .write_data_a    (fft_write_data_a),
    .write_data_b    (fft_write_data_b)
  );

  // Label writes come from the regenerator in DVB-T and the demodulator in DAB
  assign label_write_enable  = cfg_dab ? dab_label_write_enable  : regen_label_write_enable;
  assign label_write_address = cfg_dab ? dab_label_write_address : regen_label_write_address;
  assign label_write_mask    = cfg_dab ? dab_label_write_mask    : regen_label_write_mask;
  assign label_write_bits    = cfg_dab ? dab_label_write_bits    : regen_label_write_bits;

  symbol_buffers u_symbol_buffers (
    .clk                   (core_clk),
    .rst_n                 (datapath_rst_n),
    .scan_en               (scan_en),
    .rotation              (rotation),
    .fft_target            (fft_target),
    .capture_read_enable   (capture_read_enable),
    .capture_read_address  (capture_read_address),
    .capture_read_data     (capture_read_data),
    .capture_write_enable  (capture_write_enable),
    .capture_write_address (capture_write_address),
    .capture_write_data    (capture_write_data),
    .fft_read_enable       (fft_read_enable),
    .fft_read_address_a    (fft_read_address_a),
    .fft_read_address_b    (fft_read_address_b),
    .fft_read_data_a       (fft_read_data_a),
    .fft_read_data_b       (fft_read_data_b),
    .fft_write_enable      (fft_write_enable),
    .fft_write_address_a   (fft_write_address_a),
    .fft_write_address_b   (fft_write_address_b),
    .fft_write_data_a      (fft_write_data_a),
    .fft_write_data_b      (fft_write_data_b),
    .demod_read_enable     (demod_read_enable),
    .demod_read_address    (demod_read_address),
    .demod_read_data       (demod_read_data),
    .label_write_enable    (label_write_enable),
    .label_write_address   (label_write_address),
    .label_write_mask      (label_write_mask),
    .label_write_bits      (label_write_bits),
    .label_write_ready     (label_write_ready),
    .adapt_read_enable     (adapt_read_enable),
    .adapt_read_address    (adapt_read_address),
    .adapt_read_data       (adapt_read_data),
    .adapt_write_enable    (adapt_write_enable),
    .adapt_write_address   (adapt_write_address),
    .adapt_write_data      (adapt_write_data)
  );

  // ---------------------------------------------------------------------------
  // Demodulator and symbol sequencer
  // ---------------------------------------------------------------------------
  demodulator u_demodulator (
    .clk                     (core_clk),
    .rst_n                   (datapath_rst_n),
    .scan_en                 (scan_en),
    .dab_mode                (cfg_dab),
    .guard                   (cfg_guard),
    .constellation           (cfg_constellation),
    .code_rate               (cfg_code_rate),
    .acquire                 (cfg_acquire),
    .adapt_enable            (cfg_adapt_enable),
    .capture_valid           (capture_valid),
    .capture_i               (capture_i),
    .capture_q               (capture_q),
    .rotation                (rotation),
    .capture_read_enable     (capture_read_enable),
    .capture_read_address    (capture_read_address),
    .capture_read_data       (capture_read_data),
    .capture_write_enable    (capture_write_enable),
    .capture_write_address   (capture_write_address),
    .capture_write_data      (capture_write_data),
    .demod_read_enable       (demod_read_enable),
    .demod_read_address      (demod_read_address),
    .demod_read_data         (demod_read_data),
    .label_write_enable      (dab_label_write_enable),
    .label_write_address     (dab_label_write_address),
    .label_write_mask        (dab_label_write_mask),
    .label_write_bits        (dab_label_write_bits),
    .label_write_ready       (label_write_ready),
    .fft_start               (fft_start),
    .fft_inverse             (fft_inverse),
    .fft_target              (fft_target),
    .fft_done                (fft_done),
    .symbol_boundary         (symbol_boundary),
    .demod_symbol_phase      (demod_symbol_phase),
    .adapt_symbol_phase      (adapt_symbol_phase),
    .adapt_symbol_valid      (adapt_symbol_valid),
    .residual_start          (residual_start),
    .residual_done           (residual_done),
    .lag_start               (lag_start),
    .adapt_done              (adapt_done),
    .channel_read_enable     (channel_read_enable),
    .channel_read_address    (channel_read_address),
    .channel_read_data       (channel_read_data),
    .gain_exponent           (gain_exponent),
    .soft_valid              (soft_valid),
    .soft_ready              (soft_ready),
    .soft_value              (soft_value),
    .soft_first              (soft_first),
    .soft_last               (soft_last),
    .regen_done              (regen_done),
    .locked                  (locked),
    .lock_event              (lock_event),
    .unlock_event            (unlock_event),
    .frequency_error         (frequency_error),
    .symbol_cycles_last      (symbol_cycles_last),
    .symbol_cycles_max       (symbol_cycles_max),
    .symbol_count            (symbol_count)
  );

  // ---------------------------------------------------------------------------
  // Regenerator
  // ---------------------------------------------------------------------------
  regenerator u_regenerator (
    .clk                 (regen_clk),
    .rst_n               (datapath_rst_n),
    .test_mode           (test_mode),
    .scan_en             (scan_en),
    .constellation       (cfg_constellation),
    .code_rate           (cfg_code_rate),
    .symbol_phase        (demod_symbol_phase),
    .soft_valid          (soft_valid & ~cfg_dab),
    .soft_ready          (soft_ready),
    .soft_value          (soft_value),
    .soft_first          (soft_first),
    .soft_last           (soft_last),
    .label_write_enable  (regen_label_write_enable),
    .label_write_address (regen_label_write_address),
    .label_write_mask    (regen_label_write_mask),
    .label_write_bits    (regen_label_write_bits),
    .label_write_ready   (label_write_ready),
    .busy                (regen_busy),
    .done                (regen_done)
  );

  // ---------------------------------------------------------------------------
  // Adaptation
  // ---------------------------------------------------------------------------
  adaptation u_adaptation (
    .clk                  (adapt_clk),
    .rst_n                (datapath_rst_n),
    .dab_mode             (cfg_dab),
    .constellation        (cfg_constellation),
    .mu                   (cfg_mu),
    .bulk_delay           (cfg_bulk_delay),
    .guard                (cfg_guard),
    .gain_exponent        (gain_exponent),
    .symbol_boundary      (symbol_boundary),
    .symbol_phase         (adapt_symbol_phase),
    .symbol_valid         (adapt_symbol_valid),
    .residual_start       (residual_start),
    .residual_done        (residual_done),
    .lag_start            (lag_start),
    .adapt_done           (adapt_done),
    .busy                 (adapt_busy),
    .buffer_read_enable   (adapt_read_enable),
    .buffer_read_address  (adapt_read_address),
    .buffer_read_data     (adapt_read_data),
    .buffer_write_enable  (adapt_write_enable),
    .buffer_write_address (adapt_write_address),
    .buffer_write_data    (adapt_write_data),
    .channel_read_enable  (channel_read_enable),
    .channel_read_address (channel_read_address),
    .channel_read_data    (channel_read_data),
    .tap_read_index       (tap_read_index),
    .tap_read_i           (tap_read_i),
    .tap_read_q           (tap_read_q),
    .tap_write_enable     (tap_write_enable),
    .tap_write_index      (tap_write_index),
    .tap_write_i          (tap_write_i),
    .tap_write_q          (tap_write_q),
    .tap_commit           (tap_commit),
    .residual_power       (residual_power)
  );

  // ---------------------------------------------------------------------------
  // Host interface
  // ---------------------------------------------------------------------------
  spi_regs u_spi_regs (
    .spi_clk            (spi_clk),
    .spi_cs_n           (spi_cs_n),
    .spi_mosi           (spi_mosi),
    .spi_miso           (spi_miso),
    .spi_miso_enable    (spi_miso_enable),
    .rst_n              (rst_n),
    .test_mode          (test_mode),
    .clk                (core_clk),
    .core_rst_n         (core_rst_n),
    .soft_core_reset    (soft_core_reset),
    .soft_adc_reset     (soft_adc_reset),
    .soft_dac_reset     (soft_dac_reset),
    .cfg_dab            (cfg_dab),
    .cfg_guard          (cfg_guard),
    .cfg_constellation  (cfg_constellation),
    .cfg_code_rate      (cfg_code_rate),
    .cfg_dc_enable      (cfg_dc_enable),
    .cfg_adapt_enable   (cfg_adapt_enable),
    .cfg_acquire        (cfg_acquire),
    .cfg_tx_gain        (cfg_tx_gain),
    .cfg_bulk_delay     (cfg_bulk_delay),
    .cfg_mu             (cfg_mu),
    .cfg_tap_select     (cfg_tap_select),
    .locked             (locked),
    .lock_event         (lock_event),
    .unlock_event       (unlock_event),
    .frequency_error    (frequency_error),
    .residual_power     (residual_power),
    .symbol_cycles_last (symbol_cycles_last),
    .symbol_cycles_max  (symbol_cycles_max),
    .symbol_count       (symbol_count),
    .tap_monitor_value  (tap_monitor_value),
    .tap_commit         (tap_commit),
    .in_rearm_toggle    (in_rearm_toggle),
    .out_rearm_toggle   (out_rearm_toggle),
    .transmit_flush     (transmit_flush),
    .irq_n              (irq_n)
  );

  afc_modulator u_afc_modulator (
    .clk             (core_clk),
    .rst_n           (datapath_rst_n),
    .frequency_error (frequency_error),
    .afc_out         (afc_out)
  );

endmodule
