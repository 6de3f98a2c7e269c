name,figure,value
fpc_port,bench_port_events,310
fpc_port,bench_port_ltps,82
fpc_port,bench_port_status_accesses,20
fpc_port,cell_area_um2,5201.11
fpc_port,core_area_um2,8408.58
fpc_port,die_area_um2,8815.53
fpc_port,excepted_endpoints,13680
fpc_port,exceptions,24
fpc_port,hold_slack_ns,0.014159
fpc_port,max_delays_ns,2.0207
fpc_port,period_ns,0.7407
fpc_port,power_mw,25.5894
fpc_port,setup_slack_ns,0.030643
fpc_port,synth_cells,28326
fpc_port,timed_endpoints,38966
fpc_port,wire_length_um,184895
