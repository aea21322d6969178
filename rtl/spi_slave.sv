// =============================================================================
// spi_slave.sv    SPI mode 0 frame logic on spi_sck
// =============================================================================

module spi_slave (
  input  logic        spi_clk,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  output logic        spi_miso_enable,
  input  logic        rst_n,
  input  logic        test_mode,
  output logic        request_toggle,
  output logic        request_read,
  output logic [6:0]  request_address,
  output logic [31:0] request_data,
  input  logic        acknowledge_toggle,
  input  logic [31:0] read_data
);

  // ---------------------------------------------------------------------------
  // Frame reset
  // ---------------------------------------------------------------------------
  // spi_cs_n high clears the bit counter and shift register. Both edges are
  // asynchronous, and the release is timed against spi_sck like an input.
  logic frame_rst_source_n;
  logic frame_rst_n;

  assign frame_rst_source_n = rst_n & ~spi_cs_n;

  // In scan shift the reset follows rst_n alone
  clock_mux u_frame_reset_mux (
    .clk0   (frame_rst_source_n),
    .clk1   (rst_n),
    .select (test_mode),
    .clk    (frame_rst_n)
  );

  // ---------------------------------------------------------------------------
  // Bit counter and shift register
  // ---------------------------------------------------------------------------
  // The counter holds the rising edges seen in this frame and stops at 63
  logic [5:0]  count_q;
  logic [31:0] shift_q;
  logic [31:0] shift_next;
  logic        command_edge;
  logic        load_edge;
  logic        write_edge;
  logic        acknowledged;

  assign shift_next   = {shift_q[30:0], spi_mosi};
  assign command_edge = (count_q == 6'd7);
  assign load_edge    = (count_q == 6'd15) & request_read;
  assign write_edge   = (count_q == 6'd39) & ~request_read;

  always_ff @(posedge spi_clk or negedge frame_rst_n) begin
    if (!frame_rst_n) begin
      count_q <= '0;
      shift_q <= '0;
    end else begin
      if (count_q != 6'd63) begin
        count_q <= count_q + 6'd1;
      end
      if (load_edge) begin
        shift_q <= acknowledged ? read_data : 32'd0;
      end else begin
        shift_q <= shift_next;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Request to the core clock
  // ---------------------------------------------------------------------------
  // Kept through spi_cs_n high, so the end of a frame never looks like a new
  // request and the core reads stable address and data.
  always_ff @(posedge spi_clk or negedge rst_n) begin
    if (!rst_n) begin
      request_toggle  <= 1'b0;
      request_read    <= 1'b0;
      request_address <= '0;
      request_data    <= '0;
    end else begin
      if (command_edge) begin
        request_read    <= shift_q[6];
        request_address <= shift_next[6:0];
        if (shift_q[6]) begin
          request_toggle <= ~request_toggle;
        end
      end
      if (write_edge) begin
        request_data   <= shift_next;
        request_toggle <= ~request_toggle;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Read data from the core clock
  // ---------------------------------------------------------------------------
  logic acknowledge_sync;

  sync_2ff u_acknowledge_sync (
    .clk      (spi_clk),
    .rst_n    (rst_n),
    .data_in  (acknowledge_toggle),
    .data_out (acknowledge_sync)
  );

  // Without an answer (core in reset) the frame returns zeros
  assign acknowledged = (acknowledge_sync == request_toggle);

  // ---------------------------------------------------------------------------
  // MISO, launched on the falling edge
  // ---------------------------------------------------------------------------
  logic miso_q;

  always_ff @(negedge spi_clk or negedge frame_rst_n) begin
    if (!frame_rst_n) begin
      miso_q <= 1'b0;
    end else begin
      miso_q <= (count_q >= 6'd16) & request_read & shift_q[31];
    end
  end

  assign spi_miso        = miso_q;
  assign spi_miso_enable = ~spi_cs_n;

endmodule
