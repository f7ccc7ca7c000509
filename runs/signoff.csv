name,figure,value
zunyite_imd,bench_cycles_per_mb,192
zunyite_imd,bench_pair_latency_cycles,526
zunyite_imd,bench_recon_loop_cycles,18
zunyite_imd,cell_area_um2,831218
zunyite_imd,core_area_um2,3.03673e+06
zunyite_imd,die_area_um2,3.12131e+06
zunyite_imd,excepted_endpoints,2658
zunyite_imd,exceptions,9
zunyite_imd,hold_slack_ns,0.039525
zunyite_imd,max_delays_ns,3
zunyite_imd,period_ns,7.5
zunyite_imd,power_mw,21.3554
zunyite_imd,setup_slack_ns,0.138695
zunyite_imd,synth_cells,47351
zunyite_imd,timed_endpoints,26877
zunyite_imd,wire_length_um,3.89639e+06
