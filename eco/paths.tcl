# Slack at the paths that the late changes touch, on a final layout with its parasitics
source flow/settings.tcl
source flow/corners.tcl
load_corners $build_dir/6_final.odb
source flow/timing.tcl
read_constraints_behind_tree
read_spef -corner slow $build_dir/6_final.spef
read_spef -corner fast $build_dir/6_final.spef
set out [open $::env(PATHS_REPORT) w]

proc pins_of {pattern pin} {
  set found {}
  foreach inst [get_cells -hierarchical *] {
    set name [get_full_name $inst]
    if {[regexp $pattern [string map {\\ {}} $name]]} { lappend found [get_pins -of_objects $inst -filter "lib_pin_name == $pin"] }
  }
  if {[llength $found] == 0} { error "no pins $pattern/$pin" }
  return $found
}

# From the d register to the first stage of the reciprocal, where the floor goes; into status bit 15
# and the flag
set groups [list \
  d_to_first_stage {^u_est\.u_recip\.denominator_held\[} {^u_est\.u_recip\.(negative|zero|complement\[[0-9]+\])} \
  into_first_stage {} {^u_est\.u_recip\.(negative|zero|complement\[[0-9]+\])} \
  status_bit_15 {} {^u_regs\.status_data\[15\]} \
  clip_flag {} {^u_regs\.clip_flag}]
foreach {label from to} $groups {
  if {[catch {pins_of $to D} pins]} {
    puts $out [format "%-18s none in this layout" $label]
    continue
  }
  set start {}
  if {$from ne ""} { set start [list -from [pins_of $from CLK]] }
  set setup [get_property [lindex [find_timing_paths {*}$start -to $pins -path_delay max -scenes slow] 0] slack]
  set hold [get_property [lindex [find_timing_paths {*}$start -to $pins -path_delay min -scenes fast] 0] slack]
  puts $out [format "%-18s %3d endpoints  setup %7.1f ps at the slow corner  hold %7.1f ps at the fast corner" \
    $label [llength $pins] $setup $hold]
  report_checks {*}$start -to $pins -path_delay max -scenes slow -digits 1 -fields {fanout} > $::env(PATHS_REPORT).$label.setup.rpt
}
close $out
