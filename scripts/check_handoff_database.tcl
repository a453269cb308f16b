# Summary and DEF of a routed database, for check_handoff_names.py
read_db $::env(CHECK_ODB)
set db [ord::get_db]
set block [ord::get_db_block]

proc summary {key value} {
  puts "database $key $value"
}

# Names and libraries
summary block [$block getName]
summary chip [[$block getChip] getName]
summary tech [[$block getTech] getName]
set libraries {}
foreach library [$db getLibs] {
  lappend libraries "[$library getName]:[llength [$library getMasters]]"
}
summary libraries $libraries
summary dbu [$block getDbUnitsPerMicron]

# Outline
foreach {key rect} [list die [$block getDieArea] core [$block getCoreArea]] {
  summary $key [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
}
summary rows [llength [$block getRows]]
summary track_grids [llength [$block getTrackGrids]]

# Objects
summary instances [llength [$block getInsts]]
summary nets [llength [$block getNets]]
summary ports [llength [$block getBTerms]]
summary pins [llength [$block getITerms]]
summary vias [llength [$block getVias]]
summary non_default_rules [llength [$block getNonDefaultRules]]
summary regions [llength [$block getRegions]]
summary groups [llength [$block getGroups]]
summary blockages [llength [$block getBlockages]]
summary obstructions [llength [$block getObstructions]]
summary fills [llength [$block getFills]]
summary modules [llength [$block getModules]]
summary module_instances [llength [$block getModInsts]]
summary power_domains [llength [$block getPowerDomains]]
summary scan_chains [llength [[$block getDft] getScanChains]]

# Placement
set placed 0
set kept_instances {}
foreach inst [$block getInsts] {
  incr placed [$inst isPlaced]
  if {[$inst isDoNotTouch]} { lappend kept_instances [$inst getName] }
}
summary placed_instances $placed
summary do_not_touch_instances [llength $kept_instances]
summary do_not_touch_instance_names [lsort $kept_instances]

# Wires
set routed 0
set wire_length 0
set special_wires 0
set guides 0
set kept_nets {}
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    incr routed
    incr wire_length [$wire getLength]
  }
  incr special_wires [llength [$net getSWires]]
  incr guides [llength [$net getGuides]]
  if {[$net isDoNotTouch]} { lappend kept_nets [$net getName] }
}
summary routed_nets $routed
summary wire_length $wire_length
summary special_wires $special_wires
summary do_not_touch_nets [llength $kept_nets]
summary do_not_touch_net_names [lsort $kept_nets]

# Block settings
summary routing_layers [list [$block getMinRoutingLayer] [$block getMaxRoutingLayer]]
summary clock_layers [list [$block getMinLayerForClock] [$block getMaxLayerForClock]]
set connects {}
foreach connect [$block getGlobalConnects] {
  set region [$connect getRegion]
  lappend connects [list [expr {$region eq "NULL" ? "" : [$region getName]}] [$connect getInstPattern] \
    [$connect getPinPattern] [[$connect getNet] getName]]
}
summary global_connects $connects
set properties {}
foreach property [odb::dbProperty_getProperties $block] {
  lappend properties [list [$property getTypeName] [$property getName] [$property getValue]]
}
summary block_properties [llength $properties]
summary block_property_values $properties
summary pin_groups [llength [$block getBTermGroups]]
summary pin_blocked_regions [llength [$block getBlockedRegionsForPins]]

# Contents that DEF has no place for
summary guides $guides
set markers {}
foreach category [$block getMarkerCategories] {
  lappend markers "[$category getName] [$category getMarkerCount]"
}
summary markers [join $markers ", "]
summary access_points [llength [$block getAccessPoints]]

write_def $::env(CHECK_DEF)
summary end 1
