# Threshold mix of the final layout's standard cells by class
source flow/settings.tcl
set def_file [expr {[info exists ::env(LAYOUT_DEF)] ? $::env(LAYOUT_DEF) : "$build_dir/6_final.def"}]

# The specification's leakage limit
set slvt_limit 25.0
set failed 0

proc verdict {name ok detail} {
  puts [format "%-18s %s  %s" $name [expr {$ok ? "PASS" : "FAIL"}] $detail]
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

  # Classes
  # Fillers, taps and macros are left out as in the SLVT share; tie cells and
  # spare gates count as combinational.
  set classes {flops clock_gates clock_buffers combinational}
  foreach class $classes {
    foreach vt {L R SL} { dict set counts $class $vt 0 }
    dict set offenders $class {}
  }
  set unknown {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} { continue }
    set name [$master getName]
    if {[get_lib_cells -quiet */$name] eq "" || ![regexp {_ASAP7_75t_(L|R|SL)$} $name -> vt]} {
      lappend unknown $name
      continue
    }
    if {[regexp {^(DFF|SDF)} $name]} {
      set class flops
    } elseif {[string match ICG* $name]} {
      set class clock_gates
    } else {
      set class combinational
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm isOutputSignal] && [$net getSigType] eq "CLOCK"} {
          set class clock_buffers
          break
        }
      }
    }
    dict set counts $class $vt [expr {[dict get $counts $class $vt] + 1}]
    if {$vt ne "L" && [llength [dict get $offenders $class]] < 5} {
      dict lappend offenders $class "[$inst getName] ($name)"
    }
  }
  if {[llength $unknown] > 0} { error "cells of unknown threshold: [lrange [lsort -unique $unknown] 0 4]" }

  # Table
  puts [format "%-15s %7s %7s %7s %7s %8s %8s %8s" class cells LVT RVT SLVT LVT% RVT% SLVT%]
  set all [dict create L 0 R 0 SL 0]
  foreach class [concat $classes all] {
    set row [expr {$class eq "all" ? $all : [dict get $counts $class]}]
    set total [tcl::mathop::+ {*}[dict values $row]]
    dict set totals $class $total
    set shares [lmap vt {L R SL} {expr {$total ? 100.0 * [dict get $row $vt] / $total : 0.0}}]
    puts [format "%-15s %7d %7d %7d %7d %7.2f%% %7.2f%% %7.2f%%" $class $total \
      [dict get $row L] [dict get $row R] [dict get $row SL] {*}$shares]
    if {$class ne "all"} {
      foreach vt {L R SL} { dict set all $vt [expr {[dict get $all $vt] + [dict get $row $vt]}] }
    }
  }

  # Verdicts
  foreach class {flops clock_gates clock_buffers} {
    set total [dict get $totals $class]
    set lvt [dict get $counts $class L]
    if {$total == 0} {
      verdict ${class}_lvt 0 "no [string map {_ { }} $class] found"
    } elseif {$lvt == $total} {
      verdict ${class}_lvt 1 "all $total on LVT"
    } else {
      verdict ${class}_lvt 0 "[expr {$total - $lvt}] of $total not on LVT, first: [join [dict get $offenders $class] {, }]"
    }
  }
  set total [dict get $totals all]
  if {$total == 0} { error "no standard cells in $def_file" }
  set share [expr {100.0 * [dict get $all SL] / $total}]
  verdict slvt_share [expr {$share <= $slvt_limit}] [format "%.1f%% of %d cells, limit %.0f%%" $share $total $slvt_limit]
} message]} {
  verdict run 0 "the count stopped: [lindex [split $message \n] 0]"
}
exit [expr {$failed > 0}]
