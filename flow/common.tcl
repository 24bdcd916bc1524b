# Shared by the layout stages
source $::env(FLOW_DIR)/settings.tcl
set results_dir $::env(RESULTS_DIR)
set reports_dir $::env(REPORTS_DIR)
set_thread_count $::env(THREADS)

# The slow corner alone, or with the fast one for hold
proc read_libraries {{both 0}} {
  if {!$both} {
    foreach lib [concat $::slow_libs $::macro_libs] {
      read_liberty $lib
    }
    return
  }
  define_corners slow fast
  foreach lib [concat $::slow_libs $::macro_libs] {
    read_liberty -corner slow $lib
  }
  foreach lib [concat $::fast_libs $::macro_libs] {
    read_liberty -corner fast $lib
  }
}

# Timing setup for a stage that starts from a checkpoint. The layout flow
# times shift paths too, so scan_en is left free (see func.sdc). Behind the
# clock tree the port budgets count from the registers' mean arrival. From
# the clock tree on, hold is repaired at the fast corner as well.
proc open_checkpoint {name {tree_built 0} {both_corners 0}} {
  read_libraries $both_corners
  read_db $::results_dir/$name.odb
  set ::scan_en_free 1
  set ::clock_tree_built $tree_built
  read_sdc $::env(FUNC_SDC)
  if {$tree_built} {
    set_propagated_clock [all_clocks]
  }
  source $::rc_script
  run_hook estimates
  set_dont_use $::dont_use
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
}

# Additions of the place-and-route tool, kept in tools/hooks
proc run_hook {name} {
  if {[info exists ::env(FLOW_HOOKS)] && [file exists $::env(FLOW_HOOKS)/$name.tcl]} {
    uplevel #0 [list source $::env(FLOW_HOOKS)/$name.tcl]
  }
}

proc save_checkpoint {name} {
  write_db $::results_dir/$name.odb
}

proc report_stage {name} {
  set file $::reports_dir/$name.rpt
  report_worst_slack -max -digits 1 > $file
  report_tns -digits 1 >> $file
  report_worst_slack -min -digits 1 >> $file
  report_checks -path_delay max -group_path_count 5 -format end >> $file
  report_checks -path_delay max -digits 1 -fields {slew cap fanout} >> $file
  report_checks -path_delay min -digits 1 >> $file
  report_design_area >> $file
}
