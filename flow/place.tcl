# Timing-driven placement, repair and legalization
source flow/settings.tcl
load_stage $build_dir/2_2_scan.odb
source flow/timing.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
file mkdir $build_dir/reports

proc cells_under {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp $pattern [$inst getName]] && ![[$inst getMaster] isBlock]} { lappend found $inst }
  }
  return $found
}

proc middle_box {insts} {
  set xs [lsort -integer [lmap inst $insts {lindex [$inst getLocation] 0}]]
  set ys [lsort -integer [lmap inst $insts {lindex [$inst getLocation] 1}]]
  set low [expr {[llength $xs] / 10}]
  set high [expr {[llength $xs] - 1 - $low}]
  return [list [lindex $xs $low] [lindex $ys $low] [lindex $xs $high] [lindex $ys $high]]
}

# ECO room: where the first placement put the units that the late changes
# touch, density is held below the target, so about a tenth of the area
# stays free for the new gates.
set eco_units [dict create \
  recip {^u_est[./]u_recip[./]} \
  saturator {^u_sat[./]} \
  readback {^u_regs[./].*(readback|rdbk|rb_)}]
if {[llength [cells_under [dict get $eco_units readback]]] == 0} {
  puts "no readback cells by name, so all of u_regs gets the ECO room"
  dict set eco_units readback {^u_regs[./]}
}
if {$eco_free_share == 0} { set eco_units [dict create] }
set eco_density [expr {round(100 * $place_density * (1 - $eco_free_share))}]
set eco_boxes {}
dict for {unit pattern} $eco_units {
  set insts [cells_under $pattern]
  if {[llength $insts] == 0} { error "no cells of $unit ($pattern)" }
  lassign [middle_box $insts] x0 y0 x1 y1
  set box [list [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}] \
    [expr {double($x1) / $dbu + 1.0}] [expr {double($y1) / $dbu + 1.0}]]
  create_blockage -region $box -max_density $eco_density
  dict set eco_boxes $unit $box
  puts [format "ECO room for %s: %s at %d%%" $unit $box $eco_density]
}

# scan_en tree
# Built from the first placement, ahead of the timing-driven one, which would otherwise buffer the
# net itself.
proc buffer_by_location {net group_size level} {
  set block [ord::get_db_block]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      lappend loads [list $iterm $x $y]
    }
  }
  if {[llength $loads] <= $group_size} { return }
  set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
  set bands [expr {int(ceil(sqrt(double([llength $loads]) / $group_size)))}]
  set loads [lsort -integer -index 2 $loads]
  set per_band [expr {int(ceil(double([llength $loads]) / $bands))}]
  set index 0
  for {set band 0} {$band < $bands} {incr band} {
    set members [lsort -integer -index 1 [lrange $loads [expr {$band * $per_band}] [expr {($band + 1) * $per_band - 1}]]]
    for {set start 0} {$start < [llength $members]} {incr start $group_size} {
      set group [lrange $members $start [expr {$start + $group_size - 1}]]
      set name "scan_en_buffer_${level}_$index"
      set buffer [odb::dbInst_create $block $buffer_master $name]
      set leaf [odb::dbNet_create $block "scan_en_${level}_$index"]
      set sum_x 0
      set sum_y 0
      foreach load $group {
        [lindex $load 0] disconnect
        [lindex $load 0] connect $leaf
        incr sum_x [lindex $load 1]
        incr sum_y [lindex $load 2]
      }
      [$buffer findITerm Y] connect $leaf
      [$buffer findITerm A] connect $net
      $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
      $buffer setPlacementStatus PLACED
      incr index
    }
  }
  buffer_by_location $net $group_size [expr {$level + 1}]
}
set scan_enable [[$block findBTerm scan_en] getNet]
buffer_by_location $scan_enable 24 0

# The port drives one root buffer, and neither the timing-driven placement nor repair touches the
# port net or the leaf nets. Left to them, the port net once drove a scan flop with no buffer between,
# which missed hold in shift mode by 21 ps at the fast corner. The nets between root and leaves span
# the die, so repair may buffer and size them for slew.
set root [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_R] scan_en_buffer_root]
set root_net [odb::dbNet_create $block scan_en_root]
foreach iterm [$scan_enable getITerms] {
  if {[$iterm isInputSignal]} {
    $iterm disconnect
    $iterm connect $root_net
  }
}
[$root findITerm A] connect $scan_enable
[$root findITerm Y] connect $root_net
set pin_box [[lindex [[$block findBTerm scan_en] getBPins] 0] getBBox]
$root setLocation [$pin_box xMin] [expr {[$pin_box yMin] - 2 * $dbu}]
$root setPlacementStatus PLACED
set_dont_touch [get_nets {scan_en scan_en_0_*}]
global_connect

