# First global placement, by wire length, for scan stitching
source flow/settings.tcl
load_stage $build_dir/1_floorplan.odb

global_placement -density $place_density -skip_routability

write_db $build_dir/2_1_global.odb
