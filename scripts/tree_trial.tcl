# Clock tree trial before routing: insertion, skew and macro pin arrivals at the slow corner, hold at
# the fast corner, and the worst paths into and out of the macros, on placement estimates
source flow/settings.tcl
source flow/corners.tcl
set def_file [expr {[info exists ::env(LAYOUT_DEF)] ? $::env(LAYOUT_DEF) : "$build_dir/3_cts.def"}]

# Trial limits: the specification's skew, and insertion kept 20 ps inside its 350 ps
set insertion_limit 330.0
set skew_limit 80.0
set failed 0

proc verdict {name ok detail} {
  puts [format "%-16s %s  %s" $name [expr {$ok ? "PASS" : "FAIL"}] $detail]
  if {!$ok} { incr ::failed }
}

if {![file readable $def_file]} {
  verdict inputs 0 "cannot read $def_file"
  exit 1
}

# Late rising arrival; with both corners loaded it is the slow corner's.
proc arrival {pin} {
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $late] || abs($late) > 1e6} { error "no clock arrival at [get_full_name $pin]" }
  return $late
}

proc worst_path {args} {
  set paths [find_timing_paths -sort_by_slack {*}$args]
  if {[llength $paths] == 0} { return "" }
  set path [lindex $paths 0]
  return [list [get_property $path slack] [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

# A crash or an unread input counts as a failure.
if {[catch {
  define_corners slow fast
  foreach lib $slow_libs { read_liberty -corner slow $lib }
  foreach lib $fast_libs { read_liberty -corner fast $lib }
  read_lef $tech_lef
  foreach lef $cell_lefs { read_lef $lef }
  read_def $def_file
  set_thread_count $thread_count
  source flow/timing.tcl
  set_wire_rc -clock -layer M5
  read_constraints_behind_tree
  estimate_parasitics -placement

  # Sinks: register and macro clock pins; clock gates belong to the tree.
  set register_pins {}
  foreach pin [all_registers -clock_pins] {
    if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} { continue }
    if {[get_property [get_cells -of_objects $pin] is_memory]} { continue }
    lappend register_pins $pin
  }
  set macros {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros [$inst getName] }
  }
  if {[llength $register_pins] == 0 || [llength $macros] == 0} { error "no register or macro clock pins found" }

  set late_max -inf
  set late_min inf
  set late_sum 0.0
  foreach pin $register_pins {
    set late [arrival $pin]
    set late_sum [expr {$late_sum + $late}]
    if {$late > $late_max} { set late_max $late; set latest [get_full_name $pin] }
    if {$late < $late_min} { set late_min $late; set earliest [get_full_name $pin] }
  }
  set register_mean [expr {$late_sum / [llength $register_pins]}]

  # Macro clock pins, each behind its gate
  puts [format "%-40s %10s %10s  %s" "macro" "late ps" "to mean" "driver of the clock pin"]
  set macro_pins {}
  set macro_inputs {}
  foreach name [lsort -dictionary $macros] {
    set cell [get_cells $name]
    set pin [get_pins -of_objects $cell -filter "direction == input && is_clock == 1"]
    if {[llength $pin] != 1} { error "$name has no single clock pin" }
    lappend macro_pins $pin
    foreach input [get_pins -of_objects $cell -filter "direction == input && is_clock == 0"] { lappend macro_inputs $input }
    set late [arrival $pin]
    if {$late > $late_max} { set late_max $late; set latest [get_full_name $pin] }
    if {$late < $late_min} { set late_min $late; set earliest [get_full_name $pin] }
    set driver [get_full_name [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]
    puts [format "%-40s %10.1f %+10.1f  %s" $name $late [expr {$late - $register_mean}] $driver]
  }
  puts [format "\nsinks: %d register and %d macro clock pins, register mean %.1f ps" [llength $register_pins] [llength $macro_pins] $register_mean]
  verdict insertion_max [expr {$late_max <= $insertion_limit}] [format "%.1f ps at %s, trial limit %.0f ps" $late_max $latest $insertion_limit]
  set skew [expr {$late_max - $late_min}]
  verdict skew [expr {$skew <= $skew_limit}] [format "%.1f ps, from %s to %s, limit %.0f ps" $skew $earliest $latest $skew_limit]

  # Hold at the fast corner, over all and at the macro inputs
  set hold_all [worst_path -path_delay min -scenes fast]
  set hold_macro [worst_path -to $macro_inputs -path_delay min -scenes fast]
  if {$hold_all eq "" || $hold_macro eq ""} { error "no hold path found" }
  verdict hold [expr {[lindex $hold_all 0] >= 0}] [format "worst %.1f ps, %s to %s" {*}$hold_all]
  verdict hold_macro_in [expr {[lindex $hold_macro 0] >= 0}] [format "worst %.1f ps over %d macro input pins, %s to %s" [lindex $hold_macro 0] [llength $macro_inputs] {*}[lrange $hold_macro 1 2]]

  # Setup at the slow corner into and out of the macros
  set setup_all [worst_path -path_delay max -scenes slow]
  set setup_in [worst_path -to $macro_inputs -path_delay max -scenes slow]
  set setup_out [worst_path -from $macro_pins -path_delay max -scenes slow]
  if {$setup_all eq "" || $setup_in eq "" || $setup_out eq ""} { error "no setup path found" }
  verdict setup [expr {[lindex $setup_all 0] >= 0}] [format "worst %.1f ps, %s to %s" {*}$setup_all]
  verdict setup_macro_in [expr {[lindex $setup_in 0] >= 0}] [format "worst %.1f ps, %s to %s" {*}$setup_in]
  verdict setup_macro_out [expr {[lindex $setup_out 0] >= 0}] [format "worst %.1f ps, %s to %s" {*}$setup_out]
} message]} {
  verdict run 0 "the trial stopped: [lindex [split $message \n] 0]"
}
exit [expr {$failed > 0}]