global_placement -timing_driven -routability_driven -density $place_density

# The partial blockages shape the global placement only. Taps and end
# caps lie under them, which the legality check would count as faults.
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0} { odb::dbBlockage_destroy $blockage }
}

# Spare gates
set spare_kinds {NAND2x1 NOR2x1 INVx1 AOI22x1 OAI22x1 BUFx2}
set spare_columns 8
set spare_rows 4
set core [$block getCoreArea]
set spare_count 0
for {set column 0} {$column < $spare_columns} {incr column} {
  for {set row 0} {$row < $spare_rows} {incr row} {
    set x [expr {[$core xMin] + ($column + 0.5) * [$core dx] / $spare_columns}]
    set y [expr {[$core yMin] + ($row + 0.5) * [$core dy] / $spare_rows}]
    set group "spare_${column}_${row}"
    set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_R] ${group}_tie]
    set tie_net [odb::dbNet_create $block ${group}_low]
    [$tie findITerm L] connect $tie_net
    set members [list $tie]
    foreach kind $spare_kinds {
      set inst [odb::dbInst_create $block [[ord::get_db] findMaster ${kind}_ASAP7_75t_R] ${group}_[string tolower $kind]]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { $iterm connect $tie_net }
      }
      lappend members $inst
    }
    foreach inst $members {
      $inst setLocation [expr {int($x)}] [expr {int($y)}]
      $inst setPlacementStatus PLACED
      set_dont_touch [get_cells [$inst getName]]
      incr spare_count
    }
  }
}
global_connect
puts "spare cells: $spare_count in [expr {$spare_columns * $spare_rows}] groups"


estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement

# Reports at the slow corner
estimate_parasitics -placement
set report $build_dir/reports/2_place
report_worst_slack -max -digits 1 > $report.slack.rpt
report_tns -digits 1 >> $report.slack.rpt
report_checks -path_delay max -group_path_count 10 -format end > $report.ends.rpt
report_checks -path_delay max -group_path_count 3 -fields {slew capacitance fanout} -digits 1 > $report.paths.rpt
report_design_area > $report.area.rpt
set vt_count [dict create L 0 R 0 SL 0]
set cell_count 0
foreach inst [$block getInsts] {
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> vt]} {
    dict incr vt_count $vt
    incr cell_count
  }
}
dict for {vt count} $vt_count {
  exec echo [format "%-3s %6d cells, %.1f%%" ${vt}VT $count [expr {100.0 * $count / $cell_count}]] >> $report.area.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report.drv.rpt

# scan_en fan-out as repair left it
set queue [list [[$block findBTerm scan_en] getNet]]
set tree_cells 0
set scan_loads 0
set largest_fanout 0
while {[llength $queue] > 0} {
  set next {}
  foreach net $queue {
    set fanout 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} { continue }
      incr fanout
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        incr tree_cells
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend next [$output getNet] }
        }
      } else {
        incr scan_loads
      }
    }
    set largest_fanout [expr {max($largest_fanout, $fanout)}]
  }
  set queue $next
}
exec echo "scan_en tree: $tree_cells buffers, $scan_loads loads, largest fanout $largest_fanout" >> $report.area.rpt

foreach {unit box} $eco_boxes {
  lassign $box x0 y0 x1 y1
  set used 0.0
  foreach inst [$block getInsts] {
    set bbox [$inst getBBox]
    set ix0 [expr {max(double([$bbox xMin]) / $dbu, $x0)}]
    set iy0 [expr {max(double([$bbox yMin]) / $dbu, $y0)}]
    set ix1 [expr {min(double([$bbox xMax]) / $dbu, $x1)}]
    set iy1 [expr {min(double([$bbox yMax]) / $dbu, $y1)}]
    if {$ix1 > $ix0 && $iy1 > $iy0} { set used [expr {$used + ($ix1 - $ix0) * ($iy1 - $iy0)}] }
  }
  set area [expr {($x1 - $x0) * ($y1 - $y0)}]
  set line [format "ECO room %s: %.1f um2, %.1f%% free" $unit $area [expr {100.0 * (1 - $used / $area)}]]
  puts $line
  exec echo $line >> $report.area.rpt
}

write_db $build_dir/2_place.odb
write_def $build_dir/2_place.def
write_verilog $build_dir/2_place.v

# Congestion from a global route estimate
global_route -allow_congestion -congestion_report_file $build_dir/reports/2_place_congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max -digits 1 > $report.slack_grt.rpt
report_tns -digits 1 >> $report.slack_grt.rpt
