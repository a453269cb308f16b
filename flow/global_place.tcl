# First global placement, by wire length, for scan stitching
source flow/settings.tcl
load_stage $build_dir/1_floorplan.odb
source flow/timing.tcl

# Input buffers
# Every input that switches enters through a buffer of its own, so that
# its load outside does not depend on the logic behind it. The scan
# inputs have no load yet; the chains get their buffers when stitched.
buffer_ports -inputs -buffer_cell $port_buffer

global_placement -density $place_density -skip_routability

write_db $build_dir/2_1_global.odb
