// =============================================================================
// scan_reset_tb.sv    Reset synchroniser outputs through scan capture
// =============================================================================

`timescale 1ns/1ps

module scan_reset_tb;

  // ---------------------------------------------------------------------------
  // Timing of a capture
  // ---------------------------------------------------------------------------
  localparam real CORE_HALF_NS = 4.7;
  localparam real RESET_NS     = 200.0;
  localparam real SETTLE_NS    = 20.0;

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
  logic        test_mode = 1'b1;
  logic        scan_en   = 1'b1;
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
  // Checks
  // ---------------------------------------------------------------------------
  logic  watching = 1'b0;
  int    errors   = 0;
  int    captures = 0;
  string trial    = "";

  task automatic check_output(input string path, input logic value);
    if (watching && value !== 1'b1) begin
      errors++;
      if (errors <= 20) begin
        $display("SCAN RESET FAIL %s rst_sync_n is %b at %0.1f ns, %s",
                 path, value, $realtime, trial);
      end
    end
  endtask

  // Generated from the elaborated chip: RESET_SYNCS, deposit, captured,
  // open_clock_gates, check_outputs, instance_name and one watcher on every
  // rst_sync_n
  `include "reset_sync_instances.svh"

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------
  // Only core_clk is pulsed, because test_mode puts every register on it.
  // Every clock gate is held open, as a shift can leave its enable high, so
  // that the capture pulse reaches the synchronisers on gated clocks too.
  initial begin
    open_clock_gates();
    #(RESET_NS);
    rst_n = 1'b0;
    #(RESET_NS);
    rst_n = 1'b1;
    #(RESET_NS);
    watching = 1'b1;
    check_outputs();

    for (int index = 0; index < RESET_SYNCS; index++) begin
      for (int state = 0; state < 4; state++) begin
        trial = $sformatf("capture with stage1_q %0d, stage2_q %0d in %s",
                          state % 2, state / 2, instance_name(index));
        deposit(index, 2'(state));
        #(SETTLE_NS);
        check_outputs();

        scan_en = 1'b0;
        #(SETTLE_NS);
        check_outputs();

        core_clk = 1'b1;
        #(CORE_HALF_NS);
        core_clk = 1'b0;
        #(SETTLE_NS);
        check_outputs();
        if (captured(index) !== 1'b1) begin
          errors++;
          $display("SCAN RESET FAIL stage1_q is %b after the capture pulse, %s", captured(index), trial);
        end

        scan_en = 1'b1;
        #(SETTLE_NS);
        check_outputs();
        captures++;
      end
    end

    if (errors == 0) begin
      $display("SCAN RESET PASS %0d instances, %0d captures", RESET_SYNCS, captures);
    end else begin
      $display("SCAN RESET FAIL %0d low or unknown samples of rst_sync_n in %0d captures",
               errors, captures);
    end
    $finish;
  end

endmodule
