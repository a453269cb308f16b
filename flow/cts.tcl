# Clock tree, timing repair at both corners and legalization
source flow/settings.tcl
source flow/corners.tcl
load_corners $build_dir/2_place.odb
source flow/timing.tcl
set block [ord::get_db_block]
file mkdir $build_dir/reports

# Clock wire values
# The platform's clock wire estimate (51 ohm/um) is that of the lower
# layers; the clock nets route on M5 to M7, so the tree is sized with
# M5's values.
set_wire_rc -clock -layer M5

# Macro clock pins
# The tree builder would give the 22 SRAMs a tree of their own, clocked
# well ahead of the registers. Their clock pins are taken off before the
# tree is built and hung on the register tree afterwards, beside the
# nearest register of the same clock branch.
proc register_clock_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock] || ![$iterm isInputSignal]} { continue }
    if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} { lappend pins [list $inst [[$iterm getMTerm] getName]] }
  }
  return $pins
}

proc pin_location {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A macro behind a clock gate of its SRAM wrapper (txdpd_lp) keeps its pin
# on the gate. The gate's own clock pin is taken off instead, and the gate
# is placed at the macro's clock pin.
proc clock_gate_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} { return [$iterm getInst] }
  }
  return ""
}

proc place_at_pin {cell macro pin} {
  lassign [pin_location $pin] x y
  set box [$macro getBBox]
  set halo [expr {round($::macro_halo * [[ord::get_db_block] getDbUnitsPerMicron])}]
  set master [$cell getMaster]
  if {$x - [$box xMin] < [$box xMax] - $x} {
    set cell_x [expr {[$box xMin] - $halo - [$master getWidth]}]
  } else {
    set cell_x [expr {[$box xMax] + $halo}]
  }
  $cell setLocation $cell_x [expr {$y - [$master getHeight] / 2}]
  $cell setPlacementStatus PLACED
}

set macro_clocks {}
set macro_gates {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} { continue }
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  if {$net eq "NULL"} { error "[$inst getName] has no clock" }
  set gate [clock_gate_driver $net]
  set wrapper [string range [$inst getName] 0 [string last . [$inst getName]]]
  if {$gate ne "" && [$gate getName] eq "${wrapper}u_clock_gate.u_icg"} {
    if {[llength [$net getITerms]] != 2} { error "the gated clock [$net getName] of [$inst getName] has other loads" }
    set gate_clock [$gate findITerm CLK]
    set siblings [register_clock_pins [$gate_clock getNet]]
    if {[llength $siblings] == 0} { error "no register shares the clock of [$gate getName]" }
    $net setSigType CLOCK
    lappend macro_gates [list $gate $inst [pin_location $pin] $siblings]
    $gate_clock disconnect
    place_at_pin $gate $inst $pin
    continue
  }
  set siblings [register_clock_pins $net]
  if {[llength $siblings] == 0} { error "no register shares the clock net [$net getName] of [$inst getName]" }
  lappend macro_clocks [list $inst [pin_location $pin] $siblings]
  $pin disconnect
}
puts "macro clock pins taken off the tree: [llength $macro_clocks]"
puts "macro clock gates taken off the tree: [llength $macro_gates]"

# Trunk rule
# Double spacing on the nets above the leaves keeps signal wires from
# coupling onto the long runs. A wider wire is not used, since the kit's
# width tables and cuts do not allow it on M5 to M7.
create_ndr -name clock_trunk -spacing *2

# Tree
# Low-threshold buffers only, as the architecture asks for clock cells.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set tree_skew 40
set tree_slew 60
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffers -sink_clustering_buffer $clock_leaf_buffers \
  -max_skew $tree_skew -max_slew $tree_slew -apply_ndr none

# Trunk nets are those whose loads are all tree cells or gates.
set trunk_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} { continue }
  set leaf 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} { set leaf 1; break }
  }
  if {!$leaf} {
    assign_ndr -ndr clock_trunk -net [$net getName]
    incr trunk_nets
  }
}
puts "trunk nets with the double rule: $trunk_nets"

