name,figure,value
lohr_ddp,bench_cycles,207549
lohr_ddp,bench_dropped_echoes,0
lohr_ddp,bench_window_cycles,8339
lohr_ddp,cell_area_um2,1.51686e+06
lohr_ddp,core_area_um2,5.61929e+06
lohr_ddp,die_area_um2,5.79665e+06
lohr_ddp,excepted_endpoints,2116
lohr_ddp,exceptions,6
lohr_ddp,hold_slack_ns,0.060418
lohr_ddp,max_delays_ns,10
lohr_ddp,period_ns,10
lohr_ddp,power_mw,61.4763
lohr_ddp,setup_slack_ns,0.008536
lohr_ddp,synth_cells,69461
lohr_ddp,timed_endpoints,45939
lohr_ddp,wire_length_um,4.48412e+06
