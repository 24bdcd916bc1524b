# polar_dec global placement before stitching
source $::env(FLOW_DIR)/common.tcl
open_checkpoint 2_3_scan_swap

# Room for the cells of a functional change on the routed base: the middle
# of the path columns, where the sorter and the partial-sum crossbar meet,
# one column zone wide and the lower arm high. It holds only for this
# placement and goes again before legalization, so the floorplan checkpoint
# carries no such blockage. The final revision has none.
if {$reserve_density ne ""} {
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set core [$block getCoreArea]
  set die [$block getDieArea]
  set columns 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq "fakeram7_128x64"} {
      set east [expr {[[$inst getBBox] xMin] / $dbu - $macro_halo}]
    } elseif {$master eq "fakeregfile_32x46" && [string match u_dec_core* [$inst getName]]} {
      set columns [expr {$columns + 1 / 3.0}]
    }
  }
  foreach point [[$block getDieAreaPolygon] getPoints] {
    lassign $point x y
    if {$x > [$die xMin] && $x < [$die xMax] && $y > [$die yMin] && $y < [$die yMax]} {
      set arm_top [expr {$y / $dbu - $core_margin}]
    }
  }
  set west [expr {[$core xMin] / $dbu}]
  set zone [expr {($east - $west) / round($columns)}]
  set centre [expr {($east + $west) / 2}]
  set reserve_zone [list [expr {$centre - $zone / 2}] [expr {[$core yMin] / $dbu}] [expr {$centre + $zone / 2}] $arm_top]
  create_blockage -region $reserve_zone -max_density [expr {round(100 * $reserve_density)}]
}

global_placement -timing_driven -routability_driven -density $place_density

estimate_parasitics -placement
report_stage place_global
save_checkpoint 3_1_place_global
