// =============================================================================
// xcheck_tb.sv    Four-state check of control outputs after reset
// =============================================================================

`timescale 1ns/1ps

module xcheck_tb;

  // ---------------------------------------------------------------------------
  // Timing of the run
  // ---------------------------------------------------------------------------
  localparam real CORE_PERIOD_NS = 9.4;
  localparam real DCO_PERIOD_NS  = 27.34375;
  localparam real CONV_PERIOD_NS = 13.671875;
  localparam real SCK_PERIOD_NS  = 100.0;

  localparam real UNKNOWN_NS     = 200.0;
  localparam real RESET_NS       = 1000.0;
  localparam real SETTLE_NS      = 1000.0;
  localparam real RUN_NS         = 10000.0;

  // ---------------------------------------------------------------------------
  // Frames
  // ---------------------------------------------------------------------------
  localparam logic [7:0] WRITE_CTRL       = 8'h01;
  localparam logic [7:0] WRITE_IRQ_ENABLE = 8'h08;
  localparam logic [7:0] READ_ID          = 8'h80;
  localparam logic [7:0] READ_EVENTS      = 8'h87;

  // ---------------------------------------------------------------------------
  // Pins
  // ---------------------------------------------------------------------------
  logic        core_clk  = 1'b0;
  logic        adc_dco   = 1'b0;
  logic        conv_clk  = 1'b0;
  logic        spi_sck   = 1'b0;
  logic        rst_n     = 1'b1;
  logic        spi_cs_n  = 1'b1;
  logic        spi_mosi  = 1'b0;
  logic        test_mode = 1'b0;
  logic        scan_en   = 1'b0;
  logic [7:0]  scan_in   = 8'h00;
  logic [11:0] adc_d     = 12'h000;

  wire  [11:0] dac_d;
  wire         dac_dci;
  wire         spi_miso;
  wire         irq_n;
  wire         afc_out;
  wire  [7:0]  scan_out;

  richmond_chip dut (
    .adc_d     (adc_d),
    .adc_dco   (adc_dco),
    .dac_d     (dac_d),
    .dac_dci   (dac_dci),
    .conv_clk  (conv_clk),
    .spi_sck   (spi_sck),
    .spi_cs_n  (spi_cs_n),
    .spi_mosi  (spi_mosi),
    .spi_miso  (spi_miso),
    .irq_n     (irq_n),
    .afc_out   (afc_out),
    .core_clk  (core_clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Free-running clocks and ADC words
  // ---------------------------------------------------------------------------
  always #(CORE_PERIOD_NS / 2.0) core_clk = ~core_clk;
  always #(DCO_PERIOD_NS / 2.0)  adc_dco  = ~adc_dco;
  always #(CONV_PERIOD_NS / 2.0) conv_clk = ~conv_clk;
  always #(SCK_PERIOD_NS / 2.0)  spi_sck  = ~spi_sck;

  always @(adc_dco) begin
    adc_d <= #(DCO_PERIOD_NS / 4.0) adc_d + 12'd1237;
  end

  // ---------------------------------------------------------------------------
  // SPI host, launching on the falling edge
  // ---------------------------------------------------------------------------
  task automatic spi_frame(input logic [7:0] command, input logic [31:0] data);
    logic [39:0] bits;
    int          count;

    bits  = {command, data};
    count = command[7] ? 48 : 40;
    @(negedge spi_sck);
    spi_cs_n = 1'b0;
    for (int index = 0; index < count; index++) begin
      spi_mosi = (index < 40) ? bits[39 - index] : 1'b0;
      @(negedge spi_sck);
    end
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    #(SCK_PERIOD_NS);
  endtask

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------
  logic checking      = 1'b0;
  int   errors        = 0;
  int   samples       = 0;
  int   frame_samples = 0;

  task automatic check_bit(input string name, input logic value);
    if ($isunknown(value)) begin
      errors++;
      if (errors <= 20) begin
        $display("XCHECK FAIL %s is %b at %0.1f ns", name, value, $realtime);
      end
    end
  endtask

  // Sampled on both edges of core_clk, the fastest clock
  always @(core_clk) begin
    if (checking) begin
      samples++;
      check_bit("dac_dci", dac_dci);
      check_bit("irq_n", irq_n);
      check_bit("afc_out", afc_out);
      for (int chain = 0; chain < 8; chain++) begin
        check_bit($sformatf("scan_out[%0d]", chain), scan_out[chain]);
      end
      check_bit("spi_miso pad enable", dut.spi_miso_enable);
      if (!spi_cs_n) begin
        frame_samples++;
        check_bit("spi_miso", spi_miso);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------
  // The chip starts unknown with every clock running, so rst_n alone must
  // bring each control output to a known level.
  initial begin
    #(UNKNOWN_NS);
    rst_n = 1'b0;
    #(RESET_NS);
    rst_n = 1'b1;
    #(SETTLE_NS);
    checking = 1'b1;
    #(SETTLE_NS);

    // Release the soft resets, so that the datapath and the DAC port run
    spi_frame(WRITE_IRQ_ENABLE, 32'hFFFF_FFFF);
    spi_frame(WRITE_CTRL, 32'h0000_0000);
    #(RUN_NS);
    spi_frame(READ_ID, 32'h0000_0000);
    spi_frame(READ_EVENTS, 32'h0000_0000);
    #(SETTLE_NS);

    $display("XCHECK %0d samples from %0.0f ns after rst_n rises, %0d with spi_cs_n low",
             samples, SETTLE_NS, frame_samples);
    if (errors == 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL %0d unknown samples", errors);
    end
    $finish;
  end

endmodule
