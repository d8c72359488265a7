name,figure,value
adm_quad,bench_core_reset_fill_entries,4
adm_quad,bench_decision_latency_cycles,8
adm_quad,bench_descriptors_per_kcycle,1000
adm_quad,bench_power_window_end_ns,8285
adm_quad,bench_power_window_start_ns,6285
adm_quad,bench_release_fill_entries,4
adm_quad,bench_release_fill_gapped_entries,3
adm_quad,bench_release_rate_in_turn_per_100_cycles,100
adm_quad,bench_release_rate_per_100_cycles,100
adm_quad,bench_release_rate_taken_per_800_cycles,600
adm_quad,cell_area_um2,4039.02
adm_quad,core_area_um2,8984.55
adm_quad,die_area_um2,9401.3
adm_quad,excepted_endpoints,0
adm_quad,exceptions,1
adm_quad,hold_slack_ns,0.006267
adm_quad,period_ns,0.8
adm_quad,power_mw,63.3054
adm_quad,setup_slack_ns,0.006782
adm_quad,synth_cells,23622
adm_quad,timed_endpoints,28011
adm_quad,wire_length_um,145822
adm_quad_eco,bench_core_reset_fill_entries,4
adm_quad_eco,bench_decision_latency_cycles,8
adm_quad_eco,bench_descriptors_per_kcycle,1000
adm_quad_eco,bench_power_window_end_ns,8285
adm_quad_eco,bench_power_window_start_ns,6285
adm_quad_eco,bench_release_fill_entries,4
adm_quad_eco,bench_release_fill_gapped_entries,3
adm_quad_eco,bench_release_rate_in_turn_per_100_cycles,100
adm_quad_eco,bench_release_rate_per_100_cycles,100
adm_quad_eco,bench_release_rate_taken_per_800_cycles,600
adm_quad_eco,cell_area_um2,4420.23
adm_quad_eco,core_area_um2,9587.81
adm_quad_eco,die_area_um2,10018.8
adm_quad_eco,excepted_endpoints,0
adm_quad_eco,exceptions,1
adm_quad_eco,hold_slack_ns,0.005778
adm_quad_eco,period_ns,0.8
adm_quad_eco,power_mw,69.1806
adm_quad_eco,setup_slack_ns,0.002325
adm_quad_eco,synth_cells,24143
adm_quad_eco,timed_endpoints,27760
adm_quad_eco,wire_length_um,151984
calpe_adm,bench_core_reset_fill_entries,4
calpe_adm,bench_decision_latency_cycles,8
calpe_adm,bench_descriptors_per_kcycle,1000
calpe_adm,bench_power_window_end_ns,8285
calpe_adm,bench_power_window_start_ns,6285
calpe_adm,bench_release_fill_entries,4
calpe_adm,bench_release_fill_gapped_entries,3
calpe_adm,bench_release_rate_in_turn_per_100_cycles,100
calpe_adm,bench_release_rate_per_100_cycles,100
calpe_adm,bench_release_rate_taken_per_800_cycles,600
calpe_adm,bench_shift_fill_entries,4
calpe_adm,bench_shift_window_end_ns,21164
calpe_adm,bench_shift_window_start_ns,17964
calpe_adm,cell_area_um2,1553.06
calpe_adm,core_area_um2,109232
calpe_adm,die_area_um2,110256
calpe_adm,excepted_endpoints,1741
calpe_adm,exceptions,14
calpe_adm,hold_slack_ns,0.006481
calpe_adm,max_delays_ns,0.8
calpe_adm,period_ns,0.8
calpe_adm,power_mw,509.164
calpe_adm,setup_slack_ns,0.006097
calpe_adm,synth_cells,6655
calpe_adm,timed_endpoints,8343
calpe_adm,wire_length_um,328921
calpe_adm_eco,bench_core_reset_fill_entries,4
calpe_adm_eco,bench_decision_latency_cycles,8
calpe_adm_eco,bench_descriptors_per_kcycle,1000
calpe_adm_eco,bench_power_window_end_ns,8285
calpe_adm_eco,bench_power_window_start_ns,6285
calpe_adm_eco,bench_release_fill_entries,4
calpe_adm_eco,bench_release_fill_gapped_entries,3
calpe_adm_eco,bench_release_rate_in_turn_per_100_cycles,100
calpe_adm_eco,bench_release_rate_per_100_cycles,100
calpe_adm_eco,bench_release_rate_taken_per_800_cycles,600
calpe_adm_eco,bench_shift_fill_entries,4
calpe_adm_eco,bench_shift_window_end_ns,21164
calpe_adm_eco,bench_shift_window_start_ns,17964
calpe_adm_eco,cell_area_um2,1546.08
calpe_adm_eco,core_area_um2,117273
calpe_adm_eco,die_area_um2,118334
calpe_adm_eco,excepted_endpoints,1701
calpe_adm_eco,exceptions,14
calpe_adm_eco,hold_slack_ns,0.00648
calpe_adm_eco,max_delays_ns,0.8
calpe_adm_eco,period_ns,0.8
calpe_adm_eco,power_mw,561
calpe_adm_eco,setup_slack_ns,0.006097
calpe_adm_eco,synth_cells,6641
calpe_adm_eco,timed_endpoints,8281
calpe_adm_eco,wire_length_um,339094
