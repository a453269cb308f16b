# Power recovery on the routed design: logic cells with slack move to a higher threshold
source flow/settings.tcl
source flow/corners.tcl
set start_odb [expr {[info exists ::env(RECOVER_START)] ? $::env(RECOVER_START) : "$build_dir/5_route.odb"}]
set out_odb [expr {[info exists ::env(RECOVER_OUT)] ? $::env(RECOVER_OUT) : "$build_dir/5_3_recover.odb"}]
load_corners $start_odb
source flow/timing.tcl
read_constraints_behind_tree
set block [ord::get_db_block]
set db [ord::get_db]
set report $build_dir/reports/5_3_recover
file mkdir $build_dir/reports
set began [clock seconds]

# Parasitics
# One SPEF serves both corners, as in the final stage.
proc extract_wires {} {
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $::build_dir/5_3_recover.spef
  read_spef -corner slow $::build_dir/5_3_recover.spef
  read_spef -corner fast $::build_dir/5_3_recover.spef
}

proc ps {seconds} {
  return [sta::time_sta_ui $seconds]
}

# Summary figures: cells by threshold, setup at the slow corner, hold at the fast one, power at the
# slow corner with the timer's default activity
proc figures {} {
  set counts [dict create L 0 R 0 SL 0]
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} { continue }
    if {![regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} { error "[$master getName] has no threshold" }
    dict incr counts $vt
  }
  set slow [sta::find_scene slow]
  set fast [sta::find_scene fast]
  # design_power gives internal, switching, leakage and total power of the design, then of the
  # sequential, combinational, clock, macro and pad groups in turn.
  set power [sta::design_power $slow]
  return [dict create \
    slvt [dict get $counts SL] lvt [dict get $counts L] rvt [dict get $counts R] \
    setup_wns [ps [sta::worst_slack_scene $slow max]] setup_tns [ps [sta::total_negative_slack_scene_cmd $slow max]] \
    hold_wns [ps [sta::worst_slack_scene $fast min]] hold_tns [ps [sta::total_negative_slack_scene_cmd $fast min]] \
    leakage [expr {[lindex $power 2] * 1e3}] \
    cell_leakage [expr {([lindex $power 2] - [lindex $power 18] - [lindex $power 22]) * 1e3}] \
    internal [expr {[lindex $power 0] * 1e3}] switching [expr {[lindex $power 1] * 1e3}] \
    total [expr {[lindex $power 3] * 1e3}] \
    slew [sta::max_slew_violation_count] capacitance [sta::max_capacitance_violation_count] \
    fanout [sta::max_fanout_violation_count]]
}

extract_wires
set before [figures]
report_power -scene slow -digits 4 > $report.power_before.rpt

# Start state, for the check at the end
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# Candidates
# Macros, physical cells, registers, clock gates, held cells and every cell with a pin on a clock
# net stay as they are. Each cell left out is counted under the first reason that applies.
set timed_masters [dict create]
proc exclusion {cell inst} {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} { return macro }
  switch -- [$master getType] {
    CORE {}
    CORE_SPACER { return filler }
    CORE_WELLTAP { return tap }
    CORE_TIEHIGH - CORE_TIELOW { return tie }
    default { return "other physical cell" }
  }
  if {[regexp {^(DFF|SDF)} $name]} { return register }
  if {[regexp {^ICG} $name]} { return "clock gate" }
  if {[string match scan_en_buffer_* [$inst getName]]} { return "scan_en tree" }
  if {[$inst isDoNotTouch]} { return dont_touch }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { return "clock net" }
  }
  foreach pin [get_pins -of_objects $cell] {
    if {[llength [get_property $pin clocks]] > 0} { return "clock net" }
  }
  if {![dict exists $::timed_masters $name]} {
    dict set ::timed_masters $name [expr {[get_lib_cells -quiet */$name] ne ""}]
  }
  if {![dict get $::timed_masters $name]} { return "no timing model" }
  return ""
}

