// =============================================================================
// scan_flush_tb.sv    Flush of every scan chain in shift mode
// =============================================================================

`timescale 1ns/1ps

module scan_flush_tb;

  localparam real PERIOD_NS    = 50.0;
  localparam int  CHAINS       = 8;
  localparam int  COMPARE_BITS = 256;
  localparam int  MAX_CYCLES   = 16384;

  // ---------------------------------------------------------------------------
  // Pins
  // ---------------------------------------------------------------------------
  logic        core_clk  = 1'b0;
  logic        rst_n     = 1'b0;
  logic        test_mode = 1'b1;
  logic        scan_en   = 1'b1;
  logic [7:0]  scan_in   = 8'h00;
  wire  [7:0]  scan_out;

  wire  [11:0] dac_d;
  wire         dac_dci;
  wire         spi_miso;
  wire         irq_n;
  wire         afc_out;

  // The functional clocks stay low, since test_mode selects core_clk
  richmond_chip dut (
    .adc_d     (12'h000),
    .adc_dco   (1'b0),
    .dac_d     (dac_d),
    .dac_dci   (dac_dci),
    .conv_clk  (1'b0),
    .spi_sck   (1'b0),
    .spi_cs_n  (1'b0),
    .spi_mosi  (1'b0),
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
  // Chain lengths from the chain report
  // ---------------------------------------------------------------------------
  int length [CHAINS];
  int cycles;

  initial begin
    if (!$value$plusargs("length0=%d", length[0]) || !$value$plusargs("length1=%d", length[1]) ||
        !$value$plusargs("length2=%d", length[2]) || !$value$plusargs("length3=%d", length[3]) ||
        !$value$plusargs("length4=%d", length[4]) || !$value$plusargs("length5=%d", length[5]) ||
        !$value$plusargs("length6=%d", length[6]) || !$value$plusargs("length7=%d", length[7])) begin
      $display("SCAN FLUSH FAIL a chain length is missing");
      $finish;
    end
  end

  // ---------------------------------------------------------------------------
  // Shift
  // ---------------------------------------------------------------------------
  bit          sent [CHAINS][MAX_CYCLES];
  bit          seen [CHAINS][MAX_CYCLES];
  logic [31:0] lfsr [CHAINS];

  // scan_in changes and scan_out is sampled a quarter period before each
  // rising edge. A bit then appears at scan_out exactly as many cycles later
  // as its chain has flip-flops, whether the chain starts with falling-edge
  // registers or not.
  initial begin
    #(PERIOD_NS / 10.0);
    cycles = 0;
    foreach (length[chain]) begin
      cycles = (length[chain] > cycles) ? length[chain] : cycles;
      lfsr[chain] = 32'hACE1_0000 + 32'(chain) * 32'h0101_3579;
    end
    cycles += COMPARE_BITS;
    if (cycles > MAX_CYCLES) begin
      $display("SCAN FLUSH FAIL %0d cycles exceed the testbench's %0d", cycles, MAX_CYCLES);
      $finish;
    end

    // Registers follow rst_n directly in test mode
    #(PERIOD_NS);
    rst_n = 1'b1;
    #(PERIOD_NS);

    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][cycle] = scan_out[chain];
        lfsr[chain]        = {lfsr[chain][30:0], lfsr[chain][31] ^ lfsr[chain][21] ^ lfsr[chain][1] ^ lfsr[chain][0]};
        sent[chain][cycle] = lfsr[chain][0];
        scan_in[chain]     = lfsr[chain][0];
      end
      #(PERIOD_NS / 4.0);
      core_clk = 1'b1;
      #(PERIOD_NS / 2.0);
      core_clk = 1'b0;
      #(PERIOD_NS / 4.0);
    end

    judge();
    $finish;
  end

  // ---------------------------------------------------------------------------
  // Compare
  // ---------------------------------------------------------------------------
  function automatic int mismatches(int chain, int lag);
    int count = 0;
    for (int cycle = cycles - COMPARE_BITS; cycle < cycles; cycle++) begin
      if (seen[chain][cycle] != sent[chain][cycle - lag]) begin
        count++;
      end
    end
    return count;
  endfunction

  task automatic judge();
    int failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int wrong = mismatches(chain, length[chain]);
      if (wrong == 0) begin
        $display("SCAN chain %0d length %0d PASS, %0d bits returned", chain, length[chain], COMPARE_BITS);
      end else begin
        int found = -1;
        failed++;
        for (int lag = 0; lag <= cycles - COMPARE_BITS; lag++) begin
          if (found < 0 && mismatches(chain, lag) == 0) begin
            found = lag;
          end
        end
        if (found >= 0) begin
          $display("SCAN chain %0d length %0d FAIL, %0d of %0d bits differ, the pattern returns after %0d cycles",
                   chain, length[chain], wrong, COMPARE_BITS, found);
        end else begin
          $display("SCAN chain %0d length %0d FAIL, %0d of %0d bits differ, the pattern does not return",
                   chain, length[chain], wrong, COMPARE_BITS);
        end
      end
    end
    if (failed == 0) begin
      $display("SCAN FLUSH PASS");
    end else begin
      $display("SCAN FLUSH FAIL %0d of %0d chains", failed, CHAINS);
    end
  endtask

endmodule