# Macro clock buffers
# A macro clock pin loads 25 fF, as much as a whole leaf of registers, so
# each macro gets a buffer of its own beside the leaf buffer of its
# nearest register, fed from the same net.
proc leaf_feed {location siblings} {
  lassign $location x y
  set nearest ""
  set best inf
  foreach sibling $siblings {
    lassign $sibling register pin_name
    set iterm [$register findITerm $pin_name]
    lassign [pin_location $iterm] rx ry
    set distance [expr {abs($rx - $x) + abs($ry - $y)}]
    if {$distance < $best} {
      set best $distance
      set nearest $iterm
    }
  }
  set leaf_driver ""
  foreach iterm [[$nearest getNet] getITerms] {
    if {[$iterm isOutputSignal]} { set leaf_driver [$iterm getInst] }
  }
  if {$leaf_driver eq ""} { error "the leaf net of [[$nearest getInst] getName] has no driver" }
  set feed ""
  foreach iterm [$leaf_driver getITerms] {
    if {[$iterm isInputSignal]} { set feed [$iterm getNet] }
  }
  return [list $feed $nearest $leaf_driver]
}

set db [ord::get_db]
set macro_buffers {}
foreach entry $macro_clocks {
  lassign $entry inst location siblings
  lassign [leaf_feed $location $siblings] feed nearest leaf_driver
  set index [llength $macro_buffers]
  set buffer [odb::dbInst_create $block [$db findMaster BUFx4_ASAP7_75t_L] clock_macro_buffer_$index]
  set net [odb::dbNet_create $block clock_macro_net_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  [$inst findITerm clk] connect $net
  $buffer setLocation {*}[[$nearest getInst] getLocation]
  $buffer setPlacementStatus PLACED
  lappend macro_buffers [list $buffer $inst]
  puts [format "%-40s fed from %-32s beside %s" [$inst getName] [$feed getName] [$leaf_driver getName]]
}

# Macro clock gates
# Each gate goes back on the net that feeds the leaf buffer of the
# nearest register of its own branch, in the place of the leaf buffer.
set gate_feeds {}
foreach entry $macro_gates {
  lassign $entry gate inst location siblings
  lassign [leaf_feed $location $siblings] feed nearest leaf_driver
  [$gate findITerm CLK] connect $feed
  lappend gate_feeds [list $gate $inst $feed]
  puts [format "%-40s gate %-40s fed from %-32s beside %s" [$inst getName] [$gate getName] [$feed getName] [$leaf_driver getName]]
}
detailed_placement

read_constraints_behind_tree
estimate_parasitics -placement
set report $build_dir/reports/3_cts
report_clock_latency -scenes slow -digits 1 > $report.tree_built.rpt
report_clock_skew -scenes slow -digits 1 >> $report.tree_built.rpt
report_worst_slack -max -digits 1 >> $report.tree_built.rpt
report_worst_slack -min -digits 1 >> $report.tree_built.rpt

# Macro buffer sizes
# Each buffer takes the size that brings its macro nearest the mean
# arrival of the registers at the slow corner.
set register_mean [mean_clock_arrival clk slow]
proc macro_arrival {inst} {
  set pin [get_pins -of_objects [get_cells [$inst getName]] -filter "name == clk"]
  with_output_to_variable text {report_arrival -scene slow -digits 3 $pin}
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} { error "no clock arrival at [$inst getName]" }
  return [expr {($early + $late) / 2}]
}
foreach entry $macro_buffers {
  lassign $entry buffer inst
  set best_size ""
  set best_gap inf
  foreach size {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} {
    $buffer swapMaster [$db findMaster $size]
    estimate_parasitics -placement
    set gap [expr {abs([macro_arrival $inst] - $register_mean)}]
    if {$gap < $best_gap} {
      set best_gap $gap
      set best_size $size
    }
  }
  $buffer swapMaster [$db findMaster $best_size]
  puts [format "%-40s %-20s %.1f ps from the register mean of %.1f ps" [$inst getName] $best_size $best_gap $register_mean]
}

