# polar_dec spare cells
source $::env(FLOW_DIR)/common.tcl
open_checkpoint 3_1_place_global

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Free area by bins of one row and 20 sites, from the global placement.
# Bins under a macro and its halo, under a hard blockage (the notch) or off
# the rows are blocked.
set row_height [[lindex [$block getRows] 0] getBBox]
set row_height [$row_height dy]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set bin_width [expr {20 * $site_width}]
set x_origin [$core xMin]
set y_origin [$core yMin]
set columns [expr {([$core xMax] - $x_origin) / $bin_width}]
set row_count [expr {([$core yMax] - $y_origin) / $row_height}]

proc bin_box {column row} {
  set x [expr {$::x_origin + $column * $::bin_width}]
  set y [expr {$::y_origin + $row * $::row_height}]
  list $x $y [expr {$x + $::bin_width}] [expr {$y + $::row_height}]
}

array set row_span {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set index [expr {([$box yMin] - $y_origin) / $row_height}]
  lappend row_span($index) [list [$box xMin] [$box xMax]]
  set row_orient($index) [$row getOrient]
}

array set used {}
array set blocked {}
set halo [expr {round($macro_halo * $dbu)}]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set x0 [expr {[$box xMin] - $halo}]
    set y0 [expr {[$box yMin] - $halo}]
    set x1 [expr {[$box xMax] + $halo}]
    set y1 [expr {[$box yMax] + $halo}]
    for {set c [expr {max(0, ($x0 - $x_origin) / $bin_width)}]} {$c <= min($columns, ($x1 - $x_origin) / $bin_width)} {incr c} {
      for {set r [expr {max(0, ($y0 - $y_origin) / $row_height)}]} {$r <= min($row_count, ($y1 - $y_origin) / $row_height)} {incr r} {
        set blocked($c,$r) 1
      }
    }
    continue
  }
  set c [expr {(([$box xMin] + [$box xMax]) / 2 - $x_origin) / $bin_width}]
  set r [expr {(([$box yMin] + [$box yMax]) / 2 - $y_origin) / $row_height}]
  set area [expr {double([$box dx]) * [$box dy] / $dbu / $dbu}]
  if {[info exists used($c,$r)]} {
    set used($c,$r) [expr {$used($c,$r) + $area}]
  } else {
    set used($c,$r) $area
  }
}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft] || [$blockage getMaxDensity] > 0} {
    continue
  }
  set box [$blockage getBBox]
  for {set c [expr {max(0, ([$box xMin] - $x_origin) / $bin_width)}]} {$c <= min($columns, ([$box xMax] - $x_origin) / $bin_width)} {incr c} {
    for {set r [expr {max(0, ([$box yMin] - $y_origin) / $row_height)}]} {$r <= min($row_count, ([$box yMax] - $y_origin) / $row_height)} {incr r} {
      set blocked($c,$r) 1
    }
  }
}
for {set r 0} {$r < $row_count} {incr r} {
  for {set c 0} {$c < $columns} {incr c} {
    lassign [bin_box $c $r] x0 y0 x1 y1
    set inside 0
    if {[info exists row_span($r)]} {
      foreach span $row_span($r) {
        if {$x0 >= [lindex $span 0] && $x1 <= [lindex $span 1]} {
          set inside 1
        }
      }
    }
    if {!$inside} {
      set blocked($c,$r) 1
    }
  }
}

# A cluster takes three bins in each of two rows
set footprint_columns 3
set footprint_rows 2
proc footprint_load {column row} {
  set load 0.0
  for {set c $column} {$c < $column + $::footprint_columns} {incr c} {
    for {set r $row} {$r < $row + $::footprint_rows} {incr r} {
      if {[info exists ::blocked($c,$r)]} {
        return -1
      }
      if {[info exists ::used($c,$r)]} {
        set load [expr {$load + $::used($c,$r)}]
      }
    }
  }
  return $load
}

# Grid of cluster centres, no wider than spare_pitch either way
set pitch [expr {round($spare_pitch * $dbu)}]
set grid_x [expr {int(ceil(double([$core dx]) / $pitch))}]
set grid_y [expr {int(ceil(double([$core dy]) / $pitch))}]
set step_x [expr {double([$core dx]) / $grid_x}]
set step_y [expr {double([$core dy]) / $grid_y}]
set search [expr {round($spare_search * $dbu)}]

# Masters and nets
set gate_masters {}
foreach gate $spare_gates {
  lappend gate_masters [$db findMaster ${gate}_ASAP7_75t_$spare_flavour]
}
set flop_master [$db findMaster ${spare_flop}_ASAP7_75t_$spare_flavour]
set low_master [$db findMaster TIELOx1_ASAP7_75t_$spare_flavour]
set high_master [$db findMaster TIEHIx1_ASAP7_75t_$spare_flavour]
foreach master [concat $gate_masters $flop_master $low_master $high_master] {
  if {$master eq "NULL"} {
    error "spares: a spare master is missing from the libraries"
  }
}
set clock_net [[$block findBTerm core_clk] getNet]
set scan_en [$block findNet scan_en]

