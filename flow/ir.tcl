# Static IR drop estimate at the slow corner, on the placed design or another stage (IR_STAGE)
source flow/settings.tcl
set stage [expr {[info exists ::env(IR_STAGE)] ? $::env(IR_STAGE) : "2_place"}]
load_stage $build_dir/$stage.odb
source flow/timing.tcl

# The platform gives M8 and M9 no resistance; these are the extraction
# rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# The SRAM models carry no power, so the specification's figures stand in.
foreach {master watts} {fakeram7_256x32 1.4e-3 fakeram7_64x28 0.5e-3} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} { set_pdnsim_inst_power -inst [$inst getName] -power $watts }
  }
}

set supply 0.63
set_power_activity -input -activity 0.2
estimate_parasitics -placement
report_power > $build_dir/reports/${stage}_power.rpt
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0
foreach net {VDD VSS} {
  analyze_power_grid -net $net -source_type STRAPS -voltage_file $build_dir/reports/${stage}_ir_$net.csv
}