# Macro gate feeds
# A gate takes its clock straight from the feed net, or through a buffer
# of the size that brings its macro pin, gate included, nearest the
# register mean.
set feed_sizes {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
foreach entry $gate_feeds {
  lassign $entry gate inst feed
  set gate_clock [$gate findITerm CLK]
  estimate_parasitics -placement
  set best_size direct
  set best_gap [expr {abs([macro_arrival $inst] - $register_mean)}]

  set index [llength $macro_buffers]
  set buffer [odb::dbInst_create $block [$db findMaster [lindex $feed_sizes 0]] clock_macro_buffer_$index]
  set net [odb::dbNet_create $block clock_macro_net_$index]
  $net setSigType CLOCK
  $buffer setLocation {*}[$gate getLocation]
  $buffer setPlacementStatus PLACED
  $gate_clock disconnect
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $gate_clock connect $net
  foreach size $feed_sizes {
    $buffer swapMaster [$db findMaster $size]
    estimate_parasitics -placement
    set gap [expr {abs([macro_arrival $inst] - $register_mean)}]
    if {$gap < $best_gap} {
      set best_gap $gap
      set best_size $size
    }
  }
  if {$best_size eq "direct"} {
    $gate_clock disconnect
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    $gate_clock connect $feed
  } else {
    $buffer swapMaster [$db findMaster $best_size]
    lappend macro_buffers [list $buffer $inst]
  }
  puts [format "%-40s feed %-20s %.1f ps from the register mean of %.1f ps" [$inst getName] $best_size $best_gap $register_mean]
}

# Every macro pin on a gate of its own
foreach entry $macro_gates {
  lassign $entry gate inst
  set net [[$inst findITerm clk] getNet]
  if {[clock_gate_driver $net] ne $gate || [llength [$net getITerms]] != 2 || [[$gate findITerm CLK] getNet] eq "NULL"} {
    error "[$inst getName] is not clocked by its own gate [$gate getName]"
  }
}
foreach entry $macro_gates {
  [lindex $entry 0] setDoNotTouch 1
}
set_dont_touch [get_cells -quiet clock_macro_buffer_*]
detailed_placement
estimate_parasitics -placement
report_clock_latency -scenes slow -digits 1 >> $report.tree_built.rpt

# Tree cells
# The repairs here and at global routing resize cells into any
# threshold, so the tree's buffers and gates are kept as built, on LVT.
set tree_cells 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} { continue }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && ![[[$iterm getInst] getMaster] isBlock]} {
      [$iterm getInst] setDoNotTouch 1
      incr tree_cells
    }
  }
}
puts "tree cells kept as built: $tree_cells"

# Repair: setup at the slow corner, hold at the fast one
# The fakeram inputs need about 50 ps of hold, which their own checks
# carry; the margin covers the step from estimates to extraction.
set hold_margin 10
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

# Reports
estimate_parasitics -placement
report_clock_latency -scenes slow -digits 1 > $report.clock.rpt
report_clock_latency -scenes fast -digits 1 >> $report.clock.rpt
report_clock_skew -scenes slow -digits 1 >> $report.clock.rpt
report_clock_skew -scenes fast -hold -digits 1 >> $report.clock.rpt
report_worst_slack -max -digits 1 > $report.slack.rpt
report_tns -max -digits 1 >> $report.slack.rpt
report_worst_slack -min -digits 1 >> $report.slack.rpt
report_tns -min -digits 1 >> $report.slack.rpt
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew capacitance fanout} -digits 1 > $report.setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -fields {slew capacitance fanout} -digits 1 > $report.hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report.drv.rpt
report_design_area > $report.area.rpt

write_db $build_dir/3_cts.odb
write_def $build_dir/3_cts.def
