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
  logic        take;

  demod_position u_position (
    .clk               (clk),
    .rst_n             (rst_n),
    .start             (start),
    .constellation     (constellation),
    .symbol_phase_high (symbol_phase[1]),
    .take              (take),
    .out_valid         (position_valid),
    .out_address       (position_address),
    .out_grid_index    (position_grid_index),
    .out_grid_offset   (position_grid_offset),
    .out_bit           (position_bit),
    .out_first         (position_first),
    .out_last          (position_last)
  );

  // ---------------------------------------------------------------------------
  // Label write register and skid
  // ---------------------------------------------------------------------------
  // The write leaves a register, and a second register takes the next bit
  // while the buffers refuse, so that label_write_ready reaches no further
  // than these two registers.
  logic                   skid_valid;
  logic [10:0]            skid_address;
  logic [LABEL_WIDTH-1:0] skid_mask;
  logic [LABEL_WIDTH-1:0] skid_bits;
  logic                   skid_last;
  logic                   write_last;
  logic                   written;
  logic                   output_free;
  logic [LABEL_WIDTH-1:0] take_mask;
  logic [LABEL_WIDTH-1:0] take_bits;

  assign in_ready     = position_valid && !skid_valid;
  assign take         = in_valid && in_ready;
  assign take_mask    = LABEL_WIDTH'(1) << position_bit;
  assign take_bits    = LABEL_WIDTH'(in_bit) << position_bit;
  assign written      = label_write_enable && label_write_ready;
  assign output_free  = !label_write_enable || label_write_ready;
  assign last_written = written && write_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      label_write_enable  <= 1'b0;
      label_write_address <= '0;
      label_write_mask    <= '0;
      label_write_bits    <= '0;
      write_last          <= 1'b0;
      skid_valid          <= 1'b0;
      skid_address        <= '0;
      skid_mask           <= '0;
      skid_bits           <= '0;
      skid_last           <= 1'b0;
    end else begin
      if (output_free) begin
        if (skid_valid) begin
          label_write_enable  <= 1'b1;
          label_write_address <= skid_address;
          label_write_mask    <= skid_mask;
          label_write_bits    <= skid_bits;
          write_last          <= skid_last;
          skid_valid          <= 1'b0;
        end else if (take) begin
          label_write_enable  <= 1'b1;
          label_write_address <= position_address;
          label_write_mask    <= take_mask;
          label_write_bits    <= take_bits;
          write_last          <= position_last;
        end else begin
          label_write_enable <= 1'b0;
        end
      end else if (take) begin
        skid_valid   <= 1'b1;
        skid_address <= position_address;
        skid_mask    <= take_mask;
        skid_bits    <= take_bits;
        skid_last    <= position_last;
      end
    end
  end

endmodule
