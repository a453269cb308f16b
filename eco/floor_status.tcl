# Metal-only change c: FLOOR in STATUS bit 7 and the revision number in CAP bits 7:4
#
# Every gate comes from the spare groups that the placement scattered over the core: no cell is
# added, moved, removed or resized. A used spare's inputs leave its tie cell, the others stay tied.
# The change reads what the ECOs built: the floor's compare (a buffered copy of "below") and the
# clip flag's decode of the readback address. The wires of every net that gains or loses a pin are
# removed here, and routed in a scratch session that holds every other wire (eco/metal_route.tcl).
source flow/settings.tcl
source eco/common.tcl
read_db $::env(METAL_START)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The layers that the change may route on; a tapped net whose wires reach above them is taken
# only where no other copy of the signal would do.
set metal_layers {M2 M3 M4}

proc net_named {name} {
  set net [[eco_block] findNet $name]
  if {$net eq "NULL"} { error "no net $name" }
  return $net
}

proc register_q_n {pattern} {
  return [[[lindex [dict values [eco_registers $pattern]] 0] findITerm QN] getNet]
}

proc d_net {pattern} {
  return [[[lindex [dict values [eco_registers $pattern]] 0] findITerm D] getNet]
}

# Layers of a net's wires: metal of the segments, and of vias their cut and both metals
proc wire_layers {net {with_vias 0}} {
  set layers {}
  set wire [$net getWire]
  if {$wire eq "NULL"} { return $layers }
  set shape [odb::dbShape]
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {![$shape isVia]} {
      lappend layers [[$shape getTechLayer] getName]
    } elseif {$with_vias} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} { set via [$shape getVia] }
      foreach box [$via getBoxes] { lappend layers [[$box getTechLayer] getName] }
    }
  }
  return [lsort -unique $layers]
}

proc within_layers {net} {
  foreach layer [wire_layers $net] {
    if {$layer ni [concat M1 $::metal_layers]} { return 0 }
  }
  return 1
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Signals that the change reads
# Readback address decode of ECO b: address bits 7:2 and 0 clear, and STATUS without a capture word
set not_clear [net_named eco_clip_address_not_clear_net]
set status_select_n [net_named eco_clip_status_select_n_net]
set no_capture_word [register_q_n {^u_regs\.word_valid\[2\]}]

# Address bit 1, true: an inverted copy of the register's QN, or else a spare inverter on the QN
# or one of its copies
set address_1 "NULL"
set address_1_n "NULL"
dict for {name entry} [eco_copies [dict create 1 [register_q_n {^u_regs\.current_address\[1\]}]]] {
  lassign $entry bit inverted
  set net [net_named $name]
  if {![within_layers $net]} { continue }
  if {!$inverted && $address_1 eq "NULL"} { set address_1 $net }
  if {$inverted && $address_1_n eq "NULL"} { set address_1_n $net }
}
if {$address_1 eq "NULL" && $address_1_n eq "NULL"} { error "no copy of address bit 1 within $metal_layers" }

# UPD_INTERVAL, QN of each of its 16 bits
set interval [eco_registers {^u_est\.u_est_seq\.upd_interval\[[0-9]+\]}]
if {[dict size $interval] != 16} { error "UPD_INTERVAL has [dict size $interval] bits, not 16" }
set interval_n {}
foreach bit [lsort -integer [dict keys $interval]] {
  lappend interval_n [[[dict get $interval $bit] findITerm QN] getNet]
}

# Below the floor: the compare of ECO a or one of its buffered copies, the one within the change's
# layers that lies nearest to a free spare buffer (chosen below, once the spares are known)
set below_root [net_named eco_floor_below_net]
set below_copies [list $below_root]
foreach iterm [$below_root getITerms] {
  if {[$iterm isInputSignal] && [eco_is_repeater [$iterm getInst]]} {
    lappend below_copies [eco_output_net [$iterm getInst]]
  }
}

# Status register bits 4 and 7 and their present D nets
set status_4 [dict get [eco_registers {^u_regs\.status_data\[4\]}] 4]
set status_7 [dict get [eco_registers {^u_regs\.status_data\[7\]}] 7]
set old_4 [[$status_4 findITerm D] getNet]
set old_7 [[$status_7 findITerm D] getNet]

# Spare groups
# A group is a tie cell and the gates whose inputs all sit on its net. A gate is free while every
# input is still tied.
set spares [dict create]
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} { continue }
  set master [[$inst getMaster] getName]
  if {[string match TIELO* $master]} { continue }
  set free 1
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} { continue }
    set net [$iterm getNet]
    if {$net eq "NULL"} { set free 0; break }
    set driver [eco_driver $net]
    if {$driver eq "NULL" || ![string match TIELO* [[[$driver getInst] getMaster] getName]]} { set free 0 }
  }
  if {!$free} { continue }
  regsub {_ASAP7_75t_[A-Z]+$} $master {} kind
  dict set spares [$inst getName] [list $inst $kind [center $inst]]
}
puts "free spare gates: [dict size $spares]"

