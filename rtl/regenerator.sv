// =============================================================================
// regenerator.sv    Decoder and DVB-T replica label writer
// =============================================================================

module regenerator
  import richmond_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_mode,
  input  logic                   scan_en,
  input  logic [1:0]             constellation,
  input  logic [2:0]             code_rate,
  input  logic [1:0]             symbol_phase,
  input  logic                   soft_valid,
  output logic                   soft_ready,
  input  logic signed [4:0]      soft_value,
  input  logic                   soft_first,
  input  logic                   soft_last,
  output logic                   label_write_enable,
  output logic [10:0]            label_write_address,
  output logic [LABEL_WIDTH-1:0] label_write_mask,
  output logic [LABEL_WIDTH-1:0] label_write_bits,
  input  logic                   label_write_ready,
  output logic                   busy,
  output logic                   done
);

  // ---------------------------------------------------------------------------
  // Depuncture
  // ---------------------------------------------------------------------------
  logic              pair_valid;
  logic              pair_ready;
  logic signed [3:0] pair_soft0;
  logic signed [3:0] pair_soft1;
  logic              pair_last;

  regen_depuncture u_depuncture (
    .clk       (clk),
    .rst_n     (rst_n),
    .code_rate (code_rate),
    .in_valid  (soft_valid),
    .in_ready  (soft_ready),
    .in_soft   (soft_value),
    .in_first  (soft_first),
    .in_last   (soft_last),
    .out_valid (pair_valid),
    .out_ready (pair_ready),
    .out_soft0 (pair_soft0),
    .out_soft1 (pair_soft1),
    .out_last  (pair_last)
  );

  // ---------------------------------------------------------------------------
  // Viterbi decoder
  // ---------------------------------------------------------------------------
  logic       decoded_valid;
  logic       decoded_ready;
  logic       decoded_bit;
  logic       decoded_last;
  logic       decoded_first;
  logic [5:0] decoded_state;
  logic       decoder_busy;

  viterbi_decoder u_viterbi_decoder (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .in_valid  (pair_valid),
    .in_ready  (pair_ready),
    .in_soft0  (pair_soft0),
    .in_soft1  (pair_soft1),
    .in_last   (pair_last),
    .out_valid (decoded_valid),
    .out_ready (decoded_ready),
    .out_bit   (decoded_bit),
    .out_last  (decoded_last),
    .out_first (decoded_first),
    .out_state (decoded_state),
    .busy      (decoder_busy)
  );

  // ---------------------------------------------------------------------------
  // Re-encoder and re-puncture
  // ---------------------------------------------------------------------------
  logic coded_valid;
  logic coded_ready;
  logic coded_bit;

  regen_encoder u_encoder (
    .clk       (clk),
    .rst_n     (rst_n),
    .code_rate (code_rate),
    .in_valid  (decoded_valid),
    .in_ready  (decoded_ready),
    .in_bit    (decoded_bit),
    .in_last   (decoded_last),
    .in_first  (decoded_first),
    .in_state  (decoded_state),
    .out_valid (coded_valid),
    .out_ready (coded_ready),
    .out_bit   (coded_bit)
  );

  // ---------------------------------------------------------------------------
  // Re-interleave, re-map and label writes
  // ---------------------------------------------------------------------------
  logic symbol_start;
  logic last_written;
  logic active;

  assign symbol_start = soft_valid && soft_ready && soft_first;

  regen_label_writer u_label_writer (
    .clk                 (clk),
    .rst_n               (rst_n),
    .start               (symbol_start),
    .constellation       (constellation),
    .symbol_phase        (symbol_phase),
    .in_valid            (coded_valid),
    .in_ready            (coded_ready),
    .in_bit              (coded_bit),
    .label_write_enable  (label_write_enable),
    .label_write_address (label_write_address),
    .label_write_mask    (label_write_mask),
    .label_write_bits    (label_write_bits),
    .label_write_ready   (label_write_ready),
    .last_written        (last_written)
  );

  // ---------------------------------------------------------------------------
  // Completion
  // ---------------------------------------------------------------------------
  // busy covers the cycle in which done is high, so the gated clock returns
  // done to zero before it stops.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      done   <= 1'b0;
    end else begin
      done <= last_written;
      if (last_written) begin
        active <= 1'b0;
      end else if (soft_valid) begin
        active <= 1'b1;
      end
    end
  end

  assign busy = active || done || decoder_busy;

endmodule
