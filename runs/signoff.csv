name,figure,value
hwq_ring,bench_mbist_cycles,1286
hwq_ring,bench_read_latency_max,4
hwq_ring,bench_stop_rate_pct,70.83
hwq_ring,bench_write_latency_max,15
hwq_ring,cell_area_um2,3437.1
hwq_ring,core_area_um2,116403
hwq_ring,die_area_um2,117729
hwq_ring,excepted_endpoints,2460
hwq_ring,exceptions,29
hwq_ring,hold_slack_ns,-0.01753
hwq_ring,max_delays_ns,11
hwq_ring,multicycles,3
hwq_ring,period_ns,1
hwq_ring,power_mw,224.333
hwq_ring,setup_slack_ns,-0.098411
hwq_ring,synth_cells,12518
hwq_ring,timed_endpoints,29031
hwq_ring,wire_length_um,566346
hwq_stop,bench_mbist_cycles,1286
hwq_stop,bench_read_latency_max,4
hwq_stop,bench_stop_rate_pct,70.83
hwq_stop,bench_write_latency_max,15
hwq_stop,cell_area_um2,4419.17
hwq_stop,core_area_um2,11020.8
hwq_stop,die_area_um2,11323.2
hwq_stop,excepted_endpoints,6
hwq_stop,exceptions,9
hwq_stop,hold_slack_ns,0.00736
hwq_stop,max_delays_ns,0.5
hwq_stop,period_ns,1
hwq_stop,power_mw,26.9682
hwq_stop,setup_slack_ns,0.009025
hwq_stop,synth_cells,22226
hwq_stop,timed_endpoints,32439
hwq_stop,wire_length_um,313709
