# Shared by the metal-only ECO scripts
source $::env(FLOW_DIR)/settings.tcl
if {[info exists ::env(ECO_LAYERS)]} {
  set eco_layers $::env(ECO_LAYERS)
}
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

proc read_layout {def} {
  read_lef $::tech_lef
  foreach lef [concat $::cell_lefs $::macro_lefs] {
    read_lef $lef
  }
  read_def $def
  index_layers
}

# Net names as the DEF spells them, one a line
proc read_net_list {file} {
  set handle [open $file]
  set names {}
  foreach line [split [read $handle] \n] {
    set name [string trim $line]
    if {$name ne "" && $name ni $names} {
      lappend names $name
    }
  }
  close $handle
  return $names
}

# The ECO's routing layers, and the cut layers from the one below the lowest
# routing layer to the one below the highest, so that V1 reaches the M1 pins
proc eco_layer_names {} {
  lassign [split $::eco_layers -] bottom top
  set tech [ord::get_db_tech]
  set low [[$tech findLayer $bottom] getRoutingLevel]
  set high [[$tech findLayer $top] getRoutingLevel]
  set metals {}
  set cuts {}
  foreach layer [$tech getLayers] {
    set level [$layer getRoutingLevel]
    if {[$layer getType] eq "ROUTING" && $level >= $low && $level <= $high} {
      lappend metals [$layer getName]
      lappend cuts [[$layer getLowerLayer] getName]
    }
  }
  list $metals $cuts
}

proc via_cut_layer {via} {
  foreach box [$via getBoxes] {
    if {[[$box getTechLayer] getType] eq "CUT"} {
      return [[$box getTechLayer] getName]
    }
  }
  return ""
}

# Opcodes of the wire encoding: RECT, the path starts, and the junction and vias
set wire_op_rect 14
set wire_op_path {0 1 13}
set wire_op_branch {2 7 8}
set layers_by_id [dict create]

proc index_layers {} {
  foreach layer [[ord::get_db_tech] getLayers] {
    dict set ::layers_by_id [$layer getId] $layer
  }
}

# Each segment, via and patch of a wire, as {wire LAYER X1 Y1 X2 Y2},
# {via VIA X Y} or {patch LAYER X1 Y1 X2 Y2}, with the layer and via as
# objects. The path iterator leaves patches out, so they are read from the
# wire's encoding: a RECT opcode carries the four offsets from the point
# before it, on the layer of the path that it follows.
proc wire_shapes {wire} {
  set shapes {}
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lappend shapes [list via $via {*}[$shape getViaXY]]
      } else {
        lappend shapes [list wire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  set count [$wire length]
  for {set i 0} {$i < $count} {incr i} {
    if {([$wire getOpcode $i] & 31) != $::wire_op_rect} {
      continue
    }
    set layer ""
    for {set back [expr {$i - 1}]} {$back >= 0 && $layer eq ""} {incr back -1} {
      set op [expr {[$wire getOpcode $back] & 31}]
      if {$op in $::wire_op_path} {
        set layer [dict get $::layers_by_id [$wire getData $back]]
      } elseif {$op in $::wire_op_branch} {
        error "patch at opcode $i of net [[$wire getNet] getName] does not follow a path start"
      }
    }
    lassign [$wire getCoord $i] x y
    set offsets [lmap index [list $i [expr {$i + 1}] [expr {$i + 2}] [expr {$i + 3}]] { $wire getData $index }]
    lassign $offsets x1 y1 x2 y2
    lappend shapes [list patch $layer [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]
  }
  return $shapes
}

# The same as {kind layer rects}, with a rect as {layer x1 y1 x2 y2} and a
# via under its cut layer
proc wire_items {wire} {
  set items {}
  foreach shape [wire_shapes $wire] {
    if {[lindex $shape 0] eq "via"} {
      lassign $shape kind via x y
      set rects {}
      foreach box [$via getBoxes] {
        lappend rects [list [[$box getTechLayer] getName] [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] \
          [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]]
      }
      lappend items [list via [via_cut_layer $via] $rects]
    } else {
      lassign $shape kind layer x1 y1 x2 y2
      set name [$layer getName]
      lappend items [list $kind $name [list [list $name $x1 $y1 $x2 $y2]]]
    }
  }
  return $items
}

proc terminal_items {net} {
  set items {}
  foreach iterm [$net getITerms] {
    set rects {}
    foreach pair [$iterm getGeometries] {
      lassign $pair layer rect
      lappend rects [list [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    }
    lappend items [list pin [$iterm getName] $rects]
  }
  foreach bterm [$net getBTerms] {
    set rects {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend rects [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    lappend items [list pin "PIN [$bterm getName]" $rects]
  }
  return $items
}

proc rects_touch {first second} {
  foreach a $first {
    lassign $a layer ax1 ay1 ax2 ay2
    foreach b $second {
      lassign $b other bx1 by1 bx2 by2
      if {$layer eq $other && $ax1 <= $bx2 && $bx1 <= $ax2 && $ay1 <= $by2 && $by1 <= $ay2} {
        return 1
      }
    }
  }
  return 0
}

proc find_root {parents index} {
  while {[lindex $parents $index] != $index} {
    set index [lindex $parents $index]
  }
  return $index
}

# Pins of a net that its wire does not join to the rest, and wire pieces
# that reach no pin. A net of one pin counts as joined.
proc net_opens {net} {
  set items [terminal_items $net]
  set pin_count [llength $items]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    lappend items {*}[wire_items $wire]
  }
  set count [llength $items]
  set parents {}
  for {set i 0} {$i < $count} {incr i} {
    lappend parents $i
  }
  for {set i 0} {$i < $count} {incr i} {
    for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
      if {[rects_touch [lindex $items $i 2] [lindex $items $j 2]]} {
        set a [find_root $parents $i]
        set b [find_root $parents $j]
        if {$a != $b} {
          lset parents $a $b
        }
      }
    }
  }
  set pins_by_root [dict create]
  for {set i 0} {$i < $pin_count} {incr i} {
    dict lappend pins_by_root [find_root $parents $i] [lindex $items $i 1]
  }
  set largest {}
  dict for {root pins} $pins_by_root {
    if {[llength $pins] > [llength $largest]} {
      set largest $pins
    }
  }
  set open_pins {}
  dict for {root pins} $pins_by_root {
    if {$pins ne $largest} {
      lappend open_pins {*}$pins
    }
  }
  set loose 0
  for {set i $pin_count} {$i < $count} {incr i} {
    if {![dict exists $pins_by_root [find_root $parents $i]]} {
      incr loose
    }
  }
  list $open_pins $loose
}

# Wire length and vias of a net by layer, in um and counts
proc net_layer_use {net} {
  set use [dict create]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $use
  }
  set units [[ord::get_db_block] getDefUnits]
  foreach item [wire_items $wire] {
    lassign $item kind layer rects
    if {$kind eq "via"} {
      dict incr use $layer
      continue
    }
    if {$kind eq "patch"} {
      continue
    }
    lassign [lindex $rects 0] name x1 y1 x2 y2
    set length [expr {abs(($x2 - $x1) - ($y2 - $y1)) / double($units)}]
    dict set use $layer [expr {[dict exists $use $layer] ? [dict get $use $layer] + $length : $length}]
  }
  return $use
}
