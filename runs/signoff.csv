name,figure,value
dromore,bench_config_read_gap_behind_placements,3
dromore,bench_config_response_max,21
dromore,bench_config_take_gap_max,8
dromore,bench_cycles,9922
dromore,bench_idle_latency_cycles,12
dromore,bench_peak_end_ns,10738.6
dromore,bench_peak_start_ns,7402.58
dromore,bench_placements_per_cycle,1.816
dromore,cell_area_um2,14441.6
dromore,core_area_um2,55404
dromore,die_area_um2,57463.9
dromore,excepted_endpoints,12
dromore,exceptions,12
dromore,hold_slack_ns,0.006152
dromore,max_delays_ns,11.111
dromore,period_ns,1.111
dromore,power_mw,132.698
dromore,setup_slack_ns,0.00899
dromore,synth_cells,109871
dromore,timed_endpoints,62525
dromore,wire_length_um,1.00042e+06
dromore-tag,bench_config_gap_0_ing0,4
dromore-tag,bench_config_gap_1_ing1,4
dromore-tag,bench_config_gap_2_ing0,3
dromore-tag,bench_config_gap_2_ing1,3
dromore-tag,bench_config_latency_0_ing0,11
dromore-tag,bench_config_latency_1_ing1,11
dromore-tag,bench_config_latency_2_ing0,10
dromore-tag,bench_config_latency_2_ing1,10
dromore-tag,bench_cycles,9925
dromore-tag,bench_idle_latency_cycles,12
dromore-tag,bench_peak_end_ns,10738.6
dromore-tag,bench_peak_start_ns,7402.58
dromore-tag,bench_placements_per_cycle,1.785
dromore-tag,cell_area_um2,16414.2
dromore-tag,core_area_um2,55404
dromore-tag,die_area_um2,57463.9
dromore-tag,excepted_endpoints,12
dromore-tag,exceptions,12
dromore-tag,hold_slack_ns,0.004576
dromore-tag,max_delays_ns,11.111
dromore-tag,period_ns,1.111
dromore-tag,power_mw,141.868
dromore-tag,setup_slack_ns,-0.018013
dromore-tag,synth_cells,115364
dromore-tag,timed_endpoints,71777
dromore-tag,wire_length_um,1.18704e+06
