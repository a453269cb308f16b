# Share of SLVT cells among the standard cells of the final layout
source flow/settings.tcl
set def_file [expr {[info exists ::env(LAYOUT_DEF)] ? $::env(LAYOUT_DEF) : "$build_dir/6_final.def"}]

# The specification's leakage limit
set slvt_limit 25.0
set failed 0

proc verdict {name ok detail} {
  puts [format "%-12s %s  %s" $name [expr {$ok ? "PASS" : "FAIL"}] $detail]
  if {!$ok} { incr ::failed }
}

if {![file readable $def_file]} {
  verdict inputs 0 "cannot read $def_file"
  exit 1
}

# A crash or an unread input counts as a failure.
if {[catch {
  read_lef $tech_lef
  foreach lef $cell_lefs { read_lef $lef }
  foreach lib $slow_libs { read_liberty $lib }
  read_def $def_file

  # Standard cells are the netlist's cells: fillers, taps and macros are
  # left out, clock and repair buffers and spare gates count.
  set counts [dict create L 0 R 0 SL 0]
  set unknown {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} { continue }
    if {[get_lib_cells -quiet */[$master getName]] eq "" ||
        ![regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} {
      lappend unknown [$master getName]
      continue
    }
    dict incr counts $vt
  }
  set total [tcl::mathop::+ {*}[dict values $counts]]
  if {$total == 0} { error "no standard cells in $def_file" }
  if {[llength $unknown] > 0} { error "cells of unknown threshold: [lrange [lsort -unique $unknown] 0 4]" }
  dict for {vt count} $counts {
    puts [format "%-4s %6d cells, %5.1f%%" ${vt}VT $count [expr {100.0 * $count / $total}]]
  }
  set share [expr {100.0 * [dict get $counts SL] / $total}]
  verdict slvt_share [expr {$share <= $slvt_limit}] [format "%.1f%% of %d cells, limit %.0f%%" $share $total $slvt_limit]
} message]} {
  verdict run 0 "the count stopped: [lindex [split $message \n] 0]"
}
exit [expr {$failed > 0}]
