# polar_dec clock trees
source $::env(FLOW_DIR)/common.tcl
open_checkpoint 3_4_place_detail 0 1

set db [ord::get_db]
set block [ord::get_db_block]

# Hold repair may use the delay cells that the smallest-size rule bars,
# in LVT and RVT only
unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_L */HB*xp67_ASAP7_75t_R}]

# The SRAM clock pins leave the nets that the tree builder sees, which would
# otherwise put them on a tree of their own 150 ps ahead of the registers.
# They get their own tree after the registers'.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[string match *clk [[$iterm getMTerm] getName]] && $net ne "NULL"} {
      lappend macro_clocks [list $iterm [$net getName]]
      $iterm disconnect
    }
  }
}

# Clock gates move to the centre of their registers, so that each gated
# branch starts where its registers are. Placement leaves them by their
# enable logic, up to 70 um away, and such a branch came out of routing
# 20 ps off the tree builder's balance.
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set sum_x 0
  set sum_y 0
  set sinks 0
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm getInst] ne $inst} {
      lassign [[$iterm getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
      incr sinks
    }
  }
  if {$sinks} {
    $inst setLocation [expr {$sum_x / $sinks}] [expr {$sum_y / $sinks}]
  }
}
detailed_placement

# Clock trees, estimated on M5 rather than by the kit's average clock wire,
# unless the tool's hook foretells extraction
set_wire_rc -clock -layer M5
run_hook estimates
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -max_skew $clock_tree_skew

# Port budgets now count from the registers' mean arrival
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]

estimate_parasitics -placement

# Clock trunk in SLVT. In the 1.25 GHz grade the tree builder's register
# tree reaches 270 to 285 ps, past a third of the period, and how deep it
# builds (7 to 10 levels) moves with the placement. So its cells take their
# SLVT twins level by level from the port until the latest register, timed
# without derates as the clock-tree targets are, lies clock_insertion_reserve
# under the bound. Routing added about 7 ps to the latest register. The rest
# of the tree stays LVT.
proc latest_register {} {
  set latest 0.0
  foreach pin [all_registers -clock_pins -clock core_clk] {
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival] && $arrival > $latest} {
      set latest $arrival
    }
  }
  return $latest
}

set clock_trunk_levels 0
if {$slvt_flavour} {
  set aim [expr {[get_property [get_clocks core_clk] period] / 3.0 - $clock_insertion_reserve}]
  unset_timing_derate
  set latest [latest_register]
  set level {}
  foreach iterm [[$block findNet core_clk] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend level [$iterm getInst]
    }
  }
  set trunk 0
  for {set depth 0} {$latest > $aim && [llength $level]} {incr depth} {
    set next {}
    foreach inst $level {
      set twin [$db findMaster [string map {_ASAP7_75t_L _ASAP7_75t_SL} [[$inst getMaster] getName]]]
      if {$twin eq "NULL"} {
        error "cts: no SLVT twin of [[$inst getMaster] getName] for [$inst getName]"
      }
      $inst swapMaster $twin
      incr trunk
      foreach out [$inst getITerms] {
        if {![$out isOutputSignal] || [$out getNet] eq "NULL"} {
          continue
        }
        foreach iterm [[$out getNet] getITerms] {
          set master [[[$iterm getInst] getMaster] getName]
          if {[$iterm isInputSignal] && ([string match BUF* $master] || [string match ICG* $master])} {
            lappend next [$iterm getInst]
          }
        }
      }
    }
    estimate_parasitics -placement
    set latest [latest_register]
    puts [format "cts: trunk level %d in SLVT (%d cells), latest register %.1f ps, aim %.1f" $depth [llength $level] $latest $aim]
    set level $next
  }
  set clock_trunk_levels $depth
  read_sdc $::env(FUNC_SDC)
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
}

# The SRAMs get a clock tree of their own: a root buffer amid them, a tree
# that the builder balances over their clock pins, and a feed from beside
# the register tree's root through a delay chain that the flow lengthens
# until the pins sit about 40 ps ahead of the register mean. A single root
# buffer wired to a buffer at each SRAM spread the pins over 27 ps after
# routing, against 9 ps with the balanced tree. The SRAMs want 50 ps of hold
# on every input, which the early clock eases; the address, data and enable
# setup paths, which start at registers with little logic, give up that
# time to the read path. Instances and nets take different names, since a
# netlist reader can't hold a cell and a wire of one name.
proc pin_of {iterm} {
  get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc mean_arrival {pins} {
  set sum 0.0
  set count 0
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival]} {
      set sum [expr {$sum + $arrival}]
      incr count
    }
  }
  if {!$count} {
    error "cts: no clock arrival at [llength $pins] pins"
  }
  expr {$sum / $count}
}

