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
  // Label write hold
  // ---------------------------------------------------------------------------
  // The 2P macro has no collision handling, so a label write waits while the
  // demodulator reads its word or the engine works on the demodulate buffer.
  // The port also refuses writes while the pin registers are held in reset.
  logic fft_on_demod;
  logic label_read_collision;
  logic label_write;

  assign fft_on_demod         = (fft_read_enable | fft_write_enable) & ~fft_target;
  assign label_read_collision = demod_read_enable & (demod_read_address == label_write_address);
  assign label_write_ready    = rst_n & ~label_read_collision & ~fft_on_demod;
  assign label_write          = label_write_enable & label_write_ready;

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
  localparam int MACROS = BUFFERS * BANKS;

  logic [MACROS-1:0] capture_write_request;
  logic [MACROS-1:0] fft_write_request;
  logic [MACROS-1:0] label_write_request;
  logic [MACROS-1:0] adapt_write_request;
  logic [MACROS-1:0] capture_read_request;
  logic [MACROS-1:0] fft_read_request;
  logic [MACROS-1:0] demod_read_request;
  logic [MACROS-1:0] adapt_read_request;

  logic [MACROS-1:0]       label_only;
  logic [9:0]              write_row [MACROS];
  logic [LABEL_WIDTH-1:0]  write_label [MACROS];
  logic [IQ_WIDTH-1:0]     write_sample [MACROS];
  logic [LABEL_WIDTH-1:0]  write_label_mask [MACROS];
  logic [9:0]              read_row [MACROS];

  logic [MACROS-1:0]       write_enable_q;
  logic [9:0]              write_row_q [MACROS];
  logic [31:0]             write_word_q [MACROS];
  logic [LABEL_WIDTH-1:0]  write_label_mask_q [MACROS];
  logic [MACROS-1:0]       write_sample_mask_q;
  logic [MACROS-1:0]       read_enable_q;
  logic [9:0]              read_row_q [MACROS];
  logic [31:0]             macro_read_data [MACROS];
  logic [31:0]             read_data_q [MACROS];

  always_comb begin
    for (int macro = 0; macro < MACROS; macro++) begin
      capture_write_request[macro] = capture_write_enable & capture_role[macro / 2]
                                   & ((^capture_write_address) == 1'(macro % 2));
      fft_write_request[macro]     = fft_write_enable & fft_role[macro / 2];
      label_write_request[macro]   = label_write & demod_role[macro / 2]
                                   & ((^label_write_address) == 1'(macro % 2));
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
        write_row[macro] = fft_write_row[macro % 2];
      end else if (adapt_write_request[macro]) begin
        write_row[macro] = adapt_write_address[9:0];
      end else if (label_write_request[macro]) begin
        write_row[macro] = label_write_address[9:0];
      end else begin
        write_row[macro] = capture_write_address[9:0];
      end

      // A label write masks the sample fields, so they carry the default
      if (fft_write_request[macro]) begin
        write_sample[macro] = fft_write_word[macro % 2][IQ_WIDTH-1:0];
      end else if (adapt_write_request[macro]) begin
        write_sample[macro] = adapt_write_data[IQ_WIDTH-1:0];
      end else begin
        write_sample[macro] = capture_write_data[IQ_WIDTH-1:0];
      end

      if (fft_write_request[macro]) begin
        write_label[macro] = fft_write_word[macro % 2][LABEL_MSB:LABEL_LSB];
      end else if (adapt_write_request[macro]) begin
        write_label[macro] = adapt_write_data[LABEL_MSB:LABEL_LSB];
      end else if (label_write_request[macro]) begin
        write_label[macro] = label_write_bits;
      end else begin
        write_label[macro] = capture_write_data[LABEL_MSB:LABEL_LSB];
      end

      label_only[macro] = label_write_request[macro]
                        & ~fft_write_request[macro]
                        & ~adapt_write_request[macro];

      if (label_only[macro]) begin
        write_label_mask[macro] = label_write_mask;
      end else begin
        write_label_mask[macro] = '1;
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
      write_enable_q      <= '0;
      write_sample_mask_q <= '0;
      read_enable_q       <= '0;
      for (int macro = 0; macro < MACROS; macro++) begin
        write_row_q[macro]        <= '0;
        write_word_q[macro]       <= '0;
        write_label_mask_q[macro] <= '0;
        read_row_q[macro]         <= '0;
      end
    end else begin
      write_enable_q      <= capture_write_request | fft_write_request
                           | label_write_request | adapt_write_request;
      write_sample_mask_q <= ~label_only;
      read_enable_q       <= capture_read_request | fft_read_request
                           | demod_read_request | adapt_read_request;
      for (int macro = 0; macro < MACROS; macro++) begin
        write_row_q[macro]        <= write_row[macro];
        write_word_q[macro]       <= {write_label[macro], write_sample[macro]};
        write_label_mask_q[macro] <= write_label_mask[macro];
        read_row_q[macro]         <= read_row[macro];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Macros
  // ---------------------------------------------------------------------------
  sram_2p_1024x32 u_buffer0_bank0 (
    .clk           (clk),
    .scan_en       (scan_en),
    .write_enable  (write_enable_q[0]),
    .write_address (write_row_q[0]),
    .write_data    (write_word_q[0]),
    .write_mask    ({write_label_mask_q[0], {IQ_WIDTH{write_sample_mask_q[0]}}}),
    .read_enable   (read_enable_q[0]),
    .read_address  (read_row_q[0]),
    .read_data     (macro_read_data[0])
  );

  sram_2p_1024x32 u_buffer0_bank1 (
    .clk           (clk),
    .scan_en       (scan_en),
    .write_enable  (write_enable_q[1]),
    .write_address (write_row_q[1]),
    .write_data    (write_word_q[1]),
    .write_mask    ({write_label_mask_q[1], {IQ_WIDTH{write_sample_mask_q[1]}}}),
    .read_enable   (read_enable_q[1]),
    .read_address  (read_row_q[1]),
    .read_data     (macro_read_data[1])
  );

  sram_2p_1024x32 u_buffer1_bank0 (
    .clk           (clk),
    .scan_en       (scan_en),
    .write_enable  (write_enable_q[2]),
    .write_address (write_row_q[2]),
    .write_data    (write_word_q[2]),
    .write_mask    ({write_label_mask_q[2], {IQ_WIDTH{write_sample_mask_q[2]}}}),
    .read_enable   (read_enable_q[2]),
    .read_address  (read_row_q[2]),
    .read_data     (macro_read_data[2])
  );

  sram_2p_1024x32 u_buffer1_bank1 (
    .clk           (clk),
    .scan_en       (scan_en),
    .write_enable  (write_enable_q[3]),
    .write_address (write_row_q[3]),
    .write_data    (write_word_q[3]),
    .write_mask    ({write_label_mask_q[3], {IQ_WIDTH{write_sample_mask_q[3]}}}),
    .read_enable   (read_enable_q[3]),
    .read_address  (read_row_q[3]),
    .read_data     (macro_read_data[3])
  );

  sram_2p_1024x32 u_buffer2_bank0 (
    .clk           (clk),
    .scan_en       (scan_en),
    .write_enable  (write_enable_q[4]),
    .write_address (write_row_q[4]),
    .write_data    (write_word_q[4]),
    .write_mask    ({write_label_mask_q[4], {IQ_WIDTH{write_sample_mask_q[4]}}}),
    .read_enable   (read_enable_q[4]),
    .read_address  (read_row_q[4]),
    .read_data     (macro_read_data[4])
  );

  sram_2p_1024x32 u_buffer2_bank1 (
    .clk           (clk),
    .scan_en       (scan_en),
    .write_enable  (write_enable_q[5]),
    .write_address (write_row_q[5]),
    .write_data    (write_word_q[5]),
    .write_mask    ({write_label_mask_q[5], {IQ_WIDTH{write_sample_mask_q[5]}}}),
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
  // between request and data does not redirect the word.
  localparam int RETURN_STAGES = READ_LATENCY;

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

  logic [1:0] return_rotation;
  logic [1:0] capture_buffer;
  logic [1:0] demod_buffer;
  logic [1:0] adapt_buffer;
  logic [1:0] fft_buffer;
  logic       fft_bank;

  // Word of a buffer and bank
  function automatic logic [31:0] select_word(
    input logic [31:0] words [MACROS],
    input logic [1:0]  buffer,
    input logic        bank
  );
    select_word = '0;
    for (int macro = 0; macro < MACROS; macro++) begin
      if ((buffer == 2'(macro / 2)) && (bank == 1'(macro % 2))) begin
        select_word = words[macro];
      end
    end
  endfunction

  assign return_rotation = rotation_q[RETURN_STAGES-1];
  assign fft_bank        = fft_bank_q[RETURN_STAGES-1];

  always_comb begin
    capture_buffer = return_rotation;
    case (return_rotation)
      2'd0    : demod_buffer = 2'd2;
      2'd1    : demod_buffer = 2'd0;
      default : demod_buffer = 2'd1;
    endcase
    case (return_rotation)
      2'd0    : adapt_buffer = 2'd1;
      2'd1    : adapt_buffer = 2'd2;
      default : adapt_buffer = 2'd0;
    endcase
    fft_buffer = fft_target_q[RETURN_STAGES-1] ? adapt_buffer : demod_buffer;
  end

  assign capture_read_data = select_word(read_data_q, capture_buffer, capture_bank_q[RETURN_STAGES-1]);
  assign demod_read_data   = select_word(read_data_q, demod_buffer, demod_bank_q[RETURN_STAGES-1]);
  assign adapt_read_data   = select_word(read_data_q, adapt_buffer, adapt_bank_q[RETURN_STAGES-1]);
  assign fft_read_data_a   = select_word(read_data_q, fft_buffer, fft_bank);
  assign fft_read_data_b   = select_word(read_data_q, fft_buffer, ~fft_bank);

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------
  rotation_in_range : assert property (@(posedge clk) disable iff (!rst_n)
    rotation != 2'd3);

  fft_reads_in_two_banks : assert property (@(posedge clk) disable iff (!rst_n)
    !fft_read_enable || ((^fft_read_address_a) != (^fft_read_address_b)));

  fft_writes_in_two_banks : assert property (@(posedge clk) disable iff (!rst_n)
    !fft_write_enable || ((^fft_write_address_a) != (^fft_write_address_b)));

  for (genvar macro = 0; macro < MACROS; macro++) begin : gen_port_checks
    logic [3:0] write_clients;
    logic [3:0] read_clients;

    assign write_clients = {capture_write_request[macro], fft_write_request[macro],
                            label_write_request[macro], adapt_write_request[macro]};
    assign read_clients  = {capture_read_request[macro], fft_read_request[macro],
                            demod_read_request[macro], adapt_read_request[macro]};

    one_writer : assert property (@(posedge clk) disable iff (!rst_n)
      (write_clients & (write_clients - 4'd1)) == 4'd0);

    one_reader : assert property (@(posedge clk) disable iff (!rst_n)
      (read_clients & (read_clients - 4'd1)) == 4'd0);
  end

endmodule
