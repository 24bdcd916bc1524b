# polar_dec placement repair and legalization
source $::env(FLOW_DIR)/common.tcl
open_checkpoint 3_3_scan_stitch

# The stitched SI nets pull flops a little. The spares hold their spots
# through it, so that the cells around them make room, and are legalized
# with the rest.
set spares {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match ${spare_prefix}* [$inst getName]]} {
    lappend spares $inst
    $inst setPlacementStatus FIRM
  }
}
global_placement -incremental -timing_driven -routability_driven -density $place_density
foreach inst $spares {
  $inst setPlacementStatus PLACED
}

estimate_parasitics -placement
buffer_ports -inputs -outputs
# A fanout bound for the repair alone, which otherwise leaves broadcast nets
# such as the path memories' write controls (512 pins) on one strong buffer
set_max_fanout $repair_max_fanout [current_design]
repair_design
repair_timing -setup -setup_margin $place_setup_margin

# The reserve zone has served global placement. check_placement counts the
# taps under it as misplaced, so it goes before legalization.
set reserve_zone {}
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    set box [$blockage getBBox]
    set reserve_zone [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    odb::dbBlockage_destroy $blockage
  }
}
detailed_placement
improve_placement
check_placement -verbose

estimate_parasitics -placement
report_stage place_detail

# Placed cells without taps, and the share of the L-core
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells 0
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
set spare_cells 0
set spare_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getName] eq $tap_cell} {
    set tap_area [expr {$tap_area + $area}]
  } elseif {[string match ${spare_prefix}* [$inst getName]]} {
    incr spare_cells
    set spare_area [expr {$spare_area + $area}]
  } else {
    incr cells
    set cell_area [expr {$cell_area + $area}]
  }
}
# Density of standard cells in a box of the core, macros taken off its area
proc density {x0 y0 x1 y1} {
  set cells 0.0
  set blocked 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set box [$inst getBBox]
    set area [expr {double([$box dx]) * [$box dy]}]
    if {[[$inst getMaster] isBlock]} {
      set dx [expr {min([$box xMax], $x1) - max([$box xMin], $x0)}]
      set dy [expr {min([$box yMax], $y1) - max([$box yMin], $y0)}]
      if {$dx > 0 && $dy > 0} {
        set blocked [expr {$blocked + double($dx) * $dy}]
      }
      continue
    }
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      set cells [expr {$cells + $area}]
    }
  }
  expr {100 * $cells / (double($x1 - $x0) * ($y1 - $y0) - $blocked)}
}

set core [$block getCoreArea]
set die [$block getDieArea]
# The notch corner is the die's one vertex inside its bounding box
foreach point [[$block getDieAreaPolygon] getPoints] {
  lassign $point x y
  if {$x > 0 && $x < [$die xMax] && $y > 0 && $y < [$die yMax]} {
    lassign $point notch_x notch_y
  }
}
set lower_density [density [$core xMin] [$core yMin] [$core xMax] $notch_y]
set upper_density [density [$core xMin] $notch_y $notch_x [$core yMax]]
if {$reserve_zone ne ""} {
  set reserve_figure [format "%.1f%%" [density {*}$reserve_zone]]
} else {
  set reserve_figure "none"
}

# L-core: the die polygon less the margin all round; for any rectilinear
# outline that is area - perimeter * margin + 4 * margin^2
set points [[$block getDieAreaPolygon] getPoints]
set die_area 0.0
set perimeter 0.0
for {set i 0} {$i < [llength $points]} {incr i} {
  lassign [lindex $points $i] xa ya
  lassign [lindex $points [expr {($i + 1) % [llength $points]}]] xb yb
  set die_area [expr {$die_area + ($xa * double($yb) - $xb * double($ya)) / 2}]
  set perimeter [expr {$perimeter + abs($xb - $xa) + abs($yb - $ya)}]
}
set die_area [expr {abs($die_area) / $dbu / $dbu}]
set perimeter [expr {$perimeter / $dbu}]
set core_area [expr {$die_area - $perimeter * $core_margin + 4 * $core_margin * $core_margin}]
set file [open $reports_dir/place_detail_figures.rpt w]
puts $file [format "placed cells %d (macros, taps and spares aside), spares %d (%.1f um2)" $cells $spare_cells $spare_area]
puts $file [format "cell area %.1f um2, taps %.1f um2, macros %.1f um2" $cell_area $tap_area $macro_area]
puts $file [format "L-core %.1f um2, utilization %.2f%%" $core_area [expr {100 * ($cell_area + $tap_area + $macro_area) / $core_area}]]
puts $file [format "cell density: lower arm %.1f%%, upper arm %.1f%%, reserve zone %s" $lower_density $upper_density $reserve_figure]
puts $file [format "setup WNS %.1f ps, TNS %.1f ps (func, SS)" [worst_slack -max] [total_negative_slack -max]]
close $file

save_checkpoint 3_4_place_detail
write_def $results_dir/placed.def
