# ==============================================================================
# late_lanes.sdc    One ADC lane late and one DAC lane overloaded
# ==============================================================================

# adc_d[7] arrives 10 ns after the other lanes, which no capture can absorb.
# All four delays are restated, since one without -add_delay drops the rest.
set late_lane [get_ports {adc_d[7]}]
set_input_delay -clock adc_dco -max 19.671875 $late_lane
set_input_delay -clock adc_dco -min 4.0       $late_lane -add_delay
set_input_delay -clock adc_dco -max 19.671875 $late_lane -clock_fall -add_delay
set_input_delay -clock adc_dco -min 4.0       $late_lane -clock_fall -add_delay

# dac_d[5] drives four times the board load of the other lanes
set_load 40.0 [get_ports {dac_d[5]}]
