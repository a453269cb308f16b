# Slack into each stage of the filter's adder trees and into the products, on a final layout with its
# parasitics
source flow/settings.tcl
source flow/corners.tcl
load_corners $build_dir/6_final.odb
source flow/timing.tcl
read_constraints_behind_tree
read_spef -corner slow $build_dir/6_final.spef
read_spef -corner fast $build_dir/6_final.spef
set out [open $::env(PATHS_REPORT) w]

proc data_pins {pattern} {
  set found {}
  foreach inst [get_cells -hierarchical *] {
    if {[regexp $pattern [string map {\\ {}} [get_full_name $inst]]]} {
      lappend found [get_pins -of_objects $inst -filter "lib_pin_name == D"]
    }
  }
  if {[llength $found] == 0} { error "no registers match $pattern" }
  return $found
}

# Two adder levels in the tap sums, one in the pair sums and one in the total; the DC add follows in the
# saturator's stage.
set stages [list \
  products {^u_filter\.g_tap\[[0-9]+\]\.[xq]_product_[0-9]+\[} \
  rounding {^u_filter\.g_tap\[[0-9]+\]\.[xq]_rounded_[0-9]+\[} \
  tap_sums {^u_filter\.g_tap\[[0-9]+\]\.sum_(re|im)_q\[} \
  pair_sums {^u_filter\.g_pair\[[0-9]+\]\.sum_(re|im)_q\[} \
  total {^u_filter\.total_(re|im)\[} \
  output {^u_sat\.}]
foreach {label pattern} $stages {
  set pins [data_pins $pattern]
  set setup [get_property [lindex [find_timing_paths -to $pins -path_delay max -scenes slow] 0] slack]
  set hold [get_property [lindex [find_timing_paths -to $pins -path_delay min -scenes fast] 0] slack]
  puts $out [format "%-10s %5d endpoints  setup %7.1f ps at the slow corner  hold %7.1f ps at the fast corner" \
    $label [llength $pins] $setup $hold]
  report_checks -to $pins -path_delay max -scenes slow -digits 1 -fields {fanout} > $::env(PATHS_REPORT).$label.setup.rpt
}
close $out
