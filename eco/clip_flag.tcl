# ECO b: sticky clip flag in STATUS bit 15
#
# The flag is one new scan flop on an existing clock leaf and scan chain, with its logic from new cells.
# The base has no clip signal: synthesis removed the saturator's unused clip output, so the clip of a
# rail is taken from the two select nets that every low output bit of that rail's saturator reads.
# Their meaning is read from the cell functions: a rail clips where its output bit no longer
# follows the sum. The status word's bit 15 is 0 in the base, so the flag is ORed into the D input
# of that bit of the status register.
source flow/settings.tcl
source flow/corners.tcl
source eco/common.tcl
load_corners $::env(ECO_START)
source flow/timing.tcl
read_constraints_behind_tree
set block [ord::get_db_block]

# Cell functions
proc pin_function {inst pin} {
  set master [[$inst getMaster] getName]
  set lib_pins [get_lib_pins */$master/$pin]
  if {[llength $lib_pins] == 0} { error "no Liberty pin $master/$pin" }
  set function [get_property [lindex $lib_pins 0] function]
  if {$function eq ""} { error "$master/$pin has no function" }
  return $function
}

proc evaluate {inst values} {
  set output [eco_output_net $inst]
  set pin [[[eco_driver $output] getMTerm] getName]
  set function [pin_function $inst $pin]
  set names [lsort -decreasing -command {apply {{a b} {expr {[string length $a] - [string length $b]}}}} [dict keys $values]]
  set map {}
  foreach name $names { lappend map $name [dict get $values $name] }
  set expression [string map [concat $map {* && + || ! !}] $function]
  if {[regexp {[A-Za-z]} $expression]} { error "cannot evaluate $function of [$inst getName]" }
  return [expr $expression]
}

# Walk back through buffers and inverters: the first other driver and the inversion on the way
proc through_repeaters {net} {
  set inverted 0
  while {1} {
    set driver [eco_driver $net]
    if {$driver eq "NULL"} { return [list $net $inverted "NULL"] }
    set inst [$driver getInst]
    if {[eco_is_register $inst] || ![eco_is_repeater $inst]} { return [list $net $inverted $inst] }
    if {[string match INV* [[$inst getMaster] getName]]} { set inverted [expr {!$inverted}] }
    set net [[$inst findITerm A] getNet]
  }
}

# The gate in front of a register's D input, with each input pin's net traced back to its root
proc d_gate {register} {
  lassign [through_repeaters [[$register findITerm D] getNet]] net inverted gate
  if {$gate eq "NULL" || [eco_is_register $gate]} { error "[$register getName] has no gate at D" }
  set inputs {}
  foreach iterm [$gate getITerms] {
    if {![$iterm isInputSignal]} { continue }
    lassign [through_repeaters [$iterm getNet]] root flip
    lappend inputs [[$iterm getMTerm] getName] [$root getName] $flip
  }
  return [list $gate $inverted $inputs]
}

# The select roots of one rail, and the values of them under which the rail passes its sum
proc rail_pass {bits} {
  set common {}
  set first 1
  foreach register $bits {
    set roots [lsort -unique [lmap {pin root flip} [lindex [d_gate $register] 2] {set root}]]
    if {$first} { set common $roots } else { set common [lmap root $common {expr {$root in $roots ? $root : [continue]}}] }
    set first 0
  }
  if {[llength $common] != 2} { error "expected two select nets, found: $common" }

  set pass {}
  foreach values {{0 0} {0 1} {1 0} {1 1}} {
    set follows 1
    foreach register $bits {
      lassign [d_gate $register] gate inverted inputs
      set others [lsort -unique [lmap {pin root flip} $inputs {expr {$root in $common ? [continue] : $root}}]]
      set outcomes {}
      for {set code 0} {$code < (1 << [llength $others])} {incr code} {
        set pins {}
        foreach {pin root flip} $inputs {
          set index [lsearch -exact $common $root]
          if {$index >= 0} {
            set value [lindex $values $index]
          } else {
            set value [expr {($code >> [lsearch -exact $others $root]) & 1}]
          }
          dict set pins $pin [expr {$value ^ $flip}]
        }
        lappend outcomes [evaluate $gate $pins]
      }
      if {[llength [lsort -unique $outcomes]] == 1} { set follows 0 }
    }
    if {$follows} { lappend pass $values }
  }
  if {[llength $pass] != 1} { error "rail passes for select values $pass, expected one pair" }
  return [list [lmap root $common {[eco_block] findNet $root}] [lindex $pass 0]]
}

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

