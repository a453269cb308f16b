# Global route with repair (ROUTE_STEP=global), then detailed route and fill (ROUTE_STEP=detailed)
source flow/settings.tcl
source flow/corners.tcl
set step [expr {[info exists ::env(ROUTE_STEP)] ? $::env(ROUTE_STEP) : ""}]
set report $build_dir/reports
file mkdir $report

proc slack_reports {name} {
  set file $::report/$name
  report_worst_slack -max -digits 1 > $file.slack.rpt
  report_tns -max -digits 1 >> $file.slack.rpt
  report_worst_slack -min -digits 1 >> $file.slack.rpt
  report_tns -min -digits 1 >> $file.slack.rpt
  report_clock_latency -scenes slow -digits 1 > $file.clock.rpt
  report_clock_skew -scenes slow -digits 1 >> $file.clock.rpt
  report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew capacitance fanout} -digits 1 > $file.setup.rpt
  report_checks -path_delay min -scenes fast -group_path_count 5 -fields {slew capacitance fanout} -digits 1 > $file.hold.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $file.drv.rpt
  report_design_area > $file.area.rpt
}

if {$step eq "global"} {
  load_corners $build_dir/3_cts.odb
  source flow/timing.tcl
  read_constraints_behind_tree

  # Routing stops with an error where overflow is left.
  global_route -congestion_report_file $report/4_groute_congestion.rpt
  estimate_parasitics -global_routing
  slack_reports 4_groute_before_repair

  # Repair on the global routes
  # Extraction of the routed wires read up to 12 ps less hold at the fast
  # corner than these estimates on port paths, so the margin is 20 ps.
  set hold_margin 20
  global_route -start_incremental
  repair_design
  repair_timing -setup
  repair_timing -hold -hold_margin $hold_margin
  detailed_placement
  global_route -end_incremental -congestion_report_file $report/4_groute_congestion_repaired.rpt
  check_placement

  estimate_parasitics -global_routing
  slack_reports 4_groute

  # Detailed routing is started only on a design that nearly meets setup
  # at the slow corner: from further out, repairs on the routed wires
  # cost more than a new global route.
  set setup_floor -10.0
  set worst [sta::worst_slack_cmd max]
  if {[sta::time_sta_ui $worst] < $setup_floor} {
    error [format "setup slack %.1f ps after global routing, below %.1f ps" [sta::time_sta_ui $worst] $setup_floor]
  }

  write_db $build_dir/4_groute.odb
  exit
}

if {$step ne "detailed"} { error "ROUTE_STEP must be global or detailed" }
load_corners $build_dir/4_groute.odb
source flow/timing.tcl
read_constraints_behind_tree

# The kit's technology file has no antenna rules, so check_antennas can
# only confirm that none apply.
detailed_route -output_drc $report/5_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
check_antennas -report_file $report/5_route_antenna.rpt

# Fill
# Plain fillers only: decaps added after routing can break spacing to
# the wires. Taps stay where they are.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R \
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement

write_db $build_dir/5_route.odb
