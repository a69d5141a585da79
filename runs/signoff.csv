name,figure,value
demod,bench_symbol_cycles,6704
demod,bench_symbol_latency,6700
demod,cell_area_um2,371127
demod,core_area_um2,4.0816e+06
demod,die_area_um2,4.13477e+06
demod,excepted_endpoints,414
demod,exceptions,15
demod,hold_slack_ns,0.129164
demod,max_delays_ns,11.198
demod,period_ns,11.198
demod,power_mw,92.497
demod,setup_slack_ns,0.161354
demod,synth_cells,22858
demod,timed_endpoints,23665
demod,wire_length_um,2.81551e+06
