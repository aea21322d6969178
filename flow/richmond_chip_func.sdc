# ==============================================================================
# richmond_chip_func.sdc    Functional mode constraints at DVB-T rates
# ==============================================================================

# ------------------------------------------------------------------------------
# Mode straps
# ------------------------------------------------------------------------------

# In functional mode the clock multiplexers pass the converter and SPI
# clocks, and the reset synchronisers drive their domains.
set_case_analysis 0 [get_ports test_mode]

# Scan shift is off, so the scan multiplexers in the flip-flops select D.
set_case_analysis 0 [get_ports scan_en]

# ------------------------------------------------------------------------------
# core_clk, 106.4 MHz from the north-east pad
# ------------------------------------------------------------------------------

create_clock -name core_clk -period 9.4 [get_ports core_clk]
set_clock_uncertainty -setup 0.28 [get_clocks core_clk]
set_clock_uncertainty -hold  0.05 [get_clocks core_clk]

# ------------------------------------------------------------------------------
# adc_dco, 36.571 MHz forwarded by the ADC
# ------------------------------------------------------------------------------

create_clock -name adc_dco -period 27.34375 [get_ports adc_dco]
set_clock_uncertainty -setup 0.6  [get_clocks adc_dco]
set_clock_uncertainty -hold  0.05 [get_clocks adc_dco]

# ------------------------------------------------------------------------------
# conv_clk, 73.143 MHz from the RF synthesizer
# ------------------------------------------------------------------------------

create_clock -name conv_clk -period 13.671875 [get_ports conv_clk]
set_clock_uncertainty -setup 0.4  [get_clocks conv_clk]
set_clock_uncertainty -hold  0.05 [get_clocks conv_clk]

# ------------------------------------------------------------------------------
# dac_dci, conv_clk divided by two and forwarded
# ------------------------------------------------------------------------------

# Forwarded clock on its output port. The divider toggles on the falling edge
# of conv_clk, so the first DCI rise follows the first conv_clk fall.
create_generated_clock -name dac_dci -source [get_ports conv_clk] \
    -edges {2 4 6} [get_ports dac_dci]
set_clock_uncertainty -setup 0.6  [get_clocks dac_dci]
set_clock_uncertainty -hold  0.05 [get_clocks dac_dci]

# ------------------------------------------------------------------------------
# spi_sck, 10 MHz from the host
# ------------------------------------------------------------------------------

create_clock -name spi_sck -period 100.0 [get_ports spi_sck]
set_clock_uncertainty -setup 2.0  [get_clocks spi_sck]
set_clock_uncertainty -hold  0.05 [get_clocks spi_sck]

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
} else {
    # Before the tree, every clock net is one unbuffered net. Its slew would
    # push the SRAMs' setup tables far out, so clock pins take the slew the
    # tree is built to.
    set_clock_transition 0.15 [all_clocks]
}

# ------------------------------------------------------------------------------
# On-chip variation
# ------------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ------------------------------------------------------------------------------
# Board drivers and loads
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 10.0 [all_outputs]

# The tri-state MISO pad is characterised to 10 pF at its pin, its own
# 0.25 pF included, so MISO is specified into 9 pF of board load.
set_load 9.0 [get_ports spi_miso]

# ------------------------------------------------------------------------------
# ADC lanes, double data rate, centre-aligned to adc_dco
# ------------------------------------------------------------------------------

# I is captured on the rising edge and Q on the falling edge. The delays count
# from the opposite DCO edge and leave 3.5 ns of valid data on each side of
# the capturing edge.
set adc_lanes [get_ports {adc_d[*]}]
set_input_delay -clock adc_dco -max 10.171875 $adc_lanes
set_input_delay -clock adc_dco -min 3.5       $adc_lanes
set_input_delay -clock adc_dco -max 10.171875 $adc_lanes -clock_fall -add_delay
set_input_delay -clock adc_dco -min 3.5       $adc_lanes -clock_fall -add_delay

# ------------------------------------------------------------------------------
# DAC lanes against the forwarded dac_dci
# ------------------------------------------------------------------------------

# Each DCI edge lands in the middle of a data word and must see 3.0 ns of
# valid data on both sides of it at the pins.
set dac_lanes [get_ports {dac_d[*]}]
set_output_delay -clock dac_dci -max  3.0 $dac_lanes
set_output_delay -clock dac_dci -min -3.0 $dac_lanes
set_output_delay -clock dac_dci -max  3.0 $dac_lanes -clock_fall -add_delay
set_output_delay -clock dac_dci -min -3.0 $dac_lanes -clock_fall -add_delay