# In the 1.25 GHz grade both trees are mostly SLVT, and the fast corner
# keeps about 0.8 of the slow corner's lead against 0.6 in LVT, so a lead
# of 37 to 40 ps at SS came 30 to 33 ps at FF, at the top of the fast
# window. The grade aims at 28 ps, which leaves both corners inside theirs
# by 8 ps or more.
set sram_clock_lead [expr {$slvt_flavour ? 28 : 40}]
set sram_pins {}
set macro_names [dict create]
foreach pair $macro_clocks {
  lassign $pair iterm name
  if {$name ne "core_clk"} {
    error "cts: SRAM clock pin [[$iterm getInst] getName] on $name, which has no SRAM tree"
  }
  lappend sram_pins $iterm
  dict set macro_names [[$iterm getInst] getName] 1
}
set register_pins {}
foreach pin [all_registers -clock_pins -clock core_clk] {
  set name [get_full_name $pin]
  if {![dict exists $macro_names [string range $name 0 [string last / $name]-1]]} {
    lappend register_pins $pin
  }
}
set target [expr {[mean_arrival $register_pins] - $sram_clock_lead}]

# Root buffer amid the SRAM pins
set sum_x 0
set sum_y 0
foreach iterm $sram_pins {
  set box [$iterm getBBox]
  incr sum_x [$box xMin]
  incr sum_y [$box yMin]
}
set center [list [expr {$sum_x / [llength $sram_pins]}] [expr {$sum_y / [llength $sram_pins]}]]
set sram_net [odb::dbNet_create $block sram_clock]
$sram_net setSigType CLOCK
set root [odb::dbInst_create $block [$db findMaster BUFx12f_ASAP7_75t_L] sram_clock_root]
$root setLocation {*}$center
$root setPlacementStatus PLACED
[$root findITerm Y] connect $sram_net
foreach iterm $sram_pins {
  $iterm connect $sram_net
}
set feed [odb::dbNet_create $block sram_clock_feed]
$feed setSigType CLOCK
[$root findITerm A] connect $feed

# The chain starts beside the register tree's root buffer, so that the
# clock port's net stays short
set clock_net [$block findNet core_clk]
set tree_root ""
foreach iterm [$clock_net getITerms] {
  if {[$iterm isInputSignal]} {
    set tree_root [$iterm getInst]
  }
}
set head [odb::dbInst_create $block [$db findMaster BUFx12f_ASAP7_75t_L] sram_clock_chain_0]
$head setLocation {*}[$tree_root getLocation]
$head setPlacementStatus PLACED
[$head findITerm A] connect $clock_net
[$head findITerm Y] connect $feed
set_propagated_clock [all_clocks]
clock_tree_synthesis -clk_nets sram_clock -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L} -max_skew 5
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set sram_pin_list [lmap iterm $sram_pins { pin_of $iterm }]
set arrival [mean_arrival $sram_pin_list]
puts [format "cts: SRAM tree alone at %.1f ps, target %.1f" $arrival $target]

# The SRAM tree takes SLVT at the levels where the register tree has it,
# counted from its feed, so that both trees scale alike between the
# corners; the delay chain below then sets the lead. With an LVT
# SRAM tree under an SLVT trunk the lead was 36 ps at SS but 30 ps at FF,
# 1.4 ps inside the fast window, because SLVT cells gain less from SS to FF
# (a BUFx12f takes 0.66 of its SS delay at FF in SLVT, 0.62 in LVT).
set sram_levels {}
set level [list $head]
for {set depth 0} {$depth < $clock_trunk_levels && [llength $level]} {incr depth} {
  set next {}
  foreach inst $level {
    $inst swapMaster [$db findMaster [string map {_ASAP7_75t_L _ASAP7_75t_SL} [[$inst getMaster] getName]]]
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      set sink [$iterm getInst]
      if {[$iterm isInputSignal] && [string match BUF* [[$sink getMaster] getName]]} {
        lappend next $sink
      }
    }
  }
  estimate_parasitics -placement
  set arrival [mean_arrival $sram_pin_list]
  puts [format "cts: SRAM tree level %d in SLVT (%d cells), pins at %.1f ps" $depth [llength $level] $arrival]
  lappend sram_levels $level
  set level $next
}

