name,figure,value
tsu_tile,bench_core_ipc_milli,1000
tsu_tile,bench_link_rx_bytes_per_kcycle,1000
tsu_tile,bench_link_tx_bytes_per_kcycle,1000
tsu_tile,bench_passthrough_cycles,7
tsu_tile,cell_area_um2,986999
tsu_tile,core_area_um2,3.46942e+06
tsu_tile,die_area_um2,3.55702e+06
tsu_tile,excepted_endpoints,1948
tsu_tile,exceptions,15
tsu_tile,hold_slack_ns,0.042808
tsu_tile,max_delays_ns,78.695
tsu_tile,period_ns,8.695
tsu_tile,power_mw,49.6251
tsu_tile,setup_slack_ns,0.313698
tsu_tile,synth_cells,42770
tsu_tile,timed_endpoints,41799
tsu_tile,wire_length_um,4.3053e+06
