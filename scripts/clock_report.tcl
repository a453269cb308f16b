# Clock insertion delay and skew of the final layout at the slow corner
source flow/settings.tcl
set def_file [expr {[info exists ::env(LAYOUT_DEF)] ? $::env(LAYOUT_DEF) : "$build_dir/6_final.def"}]

# The specification's limits, in ps
set insertion_limit 350.0
set skew_limit 80.0
set failed 0

proc verdict {name ok detail} {
  puts [format "%-16s %s  %s" $name [expr {$ok ? "PASS" : "FAIL"}] $detail]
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

# A crash or an unread input counts as a failure.
if {[catch {
  read_lef $tech_lef
  foreach lef $cell_lefs { read_lef $lef }
  foreach lib $slow_libs { read_liberty $lib }
  read_def $def_file
  set ::clock_tree_built 1
  read_sdc $func_sdc
  set_propagated_clock [all_clocks]

  # Parasitics from the routed wires; a tree without wires is no result.
  set unrouted 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "CLOCK" && [$net getWire] eq "NULL"} { incr unrouted }
  }
  if {$unrouted > 0} { error "$unrouted clock nets have no routed wire" }
  source $platform_dir/setRC.tcl
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  set spef_file [file rootname $def_file].clock_report.spef
  write_spef $spef_file
  read_spef $spef_file

  # Sinks: register and macro clock pins; clock gates belong to the tree.
  set sinks {}
  foreach pin [all_registers -clock_pins] {
    if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} { continue }
    lappend sinks $pin
  }
  set macro_sinks 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} { continue }
    set pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input && is_clock == 1"]
    if {[llength $pin] != 1} { error "[$inst getName] has no single clock pin" }
    if {[lsearch -exact $sinks $pin] < 0} { lappend sinks $pin }
    incr macro_sinks
  }
  if {[llength $sinks] == 0} { error "no clock sinks found" }

  # Late arrival for insertion delay and skew, early arrival for the
  # shortest insertion; the constraints' OCV derates apply to both.
  set late_max -inf
  set late_min inf
  set early_min inf
  set unclocked {}
  foreach pin $sinks {
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {$late eq "" || $early eq "" || ![string is double $late] || ![string is double $early] || abs($late) > 1e6} {
      lappend unclocked [get_full_name $pin]
      continue
    }
    if {$late > $late_max} { set late_max $late; set latest [get_full_name $pin] }
    if {$late < $late_min} { set late_min $late; set earliest [get_full_name $pin] }
    if {$early < $early_min} { set early_min $early }
  }
  puts [format "sinks: %d, of them %d macro clock pins" [llength $sinks] $macro_sinks]
  verdict clocked [expr {[llength $unclocked] == 0}] "[llength $unclocked] sinks without a clock arrival [lrange $unclocked 0 3]"
  verdict insertion_max [expr {$late_max <= $insertion_limit}] [format "%.1f ps at %s, limit %.0f ps" $late_max $latest $insertion_limit]
  puts [format "insertion_min    %.1f ps (early)" $early_min]
  set skew [expr {$late_max - $late_min}]
  verdict skew [expr {$skew <= $skew_limit}] [format "%.1f ps, from %s to %s, limit %.0f ps" $skew $earliest $latest $skew_limit]
  puts [format "skew_with_ocv    %.1f ps (latest late against earliest early, for information)" [expr {$late_max - $early_min}]]
} message]} {
  verdict run 0 "the measurement stopped: [lindex [split $message \n] 0]"
}
finish
