# Timing set-up of the placement stages, at the slow corner; the
# constraints carry the 5% OCV derate.
if {![file exists $func_sdc]} { error "no constraints file $func_sdc" }
read_sdc $func_sdc
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers 0.25