# Saturator: status and output registers
set status_bit [dict get [eco_registers {^u_regs\.status_data\[15\]}] 15]
set output_bits [eco_registers {^u_sat\.y_data\[[0-9]+\]}]
set rails {}
foreach low {0 16} {
  set bits {}
  for {set bit $low} {$bit < $low + 15} {incr bit} { lappend bits [dict get $output_bits $bit] }
  lappend rails [rail_pass $bits]
}

# Literals of the pass condition: each select net or its complement
set pass_nets {}
set index 0
foreach rail $rails {
  lassign $rail selects values
  set literals {}
  foreach net $selects value $values {
    if {$value == 1} {
      lappend literals $net
    } else {
      set complement [eco_net eco_clip_select_n_$index]
      eco_gate INVx1_ASAP7_75t_R eco_clip_select_n_$index [list A $net Y $complement]
      lappend literals $complement
      incr index
    }
  }
  set pass [eco_net eco_clip_pass_[llength $pass_nets]]
  eco_gate AND2x2_ASAP7_75t_R eco_clip_pass_[llength $pass_nets] [list A [lindex $literals 0] B [lindex $literals 1] Y $pass]
  lappend pass_nets $pass
}

# Clip of a valid sample: the valid bit leaves the filter's last stage
lassign [[dict get $output_bits 0] getLocation] sat_x sat_y
set valid_stage [eco_registers {^u_filter\.valid_stage\[[0-9]+\]}]
set last [lindex [lsort -integer [dict keys $valid_stage]] end]
set valid_copies [eco_copies [dict create valid [[[dict get $valid_stage $last] findITerm QN] getNet]]]
set valid_n [nearest_copy $valid_copies valid 1 $sat_x $sat_y]
set both_pass [eco_net eco_clip_both_pass]
eco_gate AND2x2_ASAP7_75t_R eco_clip_both_pass [list A [lindex $pass_nets 0] B [lindex $pass_nets 1] Y $both_pass]
set clip [eco_net eco_clip_sample]
eco_gate NOR2x1_ASAP7_75t_R eco_clip_sample [list A $valid_n B $both_pass Y $clip]

# Status read: a register word from address 0x02, from the QN outputs of the readback registers
set address [eco_registers {^u_regs\.current_address\[[0-9]\]}]
proc address_n {bit} { return [[[dict get $::address $bit] findITerm QN] getNet] }
proc register_n {pattern} { return [[[lindex [dict values [eco_registers $pattern]] 0] findITerm QN] getNet] }
set high_clear [eco_net eco_clip_address_high]
eco_gate AND4x1_ASAP7_75t_R eco_clip_address_high [list A [address_n 7] B [address_n 6] C [address_n 5] D [address_n 4] Y $high_clear]
set low_clear [eco_net eco_clip_address_low]
eco_gate AND3x1_ASAP7_75t_R eco_clip_address_low [list A [address_n 3] B [address_n 2] C [address_n 0] Y $low_clear]
set not_clear [eco_net eco_clip_address_not_clear]
eco_gate NAND2x1_ASAP7_75t_R eco_clip_address_not_clear [list A $high_clear B $low_clear Y $not_clear]
set status_address [eco_net eco_clip_status_address]
eco_gate NOR2x1_ASAP7_75t_R eco_clip_status_address [list A [address_n 1] B $not_clear Y $status_address]
set not_status_register [eco_net eco_clip_not_status_register]
eco_gate NAND2x1_ASAP7_75t_R eco_clip_not_status_register \
  [list A [register_n {^u_regs\.current_capture}] B $status_address Y $not_status_register]
set status_read [eco_net eco_clip_status_read]
eco_gate NOR2x1_ASAP7_75t_R eco_clip_status_read \
  [list A [register_n {^u_regs\.current_valid}] B $not_status_register Y $status_read]

