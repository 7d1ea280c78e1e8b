name,figure,value
sgm_engine,bench_latency_cycles,7
sgm_engine,bench_pixels_per_cycle,0.9907
sgm_engine,cell_area_um2,1.44904e+06
sgm_engine,core_area_um2,4.48085e+06
sgm_engine,die_area_um2,4.57257e+06
sgm_engine,excepted_endpoints,2892
sgm_engine,exceptions,16
sgm_engine,hold_slack_ns,0.066049
sgm_engine,max_delays_ns,7.5
sgm_engine,period_ns,7.5
sgm_engine,power_mw,206.237
sgm_engine,setup_slack_ns,0.054096
sgm_engine,synth_cells,93741
sgm_engine,timed_endpoints,54872
sgm_engine,wire_length_um,5.20386e+06
sgm_engine_eco,bench_latency_cycles,7
sgm_engine_eco,bench_pixels_per_cycle,0.9907
sgm_engine_eco,cell_area_um2,1.44907e+06
sgm_engine_eco,core_area_um2,4.48085e+06
sgm_engine_eco,die_area_um2,4.57257e+06
sgm_engine_eco,eco_cells_changed,41
sgm_engine_eco,excepted_endpoints,2892
sgm_engine_eco,exceptions,16
sgm_engine_eco,hold_slack_ns,0.066201
sgm_engine_eco,max_delays_ns,7.5
sgm_engine_eco,period_ns,7.5
sgm_engine_eco,power_mw,206.24
sgm_engine_eco,setup_slack_ns,0.054446
sgm_engine_eco,synth_cells,94035
sgm_engine_eco,timed_endpoints,54872
sgm_engine_eco,wire_length_um,5.20775e+06
