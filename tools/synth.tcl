# txdpd synthesis with gatesyn: [SYNTH_TOP=top] gatesyn tools/synth.tcl OUT_DIR SDC THREADS RTL_FILES..

lassign $argv out_dir sdc_file threads
set top [expr {[info exists ::env(SYNTH_TOP)] ? $::env(SYNTH_TOP) : "txdpd"}]
set rtl_files [lrange $argv 3 end]
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set_thread_count $threads

# Libraries at SS
# The sequential library comes first and only in LVT, so flops and clock gates are LVT and units are ps.
read_liberty $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
foreach vt {LVT RVT SLVT} {
    foreach group {INVBUF SIMPLE AO OA} {
        read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
    }
}
read_liberty [list $lib_dir/fakeram7_64x28.lib $lib_dir/fakeram7_256x32.lib]

# Cells barred
# The platform bars the weak xp cells, scan flops and clock gates that the RTL does not place.
# DFFHQx4 has no scan twin, and the design has no falling edge, set/reset flop or latch.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFL* DFFASRHQN* DHLx* DLLx*}

# Inferred clock gates (SYNTH_CLOCK_GATE names the cell)
# Only the named gate is freed, since the simulation models have that one alone. A gate must serve at
# least eight flops, and SYNTH_GATE_MAX_BITS caps it at one register-file entry.
set clock_gate [expr {[info exists ::env(SYNTH_CLOCK_GATE)] ? $::env(SYNTH_CLOCK_GATE) : ""}]
if {$clock_gate ne ""} {
    set_dont_use -unless_named $clock_gate
    set_clock_gating -cells $clock_gate -min_bits 8 -max_bits $::env(SYNTH_GATE_MAX_BITS)
}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# Layout estimate
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef [list $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
    $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef $platform/lef/fakeram7_64x28.lef $platform/lef/fakeram7_256x32.lef]
flow_source $platform/setRC.tcl
# Leakage is priced above the default so that SLVT stays on critical paths (4% of cells), and the
# netlist aims at 95% of the period to leave room for the skew and detours that the estimate lacks.
set_layout_estimate -figures {leak_price 0.2 aim 0.95}

# Design
# Units stay grouped in modules for the count by unit, while logic is optimised across their borders.
read_rtl -top $top $rtl_files
set_reset_inputs rst_n
set_keep_hierarchy -all -across
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
read_sdc -read_dir /opt/signoff $sdc_file

synthesize -effort high -stages $out_dir/stages
if {$clock_gate ne ""} {
    write_hints $out_dir/hints
}

# Results
write_netlist -flat -paths $out_dir/$top.v
write_register_record -flat $out_dir/registers.tsv
report_results > $out_dir/results.txt
report_design_area > $out_dir/area.txt
report_cell_usage > $out_dir/cell_usage.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_checks -path_count 10 > $out_dir/paths.txt
report_worst_slack -max > $out_dir/worst_slack.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/design_rules.txt
