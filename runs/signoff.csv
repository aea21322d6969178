name,figure,value
richmond_chip,bench_dab_symbol_cycles,15012
richmond_chip,bench_repeat_latency_ns,2146.98
richmond_chip,bench_symbol_cycles,22910
richmond_chip,cell_area_um2,1.70746e+06
richmond_chip,core_area_um2,6.45241e+06
richmond_chip,die_area_um2,1.0569e+07
richmond_chip,excepted_endpoints,800
richmond_chip,exceptions,19
richmond_chip,hold_slack_ns,0.041914
richmond_chip,max_delays_ns,9.4
richmond_chip,multicycles,18
richmond_chip,period_ns,9.4
richmond_chip,power_mw,121.978
richmond_chip,setup_slack_ns,0.019687
richmond_chip,synth_cells,99856
richmond_chip,timed_endpoints,77435
richmond_chip,wire_length_um,7.10492e+06