set excluded [dict create]
set candidates {}
foreach cell [get_cells *] {
  set inst [sta::sta_to_db_inst $cell]
  set reason [exclusion $cell $inst]
  if {$reason eq ""} {
    lappend candidates [list $cell $inst]
  } else {
    dict incr excluded $reason
  }
}
if {[tcl::mathop::+ [llength $candidates] {*}[dict values $excluded]] != [llength [$block getInsts]]} {
  error "the timer and the database count different cells"
}
set candidate_names [dict create]
foreach candidate $candidates { dict set candidate_names [[lindex $candidate 1] getName] 1 }
puts "candidates: [llength $candidates], left out: $excluded"

# A change of one cell, as {instance old_master new_master output_pins pins setup_starts hold_starts}.
# The pins checked are the cell's outputs, the driver of each net that it loads (all the loads of a
# net that a port drives) and the outputs of the cells that it drives. The timer takes the worst
# slew over all inputs of a cell, so a slower edge into one input also slows the paths that enter
# that cell through the others.
proc make_change {cell inst master} {
  set outputs {}
  set others {}
  foreach pin [get_pins -of_objects $cell] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} { continue }
    if {[get_property $pin direction] eq "output"} {
      lappend outputs $pin
      foreach load [get_pins -of_objects $net -filter "direction == input"] {
        lappend others {*}[get_pins -of_objects [get_cells -of_objects $load] -filter "direction == output"]
      }
    } elseif {[get_property $pin direction] eq "input"} {
      set drivers [get_pins -of_objects $net -filter "direction == output"]
      if {[llength $drivers] == 0} { set drivers [get_pins -of_objects $net -filter "direction == input"] }
      lappend others {*}$drivers
    }
  }
  set pins [concat $outputs [lsort -unique $others]]
  return [list $inst [$inst getMaster] $master $outputs $pins \
    [lmap pin $pins {get_property $pin slack_max}] [lmap pin $pins {get_property $pin slack_min}]]
}

proc cell_slack {pins kind} {
  set worst 1e30
  foreach pin $pins { set worst [expr {min($worst, [get_property $pin slack_$kind])}] }
  return $worst
}

proc dont_use {name} {
  foreach pattern $::dont_use_cells {
    if {[string match $pattern $name]} { return 1 }
  }
  return 0
}