# Inputs of NAND-type gates go to the tie-high cell and the rest to the
# tie-low cell, so that both ties have loads and no spare output can switch
proc tie_for {master} {
  if {[string match NAND* [$master getName]] || [string match OAI* [$master getName]]} {
    return high
  }
  return low
}

proc place_cell {inst x row} {
  $inst setLocation $x [expr {$::y_origin + $row * $::row_height}]
  $inst setOrient $::row_orient($row)
  $inst setPlacementStatus PLACED
}

set report [open $reports_dir/spares.rpt w]
puts $report "cluster  centre_um         placed_um         bins_used_um2"
set clusters 0
set spare_cells 0
set spare_area 0.0
for {set j 0} {$j < $grid_y} {incr j} {
  for {set i 0} {$i < $grid_x} {incr i} {
    set centre_x [expr {round([$core xMin] + ($i + 0.5) * $step_x)}]
    set centre_y [expr {round([$core yMin] + ($j + 0.5) * $step_y)}]

    # Least-used free footprint within spare_search of the centre, the
    # nearest one on a tie. Beside a macro or the notch the search widens,
    # up to half the pitch.
    set best ""
    for {set radius $search} {$best eq "" && $radius <= $pitch / 2 + $search} {incr radius $search} {
      for {set r [expr {($centre_y - $radius - $y_origin) / $row_height}]} {$r <= ($centre_y + $radius - $y_origin) / $row_height} {incr r} {
        if {$r < 0 || $r + $footprint_rows > $row_count} {
          continue
        }
        for {set c [expr {($centre_x - $radius - $x_origin) / $bin_width}]} {$c <= ($centre_x + $radius - $x_origin) / $bin_width} {incr c} {
          if {$c < 0 || $c + $footprint_columns > $columns} {
            continue
          }
          set load [footprint_load $c $r]
          if {$load < 0} {
            continue
          }
          lassign [bin_box $c $r] x0 y0
          set distance [expr {hypot($x0 + $footprint_columns * $bin_width / 2.0 - $centre_x, $y0 + $footprint_rows * $row_height / 2.0 - $centre_y)}]
          if {$best eq "" || $load < $best_load - 1e-6 || (abs($load - $best_load) <= 1e-6 && $distance < $best_distance)} {
            set best [list $c $r]
            set best_load $load
            set best_distance $distance
          }
        }
      }
    }
    if {$best eq ""} {
      continue
    }
    lassign $best column row
    set name [format "%s%02d" $spare_prefix $clusters]
    incr clusters

    # Ties, gates and the flop, left to right in the lower row of the
    # footprint and on into the upper one
    set low_net [odb::dbNet_create $block ${name}_low]
    set high_net [odb::dbNet_create $block ${name}_high]
    set low [odb::dbInst_create $block $low_master ${name}_tie_low]
    set high [odb::dbInst_create $block $high_master ${name}_tie_high]
    [$low findITerm L] connect $low_net
    [$high findITerm H] connect $high_net
    set cells [list $low $high]
    set count 0
    foreach gate $spare_gates master $gate_masters {
      set type [string tolower [regsub {x[0-9]+$} $gate ""]]
      set inst [odb::dbInst_create $block $master ${name}_${type}_$count]
      incr count
      set net [expr {[tie_for $master] eq "high" ? $high_net : $low_net}]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $net
        }
      }
      lappend cells $inst
    }
    # The flop is left free for the tree builder, which stops on a
    # dont_touch flop. SI and QN wait for the stitching.
    set flop [odb::dbInst_create $block $flop_master ${name}_flop]
    [$flop findITerm D] connect $low_net
    [$flop findITerm SE] connect $scan_en
    [$flop findITerm CLK] connect $clock_net
    [$flop findITerm QN] connect [odb::dbNet_create $block ${name}_flop_q]
    foreach inst $cells {
      $inst setDoNotTouch 1
    }
    $low_net setDoNotTouch 1
    $high_net setDoNotTouch 1
    lappend cells $flop

    lassign [bin_box $column $row] x
    set right [expr {$x + $footprint_columns * $bin_width}]
    foreach inst $cells {
      set width [[$inst getMaster] getWidth]
      if {$x + $width > $right} {
        lassign [bin_box $column [incr row]] x
      }
      place_cell $inst $x $row
      set x [expr {$x + $width}]
    }

    foreach inst $cells {
      incr spare_cells
      set master [$inst getMaster]
      set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
    lassign [bin_box $column [lindex $best 1]] x0 y0
    puts $report [format "%-8s %7.2f %7.2f   %7.2f %7.2f   %6.2f" $name \
      [expr {$centre_x / double($dbu)}] [expr {$centre_y / double($dbu)}] \
      [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] $best_load]
  }
}
global_connect
puts $report [format "clusters %d, cells %d, area %.1f um2, grid %d x %d at %.2f x %.2f um" \
  $clusters $spare_cells $spare_area $grid_x $grid_y [expr {$step_x / $dbu}] [expr {$step_y / $dbu}]]
close $report
puts "spares: $clusters clusters, $spare_cells cells, [format %.1f $spare_area] um2"

save_checkpoint 3_2_spares
