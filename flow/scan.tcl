# Scan: flop replacement after the floorplan, chains after the first placement
source flow/settings.tcl

proc sync_first_stage {block} {
  set found {}
  foreach inst [$block getInsts] {
    if {[regexp {reset_sync[^./]*[./]sync_first} [$inst getName]]} { lappend found $inst }
  }
  if {[llength $found] != 1} {
    error "expected one first synchronizer stage, found [llength $found]"
  }
  return [lindex $found 0]
}

proc port_net {block name} {
  set term [$block findBTerm $name]
  if {$term eq "NULL"} { error "no port $name" }
  return $term
}

set step [expr {[info exists ::env(SCAN_STEP)] ? $::env(SCAN_STEP) : "replace"}]

if {$step eq "replace"} {
  load_stage $build_dir/1_4_pdn.odb
  set block [ord::get_db_block]
  set db [ord::get_db]
  set scan_enable [[port_net $block scan_en] getNet]
  set excluded [sync_first_stage $block]

  # Each DFFHQNx* becomes the SDFHx* of the same drive and Vt. Until the
  # chains are stitched, SI is tied to the flop's own QN, which adds no
  # wire for the first placement.
  set swapped 0
  foreach inst [$block getInsts] {
    if {$inst eq $excluded} { continue }
    if {![regexp {^(DFFHQNx[0-9]+)(_ASAP7_75t_.*)$} [[$inst getMaster] getName] -> flop suffix]} { continue }
    set scan_master [$db findMaster "[dict get $scan_flop_map $flop]$suffix"]
    if {$scan_master eq "NULL"} { error "no scan twin for [[$inst getMaster] getName]" }
    # odb swaps masters only between equal pin lists, so the flop is
    # made anew under its own name.
    set name [$inst getName]
    set connections {}
    foreach pin {CLK D QN} {
      lappend connections $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $connections {
      if {$net ne "NULL"} { [$inst findITerm $pin] connect $net }
    }
    [$inst findITerm SE] connect $scan_enable
    set output [[$inst findITerm QN] getNet]
    if {$output eq "NULL"} {
      set output [odb::dbNet_create $block "[$inst getName]_scan_qn"]
      [$inst findITerm QN] connect $output
    }
    [$inst findITerm SI] connect $output
    incr swapped
  }
  puts "scan flops: $swapped, left out: [$excluded getName]"

  # Inferred clock gates
  # Synthesis ties the test input of the gates that it adds low, which would stop their flops in
  # shift mode; each goes to scan_en like the test inputs of the RTL's own gates.
  set gates_tied 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} { continue }
    set test_input [$inst findITerm SE]
    set net [$test_input getNet]
    if {$net eq $scan_enable} { continue }
    set tie ""
    if {$net ne "NULL"} {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match TIELO* [[[$iterm getInst] getMaster] getName]]} { set tie [$iterm getInst] }
      }
    }
    if {$tie eq ""} { error "test input of [$inst getName] is neither scan_en nor tied low" }
    $test_input disconnect
    $test_input connect $scan_enable
    if {[llength [$net getITerms]] == 1} {
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $net
    }
    incr gates_tied
  }
  puts "clock gates moved to scan_en: $gates_tied"
  global_connect
  write_db $build_dir/1_floorplan.odb
  exit
}

if {$step ne "stitch"} { error "SCAN_STEP is replace or stitch, not $step" }

load_stage $build_dir/2_1_global.odb
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set excluded [sync_first_stage $block]

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
  }
}
set flop_count [llength $flops]
if {$flop_count < $scan_chain_count} { error "only $flop_count scan flops" }

# Chains are horizontal bands of equal count from south to north, each
# run west to east, so chain i starts near scan_in and ends near scan_out.
set flops [lsort -integer -index 2 $flops]
set chains {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set first [expr {$chain * $flop_count / $scan_chain_count}]
  set last [expr {($chain + 1) * $flop_count / $scan_chain_count - 1}]
  lappend chains [lsort -integer -index 1 [lrange $flops $first $last]]
}

# The RTL drives scan_out low, possibly through port buffers; the tie
# and the buffers go.
proc signal_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

proc remove_if_unused {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set net [$iterm getNet]
      if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} { return }
    }
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs [$iterm getNet] }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    $iterm disconnect
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
  odb::dbInst_destroy $inst
  foreach net $inputs {
    if {[catch {$net getName}]} { continue }
    set driver [signal_driver $net]
    if {$driver ne "NULL"} { remove_if_unused [$driver getInst] }
  }
}

for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set term [port_net $block "scan_out\[$chain\]"]
  set net [$term getNet]
  if {$net eq "NULL"} { continue }
  set driver [signal_driver $net]
  set path {}
  while {$driver ne "NULL" && [regexp {^(BUF|INV|HB)} [[[$driver getInst] getMaster] getName]]} {
    set inst [$driver getInst]
    lappend path $inst
    set driver [signal_driver [[lindex [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0] getNet]]
  }
  if {$driver eq "NULL" || ![string match TIE* [[[$driver getInst] getMaster] getName]]} {
    error "scan_out\[$chain\] is not tied off"
  }
  $term disconnect
  if {[llength [$net getITerms]] == 1} {
    remove_if_unused [[signal_driver $net] getInst]
  }
}

set listing [open $build_dir/scan_chains.txt w]
puts $listing "# chain scan_in scan_out length, then the flops from scan_in to scan_out"
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set members [lindex $chains $chain]
  # Each chain enters through a port buffer of its own, as the other
  # inputs do, placed at the port until the next global placement.
  set port [port_net $block "scan_in\[$chain\]"]
  set port_wire [$port getNet]
  if {$port_wire eq "NULL"} {
    set port_wire [odb::dbNet_create $block "scan_in_$chain"]
    $port connect $port_wire
  }
  set buffer [odb::dbInst_create $block [$db findMaster $port_buffer] "scan_in_buffer_$chain"]
  set previous [odb::dbNet_create $block "scan_in_${chain}_buffered"]
  [$buffer findITerm A] connect $port_wire
  [$buffer findITerm Y] connect $previous
  set pin_box [[lindex [$port getBPins] 0] getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max([$pin_box xMin], [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}]
  set y [expr {min(max([$pin_box yMin], [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts $listing "chain $chain scan_in\[$chain\] scan_out\[$chain\] [llength $members]"
  foreach member $members {
    set inst [lindex $member 0]
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [[$inst findITerm QN] getNet]
    puts $listing "  [$inst getName]"
  }
  if {[lindex $members end 0] eq $excluded} { error "chain $chain ends on [$excluded getName]" }
  # The chain leaves through a port buffer of its own too, so the port never
  # loads the last flop's functional net.
  set port [port_net $block "scan_out\[$chain\]"]
  set buffer [odb::dbInst_create $block [$db findMaster $port_buffer] "scan_out_buffer_$chain"]
  set port_wire [odb::dbNet_create $block "scan_out_$chain"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $port_wire
  $port connect $port_wire
  set pin_box [[lindex [$port getBPins] 0] getBBox]
  set x [expr {min(max([$pin_box xMin], [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}]
  set y [expr {min(max([$pin_box yMin], [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}
close $listing
puts "stitched $flop_count flops into $scan_chain_count chains"
global_connect

write_db $build_dir/2_2_scan.odb
