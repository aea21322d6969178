// =============================================================================
// tb_adc_source.sv    Dual ADC model with DDR lanes and DCO
// =============================================================================

`timescale 1ns/1ps

module tb_adc_source (
  output logic        [11:0] adc_d,
  output logic               adc_dco,
  input  logic signed [11:0] sample_i,
  input  logic signed [11:0] sample_q,
  output longint             sample_index
);

  // ---------------------------------------------------------------------------
  // Timebase
  // ---------------------------------------------------------------------------
  // Edges are computed from absolute time, never accumulated, so adc_dco
  // stays frequency-locked to conv_clk over any run length.
  localparam int HISTORY = 8192;

  real     period_ns;
  real     origin_ns;
  bit      enabled;
  bit      running;
  realtime rise_time [HISTORY];

  initial begin
    adc_d        = '0;
    adc_dco      = 1'b0;
    sample_index = 0;
    period_ns    = 27.34375;
    origin_ns    = 0.0;
    enabled      = 1'b0;
    running      = 1'b0;
  end

  // ---------------------------------------------------------------------------
  // Control from the testbench
  // ---------------------------------------------------------------------------
  task automatic start(input real period, input real origin);
    period_ns = period;
    origin_ns = origin;
    enabled   = 1'b1;
  endtask

  task automatic stop();
    enabled = 1'b0;
  endtask

  task automatic restart();
    enabled = 1'b1;
  endtask

  function automatic realtime edge_time(input longint index);
    return rise_time[int'(index % HISTORY)];
  endfunction

  function automatic realtime next_rise(input realtime after);
    return origin_ns + $ceil((after - origin_ns) / period_ns) * period_ns;
  endfunction

  // ---------------------------------------------------------------------------
  // DDR lanes, centre-aligned
  // ---------------------------------------------------------------------------
  // Each word is placed a quarter period ahead of its edge, so it is valid a
  // quarter period (6.8 ns in DVB-T) before and after the edge.
  initial begin
    longint  slot;
    realtime word_time;
    logic [11:0] held_q;

    forever begin
      wait (enabled);
      running = 1'b1;

      slot = longint'($ceil(($realtime - origin_ns) / period_ns + 0.25));
      if (slot < 0) begin
        slot = 0;
      end

      while (enabled) begin
        word_time = origin_ns + slot * period_ns - period_ns / 4.0;
        #(word_time - $realtime);
        adc_d  = sample_i;
        held_q = sample_q;
        rise_time[int'(sample_index % HISTORY)] = origin_ns + slot * period_ns;
        sample_index = sample_index + 1;

        #(origin_ns + slot * period_ns - $realtime);
        adc_dco = 1'b1;

        #(origin_ns + (slot + 0.25) * period_ns - $realtime);
        adc_d = held_q;

        #(origin_ns + (slot + 0.5) * period_ns - $realtime);
        adc_dco = 1'b0;

        slot = slot + 1;
      end

      running = 1'b0;
    end
  end

endmodule
