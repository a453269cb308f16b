# Mend of HOLD: a register of its own, set by an accepted shadow write and cleared by firmware's swap
#
# One new scan flop on an existing clock leaf and scan chain holds HOLD. The two requests are taken
# from the D inputs of the first write and swap stages of the coefficient register, which carry them
# already cleared by reset. The loop control's pins that read LOOP move to LOOP gated by HOLD, the
# manual CAPTURE and ESTIMATE decodes read their command bit gated by HOLD, and STATUS bit 6 takes
# the flop where a register word reads address 0x02.
source flow/settings.tcl
source flow/corners.tcl
source eco/common.tcl
load_corners $::env(ECO_START)
source flow/timing.tcl
read_constraints_behind_tree
set block [ord::get_db_block]

proc register_n {pattern} { return [[[lindex [dict values [eco_registers $pattern]] 0] findITerm QN] getNet] }

proc nearest_copy {copies key inverted x y} {
  set best "NULL"
  set best_distance 0
  dict for {name entry} $copies {
    if {$entry ne [list $key $inverted]} { continue }
    set net [[eco_block] findNet $name]
    set driver [eco_driver $net]
    if {$driver eq "NULL"} { continue }
    lassign [[$driver getInst] getLocation] dx dy
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} { error "no copy of $key with inversion $inverted" }
  return $best
}

# Registers that a cell's outputs reach through logic
proc reached_registers {inst} {
  set found [dict create]
  set queue [list $inst]
  set seen [dict create [$inst getName] 1]
  while {[llength $queue] > 0} {
    set cell [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach output [$cell getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} { continue }
      foreach iterm [[$output getNet] getITerms] {
        if {![$iterm isInputSignal]} { continue }
        set load [$iterm getInst]
        if {[eco_is_register $load]} {
          dict set found [string map {\\ {}} [$load getName]] 1
        } elseif {![dict exists $seen [$load getName]]} {
          dict set seen [$load getName] 1
          lappend queue $load
        }
      }
    }
  }
  return [dict keys $found]
}

# Requests: the D nets of the first write and swap stages
set write_request [[[dict get [eco_registers {^u_coef\.firmware_write_stage\[0\]}] 0] findITerm D] getNet]
set swap_request [[[dict get [eco_registers {^u_coef\.firmware_swap_stage\[0\]}] 0] findITerm D] getNet]

# HOLD: held or set by a write, cleared by a swap or reset
set hold_name {u_regs.hold$_SDFFE_PP0P_}
set hold_n [eco_net eco_hold_n]
set write_n [eco_net eco_hold_write_n]
eco_gate INVx1_ASAP7_75t_R eco_hold_write_n [list A $write_request Y $write_n]
set swap_n [eco_net eco_hold_swap_n]
eco_gate INVx1_ASAP7_75t_R eco_hold_swap_n [list A $swap_request Y $swap_n]
set held [eco_net eco_hold_held]
eco_gate NAND2x1_ASAP7_75t_R eco_hold_held [list A $hold_n B $write_n Y $held]
set reset_copies [eco_copies [dict create reset [register_n {^u_reset_sync\.reset_q}]]]
set next [eco_net eco_hold_next]
set next_gate [eco_gate AND3x1_ASAP7_75t_R eco_hold_next [list A $held B $swap_n Y $next]]
lassign [$next_gate getLocation] next_x next_y
[$next_gate findITerm C] connect [nearest_copy $reset_copies reset 1 $next_x $next_y]
set hold [eco_net eco_hold]
eco_gate INVx1_ASAP7_75t_R eco_hold [list A $hold_n Y $hold]

