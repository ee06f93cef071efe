name,figure,value
sru-base,bench_cycles,5760
sru-base,bench_free_quad_latency,9
sru-base,bench_quads_per_kcycle,1000
sru-base,bench_window_end_ns,4252
sru-base,bench_window_start_ns,480
sru-base,cell_area_um2,3128.08
sru-base,core_area_um2,43079.6
sru-base,die_area_um2,44352
sru-base,excepted_endpoints,6545
sru-base,exceptions,17
sru-base,hold_slack_ns,0.004983
sru-base,max_delays_ns,12.829
sru-base,period_ns,0.943
sru-base,power_mw,210.061
sru-base,setup_slack_ns,0.00093
sru-base,synth_cells,15439
sru-base,timed_endpoints,19529
sru-base,wire_length_um,347328
sru-short,bench_cycles,5760
sru-short,bench_free_quad_latency,9
sru-short,bench_quads_per_kcycle,1000
sru-short,bench_window_end_ns,4252
sru-short,bench_window_start_ns,480
sru-short,cell_area_um2,3061.79
sru-short,core_area_um2,40959.8
sru-short,die_area_um2,42177
sru-short,excepted_endpoints,6545
sru-short,exceptions,17
sru-short,hold_slack_ns,-0.0101
sru-short,max_delays_ns,12.829
sru-short,period_ns,0.943
sru-short,power_mw,212.782
sru-short,setup_slack_ns,0.004604
sru-short,synth_cells,15439
sru-short,timed_endpoints,19529
sru-short,wire_length_um,337028
sru_router-base,bench_cycles,5760
sru_router-base,bench_free_quad_latency,9
sru_router-base,bench_quads_per_kcycle,1000
sru_router-base,bench_window_end_ns,4252
sru_router-base,bench_window_start_ns,480
sru_router-base,cell_area_um2,5352.36
sru_router-base,core_area_um2,8727
sru_router-base,die_area_um2,9437.34
sru_router-base,excepted_endpoints,4
sru_router-base,exceptions,4
sru_router-base,hold_slack_ns,0.00507
sru_router-base,max_delays_ns,21.886
sru_router-base,period_ns,0.943
sru_router-base,power_mw,24.7799
sru_router-base,setup_slack_ns,4e-05
sru_router-base,synth_cells,22686
sru_router-base,timed_endpoints,33028
sru_router-base,wire_length_um,388755
sru_router-short,bench_cycles,5760
sru_router-short,bench_free_quad_latency,9
sru_router-short,bench_quads_per_kcycle,1000
sru_router-short,bench_window_end_ns,4252
sru_router-short,bench_window_start_ns,480
sru_router-short,cell_area_um2,5517.76
sru_router-short,core_area_um2,7824.21
sru_router-short,die_area_um2,8524.05
sru_router-short,excepted_endpoints,4
sru_router-short,exceptions,4
sru_router-short,hold_slack_ns,0.003695
sru_router-short,max_delays_ns,21.886
sru_router-short,period_ns,0.943
sru_router-short,power_mw,27.7526
sru_router-short,setup_slack_ns,-0.021038
sru_router-short,synth_cells,22686
sru_router-short,timed_endpoints,33256
sru_router-short,wire_length_um,405049
sru_slice-base,bench_cycles,5760
sru_slice-base,bench_free_quad_latency,9
sru_slice-base,bench_quads_per_kcycle,1000
sru_slice-base,bench_window_end_ns,4252
sru_slice-base,bench_window_start_ns,480
sru_slice-base,cell_area_um2,1768.92
sru_slice-base,core_area_um2,5079.44
sru_slice-base,die_area_um2,5442.16
sru_slice-base,excepted_endpoints,6
sru_slice-base,exceptions,4
sru_slice-base,hold_slack_ns,0.007067
sru_slice-base,max_delays_ns,21.886
sru_slice-base,period_ns,0.943
sru_slice-base,power_mw,42.2293
sru_slice-base,setup_slack_ns,0.011092
sru_slice-base,synth_cells,7722
sru_slice-base,timed_endpoints,12172
sru_slice-base,wire_length_um,98976
sru_slice-short,bench_cycles,5760
sru_slice-short,bench_free_quad_latency,9
sru_slice-short,bench_quads_per_kcycle,1000
sru_slice-short,bench_window_end_ns,4252
sru_slice-short,bench_window_start_ns,480
sru_slice-short,cell_area_um2,1782.51
sru_slice-short,core_area_um2,4616.26
sru_slice-short,die_area_um2,4952.79
sru_slice-short,excepted_endpoints,6
sru_slice-short,exceptions,4
sru_slice-short,hold_slack_ns,0.007955
sru_slice-short,max_delays_ns,21.886
sru_slice-short,period_ns,0.943
sru_slice-short,power_mw,42.1401
sru_slice-short,setup_slack_ns,0.010462
sru_slice-short,synth_cells,7722
sru_slice-short,timed_endpoints,12172
sru_slice-short,wire_length_um,88726.9
