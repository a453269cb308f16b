# Power grid: rails on M1 and M2, mesh on M8 and M9
source flow/settings.tcl
load_stage $build_dir/1_3_pins.odb

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The M9 straps are close enough that every macro, the narrowest being
# 8.36 um wide, lies under at least one strap of each net. Their pitch
# and the four cuts of each rail's via stack were chosen for the static
# drop at the slow corner, which came to 3.5% at 5.4 um.
set strap_width 1.0
set m9_pitch 4.32

define_pdn_grid -name core -voltage_domains CORE -pins M9 -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M9 -width $strap_width -pitch $m9_pitch -offset [expr {$m9_pitch / 4}]

# The kit's deck wants wider cut spacing above M6 than pdngen's via
# arrays give, so the cuts are pitched at 0.114 um from M2 up.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch 0.114 -max_columns 4

# Macro supply pins are horizontal M4 bars, joined to the M9 straps
# that cross them.
define_pdn_grid -name macros -macro -default -starts_with POWER -halo [list $macro_halo $macro_halo]
add_pdn_connect -grid macros -layers {M4 M9} -cut_pitch 0.114

# M8 straps are narrow enough to sit on one rail of their own net and
# clear the via stacks of the other net on the rails next to it. They
# are a grid of their own, because pdngen would otherwise take them as
# the rails' first strap layer, which no via can reach.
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
check_power_grid -net VDD
check_power_grid -net VSS

write_db $build_dir/1_4_pdn.odb
