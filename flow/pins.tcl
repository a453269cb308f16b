# Port placement by interface
source flow/settings.tcl
load_stage $build_dir/1_2_macros.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]

proc ports_like {pattern} {
  set names {}
  foreach term [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$term getName]]} { lappend names [$term getName] }
  }
  if {$names eq {}} { error "no port matches $pattern" }
  return [lsort -dictionary $names]
}

# Loopback goes west of the capture macros and status east of the
# covariance banks.
set capture_west $die_width
foreach inst [macro_instances fakeram7_256x32 u_capture] {
  set capture_west [expr {min($capture_west, double([[$inst getBBox] xMin]) / $dbu)}]
}
set banks_east 0.0
foreach inst [macro_instances fakeram7_64x28 u_est] {
  set banks_east [expr {max($banks_east, double([[$inst getBBox] xMax]) / $dbu)}]
}
set south_split $capture_west
set status_start [expr {$banks_east + 1.0}]

# The forward path runs along the north half.
set north_half [format "%.3f-%.3f" [expr {$die_height / 2}] [expr {$die_height - 1.0}]]
set_io_pin_constraint -pin_names [ports_like tx_in_*] -region left:$north_half
set_io_pin_constraint -pin_names [ports_like tx_out_*] -region right:$north_half
set_io_pin_constraint -pin_names [ports_like lb_in_*] -region [format "bottom:%.3f-%.3f" 1.0 $south_split]
set_io_pin_constraint -pin_names [ports_like status_*] -region [format "bottom:%.3f-%.3f" $status_start [expr {$die_width - 1.0}]]
set_io_pin_constraint -pin_names [concat [ports_like scan_en] [ports_like scan_in*]] \
  -region [format "top:%.3f-%.3f" 1.0 [expr {0.40 * $die_width}]]
set_io_pin_constraint -pin_names [ports_like scan_out*] \
  -region [format "top:%.3f-%.3f" [expr {0.60 * $die_width}] [expr {$die_width - 1.0}]]

# Clock and reset in the middle of the north edge
set middle [expr {$die_width / 2}]
place_pin -pin_name clk -layer $pin_layer_vertical -location [list [expr {$middle - 0.48}] $die_height] -force_to_die_boundary
place_pin -pin_name rst_n -layer $pin_layer_vertical -location [list [expr {$middle + 0.48}] $die_height] -force_to_die_boundary

place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -corner_avoidance 2.0 -min_distance 0.192

write_db $build_dir/1_3_pins.odb
