# ==============================================================================
# place_repair_pre.tcl    Exceptions for the placement repair only
# ==============================================================================

# With ideal clocks the DAC lanes are timed against a dac_dci that has no
# latency, and read about 2 ns short, which no repair can mend. They are
# left out of this session's repair, so that it works on core_clk, and are
# timed after the tree.
set_false_path -to [get_ports {dac_d[*]}]
