// =============================================================================
// tb_dac_sink.sv    Dual DAC model with window and reset checks
// =============================================================================

`timescale 1ns/1ps

module tb_dac_sink (
  input  logic        [11:0] dac_d,
  input  logic               dac_dci,
  output logic signed [11:0] sample_i,
  output logic signed [11:0] sample_q,
  output longint             sample_count
);

  // ---------------------------------------------------------------------------
  // Data window around each DCI edge
  // ---------------------------------------------------------------------------
  localparam real WINDOW_NS = 3.0;
  localparam int  HISTORY   = 8192;

  realtime     last_data_time;
  realtime     last_edge_time;
  realtime     rise_time;
  logic [11:0] word_i;
  bit          window_armed;
  bit          expect_quiet;
  int          edges;

  logic signed [11:0] history_i [HISTORY];
  logic signed [11:0] history_q [HISTORY];
  realtime            history_t [HISTORY];

  initial begin
    sample_i       = '0;
    sample_q       = '0;
    sample_count   = 0;
    last_data_time = -100.0;
    last_edge_time = -100.0;
    rise_time      = 0.0;
    word_i         = '0;
    window_armed   = 1'b0;
    expect_quiet   = 1'b0;
    edges          = 0;
  end

  always @(dac_d) begin
    last_data_time = $realtime;
    if (window_armed && $realtime - last_edge_time < WINDOW_NS) begin
      richmond_tb.fail($sformatf("dac_d changed %0.3f ns after a dac_dci edge at %0.1f ns",
                                 $realtime - last_edge_time, $realtime));
    end
    if (expect_quiet && dac_d !== 12'h000) begin
      richmond_tb.fail($sformatf("dac_d is %03h while the DAC port is in reset at %0.1f ns", dac_d, $realtime));
    end
  end

  always @(dac_dci) begin
    last_edge_time = $realtime;
    edges          = edges + 1;
    if (window_armed && $realtime - last_data_time < WINDOW_NS) begin
      richmond_tb.fail($sformatf("dac_d changed %0.3f ns before a dac_dci edge at %0.1f ns",
                                 $realtime - last_data_time, $realtime));
    end
    if (expect_quiet && dac_dci !== 1'b0) begin
      richmond_tb.fail($sformatf("dac_dci rose while the DAC port is in reset at %0.1f ns", $realtime));
    end
  end

  // ---------------------------------------------------------------------------
  // I on the rising edge, Q on the falling edge
  // ---------------------------------------------------------------------------
  always @(posedge dac_dci) begin
    word_i    = dac_d;
    rise_time = $realtime;
  end

  always @(negedge dac_dci) begin
    history_i[int'(sample_count % HISTORY)] = word_i;
    history_q[int'(sample_count % HISTORY)] = dac_d;
    history_t[int'(sample_count % HISTORY)] = rise_time;
    sample_i     = word_i;
    sample_q     = dac_d;
    sample_count = sample_count + 1;
  end

  // ---------------------------------------------------------------------------
  // Quiet port while in reset
  // ---------------------------------------------------------------------------
  task automatic quiet(input bit enable);
    expect_quiet = enable;
    if (enable && (dac_d !== 12'h000 || dac_dci !== 1'b0)) begin
      richmond_tb.fail($sformatf("DAC port not quiet in reset at %0.1f ns (dac_d %03h, dac_dci %b)",
                                 $realtime, dac_d, dac_dci));
    end
  endtask

  // ---------------------------------------------------------------------------
  // Received samples by count
  // ---------------------------------------------------------------------------
  function automatic logic signed [11:0] i_at(input longint index);
    return history_i[int'(index % HISTORY)];
  endfunction

  function automatic logic signed [11:0] q_at(input longint index);
    return history_q[int'(index % HISTORY)];
  endfunction

  function automatic realtime time_at(input longint index);
    return history_t[int'(index % HISTORY)];
  endfunction

endmodule
