# Final database, DEF, netlist, parasitics and reports of the routed design
source flow/settings.tcl
source flow/corners.tcl
set routed_odb [expr {[info exists ::env(ROUTED_ODB)] ? $::env(ROUTED_ODB) : "$build_dir/5_route.odb"}]
load_corners $routed_odb
source flow/timing.tcl
read_constraints_behind_tree
set report $build_dir/reports/6_final
file mkdir $build_dir/reports

# Extraction drops the router's patches, so the layout is written first.
write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
write_verilog $build_dir/6_final.v

# Parasitics
# The kit has one set of extraction rules, so one SPEF serves the slow
# and the fast corner.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/6_final.spef
read_spef -corner slow $build_dir/6_final.spef
read_spef -corner fast $build_dir/6_final.spef

# Reports: setup at the slow corner, hold at the fast one
report_worst_slack -max -digits 1 > $report.slack.rpt
report_tns -max -digits 1 >> $report.slack.rpt
report_worst_slack -min -digits 1 >> $report.slack.rpt
report_tns -min -digits 1 >> $report.slack.rpt
report_clock_latency -scenes slow -digits 1 > $report.clock.rpt
report_clock_skew -scenes slow -digits 1 >> $report.clock.rpt
report_checks -path_delay max -scenes slow -group_path_count 10 -fields {slew capacitance fanout} -digits 1 > $report.setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -fields {slew capacitance fanout} -digits 1 > $report.hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report.drv.rpt
report_design_area > $report.area.rpt
