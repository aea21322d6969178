// =============================================================================
// richmond_tb.sv    Self-checking chip testbench, runs by plusarg
// =============================================================================

`timescale 1ns/1ps

module richmond_tb;

  import tb_window_pkg::*;

  // ===========================================================================
  // Register map
  // ===========================================================================
  localparam logic [6:0] ID              = 7'h00;
  localparam logic [6:0] CTRL            = 7'h01;
  localparam logic [6:0] MODE            = 7'h02;
  localparam logic [6:0] TX_GAIN         = 7'h03;
  localparam logic [6:0] CANCEL          = 7'h04;
  localparam logic [6:0] TAP_VALUE       = 7'h05;
  localparam logic [6:0] STATUS          = 7'h06;
  localparam logic [6:0] EVENTS          = 7'h07;
  localparam logic [6:0] IRQ_ENABLE      = 7'h08;
  localparam logic [6:0] FREQUENCY_ERROR = 7'h09;
  localparam logic [6:0] RESIDUAL_POWER  = 7'h0A;
  localparam logic [6:0] SYMBOL_CYCLES   = 7'h0B;
  localparam logic [6:0] SYMBOL_COUNT    = 7'h0C;
  localparam logic [6:0] SCRATCH         = 7'h0D;

  localparam logic [31:0] CHIP_ID        = 32'h524F4301;

  localparam logic [31:0] CORE_RESET     = 32'h001;
  localparam logic [31:0] ADC_RESET      = 32'h002;
  localparam logic [31:0] DAC_RESET      = 32'h004;
  localparam logic [31:0] ACQUIRE        = 32'h100;

  localparam logic [31:0] IN_REARM       = 32'h01;
  localparam logic [31:0] OUT_REARM      = 32'h02;
  localparam logic [31:0] LOCK           = 32'h04;
  localparam logic [31:0] UNLOCK         = 32'h08;
  localparam logic [31:0] TAP_COMMIT     = 32'h10;
  localparam logic [31:0] MUTED          = 32'h20;
  localparam logic [31:0] FIFO_EVENTS    = IN_REARM | OUT_REARM | MUTED;

  localparam logic [31:0] GAIN_UNITY     = 32'd256;

  // ===========================================================================
  // Limits
  // ===========================================================================
  localparam real LATENCY_LIMIT_NS       = 3000.0;
  localparam int  SYMBOL_CYCLES_LIMIT    = 24578;    // either standard
  localparam int  LAST_SOFT_64QAM_R78    = 22304;
  localparam int  LAST_SOFT_QPSK_R12     = 15257;
  localparam int  LAST_SOFT_64QAM_R56    = 21150;
  localparam real RST_MIN_NS             = 1000.0;
  localparam real FIRST_FRAME_NS         = 100.0;
  localparam real GAIN_TOLERANCE         = 0.029;    // 0.25 dB
  localparam real DAB_PASSBAND_LOW       = 0.9152;   // -0.77 dB
  localparam real IMAGE_LIMIT            = 0.01;     // -40 dB
  localparam real OFFSET_LIMIT           = 0.25;     // LSB at the DAC pins
  localparam real DAB_OFFSET_LOW         = 0.03125;  // LSB, with the channel filter
  localparam real DAB_OFFSET_HIGH        = 0.46875;
  localparam real LEVEL_ROUNDING         = 0.5;      // LSB of tone amplitude

  // ===========================================================================
  // Pins
  // ===========================================================================
  logic        core_clk;
  logic        conv_clk;
  logic        rst_n;
  logic        test_mode;
  logic        scan_en;
  logic [7:0]  scan_in;
  wire  [7:0]  scan_out;

  wire  [11:0] adc_d;
  wire         adc_dco;
  wire  [11:0] dac_d;
  wire         dac_dci;
  wire         spi_sck;
  wire         spi_cs_n;
  wire         spi_mosi;
  wire         spi_miso;
  wire         irq_n;
  wire         afc_out;

  // Host pull-up, so a released spi_miso reads 1
  pullup (spi_miso);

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

  // ===========================================================================
  // Host, ADC and DAC models
  // ===========================================================================
  logic signed [11:0] adc_sample_i;
  logic signed [11:0] adc_sample_q;
  longint             adc_index;
  logic signed [11:0] dac_sample_i;
  logic signed [11:0] dac_sample_q;
  longint             dac_count;

  tb_spi_host spi (
    .spi_sck  (spi_sck),
    .spi_cs_n (spi_cs_n),
    .spi_mosi (spi_mosi),
    .spi_miso (spi_miso)
  );

  tb_adc_source adc (
    .adc_d        (adc_d),
    .adc_dco      (adc_dco),
    .sample_i     (adc_sample_i),
    .sample_q     (adc_sample_q),
    .sample_index (adc_index)
  );

  tb_dac_sink dac (
    .dac_d        (dac_d),
    .dac_dci      (dac_dci),
    .sample_i     (dac_sample_i),
    .sample_q     (dac_sample_q),
    .sample_count (dac_count)
  );

  // ===========================================================================
  // Verdict
  // ===========================================================================
  string test_name;
  bit    finished;

  task automatic fail(input string reason);
    if (!finished) begin
      finished = 1'b1;
      $display("BENCH FAIL %s: %s", test_name, reason);
      $finish;
    end
    forever #1.0e6;
  endtask

  // A check that keeps the run going records its first failure here, and
  // the run then ends in BENCH FAIL with it.
  string deferred_reason;

  task automatic fail_later(input string reason);
    $display("FAILED %s", reason);
    if (deferred_reason.len() == 0) begin
      deferred_reason = reason;
    end
  endtask

  task automatic pass();
    if (deferred_reason.len() != 0) begin
      fail(deferred_reason);
    end
    if (!finished) begin
      finished = 1'b1;
      $display("BENCH PASS");
      $finish;
    end
    forever #1.0e6;
  endtask

  task automatic note(input string text);
    if (!finished) $display("[%0.3f us] %s", $realtime / 1000.0, text);
  endtask

  // The forked process reads a module variable, not the argument. A fork
  // that reads a task argument keeps the testbench out of Verilator's top
  // class, whose long processes sign-off compiles without optimisation, and
  // the bench then takes over ten minutes to build.
  real watchdog_us;

  task automatic watchdog(input real limit_us);
    watchdog_us = limit_us;
    fork
      begin
        #(watchdog_us * 1000.0);
        fail($sformatf("watchdog after %0.0f us of simulated time", watchdog_us));
      end
    join_none
  endtask

  // ===========================================================================
  // Clocks
  // ===========================================================================
  real core_period_ns;
  real conv_period_ns;
  real conv_origin_ns;
  bit  standard_dab;

  initial begin
    core_clk = 1'b0;
    wait (core_period_ns > 0.0);
    forever begin
      #(core_period_ns / 2.0);
      core_clk = ~core_clk;
    end
  end

  // conv_clk edges from absolute time, so adc_dco stays locked to it. A stop
  // holds conv_clk low and a restart keeps the old timebase.
  bit conv_stopped;

  initial begin
    longint cycle;
    conv_clk     = 1'b0;
    conv_stopped = 1'b0;
    wait (conv_period_ns > 0.0);
    cycle = 0;
    forever begin
      #(conv_origin_ns + cycle * conv_period_ns - $realtime);
      if (!conv_stopped) begin
        conv_clk = 1'b1;
      end
      #(conv_origin_ns + (cycle + 0.5) * conv_period_ns - $realtime);
      conv_clk = 1'b0;
      cycle = cycle + 1;
    end
  end

  // adc_dco runs at half the conv_clk rate with a phase of its own
  real adc_phase_ns;

  task automatic start_converters(input bit dab);
    standard_dab   = dab;
    conv_period_ns = dab ? 61.03515625 : 13.671875;
    conv_origin_ns = $realtime + 2.0;
    adc_phase_ns   = conv_period_ns * (0.15 + 0.7 * ($urandom_range(0, 1000) / 1000.0));
    adc.start(2.0 * conv_period_ns, conv_origin_ns + adc_phase_ns);
  endtask

  function automatic real sample_period_ns();
    return 2.0 * conv_period_ns;
  endfunction

  // ===========================================================================
  // ADC stimulus
  // ===========================================================================
  // Each ADC sample is the sum of the enabled sources: a case file from the
  // reference model, a complex tone, noise, one impulse, a burst of given
  // samples, and the DAC output fed back with a gain and a delay.
  localparam int FULL_SCALE = 2047;

  bit      case_on;
  bit      case_loop;
  bit      case_frames;
  real     case_level;
  longint  case_origin;
  int      case_length;
  int      case_i [];
  int      case_q [];

  bit      tone_on;
  real     tone_amplitude;
  real     tone_step;
  longint  tone_origin;

  bit      noise_on;
  int      noise_amplitude;

  bit      gaussian_on;
  real     gaussian_rms;

  longint  impulse_index;
  int      impulse_i;
  int      impulse_q;

  bit      feedback_on;
  real     feedback_gain;
  int      feedback_delay;

  bit      burst_on;
  longint  burst_origin;
  int      burst_i [];
  int      burst_q [];

  int      clipped;

  function automatic int saturate(input real value);
    int rounded;
    rounded = int'($floor(value + 0.5));
    if (rounded > FULL_SCALE) begin
      clipped = clipped + 1;
      return FULL_SCALE;
    end
    if (rounded < -FULL_SCALE - 1) begin
      clipped = clipped + 1;
      return -FULL_SCALE - 1;
    end
    return rounded;
  endfunction

  // Box-Muller, with the first uniform kept above zero for the logarithm
  function automatic real normal_sample();
    real radius;
    real angle;
    radius = ($urandom_range(0, 24'hFFFFFE) + 1.0) / 16777216.0;
    angle  = $urandom_range(0, 24'hFFFFFF) / 16777216.0;
    return $sqrt(-2.0 * $ln(radius)) * $cos(2.0 * 3.141592653589793 * angle);
  endfunction

  always @(adc_index) begin
    real    sum_i;
    real    sum_q;
    real    angle;
    longint offset;
    longint source;
    int     noise_i;
    int     noise_q;

    sum_i = 0.0;
    sum_q = 0.0;

    if (case_on && adc_index >= case_origin && (case_loop || adc_index < case_origin + case_length)) begin
      offset = case_frames ? dab_frame_offset(adc_index - case_origin) : (adc_index - case_origin) % case_length;
      sum_i += case_level * case_i[offset];
      sum_q += case_level * case_q[offset];
    end

    if (tone_on && adc_index >= tone_origin) begin
      angle = 2.0 * 3.141592653589793 * tone_step * (adc_index - tone_origin);
      sum_i += tone_amplitude * $cos(angle);
      sum_q += tone_amplitude * $sin(angle);
    end

    if (noise_on) begin
      noise_i = $urandom_range(0, 2 * noise_amplitude);
      noise_q = $urandom_range(0, 2 * noise_amplitude);
      sum_i += noise_i - noise_amplitude;
      sum_q += noise_q - noise_amplitude;
    end

    if (gaussian_on) begin
      sum_i += gaussian_rms * normal_sample();
      sum_q += gaussian_rms * normal_sample();
    end

    if (adc_index == impulse_index) begin
      sum_i += impulse_i;
      sum_q += impulse_q;
    end

    if (burst_on && adc_index >= burst_origin && adc_index < burst_origin + burst_i.size()) begin
      offset = adc_index - burst_origin;
      sum_i += burst_i[offset];
      sum_q += burst_q[offset];
    end

    if (feedback_on) begin
      source = dac_count - 1 - feedback_delay;
      if (source >= 0) begin
        sum_i += feedback_gain * dac.i_at(source);
        sum_q += feedback_gain * dac.q_at(source);
      end
    end

    adc_sample_i = 12'(saturate(sum_i));
    adc_sample_q = 12'(saturate(sum_q));
    if (path_model_on) begin
      path_record(adc_index, adc_sample_i, adc_sample_q);
    end
  end

  task automatic stimulus_off();
    case_on       = 1'b0;
    case_loop     = 1'b0;
    tone_on       = 1'b0;
    noise_on      = 1'b0;
    gaussian_on   = 1'b0;
    feedback_on   = 1'b0;
    burst_on      = 1'b0;
    impulse_index = -1;
  endtask

  // The tone's phase reference is the DCO edge of its first sample, so the
  // ADC must run without a stop while a tone is measured.
  realtime tone_origin_time;
  realtime case_time;

  task automatic case_start(input bit loop);
    real symbols;
    real samples;
    if (loop) begin
      get_expected("symbols", symbols);
      get_expected("symbol_samples_adc", samples);
      case_length = int'($floor(symbols / 4.0)) * 4 * int'(samples);
      if (case_length == 0) begin
        fail("a looped case needs at least four symbols");
      end
    end
    case_loop   = loop;
    case_frames = 1'b0;
    case_origin = adc_index + 1;
    case_on     = 1'b1;
    wait (adc_index > case_origin);
    case_time = adc.edge_time(case_origin);
  endtask

  // Whole DAB frames from the DAB case: its lead-in symbol once, then frames
  // of the null symbol, the phase reference and 75 data symbols taken in turn
  // from the case's four. Four is an even count, so the phase of every
  // carrier stays on its alternation and each junction is a valid DQPSK step.
  localparam int DAB_FRAME_SYMBOLS = 76;
  localparam int DAB_CASE_DATA     = 4;

  longint dab_lead_samples;
  longint dab_head_samples;
  longint dab_data_samples;
  longint dab_frame_samples;

  function automatic longint dab_frame_offset(input longint elapsed);
    longint position;
    if (elapsed < dab_lead_samples) begin
      return elapsed;
    end
    position = (elapsed - dab_lead_samples) % dab_frame_samples;
    if (position < dab_head_samples) begin
      return dab_lead_samples + position;
    end
    return dab_lead_samples + dab_head_samples + (position - dab_head_samples) % dab_data_samples;
  endfunction

  task automatic case_start_frames(input real lead_in, input real null_samples, input real symbol_samples);
    dab_lead_samples  = longint'(lead_in * symbol_samples);
    dab_head_samples  = longint'(null_samples + symbol_samples);
    dab_data_samples  = DAB_CASE_DATA * longint'(symbol_samples);
    dab_frame_samples = longint'(null_samples + DAB_FRAME_SYMBOLS * symbol_samples);
    if (dab_lead_samples + dab_head_samples + dab_data_samples != case_length) begin
      fail($sformatf("DAB case of %0d samples, expected a lead-in, the null symbol, the phase reference and %0d data symbols",
                     case_length, DAB_CASE_DATA));
    end
    case_loop   = 1'b1;
    case_frames = 1'b1;
    case_origin = adc_index + 1;
    case_on     = 1'b1;
    wait (adc_index > case_origin);
    case_time = adc.edge_time(case_origin);
  endtask

  task automatic tone_start(input real amplitude, input real step);
    tone_amplitude = amplitude;
    tone_step      = step;
    tone_origin    = adc_index + 1;
    tone_on        = 1'b1;
    wait (adc_index > tone_origin);
    tone_origin_time = adc.edge_time(tone_origin);
  endtask

  // ===========================================================================
  // Case files from the reference model
  // ===========================================================================
  // NAME.hex holds one ADC sample per line as two 12-bit two's complement
  // words, IIIQQQ in hexadecimal, after a banner of // lines. NAME.txt holds
  // the case parameters and the model's figures as "key value" lines.
  string case_folder = "tests/cases";

  function automatic int sign_extend(input logic [11:0] word);
    return int'($signed(word));
  endfunction

  task automatic load_stimulus(input string name);
    int          file;
    int          count;
    int          status;
    logic [23:0] word;
    string       line;
    string       path;

    path = {case_folder, "/", name, ".hex"};
    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("cannot open stimulus %s", path));
    end

    count  = 0;
    case_i = new[1 << 17];
    case_q = new[1 << 17];
    while (!$feof(file)) begin
      status = $fgets(line, file);
      if (status == 0) begin
        break;
      end
      if (line.len() < 6 || line.substr(0, 1) == "//") begin
        continue;
      end
      status = $sscanf(line, "%h", word);
      if (status != 1) begin
        fail($sformatf("unreadable line %0d in %s", count, path));
      end
      if (count == case_i.size()) begin
        case_i = new[2 * count](case_i);
        case_q = new[2 * count](case_q);
      end
      case_i[count] = sign_extend(word[23:12]);
      case_q[count] = sign_extend(word[11:0]);
      count++;
    end
    $fclose(file);

    if (count == 0) begin
      fail($sformatf("stimulus %s holds no samples", path));
    end
    case_length = count;
    note($sformatf("stimulus %s, %0d ADC samples", path, count));
  endtask

  real   expected_value [string];
  string expected_text [string];

  task automatic load_expected(input string name);
    int    file;
    int    status;
    real   value;
    string line;
    string key;
    string rest;
    string path;

    path = {case_folder, "/", name, ".txt"};
    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("cannot open case parameters %s", path));
    end
    while (!$feof(file)) begin
      status = $fgets(line, file);
      if (status == 0) begin
        break;
      end
      if (line.len() == 0 || line[0] == "#") begin
        continue;
      end
      status = $sscanf(line, "%s %s", key, rest);
      if (status != 2) begin
        continue;
      end
      expected_text[key] = line.substr(key.len(), line.len() - 1);
      if (rest.len() > 2 && rest.substr(0, 1) == "0x") begin
        expected_value[key] = real'(rest.substr(2, rest.len() - 1).atohex());
      end else if ($sscanf(rest, "%f", value) == 1) begin
        expected_value[key] = value;
      end
    end
    $fclose(file);
  endtask

  task automatic get_expected(input string key, output real value);
    if (!expected_value.exists(key)) begin
      fail($sformatf("case parameter %s missing", key));
    end
    value = expected_value[key];
  endtask

  // Whole numbers of a parameter that holds a list
  task automatic get_expected_list(input string key, output int values [$]);
    string text;
    string word;
    values.delete();
    if (!expected_text.exists(key)) begin
      fail($sformatf("case parameter %s missing", key));
    end
    text = {expected_text[key], " "};
    word = "";
    for (int index = 0; index < text.len(); index++) begin
      if (text[index] inside {" ", "\t", "\n", "\r"}) begin
        if (word.len() != 0) begin
          values.push_back(word.atoi());
        end
        word = "";
      end else begin
        word = {word, string'(text[index])};
      end
    end
    if (values.size() == 0) begin
      fail($sformatf("case parameter %s holds no values", key));
    end
  endtask

  // ===========================================================================
  // Register access
  // ===========================================================================
  task automatic write_register(input logic [6:0] address, input logic [31:0] data);
    spi.write(address, data);
  endtask

  task automatic read_register(input logic [6:0] address, output logic [31:0] data);
    spi.read(address, data);
  endtask

  task automatic expect_register(input logic [6:0] address, input logic [31:0] value, input string what);
    logic [31:0] data;
    spi.read(address, data);
    if (data !== value) begin
      fail($sformatf("%s: register 0x%02h read 0x%08h, expected 0x%08h", what, address, data, value));
    end
  endtask

  // EVENTS bits outside the mask are not judged
  task automatic expect_events(input logic [31:0] value, input logic [31:0] mask, input string what);
    logic [31:0] data;
    spi.read(EVENTS, data);
    if ((data & mask) !== (value & mask)) begin
      fail($sformatf("%s: EVENTS read 0x%02h, expected 0x%02h under mask 0x%02h", what, data, value, mask));
    end
  endtask

  // ===========================================================================
  // Chip reset and bring-up
  // ===========================================================================
  logic [31:0] mode_word;
  logic [31:0] cancel_word;

  function automatic logic [31:0] dvbt_mode(
    input int guard, input int constellation, input int code_rate,
    input bit dc_enable, input bit adapt_enable
  );
    return 32'(guard << 1) | 32'(constellation << 3) | 32'(code_rate << 5) |
           32'(dc_enable) << 8 | 32'(adapt_enable) << 9;
  endfunction

  function automatic logic [31:0] dab_mode(input bit dc_enable, input bit adapt_enable);
    return 32'h1 | 32'(dc_enable) << 8 | 32'(adapt_enable) << 9;
  endfunction

  // rst_n low for a given time; the sink checks the DAC port is quiet from
  // 1 ns after the fall. At power-up the check waits two conv_clk periods,
  // because a register that starts at a random value sees no reset edge
  // until its clock runs.
  bit powered_up;

  task automatic pulse_reset(input real length_ns);
    real quiet_after;
    quiet_after      = powered_up ? 1.0 : 2.0 * conv_period_ns + 1.0;
    powered_up       = 1'b1;
    dac.window_armed = 1'b0;
    rst_n = 1'b0;
    #(quiet_after);
    dac.quiet(1'b1);
    #(length_ns - quiet_after);
    dac.quiet(1'b0);
    rst_n = 1'b1;
  endtask

  // Reset, then set MODE and CANCEL and release the soft resets
  task automatic bring_up(input real reset_ns);
    pulse_reset(reset_ns);
    #(FIRST_FRAME_NS);
    spi.armed = 1'b1;
    write_register(MODE, mode_word);
    write_register(CANCEL, cancel_word);
    write_register(CTRL, 32'h0);
    wait_rearm();
  endtask

  // Time for both FIFOs to refill and re-arm after a release
  task automatic wait_rearm();
    #(standard_dab ? 9000.0 : 4000.0);
    dac.window_armed = 1'b1;
  endtask

  // Soft resets by two writes to CTRL, the second 200 ns after the first
  // frame. The DAC pins must be quiet from then until the releasing edge.
  task automatic soft_reset(input logic [31:0] bits);
    if ((bits & DAC_RESET) != 0) begin
      dac.window_armed = 1'b0;
    end
    write_register(CTRL, bits);
    #(200.0);
    if ((bits & DAC_RESET) != 0) begin
      dac.quiet(1'b1);
      fork
        begin
          #(spi.edge_offset(spi.WRITE_CLOCKS) - 1.0);
          dac.quiet(1'b0);
        end
      join_none
    end
    write_register(CTRL, 32'h0);
  endtask

  // ===========================================================================
  // Repeat path measurements
  // ===========================================================================
  real latency_figure_ns;
  real tone_delay_ns;
  real tone_gain;
  real tone_image;
  real tone_offset_i;
  real tone_offset_q;

  // One impulse, I and Q of opposite sign and different size, so a swap or
  // an inversion of the DAC words shows. Returns the latency in ns.
  task automatic impulse_latency(input longint index, output real latency_ns);
    localparam int AMPLITUDE_I = 1600;
    localparam int AMPLITUDE_Q = -800;
    realtime start;
    longint  first;
    longint  last;
    longint  peak;
    real     best;
    real     power;
    real     ratio;

    impulse_i     = AMPLITUDE_I;
    impulse_q     = AMPLITUDE_Q;
    impulse_index = index;
    // Waits by the adc_index event, because a wait on an argument gives each
    // inlined copy of this task a trigger that is evaluated at every step
    while (adc_index <= index) @(adc_index);
    start = adc.edge_time(index);
    first = dac_count;
    #(LATENCY_LIMIT_NS + (standard_dab ? 6000.0 : 2500.0));
    last = dac_count;

    best = 0.0;
    peak = -1;
    for (longint m = first; m < last; m++) begin
      power = real'(dac.i_at(m)) ** 2 + real'(dac.q_at(m)) ** 2;
      if (dac.time_at(m) < start && power != 0.0) begin
        fail($sformatf("DAC output %0d,%0d ahead of the impulse", dac.i_at(m), dac.q_at(m)));
      end
      if (power > best) begin
        best = power;
        peak = m;
      end
    end

    if (peak < 0 || $sqrt(best) < AMPLITUDE_I / 16.0) begin
      fail($sformatf("no response to an impulse of %0d at the DAC pins (peak %0.1f)", AMPLITUDE_I, $sqrt(best)));
    end
    if (dac.i_at(peak) <= 0) begin
      fail($sformatf("impulse response peak I is %0d, expected positive", dac.i_at(peak)));
    end
    ratio = real'(dac.q_at(peak)) / real'(dac.i_at(peak));
    if (ratio > -0.4 || ratio < -0.6) begin
      fail($sformatf("impulse response Q/I is %0.3f at the peak, expected -0.5", ratio));
    end

    latency_ns = dac.time_at(peak) - start;
  endtask

  // Four impulses, one per decimation phase; the worst is the figure
  task automatic measure_latency(output real worst_ns);
    real    latency_ns;
    longint index;
    worst_ns = 0.0;
    for (int phase = 0; phase < 4; phase++) begin
      index = adc_index + 4 + phase;
      impulse_latency(index, latency_ns);
      note($sformatf("impulse phase %0d: latency %0.2f ns", phase, latency_ns));
      if (latency_ns > worst_ns) begin
        worst_ns = latency_ns;
      end
    end
    impulse_index = -1;
  endtask

  // Complex tone correlation over the DAC samples since first. The delay is
  // the tone's phase delay, unwrapped near the impulse latency.
  localparam real TONE_STEP      = 8.0 / 256.0;
  localparam real TONE_AMPLITUDE = 1024.0;
  localparam int  TONE_SAMPLES   = 128;
  localparam real SETTLE_NS      = 4500.0;

  task automatic measure_tone(input real reference_ns);
    real     frequency;
    real     angle;
    real     sum_i;
    real     sum_q;
    real     image_i;
    real     image_q;
    real     out_i;
    real     out_q;
    real     phase;
    real     period;
    realtime origin;
    longint  first;

    if ($realtime < tone_origin_time + SETTLE_NS) begin
      #(tone_origin_time + SETTLE_NS - $realtime);
    end
    first = dac_count;
    // Waits by the dac_count event, as in impulse_latency
    while (dac_count < first + TONE_SAMPLES) @(dac_count);

    frequency = tone_step / sample_period_ns();
    origin    = tone_origin_time;
    sum_i = 0.0;
    sum_q = 0.0;
    image_i = 0.0;
    image_q = 0.0;
    tone_offset_i = 0.0;
    tone_offset_q = 0.0;
    for (longint m = first; m < first + TONE_SAMPLES; m++) begin
      angle = 2.0 * 3.141592653589793 * frequency * (dac.time_at(m) - origin);
      out_i = dac.i_at(m);
      out_q = dac.q_at(m);
      sum_i   += out_i * $cos(angle) + out_q * $sin(angle);
      sum_q   += out_q * $cos(angle) - out_i * $sin(angle);
      image_i += out_i * $cos(angle) - out_q * $sin(angle);
      image_q += out_q * $cos(angle) + out_i * $sin(angle);
      tone_offset_i += out_i / TONE_SAMPLES;
      tone_offset_q += out_q / TONE_SAMPLES;
    end

    tone_gain  = $sqrt(sum_i ** 2 + sum_q ** 2) / TONE_SAMPLES / tone_amplitude;
    tone_image = $sqrt(image_i ** 2 + image_q ** 2) / $sqrt(sum_i ** 2 + sum_q ** 2 + 1.0e-9);
    phase      = $atan2(sum_q, sum_i);
    period     = 1.0 / frequency;
    tone_delay_ns = -phase / (2.0 * 3.141592653589793 * frequency);
    while (tone_delay_ns < reference_ns - period / 2.0) begin
      tone_delay_ns += period;
    end
    while (tone_delay_ns > reference_ns + period / 2.0) begin
      tone_delay_ns -= period;
    end
  endtask

  // Tone through the path at a transmit gain, checked for gain and image
  task automatic check_tone(input real gain, input real reference_ns, input string what);
    real offset_low;
    real offset_high;
    measure_tone(reference_ns);
    note($sformatf("%s: tone gain %0.4f, image %0.5f, delay %0.2f ns, offset %0.3f,%0.3f LSB",
                   what, tone_gain, tone_image, tone_delay_ns, tone_offset_i, tone_offset_q));
    if (gain == 0.0) begin
      if (tone_gain * tone_amplitude > 1.0) begin
        fail($sformatf("%s: muted path passes the tone at gain %0.4f", what, tone_gain));
      end
      return;
    end
    // The DAB channel filter shapes the passband, so its gain is held to the
    // stated response alone. LEVEL_ROUNDING covers the rounding of a small
    // tone at TX_GAIN 0x00F.
    if (standard_dab) begin
      if (tone_gain * tone_amplitude < gain * DAB_PASSBAND_LOW * tone_amplitude - LEVEL_ROUNDING ||
          tone_gain * tone_amplitude > gain * tone_amplitude + LEVEL_ROUNDING) begin
        fail($sformatf("%s: passband gain %0.4f, expected %0.4f to %0.4f", what, tone_gain,
                       gain * DAB_PASSBAND_LOW, gain));
      end
    end else if (tone_gain < gain * (1.0 - GAIN_TOLERANCE) || tone_gain > gain * (1.0 + GAIN_TOLERANCE)) begin
      fail($sformatf("%s: passband gain %0.4f, expected %0.4f", what, tone_gain, gain));
    end
    if (tone_image > IMAGE_LIMIT) begin
      fail($sformatf("%s: image at the negative frequency is %0.4f of the tone, I and Q swapped or inverted", what, tone_image));
    end
    // Every DAB stage rounds half up, the channel filter ten times, so the
    // DAB offset is held to the positive range that the specified path gives
    offset_low  = standard_dab ? DAB_OFFSET_LOW : -OFFSET_LIMIT;
    offset_high = standard_dab ? DAB_OFFSET_HIGH : OFFSET_LIMIT;
    if (tone_offset_i > offset_high || tone_offset_i < offset_low ||
        tone_offset_q > offset_high || tone_offset_q < offset_low) begin
      fail($sformatf("%s: DAC offset %0.3f,%0.3f LSB over whole tone periods, expected %0.3f to %0.3f LSB",
                     what, tone_offset_i, tone_offset_q, offset_low, offset_high));
    end
  endtask

  // The repeat delay after a reset must return to its first value within one
  // output FIFO sample period of 4 conv_clk cycles (interface specification,
  // section 5.1), and 0.1 ns is added for the resolution of the tone
  // measurement.
  localparam real DELAY_RESOLUTION_NS = 0.1;
  localparam real DELAY_PERIODS       = 4.0;

  real reference_delay_ns;

  task automatic check_delay_returns(input string what);
    if (tone_delay_ns > reference_delay_ns + DELAY_PERIODS * conv_period_ns + DELAY_RESOLUTION_NS ||
        tone_delay_ns < reference_delay_ns - DELAY_PERIODS * conv_period_ns - DELAY_RESOLUTION_NS) begin
      fail_later($sformatf("%s: repeat delay %0.2f ns, was %0.2f ns before (moved %0.2f ns, limit 4 conv_clk periods)",
                     what, tone_delay_ns, reference_delay_ns, tone_delay_ns - reference_delay_ns));
    end
  endtask

  // ===========================================================================
  // Repeat path model
  // ===========================================================================
  // The DVB-T repeat path of the Design Specification (Repeat Path, sections
  // 3 to 8) computed bit for bit from the ADC samples that the bench sent,
  // with the canceller's active taps as read from TAP_VALUE. The DC state
  // starts at 0 with the first recorded sample, so recording must start
  // while the ADC port still holds its reset state or sends zeros.
  localparam int PATH_RECORD  = 65536;
  localparam int PATH_SAMPLES = 1200;     // canceller samples per check
  localparam int PATH_WARM    = 400;      // of them, to settle the history
  localparam int PATH_SEARCH  = 48;       // DAC samples either side
  localparam int PATH_OUTER   = -22;
  localparam int PATH_INNER   = 149;
  localparam int PATH_LONG [7] = '{5177, -1625, 862, -508, 301, -170, 108};

  // The saturation checks run at TX_GAIN 0x060, which keeps a saturated
  // sample inside the DAC range, so a wrong saturation value cannot hide
  // behind the clip of the DAC word
  localparam int SATURATION_GAIN = 96;

  bit     path_model_on;
  bit     path_dc_enable;
  longint path_dc_i;
  longint path_dc_q;
  longint path_first;
  int     path_y_i [PATH_RECORD];
  int     path_y_q [PATH_RECORD];
  longint path_dac_index [PATH_RECORD];
  int     path_checks;

  function automatic int clip_bits(input longint value, input int bits);
    longint high;
    high = (longint'(1) << (bits - 1)) - 1;
    if (value > high) begin
      return int'(high);
    end
    if (value < -high - 1) begin
      return int'(-high - 1);
    end
    return int'(value);
  endfunction

  task automatic path_start(input bit dc_enable);
    path_dc_enable = dc_enable;
    path_dc_i      = 0;
    path_dc_q      = 0;
    path_first     = adc_index + 1;
    path_model_on  = 1'b1;
  endtask

  // DC removal, one ADC sample
  function automatic void path_record(input longint index, input int code_i, input int code_q);
    int y_i;
    int y_q;
    y_i = clip_bits(2 * code_i - (path_dc_i >>> 12), 14);
    y_q = clip_bits(2 * code_q - (path_dc_q >>> 12), 14);
    if (path_dc_enable) begin
      path_dc_i += y_i;
      path_dc_q += y_q;
    end
    path_y_i[int'(index % PATH_RECORD)]       = y_i;
    path_y_q[int'(index % PATH_RECORD)]       = y_q;
    path_dac_index[int'(index % PATH_RECORD)] = dac_count;
  endfunction

  // 7-tap decimator output formed at ADC sample index
  function automatic int path_short(input longint index, input bit lane_q);
    int     y [7];
    longint sum;
    for (int tap = 0; tap < 7; tap++) begin
      y[tap] = lane_q ? path_y_q[int'((index - tap) % PATH_RECORD)] : path_y_i[int'((index - tap) % PATH_RECORD)];
    end
    sum = PATH_OUTER * (y[0] + y[6]) + PATH_INNER * (y[2] + y[4]) + 256 * y[3];
    return clip_bits((sum + 256) >>> 9, 14);
  endfunction

  // 27-tap decimator output triggered by the short output at ADC index
  function automatic int path_long(input longint index, input bit lane_q);
    longint sum;
    sum = 32 * path_short(index - 26, lane_q);
    for (int pair = 0; pair < 7; pair++) begin
      sum += (longint'(PATH_LONG[pair]) * (path_short(index - 24 + 4 * pair, lane_q) +
                                          path_short(index - 28 - 4 * pair, lane_q))) >>> 8;
    end
    return clip_bits((sum + 32) >>> 6, 14);
  endfunction

  // Canceller, 27-tap interpolator and DAC port over count canceller samples
  // from the first ADC index of one decimation phase. Returns DAC samples A
  // and B per interpolator output, I and Q, and the cancel subtractions that
  // saturate above 8,191 in I and Q.
  task automatic path_model(input longint first, input int count, input int bulk, input int gain,
                            input int taps_i [TAP_MONITOR], input int taps_q [TAP_MONITOR],
                            output int dac_i [], output int dac_q [],
                            output int high_i, output int high_q);
    int     tx_i [];
    int     tx_q [];
    int     z_i [];
    int     z_q [];
    longint total_i;
    longint total_q;
    longint sum_i;
    longint sum_q;
    longint product_i;
    longint product_q;
    int     lag;
    longint difference_i;
    longint difference_q;
    int     cancel_i;
    int     cancel_q;
    int     factor;

    factor = (gain >= 256) ? 256 : gain;
    tx_i   = new[count];
    tx_q   = new[count];
    high_i = 0;
    high_q = 0;

    // Canceller
    for (int n = 0; n < count; n++) begin
      total_i = 0;
      total_q = 0;
      for (int tap = 0; tap < TAP_MONITOR; tap++) begin
        lag = n - 3 - bulk - tap;
        if (lag >= 0) begin
          product_i = longint'(tx_i[lag]) * taps_i[tap] - longint'(tx_q[lag]) * taps_q[tap];
          product_q = longint'(tx_i[lag]) * taps_q[tap] + longint'(tx_q[lag]) * taps_i[tap];
          total_i += (product_i + 2048) >>> 12;
          total_q += (product_q + 2048) >>> 12;
        end
      end
      difference_i = longint'(path_long(first + 4 * n, 1'b0)) - clip_bits((total_i + 2) >>> 2, 16);
      difference_q = longint'(path_long(first + 4 * n, 1'b1)) - clip_bits((total_q + 2) >>> 2, 16);
      high_i  += (difference_i > 8191);
      high_q  += (difference_q > 8191);
      cancel_i = clip_bits(difference_i, 14);
      cancel_q = clip_bits(difference_q, 14);
      tx_i[n]  = (cancel_i * factor + 128) >>> 8;
      tx_q[n]  = (cancel_q * factor + 128) >>> 8;
    end

    // 27-tap interpolator
    z_i = new[2 * count];
    z_q = new[2 * count];
    for (int n = 7 + 6; n < count; n++) begin
      sum_i = 0;
      sum_q = 0;
      for (int pair = 0; pair < 7; pair++) begin
        sum_i += (longint'(PATH_LONG[pair]) * (tx_i[n - 6 + pair] + tx_i[n - 7 - pair])) >>> 8;
        sum_q += (longint'(PATH_LONG[pair]) * (tx_q[n - 6 + pair] + tx_q[n - 7 - pair])) >>> 8;
      end
      z_i[2 * n]     = clip_bits((sum_i + 16) >>> 5, 14);
      z_q[2 * n]     = clip_bits((sum_q + 16) >>> 5, 14);
      z_i[2 * n + 1] = tx_i[n - 6];
      z_q[2 * n + 1] = tx_q[n - 6];
    end

    // DAC port, filtered word then plain word
    dac_i = new[4 * count];
    dac_q = new[4 * count];
    for (int k = 3; k < 2 * count; k++) begin
      dac_i[2 * k]     = clip_bits((PATH_OUTER * (z_i[k] + z_i[k - 3]) + PATH_INNER * (z_i[k - 1] + z_i[k - 2]) + 256) >>> 9, 12);
      dac_q[2 * k]     = clip_bits((PATH_OUTER * (z_q[k] + z_q[k - 3]) + PATH_INNER * (z_q[k - 1] + z_q[k - 2]) + 256) >>> 9, 12);
      dac_i[2 * k + 1] = clip_bits((256 * z_i[k - 1] + 256) >>> 9, 12);
      dac_q[2 * k + 1] = clip_bits((256 * z_q[k - 1] + 256) >>> 9, 12);
    end
  endtask

  // DAC samples after the warm-up against the model, at each of the four
  // decimation phases and at each DAC offset near the measured latency. The
  // check passes when one phase and offset match every sample.
  task automatic check_path_model(input int bulk, input int gain, input string what);
    longint first;
    int     high_i;
    int     high_q;

    first = adc_index + 64;
    if (first - 64 < path_first) begin
      fail("repeat path model started too late");
    end
    wait (adc_index > first + 4 * PATH_SAMPLES + 8);
    #(LATENCY_LIMIT_NS + 1000.0);
    compare_path_model(first, PATH_SAMPLES, bulk, gain, what, high_i, high_q);
  endtask

  // Returns the saturating cancel subtractions of the phase that matched
  task automatic compare_path_model(input longint first, input int count, input int bulk, input int gain,
                                    input string what, output int best_high_i, output int best_high_q);
    longint  centre;
    longint  expected;
    longint  offset;
    int      model_i [];
    int      model_q [];
    int      start;
    int      differ;
    int      best;
    int      best_phase;
    longint  best_offset;
    longint  best_where;
    longint  where;
    bit      same;
    int      high_i;
    int      high_q;
    int      taps_i [TAP_MONITOR];
    int      taps_q [TAP_MONITOR];

    taps_i = tap_last_i;
    taps_q = tap_last_q;

    start       = 4 * PATH_WARM;
    best        = 4 * count;
    best_phase  = -1;
    best_offset = 0;
    best_where  = 0;
    best_high_i = 0;
    best_high_q = 0;
    for (int phase = 0; phase < 4; phase++) begin
      path_model(first + phase, count, bulk, gain, taps_i, taps_q, model_i, model_q, high_i, high_q);

      // A filtered DAC word sits about 1.5 interpolator outputs, 7 canceller
      // samples and 29 ADC samples after the ADC sample at its centre.
      centre   = first + phase + 4 * (PATH_WARM - 7) - 29;
      expected = path_dac_index[int'(centre % PATH_RECORD)] + longint'(latency_figure_ns / sample_period_ns()) - start;

      for (offset = expected - PATH_SEARCH; offset <= expected + PATH_SEARCH; offset++) begin
        if (offset + 4 * count > dac_count || offset + start < dac_count - 8000) begin
          continue;
        end
        same = 1'b1;
        for (int q = start; q < start + 32 && same; q++) begin
          same = dac.i_at(offset + q) == model_i[q] && dac.q_at(offset + q) == model_q[q];
        end
        differ = 0;
        where  = -1;
        for (int q = start; q < 4 * count && same; q++) begin
          if (dac.i_at(offset + q) != model_i[q] || dac.q_at(offset + q) != model_q[q]) begin
            differ++;
            if (where < 0) begin
              where = q;
            end
          end
        end
        if (same && differ < best) begin
          best        = differ;
          best_phase  = phase;
          best_offset = offset;
          best_where  = where;
          best_high_i = high_i;
          best_high_q = high_q;
        end
      end
    end

    if (best_phase < 0) begin
      fail_later($sformatf("%s: no decimation phase and DAC offset gives the modelled repeat path", what));
    end else if (best != 0) begin
      path_model(first + best_phase, count, bulk, gain, taps_i, taps_q, model_i, model_q, high_i, high_q);
      fail_later($sformatf("%s: %0d of %0d DAC samples differ from the repeat path model, first at DAC sample %0d (%0d,%0d, model %0d,%0d)",
                           what, best, 4 * (count - PATH_WARM), best_offset + best_where,
                           dac.i_at(best_offset + best_where), dac.q_at(best_offset + best_where),
                           model_i[best_where], model_q[best_where]));
    end else begin
      note($sformatf("%s: %0d DAC samples match the repeat path model (phase %0d)",
                     what, 4 * (count - PATH_WARM), best_phase));
    end
  endtask

  // ===========================================================================
  // Status polling
  // ===========================================================================
  task automatic wait_lock(input real limit_us, output real locked_us);
    logic [31:0] status;
    realtime     start;
    start = $realtime;
    forever begin
      read_register(STATUS, status);
      if (status[0]) begin
        break;
      end
      if ($realtime - start > limit_us * 1000.0) begin
        fail($sformatf("no lock within %0.0f us", limit_us));
      end
      #(20000.0);
    end
    locked_us = ($realtime - start) / 1000.0;
  endtask

  // ===========================================================================
  // Run: spi
  // ===========================================================================
  task automatic run_spi();
    logic [31:0] data;
    logic [31:0] events;
    logic [31:0] patterns [4] = '{32'hFFFFFFFF, 32'h00000000, 32'hA5A5A5A5, 32'h5A5A5A5A};

    watchdog(1500.0);
    start_converters(1'b0);
    mode_word   = dvbt_mode(2, 2, 4, 1'b0, 1'b0);
    cancel_word = 32'h0;

    // A write while rst_n is low must be ignored
    rst_n = 1'b0;
    #(200.0);
    dac.quiet(1'b1);
    spi.write(SCRATCH, 32'hDEADBEEF);
    #(200.0);
    dac.quiet(1'b0);
    rst_n = 1'b1;

    // First frame at the earliest time after rst_n
    #(FIRST_FRAME_NS);
    spi.armed = 1'b1;
    expect_register(ID, CHIP_ID, "first frame after rst_n");

    // Reset values
    expect_register(CTRL,            32'h7, "reset value");
    expect_register(MODE,            32'h0, "reset value");
    expect_register(TX_GAIN,         32'h0, "reset value");
    expect_register(CANCEL,          32'h0, "reset value");
    expect_register(TAP_VALUE,       32'h0, "reset value");
    expect_register(STATUS,          32'h0, "reset value");
    // CTRL.CORE_RESET is 1 from rst_n, and MUTED is set in every cycle in
    // which it is 1, so EVENTS returns MUTED although it resets to 0.
    expect_register(EVENTS,          MUTED, "reset value with CORE_RESET held");
    expect_register(IRQ_ENABLE,      32'h0, "reset value");
    expect_register(FREQUENCY_ERROR, 32'h0, "reset value");
    expect_register(RESIDUAL_POWER,  32'h0, "reset value");
    expect_register(SYMBOL_CYCLES,   32'h0, "reset value");
    expect_register(SYMBOL_COUNT,    32'h0, "reset value");
    expect_register(SCRATCH,         32'h0, "reset value, write during rst_n");
    if (irq_n !== 1'b1) begin
      fail("irq_n low after reset");
    end

    // Unlisted addresses and read-only registers ignore writes
    write_register(7'h0E, 32'hFFFFFFFF);
    write_register(7'h7F, 32'hFFFFFFFF);
    write_register(ID, 32'h0);
    write_register(STATUS, 32'hFFFFFFFF);
    write_register(SYMBOL_CYCLES, 32'hFFFFFFFF);
    expect_register(7'h0E, 32'h0, "unlisted address");
    expect_register(7'h7F, 32'h0, "unlisted address");
    expect_register(7'h40, 32'h0, "unlisted address");
    expect_register(ID, CHIP_ID, "ID after a write");
    expect_register(STATUS, 32'h0, "STATUS after a write");
    expect_register(SYMBOL_CYCLES, 32'h0, "SYMBOL_CYCLES after a write");

    // Back-to-back write and read, every bit both ways
    foreach (patterns[n]) begin
      write_register(SCRATCH, patterns[n]);
      expect_register(SCRATCH, patterns[n], "SCRATCH back to back");
    end
    write_register(SCRATCH, 32'h11111111);
    write_register(SCRATCH, 32'h22222222);
    write_register(SCRATCH, 32'h33333333);
    expect_register(SCRATCH, 32'h33333333, "last of three writes");

    // Read-write fields, written while every soft reset is held
    write_register(MODE, 32'h0000018F);
    expect_register(MODE, 32'h0000018F, "MODE");
    write_register(MODE, 32'h00000270);
    expect_register(MODE, 32'h00000270, "MODE");
    write_register(CANCEL, 32'h00070F1F);
    expect_register(CANCEL, 32'h00070F1F, "CANCEL");
    write_register(CANCEL, 32'h00050A0A);
    expect_register(CANCEL, 32'h00050A0A, "CANCEL");
    write_register(CANCEL, 32'h00020515);
    expect_register(CANCEL, 32'h00020515, "CANCEL");
    write_register(IRQ_ENABLE, 32'h15);
    expect_register(IRQ_ENABLE, 32'h15, "IRQ_ENABLE");
    write_register(IRQ_ENABLE, 32'h2A);
    expect_register(IRQ_ENABLE, 32'h2A, "IRQ_ENABLE");
    write_register(IRQ_ENABLE, 32'h0);
    expect_register(IRQ_ENABLE, 32'h0, "IRQ_ENABLE");
    write_register(CTRL, 32'h7 | ACQUIRE);
    expect_register(CTRL, 32'h7, "CTRL.ACQUIRE reads as 0");

    // afc_out stays 0 while the datapath is in reset
    repeat (1024) begin
      @(posedge core_clk);
      if (afc_out !== 1'b0) begin
        fail("afc_out not 0 while CORE_RESET is 1");
      end
    end

    // TX_GAIN is held at 0 while CORE_RESET is 1
    write_register(TX_GAIN, GAIN_UNITY);
    expect_register(TX_GAIN, 32'h0, "TX_GAIN during CORE_RESET");

    // Write frames cut short by spi_cs_n have no effect
    write_register(SCRATCH, 32'h12345678);
    spi.frame({1'b0, SCRATCH}, 32'hFFFF0000, 39, data);
    spi.frame({1'b0, SCRATCH}, 32'hFFFF0000, 8, data);
    spi.frame({1'b0, SCRATCH}, 32'hFFFF0000, 1, data);
    expect_register(SCRATCH, 32'h12345678, "write frames cut short");

    // Release the converters and core, with interrupts off
    write_register(MODE, mode_word);
    write_register(CANCEL, cancel_word);
    write_register(CTRL, 32'h0);
    check_afc_start();
    wait_rearm();
    if (irq_n !== 1'b1) begin
      fail("irq_n low with IRQ_ENABLE clear");
    end
    check_afc(16 * 1024);

    // A write to EVENTS and a read cut before the command completes keep the events
    write_register(EVENTS, 32'hFFFFFFFF);
    spi.frame({1'b1, EVENTS}, 32'h0, 7, data);
    read_register(EVENTS, events);
    note($sformatf("EVENTS after release 0x%02h", events));
    if ((events & (IN_REARM | OUT_REARM)) != (IN_REARM | OUT_REARM)) begin
      fail($sformatf("EVENTS 0x%02h after a write and a cut read, expected IN_REARM and OUT_REARM kept", events));
    end
    expect_events(32'h0, IN_REARM | OUT_REARM | MUTED, "second read of EVENTS");

    // TX_GAIN reads back as written, above 256 too
    write_register(TX_GAIN, 32'h1FF);
    expect_register(TX_GAIN, 32'h1FF, "TX_GAIN above unity");
    write_register(TX_GAIN, 32'h080);
    expect_register(TX_GAIN, 32'h080, "TX_GAIN");

    // A DAC port reset gives OUT_REARM and MUTED, and irq_n when enabled
    write_register(IRQ_ENABLE, OUT_REARM);
    soft_reset(DAC_RESET);
    wait_rearm();
    if (irq_n !== 1'b0) begin
      fail("irq_n high with OUT_REARM set and enabled");
    end
    expect_register(TX_GAIN, 32'h0, "TX_GAIN after the output FIFO re-armed");

    // A read cut after the turnaround still clears
    spi.frame({1'b1, EVENTS}, 32'h0, 20, data);
    #(1000.0);
    if (irq_n !== 1'b1) begin
      fail("irq_n still low after EVENTS was read");
    end
    expect_events(32'h0, IN_REARM | OUT_REARM | MUTED, "read after a cut read of EVENTS");

    // Another DAC reset, then exactly one full read returns the events
    soft_reset(DAC_RESET);
    wait_rearm();
    expect_events(OUT_REARM | MUTED, IN_REARM | OUT_REARM | MUTED, "DAC port reset");
    expect_events(32'h0, IN_REARM | OUT_REARM | MUTED, "EVENTS read twice");

    // Acquisition restart with the resets released reads as 0 too
    write_register(CTRL, ACQUIRE);
    expect_register(CTRL, 32'h0, "CTRL.ACQUIRE reads as 0");
    expect_register(SCRATCH, 32'h12345678, "SCRATCH across soft resets");

    pass();
  endtask

  // ===========================================================================
  // Traffic for the reset and clock-stop runs
  // ===========================================================================
  // Bring the chip up with zero taps and adaptation off, measure the impulse
  // latency, then keep a tone running as traffic and take its delay as the
  // reference that every later reset must return to.
  task automatic start_traffic(input bit dab);
    start_converters(dab);
    mode_word   = dab ? dab_mode(1'b0, 1'b0) : dvbt_mode(2, 2, 4, 1'b0, 1'b0);
    cancel_word = 32'h0;
    bring_up(RST_MIN_NS);
    write_register(IRQ_ENABLE, IN_REARM | OUT_REARM | MUTED);
    expect_events(IN_REARM | OUT_REARM, IN_REARM | OUT_REARM, "release after rst_n");
    write_register(TX_GAIN, GAIN_UNITY);
    #(SETTLE_NS);
    measure_latency(latency_figure_ns);
    note($sformatf("repeat latency %0.2f ns", latency_figure_ns));
    if (latency_figure_ns > LATENCY_LIMIT_NS) begin
      fail($sformatf("repeat latency %0.2f ns over %0.0f ns", latency_figure_ns, LATENCY_LIMIT_NS));
    end
    tone_start(TONE_AMPLITUDE, TONE_STEP);
    check_tone(1.0, latency_figure_ns, "after bring-up");
    reference_delay_ns = tone_delay_ns;
  endtask

  // Events, interrupt, gain and delay after a reset or a clock stop
  task automatic check_recovery(input logic [31:0] events, input logic [31:0] mask, input string what);
    logic [31:0] gain;

    if (((events & mask) != 0) && irq_n !== 1'b0) begin
      fail($sformatf("%s: irq_n high with enabled events pending", what));
    end
    if (((events & mask) == 0) && irq_n !== 1'b1) begin
      fail($sformatf("%s: irq_n low with no event expected", what));
    end
    expect_events(events, mask, what);
    if (irq_n !== 1'b1) begin
      fail($sformatf("%s: irq_n low after EVENTS was read", what));
    end

    read_register(TX_GAIN, gain);
    if ((events & MUTED) != 0) begin
      if (gain !== 32'h0) begin
        fail($sformatf("%s: TX_GAIN is 0x%0h, expected 0 after MUTED", what, gain));
      end
      check_tone(0.0, reference_delay_ns, {what, ", muted"});
      write_register(TX_GAIN, GAIN_UNITY);
      #(SETTLE_NS);
    end else if (gain !== GAIN_UNITY) begin
      fail($sformatf("%s: TX_GAIN is 0x%0h, expected it kept at 0x100", what, gain));
    end

    check_tone(1.0, reference_delay_ns, what);
    check_delay_returns(what);
  endtask

  // ===========================================================================
  // Samples received before a restart
  // ===========================================================================
  // Gaussian noise at unity gain fills the repeat path, and from the event on
  // the ADC lanes carry 0. Every nonzero DAC word after the event is then a
  // sample received before it, and none may leave later than the repeat
  // latency limit after the event.
  localparam real         HELD_NOISE_RMS  = 400.0;
  localparam real         HELD_NOISE_NS   = 15000.0;
  localparam real         HELD_STOP_NS    = 5000.0;
  localparam real         HELD_LONG_NS    = 50000.0;
  localparam logic [31:0] HELD_CANCEL     = 32'h102;   // BULK_DELAY 2, MU 1
  localparam logic [31:0] HELD_CANCEL_DAB = 32'h104;   // BULK_DELAY 4, MU 1
  localparam int          LARGE_WORD      = 64;        // LSB
  localparam int          LAUNCH_EDGES    = 3;
  localparam real         HELD_IRQ_NS     = 10000.0;
  localparam real         HELD_ANSWER_NS  = 2000.0;

  realtime held_event_time;
  realtime held_restart_time;
  longint  held_first;

  // MODE changes only while every soft reset is held
  task automatic held_setup(input bit dab, input logic [31:0] cancel);
    stimulus_off();
    dac.window_armed = 1'b0;
    write_register(CTRL, CORE_RESET | ADC_RESET | DAC_RESET);
    write_register(MODE, dab ? dab_mode(1'b0, 1'b0) : dvbt_mode(0, 0, 0, 1'b0, 1'b0));
    write_register(CANCEL, cancel);
    write_register(CTRL, 32'h0);
    wait_rearm();
  endtask

  task automatic held_prepare();
    logic [31:0] events;
    read_register(EVENTS, events);
    write_register(TX_GAIN, GAIN_UNITY);
    gaussian_rms = HELD_NOISE_RMS;
    gaussian_on  = 1'b1;
    #(HELD_NOISE_NS);
  endtask

  // The sample already computed for the next DCO edge is cleared as well
  task automatic lanes_zero();
    gaussian_on  = 1'b0;
    adc_sample_i = '0;
    adc_sample_q = '0;
    held_first   = dac_count;
  endtask

  // Nonzero DAC words since the event. A Q word leaves on the falling edge
  // of dac_dci, one conv_clk period after its I word. A word is late over
  // the latency limit after the event or from the restart on.
  task automatic held_words(input string what);
    int  word;
    real after_ns;
    int  nonzero;
    int  restarted;
    int  restarted_large;
    int  late;
    int  late_large;
    int  largest;
    real first_ns;
    real last_ns;
    real late_first_ns;
    real restart_first_ns;
    real restart_last_ns;
    real restart_ns;

    nonzero          = 0;
    restarted        = 0;
    restarted_large  = 0;
    late             = 0;
    late_large       = 0;
    largest          = 0;
    first_ns         = 0.0;
    last_ns          = 0.0;
    late_first_ns    = 0.0;
    restart_first_ns = 0.0;
    restart_last_ns  = 0.0;
    restart_ns       = held_restart_time - held_event_time;

    for (longint m = held_first; m < dac_count; m++) begin
      for (int lane = 0; lane < 2; lane++) begin
        word     = lane == 0 ? dac.i_at(m) : dac.q_at(m);
        after_ns = dac.time_at(m) + lane * conv_period_ns - held_event_time;
        if (word != 0) begin
          if (nonzero == 0) begin
            first_ns = after_ns;
          end
          nonzero = nonzero + 1;
          last_ns = after_ns;
          if (after_ns >= restart_ns) begin
            if (restarted == 0) begin
              restart_first_ns = after_ns - restart_ns;
            end
            restarted       = restarted + 1;
            restart_last_ns = after_ns - restart_ns;
            if (magnitude(word) > LARGE_WORD) begin
              restarted_large = restarted_large + 1;
            end
          end
          if (after_ns >= LATENCY_LIMIT_NS || after_ns >= restart_ns) begin
            if (late == 0) begin
              late_first_ns = after_ns;
            end
            late = late + 1;
            if (magnitude(word) > LARGE_WORD) begin
              late_large = late_large + 1;
            end
            if (magnitude(word) > largest) begin
              largest = magnitude(word);
            end
          end
        end
      end
    end

    note($sformatf("%s: %0d nonzero DAC words from %0.2f to %0.2f us after the event, %0d after the restart at %0.2f us",
                   what, nonzero, first_ns / 1000.0, last_ns / 1000.0, restarted, restart_ns / 1000.0));
    if (restarted != 0) begin
      note($sformatf("%s: %0d nonzero DAC words (%0d above %0d LSB) from %0.2f to %0.2f us after the restart",
                     what, restarted, restarted_large, LARGE_WORD, restart_first_ns / 1000.0,
                     restart_last_ns / 1000.0));
    end
    if (late != 0) begin
      fail_later($sformatf("%s: %0d nonzero DAC words from %0.2f to %0.2f us after the event, over %0.1f us or after the restart (%0d above %0d LSB, largest %0d, %0d after the restart)",
                           what, late, late_first_ns / 1000.0, last_ns / 1000.0, LATENCY_LIMIT_NS / 1000.0,
                           late_large, LARGE_WORD, largest, restarted));
    end
  endtask

  task automatic held_registers(input logic [31:0] events, input string what);
    logic [31:0] data;
    read_register(EVENTS, data);
    if ((data & events) != events) begin
      fail_later($sformatf("%s: EVENTS read 0x%02h, expected bits 0x%02h set", what, data, events));
    end
    read_register(TX_GAIN, data);
    if (data != 32'h0) begin
      fail_later($sformatf("%s: TX_GAIN is 0x%0h, expected 0 after the re-arm", what, data));
    end
  endtask

  // The event is the 40th rising spi_sck edge of the write that sets ADC_RESET
  task automatic held_adc_reset();
    string what;

    held_prepare();
    held_event_time   = $realtime + spi.edge_offset(spi.WRITE_CLOCKS) + 10.0;
    held_restart_time = held_event_time + $urandom_range(4200, 11000);
    what = $sformatf("ADC_RESET held %0.2f us", (held_restart_time - held_event_time) / 1000.0);
    fork
      spi.write_at(held_event_time, CTRL, ADC_RESET);
      begin
        #(held_event_time - $realtime);
        lanes_zero();
      end
    join
    spi.write_at(held_restart_time, CTRL, 32'h0);

    wait_rearm();
    held_registers(FIFO_EVENTS, what);
    held_words(what);
  endtask

  // Timed from the DCO edge of the last nonzero sample
  task automatic held_adc_stop(input real stop_ns);
    string what;

    held_prepare();
    lanes_zero();
    held_event_time = adc.edge_time(adc_index - 1);
    adc.stop();
    wait (!adc.running);
    #(stop_ns);
    held_restart_time = $realtime;
    adc.restart();
    what = $sformatf("adc_dco stop of %0.0f us", stop_ns / 1000.0);

    wait_rearm();
    held_registers(OUT_REARM | MUTED, what);
    held_words(what);
  endtask

  // The DAC port's launch registers may still send the words they held on
  // the first LAUNCH_EDGES rising edges of conv_clk after the restart.
  task automatic held_conv_stop();
    int    edges;
    int    word;
    int    late;
    int    late_first;
    int    late_last;
    int    largest;
    string launched;
    string what;

    held_prepare();
    lanes_zero();
    held_event_time = $realtime;
    conv_stopped    = 1'b1;
    wait (!conv_clk);
    #(HELD_STOP_NS);
    held_restart_time = $realtime;
    conv_stopped      = 1'b0;
    what = $sformatf("conv_clk stop of %0.0f us", HELD_STOP_NS / 1000.0);

    edges      = 0;
    late       = 0;
    late_first = 0;
    late_last  = 0;
    largest    = 0;
    launched   = "";
    while ($realtime < held_restart_time + (standard_dab ? 9000.0 : 4000.0)) begin
      @(posedge conv_clk);
      edges = edges + 1;
      @(negedge conv_clk);
      word = int'($signed(dac_d));
      if (edges <= LAUNCH_EDGES) begin
        launched = {launched, $sformatf(" %0d", word)};
      end else if (word != 0) begin
        if (late == 0) begin
          late_first = edges;
        end
        late      = late + 1;
        late_last = edges;
        if (magnitude(word) > largest) begin
          largest = magnitude(word);
        end
      end
    end

    note($sformatf("%s: words on rising edges 1 to %0d after the restart:%s, %0d nonzero words from edge %0d on",
                   what, LAUNCH_EDGES, launched, late, LAUNCH_EDGES + 1));
    if (late != 0) begin
      fail_later($sformatf("%s: %0d nonzero DAC words on rising conv_clk edges %0d to %0d after the restart (%0.2f to %0.2f us, largest %0d)",
                           what, late, late_first, late_last, late_first * conv_period_ns / 1000.0,
                           late_last * conv_period_ns / 1000.0, largest));
    end
    held_registers(OUT_REARM | MUTED, what);
  endtask

  // ===========================================================================
  // Gain raised while the path is stopped
  // ===========================================================================
  // On irq_n the host waits 2 us, reads EVENTS and TX_GAIN, and writes a
  // first gain step while the path is still stopped. None of the samples
  // that stalled ahead of the gain may reach the DAC afterwards.
  logic [31:0] held_gain;

  // Held set-up with the FIFO interrupts enabled
  task automatic held_step_setup(input bit dab);
    held_setup(dab, dab ? HELD_CANCEL_DAB : HELD_CANCEL);
    write_register(IRQ_ENABLE, FIFO_EVENTS);
  endtask

  task automatic held_first_step(input string what);
    logic [31:0] data;
    realtime     deadline;

    deadline = $realtime + HELD_IRQ_NS;
    while (irq_n !== 1'b0 && $realtime < deadline) begin
      @(posedge core_clk);
    end
    if (irq_n !== 1'b0) begin
      fail($sformatf("%s: irq_n still high %0.1f us after the event", what, HELD_IRQ_NS / 1000.0));
    end
    #(HELD_ANSWER_NS);

    read_register(EVENTS, data);
    if ((data & MUTED) == 0) begin
      fail_later($sformatf("%s: EVENTS read 0x%02h on irq_n, expected MUTED set", what, data));
    end
    read_register(TX_GAIN, data);
    if (data != 32'h0) begin
      fail_later($sformatf("%s: TX_GAIN is 0x%0h on irq_n, expected 0 after the re-arm", what, data));
    end

    held_gain = $urandom_range(32, 256);
    write_register(TX_GAIN, held_gain);
  endtask

  // The events were read on irq_n, so nothing more is pending
  task automatic held_gain_kept(input string what);
    logic [31:0] data;
    read_register(EVENTS, data);
    if (data != 32'h0) begin
      fail_later($sformatf("%s: EVENTS read 0x%02h after the restart, expected 0", what, data));
    end
    read_register(TX_GAIN, data);
    if (data != held_gain) begin
      fail_later($sformatf("%s: TX_GAIN is 0x%0h after the restart, expected the host's 0x%0h", what, data, held_gain));
    end
  endtask

  // adc_dco restarts 1 to 5 us after the gain step
  task automatic held_adc_stop_step();
    string what;

    held_prepare();
    lanes_zero();
    held_event_time = adc.edge_time(adc_index - 1);
    adc.stop();
    wait (!adc.running);
    held_first_step("adc_dco stopped");
    #($urandom_range(1000, 5000) * 1.0);
    held_restart_time = $realtime;
    adc.restart();
    what = $sformatf("adc_dco stop of %0.2f us, TX_GAIN 0x%0h written while stopped",
                     (held_restart_time - held_event_time) / 1000.0, held_gain);

    wait_rearm();
    held_gain_kept(what);
    held_words(what);
  endtask

  // ADC_RESET is released 26 to 28 us after it was set
  task automatic held_adc_reset_step();
    string what;

    held_prepare();
    held_event_time = $realtime + spi.edge_offset(spi.WRITE_CLOCKS) + 10.0;
    fork
      spi.write_at(held_event_time, CTRL, ADC_RESET);
      begin
        #(held_event_time - $realtime);
        lanes_zero();
      end
    join
    held_first_step("ADC_RESET held");
    held_restart_time = held_event_time + $urandom_range(26000, 28000);
    spi.write_at(held_restart_time, CTRL, 32'h0);
    what = $sformatf("ADC_RESET held %0.2f us, TX_GAIN 0x%0h written while held",
                     (held_restart_time - held_event_time) / 1000.0, held_gain);

    wait_rearm();
    held_gain_kept(what);
    held_words(what);
  endtask

  // ===========================================================================
  // Single resets in mid-traffic
  // ===========================================================================
  // Expected events follow the Interface Specification, section 5.1, and the
  // sample FIFO rules of the repeat path section. An ADC port reset starves
  // the output FIFO, whose next request then underflows, so it gives
  // OUT_REARM too. The input FIFO never underflows, so an adc_dco stop gives
  // OUT_REARM alone.

  task automatic reset_core();
    logic [31:0] scratch;
    scratch = $urandom();
    write_register(SCRATCH, scratch);
    write_register(CTRL, CORE_RESET);
    write_register(TX_GAIN, GAIN_UNITY);
    expect_register(TX_GAIN, 32'h0, "TX_GAIN during CORE_RESET");
    write_register(CTRL, 32'h0);
    expect_register(SCRATCH, scratch, "first access after CORE_RESET");
    wait_rearm();
    check_recovery(FIFO_EVENTS, FIFO_EVENTS, "CTRL.CORE_RESET alone");
  endtask

  task automatic reset_adc();
    soft_reset(ADC_RESET);
    expect_register(CTRL, 32'h0, "first access after ADC_RESET");
    wait_rearm();
    check_recovery(FIFO_EVENTS, FIFO_EVENTS, "CTRL.ADC_RESET alone");
  endtask

  // dac_dci runs again from the release, with zero words until the re-arm
  task automatic check_dci_runs(input int edges_before, input string what);
    if (dac.edges < edges_before + 100) begin
      fail($sformatf("%s: dac_dci made %0d edges since the release", what, dac.edges - edges_before));
    end
  endtask

  task automatic reset_dac();
    int edges;
    soft_reset(DAC_RESET);
    edges = dac.edges;
    expect_register(CTRL, 32'h0, "first access after DAC_RESET");
    wait_rearm();
    check_dci_runs(edges, "CTRL.DAC_RESET alone");
    check_recovery(OUT_REARM | MUTED, FIFO_EVENTS, "CTRL.DAC_RESET alone");
  endtask

  task automatic reset_soft_all();
    soft_reset(CORE_RESET | ADC_RESET | DAC_RESET);
    expect_register(CTRL, 32'h0, "first access after all soft resets");
    wait_rearm();
    check_recovery(FIFO_EVENTS, FIFO_EVENTS, "all soft resets together");
  endtask

  // A frame cut by spi_cs_n resets only the SPI bit counter
  task automatic reset_chip_select();
    logic [31:0] data;
    spi.frame({1'b0, TX_GAIN}, 32'h0, 23, data);
    expect_register(TX_GAIN, GAIN_UNITY, "first access after spi_cs_n cut a frame");
    check_recovery(32'h0, FIFO_EVENTS, "spi_cs_n alone");
  endtask

  // rst_n alone at its minimum length, first frame at the earliest time
  task automatic reset_pin();
    pulse_reset(RST_MIN_NS);
    #(FIRST_FRAME_NS);
    expect_register(ID, CHIP_ID, "first frame after rst_n");
    expect_register(CTRL, 32'h7, "CTRL after rst_n in traffic");
    expect_register(SCRATCH, 32'h0, "SCRATCH after rst_n in traffic");
    restore_after_reset_pin("rst_n alone");
  endtask

  task automatic restore_after_reset_pin(input string what);
    write_register(MODE, mode_word);
    write_register(CANCEL, cancel_word);
    write_register(IRQ_ENABLE, FIFO_EVENTS);
    write_register(CTRL, 32'h0);
    wait_rearm();
    write_register(TX_GAIN, GAIN_UNITY);
    #(SETTLE_NS);
    check_recovery(IN_REARM | OUT_REARM, IN_REARM | OUT_REARM, what);
  endtask

  // ===========================================================================
  // Every reset together, from a random state
  // ===========================================================================
  // Noise traffic and random register contents, then rst_n low for exactly
  // 1 us at a random time inside a write frame that spi_cs_n cuts while
  // rst_n is low. The soft resets come from rst_n itself.
  task automatic reset_together();
    logic [31:0] data;
    realtime     fall;
    int          cut;

    noise_amplitude = 600;
    noise_on        = 1'b1;
    tone_on         = 1'b0;
    write_register(SCRATCH, $urandom());
    write_register(IRQ_ENABLE, $urandom_range(0, 63));
    write_register(TX_GAIN, $urandom_range(0, 511));
    #($urandom_range(0, 5000) * 1.0);

    cut  = 12 + $urandom_range(0, 20);
    fall = $realtime + spi.edge_offset(cut) - 300.0 + $urandom_range(0, 1000) / 10.0;
    fork
      spi.frame({1'b0, SCRATCH}, $urandom(), cut, data);
      begin
        #(fall - $realtime);
        pulse_reset(RST_MIN_NS);
      end
    join

    if (spi.cs_rise_time > $realtime - FIRST_FRAME_NS) begin
      #(spi.cs_rise_time + FIRST_FRAME_NS - $realtime);
    end
    if ($realtime < fall + RST_MIN_NS + FIRST_FRAME_NS) begin
      #(fall + RST_MIN_NS + FIRST_FRAME_NS - $realtime);
    end
    expect_register(ID, CHIP_ID, "first frame after every reset together");
    expect_register(SCRATCH, 32'h0, "SCRATCH after every reset together");
    expect_register(TX_GAIN, 32'h0, "TX_GAIN after every reset together");
    noise_on = 1'b0;
    tone_start(TONE_AMPLITUDE, TONE_STEP);
    restore_after_reset_pin("every reset together");
  endtask

  // ===========================================================================
  // Run: resets
  // ===========================================================================
  task automatic run_resets(input bit dab);
    watchdog(dab ? 2500.0 : 1500.0);
    start_traffic(dab);
    reset_chip_select();
    reset_core();
    reset_adc();
    reset_dac();
    reset_soft_all();
    reset_pin();
    reset_together();
    if (clipped != 0) begin
      fail($sformatf("%0d ADC samples clipped", clipped));
    end

    held_setup(dab, HELD_CANCEL);
    held_adc_reset();
    held_step_setup(dab);
    held_adc_reset_step();
    pass();
  endtask

  // ===========================================================================
  // Run: reset_sweep
  // ===========================================================================
  // Each soft reset and rst_n starts at SWEEP_STEPS offsets spread over two
  // ADC sample periods after a DCO rising edge. That span holds one sample's
  // passage through either converter FIFO (write edge, pointer synchroniser
  // and read), so every cycle of the passage sees a reset start.
  localparam int SWEEP_STEPS = 8;

  task automatic sweep_one(input int source, input int step);
    realtime dco_edge;
    realtime start;
    real     offset;
    int      edges;
    string   what;

    offset = step * 2.0 * sample_period_ns() / SWEEP_STEPS;
    dco_edge = adc.next_rise($realtime + spi.edge_offset(spi.WRITE_CLOCKS) + 500.0);
    start    = dco_edge + offset;

    case (source)
      0: begin
        what = $sformatf("ADC_RESET at DCO edge + %0.2f ns", offset);
        spi.write_at(start, CTRL, ADC_RESET);
        write_register(CTRL, 32'h0);
        wait_rearm();
        check_recovery(FIFO_EVENTS, FIFO_EVENTS, what);
      end
      1: begin
        what = $sformatf("DAC_RESET at DCO edge + %0.2f ns", offset);
        dac.window_armed = 1'b0;
        spi.write_at(start, CTRL, DAC_RESET);
        write_register(CTRL, 32'h0);
        edges = dac.edges;
        wait_rearm();
        check_dci_runs(edges, what);
        check_recovery(OUT_REARM | MUTED, FIFO_EVENTS, what);
      end
      2: begin
        what = $sformatf("CORE_RESET at DCO edge + %0.2f ns", offset);
        spi.write_at(start, CTRL, CORE_RESET);
        write_register(CTRL, 32'h0);
        wait_rearm();
        check_recovery(FIFO_EVENTS, FIFO_EVENTS, what);
      end
      default: begin
        what = $sformatf("rst_n at DCO edge + %0.2f ns", offset);
        #(start - $realtime);
        pulse_reset(RST_MIN_NS);
        #(FIRST_FRAME_NS);
        expect_register(CTRL, 32'h7, what);
        restore_after_reset_pin(what);
      end
    endcase
  endtask

  task automatic run_reset_sweep(input bit dab);
    watchdog(dab ? 12000.0 : 6000.0);
    start_traffic(dab);
    for (int source = 0; source < 4; source++) begin
      for (int step = 0; step < SWEEP_STEPS; step++) begin
        sweep_one(source, step);
      end
    end
    pass();
  endtask

  // ===========================================================================
  // Run: adc_stop
  // ===========================================================================
  // adc_dco stops in mid-traffic and restarts on its old timebase, so its
  // phase to conv_clk is unchanged and any move of the repeat delay is the
  // chip's own. The DAC must keep dac_dci running and send zeros once its
  // FIFO has drained. The run ends with noise held across an adc_dco stop of
  // 5 us and of 50 us and across a conv_clk stop of 5 us, and last across an
  // adc_dco stop in which the host raises TX_GAIN.
  localparam int ADC_STOPS = 4;

  task automatic run_adc_stop(input bit dab);
    real    stop_ns;
    int     edges;
    longint first;

    watchdog(dab ? 2500.0 : 1200.0);
    start_traffic(dab);

    // Each stop is a different number of core_clk periods long, so the
    // restart meets the core at another phase
    for (int stop = 0; stop < ADC_STOPS; stop++) begin
      stop_ns = (dab ? 8000.0 : 3000.0) + stop * 3.3 * core_period_ns;
      adc.stop();
      wait (!adc.running);
      #(stop_ns / 2.0);
      edges = dac.edges;
      first = dac_count;
      #(stop_ns / 2.0);
      if (dac.edges < edges + int'(stop_ns / 2.0 / conv_period_ns) - 2) begin
        fail($sformatf("dac_dci stopped with adc_dco (%0d edges in %0.0f ns)", dac.edges - edges, stop_ns / 2.0));
      end
      for (longint m = first; m < dac_count; m++) begin
        if (dac.i_at(m) != 0 || dac.q_at(m) != 0) begin
          fail($sformatf("DAC sends %0d,%0d with adc_dco stopped", dac.i_at(m), dac.q_at(m)));
        end
      end

      adc.restart();
      tone_start(TONE_AMPLITUDE, TONE_STEP);
      wait_rearm();
      check_recovery(OUT_REARM | MUTED, FIFO_EVENTS, $sformatf("adc_dco stop %0d of %0.0f ns", stop + 1, stop_ns));
    end

    held_setup(dab, HELD_CANCEL);
    held_adc_stop(HELD_STOP_NS);
    held_conv_stop();
    held_adc_stop(HELD_LONG_NS);
    held_step_setup(dab);
    held_adc_stop_step();
    pass();
  endtask

  // ===========================================================================
  // Reception from a reference-model case
  // ===========================================================================
  // The repeat path is measured with zero taps before the case starts, then
  // the case runs, looped where the run needs more symbols than the file
  // holds. A loop repeats a whole number of 4-symbol groups, so the
  // scattered pilots and the interleaver parity run on without a break.
  localparam int TAP_MONITOR = 8;

  real         case_symbol_ns;
  realtime     lock_time;
  int          lock_count;
  int          commits;
  logic [31:0] residual_history [$];
  realtime     commit_times [$];
  int          tap_last_i [TAP_MONITOR];
  int          tap_last_q [TAP_MONITOR];
  int          tap_limit;
  bit          tap_held;
  int          commit_limit;
  bit          commit_held;
  int          commit_move;
  int          residual_model [$];
  int          residual_transmitted [$];

  // The path is measured with DC removal off, because its rounding leaves a
  // one-LSB tail after an impulse. MODE then takes the case's value, which
  // needs every soft reset held.
  task automatic setup_case(input string name, input bit dab, input logic [31:0] mode, input logic [31:0] cancel);
    real samples;

    load_expected(name);
    load_stimulus(name);
    get_expected("symbol_samples_adc", samples);
    start_converters(dab);
    case_symbol_ns = samples * sample_period_ns();
    mode_word      = mode & ~32'h100;
    cancel_word    = cancel;
    commits        = 0;
    residual_model.delete();
    residual_transmitted.delete();
    residual_history.delete();
    commit_times.delete();
    tap_limit      = largest_step(cancel[11:8]);
    tap_held       = (tap_limit == 0);
    for (int tap = 0; tap < TAP_MONITOR; tap++) begin
      tap_last_i[tap] = 0;
      tap_last_q[tap] = 0;
    end

    bring_up(RST_MIN_NS);
    write_register(IRQ_ENABLE, LOCK | UNLOCK | TAP_COMMIT);
    expect_events(IN_REARM | OUT_REARM, IN_REARM | OUT_REARM, "release after rst_n");
  endtask

  // Latency by impulses, then the tone at five gains, with zero taps
  task automatic check_repeat_path(input bit print_figure);
    real model_ns;

    write_register(TX_GAIN, GAIN_UNITY);
    #(SETTLE_NS);
    measure_latency(latency_figure_ns);
    if (expected_value.exists("repeat_latency_ns")) begin
      get_expected("repeat_latency_ns", model_ns);
      note($sformatf("repeat latency %0.2f ns, model budget %0.1f ns", latency_figure_ns, model_ns));
    end
    if (print_figure) begin
      $display("FIGURE repeat_latency_ns %0.2f", latency_figure_ns);
    end
    if (latency_figure_ns > LATENCY_LIMIT_NS) begin
      fail($sformatf("repeat latency %0.2f ns over %0.0f ns", latency_figure_ns, LATENCY_LIMIT_NS));
    end

    tone_start(TONE_AMPLITUDE, TONE_STEP);
    check_tone(1.0, latency_figure_ns, "TX_GAIN 0x100");
    reference_delay_ns = tone_delay_ns;
    write_register(TX_GAIN, 32'h1FF);
    #(SETTLE_NS);
    check_tone(1.0, latency_figure_ns, "TX_GAIN 0x1FF");

    // Between them the two gains below set every bit of the multiplier's
    // 8-bit fraction
    write_register(TX_GAIN, 32'h0F0);
    #(SETTLE_NS);
    check_tone(240.0 / 256.0, latency_figure_ns, "TX_GAIN 0x0F0");
    write_register(TX_GAIN, 32'h00F);
    #(SETTLE_NS);
    check_tone(15.0 / 256.0, latency_figure_ns, "TX_GAIN 0x00F");
    if (!standard_dab) begin
      check_gain_bits();
    end
    write_register(TX_GAIN, 32'h0);
    #(SETTLE_NS);
    check_tone(0.0, latency_figure_ns, "TX_GAIN 0");
    tone_on = 1'b0;
    #(SETTLE_NS);
  endtask

  // Every bit of TX_GAIN alone, then unity with bit 8 and one more bit set.
  // A single bit stuck at 1 doubles the smallest gains, and one stuck at 0
  // mutes its own step.
  localparam logic [8:0] ABOVE_UNITY [2] = '{9'h101, 9'h180};

  task automatic check_gain_bits();
    logic [8:0] setting;
    for (int position = 0; position < 8; position++) begin
      setting = 9'(1 << position);
      write_register(TX_GAIN, 32'(setting));
      #(SETTLE_NS);
      check_gain_level(setting, latency_figure_ns);
    end
    foreach (ABOVE_UNITY[n]) begin
      write_register(TX_GAIN, 32'(ABOVE_UNITY[n]));
      #(SETTLE_NS);
      check_gain_level(ABOVE_UNITY[n], latency_figure_ns);
    end
  endtask

  // The tone's amplitude at the DAC pins against min(TX_GAIN, 256) / 256 of
  // its ADC amplitude. The rounding of the gain, the interpolators and the
  // DAC word moves a small tone by up to LEVEL_ROUNDING on top of the
  // relative tolerance.
  task automatic check_gain_level(input logic [8:0] setting, input real reference_ns);
    real expected;
    real measured;
    real limit;
    expected = tone_amplitude * ((setting > 9'd256) ? 256.0 : real'(setting)) / 256.0;
    measure_tone(reference_ns);
    measured = tone_gain * tone_amplitude;
    limit    = GAIN_TOLERANCE * expected + LEVEL_ROUNDING;
    note($sformatf("TX_GAIN 0x%03h: tone amplitude %0.3f LSB, expected %0.3f LSB", setting, measured, expected));
    if (measured < expected - limit || measured > expected + limit) begin
      fail($sformatf("TX_GAIN 0x%03h: tone amplitude %0.3f LSB at the DAC pins, expected %0.3f within %0.3f",
                     setting, measured, expected, limit));
    end
  endtask

  // DAC_RESET clears the lanes and DCI at once, asynchronously, so the
  // window check is off from the first write until the port has re-armed.
  task automatic apply_case_mode(input logic [31:0] mode);
    mode_word        = mode;
    dac.window_armed = 1'b0;
    write_register(CTRL, CORE_RESET | ADC_RESET | DAC_RESET);
    write_register(MODE, mode_word);
    expect_register(MODE, mode_word, "MODE for the case");
    write_register(CTRL, 32'h0);
    wait_rearm();
    expect_events(FIFO_EVENTS, FIFO_EVENTS, "MODE change");
  endtask

  task automatic wait_case_lock(input real limit_symbols);
    real         locked_us;
    logic [31:0] events;
    logic [31:0] count;

    wait_lock(limit_symbols * case_symbol_ns / 1000.0, locked_us);
    lock_time = $realtime;
    if (irq_n !== 1'b0) begin
      fail("irq_n high with EVENTS.LOCK set and enabled");
    end
    note($sformatf("locked %0.1f us after the case started (%0.2f symbols)",
                   locked_us, locked_us * 1000.0 / case_symbol_ns));
    read_register(EVENTS, events);
    if ((events & LOCK) == 0) begin
      fail($sformatf("STATUS.LOCKED without EVENTS.LOCK (EVENTS 0x%02h)", events));
    end
    if ((events & UNLOCK) != 0) begin
      fail("EVENTS.UNLOCK during acquisition");
    end
    read_register(SYMBOL_COUNT, count);
    lock_count = count[15:0];
  endtask

  // ===========================================================================
  // Tap check
  // ===========================================================================
  // A tap part moves by round(u / 2^(MU+1)) per update, and u is a 13-bit
  // part of the correlation, so the largest move is 2^(11-MU) up to MU 11,
  // 1 at MU 12 (u of -4,096 only) and 0 from MU 13 on.
  function automatic int largest_step(input logic [3:0] mu);
    if (mu <= 4'd11) begin
      return 1 << (11 - mu);
    end
    return (mu == 4'd12) ? 1 : 0;
  endfunction

  // MU is latched when a pass starts, so an update that follows a change of
  // MU may use either value. Each commit is held to the largest step of every
  // MU written since the commit before it.
  task automatic write_cancel(input logic [31:0] word);
    cancel_word = word;
    if (largest_step(word[11:8]) > tap_limit) begin
      tap_limit = largest_step(word[11:8]);
    end
    if (largest_step(word[11:8]) == 0) begin
      tap_held = 1'b1;
    end
    write_register(CANCEL, cancel_word);
  endtask

  function automatic int magnitude(input int value);
    return (value < 0) ? -value : value;
  endfunction

  // Each part has moved by at most commit_limit since the last commit,
  // starting from zero after reset. Unless MU held the taps, at least one
  // monitored part must have left zero. commit_move keeps the largest move.
  task automatic check_taps();
    logic [31:0] value;
    int          tap_i;
    int          tap_q;
    int          nonzero;
    string       line;

    nonzero     = 0;
    commit_move = 0;
    line        = "";
    for (int tap = 0; tap < TAP_MONITOR; tap++) begin
      write_register(CANCEL, (cancel_word & 32'hFFE0FFFF) | 32'(tap << 16));
      read_register(TAP_VALUE, value);
      tap_i = int'($signed(value[31:16]));
      tap_q = int'($signed(value[15:0]));
      line  = {line, $sformatf(" %0d,%0d", tap_i, tap_q)};
      if (magnitude(tap_i - tap_last_i[tap]) > commit_limit ||
          magnitude(tap_q - tap_last_q[tap]) > commit_limit) begin
        fail($sformatf("tap %0d went from %0d,%0d to %0d,%0d at commit %0d, largest step %0d",
                       tap, tap_last_i[tap], tap_last_q[tap], tap_i, tap_q, commits, commit_limit));
      end
      if (magnitude(tap_i - tap_last_i[tap]) > commit_move) begin
        commit_move = magnitude(tap_i - tap_last_i[tap]);
      end
      if (magnitude(tap_q - tap_last_q[tap]) > commit_move) begin
        commit_move = magnitude(tap_q - tap_last_q[tap]);
      end
      tap_last_i[tap] = tap_i;
      tap_last_q[tap] = tap_q;
      if (value != 0) begin
        nonzero++;
      end
    end
    write_register(CANCEL, cancel_word);
    note($sformatf("taps 0 to %0d after commit %0d:%s", TAP_MONITOR - 1, commits, line));
    if (nonzero == 0 && !commit_held) begin
      fail($sformatf("every monitored tap is zero after commit %0d", commits));
    end
  endtask

  // RESIDUAL_POWER against the reference model's value for its symbol. The
  // update of symbol n commits at the boundary that ends symbol n + 2, and
  // the poll that sees it comes within the next symbol period, so the poll
  // must not fall within a tenth of a period of a symbol end at the ADC pins.
  localparam real RESIDUAL_LOW  = 0.8;
  localparam real RESIDUAL_HIGH = 1.25;

  // A run that changes the case level scales the model's value by the power
  // ratio and judges no symbol before residual_first
  real residual_scale;
  int  residual_first;

  task automatic check_residual(input logic [31:0] residual, input realtime seen);
    real periods;
    real fraction;
    int  symbol;
    int  expected;

    periods  = (seen - case_time) / case_symbol_ns;
    fraction = periods - $floor(periods);
    symbol   = int'($floor(periods)) - 3;
    if (fraction < 0.1 || fraction > 0.9 || symbol < 4) begin
      fail($sformatf("tap commit seen %0.2f symbol periods into the case, its symbol cannot be named", periods));
    end
    if (symbol < residual_first) begin
      note($sformatf("RESIDUAL_POWER of symbol %0d not judged, its pilot grid predates the level change", symbol));
      return;
    end
    expected = int'(residual_scale * residual_model[symbol % residual_model.size()]);
    judge_residual(residual, symbol, expected, "the model's");
    if (residual_transmitted.size() != 0) begin
      expected = int'(residual_scale * residual_transmitted[symbol % residual_transmitted.size()]);
      judge_residual(residual, symbol, expected, "the model's with the transmitted labels,");
    end
  endtask

  task automatic judge_residual(input logic [31:0] residual, input int symbol, input int expected, input string model);
    real ratio;
    ratio = real'(residual) / real'(expected);
    note($sformatf("RESIDUAL_POWER of symbol %0d is %0.3f of %s %0d", symbol, ratio, model, expected));
    if (ratio < RESIDUAL_LOW || ratio > RESIDUAL_HIGH) begin
      fail_later($sformatf("RESIDUAL_POWER %0d of symbol %0d is %0.3f of %s %0d, limits %0.2f to %0.2f",
                           residual, symbol, ratio, model, expected, RESIDUAL_LOW, RESIDUAL_HIGH));
    end
  endtask

  // FREQUENCY_ERROR read back to back until a given time. The CORDIC writes
  // it once per symbol, so two changes less than half a symbol period apart
  // fail the run.
  localparam real READ_FRAME_NS = 5100.0;

  logic [31:0] error_last;
  realtime     error_change_time;
  bit          error_seen;

  task automatic watch_frequency_error(input realtime end_time);
    logic [31:0] value;
    while ($realtime + READ_FRAME_NS < end_time) begin
      read_register(FREQUENCY_ERROR, value);
      if (value[31:16] != 0) begin
        fail($sformatf("FREQUENCY_ERROR bits 31:16 set (0x%08h)", value));
      end
      if (error_seen && value != error_last) begin
        if (error_change_time > 0.0 && $realtime - error_change_time < case_symbol_ns / 2.0) begin
          fail_later($sformatf("FREQUENCY_ERROR went to %0d %0.1f us after its previous change, twice in one symbol period",
                               $signed(value[15:0]), ($realtime - error_change_time) / 1000.0));
        end
        error_change_time = $realtime;
      end
      error_last = value;
      error_seen = 1'b1;
    end
    if (end_time > $realtime) begin
      #(end_time - $realtime);
    end
  endtask

  // One status poll per symbol period. Returns the events seen.
  task automatic poll_symbol(input bit need_lock, input bit monitor_taps, output logic [31:0] events);
    logic [31:0] status;
    logic [31:0] residual;
    realtime     seen;

    seen = $realtime;
    read_register(EVENTS, events);
    if ((events & UNLOCK) != 0) begin
      fail("EVENTS.UNLOCK while receiving the case");
    end
    if (need_lock) begin
      read_register(STATUS, status);
      if (status[0] !== 1'b1) begin
        fail("STATUS.LOCKED fell while receiving the case");
      end
    end
    if ((events & TAP_COMMIT) != 0) begin
      commits++;
      commit_times.push_back($realtime);
      commit_limit = tap_limit;
      commit_held  = tap_held;
      tap_limit    = largest_step(cancel_word[11:8]);
      tap_held     = (tap_limit == 0);
      read_register(RESIDUAL_POWER, residual);
      residual_history.push_back(residual);
      note($sformatf("tap commit %0d, RESIDUAL_POWER %0d", commits, residual));
      if (residual_model.size() != 0) begin
        check_residual(residual, seen);
      end
      if (monitor_taps) begin
        check_taps();
      end
    end
  endtask

  // SYMBOL_CYCLES and SYMBOL_COUNT at the end of a reception run
  task automatic check_schedule(input string figure, input int limit, input int shortest);
    logic [31:0] cycles;
    logic [31:0] count;
    real         elapsed;
    real         model;
    int          busiest;

    read_register(SYMBOL_CYCLES, cycles);
    busiest = cycles[31:16];
    if (expected_value.exists("busiest_symbol_cycles")) begin
      get_expected("busiest_symbol_cycles", model);
      note($sformatf("SYMBOL_CYCLES last %0d, largest %0d, model %0.0f", cycles[15:0], busiest, model));
    end
    $display("FIGURE %s %0d", figure, busiest);
    if (busiest == 0 || cycles[15:0] == 0) begin
      fail($sformatf("SYMBOL_CYCLES is 0x%08h after reception", cycles));
    end
    if (cycles[15:0] > busiest) begin
      fail($sformatf("SYMBOL_CYCLES last %0d above its largest %0d", cycles[15:0], busiest));
    end
    if (busiest > limit) begin
      fail($sformatf("busiest symbol period %0d cycles, limit %0d", busiest, limit));
    end
    if (cycles[15:0] < shortest) begin
      fail($sformatf("SYMBOL_CYCLES last %0d, below the last soft value at %0d cycles", cycles[15:0], shortest));
    end

    read_register(SYMBOL_COUNT, count);
    elapsed = ($realtime - lock_time) / case_symbol_ns;
    note($sformatf("SYMBOL_COUNT %0d, %0.2f symbol periods after the count of %0d at lock",
                   count[15:0], elapsed, lock_count));
    if (count[15:0] - lock_count > elapsed + 1.0 || count[15:0] - lock_count < elapsed - 1.0) begin
      fail($sformatf("SYMBOL_COUNT rose by %0d in %0.2f symbol periods", count[15:0] - lock_count, elapsed));
    end
  endtask

  // First afc_out bit after CTRL.CORE_RESET clears, with FREQUENCY_ERROR at 0.
  // The write takes effect 2 or 3 core_clk cycles after edge 40 of its frame,
  // the datapath reset is released two cycles later, and the modulator then
  // updates every 16 cycles. An error of 0 gives a carry on the second
  // update, so afc_out rises 35 to 37 periods after edge 40.
  localparam real AFC_FIRST_EARLY = 35.0;
  localparam real AFC_FIRST_LATE  = 37.0;

  task automatic check_afc_start();
    realtime edge_time;
    realtime clock_time;
    realtime rise_time;
    real     periods;

    edge_time = spi.last_rise_time;
    rise_time = 0.0;
    repeat (2 * int'(AFC_FIRST_LATE)) begin
      @(posedge core_clk);
      clock_time = $realtime;
      #(0.1);
      if (afc_out === 1'b1) begin
        rise_time = clock_time;
        break;
      end
    end
    if (rise_time == 0.0) begin
      fail("afc_out did not rise after the CTRL write released CORE_RESET");
    end
    periods = (rise_time - edge_time) / core_period_ns;
    note($sformatf("afc_out first rose %0.2f core_clk periods after the write released CORE_RESET", periods));
    if (periods <= AFC_FIRST_EARLY || periods > AFC_FIRST_LATE) begin
      fail($sformatf("afc_out first rose %0.2f core_clk periods after edge 40 of the CTRL write, expected %0.0f to %0.0f",
                     periods, AFC_FIRST_EARLY, AFC_FIRST_LATE));
    end
  endtask

  // afc_out mean against FREQUENCY_ERROR, sampled at every core_clk edge
  task automatic check_afc(input int cycles);
    logic [31:0] error_start;
    logic [31:0] error_end;
    int          ones;
    real         measured;
    real         low;
    real         high;

    read_register(FREQUENCY_ERROR, error_start);
    ones = 0;
    repeat (cycles) begin
      @(posedge core_clk);
      ones += afc_out;
    end
    read_register(FREQUENCY_ERROR, error_end);
    if (error_start[31:16] != 0 || error_end[31:16] != 0) begin
      fail($sformatf("FREQUENCY_ERROR bits 31:16 set (0x%08h)", error_end));
    end
    measured = real'(ones) / cycles * 65536.0 - 32768.0;
    low  = real'($signed(error_start[15:0]));
    high = real'($signed(error_end[15:0]));
    if (low > high) begin
      low  = real'($signed(error_end[15:0]));
      high = real'($signed(error_start[15:0]));
    end
    low  -= 64.0;
    high += 64.0;
    note($sformatf("FREQUENCY_ERROR %0d then %0d, afc_out mean gives %0.1f",
                   $signed(error_start[15:0]), $signed(error_end[15:0]), measured));
    if (measured < low || measured > high) begin
      fail($sformatf("afc_out mean gives %0.1f, FREQUENCY_ERROR %0d to %0d",
                     measured, $signed(error_start[15:0]), $signed(error_end[15:0])));
    end
  endtask

  // ===========================================================================
  // Run: workload
  // ===========================================================================
  // DVB-T 2k 64-QAM rate 7/8 guard 1/8 with adaptation on, until the third
  // tap commit, so the engine runs both transforms and the decoder runs at
  // its slowest rate.
  //
  // Labels are not visible at the pins, but a wrong label leaves the whole
  // distance to the sent point in its carrier's residual. Each RESIDUAL_POWER
  // is therefore also held to the model's figure with the transmitted labels,
  // which the transmitter's coder made while running on across symbols. A
  // re-encoder that starts a symbol in the wrong state spoils the labels of
  // its first coded bits and fails there.
  task automatic run_workload();
    real         mode;
    logic [31:0] events;
    realtime     next_poll;

    watchdog(8000.0);
    load_expected("dvbt_64qam_r78_g8");
    get_expected("mode_register", mode);
    setup_case("dvbt_64qam_r78_g8", 1'b0, 32'(int'(mode)) | 32'h200, 32'h0000021E);
    check_repeat_path(1'b1);
    apply_case_mode(32'(int'(mode)) | 32'h200);
    get_expected_list("model_residual_power", residual_model);
    get_expected_list("model_residual_transmitted", residual_transmitted);

    write_register(TX_GAIN, GAIN_UNITY);
    case_start(1'b1);
    wait_case_lock(8.0);

    next_poll = lock_time;
    for (int symbol = 0; symbol < 16 && commits < 3; symbol++) begin
      next_poll += case_symbol_ns;
      watch_frequency_error(next_poll);
      poll_symbol(1'b1, 1'b1, events);
    end
    if (commits < 3) begin
      fail($sformatf("%0d tap commits in 16 symbols after lock, expected 3", commits));
    end
    if (residual_history[commits - 1] == 0) begin
      fail("RESIDUAL_POWER is 0 after a DVB-T tap update");
    end
    check_afc(16 * 1024);
    check_schedule("symbol_cycles", SYMBOL_CYCLES_LIMIT, LAST_SOFT_64QAM_R78);
    if (clipped != 0) begin
      fail($sformatf("%0d ADC samples clipped", clipped));
    end
    pass();
  endtask

  // ===========================================================================
  // Run: guard32
  // ===========================================================================
  // Guard 1/32 gives the shortest symbol, 24,578 cycles. Adaptation is on, so
  // the busiest period holds both transforms and the lag pass.
  task automatic run_guard32();
    real         mode;
    logic [31:0] events;
    realtime     next_poll;

    watchdog(6000.0);
    load_expected("dvbt_qpsk_r12_g32");
    get_expected("mode_register", mode);
    setup_case("dvbt_qpsk_r12_g32", 1'b0, 32'(int'(mode)) | 32'h200, 32'h0000021E);
    apply_case_mode(32'(int'(mode)) | 32'h200);
    get_expected_list("model_residual_power", residual_model);
    write_register(TX_GAIN, GAIN_UNITY);
    case_start(1'b1);
    wait_case_lock(8.0);

    next_poll = lock_time;
    for (int symbol = 0; symbol < 16 && commits < 1; symbol++) begin
      next_poll += case_symbol_ns;
      watch_frequency_error(next_poll);
      poll_symbol(1'b1, 1'b0, events);
    end
    if (commits < 1) begin
      fail("no tap commit in 16 symbols after lock");
    end
    next_poll += case_symbol_ns;
    #(next_poll - $realtime);
    poll_symbol(1'b1, 1'b0, events);
    check_schedule("symbol_cycles", SYMBOL_CYCLES_LIMIT, LAST_SOFT_QPSK_R12);
    pass();
  endtask

  // ===========================================================================
  // Run: rate56
  // ===========================================================================
  // DVB-T 64-QAM rate 5/6 guard 1/8. At this rate the label writes meet the
  // data pass on one buffer word, so the buffers hold label writes and the
  // writer's skid register fills. The case plays at a lower level until lock
  // and then at a higher one, which raises the pilot estimates above the
  // range that the gain exponent set at lock gives them.
  //
  // The last soft value cannot leave before the pilot pass ends (12,078
  // cycles) plus one cycle for each of the 9,072 coded bits of a 64-QAM
  // symbol, so the last SYMBOL_CYCLES must be at least 21,150.
  localparam real LOCK_LEVEL = 0.5;
  localparam real RISE_LEVEL = 1.3;

  task automatic run_rate56();
    real         mode;
    real         periods;
    logic [31:0] events;
    realtime     next_poll;

    watchdog(6000.0);
    load_expected("dvbt_64qam_r56_g8");
    get_expected("mode_register", mode);
    setup_case("dvbt_64qam_r56_g8", 1'b0, 32'(int'(mode)) | 32'h200, 32'h0000021E);
    apply_case_mode(32'(int'(mode)) | 32'h200);
    get_expected_list("model_residual_power", residual_model);
    write_register(TX_GAIN, GAIN_UNITY);

    case_level = LOCK_LEVEL;
    case_start(1'b1);
    wait_case_lock(8.0);

    // Level rise. The first symbol judged has a pilot grid of four symbols
    // after the rise, and so has the even symbol before it, whose path
    // metrics its decoding starts from.
    case_level     = RISE_LEVEL;
    periods        = ($realtime - case_time) / case_symbol_ns;
    residual_first = int'($floor(periods + 0.05)) + 6;
    residual_scale = RISE_LEVEL * RISE_LEVEL;
    note($sformatf("case level %0.2f from %0.2f symbol periods, RESIDUAL_POWER judged from symbol %0d",
                   RISE_LEVEL, periods, residual_first));

    next_poll = lock_time;
    for (int symbol = 0; symbol < 16 && commits < 6; symbol++) begin
      next_poll += case_symbol_ns;
      watch_frequency_error(next_poll);
      poll_symbol(1'b1, 1'b1, events);
      if (commits > 0 && int'($floor((commit_times[commits - 1] - case_time) / case_symbol_ns)) - 3 >= residual_first) begin
        break;
      end
    end
    if (commits == 0 || int'($floor((commit_times[commits - 1] - case_time) / case_symbol_ns)) - 3 < residual_first) begin
      fail($sformatf("no tap commit of a symbol after the level rise in 16 symbols after lock (%0d commits)", commits));
    end
    check_schedule("symbol_cycles", SYMBOL_CYCLES_LIMIT, LAST_SOFT_64QAM_R56);
    note($sformatf("%0d ADC samples clipped", clipped));
    pass();
  endtask

  // ===========================================================================
  // Run: feedback
  // ===========================================================================
  // The bench closes a path from the DAC pins to the ADC pins with gain 0.3
  // (10.5 dB of isolation) and a delay that puts the loop delay on tap 4 of
  // the canceller, with BULK_DELAY 30. The donor is the DVB-T 64-QAM case.
  // TX_GAIN stays at mute until lock, then rises by 128 per symbol to 256.
  //
  // MU is 15 while the gain rises and the receiver settles, which holds the
  // taps at zero, so the reference RESIDUAL_POWER holds the whole echo. The
  // reference is the first update seen nine symbol periods after TX_GAIN
  // reached 256, whose symbol started six periods after it, because the
  // residual takes that long to settle after a gain step. MU then goes to 0,
  // a step of round(u / 2). The fourth update after the reference reports a
  // symbol sent with the taps of the first two updates at MU 0, and its
  // RESIDUAL_POWER must be 10% lower. The largest tap must then lie within
  // one tap of the loop delay with a positive I part, the lock must hold and
  // the DAC level must stay within 6 dB of the donor. The taps are read after
  // every update, as in the other reception runs.
  //
  // With +feedback=largest the path gain is the largest that the canceller
  // handles in DVB-T, read from the case file, and the loop delay lies half
  // a tap past tap 6, where the model's loop gain outside the band is worst.
  // The bench's path lands a quarter tap later than its nominal delay, so a
  // nominal quarter tap past tap 6 gives that half. +feedback_gain=G replaces
  // the gain, for a run that must fail.
  localparam real FEEDBACK_GAIN    = 0.3;
  localparam int  FEEDBACK_BULK    = 30;
  localparam int  FEEDBACK_TAP     = 4;
  localparam int  LARGEST_TAP      = 6;
  localparam real LARGEST_OFFSET   = 0.25;
  localparam int  FEEDBACK_COMMITS = 4;
  localparam int  FEEDBACK_STEP    = 278;
  localparam real STEP_TOLERANCE   = 0.4;
  localparam real CANCELLER_NS     = 109.375;
  localparam real RISING_HIGH      = 1.5;

  // Largest tap as read by the last tap check
  task automatic largest_tap(output int index, output int value_i);
    real best;
    real power;
    best    = -1.0;
    index   = -1;
    value_i = 0;
    for (int tap = 0; tap < TAP_MONITOR; tap++) begin
      power = real'(tap_last_i[tap]) ** 2 + real'(tap_last_q[tap]) ** 2;
      if (power > best) begin
        best    = power;
        index   = tap;
        value_i = tap_last_i[tap];
      end
    end
  endtask

  // ===========================================================================
  // Cancel saturation
  // ===========================================================================
  // The trained taps hold a positive I part at the loop delay, so a negative
  // Q history gives a negative Q estimate. A long negative Q level moves the
  // DC estimate towards the opposite full scale, and bursts of Q samples
  // against the sign of their weight in both decimators then clip the 27-tap
  // output at 8,191 while the history behind it is still negative, so the
  // cancel subtraction passes 8,191.
  localparam int DECIMATOR_TAPS = 59;
  localparam int CANCEL_HOLD    = 4000;
  localparam int CANCEL_BURSTS  = 4;
  localparam int CANCEL_GAP     = 220;
  localparam int CANCEL_TAIL    = 200;

  // Weight of each ADC sample in one 27-tap output, newest first
  function automatic void decimator_weights(output longint weight [DECIMATOR_TAPS]);
    int     short_taps [7];
    longint long_taps [53];
    short_taps = '{PATH_OUTER, 0, PATH_INNER, 256, PATH_INNER, 0, PATH_OUTER};
    for (int lag = 0; lag < 53; lag++) begin
      long_taps[lag] = 0;
    end
    long_taps[26] = 32 * 256;
    for (int pair = 0; pair < 7; pair++) begin
      long_taps[24 - 4 * pair] += PATH_LONG[pair];
      long_taps[28 + 4 * pair] += PATH_LONG[pair];
    end
    for (int j = 0; j < DECIMATOR_TAPS; j++) begin
      weight[j] = 0;
    end
    for (int lag = 0; lag < 53; lag++) begin
      for (int t = 0; t < 7; t++) begin
        weight[lag + t] += long_taps[lag] * short_taps[t];
      end
    end
  endfunction

  task automatic check_cancel_saturation();
    longint      weight [DECIMATOR_TAPS];
    longint      first;
    int          count;
    int          position;
    int          high_i;
    int          high_q;
    logic [31:0] events;

    // Taps held from the next commit on
    write_cancel(32'h00000F00 | FEEDBACK_BULK);
    do begin
      #(case_symbol_ns / 2.0);
      poll_symbol(1'b1, 1'b0, events);
    end while ((events & TAP_COMMIT) == 0);
    check_taps();

    decimator_weights(weight);
    burst_i = new[CANCEL_HOLD + CANCEL_BURSTS * (DECIMATOR_TAPS + CANCEL_GAP)];
    burst_q = new[burst_i.size()];
    for (int n = 0; n < burst_q.size(); n++) begin
      position   = (n - CANCEL_HOLD) % (DECIMATOR_TAPS + CANCEL_GAP);
      burst_i[n] = 0;
      burst_q[n] = -FULL_SCALE - 1;
      if (n >= CANCEL_HOLD && position < DECIMATOR_TAPS && weight[DECIMATOR_TAPS - 1 - position] > 0) begin
        burst_q[n] = FULL_SCALE;
      end
    end

    // The model's history starts at zero, so the window opens PATH_WARM
    // samples ahead of the burst
    case_on     = 1'b0;
    feedback_on = 1'b0;
    write_register(TX_GAIN, 32'(SATURATION_GAIN));
    #(SETTLE_NS);
    first        = adc_index + 16;
    burst_origin = first + 4 * PATH_WARM;
    burst_on     = 1'b1;
    count        = PATH_WARM + (burst_q.size() + CANCEL_TAIL) / 4;
    wait (adc_index > first + 4 * count + 8);
    #(LATENCY_LIMIT_NS + 1000.0);
    burst_on = 1'b0;

    compare_path_model(first, count, FEEDBACK_BULK, SATURATION_GAIN, "cancel saturation", high_i, high_q);
    note($sformatf("cancel saturation: %0d subtractions above 8,191 in Q and %0d in I", high_q, high_i));
    if (high_q == 0) begin
      fail_later("cancel saturation: no Q subtraction of the modelled path passes 8,191");
    end
  endtask

  task automatic run_feedback();
    real         mode;
    real         loop_ns;
    real         donor_power;
    real         output_power;
    int          gain;
    int          baseline;
    int          tap;
    int          tap_i;
    int          largest_move;
    logic [31:0] events;
    realtime     next_poll;
    realtime     full_time;
    real         rising;
    real         settled;
    real         ratio;
    logic [31:0] residual;
    real         path_gain;
    int          loop_tap;
    real         loop_offset;
    string       figures;

    watchdog(11000.0);
    load_expected("dvbt_64qam_r78_g8");
    get_expected("mode_register", mode);
    path_gain   = FEEDBACK_GAIN;
    loop_tap    = FEEDBACK_TAP;
    loop_offset = 0.0;
    figures     = "model_feedback";
    if ($test$plusargs("feedback=largest")) begin
      get_expected("largest_feedback_gain", path_gain);
      loop_tap    = LARGEST_TAP;
      loop_offset = LARGEST_OFFSET;
      figures     = "model_largest";
    end
    void'($value$plusargs("feedback_gain=%f", path_gain));
    get_expected({figures, "_rising"}, rising);
    get_expected({figures, "_settled"}, settled);
    setup_case("dvbt_64qam_r78_g8", 1'b0, 32'(int'(mode)) | 32'h200, 32'h00000F00 | FEEDBACK_BULK);
    write_register(TX_GAIN, GAIN_UNITY);
    #(SETTLE_NS);
    measure_latency(latency_figure_ns);
    write_register(TX_GAIN, 32'h0);
    apply_case_mode(32'(int'(mode)) | 32'h200);

    // Path delay in DAC samples, from the measured repeat latency
    loop_ns        = (3 + FEEDBACK_BULK + loop_tap + loop_offset) * CANCELLER_NS;
    feedback_delay = int'((loop_ns - latency_figure_ns) / sample_period_ns() + 0.5) - 1;
    feedback_gain  = path_gain;
    feedback_on    = 1'b1;
    note($sformatf("feedback gain %0.2f, path delay %0d DAC samples, loop delay about %0.1f ns",
                   feedback_gain, feedback_delay, loop_ns));

    donor_power = 0.0;
    for (int n = 0; n < case_length; n++) begin
      donor_power += real'(case_i[n]) ** 2 + real'(case_q[n]) ** 2;
    end
    donor_power /= case_length;

    path_start(mode_word[8]);
    case_start(1'b1);
    wait_case_lock(8.0);

    gain         = 0;
    baseline     = -1;
    largest_move = 0;
    full_time    = 0.0;
    next_poll    = lock_time;
    for (int symbol = 0; symbol < 36; symbol++) begin
      next_poll += case_symbol_ns;
      watch_frequency_error(next_poll);
      if (gain < 256) begin
        gain += 128;
        write_register(TX_GAIN, 32'(gain));
        if (gain == 256) begin
          full_time = $realtime;
        end
      end
      poll_symbol(1'b1, 1'b0, events);
      if ((events & MUTED) != 0) begin
        fail("MUTED while training the canceller");
      end
      if ((events & TAP_COMMIT) != 0 && baseline < 0 && full_time > 0.0 &&
          $realtime > full_time + 9.0 * case_symbol_ns) begin
        baseline = commits - 1;
        write_cancel(FEEDBACK_BULK);
        note($sformatf("reference RESIDUAL_POWER %0d, MU set to 0", residual_history[baseline]));
        ratio = real'(residual_history[baseline]) / settled;
        note($sformatf("reference RESIDUAL_POWER is %0.3f of the model's settled %0.0f", ratio, settled));
        if (ratio < RESIDUAL_LOW || ratio > RESIDUAL_HIGH) begin
          fail_later($sformatf("reference RESIDUAL_POWER %0d is %0.3f of the model's settled %0.0f, limits %0.2f to %0.2f",
                               residual_history[baseline], ratio, settled, RESIDUAL_LOW, RESIDUAL_HIGH));
        end
      end

      // Taps at zero while TX_GAIN rises and settles
      if ((events & TAP_COMMIT) != 0 && (baseline < 0 || baseline == commits - 1)) begin
        residual = residual_history[commits - 1];
        if (real'(residual) > RISING_HIGH * rising) begin
          fail_later($sformatf("RESIDUAL_POWER %0d at update %0d with the taps at zero, above %0.1f times the model's %0.0f",
                               residual, commits, RISING_HIGH, rising));
        end
      end
      if ((events & TAP_COMMIT) != 0) begin
        check_taps();
        if (baseline >= 0 && commit_move > largest_move) begin
          largest_move = commit_move;
        end

        // Repeat path with the taps just read, while TX_GAIN stays at 256
        if (full_time > 0.0) begin
          path_checks++;
          fork
            begin
              automatic int update = commits;
              check_path_model(FEEDBACK_BULK, 256, $sformatf("update %0d", update));
              path_checks--;
            end
          join_none
        end
      end
      if (baseline >= 0 && commits - 1 - baseline >= FEEDBACK_COMMITS) begin
        break;
      end
    end
    if (baseline < 0 || commits - 1 - baseline < FEEDBACK_COMMITS) begin
      fail($sformatf("%0d tap commits in 36 symbols after lock, too few after TX_GAIN settled", commits));
    end

    wait (path_checks == 0);
    output_power = 0.0;
    for (longint m = dac_count - 4096; m < dac_count; m++) begin
      output_power += real'(dac.i_at(m)) ** 2 + real'(dac.q_at(m)) ** 2;
    end
    output_power /= 4096.0;
    note($sformatf("DAC level %0.2f dB against the donor, %0d ADC samples clipped",
                   10.0 * $log10(output_power / donor_power), clipped));
    if (output_power > 4.0 * donor_power) begin
      fail($sformatf("DAC level %0.2f dB above the donor, the loop is not stable",
                     10.0 * $log10(output_power / donor_power)));
    end

    largest_tap(tap, tap_i);
    note($sformatf("largest tap %0d with I %0d; RESIDUAL_POWER %0d at update %0d, %0d at update %0d",
                   tap, tap_i, residual_history[baseline], baseline + 1,
                   residual_history[commits - 1], commits));
    if (tap < loop_tap - 1 || tap > loop_tap + 1 || tap_i <= 0) begin
      fail_later($sformatf("largest tap is %0d with I %0d, expected tap %0d to %0d with I above 0",
                           tap, tap_i, loop_tap - 1, loop_tap + 1));
    end
    // The first updates at MU 0 see the whole echo, about 556 LSB of
    // correlation at the loop delay, so they move the tap there by about
    // 278 LSB. The seed moves the loop delay by up to a tap, which leaves
    // 227 to 280 on the largest move, so every tap counts and the tolerance
    // still rejects a step off by a factor of two.
    note($sformatf("largest move of a tap part in one update at MU 0: %0d", largest_move));
    if (largest_move < (1.0 - STEP_TOLERANCE) * FEEDBACK_STEP ||
        largest_move > (1.0 + STEP_TOLERANCE) * FEEDBACK_STEP) begin
      fail_later($sformatf("largest move of a tap part in one update at MU 0 is %0d, expected %0d within %0.0f%%",
                           largest_move, FEEDBACK_STEP, 100.0 * STEP_TOLERANCE));
    end
    if (real'(residual_history[commits - 1]) > 0.9 * real'(residual_history[baseline])) begin
      fail_later($sformatf("RESIDUAL_POWER went from %0d with the taps at zero to %0d four updates later, expected a fall of 10%%",
                           residual_history[baseline], residual_history[commits - 1]));
    end

    check_cancel_saturation();
    pass();
  endtask

  // ===========================================================================
  // DAB transform window start
  // ===========================================================================
  // The monitor bound into the slicer by the feedback runs' build gives the
  // start of each DAB transform window (tb_window_monitor.sv).
  localparam real DAB_WINDOW_RANGE [2] = '{-2.75, 2.25};
  localparam real WINDOW_WAIT_NS       = 2.0e6;

  task automatic check_window();
    realtime start;
    start = $realtime;
    while (window_errors.size() == 0 && $realtime - start < WINDOW_WAIT_NS) begin
      #(1000.0);
    end
    if (window_errors.size() == 0) begin
      fail("no DAB carrier pass after lock");
    end
    note($sformatf("transform window starts %0.2f samples after the start exactly G/8 inside the guard",
                   window_errors[0]));
    if (window_errors[0] < DAB_WINDOW_RANGE[0] || window_errors[0] > DAB_WINDOW_RANGE[1]) begin
      fail_later($sformatf("transform window start error %0.2f samples, limits %0.2f to %0.2f",
                           window_errors[0], DAB_WINDOW_RANGE[0], DAB_WINDOW_RANGE[1]));
    end
  endtask

  // ===========================================================================
  // DAB reception
  // ===========================================================================
  // The DAB runs play whole frames of a DAB case. Acquisition times the
  // symbols on the null, the phase reference and the seven data symbols
  // after it, and tracks from frame symbol 10, so no symbol has a valid phase
  // reference, and none counts or adapts, until the phase reference of the
  // second frame.
  //
  // Each poll comes half a symbol period after a symbol end at the ADC pins.
  // By then the residual pass of that period has ended (4,884 cycles), so the
  // poll in the period that captures symbol k reads RESIDUAL_POWER of symbol
  // k - 2 and sees the commit of symbol k - 3.
  localparam real DAB_FEEDBACK_GAIN    = 0.45;
  localparam int  DAB_FEEDBACK_BULK    = 5;
  localparam int  DAB_FEEDBACK_TAP     = 3;
  localparam real DAB_FEEDBACK_OFFSET  = 0.25;
  localparam real DAB_CANCELLER_NS     = 244.140625;
  localparam int  DAB_FIRST_TRACKED    = 10;
  localparam int  DAB_FIRST_COUNTED    = 2;
  localparam int  DAB_LAST_SYMBOL      = 6;
  localparam int  DAB_TAP_LEAD         = 256;
  localparam real DAB_FALL             = 0.9;
  localparam int  DAB_QUIET_LAST       = DAB_FIRST_TRACKED + 4;

  // DAB locks once frame symbol 10 is captured and transformed, after the
  // lead-in, the null, eight search windows and the sync wait, about 12.1
  // symbol periods into the case. The limit keeps the 2.9 periods that 8.0
  // left over the single-window search, which locked at 5.1.
  localparam real DAB_LOCK_SYMBOLS     = 15.0;

  real dab_lead_in;
  real dab_null_samples;
  real dab_symbol_samples;

  task automatic setup_dab(input string name, input logic [31:0] cancel, output logic [31:0] mode);
    real value;
    load_expected(name);
    get_expected("mode_register", value);
    get_expected("lead_in_symbols", dab_lead_in);
    get_expected("null_samples_adc", dab_null_samples);
    get_expected("symbol_samples_adc", dab_symbol_samples);
    mode = 32'(int'(value)) | 32'h200;
    setup_case(name, 1'b1, mode, cancel);
  endtask

  // End at the ADC pins of symbol k of a frame, the null symbol being 0
  function automatic realtime dab_symbol_end(input int frame, input int symbol);
    real samples;
    samples = dab_lead_in * dab_symbol_samples
            + frame * (dab_null_samples + DAB_FRAME_SYMBOLS * dab_symbol_samples)
            + dab_null_samples + symbol * dab_symbol_samples;
    return case_time + samples * sample_period_ns();
  endfunction

  // One poll in the period that captures a symbol. Returns the events seen
  // and RESIDUAL_POWER.
  task automatic poll_dab(input int frame, input int symbol, output logic [31:0] events, output logic [31:0] residual);
    realtime poll_time;
    poll_time = (symbol == 0) ? dab_symbol_end(frame, 0) - dab_null_samples * sample_period_ns() / 2.0
                              : dab_symbol_end(frame, symbol) - case_symbol_ns / 2.0;
    if (poll_time > $realtime) begin
      #(poll_time - $realtime);
    end
    poll_symbol(1'b1, 1'b1, events);
    if ((events & MUTED) != 0) begin
      fail("MUTED while training the canceller");
    end
    read_register(RESIDUAL_POWER, residual);
  endtask

  // ===========================================================================
  // DAB channel filter saturation
  // ===========================================================================
  // With DC removal on, a long full-scale level leaves the ADC port's DC
  // estimate near the opposite full scale, so a burst of the other sign
  // reaches twice the ADC range in path LSBs. Each burst sample opposes the
  // sign of its weight in the 7-tap decimator and channel filter together,
  // which takes the filter's sum below -8,192 in I and above 8,191 in Q.
  localparam int DAB_FILTER [9]    = '{81, 108, 80, 10, -32, -19, 14, 29, -15};
  localparam int COMBINED_TAPS     = 23;
  localparam int SATURATION_HOLD   = 4000;
  localparam int SATURATION_BURSTS = 4;
  localparam int SATURATION_TAIL   = 256;
  localparam int SATURATION_LEAD   = 16;

  // Weight of each ADC sample in one filter output, newest first
  function automatic void combined_weights(output int weight [COMBINED_TAPS]);
    int short_taps [7];
    short_taps = '{PATH_OUTER, 0, PATH_INNER, 256, PATH_INNER, 0, PATH_OUTER};
    for (int j = 0; j < COMBINED_TAPS; j++) begin
      weight[j] = 0;
    end
    for (int i = 0; i < 9; i++) begin
      for (int t = 0; t < 7; t++) begin
        weight[2 * i + t] += DAB_FILTER[i] * short_taps[t];
      end
    end
  endfunction

  // One lane of the DAB repeat path with zero taps, from one decimation
  // phase: 7-tap decimator, channel filter, transmit gain and DAC port.
  // clipped_at[n] is -1 or 1 where filter output n saturates.
  task automatic dab_lane_model(input longint first, input int count, input int factor, input bit lane_q,
                                output int dac [], output int clipped_at []);
    int     x [];
    int     tx [];
    longint sum;
    longint filtered;

    x          = new[count];
    tx         = new[count];
    dac        = new[2 * count];
    clipped_at = new[count];
    for (int n = 0; n < count; n++) begin
      x[n] = path_short(first + 2 * n, lane_q);
    end

    // Channel filter and gain
    for (int n = 0; n < count; n++) begin
      sum = 0;
      for (int i = 0; i < 9 && i <= n; i++) begin
        sum += (longint'(DAB_FILTER[i]) * x[n - i] + 32) >>> 6;
      end
      filtered      = (sum + 2) >>> 2;
      clipped_at[n] = (filtered > 8191) ? 1 : (filtered < -8192) ? -1 : 0;
      tx[n]         = (clip_bits(filtered, 14) * factor + 128) >>> 8;
    end

    // DAC port, filtered word then plain word
    for (int k = 3; k < count; k++) begin
      dac[2 * k]     = clip_bits((PATH_OUTER * (tx[k] + tx[k - 3]) + PATH_INNER * (tx[k - 1] + tx[k - 2]) + 256) >>> 9, 12);
      dac[2 * k + 1] = clip_bits((256 * tx[k - 1] + 256) >>> 9, 12);
    end
  endtask

  // Plain DAC word of a filter output held at a 14-bit limit
  function automatic int saturated_word(input int limit);
    return clip_bits((256 * ((limit * SATURATION_GAIN + 128) >>> 8) + 256) >>> 9, 12);
  endfunction

  task automatic check_filter_saturation();
    int      weight [COMBINED_TAPS];
    longint  first;
    longint  expected;
    longint  offset;
    longint  best_offset;
    int      count;
    int      model_i [];
    int      model_q [];
    int      clipped_i [];
    int      clipped_q [];
    int      best_i [];
    int      best_q [];
    int      best_clipped_i [];
    int      best_clipped_q [];
    int      differ;
    int      best;
    int      best_phase;
    int      below;
    int      above;
    int      wrong;
    int      tap;
    longint  plain;

    combined_weights(weight);
    burst_i = new[SATURATION_HOLD + SATURATION_BURSTS * COMBINED_TAPS];
    burst_q = new[burst_i.size()];
    for (int n = 0; n < burst_i.size(); n++) begin
      tap = (n - SATURATION_HOLD) % COMBINED_TAPS;
      if (n < SATURATION_HOLD || weight[COMBINED_TAPS - 1 - tap] <= 0) begin
        burst_i[n] = FULL_SCALE;
        burst_q[n] = -FULL_SCALE - 1;
      end else begin
        burst_i[n] = -FULL_SCALE - 1;
        burst_q[n] = FULL_SCALE;
      end
    end

    // The ADC port's DC state is 0 here, because the input has been zero
    // since its reset
    write_register(TX_GAIN, 32'(SATURATION_GAIN));
    #(SETTLE_NS);
    path_start(1'b1);
    first        = path_first + SATURATION_LEAD / 2;
    burst_origin = path_first + SATURATION_LEAD;
    burst_on     = 1'b1;
    count        = (SATURATION_LEAD / 2 + burst_i.size() + SATURATION_TAIL) / 2;
    wait (adc_index > first + 2 * count + 8);
    #(LATENCY_LIMIT_NS + 1000.0);
    burst_on      = 1'b0;
    path_model_on = 1'b0;

    // Best decimation phase and DAC offset near the measured latency
    expected    = path_dac_index[int'(first % PATH_RECORD)] + longint'(latency_figure_ns / sample_period_ns());
    best        = 4 * count + 1;
    best_phase  = -1;
    best_offset = 0;
    for (int phase = 0; phase < 2; phase++) begin
      dab_lane_model(first + phase, count, SATURATION_GAIN, 1'b0, model_i, clipped_i);
      dab_lane_model(first + phase, count, SATURATION_GAIN, 1'b1, model_q, clipped_q);
      for (offset = expected - PATH_SEARCH; offset <= expected + PATH_SEARCH; offset++) begin
        if (offset + 2 * count > dac_count || offset < dac_count - 8000) begin
          continue;
        end
        differ = 0;
        for (int q = 0; q < 2 * count && differ < best; q++) begin
          differ += (dac.i_at(offset + q) != model_i[q]) + (dac.q_at(offset + q) != model_q[q]);
        end
        if (differ < best) begin
          best           = differ;
          best_phase     = phase;
          best_offset    = offset;
          best_i         = model_i;
          best_q         = model_q;
          best_clipped_i = clipped_i;
          best_clipped_q = clipped_q;
        end
      end
    end
    if (best_phase < 0) begin
      fail("channel filter saturation: no DAC samples at the modelled offsets");
    end

    // Saturated outputs at the pins
    below = 0;
    above = 0;
    wrong = 0;
    for (int n = 0; n + 3 < count; n++) begin
      plain = best_offset + 2 * n + 3;
      if (best_clipped_i[n] < 0) begin
        below++;
        wrong += (dac.i_at(plain) != saturated_word(-8192));
      end
      if (best_clipped_q[n] > 0) begin
        above++;
        wrong += (dac.q_at(plain) != saturated_word(8191));
      end
    end
    note($sformatf("channel filter saturation: %0d outputs below in I and %0d above in Q (phase %0d), plain DAC words %0d and %0d expected there",
                   below, above, best_phase, saturated_word(-8192), saturated_word(8191)));
    if (below == 0 || above == 0) begin
      fail("channel filter saturation: the burst does not saturate the modelled filter in both directions");
    end
    if (wrong != 0) begin
      fail($sformatf("channel filter saturation: %0d of %0d saturated outputs give another DAC word than %0d or %0d",
                     wrong, below + above, saturated_word(-8192), saturated_word(8191)));
    end
    if (best != 0) begin
      fail($sformatf("channel filter saturation: %0d of %0d DAC words differ from the DAB repeat path model",
                     best, 4 * count));
    end
  endtask

  // ===========================================================================
  // Run: dab
  // ===========================================================================
  // The repeat path with zero taps as in the workload run, the channel
  // filter's saturation, then the first frame after acquisition.
  // RESIDUAL_POWER must read 0 and no update may commit through the passes of
  // frame symbols 10 to DAB_QUIET_LAST - 2, because none of their carriers
  // has a valid phase reference.
  task automatic run_dab();
    logic [31:0] mode;
    logic [31:0] events;
    logic [31:0] residual;
    int          symbol;

    watchdog(30000.0);
    setup_dab("dab_mode1", 32'(DAB_FEEDBACK_BULK), mode);
    check_repeat_path(1'b1);

    // The saturation check leaves a DC state behind, which the second mode
    // change clears
    apply_case_mode(mode);
    check_filter_saturation();
    apply_case_mode(mode);
    write_register(TX_GAIN, GAIN_UNITY);

    write_register(CTRL, ACQUIRE);
    case_start_frames(dab_lead_in, dab_null_samples, dab_symbol_samples);
    wait_case_lock(DAB_LOCK_SYMBOLS);

    symbol = 1;
    while (dab_symbol_end(0, symbol) - case_symbol_ns / 2.0 < $realtime) begin
      symbol++;
    end
    for (; symbol <= DAB_QUIET_LAST; symbol++) begin
      poll_dab(0, symbol, events, residual);
      note($sformatf("frame 1 symbol %0d: RESIDUAL_POWER %0d, %0d commits", symbol, residual, commits));
      if ((events & TAP_COMMIT) != 0) begin
        fail_later($sformatf("tap commit in the period of frame 1 symbol %0d, before any symbol counts", symbol));
      end
      if (residual != 0) begin
        fail_later($sformatf("RESIDUAL_POWER %0d in frame 1 symbol %0d, before any symbol counts", residual, symbol));
      end
    end

    check_schedule("dab_symbol_cycles", SYMBOL_CYCLES_LIMIT, 0);
    pass();
  endtask

  // ===========================================================================
  // Run: dab_feedback
  // ===========================================================================
  // The bench closes a path from the DAC pins to the ADC pins at the largest
  // gain that the canceller handles in DAB, 0.45 (Design Specification,
  // section 2.3). The DAB taps sit on every second canceller sample, 488 ns
  // apart, and the path puts the loop delay a quarter of that spacing past
  // tap 3 at BULK_DELAY 5, off the tap grid. TX_GAIN rises from mute by 128
  // per symbol after lock and MU is 0 throughout.
  //
  // In the second frame symbol 2 is the first to count. Its RESIDUAL_POWER
  // holds the whole echo and is the reference. Symbol 6 is sent with the taps
  // of the updates of symbols 2 and 3, and its RESIDUAL_POWER must lie 10%
  // below the reference. After the commit of symbol 5, tap 3 must lead with a
  // positive I part of at least 256 LSB and twice the magnitude of every tap
  // beyond taps 2 to 4. The first symbol that counts comes 69 symbol periods
  // after tracking starts, so the run takes about 100 s of CPU time.
  //
  // Run dab_late plays a case whose phase reference peaks at the end of the
  // metric's flat top, where the first maximum of that one window would start
  // the transform window several samples late. The path has a gain of 0.3
  // and puts the loop delay exactly on tap 2 at BULK_DELAY 7. TX_GAIN goes
  // from mute to unity in one write after lock and the path closes 100 us
  // later. The window start is judged as well as the fall of RESIDUAL_POWER
  // and the lead of tap 2.
  localparam real DAB_LATE_GAIN        = 0.3;
  localparam int  DAB_LATE_BULK        = 7;
  localparam int  DAB_LATE_TAP         = 2;
  localparam real DAB_LATE_CLOSE_NS    = 100000.0;

  task automatic run_dab_feedback();
    run_dab_loop("dab_mode1", DAB_FEEDBACK_GAIN, DAB_FEEDBACK_BULK, DAB_FEEDBACK_TAP, DAB_FEEDBACK_OFFSET, 1'b0);
  endtask

  task automatic run_dab_late();
    run_dab_loop("dab_mode1_late", DAB_LATE_GAIN, DAB_LATE_BULK, DAB_LATE_TAP, 0.0, 1'b1);
  endtask

  task automatic run_dab_loop(input string name, input real path_gain, input int bulk, input int loop_tap,
                              input real tap_offset, input bit late);
    logic [31:0] mode;
    real         latency_ns;
    real         loop_ns;
    real         gap_ns;
    real         donor_power;
    real         output_power;
    real         power;
    real         lead_power;
    int          gain;
    int          tap;
    int          tap_i;
    int          frame;
    int          symbol;
    int          reference;
    int          first_commit;
    logic [31:0] events;
    logic [31:0] residual;

    watchdog(130000.0);
    setup_dab(name, 32'(bulk), mode);
    check_repeat_path(1'b0);
    apply_case_mode(mode);

    // The re-arm after the mode change can move the repeat delay by whole
    // conv_clk periods, so the tone's delay gives the latency again. The end
    // of the tone looks like a null symbol to acquisition, which is therefore
    // restarted just ahead of the case.
    write_register(TX_GAIN, GAIN_UNITY);
    tone_start(TONE_AMPLITUDE, TONE_STEP);
    measure_tone(reference_delay_ns);
    latency_ns = latency_figure_ns + tone_delay_ns - reference_delay_ns;
    tone_on = 1'b0;
    write_register(TX_GAIN, 32'h0);

    // Tap k weights the sample 4 + 2 BULK_DELAY + 2k canceller samples back.
    // The ADC sample formed at a change of adc_index goes out on the next DCO
    // edge, so the newest DAC sample lies gap_ns ahead of that edge, and the
    // path delay is gap_ns plus whole DAC samples.
    loop_ns = (4.0 + 2.0 * bulk + 2.0 * (loop_tap + tap_offset)) * DAB_CANCELLER_NS;
    @(adc_index);
    gap_ns         = adc.edge_time(adc_index - 1) + sample_period_ns() - dac.time_at(dac_count - 1);
    feedback_delay = int'((loop_ns - latency_ns - gap_ns) / sample_period_ns());
    feedback_gain  = path_gain;
    feedback_on    = !late;
    window_watch   = late;
    note($sformatf("repeat latency %0.2f ns after the mode change, feedback gain %0.2f, path delay %0d DAC samples and %0.2f ns, loop delay %0.1f ns",
                   latency_ns, feedback_gain, feedback_delay, gap_ns,
                   latency_ns + gap_ns + feedback_delay * sample_period_ns()));

    donor_power = 0.0;
    for (int n = case_length - DAB_CASE_DATA * int'(dab_symbol_samples); n < case_length; n++) begin
      donor_power += real'(case_i[n]) ** 2 + real'(case_q[n]) ** 2;
    end
    donor_power /= DAB_CASE_DATA * dab_symbol_samples;

    window_errors.delete();
    write_register(CTRL, ACQUIRE);
    case_start_frames(dab_lead_in, dab_null_samples, dab_symbol_samples);
    wait_case_lock(DAB_LOCK_SYMBOLS);

    // Unity gain at once, then the path closes
    gain = 0;
    if (late) begin
      gain = GAIN_UNITY;
      write_register(TX_GAIN, gain);
      #(DAB_LATE_CLOSE_NS);
      feedback_on = 1'b1;
      check_window();
    end

    // First frame, the null of the second and its first symbols. No symbol
    // has a valid phase reference, so nothing commits or counts.
    frame  = 0;
    symbol = 1;
    while (dab_symbol_end(0, symbol) - case_symbol_ns / 2.0 < $realtime) begin
      symbol++;
    end
    reference    = 0;
    first_commit = 0;
    forever begin
      poll_dab(frame, symbol, events, residual);
      if (gain < 256) begin
        gain += 128;
        write_register(TX_GAIN, 32'(gain));
      end
      if ((events & TAP_COMMIT) != 0 && first_commit == 0) begin
        first_commit = commits;
        fail_later($sformatf("tap commit in the period of frame %0d symbol %0d, ahead of the commit of the second frame's symbol %0d",
                             frame + 1, symbol, DAB_FIRST_COUNTED));
      end
      if (frame == 1 && symbol == DAB_FIRST_COUNTED + 2) begin
        reference = residual;
        break;
      end
      if (residual != 0) begin
        fail_later($sformatf("RESIDUAL_POWER %0d in frame %0d symbol %0d, before any symbol counts",
                             residual, frame + 1, symbol));
      end
      symbol = (symbol == DAB_FRAME_SYMBOLS) ? 0 : symbol + 1;
      frame  = (symbol == 0) ? frame + 1 : frame;
    end
    note($sformatf("RESIDUAL_POWER %0d of the second frame's symbol %0d, with the taps at zero", reference, DAB_FIRST_COUNTED));
    if (reference == 0) begin
      fail_later($sformatf("RESIDUAL_POWER is 0 for the second frame's symbol %0d, whose carriers all count", DAB_FIRST_COUNTED));
    end

    // Updates at MU 0 up to the symbol judged
    for (symbol = DAB_FIRST_COUNTED + 3; symbol <= DAB_LAST_SYMBOL + 2; symbol++) begin
      poll_dab(1, symbol, events, residual);
      note($sformatf("RESIDUAL_POWER %0d of the second frame's symbol %0d", residual, symbol - 2));
      if ((events & TAP_COMMIT) == 0) begin
        fail_later($sformatf("no tap commit of the second frame's symbol %0d", symbol - 3));
      end else if (residual == 0) begin
        fail_later($sformatf("RESIDUAL_POWER is 0 for the second frame's symbol %0d", symbol - 2));
      end
    end
    if (reference != 0) begin
      note($sformatf("RESIDUAL_POWER %0d of symbol %0d is %0.3f of the reference", residual, DAB_LAST_SYMBOL,
                     real'(residual) / real'(reference)));
    end
    if (real'(residual) > DAB_FALL * real'(reference)) begin
      fail_later($sformatf("RESIDUAL_POWER went from %0d with the taps at zero to %0d after %0d updates, expected a fall of 10%%",
                           reference, residual, DAB_LAST_SYMBOL - DAB_FIRST_COUNTED - 2));
    end

    // Stable loop
    output_power = 0.0;
    for (longint m = dac_count - 4096; m < dac_count; m++) begin
      output_power += real'(dac.i_at(m)) ** 2 + real'(dac.q_at(m)) ** 2;
    end
    output_power /= 4096.0;
    note($sformatf("DAC level %0.2f dB against the donor, %0d ADC samples clipped",
                   10.0 * $log10(output_power / donor_power), clipped));
    if (output_power > 4.0 * donor_power) begin
      fail_later($sformatf("DAC level %0.2f dB above the donor, the loop is not stable",
                           10.0 * $log10(output_power / donor_power)));
    end

    // Tap at the loop delay leads
    largest_tap(tap, tap_i);
    note($sformatf("largest tap %0d with I %0d, tap %0d nearest the loop delay", tap, tap_i, loop_tap));
    if (tap != loop_tap || tap_i < DAB_TAP_LEAD) begin
      fail_later($sformatf("largest tap is %0d with I %0d, expected tap %0d with I of at least %0d",
                           tap, tap_i, loop_tap, DAB_TAP_LEAD));
    end
    lead_power = real'(tap_last_i[loop_tap]) ** 2 + real'(tap_last_q[loop_tap]) ** 2;
    for (int k = 0; k < TAP_MONITOR; k++) begin
      power = real'(tap_last_i[k]) ** 2 + real'(tap_last_q[k]) ** 2;
      if ((k < loop_tap - 1 || k > loop_tap + 1) && 4.0 * power > lead_power) begin
        fail_later($sformatf("tap %0d (%0d,%0d) is more than half the size of tap %0d (%0d,%0d)",
                             k, tap_last_i[k], tap_last_q[k], loop_tap,
                             tap_last_i[loop_tap], tap_last_q[loop_tap]));
      end
    end

    check_schedule("dab_symbol_cycles", SYMBOL_CYCLES_LIMIT, 0);
    pass();
  endtask

  // ===========================================================================
  // Run selection
  // ===========================================================================
  initial begin
    string plus_test;

    finished        = 1'b0;
    powered_up      = 1'b0;
    rst_n           = 1'b1;
    test_mode       = 1'b0;
    scan_en         = 1'b0;
    scan_in         = '0;
    core_period_ns  = 0.0;
    conv_period_ns  = 0.0;
    clipped         = 0;
    case_level      = 1.0;
    residual_scale  = 1.0;
    residual_first  = 0;
    path_model_on   = 1'b0;
    path_checks     = 0;
    tone_amplitude  = TONE_AMPLITUDE;
    stimulus_off();

    if (!$value$plusargs("period_ns=%f", core_period_ns)) begin
      core_period_ns = 9.4;
    end
    if (!$value$plusargs("test=%s", plus_test)) begin
      plus_test = "workload";
    end
    test_name = plus_test;

    // rst_n falls 1 ns in, ahead of every clock edge, so the asynchronous
    // resets see an edge whatever state the registers start in
    #(1.0);

    standard_dab = 1'b0;
    if ($test$plusargs("standard=dab")) begin
      standard_dab = 1'b1;
    end

    case (plus_test)
      "workload":    run_workload();
      "guard32":     run_guard32();
      "rate56":      run_rate56();
      "dab":         run_dab();
      "dab_feedback": run_dab_feedback();
      "dab_late":    run_dab_late();
      "feedback":    run_feedback();
      "spi":         run_spi();
      "resets":      run_resets(standard_dab);
      "reset_sweep": run_reset_sweep(standard_dab);
      "adc_stop":    run_adc_stop(standard_dab);
      default:    fail($sformatf("unknown run %s", plus_test));
    endcase
  end

endmodule
