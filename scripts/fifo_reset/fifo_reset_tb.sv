// =============================================================================
// fifo_reset_tb.sv    Sample FIFO through write-side resets in traffic
// =============================================================================

`timescale 1ns/1fs

// =============================================================================
// One FIFO at one clock ratio
// =============================================================================
module fifo_reset_bench
  import richmond_pkg::*;
#(
  parameter string NAME            = "input",
  parameter real   WRITE_PERIOD_NS = 27.34375,
  parameter real   READ_PERIOD_NS  = 9.4,
  parameter bit    DAC_READER      = 1'b0,
  parameter int    TRIALS          = 300,
  parameter int    SEED            = 1
)
(
  output logic done,
  output int   errors
);

  localparam int  WORD_WIDTH    = 2 * SAMPLE_WIDTH;
  localparam int  DEPTH         = 8;
  localparam real WORD_NS       = 54.6875;
  localparam real START_NS      = 1000.0;
  localparam real HOLD_NS       = 1000.0;
  localparam real RUN_NS        = 4000.0;
  localparam int  STOP_CYCLES   = 10;
  localparam int  RESTART_WORDS = 20;

  // ---------------------------------------------------------------------------
  // Clocks, resets and the FIFO
  // ---------------------------------------------------------------------------
  logic                  write_clk   = 1'b0;
  logic                  read_clk    = 1'b0;
  logic                  write_rst_n = 1'b0;
  logic                  read_rst_n  = 1'b0;
  logic                  write_valid = 1'b0;
  logic [WORD_WIDTH-1:0] write_data  = '0;
  logic                  read_request;
  logic                  read_valid;
  logic [WORD_WIDTH-1:0] read_data;
  logic                  rearm_toggle;

  real read_offset_ns;

  initial begin
    read_offset_ns = READ_PERIOD_NS * real'($urandom(SEED) % 1000) / 1000.0;
    fork
      forever #(WRITE_PERIOD_NS / 2.0) write_clk = ~write_clk;
      begin
        #(read_offset_ns);
        forever #(READ_PERIOD_NS / 2.0) read_clk = ~read_clk;
      end
    join
  end

  sample_fifo u_fifo (
    .write_clk    (write_clk),
    .write_rst_n  (write_rst_n),
    .write_valid  (write_valid),
    .write_data   (write_data),
    .read_clk     (read_clk),
    .read_rst_n   (read_rst_n),
    .read_request (read_request),
    .read_valid   (read_valid),
    .read_data    (read_data),
    .rearm_toggle (rearm_toggle)
  );

  // ---------------------------------------------------------------------------
  // Writer at 18.286 MS/s
  // ---------------------------------------------------------------------------
  // The writer is held in the same reset as the write side, as in the chip.
  // Every word is a distinct odd multiple of its sequence number, so a word
  // that mixes two writes, or a word and zero, is not found in the table.
  int  written [logic [WORD_WIDTH-1:0]];
  int  write_count = 0;
  real write_phase = 0.0;

  function automatic logic [WORD_WIDTH-1:0] word_of(input int number);
    return WORD_WIDTH'(number * 28'h9E3779B);
  endfunction

  always @(posedge write_clk) begin
    write_phase = write_rst_n ? write_phase + WRITE_PERIOD_NS : 0.0;
    if (write_phase >= WORD_NS) begin
      write_phase = write_phase - WORD_NS;
      write_count++;
      written[word_of(write_count)] = write_count;
      write_valid <= 1'b1;
      write_data  <= word_of(write_count);
    end else begin
      write_valid <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Reader
  // ---------------------------------------------------------------------------
  // The output FIFO is read as the DAC port reads it, one word in four
  // conv_clk cycles, and the input FIFO with read_request tied high.
  logic lane_q;
  logic half_q;
  logic running_q;
  logic frame_end;
  logic pop;

  assign frame_end    = half_q && lane_q;
  assign read_request = DAC_READER ? frame_end && (running_q || read_valid) : 1'b1;
  assign pop          = read_request && read_valid;

  always @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      lane_q    <= 1'b0;
      half_q    <= 1'b1;
      running_q <= 1'b0;
    end else begin
      lane_q <= ~lane_q;
      if (frame_end) begin
        running_q <= pop;
      end
      if (!running_q && !pop) begin
        half_q <= 1'b1;
      end else if (lane_q) begin
        half_q <= ~half_q;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Scoreboard
  // ---------------------------------------------------------------------------
  int taken_words = 0;
  int zero_words  = 0;
  int last_taken  = 0;
  int trial       = 0;
  int rearms      = 0;

  always @(rearm_toggle) begin
    rearms++;
  end

  task automatic fail(input string message);
    errors++;
    if (errors <= 10) begin
      $display("FIFO RESET FAIL %s FIFO, trial %0d, %0.3f ns: %s", NAME, trial, $realtime, message);
    end
  endtask

  always @(posedge read_clk) begin
    if (read_rst_n && pop) begin
      if (read_data == '0) begin
        zero_words++;
      end else if (!written.exists(read_data)) begin
        fail($sformatf("word %h taken, which was never written", read_data));
      end else if (written[read_data] <= last_taken) begin
        fail($sformatf("word %0d taken after word %0d", written[read_data], last_taken));
      end else begin
        last_taken = written[read_data];
        taken_words++;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Write-side state held until the read side sees the stop
  // ---------------------------------------------------------------------------
  logic [WORD_WIDTH-1:0] memory_held [DEPTH];
  logic [3:0]            gray_held;

  int changed_trials = 0;
  bit changed;

  // One report per trial, at the first step in which anything changed
  task automatic compare_held(input string when);
    int words = 0;
    int first = 0;
    if (changed) begin
      return;
    end
    for (int word = DEPTH - 1; word >= 0; word--) begin
      if (u_fifo.memory_q[word] !== memory_held[word]) begin
        words++;
        first = word;
      end
    end
    if (words != 0) begin
      fail($sformatf("%0d words of memory_q changed %s, memory_q[%0d] from %h to %h", words, when,
                     first, memory_held[first], u_fifo.memory_q[first]));
    end
    if (u_fifo.write_gray_q !== gray_held) begin
      fail($sformatf("write_gray_q changed %s, from %b to %b", when, gray_held, u_fifo.write_gray_q));
    end
    if (words != 0 || u_fifo.write_gray_q !== gray_held) begin
      changed = 1'b1;
      changed_trials++;
    end
  endtask

  // Writes stop on the first write_clk edge after the assertion, which may
  // still write one whole word at the pointer and advance the Gray pointer by
  // one step. Anything else that changes there is a fault.
  task automatic accept_last_write();
    logic [3:0] gray_next;
    logic [3:0] binary;
    int         words = 0;
    binary = {gray_held[3], gray_held[3] ^ gray_held[2], gray_held[3] ^ gray_held[2] ^ gray_held[1],
              ^gray_held};
    gray_next = (binary + 1'b1) ^ ((binary + 1'b1) >> 1);
    for (int word = 0; word < DEPTH; word++) begin
      if (u_fifo.memory_q[word] !== memory_held[word]) begin
        words++;
        if (word != int'(binary[2:0])) begin
          fail($sformatf("memory_q[%0d] written on the last edge, away from the pointer %0d", word, binary[2:0]));
        end
      end
    end
    if (u_fifo.write_gray_q !== gray_held && u_fifo.write_gray_q !== gray_next) begin
      fail($sformatf("write_gray_q moved from %b to %b on the last edge", gray_held, u_fifo.write_gray_q));
    end
    if (words != 0 && u_fifo.write_gray_q !== gray_next) begin
      fail("a word was written on the last edge without the pointer counting it");
    end
    if (words != 0) begin
      last_writes++;
    end
    for (int word = 0; word < DEPTH; word++) begin
      memory_held[word] = u_fifo.memory_q[word];
    end
    gray_held = u_fifo.write_gray_q;
  endtask

  // ---------------------------------------------------------------------------
  // Trials
  // ---------------------------------------------------------------------------
  // The reset is asserted at a random phase of write_clk, kept 50 ps away
  // from its rising edge so that no write shares the time step with it.
  real phase_ns;
  int  cycles;
  int  words_before;
  int  last_writes = 0;
  bit  last_edge;
  int  write_edges = 0;
  int  assert_edges;

  always @(posedge write_clk) begin
    write_edges++;
  end

  initial begin
    done   = 1'b0;
    errors = 0;

    #(START_NS);
    @(posedge read_clk);
    read_rst_n <= 1'b1;
    @(posedge write_clk);
    write_rst_n <= 1'b1;

    for (trial = 1; trial <= TRIALS; trial++) begin
      words_before = taken_words;
      #(RUN_NS + real'($urandom % 2000));
      if (taken_words - words_before < RESTART_WORDS) begin
        fail($sformatf("only %0d words taken since the last release", taken_words - words_before));
      end

      @(posedge write_clk);
      phase_ns = 0.05 + (WRITE_PERIOD_NS - 0.1) * real'($urandom % 100000) / 100000.0;
      #(phase_ns);
      for (int word = 0; word < DEPTH; word++) begin
        memory_held[word] = u_fifo.memory_q[word];
      end
      gray_held   = u_fifo.write_gray_q;
      changed     = 1'b0;
      write_rst_n = 1'b0;

      assert_edges = write_edges;
      #0.001;
      compare_held("at the assertion of write_rst_n");
      cycles    = 0;
      last_edge = 1'b0;
      while (u_fifo.write_active_late_q && cycles < STOP_CYCLES) begin
        @(posedge read_clk or posedge write_clk);
        if (read_clk) begin
          cycles++;
        end
        #0.001;
        if (write_edges > assert_edges && !last_edge) begin
          last_edge = 1'b1;
          accept_last_write();
        end
        compare_held("before the read side saw the write side stopped");
      end
      if (u_fifo.write_active_late_q) begin
        fail($sformatf("write_active_late_q still high %0d read cycles after the assertion", cycles));
      end

      #(HOLD_NS + real'($urandom % 500));
      @(posedge write_clk);
      write_rst_n <= 1'b1;
    end

    words_before = taken_words;
    #(RUN_NS);
    if (taken_words - words_before < RESTART_WORDS) begin
      fail($sformatf("only %0d words taken after the last release", taken_words - words_before));
    end

    $display("FIFO RESET %s FIFO: %0d trials, write %0.6f ns, read %0.6f ns, %0d words written, %0d taken, %0d zero, %0d re-arms",
             NAME, TRIALS, WRITE_PERIOD_NS, READ_PERIOD_NS, write_count, taken_words, zero_words, rearms);
    $display("FIFO RESET %s FIFO: write-side state changed before the read side saw the stop in %0d of %0d trials, %0d whole words written on the last edge",
             NAME, changed_trials, TRIALS, last_writes);
    done = 1'b1;
  end

endmodule

// =============================================================================
// Both FIFOs of the chip
// =============================================================================
module fifo_reset_tb;

  logic input_done;
  logic output_done;
  int   input_errors;
  int   output_errors;

  fifo_reset_bench #(
    .NAME            ("input"),
    .WRITE_PERIOD_NS (27.34375),
    .READ_PERIOD_NS  (9.4),
    .DAC_READER      (1'b0),
    .SEED            (1)
  ) u_input (
    .done   (input_done),
    .errors (input_errors)
  );

  fifo_reset_bench #(
    .NAME            ("output"),
    .WRITE_PERIOD_NS (9.4),
    .READ_PERIOD_NS  (13.671875),
    .DAC_READER      (1'b1),
    .SEED            (2)
  ) u_output (
    .done   (output_done),
    .errors (output_errors)
  );

  initial begin
    wait (input_done && output_done);
    if (input_errors + output_errors == 0) begin
      $display("FIFO RESET PASS");
    end else begin
      $display("FIFO RESET FAIL %0d errors", input_errors + output_errors);
    end
    $finish;
  end

endmodule
