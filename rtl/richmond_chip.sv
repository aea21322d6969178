// =============================================================================
// richmond_chip.sv    Chip top with pads, test clocks and resets
// =============================================================================

module richmond_chip (
  input  logic [11:0] adc_d,
  input  logic        adc_dco,
  output logic [11:0] dac_d,
  output logic        dac_dci,
  input  logic        conv_clk,
  input  logic        spi_sck,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  output logic        irq_n,
  output logic        afc_out,
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  logic [11:0] adc_d_core;
  logic        adc_dco_core;
  logic [11:0] dac_d_core;
  logic        dac_dci_core;
  logic        conv_clk_core;
  logic        spi_sck_core;
  logic        spi_cs_n_core;
  logic        spi_mosi_core;
  logic        spi_miso_core;
  logic        spi_miso_enable;
  logic        irq_n_core;
  logic        afc_out_core;
  logic        core_clk_core;
  logic        rst_n_core;
  logic        test_mode_core;
  logic        scan_en_core;
  logic [7:0]  scan_in_core;
  logic [7:0]  scan_out_core;

  logic        adc_clk;
  logic        conv_clk_muxed;
  logic        spi_clk;
  logic        soft_core_reset;
  logic        soft_adc_reset;
  logic        soft_dac_reset;
  logic        core_rst_n;
  logic        datapath_rst_n;
  logic        adc_rst_n;
  logic        conv_rst_n;
  logic        core_soft_clear;
  logic        adc_soft_clear;
  logic        dac_soft_clear;

  // ---------------------------------------------------------------------------
  // West pads, ADC
  // ---------------------------------------------------------------------------
  sg13g2_IOPadIn u_pad_adc_d0 (
    .pad (adc_d[0]),
    .p2c (adc_d_core[0])
  );

  sg13g2_IOPadIn u_pad_adc_d1 (
    .pad (adc_d[1]),
    .p2c (adc_d_core[1])
  );

  sg13g2_IOPadIn u_pad_adc_d2 (
    .pad (adc_d[2]),
    .p2c (adc_d_core[2])
  );

  sg13g2_IOPadIn u_pad_adc_d3 (
    .pad (adc_d[3]),
    .p2c (adc_d_core[3])
  );

  sg13g2_IOPadIn u_pad_adc_d4 (
    .pad (adc_d[4]),
    .p2c (adc_d_core[4])
  );

  sg13g2_IOPadIn u_pad_adc_d5 (
    .pad (adc_d[5]),
    .p2c (adc_d_core[5])
  );

  sg13g2_IOPadIn u_pad_adc_d6 (
    .pad (adc_d[6]),
    .p2c (adc_d_core[6])
  );

  sg13g2_IOPadIn u_pad_adc_d7 (
    .pad (adc_d[7]),
    .p2c (adc_d_core[7])
  );

  sg13g2_IOPadIn u_pad_adc_d8 (
    .pad (adc_d[8]),
    .p2c (adc_d_core[8])
  );

  sg13g2_IOPadIn u_pad_adc_d9 (
    .pad (adc_d[9]),
    .p2c (adc_d_core[9])
  );

  sg13g2_IOPadIn u_pad_adc_d10 (
    .pad (adc_d[10]),
    .p2c (adc_d_core[10])
  );

  sg13g2_IOPadIn u_pad_adc_d11 (
    .pad (adc_d[11]),
    .p2c (adc_d_core[11])
  );

  sg13g2_IOPadIn u_pad_adc_dco (
    .pad (adc_dco),
    .p2c (adc_dco_core)
  );

  // ---------------------------------------------------------------------------
  // East pads, DAC
  // ---------------------------------------------------------------------------
  sg13g2_IOPadOut16mA u_pad_dac_d0 (
    .pad (dac_d[0]),
    .c2p (dac_d_core[0])
  );

  sg13g2_IOPadOut16mA u_pad_dac_d1 (
    .pad (dac_d[1]),
    .c2p (dac_d_core[1])
  );

  sg13g2_IOPadOut16mA u_pad_dac_d2 (
    .pad (dac_d[2]),
    .c2p (dac_d_core[2])
  );

  sg13g2_IOPadOut16mA u_pad_dac_d3 (
    .pad (dac_d[3]),
    .c2p (dac_d_core[3])
  );

  sg13g2_IOPadOut16mA u_pad_dac_d4 (
    .pad (dac_d[4]),
    .c2p (dac_d_core[4])
  );

  sg13g2_IOPadOut16mA u_pad_dac_d5 (
    .pad (dac_d[5]),
    .c2p (dac_d_core[5])
  );

  sg13g2_IOPadOut16mA u_pad_dac_d6 (
    .pad (dac_d[6]),
    .c2p (dac_d_core[6])
  );

  sg13g2_IOPadOut16mA u_pad_dac_d7 (
    .pad (dac_d[7]),
    .c2p (dac_d_core[7])
  );

  sg13g2_IOPadOut16mA u_pad_dac_d8 (
    .pad (dac_d[8]),
    .c2p (dac_d_core[8])
  );

  sg13g2_IOPadOut16mA u_pad_dac_d9 (
    .pad (dac_d[9]),
    .c2p (dac_d_core[9])
  );

  sg13g2_IOPadOut16mA u_pad_dac_d10 (
    .pad (dac_d[10]),
    .c2p (dac_d_core[10])
  );

  sg13g2_IOPadOut16mA u_pad_dac_d11 (
    .pad (dac_d[11]),
    .c2p (dac_d_core[11])
  );

  sg13g2_IOPadOut16mA u_pad_dac_dci (
    .pad (dac_dci),
    .c2p (dac_dci_core)
  );

  sg13g2_IOPadIn u_pad_conv_clk (
    .pad (conv_clk),
    .p2c (conv_clk_core)
  );

  // ---------------------------------------------------------------------------
  // North pads, host and system
  // ---------------------------------------------------------------------------
  sg13g2_IOPadIn u_pad_rst_n (
    .pad (rst_n),
    .p2c (rst_n_core)
  );

  sg13g2_IOPadIn u_pad_spi_cs_n (
    .pad (spi_cs_n),
    .p2c (spi_cs_n_core)
  );

  sg13g2_IOPadIn u_pad_spi_sck (
    .pad (spi_sck),
    .p2c (spi_sck_core)
  );

  sg13g2_IOPadIn u_pad_spi_mosi (
    .pad (spi_mosi),
    .p2c (spi_mosi_core)
  );

  sg13g2_IOPadTriOut16mA u_pad_spi_miso (
    .pad    (spi_miso),
    .c2p    (spi_miso_core),
    .c2p_en (spi_miso_enable)
  );

  sg13g2_IOPadOut16mA u_pad_irq_n (
    .pad (irq_n),
    .c2p (irq_n_core)
  );

  sg13g2_IOPadOut16mA u_pad_afc_out (
    .pad (afc_out),
    .c2p (afc_out_core)
  );

  sg13g2_IOPadIn u_pad_core_clk (
    .pad (core_clk),
    .p2c (core_clk_core)
  );

  // ---------------------------------------------------------------------------
  // South pads, test
  // ---------------------------------------------------------------------------
  sg13g2_IOPadIn u_pad_test_mode (
    .pad (test_mode),
    .p2c (test_mode_core)
  );

  sg13g2_IOPadIn u_pad_scan_en (
    .pad (scan_en),
    .p2c (scan_en_core)
  );

  sg13g2_IOPadIn u_pad_scan_in0 (
    .pad (scan_in[0]),
    .p2c (scan_in_core[0])
  );

  sg13g2_IOPadIn u_pad_scan_in1 (
    .pad (scan_in[1]),
    .p2c (scan_in_core[1])
  );

  sg13g2_IOPadIn u_pad_scan_in2 (
    .pad (scan_in[2]),
    .p2c (scan_in_core[2])
  );

  sg13g2_IOPadIn u_pad_scan_in3 (
    .pad (scan_in[3]),
    .p2c (scan_in_core[3])
  );

  sg13g2_IOPadIn u_pad_scan_in4 (
    .pad (scan_in[4]),
    .p2c (scan_in_core[4])
  );

  sg13g2_IOPadIn u_pad_scan_in5 (
    .pad (scan_in[5]),
    .p2c (scan_in_core[5])
  );

  sg13g2_IOPadIn u_pad_scan_in6 (
    .pad (scan_in[6]),
    .p2c (scan_in_core[6])
  );

  sg13g2_IOPadIn u_pad_scan_in7 (
    .pad (scan_in[7]),
    .p2c (scan_in_core[7])
  );

  sg13g2_IOPadOut16mA u_pad_scan_out0 (
    .pad (scan_out[0]),
    .c2p (scan_out_core[0])
  );

  sg13g2_IOPadOut16mA u_pad_scan_out1 (
    .pad (scan_out[1]),
    .c2p (scan_out_core[1])
  );

  sg13g2_IOPadOut16mA u_pad_scan_out2 (
    .pad (scan_out[2]),
    .c2p (scan_out_core[2])
  );

  sg13g2_IOPadOut16mA u_pad_scan_out3 (
    .pad (scan_out[3]),
    .c2p (scan_out_core[3])
  );

  sg13g2_IOPadOut16mA u_pad_scan_out4 (
    .pad (scan_out[4]),
    .c2p (scan_out_core[4])
  );

  sg13g2_IOPadOut16mA u_pad_scan_out5 (
    .pad (scan_out[5]),
    .c2p (scan_out_core[5])
  );

  sg13g2_IOPadOut16mA u_pad_scan_out6 (
    .pad (scan_out[6]),
    .c2p (scan_out_core[6])
  );

  sg13g2_IOPadOut16mA u_pad_scan_out7 (
    .pad (scan_out[7]),
    .c2p (scan_out_core[7])
  );

  // ---------------------------------------------------------------------------
  // Supply pads, two of each kind on every side
  // ---------------------------------------------------------------------------
  (* keep *) sg13g2_IOPadVss u_pad_vss_w0 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_w0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_w0 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_w0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_w1 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_w1 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_w1 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_w1 ();

  (* keep *) sg13g2_IOPadVss u_pad_vss_e0 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_e0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_e0 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_e0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_e1 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_e1 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_e1 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_e1 ();

  (* keep *) sg13g2_IOPadVss u_pad_vss_n0 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_n0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_n0 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_n0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_n1 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_n1 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_n1 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_n1 ();

  (* keep *) sg13g2_IOPadVss u_pad_vss_s0 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_s0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_s0 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_s0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_s1 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_s1 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_s1 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_s1 ();

  // ---------------------------------------------------------------------------
  // Test clock multiplexers
  // ---------------------------------------------------------------------------
  // In test_mode every register runs on the core_clk pad
  clock_mux u_adc_clock_mux (
    .clk0   (adc_dco_core),
    .clk1   (core_clk_core),
    .select (test_mode_core),
    .clk    (adc_clk)
  );

  clock_mux u_conv_clock_mux (
    .clk0   (conv_clk_core),
    .clk1   (core_clk_core),
    .select (test_mode_core),
    .clk    (conv_clk_muxed)
  );

  clock_mux u_spi_clock_mux (
    .clk0   (spi_sck_core),
    .clk1   (core_clk_core),
    .select (test_mode_core),
    .clk    (spi_clk)
  );

  // ---------------------------------------------------------------------------
  // Reset synchronisers
  // ---------------------------------------------------------------------------
  // The soft-reset bits are scan flops, so test_mode masks them to keep the
  // resets quiet while the chains shift
  assign core_soft_clear = soft_core_reset & ~test_mode_core;
  assign adc_soft_clear  = soft_adc_reset & ~test_mode_core;
  assign dac_soft_clear  = soft_dac_reset & ~test_mode_core;

  reset_sync u_core_reset_sync (
    .clk        (core_clk_core),
    .rst_n      (rst_n_core),
    .test_mode  (test_mode_core),
    .rst_sync_n (core_rst_n)
  );

  reset_sync u_datapath_reset_sync (
    .clk        (core_clk_core),
    .rst_n      (rst_n_core & ~core_soft_clear),
    .test_mode  (test_mode_core),
    .rst_sync_n (datapath_rst_n)
  );

  reset_sync u_adc_reset_sync (
    .clk        (adc_clk),
    .rst_n      (rst_n_core & ~adc_soft_clear),
    .test_mode  (test_mode_core),
    .rst_sync_n (adc_rst_n)
  );

  reset_sync u_conv_reset_sync (
    .clk        (conv_clk_muxed),
    .rst_n      (rst_n_core & ~dac_soft_clear),
    .test_mode  (test_mode_core),
    .rst_sync_n (conv_rst_n)
  );

  // ---------------------------------------------------------------------------
  // Core
  // ---------------------------------------------------------------------------
  richmond_core u_core (
    .core_clk        (core_clk_core),
    .adc_clk         (adc_clk),
    .conv_clk        (conv_clk_muxed),
    .spi_clk         (spi_clk),
    .rst_n           (rst_n_core),
    .core_rst_n      (core_rst_n),
    .datapath_rst_n  (datapath_rst_n),
    .adc_rst_n       (adc_rst_n),
    .conv_rst_n      (conv_rst_n),
    .soft_core_reset (soft_core_reset),
    .soft_adc_reset  (soft_adc_reset),
    .soft_dac_reset  (soft_dac_reset),
    .test_mode       (test_mode_core),
    .scan_en         (scan_en_core),
    .scan_in         (scan_in_core),
    .scan_out        (scan_out_core),
    .adc_d           (adc_d_core),
    .dac_d           (dac_d_core),
    .dac_dci         (dac_dci_core),
    .spi_cs_n        (spi_cs_n_core),
    .spi_mosi        (spi_mosi_core),
    .spi_miso        (spi_miso_core),
    .spi_miso_enable (spi_miso_enable),
    .irq_n           (irq_n_core),
    .afc_out         (afc_out_core)
  );

endmodule
