# polar_dec metal-only ECO: routing of the changed nets around the held wiring
source $::env(FLOW_DIR)/eco_common.tcl
set started [clock milliseconds]
set step_start $started
set timings {}
set failures {}

proc step_done {name} {
  set now [clock milliseconds]
  lappend ::timings $name [expr {($now - $::step_start) / 1000.0}]
  set ::step_start $now
}

proc fail {text} {
  lappend ::failures $text
  puts "FAIL $text"
}

proc write_report {} {
  set file [open $::env(ECO_REPORT) w]
  puts $file [join $::report_lines \n]
  puts $file "\nstep                seconds"
  foreach {name seconds} $::timings {
    puts $file [format "%-18s %8.1f" $name $seconds]
  }
  puts $file [format "%-18s %8.1f" total [expr {([clock milliseconds] - $::started) / 1000.0}]]
  puts $file ""
  foreach text $::failures {
    puts $file "FAIL $text"
  }
  puts $file [expr {[llength $::failures] ? "eco_route: FAIL" : "eco_route: PASS"}]
  close $file
}

proc stop_if_failed {} {
  if {[llength $::failures]} {
    write_report
    exit 1
  }
}

set report_lines [list "eco_route: $::env(ECO_DEF_IN)"]
read_layout $::env(ECO_DEF_IN)
set block [ord::get_db_block]
lassign [eco_layer_names] eco_metals eco_cuts
step_done read

# Changed nets lose their old wiring
set eco_nets [dict create]
set old_layers [dict create]
foreach name [read_net_list $::env(ECO_NETS)] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    fail "$name: no such net in the DEF"
    continue
  }
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    fail "$name: a supply or special net"
    continue
  }
  dict set eco_nets $name $net
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set layers [lsort [dict keys [net_layer_use $net]]]
  dict set old_layers $name $layers
  set outside [lmap layer $layers { expr {$layer in $eco_metals || $layer in $eco_cuts ? [continue] : $layer} }]
  if {[llength $outside]} {
    fail "$name: its old wiring on $outside would come off, outside $eco_metals and $eco_cuts"
  }
  odb::dbWire_destroy $wire
}
if {![dict size $eco_nets]} {
  fail "no net to route"
}
stop_if_failed

# Every other net is held as special wiring, which the routers take as
# fixed shapes. Special boxes must not be of shape type NONE, because the
# detailed router extends those by half a width at both ends.
set held 0
set held_shapes 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $eco_nets [$net getName]]} {
    continue
  }
  incr held
  set wire [$net getWire]
  $net setSpecial
  if {$wire eq "NULL"} {
    continue
  }
  set swire [odb::dbSWire_create $net ROUTED]
  foreach shape [wire_shapes $wire] {
    incr held_shapes
    if {[lindex $shape 0] eq "via"} {
      lassign $shape kind via x y
      odb::dbSBox_create $swire $via $x $y COREWIRE
    } else {
      lassign $shape kind layer x1 y1 x2 y2
      odb::dbSBox_create $swire $layer $x1 $y1 $x2 $y2 COREWIRE
    }
  }
  odb::dbWire_destroy $wire
}
lappend report_lines "held: $held nets with $held_shapes shapes as special wiring"
step_done hold

set_routing_layers -signal $eco_layers -clock $eco_layers
global_route -allow_congestion -verbose
step_done "global route"

# Vias on the cell pins must keep their pads inside the pin shapes, because
# a pad that sticks out changes M1. Without this the router put some V1 vias
# on the edge of their pins.
set pin_layer [[[[ord::get_db_tech] findLayer [lindex $eco_cuts 0]] getLowerLayer] getName]
set drc_report [file rootname $::env(ECO_REPORT)]_drc.rpt
detailed_route -output_drc $drc_report -verbose 1 -via_in_pin_bottom_layer $pin_layer -via_in_pin_top_layer $pin_layer
step_done "detailed route"

# Router violations, opens and layers of the changed nets
set violations 0
if {![file exists $drc_report]} {
  fail "the router wrote no violation report $drc_report"
} else {
  set handle [open $drc_report]
  set violations [regexp -all -line {^\s*violation type:} [read $handle]]
  close $handle
}
lappend report_lines "router violations: $violations"
if {$violations} {
  fail "$violations router violations, listed in $drc_report"
}

lappend report_lines "" [format "%-24s %5s %10s  %-48s %s" net pins length "layers (um) and vias" "old layers"]
dict for {name net} $eco_nets {
  set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  set use [net_layer_use $net]
  set length 0.0
  set text {}
  dict for {layer value} [lsort -stride 2 -index 0 $use] {
    if {[string is integer $value]} {
      lappend text "$layer $value"
    } else {
      lappend text [format "%s %.2f" $layer $value]
      set length [expr {$length + $value}]
    }
  }
  set old [expr {[dict exists $old_layers $name] ? [dict get $old_layers $name] : "none"}]
  lappend report_lines [format "%-24s %5d %10.2f  %-48s %s" $name $pins $length [join $text ", "] $old]

  foreach layer [dict keys $use] {
    if {$layer ni $eco_metals && $layer ni $eco_cuts} {
      fail "$name: wiring on $layer, outside $eco_metals and $eco_cuts"
    }
  }
  lassign [net_opens $net] open_pins loose
  if {[llength $open_pins]} {
    fail "$name: [llength $open_pins] of $pins pins not joined to the rest: [lrange $open_pins 0 4]"
  }
  if {$loose} {
    fail "$name: $loose wire pieces reach no pin"
  }
}
step_done check

# Only the changed nets go out, with the cells and pins around them
foreach net [$block getNets] {
  if {![dict exists $eco_nets [$net getName]]} {
    odb::dbNet_destroy $net
  }
}
write_def $::env(ECO_DEF_OUT)
step_done write

write_report
puts "eco_route: [dict size $eco_nets] nets, $violations violations, [llength $failures] failures"
if {[llength $failures]} {
  exit 1
}
