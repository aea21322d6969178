// =============================================================================
// viterbi_decoder.sv    K=7 Viterbi decoder of the regenerator
// =============================================================================

module viterbi_decoder
  import viterbi_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_mode,
  input  logic              scan_en,
  input  logic              in_valid,
  output logic              in_ready,
  input  logic signed [3:0] in_soft0,
  input  logic signed [3:0] in_soft1,
  input  logic              in_last,
  output logic              out_valid,
  input  logic              out_ready,
  output logic              out_bit,
  output logic              out_last,
  output logic              out_first,
  output logic [5:0]        out_state,
  output logic              busy
);

  // ---------------------------------------------------------------------------
  // Input stage
  // ---------------------------------------------------------------------------
  logic                  running;
  logic                  accept;
  logic                  symbol_closing;
  logic [STEP_WIDTH-1:0] accepted_step;
  logic [STEP_WIDTH-1:0] oldest_step;
  logic [STEP_WIDTH-1:0] stored;
  logic [3:0][3:0]       metric;
  logic [3:0][3:0]       branch_metric;
  logic                  step_valid;
  logic                  step_last;
  logic                  search_valid;
  logic [5:0]            best_state;
  logic                  end_ready;
  logic                  end_take;

  // Input is refused while a symbol end waits for its best state, and while
  // the decision memory holds STORAGE steps that are not yet traced back.
  assign stored   = accepted_step - oldest_step;
  assign in_ready = running && !symbol_closing && (stored < STEP_WIDTH'(STORAGE));
  assign accept   = in_valid && in_ready;
  assign end_take = search_valid && end_ready;

  viterbi_branch_metric u_branch_metric (
    .soft0  (in_soft0),
    .soft1  (in_soft1),
    .metric (metric)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running        <= 1'b0;
      accepted_step  <= '0;
      symbol_closing <= 1'b0;
      branch_metric  <= '0;
      step_valid     <= 1'b0;
      step_last      <= 1'b0;
    end else begin
      running       <= 1'b1;
      branch_metric <= metric;
      step_valid    <= accept;
      step_last     <= accept && in_last;

      if (accept) begin
        accepted_step <= accepted_step + 1'b1;
      end

      if (accept && in_last) begin
        symbol_closing <= 1'b1;
      end else if (end_take) begin
        symbol_closing <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Path metrics
  // ---------------------------------------------------------------------------
  logic [63:0]      decision;
  logic [63:0][7:0] path_metric;

  viterbi_acs_array u_acs_array (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .step          (step_valid),
    .branch_metric (branch_metric),
    .decision      (decision),
    .path_metric   (path_metric)
  );

  viterbi_best_state u_best_state (
    .clk         (clk),
    .rst_n       (rst_n),
    .start       (step_valid && step_last),
    .accept      (end_take),
    .path_metric (path_metric),
    .valid       (search_valid),
    .best_state  (best_state)
  );

  // ---------------------------------------------------------------------------
  // Decision memory and traceback
  // ---------------------------------------------------------------------------
  logic [1:0]       memory_enable;
  logic [1:0]       memory_write;
  logic [1:0][7:0]  memory_address;
  logic [1:0][63:0] memory_read_data;
  logic             traceback_busy;

  viterbi_traceback u_traceback (
    .clk              (clk),
    .rst_n            (rst_n),
    .write_valid      (step_valid),
    .write_last       (step_last),
    .end_valid        (search_valid),
    .end_state        (best_state),
    .end_ready        (end_ready),
    .oldest_step      (oldest_step),
    .memory_enable    (memory_enable),
    .memory_write     (memory_write),
    .memory_address   (memory_address),
    .memory_read_data (memory_read_data),
    .out_valid        (out_valid),
    .out_ready        (out_ready),
    .out_bit          (out_bit),
    .out_last         (out_last),
    .out_first        (out_first),
    .out_state        (out_state),
    .busy             (traceback_busy)
  );

  // Decisions go straight from the compare outputs to both macros
  sram_1p_256x64 u_traceback0 (
    .clk          (clk),
    .scan_en      (scan_en),
    .enable       (memory_enable[0]),
    .write_enable (memory_write[0]),
    .address      (memory_address[0]),
    .write_data   (decision),
    .write_mask   ({64{1'b1}}),
    .read_data    (memory_read_data[0])
  );

  sram_1p_256x64 u_traceback1 (
    .clk          (clk),
    .scan_en      (scan_en),
    .enable       (memory_enable[1]),
    .write_enable (memory_write[1]),
    .address      (memory_address[1]),
    .write_data   (decision),
    .write_mask   ({64{1'b1}}),
    .read_data    (memory_read_data[1])
  );

  assign busy = step_valid || symbol_closing || traceback_busy;

endmodule
