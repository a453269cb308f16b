# txdpd layout settings, read by every stage

set design [expr {[info exists ::env(DESIGN_TOP)] ? $::env(DESIGN_TOP) : "txdpd"}]
# The low-power layout (txdpd_lp) keeps the RTL's top name, so its level is named apart.
set layout_level [expr {[info exists ::env(LAYOUT_LEVEL)] && $::env(LAYOUT_LEVEL) ne "" ? $::env(LAYOUT_LEVEL) : $design}]
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set build_dir [expr {[info exists ::env(PNR_BUILD)] ? $::env(PNR_BUILD) : "build/pnr"}]
set netlist_file [expr {[info exists ::env(NETLIST)] ? $::env(NETLIST) : "build/synth/$design.v"}]
set func_sdc [expr {[info exists ::env(FUNC_SDC)] ? $::env(FUNC_SDC) : "constraints/txdpd_func.sdc"}]
set thread_count [expr {[info exists ::env(PNR_THREADS)] ? $::env(PNR_THREADS) : 4}]

# Libraries
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
set slow_libs {}
foreach {vt tag} {L LVT R RVT SL SLVT} {
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  foreach family {AO INVBUF OA SIMPLE} {
    lappend slow_libs {*}[glob $platform_dir/lib/NLDM/asap7sc7p5t_${family}_${tag}_SS_nldm_2*.lib.gz]
  }
  lappend slow_libs $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${tag}_SS_nldm_220123.lib
}
set macro_masters {fakeram7_256x32 fakeram7_64x28}
foreach master $macro_masters {
  lappend cell_lefs $platform_dir/lef/$master.lef
  lappend slow_libs $platform_dir/lib/NLDM/$master.lib
}

# Kit cells barred from repair, as in the platform; the x4 flop has no scan twin.
# Flops stay on LVT: repair would otherwise move most of them to RVT for leakage.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* SDFL* DFFL* ICG*
  SDFH*_ASAP7_75t_R SDFH*_ASAP7_75t_SL DFFHQN*_ASAP7_75t_R DFFHQN*_ASAP7_75t_SL}

# Floorplan
set site_name asap7sc7p5t
set target_utilization 0.45
set utilization_tolerance 0.005
set core_margin 2.16
set macro_halo 1.0
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25
set tap_limit 30
# Each layout's outline is fixed in sites and rows, as its netlist derived it then: the base's at RTL
# freeze, the derivative's and the low-power level's at their first full pass.
set fixed_cores {txdpd {4020 402} txdpd_m3 {4290 429} txdpd_lp {3950 395}}
set fixed_core [expr {[dict exists $fixed_cores $layout_level] ? [dict get $fixed_cores $layout_level] : {}}]
# The lane channel between the covariance columns takes this share of the core width for each unit
# share of the cell area in the two lanes and the register files (0.18 of the width at M = 2).
set lane_channel_ratio 0.344

# Layers
set signal_layers M2-M7
set clock_layers M5-M7
set pin_layer_horizontal M4
set pin_layer_vertical M5
set rail_layers {M1 M2}
set strap_layers {M8 M9}

# Scan
set scan_chain_count 16
set scan_chain_spread 0.05
set scan_flop_map {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}

# Clock tree
# The low-power layout has a gated branch behind each of its 102 inferred gates. There the tree builder
# sizes the root of every branch and the driver of every cluster by its load, since a BUFx16f at each
# branch root and a BUFx8 at each small cluster cost clock power for nothing.
if {$layout_level eq "txdpd_lp"} {
  set clock_root_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
  set clock_leaf_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L}
} else {
  set clock_root_buffers BUFx16f_ASAP7_75t_L
  set clock_leaf_buffers BUFx8_ASAP7_75t_L
}

# Placement
set place_density 0.60
set port_buffer BUFx2_ASAP7_75t_R
# Room for late changes is kept in the base only, which the ECOs start from. The low-power layout
# shares the base's top name but takes no late changes.
set eco_free_share [expr {$layout_level eq "txdpd" ? 0.10 : 0.0}]

# Stage start
proc load_stage {odb} {
  foreach lib $::slow_libs { read_liberty $lib }
  read_db $odb
  set_thread_count $::thread_count
}

proc macro_instances {master_pattern hierarchy} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $master_pattern [[$inst getMaster] getName]] &&
        [regexp "^\\\\?${hierarchy}\[./\]" [$inst getName]]} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lmap entry [lsort -dictionary -index 0 $found] {lindex $entry 1}]
}
