name,figure,value
fpc_port,bench_port_events,310
fpc_port,bench_port_ltps,82
fpc_port,bench_port_status_accesses,20
fpc_port,cell_area_um2,5101.64
fpc_port,core_area_um2,8408.58
fpc_port,die_area_um2,8815.53
fpc_port,excepted_endpoints,9300
fpc_port,exceptions,25
fpc_port,hold_slack_ns,0.008933
fpc_port,max_delays_ns,4.5807
fpc_port,period_ns,0.7407
fpc_port,power_mw,17.3232
fpc_port,setup_slack_ns,0.053839
fpc_port,synth_cells,28268
fpc_port,timed_endpoints,38981
fpc_port,wire_length_um,180700
fpc_port_eco,bench_port_events,310
fpc_port_eco,bench_port_ltps,82
fpc_port_eco,bench_port_status_accesses,20
fpc_port_eco,cell_area_um2,5109.58
fpc_port_eco,core_area_um2,8408.58
fpc_port_eco,die_area_um2,8815.53
fpc_port_eco,excepted_endpoints,9324
fpc_port_eco,exceptions,25
fpc_port_eco,hold_slack_ns,0.008929
fpc_port_eco,max_delays_ns,4.5807
fpc_port_eco,period_ns,0.7407
fpc_port_eco,power_mw,17.3415
fpc_port_eco,setup_slack_ns,0.03632
fpc_port_eco,synth_cells,28349
fpc_port_eco,timed_endpoints,39017
fpc_port_eco,wire_length_um,181626
fpc_top,bench_event_drops,0
fpc_top,bench_event_rate_meps,4172.2
fpc_top,bench_mux_pulse_ps,640
fpc_top,bench_mux_switch_cycles,3.11
fpc_top,cell_area_um2,13519.9
fpc_top,core_area_um2,133416
fpc_top,die_area_um2,134560
fpc_top,excepted_endpoints,18822
fpc_top,exceptions,32
fpc_top,hold_slack_ns,0.013947
fpc_top,max_delays_ns,23.5807
fpc_top,period_ns,0.7407
fpc_top,power_mw,238.109
fpc_top,setup_slack_ns,0.018536
fpc_top,synth_cells,69304
fpc_top,timed_endpoints,129009
fpc_top,wire_length_um,947716
fpc_top_eco,bench_event_drops,0
fpc_top_eco,bench_event_rate_meps,4172.2
fpc_top_eco,bench_mux_pulse_ps,640
fpc_top_eco,bench_mux_switch_cycles,3.11
fpc_top_eco,cell_area_um2,13519.9
fpc_top_eco,core_area_um2,133416
fpc_top_eco,die_area_um2,134560
fpc_top_eco,excepted_endpoints,18822
fpc_top_eco,exceptions,32
fpc_top_eco,hold_slack_ns,0.013947
fpc_top_eco,max_delays_ns,23.5807
fpc_top_eco,period_ns,0.7407
fpc_top_eco,power_mw,238.256
fpc_top_eco,setup_slack_ns,0.012329
fpc_top_eco,synth_cells,69304
fpc_top_eco,timed_endpoints,129009
fpc_top_eco,wire_length_um,947716
