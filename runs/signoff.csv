name,figure,value
str_bank,bench_latency_port_cycles,30
str_bank,bench_out_symbols_per_cycle,0.5
str_bank,cell_area_um2,7697.72
str_bank,core_area_um2,35922.8
str_bank,die_area_um2,36956.2
str_bank,excepted_endpoints,84
str_bank,exceptions,11
str_bank,hold_slack_ns,0.005051
str_bank,max_delays_ns,0.947
str_bank,period_ns,0.947
str_bank,power_mw,116.2
str_bank,setup_slack_ns,0.075164
str_bank,synth_cells,43836
str_bank,timed_endpoints,52320
str_bank,wire_length_um,391873
