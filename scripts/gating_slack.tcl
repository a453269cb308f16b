# Clock-gating checks of the final layout: setup at the slow corner, hold at the fast one
source flow/settings.tcl
source flow/corners.tcl
set def_file [expr {[info exists ::env(LAYOUT_DEF)] ? $::env(LAYOUT_DEF) : "$build_dir/6_final.def"}]
set spef_file [expr {[info exists ::env(EXTRACTED_SPEF)] ? $::env(EXTRACTED_SPEF) : "[file rootname $def_file].gating_slack.spef"}]
set failed 0

proc verdict {name ok detail} {
  puts [format "%-14s %s  %s" $name [expr {$ok ? "PASS" : "FAIL"}] $detail]
  if {!$ok} { incr ::failed }
}

proc finish {} {
  exit [expr {$::failed > 0}]
}

foreach file [list $def_file $func_sdc] {
  if {![file readable $file]} {
    verdict inputs 0 "cannot read $file"
    finish
  }
}

proc worst_slack {pin delay scene} {
  set ends [find_timing_paths -to $pin -path_delay $delay -scenes $scene]
  if {[llength $ends] == 0} { return "" }
  set slack [get_property [lindex $ends 0] slack]
  if {![string is double -strict $slack] || abs($slack) > 1e6} { return "" }
  return $slack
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
  set ::clock_tree_built 1
  read_sdc $func_sdc
  set_propagated_clock [all_clocks]

  # Clock gates and their enable pins
  set gates [lsort -dictionary [lmap cell [get_cells -quiet -filter "ref_name =~ ICG*" *] {get_full_name $cell}]]
  puts "clock gates: [llength $gates]"
  if {[llength $gates] == 0} {
    verdict gates 0 "no clock gates in $def_file"
    finish
  }
  set enables {}
  foreach gate $gates {
    set pin [get_pins -quiet -of_objects [get_cells $gate] -filter "lib_pin_name == ENA"]
    if {[llength $pin] != 1} { error "$gate has no single ENA pin" }
    lappend enables $pin
  }

  # Parasitics from the routed wires; a gate or tree without wires is no result.
  set unrouted 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "CLOCK" && [$net getWire] eq "NULL"} { incr unrouted }
  }
  # The timer's net names drop the escapes of the database's, so the net is taken by object.
  foreach pin $enables {
    set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} { incr unrouted }
  }
  if {$unrouted > 0} { error "$unrouted clock or enable nets have no routed wire" }
  source $platform_dir/setRC.tcl
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef_file
  # The kit has one set of extraction rules, so both corners read the same SPEF.
  read_spef -corner slow $spef_file
  read_spef -corner fast $spef_file

  # Slack at every enable pin
  set rows {}
  set untimed {}
  foreach gate $gates pin $enables {
    set setup [worst_slack $pin max slow]
    set hold [worst_slack $pin min fast]
    if {$setup eq "" || $hold eq ""} {
      lappend untimed $gate
      continue
    }
    set start [get_full_name [get_property [lindex [find_timing_paths -to $pin -path_delay max -scenes slow] 0] startpoint]]
    lappend rows [list $gate $setup $hold $start]
  }
  verdict timed [expr {[llength $untimed] == 0}] "[llength $rows] of [llength $gates] enables have a setup and a hold check[expr {[llength $untimed] ? ", none at [lrange $untimed 0 4]" : ""}]"
  if {[llength $rows] == 0} { error "no clock gate is timed" }

  puts [format "\n%-36s %12s %12s  %s" "worst five by setup" "setup SS ps" "hold FF ps" "setup startpoint"]
  foreach row [lrange [lsort -real -index 1 $rows] 0 4] {
    lassign $row gate setup hold start
    puts [format "%-36s %12.1f %12.1f  %s" $gate $setup $hold $start]
  }
  # The SRAM wrappers' own gates, for the record
  set macro_rows {}
  foreach row $rows {
    if {[regexp {\.(u_sram|u_cov_\w+)\.u_clock_gate\.u_icg$} [lindex $row 0]]} { lappend macro_rows $row }
  }
  if {[llength $macro_rows] > 0} {
    set macro_setup [lindex [lsort -real -index 1 $macro_rows] 0]
    set macro_hold [lindex [lsort -real -index 2 $macro_rows] 0]
    puts [format "\nmacro gates: %d, worst setup %.1f ps at %s, worst hold %.1f ps at %s" [llength $macro_rows] \
      [lindex $macro_setup 1] [lindex $macro_setup 0] [lindex $macro_hold 2] [lindex $macro_hold 0]]
  }
  set setup_worst [lindex [lsort -real -index 1 $rows] 0]
  set hold_worst [lindex [lsort -real -index 2 $rows] 0]
  puts ""
  verdict gating_setup [expr {[lindex $setup_worst 1] >= 0}] [format "worst %.1f ps at %s/ENA, slow corner, [llength $rows] gates" [lindex $setup_worst 1] [lindex $setup_worst 0]]
  verdict gating_hold [expr {[lindex $hold_worst 2] >= 0}] [format "worst %.1f ps at %s/ENA, fast corner, [llength $rows] gates" [lindex $hold_worst 2] [lindex $hold_worst 0]]
} message]} {
  verdict run 0 "the measurement stopped: [lindex [split $message \n] 0]"
}
finish
