# polar_dec global routing
source $::env(FLOW_DIR)/common.tcl
open_checkpoint 4_cts 1 1

foreach {layer share} $routing_adjustment {
  set_global_routing_layer_adjustment $layer $share
}
global_route -congestion_report_file $reports_dir/congestion.rpt -allow_congestion

# Gated branches of core_clk. The tree builder balances each clock gate's
# subtree by its own wire estimate, but a subtree whose root net fans out
# over 40 um or more comes out of routing up to 25 ps behind the register
# mean, which global routing already shows. Such a gate takes its clock
# from an earlier net nearby, of its own gating domain, where that lowers
# the register skew. Added delay buffers were tried too, but their timing
# off a far tap missed by up to 10 ps, and moving buffers inside a branch
# found no earlier net within reach.
set block [ord::get_db_block]
set balance_clock core_clk
set balance_radius 20
set balance_report [open $reports_dir/clock_balance.rpt w]

proc is_clock_gate {inst} {
  string match ICG* [[$inst getMaster] getName]
}

proc is_clock_buffer {inst} {
  string match BUF* [[$inst getMaster] getName]
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc input_iterm {inst} {
  $inst findITerm [expr {[is_clock_gate $inst] ? "CLK" : "A"}]
}

proc pin_arrival {iterm} {
  get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] arrival_max_rise
}

proc tcl::mathfunc::sum {args} {
  set total 0.0
  foreach value $args {
    set total [expr {$total + $value}]
  }
  return $total
}

proc mean {values} {
  expr {[tcl::mathfunc::sum {*}$values] / [llength $values]}
}

# Register clock pins below a net, through buffers and gates
proc branch_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_clock_buffer $inst] || [is_clock_gate $inst]} {
      set out [output_iterm $inst]
      if {$out ne "NULL" && [$out getNet] ne "NULL"} {
        lappend sinks {*}[branch_sinks [$out getNet]]
      }
    } elseif {![[$inst getMaster] isBlock]} {
      lappend sinks $iterm
    }
  }
  return $sinks
}

proc register_arrivals {net} {
  lmap iterm [branch_sinks $net] { pin_arrival $iterm }
}

# The tree's buffers and gates, each with its parent and gating domain. A
# domain is the gate above, or the root; the SRAM tree stays out.
proc walk_tree {net parent domain} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match sram_clock* [$inst getName]]} {
      continue
    }
    if {[is_clock_gate $inst] || [is_clock_buffer $inst]} {
      dict set ::tree_parent $inst $parent
      dict set ::tree_domain $inst $domain
      set below $domain
      if {[is_clock_gate $inst]} {
        lappend ::tree_gates $inst
        set below $inst
      } else {
        dict lappend ::domain_taps $domain [output_iterm $inst]
      }
      walk_tree [[output_iterm $inst] getNet] $inst $below
    }
  }
}

proc ancestors {node} {
  set list {}
  while {[set node [dict get $::tree_parent $node]] ne "root"} {
    lappend list $node
  }
  return $list
}

proc subtree_row {node} {
  set arrivals [register_arrivals [[output_iterm $node] getNet]]
  if {![llength $arrivals]} {
    return {}
  }
  list $node [mean $arrivals] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] \
    [llength $arrivals]
}

proc report_gates {title file clock_net} {
  set all [register_arrivals $clock_net]
  set register_mean [mean $all]
  puts $file [format "%s: %d registers, %.1f to %.1f ps, mean %.1f ps" $title [llength $all] \
    [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all] $register_mean]
  foreach gate $::tree_gates {
    set row [subtree_row $gate]
    if {[llength $row]} {
      lassign $row gate branch_mean first last count
      puts $file [format "  %-60s %5d registers, %.1f to %.1f ps, mean %+.1f ps" [$gate getName] \
        $count $first $last [expr {$branch_mean - $register_mean}]]
    }
  }
}

estimate_parasitics -global_routing
unset_timing_derate
set clock_net [$block findNet $balance_clock]
set tree_parent [dict create]
set tree_domain [dict create]
set domain_taps [dict create]
set tree_gates {}
walk_tree $clock_net root root
report_gates "before" $balance_report $clock_net
set all_before [register_arrivals $clock_net]
set register_mean [mean [register_arrivals $clock_net]]

# Every gated branch is a candidate, the outer gates first and then the
# latest. One whose outer gate moved goes with it. The ungated registers
# give the range to balance against.
set late {}
set late_sinks [dict create]
foreach node $tree_gates {
  set row [subtree_row $node]
  if {[llength $row]} {
    lappend late [list [llength [ancestors $node]] {*}$row]
    dict set late_sinks $node [branch_sinks [[output_iterm $node] getNet]]
  }
}
set late [lsort -integer -index 0 [lsort -real -decreasing -index 4 $late]]
set late_pins [dict create]
dict for {node sinks} $late_sinks {
  foreach iterm $sinks {
    dict set late_pins $iterm 1
  }
}
set rest {}
foreach iterm [branch_sinks $clock_net] {
  if {![dict exists $late_pins $iterm]} {
    lappend rest [pin_arrival $iterm]
  }
}
set low [tcl::mathfunc::min {*}$rest]
set high [tcl::mathfunc::max {*}$rest]

