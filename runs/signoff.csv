name,figure,value
richmond_chip,bench_dab_symbol_cycles,22706
richmond_chip,bench_repeat_latency_ns,2146.98
richmond_chip,bench_symbol_cycles,22910
richmond_chip,cell_area_um2,1.65396e+06
richmond_chip,core_area_um2,6.45241e+06
richmond_chip,die_area_um2,1.0569e+07
richmond_chip,excepted_endpoints,802
richmond_chip,exceptions,17
richmond_chip,hold_slack_ns,-0.165369
richmond_chip,max_delays_ns,9.4
richmond_chip,multicycles,15
richmond_chip,period_ns,9.4
richmond_chip,power_mw,119.424
richmond_chip,setup_slack_ns,-2.64217
richmond_chip,synth_cells,96809
richmond_chip,timed_endpoints,76373
richmond_chip,wire_length_um,6.97931e+06
