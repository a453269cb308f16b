# Scan enable in shift mode: slack from the port to the scan multiplexers and clock-gate test enables
# (SE of both),
# and the slew at those pins, on a final layout with its parasitics
source flow/settings.tcl
source flow/corners.tcl
set def_file [expr {[info exists ::env(LAYOUT_DEF)] ? $::env(LAYOUT_DEF) : "$build_dir/6_final.def"}]
load_corners [file rootname $def_file].odb
set ::clock_tree_built 1
source constraints/txdpd_shift.sdc
set_propagated_clock [all_clocks]
read_spef -corner slow [file rootname $def_file].spef
read_spef -corner fast [file rootname $def_file].spef

set enable_pins {}
foreach pin [get_pins -hierarchical */SE] { lappend enable_pins $pin }
if {[llength $enable_pins] == 0} { error "no SE pins" }

foreach {scene delay} {slow max fast min slow min fast max} {
  set path [lindex [find_timing_paths -from [get_ports scan_en] -path_delay $delay -scenes $scene] 0]
  if {$path eq ""} { error "no scan_en path at $scene $delay" }
  puts [format "scan_en %-4s at %-4s slack %8.1f ps to %s" [expr {$delay eq "max" ? "setup" : "hold"}] $scene \
    [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}

# slew at the SE pins, the larger of rise and fall over both corners
set worst 0.0
set worst_pin ""
foreach pin $enable_pins {
  set slew [get_property $pin slew_max]
  if {$slew > $worst} {
    set worst $slew
    set worst_pin [get_full_name $pin]
  }
}
puts [format "scan_en slew worst %.1f ps at %s, of %d pins" $worst $worst_pin [llength $enable_pins]]
