# Macro placement, keep-outs and taps
source flow/settings.tcl
load_stage $build_dir/1_1_floorplan.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [expr {double([$core xMin]) / $dbu}]
set core_y [expr {double([$core yMin]) / $dbu}]
set core_width [expr {double([$core dx]) / $dbu}]
set core_height [expr {double([$core dy]) / $dbu}]
set site_width 0.054

proc snap {value} {
  return [expr {round($value / $::site_width) * $::site_width}]
}

proc master_size {inst} {
  set master [$inst getMaster]
  return [list [expr {double([$master getWidth]) / $::dbu}] [expr {double([$master getHeight]) / $::dbu}]]
}

# Capture and covariance macros
set capture_macros [macro_instances fakeram7_256x32 u_capture]
set covariance_macros [macro_instances fakeram7_64x28 u_est]
if {[llength $capture_macros] != 6 || [llength $covariance_macros] != 16} {
  error "found [llength $capture_macros] capture and [llength $covariance_macros] covariance macros, expected 6 and 16"
}
set all_macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend all_macros $inst }
}
if {[llength $all_macros] != 22} {
  error "the netlist holds [llength $all_macros] macros, expected 22"
}

# Capture macros that share write data (the same memory of sets A and
# B) are paired, so one channel carries each bus.
proc input_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend nets [[$iterm getNet] getName] }
  }
  return $nets
}

proc shared_count {a b} {
  set count 0
  set theirs [input_nets $b]
  foreach net [input_nets $a] {
    if {$net in $theirs} { incr count }
  }
  return $count
}

set unpaired $capture_macros
set pairs {}
while {[llength $unpaired] > 1} {
  set first [lindex $unpaired 0]
  set best [lindex $unpaired 1]
  foreach other [lrange $unpaired 1 end] {
    if {[shared_count $first $other] > [shared_count $first $best]} { set best $other }
  }
  lappend pairs $first $best
  set unpaired [lsearch -all -inline -not -exact $unpaired $best]
  set unpaired [lrange $unpaired 1 end]
}
set capture_macros $pairs

# The kit's SRAMs have every signal pin on the west edge (R0), so MY
# turns them to face east. Pairs face each other across one channel,
# which holds the 150 pin routes of a pair and about five hold buffers
# for each of its 84 inputs.
lassign [master_size [lindex $capture_macros 0]] capture_width capture_height
set capture_channel 10.8
set capture_start [snap [expr {0.05 * $core_width}]]
set pair_pitch [expr {2 * $capture_width + $capture_channel}]
set capture_end [expr {$capture_start + 3 * $pair_pitch}]
set index 0
foreach {west east} $capture_macros {
  set x [expr {$core_x + $capture_start + $index * $pair_pitch}]
  place_macro -macro_name [$west getName] -location [list $x $core_y] -orientation MY -exact
  place_macro -macro_name [$east getName] \
    -location [list [expr {$x + $capture_width + $capture_channel}] $core_y] -orientation R0 -exact
  incr index
}

# Covariance banks in two stacked columns, pins toward the lanes between
# them; the east edge keeps room for the status pins and readback engine.
lassign [master_size [lindex $covariance_macros 0]] bank_width bank_height
set lane_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} { continue }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^\\?u_est[./]u_est_(lane[0-9]|vec)[./]} [$inst getName]]} {
    set lane_area [expr {$lane_area + $area}]
  }
}
set lane_share [expr {$lane_area / $cell_area}]
set lane_channel [snap [expr {$lane_channel_ratio * $lane_share * $core_width}]]
puts [format "lanes and register files %.1f of %.1f um2 (%.1f%%), lane channel %.3f um" \
  $lane_area $cell_area [expr {100 * $lane_share}] $lane_channel]
set east_room [snap [expr {0.15 * $core_width}]]
set east_column_x [snap [expr {$core_width - $east_room - $bank_width}]]
set west_column_x [snap [expr {$east_column_x - $lane_channel - $bank_width}]]
set capture_gap [expr {$west_column_x - $capture_end}]
if {$capture_gap < 16.0} {
  error [format "only %.2f um between the capture and covariance macros" $capture_gap]
}
# Stacked banks are kept five M4 tracks apart: the bottom pin of a bank
# sits 48 nm from its edge, too close to the next bank's obstruction for
# the router's end-of-line and corner spacing.
set bank_gap 0.24
set row 0
foreach {west east} $covariance_macros {
  set y [expr {$core_y + $row * ($bank_height + $bank_gap)}]
  place_macro -macro_name [$west getName] -location [list [expr {$core_x + $west_column_x}] $y] -orientation MY -exact
  place_macro -macro_name [$east getName] -location [list [expr {$core_x + $east_column_x}] $y] -orientation R0 -exact
  incr row
}

foreach inst $all_macros {
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "%-40s %-16s %-3s %8.3f %8.3f" [$inst getName] [[$inst getMaster] getName] [$inst getOrient] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}

# Hold buffers go in front of the macro inputs, so the global placement
# keeps a strip there at half density.
set pin_strip 3.0
foreach inst $all_macros {
  set box [$inst getBBox]
  set x_min [expr {double([$box xMin]) / $dbu}]
  set x_max [expr {double([$box xMax]) / $dbu}]
  set y_min [expr {double([$box yMin]) / $dbu}]
  set y_max [expr {double([$box yMax]) / $dbu}]
  if {[$inst getOrient] eq "MY"} {
    set strip [list [expr {$x_max + $macro_halo}] $y_min [expr {$x_max + $macro_halo + $pin_strip}] $y_max]
  } else {
    set strip [list [expr {$x_min - $macro_halo - $pin_strip}] $y_min [expr {$x_min - $macro_halo}] $y_max]
  }
  create_blockage -region $strip -max_density 50
}

# Rows and taps
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

write_db $build_dir/1_2_macros.odb
