# Floorplan and scan targets of txdpd, checked on a placed DEF
source flow/settings.tcl
set def_file [expr {[info exists ::env(LAYOUT_DEF)] ? $::env(LAYOUT_DEF) : "$build_dir/2_place.def"}]
set chain_file [expr {[info exists ::env(SCAN_CHAINS)] ? $::env(SCAN_CHAINS) : "$build_dir/scan_chains.txt"}]
set passed 0
set failed 0

proc verdict {name ok detail} {
  puts [format "%-22s %s  %s" $name [expr {$ok ? "PASS" : "FAIL"}] $detail]
  if {$ok} { incr ::passed } else { incr ::failed }
}

proc finish {} {
  puts "$::passed passed, $::failed failed"
  exit [expr {$::failed > 0}]
}

foreach file [list $def_file $chain_file $netlist_file flow/settings.tcl] {
  if {![file readable $file]} {
    verdict inputs 0 "cannot read $file"
    finish
  }
}

# A crash or an input the script does not understand counts as a failure.
if {[catch {
  read_lef $tech_lef
  foreach lef $cell_lefs { read_lef $lef }
  if {[catch {read_def $def_file} message]} {
    verdict inputs 0 "cannot read $def_file: $message"
    finish
  }
  set db [ord::get_db]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  proc um {value} { return [expr {double($value) / $::dbu}] }

  # Core outline: exactly 2:1, whole sites and rows
  set core [$block getCoreArea]
  set die [$block getDieArea]
  foreach lib [$db getLibs] {
    if {[set site [$lib findSite $site_name]] ne "NULL"} { break }
  }
  set site_width [$site getWidth]
  set row_height [$site getHeight]
  set on_grid [expr {[$core dx] % $site_width == 0 && [$core dy] % $row_height == 0 &&
                     ([$core xMin] - [$die xMin]) % $site_width == 0 && ([$core yMin] - [$die yMin]) % $row_height == 0}]
  verdict core_aspect [expr {[$core dx] == 2 * [$core dy]}] [format "%.3f x %.3f um" [um [$core dx]] [um [$core dy]]]
  verdict core_grid $on_grid [format "%d sites by %d rows" [expr {[$core dx] / $site_width}] [expr {[$core dy] / $row_height}]]

  # Starting utilization, from the synthesized netlist with every
  # DFFHQNx* counted as its scan twin, as the floorplan sizes it. A cell's
  # first pin may stand on its line, as the layout tools write a netlist.
  set cell_area 0.0
  set macro_area 0.0
  set unknown {}
  set netlist [open $netlist_file]
  while {[gets $netlist line] >= 0} {
    if {![regexp {^\s*([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(} $line -> master_name instance]} { continue }
    if {$master_name eq "module"} { continue }
    if {[regexp {^(DFFHQNx[0-9]+)(_ASAP7_75t_.*)$} $master_name -> flop suffix]} {
      set master_name "[dict get $scan_flop_map $flop]$suffix"
    }
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} { lappend unknown $master_name; continue }
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} { set macro_area [expr {$macro_area + $area}] } else { set cell_area [expr {$cell_area + $area}] }
  }
  close $netlist
  set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
  set utilization [expr {($cell_area + $macro_area) / $core_area}]
  if {[llength $unknown] > 0 || $cell_area == 0.0} {
    verdict start_utilization 0 "netlist not understood: [lrange [lsort -unique $unknown] 0 4]"
  } else {
    verdict start_utilization [expr {$utilization <= $target_utilization + 1e-9 && $utilization >= $target_utilization - $utilization_tolerance}] \
      [format "%.2f%% (cells %.1f um2, macros %.1f um2), target %.1f%% less at most %.1f points" \
        [expr {100 * $utilization}] $cell_area $macro_area [expr {100 * $target_utilization}] [expr {100 * $utilization_tolerance}]]
  }

  # Macro keep-outs
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
  }
  set halo [expr {round($macro_halo * $dbu)}]
  set intruders {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} { continue }
    set box [$inst getBBox]
    foreach macro $macros {
      set mbox [$macro getBBox]
      if {[$box xMax] > [$mbox xMin] - $halo && [$box xMin] < [$mbox xMax] + $halo &&
          [$box yMax] > [$mbox yMin] - $halo && [$box yMin] < [$mbox yMax] + $halo} {
        lappend intruders "[$inst getName] at [$macro getName]"
      }
    }
  }
  verdict macro_keepouts [expr {[llength $macros] == 22 && [llength $intruders] == 0}] \
    "[llength $macros] macros, [llength $intruders] cells inside a ${macro_halo} um halo [lrange $intruders 0 2]"

  # Every cell within the kit's distance of a tap in its own row
  set taps [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
      set box [$inst getBBox]
      dict lappend taps [$box yMin] [expr {([$box xMin] + [$box xMax]) / 2}]
    }
  }
  set limit [expr {round($tap_limit * $dbu)}]
  set far {}
  set cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP" || ![$inst isPlaced]} { continue }
    incr cells
    set box [$inst getBBox]
    set centre [expr {([$box xMin] + [$box xMax]) / 2}]
    set nearest inf
    if {[dict exists $taps [$box yMin]]} {
      foreach x [dict get $taps [$box yMin]] { set nearest [expr {min($nearest, abs($x - $centre))}] }
    }
    if {$nearest > $limit} { lappend far [$inst getName] }
  }
  verdict tap_distance [expr {[dict size $taps] > 0 && [llength $far] == 0}] \
    "[llength $far] of $cells cells farther than $tap_limit um from a tap in their row [lrange $far 0 2]"

  # Macro orientation: the signal pins face a free channel, capture macros
  # in facing pairs, banks in two facing columns, all flush with the south edge
  proc pin_side {inst} {
    set box [$inst getBBox]
    set sum 0.0
    set count 0
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} { continue }
      set pin_box [$iterm getBBox]
      set sum [expr {$sum + ([$pin_box xMin] + [$pin_box xMax]) / 2.0}]
      incr count
    }
    set middle [expr {$sum / $count}]
    if {$middle - [$box xMin] < 0.1 * [$box getDX]} { return west }
    if {[$box xMax] - $middle < 0.1 * [$box getDX]} { return east }
    return other
  }

  set faults {}
  set channel [expr {round(5.0 * $dbu)}]
  foreach inst $macros {
    set box [$inst getBBox]
    set side [pin_side $inst]
    if {$side eq "other"} { lappend faults "[$inst getName] pins on no side"; continue }
    set front [expr {$side eq "west" ? [list [expr {[$box xMin] - $channel}] [$box xMin]] : [list [$box xMax] [expr {[$box xMax] + $channel}]]}]
    if {[lindex $front 0] < [$core xMin] || [lindex $front 1] > [$core xMax]} { lappend faults "[$inst getName] pins face the core edge" }
    foreach other $macros {
      if {$other eq $inst} { continue }
      set obox [$other getBBox]
      if {[$obox xMax] > [lindex $front 0] && [$obox xMin] < [lindex $front 1] && [$obox yMax] > [$box yMin] && [$obox yMin] < [$box yMax]} {
        lappend faults "[$inst getName] pins face [$other getName]"
      }
    }
  }
  set capture {}
  set banks {}
  foreach inst $macros {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {$master eq "fakeram7_256x32" && [regexp {^\\?u_capture[./]} $name]} { lappend capture $inst }
    if {$master eq "fakeram7_64x28" && [regexp {^\\?u_est[./]} $name]} { lappend banks $inst }
  }
  if {[llength $capture] != 6 || [llength $banks] != 16} { lappend faults "[llength $capture] capture and [llength $banks] bank macros" }
  foreach inst $capture {
    if {[[$inst getBBox] yMin] != [$core yMin]} { lappend faults "[$inst getName] not on the south edge" }
    set box [$inst getBBox]
    set partner 0
    foreach other $capture {
      set obox [$other getBBox]
      if {[pin_side $inst] eq "east" && [pin_side $other] eq "west" && [$obox xMin] > [$box xMax] && [$obox xMin] - [$box xMax] < 3 * $channel} { set partner 1 }
      if {[pin_side $inst] eq "west" && [pin_side $other] eq "east" && [$obox xMax] < [$box xMin] && [$box xMin] - [$obox xMax] < 3 * $channel} { set partner 1 }
    }
    if {!$partner} { lappend faults "[$inst getName] faces no capture macro" }
  }
  set columns [dict create]
  foreach inst $banks {
    dict lappend columns [[$inst getBBox] xMin] $inst
  }
  if {[dict size $columns] != 2} {
    lappend faults "banks stand in [dict size $columns] columns"
  } else {
    lassign [lsort -integer [dict keys $columns]] west_x east_x
    foreach {x side} [list $west_x east $east_x west] {
      set column [dict get $columns $x]
      set bottom [tcl::mathfunc::min {*}[lmap inst $column {[$inst getBBox] yMin}]]
      if {[llength $column] != 8} { lappend faults "column at [um $x] holds [llength $column] banks" }
      if {$bottom != [$core yMin]} { lappend faults "column at [um $x] not on the south edge" }
      foreach inst $column {
        if {[pin_side $inst] ne $side} { lappend faults "[$inst getName] pins face [pin_side $inst]" }
      }
    }
  }
  verdict macro_orientation [expr {[llength $faults] == 0}] [join [lrange $faults 0 3] "; "]

  # Pin sides and layers
  proc edge_of {term} {
    set pins [$term getBPins]
    if {[llength $pins] == 0} { return none }
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    set die [[ord::get_db_block] getDieArea]
    if {[$box xMin] == [$die xMin]} { return west }
    if {[$box xMax] == [$die xMax]} { return east }
    if {[$box yMin] == [$die yMin]} { return south }
    if {[$box yMax] == [$die yMax]} { return north }
    return inside
  }
  set capture_west [tcl::mathfunc::min {*}[lmap inst $capture {[$inst getBBox] xMin}]]
  set banks_east [tcl::mathfunc::max {*}[lmap inst $banks {[$inst getBBox] xMax}]]
  set middle [expr {([$die xMin] + [$die xMax]) / 2}]
  set faults {}
  set counted 0
  foreach term [$block getBTerms] {
    set name [$term getName]
    if {[[$term getNet] getSigType] in {POWER GROUND}} { continue }
    incr counted
    set edge [edge_of $term]
    set box [lindex [[lindex [$term getBPins] 0] getBoxes] 0]
    set layer [[[lindex [[lindex [$term getBPins] 0] getBoxes] 0] getTechLayer] getName]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    switch -glob -- $name {
      tx_in_* { set ok [expr {$edge eq "west"}] }
      tx_out_* { set ok [expr {$edge eq "east"}] }
      lb_in_* { set ok [expr {$edge eq "south" && $x < $capture_west}] }
      status_* { set ok [expr {$edge eq "south" && $x > $banks_east}] }
      clk - rst_n { set ok [expr {$edge eq "north" && abs($x - $middle) < 0.1 * [$die dx]}] }
      scan_* { set ok [expr {$edge eq "north"}] }
      default { set ok 0 }
    }
    if {$layer ni [list $pin_layer_horizontal $pin_layer_vertical]} { set ok 0 }
    if {!$ok} { lappend faults "$name on $edge $layer" }
  }
  verdict pin_sides [expr {$counted > 0 && [llength $faults] == 0}] "$counted ports [lrange $faults 0 3]"

  # Scan chains, traced through the buffers and inverters that repair may have added
  proc source_of {net} {
    while {$net ne "NULL"} {
      foreach term [$net getBTerms] {
        if {[$term getIoType] eq "INPUT"} { return "port [$term getName]" }
      }
      set driver NULL
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm }
      }
      if {$driver eq "NULL"} { return none }
      set inst [$driver getInst]
      if {![regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} { return "inst [$inst getName]" }
      set net NULL
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { set net [$iterm getNet] }
      }
    }
    return none
  }
  set chains {}
  set current -1
  set listing [open $chain_file]
  set bad_lines {}
  while {[gets $listing line] >= 0} {
    if {[regexp {^#} $line] || [string trim $line] eq ""} { continue }
    if {[regexp {^chain (\d+) (\S+) (\S+) (\d+)$} $line -> current port_in port_out length]} {
      dict set chains $current [dict create in $port_in out $port_out length $length members {}]
    } elseif {$current >= 0 && [regexp {^  (\S+)$} $line -> member]} {
      dict with chains $current { lappend members $member }
    } else {
      lappend bad_lines $line
    }
  }
  close $listing
  set sync_first {}
  foreach inst [$block getInsts] {
    if {[regexp {reset_sync[^./]*[./]sync_first} [$inst getName]]} { lappend sync_first [$inst getName] }
  }
  set lengths {}
  set faults {}
  set scan_flops 0
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} { incr scan_flops }
  }
  set listed 0
  dict for {index chain} $chains {
    set members [dict get $chain members]
    lappend lengths [llength $members]
    incr listed [llength $members]
    if {[llength $members] != [dict get $chain length]} { lappend faults "chain $index lists [llength $members] of [dict get $chain length]" }
    if {[llength $members] == 0} { continue }
    set previous "port [dict get $chain in]"
    foreach member $members {
      set inst [$block findInst $member]
      if {$inst eq "NULL"} { lappend faults "chain $index holds a missing $member"; break }
      set source [source_of [[$inst findITerm SI] getNet]]
      if {$source ne $previous} { lappend faults "$member takes SI from $source, not $previous" }
      set previous "inst $member"
    }
    if {[lindex $members end] in $sync_first} { lappend faults "chain $index ends on the synchronizer's first stage" }
    set out_term [$block findBTerm [dict get $chain out]]
    if {$out_term eq "NULL" || [source_of [$out_term getNet]] ne $previous} {
      lappend faults "[dict get $chain out] is not driven by the end of chain $index"
    }
    foreach member $members {
      if {$member in $sync_first} { lappend faults "chain $index holds the synchronizer's first stage" }
    }
  }
  if {[llength $bad_lines] > 0} { lappend faults "unparsed: [lindex $bad_lines 0]" }
  if {[llength $sync_first] != 1} { lappend faults "[llength $sync_first] first synchronizer stages found" }
  if {$listed != $scan_flops} { lappend faults "$listed flops listed, $scan_flops scan flops placed" }
  if {[llength $lengths] > 0} {
    set mean [expr {double([tcl::mathop::+ {*}$lengths]) / [llength $lengths]}]
    set spread [expr {([tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]) / $mean}]
  } else {
    set spread 1.0
  }
  verdict scan_chain_count [expr {[dict size $chains] == $scan_chain_count}] "[dict size $chains] chains, target $scan_chain_count"
  verdict scan_chain_balance [expr {$spread <= $scan_chain_spread}] \
    [format "lengths %s to %s, spread %.1f%% of the mean, limit %.0f%%" [tcl::mathfunc::min {*}$lengths] [tcl::mathfunc::max {*}$lengths] [expr {100 * $spread}] [expr {100 * $scan_chain_spread}]]
  verdict scan_chain_links [expr {[llength $faults] == 0}] [join [lrange $faults 0 3] "; "]

  # Routing layers in the settings
  proc layer_number {name} {
    if {![regexp {^M(\d+)$} $name -> number]} { return -1 }
    return $number
  }
  set faults {}
  foreach {kind range} [list signal $signal_layers clock $clock_layers] {
    lassign [split $range -] low high
    if {[layer_number $low] < 1 || [layer_number $high] > 7 || [layer_number $high] < [layer_number $low]} {
      lappend faults "$kind layers $range"
    }
  }
  lassign [split $signal_layers -] signal_low signal_high
  lassign [split $clock_layers -] clock_low clock_high
  if {[layer_number $clock_low] < [layer_number $signal_low] || [layer_number $clock_high] > [layer_number $signal_high]} {
    lappend faults "clock layers outside the signal layers"
  }
  verdict routing_layers [expr {[llength $faults] == 0}] "signal $signal_layers, clock $clock_layers [join $faults {; }]"

  # Supply wiring: rails on M1 and M2, straps on M8 and M9; on M3 to M7
  # only the short pads of via stacks
  set faults {}
  set strap_count 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} { continue }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} { continue }
        set layer [[$box getTechLayer] getName]
        set length [expr {max([$box getDX], [$box getDY])}]
        if {$layer in $strap_layers} { incr strap_count; continue }
        if {$layer in $rail_layers} { continue }
        if {$length > 1.0 * $dbu} { lappend faults "[$net getName] [um $length] um on $layer" }
      }
    }
  }
  verdict supply_layers [expr {$strap_count > 0 && [llength $faults] == 0}] "$strap_count shapes on [join $strap_layers /], rails on [join $rail_layers /] [lrange $faults 0 3]"

  # Supply vias: no two vias of a net between the same layers overlap
  set faults {}
  set via_count 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} { continue }
    set by_layers [dict create]
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} { continue }
        set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
        dict lappend by_layers "[[$via getBottomLayer] getName]-[[$via getTopLayer] getName]" \
          [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
        incr via_count
      }
    }
    dict for {layers boxes} $by_layers {
      set boxes [lsort -integer -index 0 $boxes]
      set count [llength $boxes]
      for {set i 0} {$i < $count} {incr i} {
        lassign [lindex $boxes $i] x0 x1 y0 y1
        for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
          lassign [lindex $boxes $j] other_x0 other_x1 other_y0 other_y1
          if {$other_x0 >= $x1} { break }
          if {$other_y0 < $y1 && $y0 < $other_y1} {
            lappend faults [format "%s %s at %.3f %.3f" [$net getName] $layers [um $other_x0] [um $other_y0]]
          }
        }
      }
    }
  }
  verdict supply_vias [expr {$via_count > 0 && [llength $faults] == 0}] "$via_count vias, [llength $faults] overlapping [lrange $faults 0 2]"
} message]} {
  verdict script 0 $message
}
finish
