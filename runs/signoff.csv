name,figure,value
txdpd,bench_forward_latency_cycles,13
txdpd,bench_forward_samples_per_cycle,1
txdpd,bench_unknowns,9
txdpd,bench_update_cycles,109
txdpd,bench_update_interval_cycles,122
txdpd,cell_area_um2,7575.78
txdpd,core_area_um2,23561.9
txdpd,die_area_um2,24987.2
txdpd,excepted_endpoints,4
txdpd,exceptions,6
txdpd,hold_slack_ns,0.013568
txdpd,max_delays_ns,10.943
txdpd,period_ns,0.943
txdpd,power_mw,96.9057
txdpd,setup_slack_ns,0.022328
txdpd,synth_cells,45802
txdpd,timed_endpoints,29250
txdpd,update_interval_at_13_unknowns,254.543
txdpd,update_margin_cycles,13
txdpd,wire_length_um,388400