# Design state for the rules of a pass: worst slack and TNS of setup and hold over both corners, the
# worst slew, load and fanout slack as a share of the limit, and the counts of their violations
proc design_state {} {
  return [list [ps [sta::worst_slack_cmd max]] [ps [sta::total_negative_slack_cmd max]] \
    [ps [sta::worst_slack_cmd min]] [ps [sta::total_negative_slack_cmd min]] \
    [sta::max_slew_check_slack_limit] [sta::max_capacitance_check_slack_limit] [sta::max_fanout_check_slack_limit] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
}

# A pass keeps setup_margin and hold_margin on the paths near each changed cell, or their start
# values where lower. The design as a whole may fall to the same margins, or stays where it started
# if below them, and gets no new or worse slew, load or fanout violation.
proc pass_rules {setup_margin hold_margin} {
  lassign [design_state] setup_wns setup_tns hold_wns hold_tns slew_share capacitance_share fanout_share \
    slew capacitance fanout
  set floor [list [expr {min($setup_margin, $setup_wns)}] $setup_tns [expr {min($hold_margin, $hold_wns)}] $hold_tns]
  foreach share [list $slew_share $capacitance_share $fanout_share] { lappend floor [expr {min(0.0, $share)}] }
  return [dict create setup_margin $setup_margin hold_margin $hold_margin floor $floor \
    ceiling [list $slew $capacitance $fanout]]
}

proc within_rules {rules} {
  set state [design_state]
  foreach floor [dict get $rules floor] value [lrange $state 0 6] {
    if {$value < $floor} { return 0 }
  }
  foreach ceiling [dict get $rules ceiling] value [lrange $state 7 9] {
    if {$value > $ceiling} { return 0 }
  }
  return 1
}

proc change_holds {change rules} {
  lassign $change inst old new outputs pins setup_starts hold_starts
  set setup_margin [dict get $rules setup_margin]
  set hold_margin [dict get $rules hold_margin]
  foreach pin $pins setup_start $setup_starts hold_start $hold_starts {
    if {[get_property $pin slack_max] < min($setup_margin, $setup_start) ||
        [get_property $pin slack_min] < min($hold_margin, $hold_start)} { return 0 }
  }
  return 1
}

proc swap {inst master} {
  if {![$inst swapMaster $master]} { error "cannot swap [$inst getName] to [$master getName]" }
}

# One batch of changes. Every change is judged with the whole batch in place, and those that miss
# their margins go back together. If what is left breaks a design rule, all of it goes back and its
# halves are tried alone.
proc try_changes {changes rules} {
  foreach change $changes { swap [lindex $change 0] [lindex $change 2] }
  set kept {}
  set refused {}
  foreach change $changes {
    if {[change_holds $change $rules]} { lappend kept $change } else { lappend refused $change }
  }
  foreach change $refused { swap [lindex $change 0] [lindex $change 1] }
  if {[llength $kept] == 0 || [within_rules $rules]} { return [list $kept $refused] }
  foreach change $kept { swap [lindex $change 0] [lindex $change 1] }
  if {[llength $kept] == 1} { return [list {} [concat $refused $kept]] }
  set half [expr {[llength $kept] / 2}]
  lassign [try_changes [lrange $kept 0 $half-1] $rules] kept_first refused_first
  lassign [try_changes [lrange $kept $half end] $rules] kept_second refused_second
  return [list [concat $kept_first $kept_second] [concat $refused $refused_first $refused_second]]
}

# Changes are tried by descending setup slack. Cells on one path sit side by side in that order and
# fail together in a large batch, so the refused ones are tried again in smaller batches, down to
# one at a time.
proc recover {changes rules} {
  set kept {}
  foreach batch {1000 100 10 1} {
    set round_began [clock milliseconds]
    set ordered {}
    foreach change $changes {
      set slack [cell_slack [lindex $change 3] max]
      if {$slack >= [dict get $rules setup_margin]} { lappend ordered [list $slack $change] }
    }
    set pending [lmap entry [lsort -real -decreasing -index 0 $ordered] {lindex $entry 1}]
    set refused {}
    for {set first 0} {$first < [llength $pending]} {incr first $batch} {
      lassign [try_changes [lrange $pending $first [expr {$first + $batch - 1}]] $rules] batch_kept batch_refused
      lappend kept {*}$batch_kept
      lappend refused {*}$batch_refused
    }
    puts [format "batches of %4d: %5d tried, %5d kept so far, %.1f s" $batch [llength $pending] [llength $kept] \
      [expr {([clock milliseconds] - $round_began) / 1000.0}]]
    set changes $refused
    if {[llength $changes] == 0} { break }
  }
  return $kept
}

# Threshold swap
# The three threshold libraries draw each cell alike but for the implant layer, so a swap leaves
# every wire and pin where it is. SLVT cells go to LVT in the first pass, and those that moved go on
# to RVT in the second.
proc higher_threshold {master} {
  if {![regexp {^(.*_ASAP7_75t_)(L|SL)$} [$master getName] -> base vt]} { return "" }
  set target [$::db findMaster $base[dict get {SL L L R} $vt]]
  if {$target eq "NULL" || [dont_use [$target getName]] ||
      [$target getWidth] != [$master getWidth] || [$target getHeight] != [$master getHeight]} { return "" }
  return $target
}

set setup_margin 10.0
set hold_margin 0.0
set movable $candidates
foreach pass {1 2} {
  set changes {}
  set cells [dict create]
  foreach candidate $movable {
    lassign $candidate cell inst
    set target [higher_threshold [$inst getMaster]]
    if {$target ne ""} {
      lappend changes [make_change $cell $inst $target]
      dict set cells $inst $candidate
    }
  }
  set kept [recover $changes [pass_rules $setup_margin $hold_margin]]
  puts "threshold pass $pass: [llength $kept] of [llength $changes] cells"
  set movable [lmap change $kept {dict get $cells [lindex $change 0]}]
}

# Scan enable tree
# The layout's timer reads the far-end slew of the long scan_en leaf nets about a quarter below
# OpenROAD's timer and the sign-off: 245 ps against 336 and 326 ps at the SE pins of one leaf, over
# the 320 ps limit (run 014). The tree's buffers therefore take the stronger LVT drive, which brings
# that leaf to 309 ps by OpenROAD's timer.
set scan_tree {}
foreach inst [$block getInsts] {
  if {![string match scan_en_buffer_* [$inst getName]]} { continue }
  if {![regexp {^(.*_ASAP7_75t_)R$} [[$inst getMaster] getName] -> base]} { continue }
  swap $inst [$db findMaster ${base}L]
  dict set scan_tree [$inst getName] 1
}
puts "scan_en tree buffers moved to LVT: [dict size $scan_tree]"

# Figures again on a new extraction
extract_wires
set after [figures]
report_power -scene slow -digits 4 > $report.power_after.rpt
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew capacitance fanout} -digits 1 > $report.setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -fields {slew capacitance fanout} -digits 1 > $report.hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report.drv.rpt

