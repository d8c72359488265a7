name,figure,value
adm_quad,bench_decision_latency_cycles,8
adm_quad,bench_descriptors_per_kcycle,1000
adm_quad,bench_power_window_end_ns,8285
adm_quad,bench_power_window_start_ns,6285
adm_quad,cell_area_um2,4490.51
adm_quad,core_area_um2,9587.81
adm_quad,die_area_um2,10018.8
adm_quad,excepted_endpoints,0
adm_quad,exceptions,2
adm_quad,hold_slack_ns,0.00695
adm_quad,period_ns,0.8
adm_quad,power_mw,69.1471
adm_quad,setup_slack_ns,0.001455
adm_quad,synth_cells,24193
adm_quad,timed_endpoints,22412
adm_quad,wire_length_um,149875
