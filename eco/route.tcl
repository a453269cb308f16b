# Routing of the ECO nets on the routed base, then fill
#
# The nets that the changes touched lose their wires and are routed again; every other net keeps its
# wires, which the detailed router takes as they stand.
source flow/settings.tcl
source flow/corners.tcl
load_corners $::env(ECO_START)
source flow/timing.tcl
read_constraints_behind_tree
set block [ord::get_db_block]
set report $build_dir/reports
file mkdir $report

# Nets of the new cells, the new nets and the nets whose pins moved
set names [dict create]
foreach record $::env(ECO_RECORDS) {
  set in [open $record]
  foreach line [split [read $in] "\n"] {
    lassign $line kind name
    switch -- $kind {
      cell {
        foreach iterm [[$block findInst $name] getITerms] {
          set net [$iterm getNet]
          if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { dict set names [$net getName] 1 }
        }
      }
      net - touched { dict set names $name 1 }
    }
  }
  close $in
}
set rerouted 0
foreach name [dict keys $names] {
  set net [$block findNet $name]
  if {$net eq "NULL"} { error "no net $name" }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "ECO nets: [dict size $names], [dict size $names] to route, $rerouted had wires"

global_route -congestion_report_file $report/7_3_congestion.rpt
detailed_route -output_drc $report/7_3_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
check_antennas -report_file $report/7_3_antenna.rpt

# Fill, as in the base
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R \
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement

write_db $::env(ECO_OUT)
