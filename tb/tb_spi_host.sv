// =============================================================================
// tb_spi_host.sv    SPI mode 0 host with frame checks
// =============================================================================

`timescale 1ns/1ps

module tb_spi_host (
  output logic spi_sck,
  output logic spi_cs_n,
  output logic spi_mosi,
  input  wire  spi_miso
);

  // ---------------------------------------------------------------------------
  // Frame timing
  // ---------------------------------------------------------------------------
  localparam real SCK_PERIOD_NS  = 100.0;
  localparam real CS_HIGH_NS     = 100.0;
  localparam real LEAD_NS        = 50.0;
  localparam real LAUNCH_NS      = 35.0;
  localparam int  WRITE_CLOCKS   = 40;
  localparam int  READ_CLOCKS    = 48;
  localparam int  MISO_CS_CLOCKS = 8;

  realtime cs_rise_time;
  realtime cs_fall_time;
  realtime last_rise_time;
  bit      armed;

  initial begin
    spi_sck        = 1'b0;
    spi_cs_n       = 1'b1;
    spi_mosi       = 1'b0;
    cs_rise_time   = 0.0;
    cs_fall_time   = 0.0;
    last_rise_time = 0.0;
    armed          = 1'b0;
  end

  // ---------------------------------------------------------------------------
  // MISO sample
  // ---------------------------------------------------------------------------
  // The functional constraints give the path from spi_cs_n to spi_miso a
  // multicycle of eight spi_sck periods, because the pad enable follows
  // spi_cs_n directly. Every sample of MISO must therefore come at least
  // eight periods after spi_cs_n fell.
  task automatic sample_miso(output logic value);
    cs_to_miso_multicycle : assert ($realtime - cs_fall_time >= MISO_CS_CLOCKS * SCK_PERIOD_NS)
      else richmond_tb.fail($sformatf("spi_miso sampled %0.1f ns after spi_cs_n fell, under %0d spi_sck periods",
                                      $realtime - cs_fall_time, MISO_CS_CLOCKS));
    value = spi_miso;
  endtask

  // ---------------------------------------------------------------------------
  // MISO released while spi_cs_n is high
  // ---------------------------------------------------------------------------
  // The testbench pulls spi_miso up, so a released pad reads 1. The check
  // starts 35 ns after spi_cs_n rises, the host's output delay budget, and
  // only once the first reset has been applied.
  always @(spi_miso) begin
    if (armed && spi_cs_n && spi_miso !== 1'b1 && $realtime >= cs_rise_time + LAUNCH_NS) begin
      richmond_tb.fail($sformatf("spi_miso driven while spi_cs_n is high at %0.1f ns", $realtime));
    end
  end

  always @(posedge spi_cs_n) begin
    #(LAUNCH_NS);
    if (armed && spi_cs_n && spi_miso !== 1'b1) begin
      richmond_tb.fail($sformatf("spi_miso not released 35 ns after spi_cs_n rose at %0.1f ns", $realtime));
    end
  end

  // ---------------------------------------------------------------------------
  // Time of a frame's last rising edge, from its start
  // ---------------------------------------------------------------------------
  function automatic real edge_offset(input int clocks);
    return LEAD_NS + (clocks - 1) * SCK_PERIOD_NS;
  endfunction

  // ---------------------------------------------------------------------------
  // One frame, cut after a given number of rising edges
  // ---------------------------------------------------------------------------
  task automatic frame(
    input  logic [7:0]  command,
    input  logic [31:0] write_data,
    input  int          clocks,
    output logic [31:0] read_data
  );
    logic [39:0] out_bits;
    logic        is_read;
    logic        miso;
    realtime     start;

    out_bits  = {command, write_data};
    is_read   = command[7];
    read_data = '0;

    if ($realtime < cs_rise_time + CS_HIGH_NS) begin
      #(cs_rise_time + CS_HIGH_NS - $realtime);
    end

    // The functional constraints give the MISO release until the second
    // rising edge of spi_sck after spi_cs_n rises, which holds only while
    // spi_cs_n stays high for its minimum time
    cs_high_minimum : assert ($realtime - cs_rise_time >= CS_HIGH_NS)
      else richmond_tb.fail($sformatf("spi_cs_n high for %0.1f ns, under %0.1f ns",
                                      $realtime - cs_rise_time, CS_HIGH_NS));

    if (armed && spi_miso !== 1'b1) begin
      richmond_tb.fail($sformatf("spi_miso not released before a frame at %0.1f ns", $realtime));
    end

    // Select and first bit
    start        = $realtime;
    cs_fall_time = $realtime;
    spi_cs_n     = 1'b0;
    spi_mosi     = out_bits[39];
    #(LEAD_NS);

    for (int edge_number = 1; edge_number <= clocks; edge_number++) begin
      spi_sck        = 1'b1;
      last_rise_time = $realtime;
      #(SCK_PERIOD_NS / 2.0);
      spi_sck = 1'b0;

      // Next MOSI bit, launched late in the low phase
      #(LAUNCH_NS);
      if (is_read) begin
        spi_mosi = 1'b0;
        if (edge_number < 8) begin
          spi_mosi = out_bits[39 - edge_number];
        end
      end else if (edge_number < WRITE_CLOCKS) begin
        spi_mosi = out_bits[39 - edge_number];
      end

      // MISO as the host sees it 35 ns after the launching edge
      if (is_read && edge_number >= 8 && edge_number < READ_CLOCKS) begin
        sample_miso(miso);
        if (edge_number < 16 && miso !== 1'b0) begin
          richmond_tb.fail($sformatf("spi_miso not low in turnaround clock %0d", edge_number + 1));
        end
        if (edge_number >= 16) begin
          read_data[31 - (edge_number - 16)] = miso;
        end
      end
      #(SCK_PERIOD_NS / 2.0 - LAUNCH_NS);
    end

    // Deselect half a period after the last falling edge
    #(SCK_PERIOD_NS / 2.0);
    spi_cs_n     = 1'b1;
    spi_mosi     = 1'b0;
    cs_rise_time = $realtime;
  endtask

  // ---------------------------------------------------------------------------
  // Register access
  // ---------------------------------------------------------------------------
  task automatic write(input logic [6:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    frame({1'b0, address}, data, WRITE_CLOCKS, ignored);
  endtask

  task automatic read(input logic [6:0] address, output logic [31:0] data);
    frame({1'b1, address}, 32'h0, READ_CLOCKS, data);
  endtask

  // ---------------------------------------------------------------------------
  // Start a write so that its 40th rising edge falls at a given time
  // ---------------------------------------------------------------------------
  task automatic write_at(input realtime effect_time, input logic [6:0] address, input logic [31:0] data);
    realtime start;
    start = effect_time - edge_offset(WRITE_CLOCKS);
    if (start < cs_rise_time + CS_HIGH_NS || start < $realtime) begin
      richmond_tb.fail($sformatf("write_at %0.1f ns cannot be met", effect_time));
    end
    #(start - $realtime);
    write(address, data);
  endtask

endmodule
