# polar_dec floorplan
source $::env(FLOW_DIR)/common.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_libraries
read_verilog $results_dir/1_synth.v
link_design $::env(DESIGN_TOP)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach lib [$db getLibs] {
  set site_object [$lib findSite $site]
  if {$site_object ne "NULL"} {
    break
  }
}
set row_height [expr {double([$site_object getHeight]) / $dbu}]
set site_width [expr {double([$site_object getWidth]) / $dbu}]

proc snap {value grid} {
  expr {round($value / $grid) * $grid}
}

proc master_area {master} {
  expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}
}

proc plain_name {object} {
  string map {\\ {}} [$object getName]
}

# Area of the scan netlist
# The swap to scan flops comes after this stage, so each flop counts with
# the area of its scan twin.
set cell_area 0.0
set macro_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
    continue
  }
  set name [$master getName]
  foreach {flop twin} $scan_flop_map {
    if {[string match ${flop}_* $name]} {
      set master [$db findMaster [string map [list $flop $twin] $name]]
      incr flop_count
      break
    }
  }
  set cell_area [expr {$cell_area + [master_area $master]}]
}
puts "floorplan: $flop_count flops to swap, cell area [format %.1f $cell_area] um2, macro area [format %.1f $macro_area] um2"

# Macros by master and by instance path
set macros [dict create pattern {} traceback {} llr_buffer {} path {}]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [plain_name $inst]
  if {$master eq "fakeram7_256x32"} {
    dict lappend macros pattern $inst
  } elseif {$master eq "fakeram7_128x64"} {
    dict lappend macros traceback $inst
  } elseif {[string match u_ingest.* $name]} {
    dict lappend macros llr_buffer $inst
  } elseif {[string match u_dec_core.* $name]} {
    dict lappend macros path $inst
  } else {
    error "floorplan: macro $name ($master) belongs to no group"
  }
}
dict for {group insts} $macros {
  set named [lsort -dictionary -index 0 [lmap inst $insts { list [plain_name $inst] $inst }]]
  dict set macros $group [lmap pair $named { lindex $pair 1 }]
}

# The path index is the one number in the instance path that takes LIST_SIZE
# values, each on three macros (a path's column)
set path_macros [dict get $macros path]
set path_count [expr {[llength $path_macros] / 3}]
set numbers [lmap inst $path_macros { regexp -all -inline {\d+} [plain_name $inst] }]
set path_field -1
for {set field 0} {$field < [llength [lindex $numbers 0]]} {incr field} {
  set values [lmap list $numbers { lindex $list $field }]
  set distinct [lsort -unique -integer $values]
  if {[llength $distinct] == $path_count && [llength $values] == 3 * $path_count} {
    set path_field $field
    break
  }
}
if {$path_field < 0} {
  error "floorplan: no path index found in the names of the $path_count path slices"
}
set columns [dict create]
foreach inst $path_macros list $numbers {
  dict lappend columns [lindex $list $path_field] $inst
}
puts "floorplan: [dict size $columns] path columns, LLR buffer [llength [dict get $macros llr_buffer]], traceback [llength [dict get $macros traceback]], pattern [llength [dict get $macros pattern]]"

proc macro_size {inst} {
  set master [$inst getMaster]
  list [expr {double([$master getWidth]) / $::dbu}] [expr {double([$master getHeight]) / $::dbu}]
}

# place_macro moves a macro by up to a track so that its pins lie on the
# tracks. Macros that stack or stand back to back therefore take their place
# from where the one before them ended up. Stacked macros keep a gap of two M4
# pitches: fakeram7_128x64 has a pin 48 nm above its lower edge, and its
# wire would stand too close to the obstruction of the macro below.
proc put_macro {inst x y orientation} {
  $inst setPlacementStatus PLACED
  place_macro -macro_name [$inst getName] -location [list [snap $x 0.001] [snap $y 0.001]] -orientation $orientation
  $inst setPlacementStatus LOCKED
}

proc edge {inst side} {
  set box [$inst getBBox]
  expr {[$box $side] / double($::dbu)}
}

# A path's three macros stacked from y; returns the top one
proc put_column {insts x y orientation} {
  foreach inst $insts {
    put_macro $inst $x $y $orientation
    set y [expr {[edge $inst yMax] + $::macro_stack_gap}]
  }
  return $inst
}

# Outline for a die height; returns the L-core area in um2
proc make_outline {die_height} {
  global width height notch_x notch_y core_margin
  set m $core_margin
  set height [snap $die_height [expr {2 * $::row_height}]]
  set width [snap [expr {$::box_aspect * $height}] [expr {4 * $::site_width}]]
  set notch_x [snap [expr {(1 - $::notch_width_share) * $width}] [expr {4 * $::site_width}]]
  set notch_y [snap [expr {(1 - $::notch_height_share) * $height}] [expr {2 * $::row_height}]]
  set h $height
  initialize_floorplan -site $::site \
    -die_area [list 0 0 $width 0 $width $notch_y $notch_x $notch_y $notch_x $h 0 $h] \
    -core_area [list $m $m [expr {$width - $m}] $m [expr {$width - $m}] [expr {$notch_y - $m}] \
                  [expr {$notch_x - $m}] [expr {$notch_y - $m}] [expr {$notch_x - $m}] [expr {$h - $m}] $m [expr {$h - $m}]]
  make_tracks
  expr {($width - 2 * $m) * ($h - 2 * $m) - ($width - $notch_x) * ($h - $notch_y)}
}

