# Gate after the first placement: constraints, macros and supplies
source flow/settings.tcl
load_stage $build_dir/2_2_scan.odb
tee -variable constraint_messages {source flow/timing.tcl}
set block [ord::get_db_block]
set failures 0

proc verdict {name ok detail} {
  puts [format "%-24s %s %s" $name [expr {$ok ? "PASS" : "FAIL"}] $detail]
  if {!$ok} { incr ::failures }
}

# Constraints that match nothing
set unmatched [lsearch -all -inline -regexp [split $constraint_messages "\n"] {not found|does nothing|matches nothing}]
verdict unmatched_constraints [expr {[llength $unmatched] == 0}] [join $unmatched "; "]

# Unconstrained endpoints
tee -variable setup_messages -quiet {check_setup -verbose -unconstrained_endpoints}
set open_ends [lsearch -all -inline -regexp [split $setup_messages "\n"] {unconstrained}]
verdict unconstrained_endpoints [expr {[llength $open_ends] == 0}] [string range [join [split $setup_messages "\n"] "; "] 0 400]

# Macros: placed and fixed, inside the core, on the grid, apart
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
set bad {}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend bad "[$inst getName] is [$inst getPlacementStatus]" }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend bad "[$inst getName] leaves the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} { lappend bad "[$inst getName] is off the grid" }
  foreach other $macros {
    if {$other eq $inst || [$other getName] < [$inst getName]} { continue }
    set obox [$other getBBox]
    if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
      lappend bad "[$inst getName] overlaps [$other getName]"
    }
  }
}
verdict legal_macros [expr {[llength $bad] == 0 && [llength $macros] == 22}] "[llength $macros] macros [join $bad {; }]"

# Supplies: every supply pin on a supply net, every net whole
set bad {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} { continue }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} { lappend bad "[$inst getName]/[[$iterm getMTerm] getName]" }
  }
}
verdict supply_pins [expr {[llength $bad] == 0}] "[llength $bad] unconnected [lrange $bad 0 4]"

# Each macro needs vias of both nets on its own M4 pins.
set reached {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} { continue }
      if {[$box getTechVia] ne "NULL"} {
        set layer [[[$box getTechVia] getBottomLayer] getName]
      } else {
        set layer [[[$box getBlockVia] getBottomLayer] getName]
      }
      if {$layer ne "M4"} { continue }
      foreach inst $macros {
        set mbox [$inst getBBox]
        if {[$box xMin] >= [$mbox xMin] && [$box xMax] <= [$mbox xMax] && [$box yMin] >= [$mbox yMin] && [$box yMax] <= [$mbox yMax]} {
          dict set reached "[$inst getName] $net_name" 1
        }
      }
    }
  }
}
set missing {}
foreach inst $macros {
  foreach net_name {VDD VSS} {
    if {![dict exists $reached "[$inst getName] $net_name"]} { lappend missing "[$inst getName] $net_name" }
  }
}
verdict macro_supplies [expr {[llength $missing] == 0}] [join $missing "; "]

# Cells reach the rails only once they stand in rows, so the grid is
# checked on a legalized copy. The DEF for the floorplan and early
# sign-off checks is that copy; the database stays as placed.
detailed_placement
write_def $build_dir/2_2_scan.def
foreach net_name {VDD VSS} {
  set ok [expr {![catch {check_power_grid -net $net_name} message]}]
  verdict "grid_$net_name" $ok [expr {$ok ? "" : $message}]
}

write_verilog $build_dir/2_2_scan.v
puts "$failures failed"
if {$failures} { exit 1 }
