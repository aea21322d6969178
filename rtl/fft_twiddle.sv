// =============================================================================
// fft_twiddle.sv    Twiddle factor pipeline with Booth radix-4 digits
// =============================================================================

module fft_twiddle (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       inverse,
  input  logic [9:0] exponent,
  output logic [7:0] real_negate,
  output logic [7:0] real_single,
  output logic [7:0] real_double,
  output logic [7:0] imag_negate,
  output logic [7:0] imag_single,
  output logic [7:0] imag_double
);

  logic [9:0]  exponent_q;
  logic        quadrant_q;
  logic        swap_q;
  logic [8:0]  index_q;
  logic [14:0] cosine;
  logic [13:0] sine;
  logic        rom_quadrant_q;
  logic        rom_swap_q;
  logic [14:0] rom_cosine_q;
  logic [13:0] rom_sine_q;

  logic [15:0] octant_cosine;
  logic [15:0] octant_sine;
  logic [23:0] cosine_digits;
  logic [23:0] sine_digits;
  logic [23:0] real_digits;
  logic [23:0] imag_magnitude_digits;
  logic        real_flip;
  logic        imag_flip;

  // Booth radix-4 digits of a 16-bit value as {negate, single, double}. A
  // zero digit is never negative.
  function automatic logic [23:0] booth_digits(input logic [15:0] value);
    logic [16:0] bits;
    logic [7:0]  negate;
    logic [7:0]  single;
    logic [7:0]  double;

    bits = {value, 1'b0};
    for (int digit = 0; digit < 8; digit++) begin
      single[digit] = bits[2*digit+1] ^ bits[2*digit];
      double[digit] = (bits[2*digit+2] & ~bits[2*digit+1] & ~bits[2*digit])
                    | (~bits[2*digit+2] & bits[2*digit+1] & bits[2*digit]);
      negate[digit] = bits[2*digit+2] & ~(bits[2*digit+1] & bits[2*digit]);
    end
    booth_digits = {negate, single, double};
  endfunction

  // Negated digits; zero digits stay positive
  function automatic logic [23:0] flip_digits(input logic [23:0] digits, input logic flip);
    logic [7:0] nonzero;

    nonzero = digits[15:8] | digits[7:0];
    flip_digits = {digits[23:16] ^ ({8{flip}} & nonzero), digits[15:0]};
  endfunction

  // ---------------------------------------------------------------------------
  // Fold onto the first octant
  // ---------------------------------------------------------------------------
  // Exponent k covers angles 0 to pi in steps of 2*pi/2048. Above 256 within a
  // quadrant the table is read at 512 - k with cosine and sine swapped.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      exponent_q <= '0;
      quadrant_q <= 1'b0;
      swap_q     <= 1'b0;
      index_q    <= '0;
    end else begin
      exponent_q <= exponent;
      quadrant_q <= exponent_q[9];
      swap_q     <= exponent_q[8] & (|exponent_q[7:0]);
      if (exponent_q[8] & (|exponent_q[7:0])) begin
        index_q <= 9'd0 - exponent_q[8:0];
      end else begin
        index_q <= exponent_q[8:0];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Table
  // ---------------------------------------------------------------------------
  fft_twiddle_rom u_rom (
    .index  (index_q),
    .cosine (cosine),
    .sine   (sine)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rom_quadrant_q <= 1'b0;
      rom_swap_q     <= 1'b0;
      rom_cosine_q   <= '0;
      rom_sine_q     <= '0;
    end else begin
      rom_quadrant_q <= quadrant_q;
      rom_swap_q     <= swap_q;
      rom_cosine_q   <= cosine;
      rom_sine_q     <= sine;
    end
  end

  // ---------------------------------------------------------------------------
  // Unfold to W = cos - j sin, conjugated for the inverse
  // ---------------------------------------------------------------------------
  // Signs are applied to the digits, so no negation is needed.
  always_comb begin
    if (rom_swap_q) begin
      octant_cosine = {2'b00, rom_sine_q};
      octant_sine   = {1'b0, rom_cosine_q};
    end else begin
      octant_cosine = {1'b0, rom_cosine_q};
      octant_sine   = {2'b00, rom_sine_q};
    end

    cosine_digits = booth_digits(octant_cosine);
    sine_digits   = booth_digits(octant_sine);

    if (rom_quadrant_q) begin
      real_digits           = sine_digits;
      imag_magnitude_digits = cosine_digits;
    end else begin
      real_digits           = cosine_digits;
      imag_magnitude_digits = sine_digits;
    end

    real_flip = rom_quadrant_q;
    imag_flip = ~inverse;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      {real_negate, real_single, real_double} <= '0;
      {imag_negate, imag_single, imag_double} <= '0;
    end else begin
      {real_negate, real_single, real_double} <= flip_digits(real_digits, real_flip);
      {imag_negate, imag_single, imag_double} <= flip_digits(imag_magnitude_digits, imag_flip);
    end
  end

endmodule
