# Power grid: rails on M1 and M2, mesh on M8 and M9
source flow/settings.tcl
load_stage $build_dir/1_3_pins.odb

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and M9 straps
# The drop at the slow corner is set mostly by the rails' via stacks, so
# the straps are kept under 0.5 um, where the kit's narrow spacing holds,
# and both nets fit at a 2.16 um pitch. Every macro, the narrowest being
# 8.36 um wide, lies under several straps of each net.
set strap_width 0.48
set m9_pitch 2.16

define_pdn_grid -name core -voltage_domains CORE -pins M9 -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M9 -width $strap_width -pitch $m9_pitch -offset [expr {$m9_pitch / 4}]

# The kit's deck wants wider cut spacing above M6 than pdngen's via
# arrays give, so the cuts are pitched at 0.114 um from M2 up.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch 0.114 -max_columns 4

# Macro supply pins
# The pins are horizontal M4 bars, joined to the M9 straps that cross
# them. The grid keeps 0.2 um less clear of the macros than the rows do,
# so an M8 strap starts before the pads of the last via stack on its
# rail instead of beside them (M8 min step).
set grid_halo [expr {$macro_halo - 0.2}]
define_pdn_grid -name macros -macro -default -starts_with POWER -halo [list $grid_halo $grid_halo]
add_pdn_connect -grid macros -layers {M4 M9} -cut_pitch 0.114

# M8 straps
# Each sits on one rail of its own net and clears the via stacks of the
# other net on the rails next to it. They are a grid of their own,
# because pdngen would otherwise take them as the rails' first strap
# layer, which no via can reach.
set row_height 0.27
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set bottom_row [lindex [$block getRows] 0]
foreach row [$block getRows] {
  if {[[$row getBBox] yMin] < [[$bottom_row getBBox] yMin]} { set bottom_row $row }
}
set first_vdd_rail [expr {double([[$bottom_row getBBox] yMin] - [[$block getCoreArea] yMin]) / $dbu}]
if {[$bottom_row getOrient] eq "R0"} { set first_vdd_rail [expr {$first_vdd_rail + $row_height}] }
set m8_width 0.36
set m8_offset $first_vdd_rail
set m8_spacing [expr {19 * $row_height - $m8_width}]
define_pdn_grid -name mesh -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid mesh -layer M8 -width $m8_width -pitch [expr {40 * $row_height}] \
  -spacing $m8_spacing -offset $m8_offset
add_pdn_connect -grid mesh -layers {M8 M9} -cut_pitch 0.114

pdngen

# Stacks under the M8 straps
# Where an M8 strap covers a rail at an M9 strap of the same net, the
# rail's via stack and the strap's M8-M9 array both put V8 cuts there,
# since they come from two grids. The stack's V8 via is removed: its
# M7-M8 via lands on the strap, and the array carries on to M9.
proc via_layers {box} {
  set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
  return [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
}

proc cut_rows {box} {
  if {[$box getBlockVia] eq "NULL"} { return 1 }
  return [[[$box getBlockVia] getViaParams] getNumCutRows]
}

foreach net_name {VDD VSS} {
  set arrays {}
  set stacks {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] || [via_layers $box] ne {M8 M9}} { continue }
      if {[cut_rows $box] > 1} { lappend arrays $box } else { lappend stacks $box }
    }
  }
  set removed 0
  foreach stack $stacks {
    foreach array $arrays {
      if {[$stack xMin] < [$array xMax] && [$array xMin] < [$stack xMax] &&
          [$stack yMin] < [$array yMax] && [$array yMin] < [$stack yMax]} {
        odb::dbSBox_destroy $stack
        incr removed
        break
      }
    }
  }
  puts "$net_name: [llength $arrays] M8-M9 arrays, $removed of [llength $stacks] stack V8 vias removed under them"
}

check_power_grid -net VDD
check_power_grid -net VSS

write_db $build_dir/1_4_pdn.odb
