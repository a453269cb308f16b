# Picture of the routed layout
source flow/settings.tcl
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_def $build_dir/6_final.def

# The supply mesh would cover the cells, so it is left out of this
# session's copy; nothing is written back.
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial]} {
    foreach swire [$net getSWires] { odb::dbSWire_destroy $swire }
    foreach term [$net getBTerms] {
      foreach pin [$term getBPins] { odb::dbBPin_destroy $pin }
    }
  }
}
set image_file [expr {[info exists ::env(IMAGE_FILE)] ? $::env(IMAGE_FILE) : "$build_dir/final.png"}]
set image_width [expr {[info exists ::env(IMAGE_WIDTH)] ? $::env(IMAGE_WIDTH) : 1600}]
save_image -width $image_width $image_file
