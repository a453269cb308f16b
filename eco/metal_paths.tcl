# Slack of the paths that the metal-only change touches, on a final layout with its parasitics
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
    if {[regexp $pattern [string map {\\ {}} [get_full_name $inst]]]} {
      lappend found [get_pins -of_objects $inst -filter "lib_pin_name == $pin"]
    }
  }
  if {[llength $found] == 0} { error "no pins $pattern/$pin" }
  return $found
}

proc worst {args} {
  set paths [find_timing_paths {*}$args]
  if {[llength $paths] == 0} { return "-" }
  return [format "%.1f" [get_property [lindex $paths 0] slack]]
}

# The floor's path after the d register, and the two status bits that the change feeds
set groups [list \
  d_to_first_stage {^u_est\.u_recip\.denominator_held\[} {^u_est\.u_recip\.(negative|zero|complement\[[0-9]+\])} \
  status_bit_4 {} {^u_regs\.status_data\[4\]} \
  status_bit_7 {} {^u_regs\.status_data\[7\]}]
foreach {label from to} $groups {
  set start {}
  if {$from ne ""} { set start [list -from [pins_of $from CLK]] }
  set pins [pins_of $to D]
  puts $out [format "%-24s setup %7s ps at the slow corner  hold %7s ps at the fast corner" $label \
    [worst {*}$start -to $pins -path_delay max -scenes slow] [worst {*}$start -to $pins -path_delay min -scenes fast]]
  report_checks {*}$start -to $pins -path_delay max -scenes slow -digits 1 -fields {fanout capacitance} \
    > $::env(PATHS_REPORT).$label.setup.rpt
}

# Every net that the change routes again, where the layout has it (tie nets carry no path)
set in [open $::env(METAL_RECORD)]
foreach line [split [read $in] "\n"] {
  if {[lindex $line 0] ne "net"} { continue }
  set name [lindex $line 1]
  set nets [get_nets -quiet [string map {[ \\[ ] \\]} $name]]
  if {[llength $nets] == 0} {
    puts $out [format "net %-34s not in this layout" $name]
    continue
  }
  puts $out [format "net %-34s setup %7s  hold %7s" $name \
    [worst -through $nets -path_delay max -scenes slow] [worst -through $nets -path_delay min -scenes fast]]
}
close $in
close $out
