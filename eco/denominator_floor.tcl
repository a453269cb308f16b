# ECO a: denominator floor between the d register and the first stage of the reciprocal unit
#
# The floor is built from new cells on the routed base. Every pin of the first stage's cone that reads
# a copy of d (the register's QN, or a buffered or inverted copy of it) moves to a floored copy of the
# same bit and polarity, one for each, so the register itself, its hold feedback and the scan chain
# keep the raw value. The compare reads the QN outputs: d is below the floor when bit 31 is set or
# bits 30:16 are clear.
source flow/settings.tcl
source flow/corners.tcl
source eco/common.tcl
load_corners $::env(ECO_START)
source flow/timing.tcl
read_constraints_behind_tree
set block [ord::get_db_block]

# d register and the stage that reads it
set held [eco_registers {^u_est\.u_recip\.denominator_held\[[0-9]+\]}]
if {[dict size $held] != 32} { error "d register has [dict size $held] bits, not 32" }
set stage [eco_registers {^u_est\.u_recip\.(negative|zero|complement\[[0-9]+\])}]
if {[dict size $stage] != 33} { error "first stage has [dict size $stage] registers, not 33" }

set held_n [dict create]
dict for {bit inst} $held {
  dict set held_n $bit [[$inst findITerm QN] getNet]
}
set copies [eco_copies $held_n]
set targets [lmap inst [dict values $stage] {$inst findITerm D}]
set pins [eco_cone_pins $targets $copies]
puts "d: [dict size $copies] copies, [llength $pins] pins of the first stage read them"

# Compare: bits 30:16 clear (all their QN high), or bit 31 set (its QN low)
set clear_groups {{30 29 28 27} {26 25 24 23} {22 21 20 19} {18 17 16}}
set group_nets {}
set index 0
foreach group $clear_groups {
  set master [expr {[llength $group] == 4 ? "AND4x1_ASAP7_75t_R" : "AND3x1_ASAP7_75t_R"}]
  set net [eco_net eco_floor_clear_$index]
  set connections {}
  foreach pin {A B C D} bit $group {
    if {$bit ne ""} { lappend connections $pin [dict get $held_n $bit] }
  }
  eco_gate $master eco_floor_clear_$index [concat $connections [list Y $net]]
  lappend group_nets $net
  incr index
}
set clear [eco_net eco_floor_clear]
eco_gate AND4x1_ASAP7_75t_R eco_floor_clear [list A [lindex $group_nets 0] B [lindex $group_nets 1] \
  C [lindex $group_nets 2] D [lindex $group_nets 3] Y $clear]
set not_clear [eco_net eco_floor_not_clear]
eco_gate INVx2_ASAP7_75t_R eco_floor_not_clear [list A $clear Y $not_clear]
set below [eco_net eco_floor_below]
set above [eco_net eco_floor_above]
eco_gate NAND2x2_ASAP7_75t_R eco_floor_below [list A [dict get $held_n 31] B $not_clear Y $below]
eco_gate AND2x4_ASAP7_75t_R eco_floor_above [list A [dict get $held_n 31] B $not_clear Y $above]

# Floored copies
# Below the floor every bit but 16 is forced to 0 and bit 16 to 1, so an inverted copy of a bit
# other than 16 is ORed with the select, and a true copy ANDed with its complement.
set floored [dict create]
foreach pin $pins {
  set copy [$pin getNet]
  lassign [dict get $copies [$copy getName]] bit inverted
  set key [list $bit $inverted]
  if {![dict exists $floored $key]} {
    set name [expr {$inverted ? "eco_floor_d${bit}_n" : "eco_floor_d${bit}"}]
    set net [eco_net $name]
    set force_one [expr {$bit == 16}]
    if {$force_one == $inverted} {
      eco_gate AND2x2_ASAP7_75t_R $name [list A $copy B $above Y $net]
    } else {
      eco_gate OR2x2_ASAP7_75t_R $name [list A $copy B $below Y $net]
    }
    dict set floored $key $net
  }
  eco_touch_net $copy
  $pin disconnect
  $pin connect [dict get $floored $key]
}
puts "floored copies: [dict size $floored]"

eco_fanout $below 12 BUFx4_ASAP7_75t_R eco_floor_below
eco_fanout $above 12 BUFx4_ASAP7_75t_R eco_floor_above
global_connect
eco_legalize

puts "ECO a: [llength $eco_new_cells] cells and [llength $eco_new_nets] nets added"
eco_write_record $::env(ECO_OUT).record
write_db $::env(ECO_OUT)
write_verilog [file rootname $::env(ECO_OUT)].v
