name,figure,value
dromore,bench_cycles,9925
dromore,bench_idle_latency_cycles,12
dromore,bench_peak_end_ns,10738.6
dromore,bench_peak_start_ns,7402.58
dromore,bench_placements_per_cycle,1.785
dromore,cell_area_um2,15020.8
dromore,core_area_um2,55404
dromore,die_area_um2,57463.9
dromore,excepted_endpoints,12
dromore,exceptions,12
dromore,hold_slack_ns,-0.050363
dromore,max_delays_ns,11.111
dromore,period_ns,1.111
dromore,power_mw,140.753
dromore,setup_slack_ns,-0.005336
dromore,synth_cells,110051
dromore,timed_endpoints,60707
dromore,wire_length_um,1.07745e+06
