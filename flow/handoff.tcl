# Hand-off views of the routed block: LEF abstract, Liberty of one corner, netlist, SPEF and SDC
source flow/settings.tcl

set view_corner [expr {[info exists ::env(VIEW_CORNER)] ? $::env(VIEW_CORNER) : "SS"}]
set view_dir $build_dir/handoff
file mkdir $view_dir

# Shift-mode constraints, written out with the port budgets resolved
if {$view_corner eq "shift"} {
  foreach lib $slow_libs { read_liberty $lib }
  read_db $build_dir/6_final.odb
  set ::clock_tree_built 1
  source $::env(SHIFT_SDC)
  set_propagated_clock [all_clocks]
  write_sdc -no_timestamp $view_dir/${design}_shift.sdc
  exit
}

# One corner per session: with two loaded, the fast view takes the slow clock-to-output.
set view_libs {}
foreach lib [concat $slow_libs] {
  set corner_lib [string map [list _SS_ _${view_corner}_] $lib]
  if {![file exists $corner_lib]} {
    set corner_lib [lindex [lsort [glob -nocomplain [regsub {_2[0-9]+\.lib} [string map [list _SS_ _${view_corner}_] $lib] {_2*.lib}]]] 0]
  }
  if {$corner_lib eq "" || ![file exists $corner_lib]} { error "no $view_corner view of $lib" }
  lappend view_libs $corner_lib
}
foreach lib $view_libs { read_liberty $lib }
read_db $build_dir/6_final.odb
set_thread_count $thread_count

set ::clock_tree_built 1
source $func_sdc
set_propagated_clock [all_clocks]

# The driving cell would count into every arc of the model, so the view takes ideal input edges and
# leaves the driver to the parent's own timing.
set_input_transition 0 [all_inputs]
read_spef $build_dir/6_final.spef

write_timing_model -library_name ${design}_${view_corner} $view_dir/${design}_${view_corner}.lib

# Views that do not depend on the corner
if {$view_corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
  write_verilog $view_dir/$design.v
  write_sdc -no_timestamp $view_dir/${design}_func.sdc
  file copy -force $build_dir/6_final.spef $view_dir/$design.spef
  file copy -force $build_dir/6_final.odb $view_dir/$design.odb
  file copy -force $build_dir/6_final.def $view_dir/$design.def
}
