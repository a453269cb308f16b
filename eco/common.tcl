# Shared steps of the ECO scripts on the routed database

proc eco_block {} {
  return [ord::get_db_block]
}

proc eco_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} { error "no cell $name in the libraries" }
  return $master
}

proc eco_is_register {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [$master findMTerm CLK] ne "NULL"}]
}

proc eco_is_repeater {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

# Registers whose names (without the escapes of the database) match a pattern, as a dictionary from the first index in the name (or the
# whole name where there is none) to the instance
proc eco_registers {pattern} {
  set found [dict create]
  foreach inst [[eco_block] getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {![regexp $pattern $name] || ![eco_is_register $inst]} { continue }
    if {[regexp {\[([0-9]+)\]} $name -> index]} {
      dict set found $index $inst
    } else {
      dict set found $name $inst
    }
  }
  if {[dict size $found] == 0} { error "no registers match $pattern" }
  return $found
}

proc eco_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return "NULL"
}

proc eco_output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
  }
  return "NULL"
}

# Copies of register outputs: every net reached from the given nets through buffers and inverters,
# as a dictionary from net name to {key inverted}. The start nets are the flops' QN, so they are
# inverted copies of the stored value.
proc eco_copies {start} {
  set copies [dict create]
  set queue {}
  dict for {key net} $start {
    dict set copies [$net getName] [list $key 1]
    lappend queue $net
  }
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    lassign [dict get $copies [$net getName]] key inverted
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} { continue }
      set inst [$iterm getInst]
      if {[eco_is_register $inst] || ![eco_is_repeater $inst]} { continue }
      set output [eco_output_net $inst]
      if {$output eq "NULL" || [dict exists $copies [$output getName]]} { continue }
      set flip [string match INV* [[$inst getMaster] getName]]
      dict set copies [$output getName] [list $key [expr {$inverted ^ $flip}]]
      lappend queue $output
    }
  }
  return $copies
}

# Input pins in the fan-in cone of the given pins that read one of the copies. The cone stops at
# registers, macros and ports. Every cell of the cone must feed only the cone, so that a pin can
# be moved to a new net without changing any other register's function.
proc eco_cone_pins {targets copies} {
  set pins {}
  set cone [dict create]
  set queue $targets
  set seen [dict create]
  while {[llength $queue] > 0} {
    set iterm [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set net [$iterm getNet]
    if {$net eq "NULL"} { continue }
    if {[dict exists $copies [$net getName]]} {
      lappend pins $iterm
      continue
    }
    set driver [eco_driver $net]
    if {$driver eq "NULL"} { continue }
    set inst [$driver getInst]
    if {[eco_is_register $inst] || [dict exists $seen [$inst getName]]} { continue }
    dict set seen [$inst getName] 1
    dict set cone [$inst getName] $inst
    foreach input [$inst getITerms] {
      if {[$input isInputSignal]} { lappend queue $input }
    }
  }
  set target_names [lmap iterm $targets {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
  foreach pin $pins {
    set inst [$pin getInst]
    if {![dict exists $cone [$inst getName]]} { continue }
    foreach load [[eco_output_net $inst] getITerms] {
      if {![$load isInputSignal]} { continue }
      set owner [[$load getInst] getName]
      if {[dict exists $cone $owner]} { continue }
      if {[lsearch -exact $target_names [list $owner [[$load getMTerm] getName]]] >= 0} { continue }
      error "$owner/[[$load getMTerm] getName] outside the cone reads [$inst getName]"
    }
  }
  return $pins
}

# New cells
set eco_new_cells {}
set eco_new_nets {}

# Nets take the suffix _net: a Verilog netlist has one name space for nets and cells.
proc eco_net {name} {
  set net [odb::dbNet_create [eco_block] ${name}_net]
  if {$net eq "NULL"} { error "net $name exists already" }
  lappend ::eco_new_nets $net
  return $net
}

# A new cell with its pins on the given nets, placed at the mean location of the other pins of
# those nets until legalization
proc eco_gate {master name connections} {
  set inst [odb::dbInst_create [eco_block] [eco_master $master] $name]
  if {$inst eq "NULL"} { error "cell $name exists already" }
  set sum_x 0
  set sum_y 0
  set count 0
  foreach {pin net} $connections {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "$master has no pin $pin" }
    # A held net (the scan-enable leaves) takes the new pin and stays held.
    set held [$net isDoNotTouch]
    if {$held} { $net setDoNotTouch 0 }
    $iterm connect $net
    if {$held} { $net setDoNotTouch 1 }
    foreach other [$net getITerms] {
      set owner [$other getInst]
      if {$owner eq $inst || [$owner getPlacementStatus] eq "NONE"} { continue }
      lassign [$owner getLocation] x y
      incr sum_x $x
      incr sum_y $y
      incr count
    }
  }
  if {$count > 0} {
    $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
  }
  $inst setPlacementStatus PLACED
  lappend ::eco_new_cells $inst
  return $inst
}

# Loads of a new net in groups by location, each behind a buffer of its own
proc eco_fanout {net group_size buffer name} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      lappend loads [list $iterm $x]
    }
  }
  if {[llength $loads] <= $group_size} { return }
  set loads [lsort -integer -index 1 $loads]
  set groups [expr {int(ceil(double([llength $loads]) / $group_size))}]
  set size [expr {int(ceil(double([llength $loads]) / $groups))}]
  for {set group 0} {$group < $groups} {incr group} {
    set leaf [eco_net ${name}_$group]
    foreach load [lrange $loads [expr {$group * $size}] [expr {($group + 1) * $size - 1}]] {
      set iterm [lindex $load 0]
      $iterm disconnect
      $iterm connect $leaf
    }
    eco_gate $buffer ${name}_buffer_$group [list A $net Y $leaf]
  }
}

# Legalization of the new cells alone: every other cell is locked meanwhile.
proc eco_legalize {} {
  # The fill is taken out for the new cells and put back after routing.
  remove_fillers
  set new [dict create]
  foreach inst $::eco_new_cells { dict set new [$inst getName] 1 }
  set locked {}
  foreach inst [[eco_block] getInsts] {
    if {[dict exists $new [$inst getName]]} { continue }
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
  check_placement
}

# Record of what the change added, for the route stage and the reports
proc eco_write_record {file} {
  set out [open $file w]
  foreach inst $::eco_new_cells { puts $out "cell [$inst getName] [[$inst getMaster] getName]" }
  foreach net $::eco_new_nets { puts $out "net [$net getName]" }
  foreach name [lsort -unique $::eco_touched_nets] { puts $out "touched $name" }
  close $out
}

proc eco_touch_net {net} {
  lappend ::eco_touched_nets [$net getName]
}
set eco_touched_nets {}