# Loop control: LOOP as the loop-state register and the settle counter read it, cleared while HOLD
# is set and no swap is taken
set loop_n [register_n {^u_regs\.loop_enable}]
set loop_copies [eco_copies [dict create loop $loop_n]]
set loop_registers {}
foreach pattern {{^u_regs\.loop_state\[[0-9]\]} {^u_regs\.settle_count\[[0-9]+\]}} {
  lappend loop_registers {*}[dict values [eco_registers $pattern]]
}
# A clock gate that synthesis inferred for these registers takes LOOP into its enable, so the enable
# joins the cone. The gate must clock none but these registers.
set targets {}
set gates [dict create]
# The gate is found up the register's clock through the tree's buffers.
proc clock_gate_of {register} {
  set driver [eco_driver [[$register findITerm CLK] getNet]]
  while {$driver ne "NULL" && [eco_is_repeater [$driver getInst]]} {
    set driver [eco_driver [[[$driver getInst] findITerm A] getNet]]
  }
  if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} { return "NULL" }
  return [$driver getInst]
}

proc clocked_registers {gate} {
  set found {}
  set queue [list [eco_output_net $gate]]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} { continue }
      set inst [$load getInst]
      if {[eco_is_repeater $inst]} {
        lappend queue [eco_output_net $inst]
      } else {
        lappend found [$inst getName]
      }
    }
  }
  return $found
}

foreach inst $loop_registers {
  lappend targets [$inst findITerm D]
  set gate [clock_gate_of $inst]
  if {$gate ne "NULL"} { dict set gates [$gate getName] $gate }
}
set loop_names [lmap inst $loop_registers {$inst getName}]
dict for {name gate} $gates {
  foreach clocked [clocked_registers $gate] {
    if {$clocked ni $loop_names} { error "clock gate $name also clocks $clocked" }
  }
  lappend targets [$gate findITerm ENA]
}
set loop_pins [eco_cone_pins $targets $loop_copies]
set stop [eco_net eco_hold_stop]
eco_gate NOR2x1_ASAP7_75t_R eco_hold_stop [list A $hold_n B $swap_request Y $stop]
set run [eco_net eco_hold_loop_run]
eco_gate NOR2x1_ASAP7_75t_R eco_hold_loop_run [list A $loop_n B $stop Y $run]
set run_n [eco_net eco_hold_loop_run_n]
eco_gate INVx1_ASAP7_75t_R eco_hold_loop_run_n [list A $run Y $run_n]
foreach pin $loop_pins {
  set copy [$pin getNet]
  lassign [dict get $loop_copies [$copy getName]] key inverted
  eco_touch_net $copy
  $pin disconnect
  $pin connect [expr {$inverted ? $run_n : $run}]
}
puts "loop control: [llength $loop_pins] pins of [dict size $loop_copies] copies of LOOP"

# Manual requests: command bit 1 as it reaches the capture start and bit 2 as it reaches the block
# start or STALE, gated by HOLD, and each where it reaches the enable of its unit's clock gates, which
# the layout's repair may drive from a copy of the decode. The bit is also data for the register writes and samples, so from its
# copies the search follows each gate whose output reaches a data register too, and gates the pins
# beyond, where the request is apart. Every gate on the way must be unate, so that the polarity of
# the net is known.
set data_registers {^u_regs\.(delta|glb_re|glb_im|lambda_shift|lb_delay|settle|step|loop_enable|request_entry_stage|queue)|^u_(coef|basis|taps|filter|sat)\.}

proc inverting {inst} {
  set master [[$inst getMaster] getName]
  if {[regexp {^(INV|NAND|NOR|AOI|OAI)} $master]} { return 1 }
  if {[regexp {^(BUF|HB|AND|OR|AO|OA)} $master]} { return 0 }
  error "[$inst getName] ($master) is not unate"
}

