name,figure,value
txdpd,bench_forward_latency_cycles,13
txdpd,bench_forward_samples_per_cycle,1
txdpd,bench_unknowns,9
txdpd,bench_update_cycles,109
txdpd,bench_update_interval_cycles,122
txdpd,cell_area_um2,7644.67
txdpd,core_area_um2,23561.9
txdpd,die_area_um2,24987.2
txdpd,excepted_endpoints,4
txdpd,exceptions,5
txdpd,hold_slack_ns,0.001684
txdpd,max_delays_ns,10.943
txdpd,period_ns,0.943
txdpd,power_mw,97.1833
txdpd,setup_slack_ns,0.022982
txdpd,synth_cells,45880
txdpd,timed_endpoints,36114
txdpd,update_interval_at_13_unknowns,254.543
txdpd,update_margin_cycles,13
txdpd,wire_length_um,394895
txdpd_eco,bench_forward_latency_cycles,13
txdpd_eco,bench_forward_samples_per_cycle,1
txdpd_eco,bench_unknowns,9
txdpd_eco,bench_update_cycles,109
txdpd_eco,bench_update_interval_cycles,122
txdpd_eco,cell_area_um2,7653.52
txdpd_eco,core_area_um2,23561.9
txdpd_eco,die_area_um2,24987.2
txdpd_eco,excepted_endpoints,4
txdpd_eco,exceptions,5
txdpd_eco,hold_slack_ns,0.001766
txdpd_eco,max_delays_ns,10.943
txdpd_eco,period_ns,0.943
txdpd_eco,power_mw,97.1876
txdpd_eco,setup_slack_ns,0.02228
txdpd_eco,synth_cells,45956
txdpd_eco,timed_endpoints,36119
txdpd_eco,update_interval_at_13_unknowns,254.543
txdpd_eco,update_margin_cycles,13
txdpd_eco,wire_length_um,396252
txdpd_lp,bench_forward_latency_cycles,13
txdpd_lp,bench_forward_samples_per_cycle,1
txdpd_lp,bench_unknowns,9
txdpd_lp,bench_update_cycles,109
txdpd_lp,bench_update_interval_cycles,122
txdpd_lp,cell_area_um2,7418.6
txdpd_lp,core_area_um2,22748.4
txdpd_lp,die_area_um2,24149.3
txdpd_lp,excepted_endpoints,4
txdpd_lp,exceptions,5
txdpd_lp,hold_slack_ns,0.011815
txdpd_lp,max_delays_ns,10.943
txdpd_lp,period_ns,0.943
txdpd_lp,power_mw,41.4412
txdpd_lp,setup_slack_ns,0.012757
txdpd_lp,synth_cells,42665
txdpd_lp,timed_endpoints,36420
txdpd_lp,update_interval_at_13_unknowns,254.543
txdpd_lp,update_margin_cycles,13
txdpd_lp,wire_length_um,379065
txdpd_m3,bench_forward_latency_cycles,13
txdpd_m3,bench_forward_samples_per_cycle,1
txdpd_m3,bench_unknowns,13
txdpd_m3,bench_update_cycles,184
txdpd_m3,bench_update_interval_cycles,256
txdpd_m3,cell_area_um2,9162.12
txdpd_m3,core_area_um2,26833.2
txdpd_m3,die_area_um2,28353
txdpd_m3,excepted_endpoints,4
txdpd_m3,exceptions,5
txdpd_m3,hold_slack_ns,0.011819
txdpd_m3,max_delays_ns,10.943
txdpd_m3,period_ns,0.943
txdpd_m3,power_mw,102.185
txdpd_m3,setup_slack_ns,0.014144
txdpd_m3,synth_cells,54819
txdpd_m3,timed_endpoints,43689
txdpd_m3,update_interval_at_13_unknowns,256
txdpd_m3,update_margin_cycles,72
txdpd_m3,wire_length_um,471166
txdpd_metal,bench_forward_latency_cycles,13
txdpd_metal,bench_forward_samples_per_cycle,1
txdpd_metal,bench_unknowns,9
txdpd_metal,bench_update_cycles,109
txdpd_metal,bench_update_interval_cycles,122
txdpd_metal,cell_area_um2,7653.52
txdpd_metal,core_area_um2,23561.9
txdpd_metal,die_area_um2,24987.2
txdpd_metal,excepted_endpoints,4
txdpd_metal,exceptions,5
txdpd_metal,hold_slack_ns,0.002552
txdpd_metal,max_delays_ns,10.943
txdpd_metal,period_ns,0.943
txdpd_metal,power_mw,97.1888
txdpd_metal,setup_slack_ns,0.02231
txdpd_metal,synth_cells,46378
txdpd_metal,timed_endpoints,36119
txdpd_metal,update_interval_at_13_unknowns,254.543
txdpd_metal,update_margin_cycles,13
txdpd_metal,wire_length_um,397388
