# Clock arrival at the registers and the SRAM clock pins of a layout, at one corner
source $::env(FLOW_DIR)/settings.tcl
set def $::env(TARGETS_DEF)
set corner $::env(TARGETS_CORNER)

# Limits
# Insertion is held to a third of the period, so that the 5% derates on the
# tree cost at most about 3% of it (30 ps at core_clk, the size of the setup
# uncertainty). The SRAM clock pins are meant to arrive about 40 ps before
# the register mean at the slow corner, which eases their 50 ps of input
# hold and gives the read path that time, so 20 to 60 ps early passes. The
# offset is made of cells and wires like the tree, and the fast corner's
# register mean is 0.57 of the slow one's, so there 10 to 35 ps passes.
set skew_limit $clock_max_skew
set insertion_share [expr {1.0 / 3}]
set sram_window [expr {$corner eq "fast" ? {-35 -10} : {-60 -20}}]

# The negative test tightens these through TARGETS_LIMITS (a Tcl dict)
if {[info exists ::env(TARGETS_LIMITS)]} {
  dict for {name value} $::env(TARGETS_LIMITS) {
    if {$name ni {skew_limit insertion_share sram_window}} {
      error "clock_tree: no limit named '$name'"
    }
    set $name $value
  }
}
puts [format "limits: register skew %.1f ps, SRAM offset %s ps, insertion %.4f of the period" \
  $skew_limit $sram_window $insertion_share]

# Design
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
switch $corner {
  slow { set libs $slow_libs }
  fast { set libs $fast_libs }
  default { error "clock_tree: corner '$corner' is neither slow nor fast" }
}
foreach lib [concat $libs $macro_libs] {
  read_liberty $lib
}
read_def $def
set block [ord::get_db_block]

set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]

# Arrivals are read without the derates of the SDC, so that skew and
# insertion are those of the tree itself
unset_timing_derate

# Parasitics: extracted where the DEF carries wires, else estimated
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  # Timing sees the extracted wires only once they come back as a SPEF
  set spef [file join [file dirname $def] clock_tree_$corner.spef]
  if {[info exists ::env(TARGETS_SPEF)]} {
    set spef $::env(TARGETS_SPEF)
  }
  write_spef $spef
  read_spef $spef
  puts "parasitics $corner: extracted from the routed wires"
} else {
  source $rc_script
  estimate_parasitics -placement
  puts "parasitics $corner: estimated from placement, the DEF has no routing"
}

# Latest rising arrival at every clock pin
set clock_names [lmap clock [all_clocks] { get_name $clock }]
foreach name $clock_names {
  set arrivals($name,register) {}
  set arrivals($name,sram) {}
}
set unclocked {}

proc record {pin kind} {
  global arrivals unclocked
  set clocks [get_property $pin clocks]
  set arrival [get_property $pin arrival_max_rise]
  if {[llength $clocks] != 1 || ![string is double -strict $arrival]} {
    lappend unclocked "[get_full_name $pin] ([llength $clocks] clocks, arrival '$arrival')"
    return
  }
  lappend arrivals([get_name [lindex $clocks 0]],$kind) [list $arrival [get_full_name $pin]]
}

# An SRAM clock pin is an input of a macro that a clock reaches. Each macro
# must have one, or the SRAM is counted as unclocked.
set srams [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set cell [get_cells [$inst getName]]
  dict set srams [get_full_name $cell] 0
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin direction] eq "input" && [llength [get_property $pin clocks]]} {
      record $pin sram
      dict incr srams [get_full_name $cell]
    }
  }
}
dict for {name count} $srams {
  if {$count == 0} {
    lappend unclocked "$name (SRAM without a clocked pin)"
  }
}
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {![dict exists $srams [get_full_name [get_cells -of_objects $pin]]]} {
    record $pin register
  }
}

proc spread {entries} {
  set sorted [lsort -real -index 0 $entries]
  set sum 0.0
  foreach entry $sorted {
    set sum [expr {$sum + [lindex $entry 0]}]
  }
  list [lindex $sorted 0 0] [lindex $sorted end 0] [expr {$sum / [llength $sorted]}] \
    [lindex $sorted 0 1] [lindex $sorted end 1]
}

proc verdict {ok item clock text} {
  global corner failures
  puts [format "%s %s %s %s: %s" [expr {$ok ? "PASS" : "FAIL"}] $item $clock $corner $text]
  if {!$ok} {
    incr failures
  }
}

# Verdicts
set failures 0
verdict [expr {[llength $unclocked] == 0}] clocked all \
  "[dict size $srams] SRAMs, [llength $unclocked] clock pins without one clock and an arrival [lrange $unclocked 0 4]"

foreach name $clock_names {
  set registers $arrivals($name,register)
  if {[llength $registers] == 0} {
    verdict 0 register_skew $name "no register on this clock"
    continue
  }
  lassign [spread $registers] first last mean earliest latest
  set skew [expr {$last - $first}]
  puts [format "clock %s %s: %d registers, arrival %.1f to %.1f ps, mean %.1f ps, earliest %s, latest %s" \
    $name $corner [llength $registers] $first $last $mean $earliest $latest]
  verdict [expr {$skew <= $skew_limit}] register_skew $name \
    [format "%.1f ps, limit %.1f ps" $skew $skew_limit]

  set insertion $last
  set at $latest
  set srams_here $arrivals($name,sram)
  if {[llength $srams_here]} {
    lassign [spread $srams_here] sram_first sram_last sram_mean sram_earliest sram_latest
    set early [expr {$sram_first - $mean}]
    set late [expr {$sram_last - $mean}]
    puts [format "clock %s %s: %d SRAM clock pins, arrival %.1f to %.1f ps, earliest %s, latest %s" \
      $name $corner [llength $srams_here] $sram_first $sram_last $sram_earliest $sram_latest]
    lassign $sram_window low high
    foreach entry [lsort -real -index 0 $srams_here] {
      lassign $entry arrival pin
      set offset [expr {$arrival - $mean}]
      puts [format "sram_pin %s %s: %+7.1f ps %s%s" $name $corner $offset $pin \
        [expr {$offset < $low || $offset > $high ? " (outside)" : ""}]]
    }
    verdict [expr {$early >= $low && $late <= $high}] sram_offset $name \
      [format "%+.1f to %+.1f ps from the register mean, window %+.1f to %+.1f ps" $early $late $low $high]
    if {$sram_last > $insertion} {
      set insertion $sram_last
      set at $sram_latest
    }
  } else {
    puts "clock $name $corner: no SRAM clock pins"
  }

  set period [get_property [get_clocks $name] period]
  set limit [expr {$insertion_share * $period}]
  verdict [expr {$insertion <= $limit}] insertion $name \
    [format "%.1f ps, limit %.1f ps of the %.1f ps period, at %s" $insertion $limit $period $at]
}

puts "clock_tree $corner: $failures failed"
if {$failures} {
  exit 1
}