# The chain stands between the feed and the root, so where those are SLVT
# it is too
set sram_chain_cells {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
if {$clock_trunk_levels > 1} {
  set sram_chain_cells [string map {_ASAP7_75t_L _ASAP7_75t_SL} $sram_chain_cells]
}

# Lengthen the chain beside the SRAM root while the pins stay early. Each
# link takes the buffer size that brings the pins nearest the target, and
# a link that leaves them further off than before is taken out again. A
# BUFx4 link alone takes about 28 ps: in the final revision it left the
# latest SRAM pin 20 ps ahead of the register mean after routing, and
# without it the earliest came 62 ps ahead, both at the window's edges.
set links 0
set last_net $feed
while {$arrival < $target - 10 && $links < 16} {
  incr links
  set link [odb::dbInst_create $block [$db findMaster [lindex $sram_chain_cells 0]] sram_clock_chain_$links]
  $link setLocation {*}$center
  $link setPlacementStatus PLACED
  set link_net [odb::dbNet_create $block sram_clock_link_$links]
  $link_net setSigType CLOCK
  [$root findITerm A] connect $link_net
  [$link findITerm A] connect $last_net
  [$link findITerm Y] connect $link_net
  set previous $arrival
  set best {}
  foreach cell $sram_chain_cells {
    $link swapMaster [$db findMaster $cell]
    estimate_parasitics -placement
    set error [expr {abs([mean_arrival $sram_pin_list] - $target)}]
    if {![llength $best] || $error < [lindex $best 0]} {
      set best [list $error $cell]
    }
  }
  $link swapMaster [$db findMaster [lindex $best 1]]
  estimate_parasitics -placement
  set arrival [mean_arrival $sram_pin_list]
  if {abs($arrival - $target) > abs($previous - $target)} {
    [$root findITerm A] connect $last_net
    odb::dbInst_destroy $link
    odb::dbNet_destroy $link_net
    incr links -1
    estimate_parasitics -placement
    set arrival [mean_arrival $sram_pin_list]
    break
  }
  set last_net $link_net
}
# A link moves the pins by 20 ps or more, so where they stay more than 5 ps
# early the SRAM tree's lowest SLVT levels go back to LVT, one at a time
# while that brings the pins nearer the target. A lead of 48 ps at the
# estimate had put the fast corner 0.2 ps inside its window.
for {set depth [expr {[llength $sram_levels] - 1}]} {$depth > 0 && $arrival < $target - 5} {incr depth -1} {
  set cells [lindex $sram_levels $depth]
  foreach inst $cells {
    $inst swapMaster [$db findMaster [string map {_ASAP7_75t_SL _ASAP7_75t_L} [[$inst getMaster] getName]]]
  }
  estimate_parasitics -placement
  set later [mean_arrival $sram_pin_list]
  if {abs($later - $target) >= abs($arrival - $target)} {
    foreach inst $cells {
      $inst swapMaster [$db findMaster [string map {_ASAP7_75t_L _ASAP7_75t_SL} [[$inst getMaster] getName]]]
    }
    estimate_parasitics -placement
    break
  }
  set arrival $later
  puts [format "cts: SRAM tree level %d back in LVT (%d cells), pins at %.1f ps" $depth [llength $cells] $arrival]
}

global_connect
set arrivals [lmap pin $sram_pin_list { get_property $pin arrival_max_rise }]
puts [format "cts: SRAM clock pins at %.1f ps on average (%.1f to %.1f) after %d chain cells, register mean %.1f" \
  $arrival [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $links [mean_arrival $register_pins]]
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]


estimate_parasitics -placement
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin $hold_margin
# The delay cells of the hold repair are weak and can break the slew limit
# on the SRAM inputs that they drive
repair_design
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_skew > $reports_dir/cts_skew.rpt
report_stage cts
save_checkpoint 4_cts
