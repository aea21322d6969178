// =============================================================================
// viterbi_reorder.sv    Puts traced-back chunks into step order
// =============================================================================

module viterbi_reorder
  import viterbi_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        chunk_valid,
  input  logic        chunk_bottom,
  input  logic [63:0] chunk_data,
  input  logic [6:0]  chunk_length,
  input  logic        chunk_last,
  output logic        push_ready,
  output logic        bottom_ready,
  output logic        out_valid,
  input  logic        out_ready,
  output logic        out_bit,
  output logic        out_last,
  output logic        busy
);

  localparam int STASH_BITS = $clog2(STASH + 1);

  // ---------------------------------------------------------------------------
  // Stash of upper chunks, last in first out
  // ---------------------------------------------------------------------------
  logic [STASH-1:0][63:0] stash_data;
  logic [STASH-1:0][6:0]  stash_length;
  logic [STASH-1:0]       stash_last;
  logic [STASH_BITS-1:0]  stash_count;
  logic                   stash_open;
  logic                   stash_held;

  logic [63:0] out_data;
  logic [6:0]  out_length;
  logic        out_flag;

  logic        load_bottom;
  logic        pop;
  logic        push;
  logic        shift;

  // A pass's upper chunks wait here until its bottom chunk has reached the
  // output. Once open, the stash only drains, so that two passes never mix.
  assign stash_held   = stash_open && (stash_count != '0);
  assign push_ready   = (stash_count < STASH_BITS'(STASH)) && !stash_held;
  assign bottom_ready = (out_length == 7'd0) && !stash_held;

  assign load_bottom = chunk_valid && chunk_bottom;
  assign push        = chunk_valid && !chunk_bottom;
  assign pop         = (out_length == 7'd0) && stash_held;
  assign shift       = out_valid && out_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stash_data   <= '0;
      stash_length <= '0;
      stash_last   <= '0;
      stash_count  <= '0;
      stash_open   <= 1'b0;
    end else begin
      if (push) begin
        stash_data[0]   <= chunk_data;
        stash_length[0] <= chunk_length;
        stash_last[0]   <= chunk_last;
        for (int entry = 1; entry < STASH; entry++) begin
          stash_data[entry]   <= stash_data[entry-1];
          stash_length[entry] <= stash_length[entry-1];
          stash_last[entry]   <= stash_last[entry-1];
        end
        stash_count <= stash_count + 1'b1;
      end else if (pop) begin
        for (int entry = 0; entry < STASH - 1; entry++) begin
          stash_data[entry]   <= stash_data[entry+1];
          stash_length[entry] <= stash_length[entry+1];
          stash_last[entry]   <= stash_last[entry+1];
        end
        stash_count <= stash_count - 1'b1;
      end

      if (push && (stash_count == '0)) begin
        stash_open <= 1'b0;
      end else if (load_bottom) begin
        stash_open <= 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Output shifter
  // ---------------------------------------------------------------------------
  assign out_valid = (out_length != 7'd0);
  assign out_bit   = out_data[0];
  assign out_last  = out_flag && (out_length == 7'd1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_data   <= 64'd0;
      out_length <= 7'd0;
      out_flag   <= 1'b0;
    end else if (load_bottom) begin
      out_data   <= chunk_data;
      out_length <= chunk_length;
      out_flag   <= chunk_last;
    end else if (pop) begin
      out_data   <= stash_data[0];
      out_length <= stash_length[0];
      out_flag   <= stash_last[0];
    end else if (shift) begin
      out_data   <= out_data >> 1;
      out_length <= out_length - 7'd1;
    end
  end

  assign busy = out_valid || (stash_count != '0);

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------
  assert property (@(posedge clk) disable iff (!rst_n) !push || push_ready);
  assert property (@(posedge clk) disable iff (!rst_n) !load_bottom || bottom_ready);

endmodule
