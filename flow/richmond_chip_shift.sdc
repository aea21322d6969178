# ==============================================================================
# richmond_chip_shift.sdc    Scan shift constraints at 20 MHz
# ==============================================================================

# ------------------------------------------------------------------------------
# Mode strap
# ------------------------------------------------------------------------------

# In test mode every register is clocked from the core_clk pad through the
# clock multiplexers, and the resets follow rst_n. scan_en stays free, so
# capture cycles between the functional domains are timed on scan_clk as well.
set_case_analysis 1 [get_ports test_mode]

# ------------------------------------------------------------------------------
# scan_clk, 20 MHz on the core_clk pad
# ------------------------------------------------------------------------------

create_clock -name scan_clk -period 50.0 [get_ports core_clk]
set_clock_uncertainty -setup 0.28 [get_clocks scan_clk]
set_clock_uncertainty -hold  0.05 [get_clocks scan_clk]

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
# Tester drivers and loads
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 10.0 [all_outputs]
set_load 9.0 [get_ports spi_miso]

# ------------------------------------------------------------------------------
# Tester pins
# ------------------------------------------------------------------------------

# The tester forces inputs 5 to 10 ns after the scan clock's edge at the pin
# and strobes outputs 10 ns before the next edge. The 5 ns cover the scan
# clock's insertion, so no input needs a delay for shift hold.

set tester_inputs [get_ports {adc_d[*] adc_dco conv_clk spi_sck spi_cs_n spi_mosi
                              rst_n scan_en scan_in[*]}]
set_input_delay  -clock scan_clk -max 10.0 $tester_inputs
set_input_delay  -clock scan_clk -min  5.0 $tester_inputs
set_output_delay -clock scan_clk -max 10.0 [all_outputs]
set_output_delay -clock scan_clk -min  0.0 [all_outputs]
