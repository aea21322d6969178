// =============================================================================
// sample_fifo.sv    Asynchronous sample FIFO with re-arm
// =============================================================================

module sample_fifo
  import richmond_pkg::*;
(
  input  logic                      write_clk,
  input  logic                      write_rst_n,
  input  logic                      write_valid,
  input  logic [2*SAMPLE_WIDTH-1:0] write_data,
  input  logic                      read_clk,
  input  logic                      read_rst_n,
  input  logic                      read_request,
  output logic                      read_valid,
  output logic [2*SAMPLE_WIDTH-1:0] read_data,
  output logic                      read_rearm,
  output logic                      rearm_toggle
);

  localparam int DEPTH         = 8;
  localparam int ADDRESS_WIDTH = 3;
  localparam int POINTER_WIDTH = ADDRESS_WIDTH + 1;
  localparam int WORD_WIDTH    = 2 * SAMPLE_WIDTH;
  localparam int START_FILL    = 2;
  localparam int START_DROPS   = 6;

  function automatic logic [POINTER_WIDTH-1:0] to_gray(input logic [POINTER_WIDTH-1:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  function automatic logic [POINTER_WIDTH-1:0] to_binary(input logic [POINTER_WIDTH-1:0] gray);
    logic [POINTER_WIDTH-1:0] binary;
    binary[POINTER_WIDTH-1] = gray[POINTER_WIDTH-1];
    for (int bit_index = POINTER_WIDTH - 2; bit_index >= 0; bit_index--) begin
      binary[bit_index] = binary[bit_index+1] ^ gray[bit_index];
    end
    return binary;
  endfunction

  // Write side
  logic                     write_active_q;
  logic                     write_clear_q;
  logic                     write_enable_q;
  logic                     read_active_sync;
  logic                     read_idle_sync;
  logic [POINTER_WIDTH-1:0] read_gray_sync;
  logic [POINTER_WIDTH-1:0] read_binary_sync;
  logic [POINTER_WIDTH-1:0] write_binary_q;
  logic [POINTER_WIDTH-1:0] write_gray_q;
  logic [WORD_WIDTH-1:0]    memory_q [DEPTH];
  logic                     full;
  logic                     overflow_toggle_q;
  logic                     overflow_ack_sync;

  // Read side
  logic                     read_active_q;
  logic                     read_idle_q;
  logic                     write_active_sync;
  logic [POINTER_WIDTH-1:0] write_gray_sync;
  logic                     overflow_sync;
  logic                     write_active_late_q;
  logic [POINTER_WIDTH-1:0] write_gray_late_q;
  logic                     overflow_late_q;
  logic [POINTER_WIDTH-1:0] write_binary_late;
  logic [POINTER_WIDTH-1:0] read_binary_q;
  logic [POINTER_WIDTH-1:0] read_binary_next;
  logic [POINTER_WIDTH-1:0] read_gray_q;
  logic [POINTER_WIDTH-1:0] fill;
  logic [POINTER_WIDTH-1:0] fill_next;
  logic                     armed_q;
  logic                     armed_next;
  logic [2:0]               drops_q;
  logic [2:0]               drops_next;
  logic                     stale_q;
  logic                     stale_next;
  logic [POINTER_WIDTH-1:0] stale_end_q;
  logic                     stale;
  logic                     discard;
  logic                     request_q;
  logic                     overflow_seen_q;
  logic                     overflow_event;
  logic                     overflow_event_next;
  logic                     underflow_event;
  logic                     valid;
  logic                     valid_next;
  logic                     pop;
  logic                     rearm;
  logic                     rearm_toggle_q;
  logic                     read_valid_q;
  logic [WORD_WIDTH-1:0]    read_data_q;

  // ---------------------------------------------------------------------------
  // Crossings
  // ---------------------------------------------------------------------------
  sync_2ff u_read_active_sync (
    .clk      (write_clk),
    .rst_n    (write_rst_n),
    .data_in  (read_active_q),
    .data_out (read_active_sync)
  );

  sync_2ff u_read_idle_sync (
    .clk      (write_clk),
    .rst_n    (write_rst_n),
    .data_in  (read_idle_q),
    .data_out (read_idle_sync)
  );

  sync_2ff u_overflow_ack_sync (
    .clk      (write_clk),
    .rst_n    (write_rst_n),
    .data_in  (overflow_seen_q),
    .data_out (overflow_ack_sync)
  );

  sync_2ff u_write_active_sync (
    .clk      (read_clk),
    .rst_n    (read_rst_n),
    .data_in  (write_active_q),
    .data_out (write_active_sync)
  );

  sync_2ff u_overflow_sync (
    .clk      (read_clk),
    .rst_n    (read_rst_n),
    .data_in  (overflow_toggle_q),
    .data_out (overflow_sync)
  );

  for (genvar bit_index = 0; bit_index < POINTER_WIDTH; bit_index++) begin : g_pointer_sync
    sync_2ff u_read_pointer_sync (
      .clk      (write_clk),
      .rst_n    (write_rst_n),
      .data_in  (read_gray_q[bit_index]),
      .data_out (read_gray_sync[bit_index])
    );

    sync_2ff u_write_pointer_sync (
      .clk      (read_clk),
      .rst_n    (read_rst_n),
      .data_in  (write_gray_q[bit_index]),
      .data_out (write_gray_sync[bit_index])
    );
  end

  // ---------------------------------------------------------------------------
  // Write side
  // ---------------------------------------------------------------------------
  assign read_binary_sync = to_binary(read_gray_sync);
  assign full             = (write_binary_q ^ read_binary_sync) == POINTER_WIDTH'(DEPTH);

  // A write-side reset leaves the pointer and the memory alone, because the
  // read side can still take counted words until it sees write_active_q low.
  // Writes stop on the next write_clk edge, through write_enable_q, which has
  // no reset, so a reset close to an edge never leaves a word or a pointer
  // half written. The pointer returns to zero only once the read side reports
  // that it has seen the stop, and the writer starts one cycle after that, so
  // the read side never samples the pointer's jump.
  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_clear_q  <= 1'b0;
      write_active_q <= 1'b0;
    end else if (!read_active_sync) begin
      write_clear_q  <= 1'b0;
      write_active_q <= 1'b0;
    end else begin
      write_clear_q  <= !write_active_q && read_idle_sync;
      write_active_q <= write_active_q || write_clear_q;
    end
  end

  always_ff @(posedge write_clk) begin
    write_enable_q <= write_active_q;
  end

  always_ff @(posedge write_clk) begin
    if (write_enable_q) begin
      if (write_valid && !full) begin
        write_binary_q <= write_binary_q + 1'b1;
        write_gray_q   <= to_gray(write_binary_q + 1'b1);
      end
    end else if (!write_active_q && read_idle_sync) begin
      write_binary_q <= '0;
      write_gray_q   <= '0;
    end
  end

  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      overflow_toggle_q <= 1'b0;
    end else if (write_enable_q && write_valid && full && overflow_toggle_q == overflow_ack_sync) begin
      overflow_toggle_q <= ~overflow_toggle_q;
    end
  end

  always_ff @(posedge write_clk) begin
    if (write_enable_q && write_valid && !full) begin
      memory_q[write_binary_q[ADDRESS_WIDTH-1:0]] <= write_data;
    end
  end

  // ---------------------------------------------------------------------------
  // Read side
  // ---------------------------------------------------------------------------
  // The read side works on a third register behind each synchroniser. The
  // synchroniser outputs then give the next state of these registers, so
  // read_valid and read_data can be registered without adding a cycle to
  // the handshake.
  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      write_active_late_q <= 1'b0;
      write_gray_late_q   <= '0;
      overflow_late_q     <= 1'b0;
    end else begin
      write_active_late_q <= write_active_sync;
      write_gray_late_q   <= write_gray_sync;
      overflow_late_q     <= overflow_sync;
    end
  end

  assign write_binary_late = to_binary(write_gray_late_q);
  assign fill              = write_binary_late - read_binary_q;
  assign overflow_event    = overflow_late_q ^ overflow_seen_q;

  // A request that rises on an empty FIFO is an underflow. A request held
  // high waits for the next word instead, so the input FIFO never underflows.
  assign underflow_event = read_request && !request_q && fill == '0;

  assign valid = armed_q && fill != '0 && write_active_late_q && !overflow_event;
  assign pop   = read_valid_q && read_request;
  assign rearm = armed_q && (!write_active_late_q || overflow_event || underflow_event);

  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_active_q   <= 1'b0;
      read_idle_q     <= 1'b0;
      request_q       <= 1'b0;
      overflow_seen_q <= 1'b0;
    end else begin
      read_active_q   <= 1'b1;
      read_idle_q     <= !write_active_late_q;
      request_q       <= read_request;
      overflow_seen_q <= overflow_late_q;
    end
  end

  // Re-arm: drop every word counted when the re-arm began, then drop more
  // until exactly START_FILL are held and START_DROPS have been dropped. The
  // words held at a re-arm were written before the event that caused it. The
  // drops let the writer's own start-up bunching pass, which would otherwise
  // leave one extra word in the FIFO.
  assign stale   = stale_q && read_binary_q != stale_end_q;
  assign discard = !armed_q && (stale || fill > POINTER_WIDTH'(START_FILL));

  always_comb begin
    read_binary_next = read_binary_q;
    armed_next       = armed_q;
    drops_next       = drops_q;
    stale_next       = stale;
    if (!write_active_late_q) begin
      read_binary_next = '0;
      armed_next       = 1'b0;
      drops_next       = '0;
      stale_next       = 1'b0;
    end else if (rearm) begin
      armed_next = 1'b0;
      drops_next = '0;
      stale_next = 1'b1;
    end else if (pop || discard) begin
      read_binary_next = read_binary_q + 1'b1;
      if (discard && drops_q != 3'(START_DROPS)) begin
        drops_next = drops_q + 1'b1;
      end
    end else if (!armed_q && fill == POINTER_WIDTH'(START_FILL) && drops_q == 3'(START_DROPS) && !overflow_event) begin
      armed_next = 1'b1;
    end
  end

  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_binary_q <= '0;
      read_gray_q   <= '0;
      armed_q       <= 1'b0;
      drops_q       <= '0;
      stale_q       <= 1'b0;
      stale_end_q   <= '0;
    end else begin
      read_binary_q <= read_binary_next;
      read_gray_q   <= to_gray(read_binary_next);
      armed_q       <= armed_next;
      drops_q       <= drops_next;
      stale_q       <= stale_next;
      if (rearm) begin
        stale_end_q <= write_binary_late;
      end
    end
  end

  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      rearm_toggle_q <= 1'b0;
    end else if (!read_active_q || rearm) begin
      rearm_toggle_q <= ~rearm_toggle_q;
    end
  end

  // ---------------------------------------------------------------------------
  // Output registers
  // ---------------------------------------------------------------------------
  // A word counted in write_gray_sync was written at least two read cycles
  // earlier, so the memory word is stable when it is registered here. Only
  // such a word is loaded, and zero otherwise, because the memory has no
  // reset.
  assign fill_next           = to_binary(write_gray_sync) - read_binary_next;
  assign overflow_event_next = overflow_sync ^ overflow_late_q;
  assign valid_next          = armed_next && fill_next != '0 && write_active_sync && !overflow_event_next;

  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_valid_q <= 1'b0;
      read_data_q  <= '0;
    end else begin
      read_valid_q <= valid_next;
      if (pop || !read_valid_q) begin
        read_data_q <= valid_next ? memory_q[read_binary_next[ADDRESS_WIDTH-1:0]] : '0;
      end
    end
  end

  assign read_valid   = read_valid_q;
  assign read_data    = read_data_q;
  assign read_rearm   = rearm;
  assign rearm_toggle = rearm_toggle_q;

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------
  // read_valid_q must match the state it was computed ahead of
  assert property (@(posedge read_clk) disable iff (!read_rst_n) read_valid_q == valid);

endmodule
