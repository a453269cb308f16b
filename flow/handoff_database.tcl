# Routed database of a renamed hand-off set, read back from its DEF
set original_odb $::env(ORIGINAL_ODB)
set renamed_def $::env(HANDOFF_DEF)
set renamed_odb $::env(HANDOFF_ODB)

read_db $original_odb
set db [ord::get_db]
set block [ord::get_db_block]

# Marks and settings that DEF does not carry
set kept_instances {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} { lappend kept_instances [$inst getName] }
}
set kept_nets {}
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} { lappend kept_nets [$net getName] }
}
set properties {}
foreach property [odb::dbProperty_getProperties $block] {
  lappend properties [list [$property getTypeName] [$property getName] [$property getValue]]
}
set connects {}
foreach connect [$block getGlobalConnects] {
  set region [$connect getRegion]
  lappend connects [list [expr {$region eq "NULL" ? "" : [$region getName]}] [$connect getInstPattern] \
    [$connect getPinPattern] [[$connect getNet] getName]]
}
set routing_layers [list [$block getMinRoutingLayer] [$block getMaxRoutingLayer]]
set clock_layers [list [$block getMinLayerForClock] [$block getMaxLayerForClock]]

# A block has no command that renames it, so the signed-off chip is dropped and the renamed DEF is read
# in its place. The technology and the cell libraries stay those of the signed-off database.
odb::dbChip_destroy [$db getChip]
read_def $renamed_def
set block [ord::get_db_block]

foreach name $kept_instances {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "$renamed_def has no instance $name" }
  $inst setDoNotTouch 1
}
foreach name $kept_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} { error "$renamed_def has no net $name" }
  $net setDoNotTouch 1
}
foreach property $properties {
  lassign $property type name value
  odb::${type}_create $block $name $value
}
# The DEF already holds the connections, so the rules are stored without being applied.
foreach connect $connects {
  lassign $connect region_name inst_pattern pin_pattern net_name
  set region [expr {$region_name eq "" ? "NULL" : [$block findRegion $region_name]}]
  $block addGlobalConnect $region $inst_pattern $pin_pattern [$block findNet $net_name] 0
}
$block setMinRoutingLayer [lindex $routing_layers 0]
$block setMaxRoutingLayer [lindex $routing_layers 1]
$block setMinLayerForClock [lindex $clock_layers 0]
$block setMaxLayerForClock [lindex $clock_layers 1]

write_db $renamed_odb
