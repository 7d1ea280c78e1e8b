name,figure,value
sgm_engine,bench_latency_cycles,7
sgm_engine,bench_pixels_per_cycle,0.9907
sgm_engine,cell_area_um2,1.45438e+06
sgm_engine,core_area_um2,4.48085e+06
sgm_engine,die_area_um2,4.57257e+06
sgm_engine,excepted_endpoints,2994
sgm_engine,exceptions,16
sgm_engine,hold_slack_ns,0.047743
sgm_engine,max_delays_ns,7.5
sgm_engine,period_ns,7.5
sgm_engine,power_mw,208.183
sgm_engine,setup_slack_ns,0.129872
sgm_engine,synth_cells,99793
sgm_engine,timed_endpoints,54891
sgm_engine,wire_length_um,5.21105e+06
sgm_engine_eco,bench_latency_cycles,7
sgm_engine_eco,bench_pixels_per_cycle,0.9907
sgm_engine_eco,cell_area_um2,1.45446e+06
sgm_engine_eco,core_area_um2,4.48085e+06
sgm_engine_eco,die_area_um2,4.57257e+06
sgm_engine_eco,eco_cells_changed,37
sgm_engine_eco,excepted_endpoints,2994
sgm_engine_eco,exceptions,16
sgm_engine_eco,hold_slack_ns,0.048047
sgm_engine_eco,max_delays_ns,7.5
sgm_engine_eco,period_ns,7.5
sgm_engine_eco,power_mw,208.184
sgm_engine_eco,setup_slack_ns,0.130072
sgm_engine_eco,synth_cells,99805
sgm_engine_eco,timed_endpoints,54891
sgm_engine_eco,wire_length_um,5.21426e+06
