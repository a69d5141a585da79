name,figure,value
demod,bench_symbol_cycles,6704
demod,bench_symbol_latency,6700
demod,cell_area_um2,358215
demod,core_area_um2,3.79869e+06
demod,die_area_um2,3.84999e+06
demod,excepted_endpoints,414
demod,exceptions,14
demod,hold_slack_ns,0.118809
demod,max_delays_ns,11.198
demod,period_ns,11.198
demod,power_mw,90.515
demod,setup_slack_ns,0.290792
demod,standard_cell_power_mw,26.5718
demod,synth_cells,22882
demod,timed_endpoints,29300
demod,wire_length_um,2.45031e+06
demod_eco1,bench_symbol_cycles,6704
demod_eco1,bench_symbol_latency,6700
demod_eco1,cell_area_um2,360829
demod_eco1,core_area_um2,3.79869e+06
demod_eco1,die_area_um2,3.84999e+06
demod_eco1,eco1_cells,240
demod_eco1,excepted_endpoints,414
demod_eco1,exceptions,14
demod_eco1,hold_slack_ns,0.087012
demod_eco1,max_delays_ns,11.198
demod_eco1,period_ns,11.198
demod_eco1,power_mw,90.4518
demod_eco1,setup_slack_ns,0.268598
demod_eco1,synth_cells,23114
demod_eco1,timed_endpoints,29610
demod_eco1,wire_length_um,2.5002e+06
demod_eco2,bench_symbol_cycles,6704
demod_eco2,bench_symbol_latency,6700
demod_eco2,cell_area_um2,361870
demod_eco2,core_area_um2,3.79869e+06
demod_eco2,die_area_um2,3.84999e+06
demod_eco2,eco2_cells,140
demod_eco2,excepted_endpoints,438
demod_eco2,exceptions,14
demod_eco2,hold_slack_ns,0.08693
demod_eco2,max_delays_ns,11.198
demod_eco2,period_ns,11.198
demod_eco2,power_mw,90.5157
demod_eco2,setup_slack_ns,0.268568
demod_eco2,synth_cells,23110
demod_eco2,timed_endpoints,29646
demod_eco2,wire_length_um,2.514e+06
demod_eco3,bench_symbol_cycles,6704
demod_eco3,bench_symbol_latency,6700
demod_eco3,cell_area_um2,361870
demod_eco3,core_area_um2,3.79869e+06
demod_eco3,die_area_um2,3.84999e+06
demod_eco3,eco3_cells,0
demod_eco3,excepted_endpoints,438
demod_eco3,exceptions,14
demod_eco3,hold_slack_ns,0.08693
demod_eco3,max_delays_ns,11.198
demod_eco3,period_ns,11.198
demod_eco3,power_mw,90.5309
demod_eco3,setup_slack_ns,0.184155
demod_eco3,synth_cells,23168
demod_eco3,timed_endpoints,29646
demod_eco3,wire_length_um,2.52169e+06
