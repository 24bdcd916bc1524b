# Slack at the data inputs of the registers that a metal-only change rewired, at one corner
source $::env(FLOW_DIR)/settings.tcl
set corner $::env(TARGETS_CORNER)

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
switch $corner {
  slow { set libs $slow_libs }
  fast { set libs $fast_libs }
  default { error "meco_paths: corner '$corner' is neither slow nor fast" }
}
foreach lib [concat $libs $macro_libs] {
  read_liberty $lib
}
read_def $::env(TARGETS_DEF)
set block [ord::get_db_block]

set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports scan_en]
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules

# Registers by name, without the cell kind that synthesis appends
set file [open $::env(TARGETS_REGISTERS)]
set wanted [lsearch -all -inline -not [split [read $file] \n] {}]
close $file
set found 0
foreach inst [$block getInsts] {
  regsub {\$[^.]*$} [string map {\\ ""} [$inst getName]] {} name
  if {$name ni $wanted} {
    continue
  }
  incr found
  set pin [get_pins -of_objects [get_cells [$inst getName]] -filter "lib_pin_name == D"]
  set setup [get_property [lindex [find_timing_paths -to $pin -path_delay max] 0] slack]
  set hold [get_property [lindex [find_timing_paths -to $pin -path_delay min] 0] slack]
  puts [format "path %-32s %s setup %8.1f ps hold %8.1f ps" $name $corner $setup $hold]
  report_checks -to $pin -path_delay [expr {$corner eq "slow" ? "max" : "min"}] -digits 1
}
if {$found != [llength $wanted]} {
  error "meco_paths: found $found of the [llength $wanted] registers"
}
