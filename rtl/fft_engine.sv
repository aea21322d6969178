// =============================================================================
// fft_engine.sv    In-place radix-2 FFT and IFFT of 2,048 points
// =============================================================================

module fft_engine (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic        inverse,
  output logic        busy,
  output logic        done,
  output logic        read_enable,
  output logic [10:0] read_address_a,
  output logic [10:0] read_address_b,
  input  logic [31:0] read_data_a,
  input  logic [31:0] read_data_b,
  output logic        write_enable,
  output logic [10:0] write_address_a,
  output logic [10:0] write_address_b,
  output logic [31:0] write_data_a,
  output logic [31:0] write_data_b
);

  // ---------------------------------------------------------------------------
  // Sizes and schedule
  // ---------------------------------------------------------------------------
  localparam int STAGES         = 11;
  localparam int BUTTERFLIES    = 1024;
  localparam int PIPELINE_DEPTH = 7;
  localparam int STAGE_CYCLES   = BUTTERFLIES + PIPELINE_DEPTH;
  localparam int LAST_STAGE     = STAGES - 1;

  // Bit s set: stage s scales its outputs by one half. The forward transform
  // halves on alternate stages only (49.6 dB SQNR in the reference model,
  // against 22.7 dB when every stage halves); the inverse halves on every
  // stage because its input is a full-scale sign product.
  localparam logic [STAGES-1:0] FORWARD_HALVE = 11'b001_0101_0101;
  localparam logic [STAGES-1:0] INVERSE_HALVE = 11'b111_1111_1111;

  logic        running_q;
  logic        busy_q;
  logic        done_q;
  logic        inverse_q;
  logic [3:0]  stage_q;
  logic [10:0] cycle_q;

  logic        last_stage;
  logic        stage_end;
  logic [3:0]  span_log;
  logic [9:0]  low_mask;
  logic [10:0] span;
  logic [3:0]  exponent_shift;
  logic [10:0] write_index;
  logic        read_active;
  logic        write_active;

  logic        read_enable_q;
  logic [10:0] read_address_a_q;
  logic [10:0] read_address_b_q;
  logic [9:0]  exponent_q;
  logic        write_enable_q;
  logic [10:0] write_address_a_q;
  logic [10:0] write_address_b_q;

  logic [7:0] real_negate;
  logic [7:0] real_single;
  logic [7:0] real_double;
  logic [7:0] imag_negate;
  logic [7:0] imag_single;
  logic [7:0] imag_double;

  // Address of the upper point: a zero inserted into the index below the span
  function automatic logic [10:0] upper_address(
    input logic [9:0] index,
    input logic [9:0] mask
  );
    upper_address = {index & ~mask, 1'b0} | {1'b0, index & mask};
  endfunction

  // ---------------------------------------------------------------------------
  // Sequencer
  // ---------------------------------------------------------------------------
  // Each stage issues 1,024 reads and then waits for the pipeline to drain,
  // so the first read of a stage comes one cycle after the last write of the
  // stage before it. The last stage runs one cycle longer, so done follows
  // the final write.
  assign last_stage = (stage_q == 4'(LAST_STAGE));

  always_comb begin
    if (last_stage) begin
      stage_end = (cycle_q == 11'(STAGE_CYCLES));
    end else begin
      stage_end = (cycle_q == 11'(STAGE_CYCLES - 1));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running_q <= 1'b0;
      busy_q    <= 1'b0;
      done_q    <= 1'b0;
      inverse_q <= 1'b0;
      stage_q   <= '0;
      cycle_q   <= '0;
    end else begin
      done_q <= running_q & last_stage & stage_end;

      if (start & ~busy_q) begin
        running_q <= 1'b1;
        busy_q    <= 1'b1;
        inverse_q <= inverse;
        stage_q   <= '0;
        cycle_q   <= '0;
      end else if (done_q) begin
        busy_q <= 1'b0;
      end else if (running_q) begin
        if (stage_end) begin
          cycle_q <= '0;
          if (last_stage) begin
            running_q <= 1'b0;
          end else begin
            stage_q <= stage_q + 4'd1;
          end
        end else begin
          cycle_q <= cycle_q + 11'd1;
        end
      end
    end
  end

  assign busy = busy_q;
  assign done = done_q;

  // ---------------------------------------------------------------------------
  // Point addresses and twiddle exponent
  // ---------------------------------------------------------------------------
  // Decimation in frequency spans 1,024 down to 1, decimation in time 1 up to
  // 1,024. The twiddle exponent is the index shifted left by 10 - log2(span).
  always_comb begin
    if (inverse_q) begin
      span_log       = stage_q;
      exponent_shift = 4'(LAST_STAGE) - stage_q;
    end else begin
      span_log       = 4'(LAST_STAGE) - stage_q;
      exponent_shift = stage_q;
    end

    for (int bit_index = 0; bit_index < 10; bit_index++) begin
      low_mask[bit_index] = (4'(bit_index) < span_log);
    end
    span = {low_mask, 1'b1} & ~{1'b0, low_mask};
  end

  assign write_index  = cycle_q - 11'(PIPELINE_DEPTH);
  assign read_active  = running_q & (cycle_q < 11'(BUTTERFLIES));
  assign write_active = running_q
                      & (cycle_q >= 11'(PIPELINE_DEPTH))
                      & (cycle_q < 11'(STAGE_CYCLES));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_enable_q     <= 1'b0;
      read_address_a_q  <= '0;
      read_address_b_q  <= '0;
      exponent_q        <= '0;
      write_enable_q    <= 1'b0;
      write_address_a_q <= '0;
      write_address_b_q <= '0;
    end else begin
      read_enable_q     <= read_active;
      read_address_a_q  <= upper_address(cycle_q[9:0], low_mask);
      read_address_b_q  <= upper_address(cycle_q[9:0], low_mask) | span;
      exponent_q        <= cycle_q[9:0] << exponent_shift;
      write_enable_q    <= write_active;
      write_address_a_q <= upper_address(write_index[9:0], low_mask);
      write_address_b_q <= upper_address(write_index[9:0], low_mask) | span;
    end
  end

  assign read_enable     = read_enable_q;
  assign read_address_a  = read_address_a_q;
  assign read_address_b  = read_address_b_q;
  assign write_enable    = write_enable_q;
  assign write_address_a = write_address_a_q;
  assign write_address_b = write_address_b_q;

  // ---------------------------------------------------------------------------
  // Datapath
  // ---------------------------------------------------------------------------
  // The exponent leaves its register with the read request. The twiddle
  // digits take four cycles, as the read data takes three and the pre-add one.
  fft_twiddle u_twiddle (
    .clk         (clk),
    .rst_n       (rst_n),
    .inverse     (inverse_q),
    .exponent    (exponent_q),
    .real_negate (real_negate),
    .real_single (real_single),
    .real_double (real_double),
    .imag_negate (imag_negate),
    .imag_single (imag_single),
    .imag_double (imag_double)
  );

  fft_butterfly u_butterfly (
    .clk          (clk),
    .rst_n        (rst_n),
    .inverse      (inverse_q),
    .halve        (inverse_q ? INVERSE_HALVE[stage_q] : FORWARD_HALVE[stage_q]),
    .read_data_a  (read_data_a),
    .read_data_b  (read_data_b),
    .real_negate  (real_negate),
    .real_single  (real_single),
    .real_double  (real_double),
    .imag_negate  (imag_negate),
    .imag_single  (imag_single),
    .imag_double  (imag_double),
    .write_data_a (write_data_a),
    .write_data_b (write_data_b)
  );

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------
  points_in_two_banks : assert property (@(posedge clk) disable iff (!rst_n)
    !read_enable_q || ((^read_address_a_q) != (^read_address_b_q)));

  done_follows_last_write : assert property (@(posedge clk) disable iff (!rst_n)
    !done_q || (!write_enable_q && !read_enable_q));

endmodule
