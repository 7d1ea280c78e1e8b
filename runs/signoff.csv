name,figure,value
sgm_engine,bench_latency_cycles,7
sgm_engine,bench_pixels_per_cycle,0.9907
sgm_engine,cell_area_um2,1.57057e+06
sgm_engine,core_area_um2,4.48085e+06
sgm_engine,die_area_um2,4.57257e+06
sgm_engine,excepted_endpoints,2926
sgm_engine,exceptions,16
sgm_engine,hold_slack_ns,0.073958
sgm_engine,max_delays_ns,7.5
sgm_engine,period_ns,7.5
sgm_engine,power_mw,271.006
sgm_engine,setup_slack_ns,-0.514669
sgm_engine,synth_cells,93741
sgm_engine,timed_endpoints,54889
sgm_engine,wire_length_um,5.2086e+06