# Check of the result against the start: the same cells in the same places, and a change of
# threshold alone, on candidates only
set kinds [dict create]
set faults {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name]} {
    lappend faults "new cell $name"
    continue
  }
  lassign [dict get $start_cells $name] old_master location orient
  set new_master [[$inst getMaster] getName]
  if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} { lappend faults "$name moved" }
  if {$new_master eq $old_master} { continue }
  if {![dict exists $candidate_names $name] && ![dict exists $scan_tree $name]} {
    lappend faults "$name ($old_master) is no candidate but became $new_master"
  }
  if {![regexp {^(.*)_ASAP7_75t_(L|R|SL)$} $old_master -> old_base old_vt] ||
      ![regexp {^(.*)_ASAP7_75t_(L|R|SL)$} $new_master -> new_base new_vt] || $old_base ne $new_base} {
    lappend faults "$name changed more than its threshold, $old_master to $new_master"
    continue
  }
  dict incr kinds "${old_vt}VT to ${new_vt}VT"
}
if {[llength [$block getInsts]] != [dict size $start_cells]} {
  lappend faults "[dict size $start_cells] cells at the start, [llength [$block getInsts]] now"
}
if {[llength $faults] > 0} {
  error "the result breaks the rules of the stage: [join [lrange $faults 0 9] {; }]"
}

# Summary
set out [open $report.summary.rpt w]
puts $out "Power recovery of $start_odb"
puts $out "Setup at the slow corner, hold at the fast one, both on wires extracted from the routed layout."
puts $out "Power at the slow corner with the timer's default activity (no activity file was read)."
puts $out ""
puts $out [format "%-34s %12s %12s" "" before after]
foreach {key label format} {
  slvt "SLVT cells" %12d lvt "LVT cells" %12d rvt "RVT cells" %12d
  setup_wns "setup WNS, slow (ps)" %12.2f setup_tns "setup TNS, slow (ps)" %12.2f
  hold_wns "hold WNS, fast (ps)" %12.2f hold_tns "hold TNS, fast (ps)" %12.2f
  cell_leakage "leakage, standard cells (mW)" %12.4f leakage "leakage, all (mW)" %12.4f
  internal "internal power (mW)" %12.3f switching "switching power (mW)" %12.3f total "total power (mW)" %12.3f
  slew "max slew violations" %12d capacitance "max capacitance violations" %12d fanout "max fanout violations" %12d
} {
  puts $out [format "%-34s $format $format" $label [dict get $before $key] [dict get $after $key]]
}
puts $out ""
puts $out [format "%-34s %12d" "candidates" [llength $candidates]]
foreach reason [lsort [dict keys $excluded]] {
  puts $out [format "%-34s %12d" "left out: $reason" [dict get $excluded $reason]]
}
foreach kind [lsort [dict keys $kinds]] {
  puts $out [format "%-34s %12d" "changed: $kind" [dict get $kinds $kind]]
}
puts $out [format "%-34s %12d" "run time (s)" [expr {[clock seconds] - $began}]]
close $out

# Written after extraction, which the swaps need. final.tcl writes first for fear of losing the
# router's patches, but a DEF of the routed base written before and after extract_parasitics was the
# same.
write_db $out_odb