proc request_pins {bit target} {
  set frontier {}
  dict for {name entry} [eco_copies [dict create $bit [register_n "^u_rx_decode\\.word_data\\\[$bit\\\]"]]] {
    lappend frontier [list [[eco_block] findNet $name] [lindex $entry 1]]
  }
  set pins {}
  set seen [dict create]
  foreach item $frontier { dict set seen [[lindex $item 0] getName] 1 }
  while {[llength $frontier] > 0} {
    lassign [lindex $frontier 0] net inverted
    set frontier [lrange $frontier 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} { continue }
      set inst [$iterm getInst]
      if {[eco_is_register $inst]} { continue }
      set reached [reached_registers $inst]
      if {[lsearch -regexp $reached $target] < 0} { continue }
      set outside [lsearch -all -inline -regexp $reached $::data_registers]
      if {[llength $outside] == 0 && ![eco_is_repeater $inst]} {
        lappend pins [list $iterm $inverted]
        puts "request pin [$inst getName]/[[$iterm getMTerm] getName] ([[$inst getMaster] getName]), [llength $reached] registers"
      } else {
        set output [eco_output_net $inst]
        if {[dict exists $seen [$output getName]]} { continue }
        dict set seen [$output getName] 1
        lappend frontier [list $output [expr {$inverted ^ [inverting $inst]}]]
      }
    }
  }
  return $pins
}

set requests {
  1 {^u_capture\.(busy|u_write_gate\.u_icg|clockgate)} capture
  2 {^u_est\.(u_est_seq\.state\[|u_clock_gate\.u_icg|.*clockgate)|^u_regs\.sticky\[3\]} estimate
}
foreach {bit target name} $requests {
  set pins [request_pins $bit $target]
  if {[llength $pins] == 0} { error "no pin takes command bit $bit into the $name request alone" }
  set count 0
  foreach item $pins {
    lassign $item pin inverted
    set copy [$pin getNet]
    set gate_name eco_hold_${name}_$count
    set gated [eco_net $gate_name]
    if {$inverted} {
      eco_gate OR2x2_ASAP7_75t_R $gate_name [list A $copy B $hold Y $gated]
    } else {
      eco_gate AND2x2_ASAP7_75t_R $gate_name [list A $copy B $hold_n Y $gated]
    }
    incr count
    eco_touch_net $copy
    $pin disconnect
    $pin connect $gated
  }
  puts "$name request: [llength $pins] pins"
}

# STATUS bit 6: HOLD where a register word reads address 0x02, the word's bit otherwise
set address [eco_registers {^u_regs\.current_address\[[0-9]\]}]
proc address_n {bit} { return [[[dict get $::address $bit] findITerm QN] getNet] }
set high_clear [eco_net eco_hold_address_high]
eco_gate AND4x1_ASAP7_75t_R eco_hold_address_high [list A [address_n 7] B [address_n 6] C [address_n 5] D [address_n 4] Y $high_clear]
set low_clear [eco_net eco_hold_address_low]
eco_gate AND3x1_ASAP7_75t_R eco_hold_address_low [list A [address_n 3] B [address_n 2] C [address_n 0] Y $low_clear]
set not_clear [eco_net eco_hold_address_not_clear]
eco_gate NAND2x1_ASAP7_75t_R eco_hold_address_not_clear [list A $high_clear B $low_clear Y $not_clear]
set status_address [eco_net eco_hold_status_address]
eco_gate NOR2x1_ASAP7_75t_R eco_hold_status_address [list A [address_n 1] B $not_clear Y $status_address]
set select_n [eco_net eco_hold_status_select_n]
eco_gate NAND2x1_ASAP7_75t_R eco_hold_status_select_n \
  [list A $status_address B [register_n {^u_regs\.word_valid\[2\]}] Y $select_n]
set select [eco_net eco_hold_status_select]
eco_gate INVx1_ASAP7_75t_R eco_hold_status_select [list A $select_n Y $select]
set status_bit [dict get [eco_registers {^u_regs\.status_data\[6\]}] 6]
set status_d [[$status_bit findITerm D] getNet]
eco_touch_net $status_d
set status_next [eco_net eco_hold_status_next]
[$status_bit findITerm D] disconnect
[$status_bit findITerm D] connect $status_next
# On txdpd_lp the readback path into the status register is the level's latest, and that register's
# clock comes early, so the gate there is the faster cell and stands at the register.
if {$layout_level eq "txdpd_lp"} {
  set status_gate [eco_gate AO22x2_ASAP7_75t_L eco_hold_status_next [list A1 $status_d A2 $select_n B1 $hold B2 $select Y $status_next]]
  $status_gate setLocation {*}[$status_bit getLocation]
} else {
  eco_gate AO22x1_ASAP7_75t_R eco_hold_status_next [list A1 $status_d A2 $select_n B1 $hold B2 $select Y $status_next]
}

# Scan chains as listed: each flop but the last of its chain, with the flop after it
set chains_in [open $::env(ECO_CHAINS_IN)]
set listing [split [string trimright [read $chains_in] "\n"] "\n"]
close $chains_in
set followed [dict create]
for {set line 0} {$line < [llength $listing] - 1} {incr line} {
  set entry [string trim [lindex $listing $line]]
  set next_entry [string trim [lindex $listing [expr {$line + 1}]]]
  if {[string match "chain *" $entry] || [string match "#*" $entry] || [string match "chain *" $next_entry]} { continue }
  dict set followed [string map {\\ {}} $entry] [list $line [string map {\\ {}} $next_entry]]
}

# The flop, on the clock leaf and scan-enable leaf of the nearest ungated register that a chain
# continues after
set neighbour "NULL"
set best 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} { continue }
  if {![dict exists $followed [string map {\\ {}} [$inst getName]]]} { continue }
  set clock [[$inst findITerm CLK] getNet]
  if {$clock eq "NULL" || ![regexp {^clknet_leaf_[0-9]+_clk$} [$clock getName]]} { continue }
  lassign [$inst getLocation] ix iy
  set distance [expr {abs($ix - $next_x) + abs($iy - $next_y)}]
  if {$neighbour eq "NULL" || $distance < $best} {
    set neighbour $inst
    set best $distance
  }
}
if {$neighbour eq "NULL"} { error "no ungated register on a chain" }
set clock_leaf [[$neighbour findITerm CLK] getNet]
set enable_leaf [[$neighbour findITerm SE] getNet]
set flop [eco_gate SDFHx1_ASAP7_75t_L $hold_name [list D $next QN $hold_n CLK $clock_leaf SE $enable_leaf]]
puts "HOLD on clock leaf [$clock_leaf getName] and scan enable [$enable_leaf getName], beside [$neighbour getName]"

