// =============================================================================
// spi_regs.sv    SPI slave and host register file
// =============================================================================

module spi_regs
  import richmond_pkg::*;
(
  input  logic                  spi_clk,
  input  logic                  spi_cs_n,
  input  logic                  spi_mosi,
  output logic                  spi_miso,
  output logic                  spi_miso_enable,
  input  logic                  rst_n,
  input  logic                  test_mode,
  input  logic                  clk,
  input  logic                  core_rst_n,
  output logic                  soft_core_reset,
  output logic                  soft_adc_reset,
  output logic                  soft_dac_reset,
  output logic                  cfg_dab,
  output logic [1:0]            cfg_guard,
  output logic [1:0]            cfg_constellation,
  output logic [2:0]            cfg_code_rate,
  output logic                  cfg_dc_enable,
  output logic                  cfg_adapt_enable,
  output logic                  cfg_acquire,
  output logic [GAIN_WIDTH-1:0] cfg_tx_gain,
  output logic [4:0]            cfg_bulk_delay,
  output logic [3:0]            cfg_mu,
  output logic [4:0]            cfg_tap_select,
  input  logic                  locked,
  input  logic                  lock_event,
  input  logic                  unlock_event,
  input  logic signed [15:0]    frequency_error,
  input  logic [31:0]           residual_power,
  input  logic [15:0]           symbol_cycles_last,
  input  logic [15:0]           symbol_cycles_max,
  input  logic [15:0]           symbol_count,
  input  logic [31:0]           tap_monitor_value,
  input  logic                  tap_commit,
  input  logic                  in_rearm_toggle,
  input  logic                  out_rearm_toggle,
  output logic                  transmit_flush,
  output logic                  irq_n
);

  // ---------------------------------------------------------------------------
  // Register map
  // ---------------------------------------------------------------------------
  localparam logic [6:0]  ADDRESS_ID              = 7'h00;
  localparam logic [6:0]  ADDRESS_CTRL            = 7'h01;
  localparam logic [6:0]  ADDRESS_MODE            = 7'h02;
  localparam logic [6:0]  ADDRESS_TX_GAIN         = 7'h03;
  localparam logic [6:0]  ADDRESS_CANCEL          = 7'h04;
  localparam logic [6:0]  ADDRESS_TAP_VALUE       = 7'h05;
  localparam logic [6:0]  ADDRESS_STATUS          = 7'h06;
  localparam logic [6:0]  ADDRESS_EVENTS          = 7'h07;
  localparam logic [6:0]  ADDRESS_IRQ_ENABLE      = 7'h08;
  localparam logic [6:0]  ADDRESS_FREQUENCY_ERROR = 7'h09;
  localparam logic [6:0]  ADDRESS_RESIDUAL_POWER  = 7'h0A;
  localparam logic [6:0]  ADDRESS_SYMBOL_CYCLES   = 7'h0B;
  localparam logic [6:0]  ADDRESS_SYMBOL_COUNT    = 7'h0C;
  localparam logic [6:0]  ADDRESS_SCRATCH         = 7'h0D;

  localparam logic [31:0] CHIP_ID                 = 32'h524F_4301;

  localparam int EVENT_IN_REARM    = 0;
  localparam int EVENT_OUT_REARM   = 1;
  localparam int EVENT_LOCK        = 2;
  localparam int EVENT_UNLOCK      = 3;
  localparam int EVENT_TAP_COMMIT  = 4;
  localparam int EVENT_MUTED       = 5;
  localparam int EVENTS            = 6;

  // ---------------------------------------------------------------------------
  // SPI frame logic
  // ---------------------------------------------------------------------------
  logic        request_toggle;
  logic        request_read;
  logic [6:0]  request_address;
  logic [31:0] request_data;
  logic        acknowledge_q;
  logic [31:0] read_hold_q;

  spi_slave u_spi_slave (
    .spi_clk            (spi_clk),
    .spi_cs_n           (spi_cs_n),
    .spi_mosi           (spi_mosi),
    .spi_miso           (spi_miso),
    .spi_miso_enable    (spi_miso_enable),
    .rst_n              (rst_n),
    .test_mode          (test_mode),
    .request_toggle     (request_toggle),
    .request_read       (request_read),
    .request_address    (request_address),
    .request_data       (request_data),
    .acknowledge_toggle (acknowledge_q),
    .read_data          (read_hold_q)
  );

  // ---------------------------------------------------------------------------
  // Request into the core clock
  // ---------------------------------------------------------------------------
  // Address and data were set at or before the toggle and stay until the next
  // frame, so they are sampled directly once the toggle is through.
  logic request_sync;
  logic request_seen_q;
  logic request_pulse;
  logic read_strobe;
  logic write_strobe;

  sync_2ff u_request_sync (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .data_in  (request_toggle),
    .data_out (request_sync)
  );

  assign request_pulse = request_sync ^ request_seen_q;
  assign read_strobe   = request_pulse & request_read;
  assign write_strobe  = request_pulse & ~request_read;

  // ---------------------------------------------------------------------------
  // Writable registers
  // ---------------------------------------------------------------------------
  logic [2:0]            ctrl_reset_q;
  logic                  acquire_q;
  logic [9:0]            mode_q;
  logic [GAIN_WIDTH-1:0] tx_gain_q;
  logic [4:0]            bulk_delay_q;
  logic [3:0]            mu_q;
  logic [4:0]            tap_select_q;
  logic [EVENTS-1:0]     irq_enable_q;
  logic [31:0]           scratch_q;
  logic                  configurable;
  logic                  in_rearm_q;
  logic                  out_rearm_q;
  logic                  in_rearm;
  logic                  out_rearm;
  logic                  gain_clear;
  logic                  transmit_flush_q;

  // MODE and BULK_DELAY only change while every soft reset is held
  assign configurable = &ctrl_reset_q;

  // Each change of a toggle is one re-arm
  assign in_rearm   = in_rearm_toggle ^ in_rearm_q;
  assign out_rearm  = out_rearm_toggle ^ out_rearm_q;
  assign gain_clear = in_rearm | out_rearm | ctrl_reset_q[0];

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      request_seen_q <= 1'b0;
      ctrl_reset_q   <= 3'b111;
      acquire_q      <= 1'b0;
      mode_q         <= '0;
      tx_gain_q      <= '0;
      bulk_delay_q   <= '0;
      mu_q           <= '0;
      tap_select_q   <= '0;
      irq_enable_q   <= '0;
      scratch_q      <= '0;
      in_rearm_q     <= 1'b0;
      out_rearm_q    <= 1'b0;
    end else begin
      request_seen_q <= request_sync;
      in_rearm_q     <= in_rearm_toggle;
      out_rearm_q    <= out_rearm_toggle;
      acquire_q      <= write_strobe & (request_address == ADDRESS_CTRL) & request_data[8];

      if (write_strobe) begin
        case (request_address)
          ADDRESS_CTRL: begin
            ctrl_reset_q <= request_data[2:0];
          end
          ADDRESS_MODE: begin
            if (configurable) begin
              mode_q <= request_data[9:0];
            end
          end
          ADDRESS_CANCEL: begin
            if (configurable) begin
              bulk_delay_q <= request_data[4:0];
            end
            mu_q         <= request_data[11:8];
            tap_select_q <= request_data[20:16];
          end
          ADDRESS_IRQ_ENABLE: begin
            irq_enable_q <= request_data[EVENTS-1:0];
          end
          ADDRESS_SCRATCH: begin
            scratch_q <= request_data;
          end
          default: begin
          end
        endcase
      end

      // The hardware clear wins over a host write in the same cycle
      if (gain_clear) begin
        tx_gain_q <= '0;
      end else if (write_strobe && request_address == ADDRESS_TX_GAIN) begin
        tx_gain_q <= request_data[GAIN_WIDTH-1:0];
      end
    end
  end

  // A hardware re-arm also empties the transmit path behind the gain stage
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      transmit_flush_q <= 1'b0;
    end else begin
      transmit_flush_q <= in_rearm | out_rearm;
    end
  end

  assign transmit_flush    = transmit_flush_q;
  assign soft_core_reset   = ctrl_reset_q[0];
  assign soft_adc_reset    = ctrl_reset_q[1];
  assign soft_dac_reset    = ctrl_reset_q[2];
  assign cfg_acquire       = acquire_q;
  assign cfg_dab           = mode_q[0];
  assign cfg_guard         = mode_q[2:1];
  assign cfg_constellation = mode_q[4:3];
  assign cfg_code_rate     = mode_q[7:5];
  assign cfg_dc_enable     = mode_q[8];
  assign cfg_adapt_enable  = mode_q[9];
  assign cfg_bulk_delay    = bulk_delay_q;
  assign cfg_mu            = mu_q;
  assign cfg_tap_select    = tap_select_q;

  // Values above unity act as unity
  assign cfg_tx_gain = (tx_gain_q > GAIN_WIDTH'(GAIN_UNITY)) ? GAIN_WIDTH'(GAIN_UNITY) : tx_gain_q;

  // ---------------------------------------------------------------------------
  // Events and interrupt
  // ---------------------------------------------------------------------------
  // A read clears exactly the bits it returns; an event in the same cycle
  // stays set for the next read.
  logic [EVENTS-1:0] events_q;
  logic [EVENTS-1:0] event_set;
  logic [EVENTS-1:0] event_clear;
  logic              irq_n_q;

  always_comb begin
    event_set                   = '0;
    event_set[EVENT_IN_REARM]   = in_rearm;
    event_set[EVENT_OUT_REARM]  = out_rearm;
    event_set[EVENT_LOCK]       = lock_event;
    event_set[EVENT_UNLOCK]     = unlock_event;
    event_set[EVENT_TAP_COMMIT] = tap_commit;
    event_set[EVENT_MUTED]      = gain_clear;
  end

  assign event_clear = (read_strobe && request_address == ADDRESS_EVENTS) ? events_q : '0;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      events_q <= '0;
      irq_n_q  <= 1'b1;
    end else begin
      events_q <= (events_q & ~event_clear) | event_set;
      irq_n_q  <= ~|(events_q & irq_enable_q);
    end
  end

  assign irq_n = irq_n_q;

  // ---------------------------------------------------------------------------
  // Read data back to spi_sck
  // ---------------------------------------------------------------------------
  logic [31:0] read_value;

  always_comb begin
    case (request_address)
      ADDRESS_ID:              read_value = CHIP_ID;
      ADDRESS_CTRL:            read_value = {29'd0, ctrl_reset_q};
      ADDRESS_MODE:            read_value = {22'd0, mode_q};
      ADDRESS_TX_GAIN:         read_value = {23'd0, tx_gain_q};
      ADDRESS_CANCEL:          read_value = {11'd0, tap_select_q, 4'd0, mu_q, 3'd0, bulk_delay_q};
      ADDRESS_TAP_VALUE:       read_value = tap_monitor_value;
      ADDRESS_STATUS:          read_value = {31'd0, locked};
      ADDRESS_EVENTS:          read_value = {26'd0, events_q};
      ADDRESS_IRQ_ENABLE:      read_value = {26'd0, irq_enable_q};
      ADDRESS_FREQUENCY_ERROR: read_value = {16'd0, frequency_error};
      ADDRESS_RESIDUAL_POWER:  read_value = residual_power;
      ADDRESS_SYMBOL_CYCLES:   read_value = {symbol_cycles_max, symbol_cycles_last};
      ADDRESS_SYMBOL_COUNT:    read_value = {16'd0, symbol_count};
      ADDRESS_SCRATCH:         read_value = scratch_q;
      default:                 read_value = 32'd0;
    endcase
  end

  // Every request is acknowledged, so the slave compares the two toggles.
  // The held word changes only on a read, two spi_sck periods or more before
  // the slave loads it at the end of the turnaround.
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      read_hold_q   <= '0;
      acknowledge_q <= 1'b0;
    end else begin
      if (request_pulse) begin
        acknowledge_q <= ~acknowledge_q;
      end
      if (read_strobe) begin
        read_hold_q <= read_value;
      end
    end
  end

endmodule