# Macros from the data flow
proc place_macros {} {
  global width height notch_x notch_y core_margin macros columns macro_halo macro_channel
  set m $core_margin
  set halo $macro_halo

  # Traceback store: one column at the east end, flush with the south and
  # east core edges, pins facing west to traceback and out_fmt
  set y $m
  foreach inst [dict get $macros traceback] {
    lassign [macro_size $inst] w h
    put_macro $inst [expr {$width - $m - $w}] $y R0
    set y [expr {[edge $inst yMax] + $::macro_stack_gap}]
  }
  lassign [macro_size [lindex [dict get $macros traceback] 0]] tb_width

  # Path slices in the lower arm, west of the traceback. Every column gets a
  # zone of the same width. A pair of columns stands back to back where its
  # two zones meet: the west one (R0) faces its path's logic on the west, the
  # east one (MY) on the east. With an odd count the last column stands alone
  # at the west end, its pin edge (MY) facing east towards the sorter, which
  # the placer puts in the middle of the zones.
  set first [lindex [dict get $columns [lindex [dict keys $columns] 0]] 0]
  lassign [macro_size $first] column_width macro_height
  set column_height [expr {3 * $macro_height}]
  set paths [lsort -integer [dict keys $columns]]
  set column_count [llength $paths]
  set west $m
  set east [expr {$width - $m - $tb_width - $halo}]
  set zone [expr {($east - $west) / double($column_count)}]
  set arm_top [expr {$notch_y - $m}]
  set y0 [expr {($m + $arm_top - $column_height) / 2}]

  set start $west
  if {$column_count % 2 == 1} {
    put_column [dict get $columns [lindex $paths end]] $west $y0 MY
    set paths [lrange $paths 0 end-1]
    set start [expr {$west + $zone}]
  }
  for {set pair 0} {2 * $pair < [llength $paths]} {incr pair} {
    set x [expr {$start + (2 * $pair + 1) * $zone - $column_width}]
    foreach path [lrange $paths [expr {2 * $pair}] [expr {2 * $pair + 1}]] orientation {R0 MY} {
      set last [put_column [dict get $columns $path] $x $y0 $orientation]
      set x [edge $last xMax]
    }
  }

  # LLR buffer at the lower end of the notch edge. From the east: a channel
  # for the input registers, then pairs back to back with channels between,
  # so that every pin edge faces cells.
  set x [expr {$notch_x - $m}]
  set y [expr {$notch_y + $halo}]
  set index 0
  foreach inst [dict get $macros llr_buffer] {
    lassign [macro_size $inst] w h
    if {$index % 2 == 0} {
      put_macro $inst [expr {$x - $macro_channel - $w}] $y MY
    } else {
      put_macro $inst [expr {$x - $w}] $y R0
    }
    set x [edge $inst xMin]
    set y [edge $inst yMin]
    incr index
  }

  # Pattern memory in the north-west corner, pins facing east to
  # cfg; the ring pins sit on the west edge below it. Its bottom goes on a
  # row boundary, so that the top stays inside the core.
  set inst [lindex [dict get $macros pattern] 0]
  lassign [macro_size $inst] w h
  set rows_below [expr {floor(($height - 2 * $m - $h) / $::row_height)}]
  put_macro $inst $m [expr {$m + $rows_below * $::row_height}] MY
}

proc cut_rows_and_tap {} {
  tapcell -tapcell_master $::tap_cell -distance $::tap_distance \
    -halo_width_x $::macro_halo -halo_width_y $::macro_halo -row_min_width $::row_min_width
}

proc count_taps {} {
  set area 0.0
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $::tap_cell} {
      set area [expr {$area + [master_area [$inst getMaster]]}]
    }
  }
  return $area
}

proc remove_taps {} {
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $::tap_cell} {
      odb::dbInst_destroy $inst
    }
  }
}

proc height_for {core_area} {
  set a $::box_aspect
  set m $::core_margin
  set k [expr {$a * (1 - $::notch_width_share * $::notch_height_share)}]
  set b [expr {-2 * $m * ($a + 1)}]
  set c [expr {4 * $m * $m - $core_area}]
  expr {(-$b + sqrt($b * $b - 4 * $k * $c)) / (2 * $k)}
}

