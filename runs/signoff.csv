name,figure,value
str_bank,bench_latency_port_cycles,30
str_bank,bench_out_symbols_per_cycle,0.5
str_bank,cell_area_um2,7797.94
str_bank,core_area_um2,35922.8
str_bank,die_area_um2,36956.2
str_bank,excepted_endpoints,84
str_bank,exceptions,11
str_bank,hold_slack_ns,0.006399
str_bank,max_delays_ns,0.947
str_bank,period_ns,0.947
str_bank,power_mw,116.43
str_bank,setup_slack_ns,0.098555
str_bank,synth_cells,43836
str_bank,timed_endpoints,52320
str_bank,wire_length_um,390779
str_bank_1200,bench_latency_port_cycles,30
str_bank_1200,bench_out_symbols_per_cycle,0.5
str_bank_1200,cell_area_um2,8236.5
str_bank_1200,core_area_um2,35922.8
str_bank_1200,die_area_um2,36956.2
str_bank_1200,excepted_endpoints,84
str_bank_1200,exceptions,11
str_bank_1200,hold_slack_ns,0.00764
str_bank_1200,max_delays_ns,0.833
str_bank_1200,period_ns,0.833
str_bank_1200,power_mw,132.638
str_bank_1200,setup_slack_ns,0.054628
str_bank_1200,synth_cells,43746
str_bank_1200,timed_endpoints,55104
str_bank_1200,wire_length_um,422282
str_bank_eco,bench_latency_port_cycles,30
str_bank_eco,bench_out_symbols_per_cycle,0.5
str_bank_eco,cell_area_um2,7984.66
str_bank_eco,core_area_um2,35922.8
str_bank_eco,die_area_um2,36956.2
str_bank_eco,excepted_endpoints,84
str_bank_eco,exceptions,11
str_bank_eco,hold_slack_ns,0.00982
str_bank_eco,max_delays_ns,0.947
str_bank_eco,period_ns,0.947
str_bank_eco,power_mw,116.959
str_bank_eco,setup_slack_ns,0.058412
str_bank_eco,synth_cells,43836
str_bank_eco,timed_endpoints,52320
str_bank_eco,wire_length_um,392635
str_bank_fix1,bench_latency_port_cycles,30
str_bank_fix1,bench_out_symbols_per_cycle,0.5
str_bank_fix1,cell_area_um2,7984.66
str_bank_fix1,core_area_um2,35922.8
str_bank_fix1,die_area_um2,36956.2
str_bank_fix1,excepted_endpoints,84
str_bank_fix1,exceptions,11
str_bank_fix1,hold_slack_ns,0.00982
str_bank_fix1,max_delays_ns,0.947
str_bank_fix1,period_ns,0.947
str_bank_fix1,power_mw,116.959
str_bank_fix1,setup_slack_ns,0.058412
str_bank_fix1,synth_cells,43745
str_bank_fix1,timed_endpoints,52320
str_bank_fix1,wire_length_um,392677
str_bank_fix2,bench_latency_port_cycles,30
str_bank_fix2,bench_out_symbols_per_cycle,0.5
str_bank_fix2,cell_area_um2,8225.64
str_bank_fix2,core_area_um2,35922.8
str_bank_fix2,die_area_um2,36956.2
str_bank_fix2,excepted_endpoints,84
str_bank_fix2,exceptions,11
str_bank_fix2,hold_slack_ns,0.007828
str_bank_fix2,max_delays_ns,0.947
str_bank_fix2,period_ns,0.947
str_bank_fix2,power_mw,117.237
str_bank_fix2,setup_slack_ns,0.07068
str_bank_fix2,synth_cells,43646
str_bank_fix2,timed_endpoints,55104
str_bank_fix2,wire_length_um,419586
str_bank_n20,bench_latency_port_cycles,29
str_bank_n20,bench_out_symbols_per_cycle,0.5
str_bank_n20,cell_area_um2,9794.77
str_bank_n20,core_area_um2,44349.7
str_bank_n20,die_area_um2,45496.9
str_bank_n20,excepted_endpoints,84
str_bank_n20,exceptions,11
str_bank_n20,hold_slack_ns,0.008155
str_bank_n20,max_delays_ns,0.947
str_bank_n20,period_ns,0.947
str_bank_n20,power_mw,138.867
str_bank_n20,setup_slack_ns,0.101749
str_bank_n20,synth_cells,53583
str_bank_n20,timed_endpoints,66066
str_bank_n20,wire_length_um,513910
