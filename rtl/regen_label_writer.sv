// =============================================================================
// regen_label_writer.sv    Bit-masked label writes of regenerated bits
// =============================================================================

module regen_label_writer
  import richmond_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   start,
  input  logic [1:0]             constellation,
  input  logic [1:0]             symbol_phase,
  input  logic                   in_valid,
  output logic                   in_ready,
  input  logic                   in_bit,
  output logic                   label_write_enable,
  output logic [10:0]            label_write_address,
  output logic [LABEL_WIDTH-1:0] label_write_mask,
  output logic [LABEL_WIDTH-1:0] label_write_bits,
  input  logic                   label_write_ready,
  output logic                   last_written
);

  // ---------------------------------------------------------------------------
  // Second copy of the data pass's position generator
  // ---------------------------------------------------------------------------
  // It walks the same coded-bit order as the demodulator, so each regenerated
  // bit goes back to the carrier and label bit its soft value came from.
  logic        position_valid;
  logic [10:0] position_address;
  logic [2:0]  position_bit;
  logic        position_last;
  logic        position_first;
  logic [9:0]  position_grid_index;
  logic [1:0]  position_grid_offset;
  logic        write;

  demod_position u_position (
    .clk               (clk),
    .rst_n             (rst_n),
    .start             (start),
    .constellation     (constellation),
    .symbol_phase_high (symbol_phase[1]),
    .take              (write),
    .out_valid         (position_valid),
    .out_address       (position_address),
    .out_grid_index    (position_grid_index),
    .out_grid_offset   (position_grid_offset),
    .out_bit           (position_bit),
    .out_first         (position_first),
    .out_last          (position_last)
  );

  // ---------------------------------------------------------------------------
  // Label write
  // ---------------------------------------------------------------------------
  assign label_write_enable  = in_valid && position_valid;
  assign label_write_address = position_address;
  assign label_write_mask    = LABEL_WIDTH'(1) << position_bit;
  assign label_write_bits    = LABEL_WIDTH'(in_bit) << position_bit;
  assign write               = label_write_enable && label_write_ready;
  assign in_ready            = write;
  assign last_written        = write && position_last;

endmodule
