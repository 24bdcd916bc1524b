# polar_dec hand-off views at one corner: LEF, Liberty, SPEF, netlist, SDC
source $::env(FLOW_DIR)/settings.tcl
set corner $::env(VIEW_CORNER)
set out_dir $::env(VIEW_DIR)
set_thread_count $::env(THREADS)

switch $corner {
  slow { set libs $slow_libs }
  fast { set libs $fast_libs }
  default { error "views: corner '$corner' is neither slow nor fast" }
}
foreach lib [concat $libs $macro_libs] {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/6_final.odb

# The timing model leaves the inputs undriven: a driving cell would count
# into every arc of the model, and the parent gives its own drivers
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]

# The kit has one set of extraction rules, so one SPEF serves both corners
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/$::env(DESIGN_TOP).spef
read_spef $out_dir/$::env(DESIGN_TOP).spef
write_timing_model $out_dir/$::env(DESIGN_TOP).$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef $out_dir/$::env(DESIGN_TOP).lef
  write_verilog $out_dir/$::env(DESIGN_TOP).v
  write_sdc $out_dir/$::env(DESIGN_TOP).sdc
}
