# Corners for the stages from the clock tree on

# The kit has two SIMPLE_RVT fast files; the older one matches the slow set.
set fast_libs {}
foreach tag {LVT RVT SLVT} {
  foreach family {AO INVBUF OA SIMPLE} {
    lappend fast_libs [lindex [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_${family}_${tag}_FF_nldm_2*.lib.gz]] 0]
  }
  lappend fast_libs $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${tag}_FF_nldm_220123.lib
}

# The macros have one typical view, which serves both corners.
foreach master $macro_masters {
  lappend fast_libs $platform_dir/lib/NLDM/$master.lib
}

proc load_corners {odb} {
  define_corners slow fast
  foreach lib $::slow_libs { read_liberty -corner slow $lib }
  foreach lib $::fast_libs { read_liberty -corner fast $lib }
  read_db $odb
  set_thread_count $::thread_count
}

# Constraints again once the tree stands, so the port budgets count from
# the registers' mean arrival.
proc read_constraints_behind_tree {} {
  set ::clock_tree_built 1
  source $::func_sdc
  set_propagated_clock [all_clocks]
}
