name,figure,value
demod,bench_symbol_cycles,6704
demod,bench_symbol_latency,6700
demod,cell_area_um2,339642
demod,core_area_um2,5.50328e+06
demod,die_area_um2,5.56499e+06
demod,excepted_endpoints,414
demod,exceptions,15
demod,hold_slack_ns,0.135704
demod,max_delays_ns,11.198
demod,period_ns,11.198
demod,power_mw,87.1009
demod,setup_slack_ns,0.91478
demod,synth_cells,22858
demod,timed_endpoints,23665
demod,wire_length_um,2.16844e+06
