# Routing of the metal-only change, with every other wire held
#
# A scratch session reads the patched DEF and makes every net but the changed ones special, with its
# wires as special shapes, so that the router takes them as they stand and cannot move them. The
# changed nets are routed on the change's layers, and their wiring is then spliced into the patched
# DEF in place of their unrouted entries. The session is started from the DEF, because making nets
# special in a database read from .odb stops the tool.
source flow/settings.tcl
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_def $::env(METAL_PATCHED)
set block [ord::get_db_block]
set report $build_dir/reports
file mkdir $report

set metal_layers M2-M4

set changed [dict create]
set in [open $::env(METAL_RECORD)]
foreach line [split [read $in] "\n"] {
  if {[lindex $line 0] eq "net"} { dict set changed [lindex $line 1] 1 }
}
close $in

# Held nets: wires to special shapes
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
set held 0
foreach net [$block getNets] {
  if {[dict exists $changed [$net getName]]} {
    if {[$net getWire] ne "NULL"} { error "changed net [$net getName] still has wires" }
    continue
  }
  if {[$net isSpecial]} { continue }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set special [odb::dbSWire_create $net ROUTED]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} { set via [$shape getVia] }
        set box [$via getBBox]
        odb::dbSBox_create $special $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] NONE
      } else {
        odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  incr held
}
puts "held nets: $held, changed nets: [dict size $changed]"

set_routing_layers -signal $metal_layers
global_route -congestion_report_file $report/8_2_congestion.rpt
detailed_route -output_drc $report/8_2_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M4 -verbose 1
if {[file size $report/8_2_route_drc.rpt] > 0} { error "router violations in $report/8_2_route_drc.rpt" }
set antenna_nets [check_antennas -report_file $report/8_2_antenna.rpt]
if {$antenna_nets != 0} { error "$antenna_nets nets break the antenna rules" }

# Layers of the new wires, with the cut and both metals of each via
set shape [odb::dbShape]
set routed_layers {}
foreach name [dict keys $changed] {
  set net [$block findNet $name]
  if {[$net getWire] eq "NULL"} {
    if {[llength [$net getITerms]] > 1} { error "changed net $name has no wires" }
    continue
  }
  $shapes begin [$net getWire]
  while {[$shapes next $shape]} {
    if {![$shape isVia]} {
      lappend routed_layers [[$shape getTechLayer] getName]
      continue
    }
    set via [$shape getTechVia]
    if {$via eq "NULL"} { set via [$shape getVia] }
    foreach box [$via getBoxes] { lappend routed_layers [[$box getTechLayer] getName] }
  }
}
set in [open $::env(METAL_RECORD)]
set removed_layers [lrange [lsearch -inline [split [read $in] "\n"] "removed_layers *"] 1 end]
close $in
set changed_layers [lsort -unique [concat $removed_layers $routed_layers]]
set held_layers {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] ni {ROUTING CUT} || [$layer getName] in $changed_layers} { continue }
  lappend held_layers [$layer getName]
}
set out [open [file rootname $::env(METAL_ROUTED)].layers w]
puts $out "routed [lsort -unique $routed_layers]"
puts $out "removed $removed_layers"
puts $out "changed $changed_layers"
puts $out "held $held_layers"
close $out
puts "layers changed: $changed_layers; held: $held_layers"
write_def $build_dir/8_2_scratch.def

# Splice
# A net's entry runs from its "- name" line to the line that ends with a semicolon.
proc read_lines {file} {
  set in [open $file]
  set lines [split [read $in] "\n"]
  close $in
  return $lines
}

proc section {lines name} {
  set first [lsearch -regexp $lines "^$name "]
  set last [lsearch -exact $lines "END $name"]
  if {$first < 0 || $last < 0} { error "no $name section" }
  return [list $first $last]
}

proc net_entries {lines} {
  lassign [section $lines NETS] first last
  set entries [dict create]
  set name ""
  for {set index [expr {$first + 1}]} {$index < $last} {incr index} {
    set line [lindex $lines $index]
    if {$name eq "" && [regexp {^\s*- (\S+)} $line -> name]} { set start $index }
    if {$name ne "" && [regexp {;\s*$} $line]} {
      dict set entries $name [list $start $index]
      set name ""
    }
  }
  return $entries
}

set patched [read_lines $::env(METAL_PATCHED)]
set scratch [read_lines $build_dir/8_2_scratch.def]
lassign [section $patched VIAS] first last
set patched_vias [lrange $patched $first $last]
lassign [section $scratch VIAS] first last
if {[lrange $scratch $first $last] ne $patched_vias} { error "the router defined vias that the patched DEF lacks" }

set patched_entries [net_entries $patched]
set scratch_entries [net_entries $scratch]
set replacements {}
foreach name [dict keys $changed] {
  set escaped [string map {\[ \\[ \] \\]} $name]
  foreach key [list $name $escaped] {
    if {[dict exists $patched_entries $key]} { break }
  }
  if {![dict exists $patched_entries $key] || ![dict exists $scratch_entries $key]} { error "net $name missing from a DEF" }
  lappend replacements [concat [dict get $patched_entries $key] [list [lrange $scratch {*}[dict get $scratch_entries $key]]]]
}
foreach replacement [lsort -integer -decreasing -index 0 $replacements] {
  lassign $replacement start end lines
  set patched [lreplace $patched $start $end {*}$lines]
}
set out [open $::env(METAL_ROUTED) w]
puts -nonewline $out [join $patched "\n"]
close $out
puts "spliced [llength $replacements] nets into $::env(METAL_ROUTED)"
