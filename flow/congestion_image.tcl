# Congestion map of the routed layout
source flow/settings.tcl
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_def $build_dir/6_final.def
set_thread_count $thread_count

set output_dir [expr {[info exists ::env(CONGESTION_DIR)] ? $::env(CONGESTION_DIR) : "build/congestion"}]
file mkdir $output_dir

# Global route
# The router leaves nets that already hold wires alone, so the detailed routes are taken out of this
# session's copy first; nothing is written back.
foreach net [[ord::get_db_block] getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
# The supply mesh stays in this session because its straps take routing capacity.
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers 0.25
global_route -allow_congestion

# Picture
# The supply straps would hide the heat map, so only cells and macros are drawn below it.
set image_file [expr {[info exists ::env(IMAGE_FILE)] ? $::env(IMAGE_FILE) : "$output_dir/congestion.png"}]
set image_width [expr {[info exists ::env(IMAGE_WIDTH)] ? $::env(IMAGE_WIDTH) : 1600}]
# Most tiles read over 60%, so the scale starts at 50% to keep the hot ones apart. Tiles below it
# are left out.
gui::set_heatmap Routing ShowLegend 1
gui::set_heatmap Routing DisplayMin 50
gui::set_heatmap Routing ShowMin 0
# A strip is added east of the die for the legend, which would otherwise cover the north-east corner.
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die_width [expr {double([$die xMax] - [$die xMin]) / $dbu}]
set die_height [expr {double([$die yMax] - [$die yMin]) / $dbu}]
set image_area [list -3 -3 [expr {$die_width * 1.22}] [expr {$die_height + 3}]]
save_image -width $image_width -area $image_area \
  -display_option {{Heat Maps/Routing Congestion} true} \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $image_file

# Tile usage
gui::dump_heatmap Routing $output_dir/congestion.csv
