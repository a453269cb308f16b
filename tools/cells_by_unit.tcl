#!/usr/bin/env tclsh
# Cell count and area by unit of a flat gatesyn netlist: tclsh cells_by_unit.tcl NETLIST LIBERTY..
#
# Instance names carry their unit's path (write_netlist -flat -paths), such as u_est.u_lane0._2267_.
# Cells outside every u_* instance are counted under the top. Threshold flavours go by the suffix of
# the ASAP7 cell name (_L, _R, _SL); macros are counted apart and are not standard cells.

proc liberty_areas {files} {
    set areas {}
    foreach file $files {
        set channel [open $file rb]
        if {[string match *.gz $file]} { zlib push gunzip $channel }
        fconfigure $channel -translation auto
        set cell ""
        while {[gets $channel line] >= 0} {
            if {[regexp {^\s*cell\s*\(\s*"?([^")]+)"?\s*\)} $line -> name]} {
                set cell $name
            } elseif {$cell ne "" && [regexp {^\s*area\s*:\s*([0-9.eE+-]+)} $line -> area]} {
                dict set areas $cell $area
                set cell ""
            }
        }
        close $channel
    }
    return $areas
}

proc count {table key} {
    expr {[dict exists $table $key] ? [dict get $table $key] : 0}
}

proc unit_of {instance} {
    set parts [split [string trimleft $instance \\] .]
    if {[llength $parts] < 2 || ![string match u_* [lindex $parts 0]]} { return "(top)" }
    set unit [lindex $parts 0]
    if {$unit eq "u_est" && [llength $parts] > 2 && [string match u_* [lindex $parts 1]]} {
        append unit / [lindex $parts 1]
    }
    return $unit
}

lassign $argv netlist
set areas [liberty_areas [lrange $argv 1 end]]
if {![dict size $areas]} { error "no cell areas in [lrange $argv 1 end]" }

set channel [open $netlist]
set text [read $channel]
close $channel

set keywords {module input output inout wire assign endmodule}
set counts {}
set unknown {}
foreach line [split $text \n] {
    if {![regexp {^\s+([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\($} $line -> cell instance]} continue
    if {$cell in $keywords} continue
    if {![dict exists $areas $cell]} { dict incr unknown $cell; continue }
    set unit [unit_of $instance]
    if {[string match fakeram* $cell]} {
        set kind macro
    } elseif {[regexp {_ASAP7_75t_(L|R|SL)$} $cell -> flavour]} {
        set kind $flavour
    } else {
        set kind other
    }
    dict incr counts $unit,$kind
    dict incr counts $unit,cells [expr {$kind ne "macro"}]
    dict incr counts $unit,registers [regexp {^(DFF|SDF|ASYNC_DFF)} $cell]
    dict set counts $unit,area [expr {[count $counts $unit,area] + ($kind eq "macro" ? 0 : [dict get $areas $cell])}]
    dict set units $unit 1
}
if {[dict size $unknown]} { error "cells without Liberty area: [dict keys $unknown]" }

set format "%-16s %8s %10s %8s %8s %8s %8s %7s %7s"
puts [format $format unit cells "area um2" registers LVT RVT SLVT "SLVT %" macros]
set total {}
foreach unit [lsort [dict keys $units]] {
    set row {}
    foreach key {cells area registers L R SL macro} { lappend row [count $counts $unit,$key] }
    lassign $row cells area registers lvt rvt slvt macros
    puts [format $format $unit $cells [format %.1f $area] $registers $lvt $rvt $slvt \
        [format %.1f [expr {$cells ? 100.0 * $slvt / $cells : 0}]] $macros]
    foreach key {cells area registers L R SL macro} value $row { dict set total $key [expr {[count $total $key] + $value}] }
}
dict with total {
    puts [format $format total $cells [format %.1f $area] $registers $L $R $SL \
        [format %.1f [expr {$cells ? 100.0 * $SL / $cells : 0}]] $macro]
}
