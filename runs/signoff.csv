name,figure,value
pelmo_cpe,bench_latency_cycles,92
pelmo_cpe,bench_symbols_per_cycle,4
pelmo_cpe,cell_area_um2,8136.27
pelmo_cpe,core_area_um2,17084.5
pelmo_cpe,die_area_um2,17662.1
pelmo_cpe,die_aspect,1.4
pelmo_cpe,excepted_endpoints,0
pelmo_cpe,exceptions,2
pelmo_cpe,hold_slack_ns,0.00545
pelmo_cpe,latency_spread_cycles,0
pelmo_cpe,period_ns,0.8888
pelmo_cpe,power_mw,63.3925
pelmo_cpe,setup_slack_ns,0.01431
pelmo_cpe,synth_cells,51098
pelmo_cpe,timed_endpoints,37152
pelmo_cpe,wire_length_um,215782
