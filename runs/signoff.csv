name,figure,value
richmond_chip,bench_dab_symbol_cycles,15012
richmond_chip,bench_repeat_latency_ns,2146.98
richmond_chip,bench_symbol_cycles,22910
richmond_chip,cell_area_um2,1.70678e+06
richmond_chip,core_area_um2,6.45241e+06
richmond_chip,die_area_um2,1.0569e+07
richmond_chip,excepted_endpoints,800
richmond_chip,exceptions,19
richmond_chip,hold_slack_ns,0.04236
richmond_chip,max_delays_ns,9.4
richmond_chip,multicycles,18
richmond_chip,period_ns,9.4
richmond_chip,power_mw,121.954
richmond_chip,setup_slack_ns,0.001018
richmond_chip,synth_cells,100186
richmond_chip,timed_endpoints,77386
richmond_chip,wire_length_um,7.10561e+06
