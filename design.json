{
 "top": "richmond_chip",
 "files": [
  "rtl/richmond_pkg.sv",
  "rtl/halfband_coefficients_pkg.sv",
  "rtl/viterbi_pkg.sv",
  "rtl/adapt_residual.sv",
  "rtl/adapt_tap_update.sv",
  "rtl/adaptation.sv",
  "rtl/adc_port.sv",
  "rtl/afc_modulator.sv",
  "rtl/canceller.sv",
  "rtl/canceller_mac.sv",
  "rtl/carrier_map.sv",
  "rtl/channel_filter.sv",
  "rtl/clock_gate.sv",
  "rtl/clock_mux.sv",
  "rtl/dac_port.sv",
  "rtl/demod_capture.sv",
  "rtl/demod_carrier_pass.sv",
  "rtl/demod_channel_estimator.sv",
  "rtl/demod_dqpsk.sv",
  "rtl/demod_equalizer.sv",
  "rtl/demod_position.sv",
  "rtl/demod_sequencer.sv",
  "rtl/demod_soft_demapper.sv",
  "rtl/demodulator.sv",
  "rtl/fft_butterfly.sv",
  "rtl/fft_engine.sv",
  "rtl/fft_multiplier.sv",
  "rtl/fft_twiddle.sv",
  "rtl/fft_twiddle_rom.sv",
  "rtl/halfband_decimator.sv",
  "rtl/halfband_interpolator.sv",
  "rtl/regen_depuncture.sv",
  "rtl/regen_encoder.sv",
  "rtl/regen_label_writer.sv",
  "rtl/regenerator.sv",
  "rtl/reset_sync.sv",
  "rtl/richmond_chip.sv",
  "rtl/richmond_core.sv",
  "rtl/sample_fifo.sv",
  "rtl/spi_regs.sv",
  "rtl/spi_slave.sv",
  "rtl/sram_1p_256x64.sv",
  "rtl/sram_1p_512x64.sv",
  "rtl/sram_2p_1024x32.sv",
  "rtl/symbol_buffers.sv",
  "rtl/sync_2ff.sv",
  "rtl/viterbi_acs_array.sv",
  "rtl/viterbi_best_state.sv",
  "rtl/viterbi_branch_metric.sv",
  "rtl/viterbi_decoder.sv",
  "rtl/viterbi_reorder.sv",
  "rtl/viterbi_traceback.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "core_clk",
   "period_ns": 9.4,
   "target_ns": 9.4
  },
  {
   "port": "adc_dco",
   "period_ns": 27.34375,
   "target_ns": 27.34375
  },
  {
   "port": "conv_clk",
   "period_ns": 13.671875,
   "target_ns": 13.671875
  },
  {
   "port": "spi_sck",
   "period_ns": 100.0,
   "target_ns": 100.0
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "bench": {
  "top": "richmond_tb",
  "files": [
   "tb/tb_window_pkg.sv", "tb/tb_spi_host.sv",
   "tb/tb_adc_source.sv",
   "tb/tb_dac_sink.sv",
   "tb/richmond_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=dab",
   "+test=guard32",
   "+test=rate56",
   "+test=feedback",
   "+test=resets",
   "+test=resets +standard=dab",
   "+test=reset_sweep",
   "+test=reset_sweep +standard=dab",
   "+test=adc_stop",
   "+test=adc_stop +standard=dab",
   "+test=spi"
  ]
 },
 "spec": "doc/specification.rst",
 "model": "model/receiver.py",
 "macros": [
  "RM_IHPSG13_2P_1024x32_c2_bm_bist",
  "RM_IHPSG13_1P_512x64_c2_bm_bist",
  "RM_IHPSG13_1P_256x64_c2_bm_bist"
 ],
 "platform": "ihp-sg13g2",
 "flow": {
  "config": "flow/config.mk",
  "sdc": [
   "flow/richmond_chip_func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_max_symbol_cycles",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