# Flag: held until the status read, set by a clip, cleared by reset
set flag_name {u_regs.clip_flag$_SDFF_PP0_}
set flag_n [eco_net eco_clip_flag_n]
set held_flag [eco_net eco_clip_flag_held]
eco_gate NOR2x1_ASAP7_75t_R eco_clip_flag_held [list A $flag_n B $status_read Y $held_flag]
set reset_copies [eco_copies [dict create reset [register_n {^u_reset_sync\.reset_q}]]]
set next [eco_net eco_clip_flag_next]
set next_gate [eco_gate OA21x2_ASAP7_75t_R eco_clip_flag_next [list A1 $clip A2 $held_flag Y $next]]
lassign [$next_gate getLocation] next_x next_y
[$next_gate findITerm B] connect [nearest_copy $reset_copies reset 1 $next_x $next_y]

# Status word bit 15: the flag where a register word reads address 0x02
set no_capture_word [register_n {^u_regs\.word_valid\[2\]}]
set status_select_n [eco_net eco_clip_status_select_n]
eco_gate NAND2x1_ASAP7_75t_R eco_clip_status_select_n [list A $status_address B $no_capture_word Y $status_select_n]
set flag_word [eco_net eco_clip_word]
eco_gate NOR2x1_ASAP7_75t_R eco_clip_word [list A $flag_n B $status_select_n Y $flag_word]
set status_d [[$status_bit findITerm D] getNet]
eco_touch_net $status_d
set status_next [eco_net eco_clip_status_next]
[$status_bit findITerm D] disconnect
[$status_bit findITerm D] connect $status_next
eco_gate OR2x2_ASAP7_75t_R eco_clip_status_next [list A $status_d B $flag_word Y $status_next]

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
lassign [$next_gate getLocation] x y
set neighbour "NULL"
set best 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} { continue }
  if {![dict exists $followed [string map {\\ {}} [$inst getName]]]} { continue }
  set clock [[$inst findITerm CLK] getNet]
  if {$clock eq "NULL" || ![regexp {^clknet_leaf_[0-9]+_clk$} [$clock getName]]} { continue }
  lassign [$inst getLocation] ix iy
  set distance [expr {abs($ix - $x) + abs($iy - $y)}]
  if {$neighbour eq "NULL" || $distance < $best} {
    set neighbour $inst
    set best $distance
  }
}
set clock_leaf [[$neighbour findITerm CLK] getNet]
set enable_leaf [[$neighbour findITerm SE] getNet]
set flag [eco_gate SDFHx1_ASAP7_75t_L $flag_name [list D $next QN $flag_n CLK $clock_leaf SE $enable_leaf]]
puts "flag on clock leaf [$clock_leaf getName] and scan enable [$enable_leaf getName], beside [$neighbour getName]"

# Scan chain: the flag goes in between the neighbour and the flop after it
lassign [dict get $followed [string map {\\ {}} [$neighbour getName]]] position follower_name
set follower_inst "NULL"
foreach inst [$block getInsts] {
  if {[string map {\\ {}} [$inst getName]] eq $follower_name} { set follower_inst $inst }
}
if {$follower_inst eq "NULL"} { error "no cell $follower_name" }
set follower [$follower_inst findITerm SI]
lassign [through_repeaters [$follower getNet]] root
if {$root ne [[$neighbour findITerm QN] getNet]} { error "$follower_name/SI is not fed by [$neighbour getName]" }
set chain_link [$follower getNet]
eco_touch_net $chain_link
$follower disconnect
$follower connect $flag_n
[$flag findITerm SI] connect $chain_link

# Chain listing with the flag and the new length
set chain_line -1
for {set line $position} {$line >= 0} {incr line -1} {
  if {[string match "chain *" [lindex $listing $line]]} { set chain_line $line; break }
}
set header [lindex $listing $chain_line]
set length [lindex $header end]
regsub {[0-9]+$} $header [expr {$length + 1}] header
set listing [lreplace $listing $chain_line $chain_line $header]
set flag_entry "  [string map {[ \\[ ] \\]} $flag_name]"
set listing [linsert $listing [expr {$position + 1}] $flag_entry]
set chains_out [open $::env(ECO_CHAINS_OUT) w]
puts $chains_out [join $listing "\n"]
close $chains_out
puts "scan: $header"

global_connect
eco_legalize

puts "ECO b: [llength $eco_new_cells] cells and [llength $eco_new_nets] nets added"
eco_write_record $::env(ECO_OUT).record
write_db $::env(ECO_OUT)
write_verilog [file rootname $::env(ECO_OUT)].v
