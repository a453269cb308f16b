# Renamed database with one fault for the name check: SPOIL is moved or unmarked
read_db $::env(SPOIL_FROM)
set block [ord::get_db_block]

if {$::env(SPOIL) eq "moved"} {
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isCoreAutoPlaceable] && ![$master isFiller] && [$inst getFirstOutput] ne "NULL"} { break }
  }
  lassign [$inst getLocation] x y
  set step [[[$inst getMaster] getSite] getWidth]
  $inst setLocation [expr {$x + $step}] $y
  puts "moved [$inst getName] from $x $y to [expr {$x + $step}] $y"
} elseif {$::env(SPOIL) eq "unmarked"} {
  set cleared 0
  foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch]} {
      $inst setDoNotTouch 0
      incr cleared
    }
  }
  if {$cleared == 0} { error "no instance has a dont-touch mark to clear" }
  puts "cleared the dont-touch mark of $cleared instances"
} else {
  error "unknown fault $::env(SPOIL)"
}

write_db $::env(SPOIL_TO)