# How each function is built from a spare: kind, then pin and operand pairs (x, y or z). Substitutes
# cost a small distance penalty, so a plain gate wins unless it lies further away.
set substitute_penalty [expr {10 * $dbu}]
set recipes {
  nand2 {NAND2x1 {A x B y} OAI22x1 {A1 x B1 y} AOI22x1 {A1 x A2 y B1 x B2 y}}
  nor2  {NOR2x1 {A x B y} AOI22x1 {A1 x A2 x B1 y B2 y} OAI22x1 {A1 x A2 y B1 x B2 y}}
  inv   {INVx1 {A x}}
  buf   {BUFx2 {A x}}
  aoi21 {AOI22x1 {A1 x A2 x B1 y B2 z}}
}

# The change as gates: name, function, operands (nets, or gates by name) and the pins that the output
# drives. Outputs that go to registers name the pin.
set gates {}
proc gate {name function operands {loads {}}} {
  lappend ::gates [dict create name $name function $function operands $operands loads $loads]
}

# REV = 1 in CAP bits 7:4: bit 4 is set where a register word reads address 0x00.
if {$address_1 eq "NULL"} {
  gate address_1 inv [list $address_1_n]
  gate cap_address nor2 [list $not_clear address_1]
} else {
  gate cap_address nor2 [list $not_clear $address_1]
}
gate rev_n aoi21 [list $old_4 cap_address $no_capture_word]
gate rev inv {rev_n} [list [$status_4 findITerm D]]

# UPD_INTERVAL is zero: pairs ORed from the QN outputs, then NOR, NAND and NOR
for {set pair 0} {$pair < 8} {incr pair} {
  gate interval_or2_$pair nand2 [lrange $interval_n [expr {2 * $pair}] [expr {2 * $pair + 1}]]
}
for {set quad 0} {$quad < 4} {incr quad} {
  gate interval_nor4_$quad nor2 [list interval_or2_[expr {2 * $quad}] interval_or2_[expr {2 * $quad + 1}]]
}
gate interval_or8_0 nand2 {interval_nor4_0 interval_nor4_1}
gate interval_or8_1 nand2 {interval_nor4_2 interval_nor4_3}
gate interval_zero nor2 {interval_or8_0 interval_or8_1}

# FLOOR in STATUS bit 7: a STATUS word, an interval measured, and d below the floor
gate floor_select nor2 [list $status_select_n interval_zero]
gate below_tap buf {below}
gate floor_n aoi21 [list $old_7 floor_select below_tap]
gate floor inv {floor_n} [list [$status_7 findITerm D]]

# Spare choice
# Each gate takes the free spare with the least distance to the pins that it joins: the drivers of
# its operands and the pins that it drives. Gates are chosen in order and then chosen again twice,
# so that a gate can follow the places of the gates after it. The status register's D pins, the read
# paths that reach them and the floor's compare have the least slack, so their pins count four
# times, which keeps the last gates beside the register and the tap beside the compare.
set picked [dict create]
set heavy [list $old_4 $old_7 below]
set heavy_weight 4

proc operand_point {operand} {
  if {[dict exists $::picked $operand]} {
    return [lindex [dict get $::spares [dict get $::picked $operand]] 2]
  }
  if {$operand eq "below"} { return [center [[eco_driver $::below_tap_net] getInst]] }
  set driver [eco_driver $operand]
  if {$driver eq "NULL"} { error "[$operand getName] has no driver" }
  return [center [$driver getInst]]
}