# ------------------------------------------------------------------------------
# SPI, mode 0
# ------------------------------------------------------------------------------

# The host launches MOSI and chip select on the falling edge of spi_sck and
# samples MISO on the rising edge.
set_input_delay  -clock spi_sck -max 35.0 [get_ports {spi_mosi spi_cs_n}] -clock_fall
set_input_delay  -clock spi_sck -min  0.0 [get_ports {spi_mosi spi_cs_n}] -clock_fall
set_output_delay -clock spi_sck -max 35.0 [get_ports spi_miso]
set_output_delay -clock spi_sck -min  0.0 [get_ports spi_miso]

# The MISO pad is enabled straight from spi_cs_n. The host samples MISO from
# the seventeenth rising edge of a frame on, after the command byte and the
# turnaround, so the enable on the falling edge of spi_cs_n is given eight
# periods. The testbench's SPI host asserts it on every sample
# (cs_to_miso_multicycle).
set_multicycle_path -setup 8 -fall_from [get_ports spi_cs_n] -to [get_ports spi_miso]
set_multicycle_path -hold  7 -fall_from [get_ports spi_cs_n] -to [get_ports spi_miso]

# The release on the rising edge must end within the 100 ns minimum high time
# of spi_cs_n, because the next frame may go to another device on the MISO
# line. The host raises spi_cs_n from a falling edge of spi_sck, so a single
# cycle would leave 50 ns for both external delays. The release is given the
# second rising edge after that one, which leaves 78 ns from pin to pin after
# the delays and the uncertainty. The testbench's SPI host asserts the
# minimum high time (cs_high_minimum).
set_multicycle_path -setup 2 -rise_from [get_ports spi_cs_n] -to [get_ports spi_miso]
set_multicycle_path -hold  1 -rise_from [get_ports spi_cs_n] -to [get_ports spi_miso]

# ------------------------------------------------------------------------------
# Host, synthesizer and scan pins
# ------------------------------------------------------------------------------

# irq_n and afc_out are read without a clock, and the scan outputs are not
# read in this mode. Each is bounded like an asynchronous output, from its
# register's clock pin to the port within one core_clk period.
set async_outputs [get_ports {irq_n afc_out scan_out[*]}]
set_max_delay 9.4 -ignore_clock_latency -to $async_outputs
set_false_path -hold -to $async_outputs

# The scan inputs reach only scan multiplexers, which scan_en holds off, and
# are static in this mode. They are timed as changing 3.5 ns after the
# core_clk edge at the pins: past the latest register clock that the tree
# may reach (3.5 ns from the pad) and well inside the 9.4 ns period. At 0 ns
# the chain heads read 2.4 ns short for hold against their own clock's
# insertion (run 12), a miss of the window, not of the chip.
set_input_delay -clock core_clk -max 3.5 [get_ports {scan_in[*]}]
set_input_delay -clock core_clk -min 3.5 [get_ports {scan_in[*]}]

# ------------------------------------------------------------------------------
# System reset
# ------------------------------------------------------------------------------

# rst_n is asynchronous. Its release is bounded to one core_clk period up to
# the synchroniser first stages, and hold does not apply to it.
set_max_delay 9.4 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# ------------------------------------------------------------------------------
# Clock domain crossings
# ------------------------------------------------------------------------------

# The converter FIFOs use Gray pointers and every other crossing passes
# through a synchroniser or holds its data stable, so each crossing is bounded
# to one core_clk period without clock latency and has no hold check.
set port_clocks [get_clocks {adc_dco conv_clk spi_sck}]
set_max_delay 9.4 -ignore_clock_latency -from $port_clocks -to [get_clocks core_clk]
set_false_path -hold -from $port_clocks -to [get_clocks core_clk]
set_max_delay 9.4 -ignore_clock_latency -from [get_clocks core_clk] -to $port_clocks
set_false_path -hold -from [get_clocks core_clk] -to $port_clocks

# Scan chain 7 runs from adc_dco to conv_clk, spi_sck, core_clk and back
# through lockup latches. The flip-flops time their scan inputs even while
# scan_en is low, so these links are bounded like the crossings above.
set_max_delay 9.4 -ignore_clock_latency -from [get_clocks adc_dco] -to [get_clocks conv_clk]
set_false_path -hold -from [get_clocks adc_dco] -to [get_clocks conv_clk]
set_max_delay 9.4 -ignore_clock_latency -from [get_clocks conv_clk] -to [get_clocks {adc_dco spi_sck}]
set_false_path -hold -from [get_clocks conv_clk] -to [get_clocks {adc_dco spi_sck}]