# Scan chain: the flop goes in between the neighbour and the flop after it
lassign [dict get $followed [string map {\\ {}} [$neighbour getName]]] position follower_name
set follower_inst "NULL"
foreach inst [$block getInsts] {
  if {[string map {\\ {}} [$inst getName]] eq $follower_name} { set follower_inst $inst }
}
if {$follower_inst eq "NULL"} { error "no cell $follower_name" }
set follower [$follower_inst findITerm SI]
set chain_link [$follower getNet]
eco_touch_net $chain_link
$follower disconnect
$follower connect $hold_n
[$flop findITerm SI] connect $chain_link

# Chain listing with the flop and the new length
set chain_line -1
for {set line $position} {$line >= 0} {incr line -1} {
  if {[string match "chain *" [lindex $listing $line]]} { set chain_line $line; break }
}
set header [lindex $listing $chain_line]
set length [lindex $header end]
regsub {[0-9]+$} $header [expr {$length + 1}] header
set listing [lreplace $listing $chain_line $chain_line $header]
set listing [linsert $listing [expr {$position + 1}] "  [string map {[ \\[ ] \\]} $hold_name]"]
set chains_out [open $::env(ECO_CHAINS_OUT) w]
puts $chains_out [join $listing "\n"]
close $chains_out
puts "scan: $header"

global_connect
eco_legalize

puts "HOLD: [llength $eco_new_cells] cells and [llength $eco_new_nets] nets added"
eco_write_record $::env(ECO_OUT).record
write_db $::env(ECO_OUT)
write_verilog [file rootname $::env(ECO_OUT)].v
