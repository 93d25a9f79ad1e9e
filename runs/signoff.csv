name,figure,value
hau,bench_accept_to_tx_cycles,10
hau,bench_link_cycles_per_line,18
hau,bench_return_cycles_per_line,4
hau,bench_rx_to_engine_cycles,14
hau,cell_area_um2,9284.91
hau,core_area_um2,89145.6
hau,die_area_um2,91889
hau,excepted_endpoints,330
hau,exceptions,14
hau,hold_slack_ns,0.005994
hau,max_delays_ns,0.9
hau,period_ns,0.941
hau,power_mw,100.943
hau,setup_slack_ns,0.07099
hau,synth_cells,45857
hau,timed_endpoints,46748
hau,wire_length_um,1.00267e+06
hau_port,bench_accept_to_tx_cycles,10
hau_port,bench_link_cycles_per_line,18
hau_port,bench_return_cycles_per_line,4
hau_port,bench_rx_to_engine_cycles,14
hau_port,cell_area_um2,4054.67
hau_port,core_area_um2,6663.88
hau_port,die_area_um2,7022.66
hau_port,excepted_endpoints,346
hau_port,exceptions,10
hau_port,hold_slack_ns,0.004219
hau_port,max_delays_ns,0.9
hau_port,period_ns,0.941
hau_port,power_mw,5.19343
hau_port,setup_slack_ns,0.087936
hau_port,synth_cells,15885
hau_port,timed_endpoints,31073
hau_port,wire_length_um,137221
