# polar_dec scan stitching
source $::env(FLOW_DIR)/common.tcl
open_checkpoint 3_2_spares

set db [ord::get_db]
set block [ord::get_db_block]

proc output_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# The clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_port {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [output_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL"} {
      set iterm [$inst findITerm A]
    }
    if {$iterm eq "NULL"} {
      return ""
    }
  }
  return ""
}

proc location {inst} {
  lassign [$inst getLocation] x y
  list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]
}

set dbu [$block getDbUnitsPerMicron]

# Scan flops by clock. A synchronizer's first stage and its second stage form
# one unit, so that no chain ends on a first stage and the first stage feeds
# nothing but its own second stage.
set units [dict create core_clk {} ring_clk {}]

# A register's name without the cell kind that synthesis appends ($_DFF_P_)
proc register_name {inst} {
  regsub {\$[^.]*$} [$inst getName] {} name
  return $name
}

set second_stages [dict create]
foreach inst [$block getInsts] {
  set name [register_name $inst]
  if {[regexp {^(.*\.)stage2(\[\d+\])?$} $name -> head bit] && [string match SDFH* [[$inst getMaster] getName]]} {
    dict set second_stages ${head}stage1$bit $inst
  }
}
set flops 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set name [register_name $inst]
  if {[regexp {\.stage2(\[\d+\])?$} $name]} {
    continue
  }
  set unit [list $inst]
  if {[regexp {\.stage1(\[\d+\])?$} $name]} {
    if {![dict exists $second_stages $name]} {
      error "scan_stitch: no second stage for synchronizer stage [$inst getName]"
    }
    lappend unit [dict get $second_stages $name]
  }
  set clock [clock_port [$inst findITerm CLK]]
  if {![dict exists $units $clock]} {
    error "scan_stitch: scan flop $name is clocked from '$clock'"
  }
  lassign [location $inst] x y
  dict lappend units $clock [list $x $y $unit]
  incr flops [llength $unit]
}

# Chains of equal length: horizontal bands by y, each run east along its
# lower half and back west along its upper half, so that both ends lie near
# the scan pins on the west edge
proc make_chains {units count} {
  set total 0
  foreach unit $units {
    incr total [llength [lindex $unit 2]]
  }
  set units [lsort -real -index 1 $units]
  set chains {}
  set band {}
  set taken 0
  set chain 0
  foreach unit $units {
    lappend band $unit
    incr taken [llength [lindex $unit 2]]
    if {$taken >= round(double($total) * ($chain + 1) / $count)} {
      lappend chains [order_band $band]
      set band {}
      incr chain
    }
  }
  if {[llength $band]} {
    lappend chains [order_band $band]
  }
  return $chains
}

proc order_band {band} {
  set half [expr {[llength $band] / 2}]
  set band [lsort -real -index 1 $band]
  set lower [lsort -real -index 0 [lrange $band 0 [expr {$half - 1}]]]
  set upper [lsort -real -decreasing -index 0 [lrange $band $half end]]
  set flops {}
  foreach unit [concat $lower $upper] {
    lappend flops {*}[lindex $unit 2]
  }
  return $flops
}

set chains [concat [make_chains [dict get $units core_clk] $scan_chains_core] \
                   [make_chains [dict get $units ring_clk] $scan_chains_ring]]

# Stitch: scan_in drives the first SI, each QN the next SI, and the last QN
# reaches scan_out through the port buffer that the tied-off output had
set tie_nets [dict create]
set index 0
foreach chain $chains {
  set in_net [[$block findBTerm "scan_in\[$index\]"] getNet]
  [[lindex $chain 0] findITerm SI] connect $in_net
  for {set i 1} {$i < [llength $chain]} {incr i} {
    set previous [[[lindex $chain [expr {$i - 1}]] findITerm QN] getNet]
    [[lindex $chain $i] findITerm SI] connect $previous
  }
  set last [[[lindex $chain end] findITerm QN] getNet]
  set out_net [[$block findBTerm "scan_out\[$index\]"] getNet]
  set driver [output_driver $out_net]
  set input [[$driver getInst] findITerm A]
  if {$input eq "NULL"} {
    # tied straight to the port: a buffer takes the tie cell's place
    set tie [$driver getInst]
    $driver disconnect
    odb::dbInst_destroy $tie
    set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] scan_out_buffer_$index]
    lassign [[lindex $chain end] getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set input [$buffer findITerm A]
    [$buffer findITerm Y] connect $out_net
  } else {
    dict set tie_nets [[$input getNet] getName] 1
    $input disconnect
  }
  $input connect $last
  incr index
}

# Tie cells that only the scan outputs read
foreach name [dict keys $tie_nets] {
  set net [$block findNet $name]
  if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    odb::dbInst_destroy [[lindex [$net getITerms] 0] getInst]
    odb::dbNet_destroy $net
  }
}
global_connect

set file [open $reports_dir/scan_chains.rpt w]
puts $file "scan flops $flops"
set index 0
foreach chain $chains {
  set clock [expr {$index < $scan_chains_core ? "core_clk" : "ring_clk"}]
  puts $file [format "chain %2d %-8s %5d flops  first %s  last %s" $index $clock [llength $chain] \
    [[lindex $chain 0] getName] [[lindex $chain end] getName]]
  incr index
}
close $file
puts "scan_stitch: [llength $chains] chains over $flops scan flops"

save_checkpoint 3_3_scan_stitch
