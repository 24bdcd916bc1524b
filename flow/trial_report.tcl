# Setup figures of a checkpoint for a trial: slack, failing endpoints by
# unit, cells by threshold voltage, and the SLVT share that the failing
# paths would need
source $::env(FLOW_DIR)/common.tcl
set checkpoint $::env(TRIAL_CHECKPOINT)
set tree_built [expr {[string match 4_* $checkpoint] || [string match 5_* $checkpoint]}]
open_checkpoint $checkpoint $tree_built
if {[string match 5_* $checkpoint]} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

# Unit of a pin: the first two levels of its instance name, generate
# indices dropped, so that the eight leaf units count as one
proc unit_of {name} {
  regsub -all {\[[0-9]+\]} $name {} name
  set parts [split [lindex [split $name /] 0] .]
  if {[llength $parts] < 2} {
    return top
  }
  set unit [lindex $parts 0]
  if {[llength $parts] > 2} {
    append unit .[lindex $parts 1]
  }
  return $unit
}

# Failing endpoints, each with its worst path
set failing [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0]
set by_unit [dict create]
set path_cells [dict create]
foreach path_end $failing {
  set endpoint [get_full_name [get_property $path_end endpoint]]
  dict incr by_unit [unit_of $endpoint]
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    set inst [get_property $pin instance]
    if {$inst ne ""} {
      set cell [get_property $inst ref_name]
      if {![string match *DFF* $cell] && ![string match SDF* $cell] && ![string match fake* $cell]} {
        dict set path_cells [get_full_name $inst] 1
      }
    }
  }
}

# Endpoints within 5% of the period, the wall that routing eats into
set margin [expr {0.05 * [get_property [get_clocks core_clk] period]}]
set near [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max $margin]
set near_by_unit [dict create]
foreach path_end $near {
  dict incr near_by_unit [unit_of [get_full_name [get_property $path_end endpoint]]]
}

# Cells by flavour, taps and macros aside
set flavours [dict create L 0 R 0 SL 0]
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || $master eq $tap_cell} {
    continue
  }
  incr cells
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $master -> flavour]} {
    dict incr flavours $flavour
  }
}

set file [open $reports_dir/trial_$checkpoint.rpt w]
puts $file [format "checkpoint %s, period %.0f ps" $checkpoint [get_property [get_clocks core_clk] period]]
puts $file [format "setup WNS %.1f ps, TNS %.1f ps (func, SS)" [worst_slack -max] [total_negative_slack -max]]
puts $file "failing endpoints [llength $failing]"
foreach unit [lsort [dict keys $by_unit]] {
  puts $file [format "  %-40s %6d" $unit [dict get $by_unit $unit]]
}
puts $file [format "endpoints under %.0f ps of slack %d" $margin [llength $near]]
foreach unit [lsort [dict keys $near_by_unit]] {
  puts $file [format "  %-40s %6d" $unit [dict get $near_by_unit $unit]]
}
puts $file "cells $cells"
foreach flavour {L R SL} {
  puts $file [format "  %-3s %6d %5.1f%%" $flavour [dict get $flavours $flavour] [expr {100.0 * [dict get $flavours $flavour] / $cells}]]
}
set needed [dict size $path_cells]
puts $file [format "cells on failing paths %d, SLVT estimate %.1f%% of cells" $needed [expr {100.0 * $needed / $cells}]]
close $file
puts "trial_report: wrote $reports_dir/trial_$checkpoint.rpt"