# Size the L-core for the target, then again with the taps of the first try
set tap_area 0.0
foreach pass {first final} {
  if {$pass eq "final"} {
    remove_taps
    foreach inst [concat {*}[dict values $macros]] {
      $inst setPlacementStatus NONE
    }
  }
  if {$frozen_outline ne ""} {
    set core_area [make_outline [lindex $frozen_outline 1]]
    set built [lmap value [list $width $height $notch_x $notch_y] { format %.3f $value }]
    if {$built ne [lmap value $frozen_outline { format %.3f $value }]} {
      error "floorplan: outline $built differs from the frozen $frozen_outline"
    }
  } else {
    set needed [expr {($cell_area + $macro_area + $tap_area) / $target_utilization}]
    set core_area [make_outline [height_for $needed]]
  }
  place_macros
  cut_rows_and_tap
  set tap_area [count_taps]
}
set utilization [expr {($cell_area + $macro_area + $tap_area) / $core_area}]
set summary [format "die %.2f x %.2f um, notch from (%.2f, %.2f), L-core %.1f um2, scan netlist %.1f um2, macros %.1f um2, taps %.1f um2, utilization %.2f%%" \
  $width $height $notch_x $notch_y $core_area $cell_area $macro_area $tap_area [expr {100 * $utilization}]]
puts "floorplan: $summary"
set file [open $reports_dir/floorplan.rpt w]
puts $file $summary
close $file

# Keep-outs around macros, which the rows already leave free, as halos
set halo [expr {round($macro_halo * $dbu)}]
foreach inst [concat {*}[dict values $macros]] {
  odb::dbBox_create $inst $halo $halo $halo $halo
}

# Pins, spread evenly along a stretch of one edge and put on the tracks of
# their layer. Each pin stands just inside the die: side is the direction in
# which the die lies from the edge, and inset a gap left to the edge.
proc place_ports {ports layer side x0 y0 x1 y1 {inset 0}} {
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set grid [$::block findTrackGrid $tech_layer]
  set thick [expr {double([$tech_layer getWidth]) / $::dbu}]
  set long $::pin_length
  lassign {0 0} dx dy
  switch $side {
    east  { set dx [expr {$inset + $long / 2}]; set size [list $long $thick]; set tracks [$grid getGridY] }
    west  { set dx [expr {-$inset - $long / 2}]; set size [list $long $thick]; set tracks [$grid getGridY] }
    north { set dy [expr {$inset + $long / 2}]; set size [list $thick $long]; set tracks [$grid getGridX] }
  }
  set count [llength $ports]
  set i 0
  foreach port $ports {
    set t [expr {$count == 1 ? 0.5 : double($i) / ($count - 1)}]
    set x [expr {$x0 + $t * ($x1 - $x0) + $dx}]
    set y [expr {$y0 + $t * ($y1 - $y0) + $dy}]
    set along [expr {$side eq "north" ? $x : $y}]
    set k [lsearch -sorted -integer -bisect $tracks [expr {round($along * $::dbu)}]]
    set track [lindex $tracks [expr {max($k, 0)}]]
    if {$side eq "north"} {
      set x [expr {double($track) / $::dbu}]
    } else {
      set y [expr {double($track) / $::dbu}]
    }
    place_pin -pin_name $port -layer $layer -location [list $x $y] -pin_size $size
    incr i
  }
}

proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    lappend names {*}[lsort -dictionary [lmap port [get_ports $pattern] { get_full_name $port }]]
  }
  return $names
}

# Descriptor and LLRs on the notch's vertical edge, the LLRs at its lower end
# beside the LLR buffer. The router takes the notch for a wide obstruction
# that begins a nanometre inside the die, so these pins keep two M4 pitches
# off the edge, which clears the 72 nm spacing to wide metal.
set ports [port_names {llr_ready llr_valid llr_data* desc_ready desc_valid desc_data*}]
place_ports $ports $pin_layer_horizontal west $notch_x [expr {$notch_y + $core_margin}] $notch_x [expr {$height - $core_margin}] $notch_pin_inset

# Clock and reset on the south edge below the elbow, payload and status east
# of them towards the traceback store
place_ports core_clk $pin_layer_vertical north $notch_x 0 $notch_x 0
place_ports core_rst_n $pin_layer_vertical north [expr {$notch_x - 4 * $pin_pitch}] 0 [expr {$notch_x - 4 * $pin_pitch}] 0
set ports [port_names {sts_ready sts_valid sts_data* out_ready out_valid out_last out_data*}]
lassign [macro_size [lindex [dict get $macros traceback] 0]] tb_width
place_ports $ports $pin_layer_vertical north [expr {$notch_x + 4 * $pin_pitch}] 0 [expr {$width - $core_margin - $tb_width}] 0

# Ring on the west edge of the upper arm, below the pattern memory
set pattern_box [[lindex [dict get $macros pattern] 0] getBBox]
set ports [port_names {ring_clk ring_rst_n ring_in_valid ring_in_data* ring_out_valid ring_out_data*}]
place_ports $ports $pin_layer_horizontal east 0 [expr {$notch_y + $core_margin}] 0 [expr {[$pattern_box yMin] / double($dbu) - $macro_halo}]

# Scan on the west edge of the lower arm, each chain's input beside its
# output, chain 0 at the south
set ports {scan_en scan_mode}
for {set chain 0} {$chain < $scan_chains_core + $scan_chains_ring} {incr chain} {
  lappend ports "scan_in\[$chain\]" "scan_out\[$chain\]"
}
place_ports $ports $pin_layer_horizontal east 0 $core_margin 0 [expr {$notch_y - $core_margin}]

report_design_area
save_checkpoint 2_1_floorplan
