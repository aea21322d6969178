// =============================================================================
// demod_carrier_pass.sv    DVB-T data pass and DAB carrier pass
// =============================================================================

module demod_carrier_pass
  import richmond_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   dab_mode,
  input  logic [1:0]             constellation,
  input  logic [1:0]             symbol_phase,
  input  logic [2:0]             gain_exponent,
  input  logic                   cancel,
  input  logic                   data_start,
  input  logic                   dqpsk_start,
  input  logic                   dqpsk_reference,
  input  logic                   dqpsk_parity,
  input  logic                   dqpsk_contributes,
  output logic                   dqpsk_done,

  output logic                   read_enable,
  output logic [10:0]            read_address,
  input  logic [31:0]            read_data,

  output logic                   channel_enable,
  output logic                   channel_write,
  output logic [8:0]             channel_address,
  output logic [63:0]            channel_write_data,
  output logic [63:0]            channel_write_mask,
  input  logic [63:0]            channel_read_data,

  output logic                   soft_valid,
  input  logic                   soft_ready,
  output logic signed [4:0]      soft_value,
  output logic                   soft_first,
  output logic                   soft_last,

  output logic                   label_write_enable,
  output logic [10:0]            label_write_address,
  output logic [LABEL_WIDTH-1:0] label_write_mask,
  output logic [LABEL_WIDTH-1:0] label_write_bits,
  input  logic                   label_write_ready
);

  localparam int FIFO_DEPTH = 13;
  localparam int TAG_STAGES = READ_LATENCY + 2;
  localparam int LAST_TAG   = TAG_STAGES - 1;

  // ---------------------------------------------------------------------------
  // Output FIFO and issue credit
  // ---------------------------------------------------------------------------
  // Buffer and channel reads cannot stall, so a read is issued only when the
  // FIFO has room for every result still in flight. Thirteen entries cover the
  // eleven cycles from read to FIFO and the pop, so the pass can issue every
  // cycle. The output register behind the FIFO is not counted.
  logic [6:0]  fifo_entry [FIFO_DEPTH];
  logic [3:0]  fifo_read_pointer;
  logic [3:0]  fifo_write_pointer;
  logic [3:0]  fifo_count;
  logic [3:0]  in_flight;
  logic        fifo_push;
  logic        fifo_pop;
  logic [6:0]  fifo_push_data;
  logic [6:0]  fifo_head;
  logic        issue;
  logic        result_issue;
  logic [4:0]  committed;

  assign committed = 5'(fifo_count) + 5'(in_flight);
  assign fifo_head = fifo_entry[fifo_read_pointer];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_read_pointer  <= '0;
      fifo_write_pointer <= '0;
      fifo_count         <= '0;
      in_flight          <= '0;
      for (int n = 0; n < FIFO_DEPTH; n++) begin
        fifo_entry[n] <= '0;
      end
    end else if (cancel) begin
      fifo_read_pointer  <= '0;
      fifo_write_pointer <= '0;
      fifo_count         <= '0;
      in_flight          <= '0;
    end else begin
      if (fifo_push) begin
        fifo_entry[fifo_write_pointer] <= fifo_push_data;
        fifo_write_pointer             <= fifo_write_pointer == 4'(FIFO_DEPTH - 1) ? 4'd0 : fifo_write_pointer + 4'd1;
      end
      if (fifo_pop) begin
        fifo_read_pointer <= fifo_read_pointer == 4'(FIFO_DEPTH - 1) ? 4'd0 : fifo_read_pointer + 4'd1;
      end
      fifo_count <= fifo_count + 4'(fifo_push) - 4'(fifo_pop);
      in_flight  <= in_flight + 4'(result_issue) - 4'(fifo_push);
    end
  end

  // ---------------------------------------------------------------------------
  // DVB-T: coded bits in deinterleaved order
  // ---------------------------------------------------------------------------
  logic        position_valid;
  logic [10:0] position_address;
  logic [9:0]  position_grid_index;
  logic [1:0]  position_grid_offset;
  logic [2:0]  position_bit;
  logic        position_first;
  logic        position_last;
  logic        data_issue;

  demod_position u_position (
    .clk               (clk),
    .rst_n             (rst_n),
    .start             (data_start),
    .constellation     (constellation),
    .symbol_phase_high (symbol_phase[1]),
    .take              (data_issue),
    .out_valid         (position_valid),
    .out_address       (position_address),
    .out_grid_index    (position_grid_index),
    .out_grid_offset   (position_grid_offset),
    .out_bit           (position_bit),
    .out_first         (position_first),
    .out_last          (position_last)
  );

  logic data_running;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data_running <= 1'b0;
    end else if (cancel) begin
      data_running <= 1'b0;
    end else if (data_start) begin
      data_running <= 1'b1;
    end else if (data_issue && position_last) begin
      data_running <= 1'b0;
    end
  end

  assign data_issue = data_running && position_valid && committed < 5'(FIFO_DEPTH);

  // ---------------------------------------------------------------------------
  // DAB: carriers in natural order, three to a channel word
  // ---------------------------------------------------------------------------
  logic        dab_running;
  logic        pending_write;
  logic        write_waiting;
  logic        write_now;
  logic [8:0]  write_group;
  logic [8:0]  group;
  logic [1:0]  group_carrier;
  logic        dab_imaginary;
  logic        group_active;
  logic        group_start;
  logic        dab_issue;
  logic [10:0] dab_index;
  logic [10:0] dab_address;
  logic        dab_walk_done;
  logic        dab_finished;

  logic label_held;

  assign dab_finished = dab_running && dab_walk_done && !group_active && in_flight == 4'd0
                     && fifo_count == 4'd0 && !label_held && !pending_write && !cancel;
  assign group_start = dab_running && !group_active && !dab_walk_done
                    && committed <= 5'(FIFO_DEPTH - 3);
  assign dab_issue   = group_start || group_active;
  assign dab_index   = {group, 2'b00} - {2'b00, group} + 11'(group_carrier);

  // Carrier k = index - 768 below the centre and index - 767 above it, bin k mod
  // 2048, buffer address the bit-reversed bin
  function automatic logic [10:0] dab_buffer_address(input logic [10:0] index);
    logic [10:0] bin;
    bin = index < 11'd768 ? index + 11'd1280 : index - 11'd767;
    for (int n = 0; n < 11; n++) begin
      dab_buffer_address[n] = bin[10 - n];
    end
  endfunction

  assign dab_address = dab_buffer_address(dab_index);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dab_running   <= 1'b0;
      group         <= '0;
      group_carrier <= '0;
      dab_imaginary <= 1'b0;
      group_active  <= 1'b0;
      dab_walk_done <= 1'b0;
    end else if (cancel || dab_finished) begin
      dab_running  <= 1'b0;
      group_active <= 1'b0;
    end else begin
      if (dqpsk_start) begin
        dab_running   <= 1'b1;
        group         <= '0;
        group_carrier <= '0;
        dab_imaginary <= 1'b0;
        group_active  <= 1'b0;
        dab_walk_done <= 1'b0;
      end else if (dab_issue) begin
        // Each carrier is issued twice, for the real and imaginary part of D
        dab_imaginary <= !dab_imaginary;
        group_active  <= !(group_carrier == 2'd2 && dab_imaginary);
        if (dab_imaginary) begin
          group_carrier <= group_carrier == 2'd2 ? 2'd0 : group_carrier + 2'd1;
        end
        if (group_carrier == 2'd2 && dab_imaginary) begin
          group         <= group + 9'd1;
          dab_walk_done <= group == 9'd511;
        end
      end
    end
  end

  assign issue        = data_issue || dab_issue;
  assign result_issue = data_issue || dab_issue && dab_imaginary;

  // ---------------------------------------------------------------------------
  // Reads
  // ---------------------------------------------------------------------------
  logic        memory_enable;
  logic [8:0]  memory_address;

  always_comb begin
    read_enable    = issue;
    read_address   = dab_running ? dab_address : position_address;
    memory_enable  = data_issue || group_start;
    memory_address = dab_running ? group : position_grid_index[9:1];
  end

  // Buffer data comes two cycles later than channel data, because the buffer
  // request and its data are registered at the demodulator boundary. Channel
  // reads are delayed by the same two cycles. DAB write-backs come from the
  // slicer long after the read of their word and take the port directly.
  logic        delay_enable [2];
  logic [8:0]  delay_address [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int n = 0; n < 2; n++) begin
        delay_enable[n]  <= 1'b0;
        delay_address[n] <= '0;
      end
    end else begin
      delay_enable[0]  <= memory_enable;
      delay_address[0] <= memory_address;
      delay_enable[1]  <= delay_enable[0];
      delay_address[1] <= delay_address[0];
    end
  end

  logic [19:0] write_entry;
  logic [1:0]  write_position;

  always_comb begin
    channel_enable     = delay_enable[1] || write_now;
    channel_write      = write_now;
    channel_address    = write_now ? write_group : delay_address[1];
    channel_write_data = {4'd0, write_entry, write_entry, write_entry};
    channel_write_mask = {4'd0, 60'hfffff << (20 * write_position)};
  end

  // ---------------------------------------------------------------------------
  // Request tags, to the registered data
  // ---------------------------------------------------------------------------
  logic [9:0]        request_tag;
  logic [9:0]        tag_delay [TAG_STAGES];
  logic [LAST_TAG:0] valid_delay;

  // {imaginary, entry, offset, tag}
  assign request_tag = dab_running
                     ? {dab_imaginary, group_carrier, 2'b00, 2'b00, dab_imaginary, group_carrier}
                     : {position_bit[0], 1'b0, position_grid_index[0], position_grid_offset,
                        position_last, position_first, position_bit};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_delay <= '0;
      for (int n = 0; n < TAG_STAGES; n++) begin
        tag_delay[n] <= '0;
      end
    end else begin
      valid_delay  <= {valid_delay[LAST_TAG-1:0], issue && !cancel};
      tag_delay[0] <= request_tag;
      for (int n = 1; n < TAG_STAGES; n++) begin
        tag_delay[n] <= tag_delay[n-1];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Equalizer, soft demapper and quarter-turn slicer
  // ---------------------------------------------------------------------------
  logic               equalized_valid;
  logic signed [16:0] sum_a;
  logic signed [16:0] sum_b;
  logic [4:0]         equalized_tag;

  demod_equalizer u_equalizer (
    .clk             (clk),
    .rst_n           (rst_n),
    .in_valid        (valid_delay[LAST_TAG]),
    .in_dab          (dab_running),
    .in_imaginary    (tag_delay[LAST_TAG][9]),
    .in_word         (read_data),
    .in_channel      (channel_read_data),
    .in_entry        (tag_delay[LAST_TAG][8:7]),
    .in_offset       (tag_delay[LAST_TAG][6:5]),
    .gain_exponent   (gain_exponent),
    .in_tag          (tag_delay[LAST_TAG][4:0]),
    .out_valid       (equalized_valid),
    .out_sum_a       (sum_a),
    .out_sum_b       (sum_b),
    .out_tag         (equalized_tag)
  );

  logic              soft_out_valid;
  logic signed [4:0] soft_out;
  logic              soft_out_first;
  logic              soft_out_last;

  demod_soft_demapper u_soft_demapper (
    .clk           (clk),
    .rst_n         (rst_n),
    .constellation (constellation),
    .in_valid      (equalized_valid && !dab_running),
    .in_component  (sum_a),
    .in_power      (sum_b),
    .in_bit        (equalized_tag[2:0]),
    .in_first      (equalized_tag[3]),
    .in_last       (equalized_tag[4]),
    .out_valid     (soft_out_valid),
    .out_soft      (soft_out),
    .out_first     (soft_out_first),
    .out_last      (soft_out_last)
  );

  // Entry V = sat10(C >> e) of the carrier, taken from the buffer word beside
  // the equalizer and held until the imaginary part of D leaves it
  localparam int ENTRY_STAGES = 4;

  function automatic logic [9:0] saturate_10(input logic signed [12:0] value);
    if (value > 13'sd511) begin
      return 10'h1ff;
    end else if (value < -13'sd512) begin
      return 10'h200;
    end else begin
      return value[9:0];
    end
  endfunction

  logic signed [12:0] word_i;
  logic signed [12:0] word_q;
  logic [19:0]        entry_delay [ENTRY_STAGES];

  assign word_i = read_data[I_MSB:I_LSB];
  assign word_q = read_data[Q_MSB:Q_LSB];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int n = 0; n < ENTRY_STAGES; n++) begin
        entry_delay[n] <= '0;
      end
    end else begin
      entry_delay[0] <= {saturate_10(word_i >>> gain_exponent), saturate_10(word_q >>> gain_exponent)};
      for (int n = 1; n < ENTRY_STAGES; n++) begin
        entry_delay[n] <= entry_delay[n-1];
      end
    end
  end

  logic       dqpsk_out_valid;
  logic [2:0] dqpsk_label;

  // The real part of D arrives one request before the imaginary part
  logic real_negative;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      real_negative <= 1'b0;
    end else if (equalized_valid && !equalized_tag[2]) begin
      real_negative <= sum_a[16];
    end
  end

  demod_dqpsk u_dqpsk (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .start                 (dqpsk_start),
    .reference             (dqpsk_reference),
    .parity                (dqpsk_parity),
    .contributes           (dqpsk_contributes),
    .in_valid              (equalized_valid && dab_running && equalized_tag[2]),
    .in_real_negative      (real_negative),
    .in_imaginary_negative (sum_a[16]),
    .in_entry_i            (entry_delay[ENTRY_STAGES-1][19:10]),
    .in_entry_q            (entry_delay[ENTRY_STAGES-1][9:0]),
    .in_position           (equalized_tag[1:0]),
    .out_valid             (dqpsk_out_valid),
    .out_label             (dqpsk_label),
    .out_entry             (write_entry),
    .out_position          (write_position)
  );

  assign fifo_push      = (soft_out_valid || dqpsk_out_valid) && !cancel;
  assign fifo_push_data = dab_running ? {4'd0, dqpsk_label}
                                      : {soft_out_first, soft_out_last, soft_out};

  // ---------------------------------------------------------------------------
  // DAB channel memory write-back
  // ---------------------------------------------------------------------------
  // Each carrier's turned entry is written alone with a bit mask. A write that
  // meets a group's channel read waits one cycle, and the next entry arrives
  // two cycles after the last.
  assign write_waiting = dab_running && (dqpsk_out_valid || pending_write);
  assign write_now     = write_waiting && !delay_enable[1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_write <= 1'b0;
      write_group   <= '0;
    end else if (dqpsk_start || cancel) begin
      pending_write <= 1'b0;
      write_group   <= '0;
    end else begin
      pending_write <= write_waiting && !write_now;
      if (write_now && write_position == 2'd2) begin
        write_group <= write_group + 9'd1;
      end
    end
  end

  entry_not_lost : assert property (@(posedge clk) disable iff (!rst_n)
    !(dqpsk_out_valid && pending_write));

  // ---------------------------------------------------------------------------
  // DAB label address
  // ---------------------------------------------------------------------------
  // DAB labels leave the FIFO in carrier order, so their address is counted
  logic [10:0] label_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      label_index <= '0;
    end else if (dqpsk_start) begin
      label_index <= '0;
    end else if (dab_mode && fifo_pop) begin
      label_index <= label_index + 11'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Output register
  // ---------------------------------------------------------------------------
  // The FIFO head moves into the output register whenever it is empty or its
  // word is taken, so every output of the pass comes from a register.
  logic        soft_held;
  logic        output_free;
  logic [6:0]  output_word;
  logic [10:0] output_address;

  assign output_free = !(soft_held || label_held) || (soft_held && soft_ready)
                    || (label_held && label_write_ready);
  assign fifo_pop    = fifo_count != 4'd0 && output_free;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      soft_held      <= 1'b0;
      label_held     <= 1'b0;
      output_word    <= '0;
      output_address <= '0;
    end else if (cancel) begin
      soft_held      <= 1'b0;
      label_held     <= 1'b0;
    end else if (output_free) begin
      soft_held      <= fifo_count != 4'd0 && !dab_mode;
      label_held     <= fifo_count != 4'd0 && dab_mode;
      output_word    <= fifo_head;
      output_address <= dab_buffer_address(label_index);
    end
  end

  assign soft_valid          = soft_held;
  assign soft_value          = output_word[4:0];
  assign soft_last           = output_word[5];
  assign soft_first          = output_word[6];
  assign label_write_enable  = label_held;
  assign label_write_address = output_address;
  assign label_write_mask    = 6'b000111;
  assign label_write_bits    = {3'b000, output_word[2:0]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dqpsk_done <= 1'b0;
    end else begin
      dqpsk_done <= dab_finished;
    end
  end

endmodule