proc gate_points {gate} {
  set points {}
  foreach operand [dict get $gate operands] {
    if {[string match *_p_odb__dbNet $operand] || $operand eq "below" || [dict exists $::picked $operand]} {
      set weight [expr {$operand in $::heavy ? $::heavy_weight : 1}]
      lappend points {*}[lrepeat $weight [operand_point $operand]]
    }
  }
  foreach load [dict get $gate loads] { lappend points {*}[lrepeat $::heavy_weight [center [$load getInst]]] }
  foreach other $::gates {
    if {[dict get $gate name] in [dict get $other operands] && [dict exists $::picked [dict get $other name]]} {
      lappend points [lindex [dict get $::spares [dict get $::picked [dict get $other name]]] 2]
    }
  }
  return $points
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc place_of {spare} {
  return [lindex [dict get $::spares $spare] 2]
}

# Cost of a gate on a spare: the distance to its pins, and a penalty for a substitute kind
proc cost {gate spare} {
  set kinds [dict keys [dict get $::recipes [dict get $gate function]]]
  set rank [lsearch -exact $kinds [lindex [dict get $::spares $spare] 1]]
  if {$rank < 0} { return "" }
  set cost [expr {$rank * $::substitute_penalty}]
  foreach point [gate_points $gate] {
    set cost [expr {$cost + [distance [place_of $spare] $point]}]
  }
  return $cost
}

proc pick {gate} {
  set name [dict get $gate name]
  dict unset ::picked $name
  set taken [dict values $::picked]
  set best ""
  set best_cost 0
  foreach spare [dict keys $::spares] {
    if {$spare in $taken} { continue }
    set cost [cost $gate $spare]
    if {$cost eq ""} { continue }
    if {$best eq "" || $cost < $best_cost} {
      set best $spare
      set best_cost $cost
    }
  }
  if {$best eq ""} { error "no free spare can build $name ([dict get $gate function])" }
  dict set ::picked $name $best
}

# Two gates trade spares where both can use the other's and the sum of their costs falls.
proc trade {} {
  set traded 0
  set count [llength $::gates]
  for {set first 0} {$first < $count} {incr first} {
    for {set second [expr {$first + 1}]} {$second < $count} {incr second} {
      set one [lindex $::gates $first]
      set two [lindex $::gates $second]
      set spare_one [dict get $::picked [dict get $one name]]
      set spare_two [dict get $::picked [dict get $two name]]
      if {[cost $one $spare_two] eq "" || [cost $two $spare_one] eq ""} { continue }
      set before [expr {[cost $one $spare_one] + [cost $two $spare_two]}]
      dict set ::picked [dict get $one name] $spare_two
      dict set ::picked [dict get $two name] $spare_one
      if {[cost $one $spare_two] + [cost $two $spare_one] < $before} {
        incr traded
      } else {
        dict set ::picked [dict get $one name] $spare_one
        dict set ::picked [dict get $two name] $spare_two
      }
    }
  }
  return $traded
}

# The tap of "below": among the compare and its copies within the change's layers, the one whose
# driver lies nearest to a free spare buffer
set below_tap_net "NULL"
set nearest 0
foreach net $below_copies {
  if {![within_layers $net]} { continue }
  set point [center [[eco_driver $net] getInst]]
  dict for {spare entry} $spares {
    lassign $entry inst kind place
    if {$kind ne "BUFx2"} { continue }
    set distance [expr {abs([lindex $place 0] - [lindex $point 0]) + abs([lindex $place 1] - [lindex $point 1])}]
    if {$below_tap_net eq "NULL" || $distance < $nearest} {
      set below_tap_net $net
      set nearest $distance
    }
  }
}
if {$below_tap_net eq "NULL"} { error "no copy of the floor compare within $metal_layers" }
puts "floor compare tapped at [$below_tap_net getName]"

foreach pass {1 2 3} {
  set order [expr {$pass == 2 ? [lreverse $gates] : $gates}]
  foreach gate $order { pick $gate }
}
for {set round 0} {$round < 10 && [trade] > 0} {incr round} {}
foreach gate $gates { pick $gate }

# Repeaters
# A connection longer than the limit gets a spare buffer near its middle, where the buffer adds
# little to the way.
set repeater_limit [expr {40 * $dbu}]
set repeaters 0
foreach gate $gates {
  set operands [dict get $gate operands]
  set place [place_of [dict get $picked [dict get $gate name]]]
  for {set index 0} {$index < [llength $operands]} {incr index} {
    set operand [lindex $operands $index]
    set from [operand_point $operand]
    set length [distance $from $place]
    if {$length <= $repeater_limit} { continue }
    set middle [list [expr {([lindex $from 0] + [lindex $place 0]) / 2}] [expr {([lindex $from 1] + [lindex $place 1]) / 2}]]
    set best ""
    set taken [dict values $picked]
    dict for {spare entry} $spares {
      if {[lindex $entry 1] ne "BUFx2" || $spare in $taken} { continue }
      set way [expr {[distance $from [lindex $entry 2]] + [distance [lindex $entry 2] $place]}]
      if {$way > 1.25 * $length} { continue }
      if {$best eq "" || [distance $middle [lindex $entry 2]] < [distance $middle [place_of $best]]} { set best $spare }
    }
    if {$best eq ""} { continue }
    set name repeater_$repeaters
    incr repeaters
    set position [lsearch -exact [lmap item $gates {dict get $item name}] [dict get $gate name]]
    set gates [linsert $gates $position [dict create name $name function buf operands [list $operand] loads {}]]
    dict set picked $name $best
    set gate [dict replace $gate operands [lreplace $operands $index $index $name]]
    set operands [dict get $gate operands]
    lset gates [expr {$position + 1}] $gate
  }
}
puts "repeaters: $repeaters"

# Connections
# The used inputs of each spare leave the tie net; its output gets a net of its own.
set changed [dict create]
proc changed {net} { dict set ::changed [$net getName] $net }

foreach gate $gates {
  set name [dict get $gate name]
  set spare [dict get $picked $name]
  lassign [dict get $spares $spare] inst kind
  dict set output_net $name [eco_net metal_$name]
}

set used {}
foreach gate $gates {
  set name [dict get $gate name]
  set spare [dict get $picked $name]
  lassign [dict get $spares $spare] inst kind place
  set operands [dict get $gate operands]
  set pins [dict get [dict get $recipes [dict get $gate function]] $kind]
  # Spares are held against repair; the hold is lifted for the edit and set again.
  $inst setDoNotTouch 0
  foreach {pin operand} $pins {
    set value [lindex $operands [lsearch -exact {x y z} $operand]]
    if {$value eq "below"} {
      set net $below_tap_net
    } elseif {[dict exists $output_net $value]} {
      set net [dict get $output_net $value]
    } else {
      set net $value
    }
    set iterm [$inst findITerm $pin]
    changed [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    changed $net
  }
  set output [dict get $output_net $name]
  [$inst findITerm Y] connect $output
  $inst setDoNotTouch 1
  changed $output
  foreach load [dict get $gate loads] {
    changed [$load getNet]
    $load disconnect
    $load connect $output
  }
  lappend used [format "%-18s %-6s %-24s %-8s (%.1f, %.1f)" $name [dict get $gate function] $spare $kind \
    [expr {[lindex $place 0] / double($dbu)}] [expr {[lindex $place 1] / double($dbu)}]]
}

# Wires of the changed nets go; the scratch session routes them again.
set removed_layers {}
dict for {name net} $changed { lappend removed_layers {*}[wire_layers $net 1] }
set removed 0
dict for {name net} $changed {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr removed
  }
}
puts "change c: [llength $gates] spare gates used, [dict size $changed] nets to route, $removed had wires"

# Record: spares used, the nets to route, and the tapped nets
set out [open $::env(METAL_RECORD) w]
foreach line $used { puts $out "spare $line" }
dict for {name net} $changed { puts $out "net $name" }
puts $out "removed_layers [lsort -unique $removed_layers]"
close $out

write_db $::env(METAL_OUT).odb
write_def $::env(METAL_OUT).def
write_verilog $::env(METAL_OUT).v