# Registers of a branch that no inner branch holds
proc own_arrivals {node} {
  set below [dict create]
  dict for {other sinks} $::late_sinks {
    if {$other ne $node && $node in [ancestors $other]} {
      foreach iterm $sinks {
        dict set below $iterm 1
      }
    }
  }
  set arrivals {}
  foreach iterm [dict get $::late_sinks $node] {
    if {![dict exists $below $iterm]} {
      lappend arrivals [pin_arrival $iterm]
    }
  }
  return $arrivals
}

# Each branch takes the tap that gives the least register skew with the
# branches placed so far, or stays
set moves {}
set moved_nodes {}
foreach row $late {
  lassign $row depth node branch_mean first last count
  set lateness [expr {$branch_mean - $register_mean}]
  set above [ancestors $node]
  if {[llength [lmap other $moved_nodes { expr {$other in $above ? 1 : [continue]} }]]} {
    continue
  }
  set clock_pin [input_iterm $node]
  set now [pin_arrival $clock_pin]
  set best [list [expr {max($high, $last) - min($low, $first)}] 0 {} 0.0]
  set nearest {}
  lassign [$node getLocation] node_x node_y
  set taps {}
  if {[dict exists $domain_taps [dict get $tree_domain $node]]} {
    set taps [dict get $domain_taps [dict get $tree_domain $node]]
  }
  foreach tap $taps {
    set driver [$tap getInst]
    if {[$tap getNet] eq [$clock_pin getNet] || $driver eq $node || $node in [ancestors $driver]} {
      continue
    }
    lassign [$driver getLocation] x y
    set distance [expr {(abs($x - $node_x) + abs($y - $node_y)) / 1000.0}]
    if {$distance > $balance_radius} {
      continue
    }
    set gain [expr {$now - [pin_arrival $tap]}]
    set skew [expr {max($high, $last - $gain) - min($low, $first - $gain)}]
    if {$skew < [lindex $best 0] - 0.5} {
      set best [list $skew 1 $tap $gain]
    }
    if {$gain > 0 && (![llength $nearest] || $gain < [lindex $nearest 1])} {
      set nearest [list [$driver getName] $gain $distance]
    }
  }
  lassign $best skew moved tap gain
  if {!$moved} {
    set own [own_arrivals $node]
    if {[llength $own]} {
      set low [expr {min($low, [tcl::mathfunc::min {*}$own])}]
      set high [expr {max($high, [tcl::mathfunc::max {*}$own])}]
    }
    puts $balance_report [format "%s (%d registers): %+.1f ps, stays; smallest gain within %d um: %s" \
      [$node getName] $count $lateness $balance_radius \
      [expr {[llength $nearest] ? [format "%.1f ps at %s, %.1f um" [lindex $nearest 1] [lindex $nearest 0] [lindex $nearest 2]] : "none"}]]
    continue
  }
  set low [expr {min($low, $first - $gain)}]
  set high [expr {max($high, $last - $gain)}]
  lappend moves [list $node $tap $lateness $gain $count]
  lappend moved_nodes $node
}
puts $balance_report [format "skew expected %.1f ps" [expr {$high - $low}]]

global_route -start_incremental
set undo {}
foreach move $moves {
  lassign $move node tap lateness gain count
  set clock_pin [input_iterm $node]
  lappend undo [list $clock_pin [$clock_pin getNet]]
  $clock_pin disconnect
  $clock_pin connect [$tap getNet]
  puts $balance_report [format "%s (%d registers): %+.1f ps, clock from %s, %.1f ps earlier" \
    [$node getName] $count $lateness [[$tap getInst] getName] $gain]
}
puts "route_global: [llength $moves] late clock subtrees moved to earlier taps"

# The moves assume that a tap keeps its arrival with a gate more on its net.
# In the 1.25 GHz grade two gates moved onto one leaf net made the gate
# already there 16 ps later, and the skew grew from 21.3 to 33.1 ps. There
# the moves are routed and timed first, and all are taken back if the
# register skew grows.
if {$clock_balance_check && [llength $moves]} {
  global_route -end_incremental
  estimate_parasitics -global_routing
  unset_timing_derate
  set arrivals [register_arrivals $clock_net]
  set before_skew [expr {[lindex [lsort -real $all_before] end] - [lindex [lsort -real $all_before] 0]}]
  set after_skew [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
  global_route -start_incremental
  if {$after_skew > $before_skew} {
    foreach entry $undo {
      lassign $entry clock_pin net
      $clock_pin disconnect
      $clock_pin connect $net
    }
    puts $balance_report [format "moves taken back: register skew %.1f ps with them, %.1f ps before" $after_skew $before_skew]
  } else {
    puts $balance_report [format "moves kept: register skew %.1f ps with them, %.1f ps before" $after_skew $before_skew]
  }
}
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]

# The repair's new and moved cells are routed again with the nets round them,
# as are the moved gates' clock nets
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin $hold_margin
# The delay cells of the hold repair are weak and can break the slew limit
# on the SRAM inputs that they drive
repair_design
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $reports_dir/congestion_after_repair.rpt -allow_congestion

estimate_parasitics -global_routing
unset_timing_derate
report_gates "after" $balance_report $clock_net
close $balance_report
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_stage route_global
save_checkpoint 5_1_route_global
