name,figure,value
txdpd,bench_forward_latency_cycles,13
txdpd,bench_forward_samples_per_cycle,1
txdpd,bench_unknowns,9
txdpd,bench_update_cycles,109
txdpd,bench_update_interval_cycles,122
txdpd,cell_area_um2,7642.98
txdpd,core_area_um2,23561.9
txdpd,die_area_um2,24987.2
txdpd,excepted_endpoints,4
txdpd,exceptions,5
txdpd,hold_slack_ns,0.001657
txdpd,max_delays_ns,10.943
txdpd,period_ns,0.943
txdpd,power_mw,97.1814
txdpd,setup_slack_ns,0.022981
txdpd,synth_cells,45802
txdpd,timed_endpoints,36109
txdpd,update_interval_at_13_unknowns,254.543
txdpd,update_margin_cycles,13
txdpd,wire_length_um,394615
txdpd_eco,bench_forward_latency_cycles,13
txdpd_eco,bench_forward_samples_per_cycle,1
txdpd_eco,bench_unknowns,9
txdpd_eco,bench_update_cycles,109
txdpd_eco,bench_update_interval_cycles,122
txdpd_eco,cell_area_um2,7651.83
txdpd_eco,core_area_um2,23561.9
txdpd_eco,die_area_um2,24987.2
txdpd_eco,excepted_endpoints,4
txdpd_eco,exceptions,5
txdpd_eco,hold_slack_ns,0.001768
txdpd_eco,max_delays_ns,10.943
txdpd_eco,period_ns,0.943
txdpd_eco,power_mw,97.1858
txdpd_eco,setup_slack_ns,0.02227
txdpd_eco,synth_cells,46202
txdpd_eco,timed_endpoints,36114
txdpd_eco,update_interval_at_13_unknowns,254.543
txdpd_eco,update_margin_cycles,13
txdpd_eco,wire_length_um,395982
txdpd_lp,bench_forward_latency_cycles,13
txdpd_lp,bench_forward_samples_per_cycle,1
txdpd_lp,bench_unknowns,9
txdpd_lp,bench_update_cycles,109
txdpd_lp,bench_update_interval_cycles,122
txdpd_lp,cell_area_um2,7416.71
txdpd_lp,core_area_um2,22748.4
txdpd_lp,die_area_um2,24149.3
txdpd_lp,excepted_endpoints,4
txdpd_lp,exceptions,5
txdpd_lp,hold_slack_ns,0.011803
txdpd_lp,max_delays_ns,10.943
txdpd_lp,period_ns,0.943
txdpd_lp,power_mw,41.4372
txdpd_lp,setup_slack_ns,0.012757
txdpd_lp,synth_cells,42572
txdpd_lp,timed_endpoints,36415
txdpd_lp,update_interval_at_13_unknowns,254.543
txdpd_lp,update_margin_cycles,13
txdpd_lp,wire_length_um,378731
txdpd_m3,bench_forward_latency_cycles,13
txdpd_m3,bench_forward_samples_per_cycle,1
txdpd_m3,bench_unknowns,13
txdpd_m3,bench_update_cycles,184
txdpd_m3,bench_update_interval_cycles,256
txdpd_m3,cell_area_um2,9167.17
txdpd_m3,core_area_um2,26833.2
txdpd_m3,die_area_um2,28353
txdpd_m3,excepted_endpoints,4
txdpd_m3,exceptions,5
txdpd_m3,hold_slack_ns,0.011082
txdpd_m3,max_delays_ns,10.943
txdpd_m3,period_ns,0.943
txdpd_m3,power_mw,102.548
txdpd_m3,setup_slack_ns,0.020091
txdpd_m3,synth_cells,55034
txdpd_m3,timed_endpoints,43684
txdpd_m3,update_interval_at_13_unknowns,256
txdpd_m3,update_margin_cycles,72
txdpd_m3,wire_length_um,488714
txdpd_metal,bench_forward_latency_cycles,13
txdpd_metal,bench_forward_samples_per_cycle,1
txdpd_metal,bench_unknowns,9
txdpd_metal,bench_update_cycles,109
txdpd_metal,bench_update_interval_cycles,122
txdpd_metal,cell_area_um2,7651.83
txdpd_metal,core_area_um2,23561.9
txdpd_metal,die_area_um2,24987.2
txdpd_metal,excepted_endpoints,4
txdpd_metal,exceptions,5
txdpd_metal,hold_slack_ns,0.001723
txdpd_metal,max_delays_ns,10.943
txdpd_metal,period_ns,0.943
txdpd_metal,power_mw,97.1868
txdpd_metal,setup_slack_ns,0.022295
txdpd_metal,synth_cells,45842
txdpd_metal,timed_endpoints,36114
txdpd_metal,update_interval_at_13_unknowns,254.543
txdpd_metal,update_margin_cycles,13
txdpd_metal,wire_length_um,397111
