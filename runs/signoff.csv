name,figure,value
hau_port,bench_accept_to_tx_cycles,10
hau_port,bench_link_cycles_per_line,18
hau_port,bench_return_cycles_per_line,4
hau_port,bench_rx_to_engine_cycles,14
hau_port,cell_area_um2,4461.44
hau_port,core_area_um2,6663.88
hau_port,die_area_um2,7022.66
hau_port,excepted_endpoints,346
hau_port,exceptions,10
hau_port,hold_slack_ns,0.011565
hau_port,max_delays_ns,0.9
hau_port,period_ns,0.941
hau_port,power_mw,5.50936
hau_port,setup_slack_ns,0.095332
hau_port,synth_cells,16143
hau_port,timed_endpoints,31037
hau_port,wire_length_um,124271
