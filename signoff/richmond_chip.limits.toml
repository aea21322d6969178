# ==============================================================================
# richmond_chip.limits.toml    Sign-off limits of the chip
# ==============================================================================

kind  = "block"
kit   = "ihp-sg13g2"
cells = 66000                      # twice the first estimate of 33,000; synthesis may reach 1.5 times this

[limits]
ir_drop_pct = 3                    # static drop on each rail

[routing]
top_layer        = "Metal5"        # signals on Metal1 to Metal5
top_supply_layer = "TopMetal2"     # grid on Metal5, TopMetal1 and TopMetal2

[decks]
density = true                     # the chip is filled

[timing]
max_delay_ns = 9.4                 # longest bound on a crossing or asynchronous input

# ------------------------------------------------------------------------------
# Functional mode clocks, at DVB-T rates
# ------------------------------------------------------------------------------

[[timing.clock]]
name           = "core_clk"
modes          = ["func"]
period_ns      = 9.4
uncertainty_ns = [0.05, 0.28]

[[timing.clock]]
name           = "adc_dco"
modes          = ["func"]
period_ns      = 27.34375
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name           = "conv_clk"
modes          = ["func"]
period_ns      = 13.671875
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name           = "dac_dci"
modes          = ["func"]
period_ns      = 27.34375
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name           = "spi_sck"
modes          = ["func"]
period_ns      = 100.0
uncertainty_ns = [0.05, 2.0]

# ------------------------------------------------------------------------------
# Scan shift clock, 20 MHz from the core_clk pad
# ------------------------------------------------------------------------------

[[timing.clock]]
name           = "scan_clk"
modes          = ["shift"]
period_ns      = 50.0
uncertainty_ns = [0.05, 0.28]

# ------------------------------------------------------------------------------
# ADC lanes
# ------------------------------------------------------------------------------

# Valid 4.0 ns before and after each DCO edge, captured with 0.5 ns of setup
# and hold slack, so 3.5 ns is timed. The delays count from the opposite DCO
# edge: minimum 3.5 ns, maximum 13.671875 - 3.5 ns.
[[timing.port]]
name       = ["adc_d*"]
modes      = ["func"]
input_ns   = [3.5, 10.171875]
both_edges = true
against    = "pin"

# ------------------------------------------------------------------------------
# DAC lanes and forwarded DCI
# ------------------------------------------------------------------------------

[[timing.port]]
name       = ["dac_d*"]
modes      = ["func"]
output_ns  = [-3.0, 3.0]
both_edges = true
against    = "pin"
load_ff    = 10000

# ------------------------------------------------------------------------------
# SPI, mode 0
# ------------------------------------------------------------------------------

[[timing.port]]
name     = ["spi_mosi", "spi_cs_n"]
modes    = ["func"]
input_ns = [0.0, 35.0]
against  = "pin"

# The tri-state pad is characterised to 10 pF at its pin, its own 0.25 pF
# included, so MISO is specified into 9 pF of board load.
[[timing.port]]
name      = ["spi_miso"]
modes     = ["func"]
output_ns = [0.0, 35.0]
against   = "pin"
load_ff   = 9000

# ------------------------------------------------------------------------------
# Board load on every other output
# ------------------------------------------------------------------------------

[[timing.port]]
name    = ["*"]
modes   = ["func"]
load_ff = 10000

# ------------------------------------------------------------------------------
# Tester pins in scan shift and capture
# ------------------------------------------------------------------------------

# The tester forces inputs 5 to 10 ns after the scan clock's edge at the pins
# and strobes outputs 10 ns before the next edge. The 5 ns hold window covers
# the scan clock's insertion, so no functional input needs delay for test.

[[timing.port]]
name      = ["spi_miso"]
modes     = ["shift"]
input_ns  = [5.0, 10.0]
output_ns = [0.0, 10.0]
against   = "pin"
load_ff   = 9000

[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [5.0, 10.0]
output_ns = [0.0, 10.0]
against   = "pin"
load_ff   = 10000

# ------------------------------------------------------------------------------
# Throughput and repeat latency, from the testbench
# ------------------------------------------------------------------------------

[[goal]]
figure = "bench_max_symbol_cycles"      # busiest symbol; DVB-T guard 1/32 lasts 24,578
max    = 24578

[[goal]]
figure = "bench_max_repeat_latency_ns"  # ADC pins to DAC pins, both standards
max    = 3000

# ------------------------------------------------------------------------------
# Outline, fixed at RTL freeze
# ------------------------------------------------------------------------------

# Square core of 2,540.16 um at 52% starting utilization of the frozen RTL's
# cells and macros, inside a 3,251 um square die with its pad ring. The bound
# admits one more core step of 30.24 um (a 3,282 um die), should the last
# reasoned RTL changes take the start past 53.5%.
[[goal]]
figure = "die_area_um2"
max    = 10772000
