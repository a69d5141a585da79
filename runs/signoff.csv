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
demod_eco1,bench_symbol_cycles,6704
demod_eco1,bench_symbol_latency,6700
demod_eco1,cell_area_um2,374005
demod_eco1,core_area_um2,4.0816e+06
demod_eco1,die_area_um2,4.13477e+06
demod_eco1,eco1_cells,247
demod_eco1,excepted_endpoints,414
demod_eco1,exceptions,15
demod_eco1,hold_slack_ns,0.022436
demod_eco1,max_delays_ns,11.198
demod_eco1,period_ns,11.198
demod_eco1,power_mw,92.5012
demod_eco1,setup_slack_ns,0.120849
demod_eco1,synth_cells,23077
demod_eco1,timed_endpoints,23924
demod_eco1,wire_length_um,2.87917e+06
demod_eco2,bench_symbol_cycles,6704
demod_eco2,bench_symbol_latency,6700
demod_eco2,cell_area_um2,375041
demod_eco2,core_area_um2,4.0816e+06
demod_eco2,die_area_um2,4.13477e+06
demod_eco2,eco2_cells,142
demod_eco2,excepted_endpoints,438
demod_eco2,exceptions,15
demod_eco2,hold_slack_ns,0.022503
demod_eco2,max_delays_ns,11.198
demod_eco2,period_ns,11.198
demod_eco2,power_mw,92.5648
demod_eco2,setup_slack_ns,0.125224
demod_eco2,synth_cells,23115
demod_eco2,timed_endpoints,23954
demod_eco2,wire_length_um,2.89347e+06
