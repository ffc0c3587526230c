name,figure,value
pelmo_cpe,bench_latency_cycles,92
pelmo_cpe,bench_symbols_per_cycle,4
pelmo_cpe,cell_area_um2,8241.14
pelmo_cpe,core_area_um2,17084.5
pelmo_cpe,die_area_um2,17662.1
pelmo_cpe,die_aspect,1.4
pelmo_cpe,excepted_endpoints,0
pelmo_cpe,exceptions,3
pelmo_cpe,hold_slack_ns,0.008625
pelmo_cpe,latency_spread_cycles,0
pelmo_cpe,period_ns,0.8888
pelmo_cpe,power_mw,63.8435
pelmo_cpe,setup_slack_ns,0.013269
pelmo_cpe,synth_cells,51644
pelmo_cpe,timed_endpoints,37143
pelmo_cpe,wire_length_um,215721
