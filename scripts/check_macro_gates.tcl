# Every SRAM macro's clock pin on a clock gate of its own, in a placed or routed layout
source flow/settings.tcl
set def_file [expr {[info exists ::env(LAYOUT_DEF)] ? $::env(LAYOUT_DEF) : "$build_dir/6_final.def"}]
set macro_count 22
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
  read_def $def_file
  set block [ord::get_db_block]

  # Source of a net through buffers and inverters: a port or the driving
  # cell, and the number of inversions on the way
  proc source_of {net} {
    set inversions 0
    for {set depth 0} {$depth < 20 && $net ne "NULL"} {incr depth} {
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName] $inversions] }
      }
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
      }
      if {$driver eq ""} { break }
      set master [[$driver getMaster] getName]
      if {![regexp {^(BUF|INV)} $master]} { return [list cell $master $inversions] }
      if {[string match INV* $master]} { incr inversions }
      set net [[$driver findITerm A] getNet]
    }
    return [list none "" $inversions]
  }

  # Gate of each macro
  # The gate must drive the macro's clock pin and nothing else, be an ICG
  # cell of the macro's own wrapper, take a clock on its CLK pin, its
  # enable from a flop and its test input from scan_en.
  set macros 0
  set faults {}
  set rows {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} { continue }
    incr macros
    set name [$inst getName]
    set net [[$inst findITerm clk] getNet]
    if {$net eq "NULL"} {
      lappend faults "$name: clock pin unconnected"
      continue
    }
    set drivers {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { lappend drivers [$iterm getInst] }
    }
    set gate [lindex $drivers 0]
    set wrapper [string range $name 0 [string last . $name]]
    if {[llength $drivers] != 1 || ![string match ICG* [[$gate getMaster] getName]]} {
      lappend faults "$name: clock net [$net getName] is not driven by a clock gate"
      continue
    }
    if {[$gate getName] ne "${wrapper}u_clock_gate.u_icg"} {
      lappend faults "$name: driven by [$gate getName], not its own wrapper's gate"
      continue
    }
    if {[llength [$net getITerms]] != 2 || [llength [$net getBTerms]] != 0} {
      lappend faults "$name: gated clock [$net getName] has other loads"
      continue
    }
    set feed [[$gate findITerm CLK] getNet]
    if {$feed eq "NULL" || [$feed getSigType] ne "CLOCK"} {
      lappend faults "$name: gate [$gate getName] takes no clock"
      continue
    }
    set enable [source_of [[$gate findITerm ENA] getNet]]
    set test [source_of [[$gate findITerm SE] getNet]]
    if {[lindex $enable 0] ne "cell" || ![regexp {^(DFF|SDF)} [lindex $enable 1]] || [lrange $test 0 1] ne "port scan_en" || [lindex $test 2] % 2 != 0} {
      lappend faults "$name: gate [$gate getName] has its enable from $enable and its test input from $test"
      continue
    }
    lappend rows [list $name [[$gate getMaster] getName] [$feed getName] [lindex $enable 1]]
  }
  foreach row [lsort -dictionary -index 0 $rows] {
    puts [format "%-40s %-22s fed from %-28s enable from %s" {*}$row]
  }
  verdict macro_gates [expr {$macros == $macro_count && [llength $rows] == $macro_count && [llength $faults] == 0}] \
    "[llength $rows] of $macros macros on a gate of their own, $macro_count expected [join [lrange $faults 0 3] {; }]"
} message]} {
  verdict run 0 "the check stopped: [lindex [split $message \n] 0]"
}
exit [expr {$failed > 0}]
