// =============================================================================
// symbol_buffers.sv    Three rotating symbol buffers and their crossbar
// =============================================================================

module symbol_buffers
  import richmond_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic [1:0]             rotation,
  input  logic                   fft_target,
  input  logic                   capture_read_enable,
  input  logic [10:0]            capture_read_address,
  output logic [31:0]            capture_read_data,
  input  logic                   capture_write_enable,
  input  logic [10:0]            capture_write_address,
  input  logic [31:0]            capture_write_data,
  input  logic                   fft_read_enable,
  input  logic [10:0]            fft_read_address_a,
  input  logic [10:0]            fft_read_address_b,
  output logic [31:0]            fft_read_data_a,
  output logic [31:0]            fft_read_data_b,
  input  logic                   fft_write_enable,
  input  logic [10:0]            fft_write_address_a,
  input  logic [10:0]            fft_write_address_b,
  input  logic [31:0]            fft_write_data_a,
  input  logic [31:0]            fft_write_data_b,
  input  logic                   demod_read_enable,
  input  logic [10:0]            demod_read_address,
  output logic [31:0]            demod_read_data,
  input  logic                   label_write_enable,
  input  logic [10:0]            label_write_address,
  input  logic [LABEL_WIDTH-1:0] label_write_mask,
  input  logic [LABEL_WIDTH-1:0] label_write_bits,
  output logic                   label_write_ready,
  input  logic                   adapt_read_enable,
  input  logic [10:0]            adapt_read_address,
  output logic [31:0]            adapt_read_data,
  input  logic                   adapt_write_enable,
  input  logic [10:0]            adapt_write_address,
  input  logic [31:0]            adapt_write_data
);

  localparam int BUFFERS  = 3;
  localparam int BANKS    = 2;
  localparam int IQ_WIDTH = 2 * BUFFER_WIDTH;

  // ---------------------------------------------------------------------------
  // Roles
  // ---------------------------------------------------------------------------
  logic [BUFFERS-1:0] capture_role;
  logic [BUFFERS-1:0] demod_role;
  logic [BUFFERS-1:0] adapt_role;
  logic [BUFFERS-1:0] fft_role;

  always_comb begin
    for (int buffer = 0; buffer < BUFFERS; buffer++) begin
      capture_role[buffer] = (rotation == 2'(buffer));
      demod_role[buffer]   = (rotation == 2'((buffer + 1) % BUFFERS));
      adapt_role[buffer]   = (rotation == 2'((buffer + 2) % BUFFERS));
    end
    fft_role = fft_target ? adapt_role : demod_role;
  end

  // ---------------------------------------------------------------------------
  // Label write queue
  // ---------------------------------------------------------------------------
  // Label writes wait in a two-entry queue and go to the write port from its
  // head, so that the collision check compares registers only. The head is
  // held while the macro's read pins show its row, while another client holds
  // the write pins, or while the engine works on the demodulate buffer. The
  // queue is empty and label_write_ready low while rst_n is low.
  localparam int MACROS = BUFFERS * BANKS;

  logic                   label_accept;
  logic [MACROS-1:0]      label_target;
  logic [MACROS-1:0]      label_issue;
  logic                   head_free;

  logic                   head_valid;
  logic [MACROS-1:0]      head_macro;
  logic [9:0]             head_row;
  logic [LABEL_WIDTH-1:0] head_mask;
  logic [LABEL_WIDTH-1:0] head_bits;

  logic                   spare_valid;
  logic [MACROS-1:0]      spare_macro;
  logic [9:0]             spare_row;
  logic [LABEL_WIDTH-1:0] spare_mask;
  logic [LABEL_WIDTH-1:0] spare_bits;

  logic                   fft_on_demod;
  logic                   fft_on_demod_q;

  assign fft_on_demod = (fft_read_enable | fft_write_enable) & ~fft_target;
  assign label_accept = label_write_enable & label_write_ready;
  assign head_free    = ~head_valid | (|label_issue);

  always_comb begin
    for (int macro = 0; macro < MACROS; macro++) begin
      label_target[macro] = demod_role[macro / 2]
                          & ((^label_write_address) == 1'(macro % 2));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      label_write_ready <= 1'b0;
      head_valid        <= 1'b0;
      head_macro        <= '0;
      head_row          <= '0;
      head_mask         <= '0;
      head_bits         <= '0;
      spare_valid       <= 1'b0;
      spare_macro       <= '0;
      spare_row         <= '0;
      spare_mask        <= '0;
      spare_bits        <= '0;
      fft_on_demod_q    <= 1'b0;
    end else begin
      label_write_ready <= head_free | (~spare_valid & ~label_accept);
      fft_on_demod_q    <= fft_on_demod;

      if (head_free) begin
        if (spare_valid) begin
          head_valid  <= 1'b1;
          head_macro  <= spare_macro;
          head_row    <= spare_row;
          head_mask   <= spare_mask;
          head_bits   <= spare_bits;
          spare_valid <= 1'b0;
        end else if (label_accept) begin
          head_valid <= 1'b1;
          head_macro <= label_target;
          head_row   <= label_write_address[9:0];
          head_mask  <= label_write_mask;
          head_bits  <= label_write_bits;
        end else begin
          head_valid <= 1'b0;
        end
      end else if (label_accept) begin
        spare_valid <= 1'b1;
        spare_macro <= label_target;
        spare_row   <= label_write_address[9:0];
        spare_mask  <= label_write_mask;
        spare_bits  <= label_write_bits;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Engine points sorted by bank
  // ---------------------------------------------------------------------------
  logic [9:0]  fft_read_row [BANKS];
  logic [9:0]  fft_write_row [BANKS];
  logic [31:0] fft_write_word [BANKS];

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      if ((^fft_read_address_a) == 1'(bank)) begin
        fft_read_row[bank] = fft_read_address_a[9:0];
      end else begin
        fft_read_row[bank] = fft_read_address_b[9:0];
      end

      if ((^fft_write_address_a) == 1'(bank)) begin
        fft_write_row[bank]  = fft_write_address_a[9:0];
        fft_write_word[bank] = fft_write_data_a;
      end else begin
        fft_write_row[bank]  = fft_write_address_b[9:0];
        fft_write_word[bank] = fft_write_data_b;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Requests and pin registers
  // ---------------------------------------------------------------------------
  // Macro m = 2 * buffer + bank. Where two clients could meet on one port the
  // engine goes first; the assertions below check that they never meet.
  logic [MACROS-1:0] capture_write_request;
  logic [MACROS-1:0] fft_write_request;
  logic [MACROS-1:0] adapt_write_request;
  logic [MACROS-1:0] capture_read_request;
  logic [MACROS-1:0] fft_read_request;
  logic [MACROS-1:0] demod_read_request;
  logic [MACROS-1:0] adapt_read_request;

  logic [9:0]              write_row [MACROS];
  logic [31:0]             write_word [MACROS];
  logic [9:0]              read_row [MACROS];

  logic [MACROS-1:0]       write_enable_q;
  logic [9:0]              write_row_q [MACROS];
  logic [31:0]             write_word_q [MACROS];
  logic [MACROS-1:0]       read_enable_q;
  logic [9:0]              read_row_q [MACROS];
  logic [31:0]             macro_read_data [MACROS];
  logic [31:0]             read_data_q [MACROS];

  always_comb begin
    for (int macro = 0; macro < MACROS; macro++) begin
      capture_write_request[macro] = capture_write_enable & capture_role[macro / 2]
                                   & ((^capture_write_address) == 1'(macro % 2));
      fft_write_request[macro]     = fft_write_enable & fft_role[macro / 2];
      adapt_write_request[macro]   = adapt_write_enable & adapt_role[macro / 2]
                                   & ((^adapt_write_address) == 1'(macro % 2));

      capture_read_request[macro]  = capture_read_enable & capture_role[macro / 2]
                                   & ((^capture_read_address) == 1'(macro % 2));
      fft_read_request[macro]      = fft_read_enable & fft_role[macro / 2];
      demod_read_request[macro]    = demod_read_enable & demod_role[macro / 2]
                                   & ((^demod_read_address) == 1'(macro % 2));
      adapt_read_request[macro]    = adapt_read_enable & adapt_role[macro / 2]
                                   & ((^adapt_read_address) == 1'(macro % 2));

      // Write port
      if (fft_write_request[macro]) begin
        write_row[macro]  = fft_write_row[macro % 2];
        write_word[macro] = fft_write_word[macro % 2];
      end else if (adapt_write_request[macro]) begin
        write_row[macro]  = adapt_write_address[9:0];
        write_word[macro] = adapt_write_data;
      end else begin
        write_row[macro]  = capture_write_address[9:0];
        write_word[macro] = capture_write_data;
      end

      // Read port
      if (fft_read_request[macro]) begin
        read_row[macro] = fft_read_row[macro % 2];
      end else if (demod_read_request[macro]) begin
        read_row[macro] = demod_read_address[9:0];
      end else if (adapt_read_request[macro]) begin
        read_row[macro] = adapt_read_address[9:0];
      end else begin
        read_row[macro] = capture_read_address[9:0];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_enable_q <= '0;
      read_enable_q  <= '0;
      for (int macro = 0; macro < MACROS; macro++) begin
        write_row_q[macro]  <= '0;
        write_word_q[macro] <= '0;
        read_row_q[macro]   <= '0;
      end
    end else begin
      write_enable_q <= capture_write_request | fft_write_request | adapt_write_request;
      read_enable_q  <= capture_read_request | fft_read_request
                      | demod_read_request | adapt_read_request;
      for (int macro = 0; macro < MACROS; macro++) begin
        write_row_q[macro]  <= write_row[macro];
        write_word_q[macro] <= write_word[macro];
        read_row_q[macro]   <= read_row[macro];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Write pins
  // ---------------------------------------------------------------------------
  // A label write takes a macro's write port only in a cycle where the pin
  // registers leave it idle. Its word carries only the label, because the
  // mask keeps I and Q.
  logic [MACROS-1:0] pin_write_enable;
  logic [9:0]        pin_write_row [MACROS];
  logic [31:0]       pin_write_word [MACROS];
  logic [31:0]       pin_write_mask [MACROS];

  always_comb begin
    for (int macro = 0; macro < MACROS; macro++) begin
      label_issue[macro] = head_valid & head_macro[macro] & ~write_enable_q[macro] & ~fft_on_demod_q
                         & ~(read_enable_q[macro] & (read_row_q[macro] == head_row));

      pin_write_enable[macro] = write_enable_q[macro] | label_issue[macro];

      if (write_enable_q[macro]) begin
        pin_write_row[macro]  = write_row_q[macro];
        pin_write_word[macro] = write_word_q[macro];
        pin_write_mask[macro] = '1;
      end else begin
        pin_write_row[macro]  = head_row;
        pin_write_word[macro] = {head_bits, write_word_q[macro][IQ_WIDTH-1:0]};
        pin_write_mask[macro] = {head_mask, {IQ_WIDTH{1'b0}}};
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Macros
  // ---------------------------------------------------------------------------
  sram_2p_1024x32 u_buffer0_bank0 (
    .clk           (clk),
    .scan_en       (scan_en),
    .write_enable  (pin_write_enable[0]),
    .write_address (pin_write_row[0]),
    .write_data    (pin_write_word[0]),
    .write_mask    (pin_write_mask[0]),
    .read_enable   (read_enable_q[0]),
    .read_address  (read_row_q[0]),
    .read_data     (macro_read_data[0])
  );

  sram_2p_1024x32 u_buffer0_bank1 (
    .clk           (clk),
    .scan_en       (scan_en),
    .write_enable  (pin_write_enable[1]),
    .write_address (pin_write_row[1]),
    .write_data    (pin_write_word[1]),
    .write_mask    (pin_write_mask[1]),
    .read_enable   (read_enable_q[1]),
    .read_address  (read_row_q[1]),
    .read_data     (macro_read_data[1])
  );

  sram_2p_1024x32 u_buffer1_bank0 (
    .clk           (clk),
    .scan_en       (scan_en),
    .write_enable  (pin_write_enable[2]),
    .write_address (pin_write_row[2]),
    .write_data    (pin_write_word[2]),
    .write_mask    (pin_write_mask[2]),
    .read_enable   (read_enable_q[2]),
    .read_address  (read_row_q[2]),
    .read_data     (macro_read_data[2])
  );

  sram_2p_1024x32 u_buffer1_bank1 (
    .clk           (clk),
    .scan_en       (scan_en),
    .write_enable  (pin_write_enable[3]),
    .write_address (pin_write_row[3]),
    .write_data    (pin_write_word[3]),
    .write_mask    (pin_write_mask[3]),
    .read_enable   (read_enable_q[3]),
    .read_address  (read_row_q[3]),
    .read_data     (macro_read_data[3])
  );

  sram_2p_1024x32 u_buffer2_bank0 (
    .clk           (clk),
    .scan_en       (scan_en),
    .write_enable  (pin_write_enable[4]),
    .write_address (pin_write_row[4]),
    .write_data    (pin_write_word[4]),
    .write_mask    (pin_write_mask[4]),
    .read_enable   (read_enable_q[4]),
    .read_address  (read_row_q[4]),
    .read_data     (macro_read_data[4])
  );

  sram_2p_1024x32 u_buffer2_bank1 (
    .clk           (clk),
    .scan_en       (scan_en),
    .write_enable  (pin_write_enable[5]),
    .write_address (pin_write_row[5]),
    .write_data    (pin_write_word[5]),
    .write_mask    (pin_write_mask[5]),
    .read_enable   (read_enable_q[5]),
    .read_address  (read_row_q[5]),
    .read_data     (macro_read_data[5])
  );

  // Read data is registered at the macro pins with no logic between
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int macro = 0; macro < MACROS; macro++) begin
        read_data_q[macro] <= '0;
      end
    end else begin
      for (int macro = 0; macro < MACROS; macro++) begin
        read_data_q[macro] <= macro_read_data[macro];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Read return
  // ---------------------------------------------------------------------------
  // Each client's buffer and bank travel with its request, so a rotation
  // between request and data does not redirect the word. The last stage holds
  // one-hot macro selects, so that every read data output is a single AND-OR
  // of registers.
  localparam int RETURN_STAGES = READ_LATENCY - 1;

  logic [1:0] rotation_q [RETURN_STAGES];
  logic       fft_target_q [RETURN_STAGES];
  logic       capture_bank_q [RETURN_STAGES];
  logic       fft_bank_q [RETURN_STAGES];
  logic       demod_bank_q [RETURN_STAGES];
  logic       adapt_bank_q [RETURN_STAGES];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int stage = 0; stage < RETURN_STAGES; stage++) begin
        rotation_q[stage]     <= '0;
        fft_target_q[stage]   <= 1'b0;
        capture_bank_q[stage] <= 1'b0;
        fft_bank_q[stage]     <= 1'b0;
        demod_bank_q[stage]   <= 1'b0;
        adapt_bank_q[stage]   <= 1'b0;
      end
    end else begin
      rotation_q[0]     <= rotation;
      fft_target_q[0]   <= fft_target;
      capture_bank_q[0] <= ^capture_read_address;
      fft_bank_q[0]     <= ^fft_read_address_a;
      demod_bank_q[0]   <= ^demod_read_address;
      adapt_bank_q[0]   <= ^adapt_read_address;
      for (int stage = 1; stage < RETURN_STAGES; stage++) begin
        rotation_q[stage]     <= rotation_q[stage-1];
        fft_target_q[stage]   <= fft_target_q[stage-1];
        capture_bank_q[stage] <= capture_bank_q[stage-1];
        fft_bank_q[stage]     <= fft_bank_q[stage-1];
        demod_bank_q[stage]   <= demod_bank_q[stage-1];
        adapt_bank_q[stage]   <= adapt_bank_q[stage-1];
      end
    end
  end

  // Return selects
  logic [1:0]        return_rotation;
  logic              return_fft_target;
  logic [BUFFERS-1:0] capture_return_role;
  logic [BUFFERS-1:0] demod_return_role;
  logic [BUFFERS-1:0] adapt_return_role;
  logic [BUFFERS-1:0] fft_return_role;
  logic [MACROS-1:0] capture_select;
  logic [MACROS-1:0] demod_select;
  logic [MACROS-1:0] adapt_select;
  logic [MACROS-1:0] fft_select_a;
  logic [MACROS-1:0] fft_select_b;

  assign return_rotation   = rotation_q[RETURN_STAGES-1];
  assign return_fft_target = fft_target_q[RETURN_STAGES-1];

  always_comb begin
    for (int buffer = 0; buffer < BUFFERS; buffer++) begin
      capture_return_role[buffer] = (return_rotation == 2'(buffer));
      demod_return_role[buffer]   = (return_rotation == 2'((buffer + 1) % BUFFERS));
      adapt_return_role[buffer]   = (return_rotation == 2'((buffer + 2) % BUFFERS));
    end
    fft_return_role = return_fft_target ? adapt_return_role : demod_return_role;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_select <= '0;
      demod_select   <= '0;
      adapt_select   <= '0;
      fft_select_a   <= '0;
      fft_select_b   <= '0;
    end else begin
      for (int macro = 0; macro < MACROS; macro++) begin
        capture_select[macro] <= capture_return_role[macro / 2]
                               & (capture_bank_q[RETURN_STAGES-1] == 1'(macro % 2));
        demod_select[macro]   <= demod_return_role[macro / 2]
                               & (demod_bank_q[RETURN_STAGES-1] == 1'(macro % 2));
        adapt_select[macro]   <= adapt_return_role[macro / 2]
                               & (adapt_bank_q[RETURN_STAGES-1] == 1'(macro % 2));
        fft_select_a[macro]   <= fft_return_role[macro / 2]
                               & (fft_bank_q[RETURN_STAGES-1] == 1'(macro % 2));
        fft_select_b[macro]   <= fft_return_role[macro / 2]
                               & (fft_bank_q[RETURN_STAGES-1] != 1'(macro % 2));
      end
    end
  end

  // Word of the selected macro
  function automatic logic [31:0] select_word(
    input logic [31:0]       words [MACROS],
    input logic [MACROS-1:0] select
  );
    select_word = '0;
    for (int macro = 0; macro < MACROS; macro++) begin
      select_word = select_word | (words[macro] & {32{select[macro]}});
    end
  endfunction

  assign capture_read_data = select_word(read_data_q, capture_select);
  assign demod_read_data   = select_word(read_data_q, demod_select);
  assign adapt_read_data   = select_word(read_data_q, adapt_select);
  assign fft_read_data_a   = select_word(read_data_q, fft_select_a);
  assign fft_read_data_b   = select_word(read_data_q, fft_select_b);

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------
  rotation_in_range : assert property (@(posedge clk) disable iff (!rst_n)
    rotation != 2'd3);

  fft_reads_in_two_banks : assert property (@(posedge clk) disable iff (!rst_n)
    !fft_read_enable || ((^fft_read_address_a) != (^fft_read_address_b)));

  fft_writes_in_two_banks : assert property (@(posedge clk) disable iff (!rst_n)
    !fft_write_enable || ((^fft_write_address_a) != (^fft_write_address_b)));

  label_queue_order : assert property (@(posedge clk) disable iff (!rst_n)
    !spare_valid || head_valid);

  label_queue_empty_at_rotation : assert property (@(posedge clk) disable iff (!rst_n)
    (rotation != rotation_q[0]) |-> !head_valid);

  for (genvar macro = 0; macro < MACROS; macro++) begin : gen_port_checks
    logic [2:0] write_clients;
    logic [3:0] read_clients;

    assign write_clients = {capture_write_request[macro], fft_write_request[macro],
                            adapt_write_request[macro]};
    assign read_clients  = {capture_read_request[macro], fft_read_request[macro],
                            demod_read_request[macro], adapt_read_request[macro]};

    one_writer : assert property (@(posedge clk) disable iff (!rst_n)
      (write_clients & (write_clients - 3'd1)) == 3'd0);

    one_reader : assert property (@(posedge clk) disable iff (!rst_n)
      (read_clients & (read_clients - 4'd1)) == 4'd0);
  end

endmodule
