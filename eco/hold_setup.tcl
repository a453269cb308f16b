# Setup after HOLD on a routed database that the power recovery has left with little margin
#
# The HOLD change puts one gate in series with the readback path into STATUS bit 6, which the
# recovery had moved to RVT where it kept 10 ps. The logic cells of every path that now misses that
# margin move one threshold down, RVT to LVT, until it is met. The thresholds draw each cell alike but
# for the implant layer, so no cell or wire moves, and hold is checked at the fast corner after.
source flow/settings.tcl
source flow/corners.tcl
load_corners $::env(REPAIR_START)
source flow/timing.tcl
read_constraints_behind_tree
set block [ord::get_db_block]
set db [ord::get_db]

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/5_6_setup.spef
read_spef -corner slow $build_dir/5_6_setup.spef
read_spef -corner fast $build_dir/5_6_setup.spef

set setup_margin 10.0

proc lower_threshold {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} { return "" }
  if {![regexp {^(.*_ASAP7_75t_)R$} [$master getName] -> base]} { return "" }
  if {[regexp {^(DFF|SDF|ICG)} [$master getName]]} { return "" }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { return "" }
  }
  set target [$::db findMaster ${base}L]
  if {$target eq "NULL" || [$target getWidth] != [$master getWidth]} { return "" }
  return $target
}

set swapped {}
for {set round 0} {$round < 20} {incr round} {
  set paths [find_timing_paths -path_delay max -group_path_count 50 -endpoint_path_count 1 -slack_max $setup_margin]
  if {[llength $paths] == 0} { break }
  set moved 0
  foreach path $paths {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set cell [get_cells -quiet -of_objects $pin]
      if {$cell eq ""} { continue }
      set inst [sta::sta_to_db_inst $cell]
      set target [lower_threshold $inst]
      if {$target eq ""} { continue }
      if {![$inst swapMaster $target]} { error "cannot swap [$inst getName] to [$target getName]" }
      lappend swapped [$inst getName]
      incr moved
    }
  }
  puts "round $round: [llength $paths] paths under $setup_margin ps, $moved cells to LVT"
  if {$moved == 0} { break }
}

set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts "setup repair: [llength $swapped] cells to LVT, worst setup $setup ps, worst hold $hold ps"
if {$setup < 0} { error "setup $setup ps after the threshold moves" }
if {$hold < 0} { error "hold $hold ps after the threshold moves" }

write_db $::env(REPAIR_OUT)
