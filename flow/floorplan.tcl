# Core, die, rows and tracks of txdpd
source flow/settings.tcl

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach lib $slow_libs { read_liberty $lib }
read_verilog $netlist_file
link_design $design
set_thread_count $thread_count

# Cell and macro area
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
set scan_growth 0.0
set db [ord::get_db]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^(DFFHQNx[0-9]+)(_ASAP7_75t_.*)$} [$master getName] -> flop suffix]} {
    set scan_master [$db findMaster "[dict get $scan_flop_map $flop]$suffix"]
    set scan_growth [expr {$scan_growth + double([$scan_master getWidth] - [$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}

# The core is sized for the netlist after the scan swap, so the flops'
# growth is counted here although the swap comes after the grid.
foreach lib [$db getLibs] {
  if {[set site [$lib findSite $site_name]] ne "NULL"} { break }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
if {[llength $fixed_core] == 2} {
  lassign $fixed_core site_count row_count
  set core_height [expr {$row_count * $row_height}]
  set core_width [expr {$site_count * $site_width}]
} else {
  set needed_area [expr {($cell_area + $scan_growth + $macro_area) / $target_utilization}]
  set row_count [expr {int(ceil(sqrt($needed_area / 2.0) / $row_height))}]
  set core_height [expr {$row_count * $row_height}]
  set core_width [expr {2 * $core_height}]
}
set site_count [expr {int(round($core_width / $site_width))}]
if {abs($site_count * $site_width - $core_width) > 1e-6} {
  error "core width $core_width um is not a whole number of sites"
}
puts [format "cells %.1f um2, scan growth %.1f um2, macros %.1f um2" $cell_area $scan_growth $macro_area]
puts [format "core %.3f x %.3f um, %d sites by %d rows" $core_width $core_height $site_count $row_count]

initialize_floorplan -site $site_name \
  -die_area [list 0 0 [expr {$core_width + 2 * $core_margin}] [expr {$core_height + 2 * $core_margin}]] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# Check the rows that were made
set rows [$block getRows]
set made_sites [[lindex $rows 0] getSiteCount]
if {[llength $rows] != $row_count || $made_sites != $site_count} {
  error "rows came out as [llength $rows] by $made_sites sites"
}

write_db $build_dir/1_1_floorplan.odb
