# polar_dec metal-only ECO: the final DEF read back, with the changed nets'
# pins and layers checked
source $::env(FLOW_DIR)/eco_common.tcl
read_layout $::env(ECO_DEF)
set block [ord::get_db_block]
lassign [eco_layer_names] eco_metals eco_cuts
set failures 0

proc verdict {ok text} {
  puts "[expr {$ok ? "PASS" : "FAIL"}] $text"
  if {!$ok} {
    incr ::failures
  }
}

puts "read back: [llength [$block getInsts]] instances, [llength [$block getNets]] nets"
set names [read_net_list $::env(ECO_NETS)]
verdict [expr {[llength $names] > 0}] "[llength $names] changed nets listed"

set total_open 0
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    verdict 0 "$name: not in the DEF"
    continue
  }
  set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  lassign [net_opens $net] open_pins loose
  incr total_open [llength $open_pins]
  set outside [lmap layer [dict keys [net_layer_use $net]] {
    expr {$layer in $eco_metals || $layer in $eco_cuts ? [continue] : $layer}
  }]
  verdict [expr {![llength $open_pins] && !$loose && ![llength $outside]}] \
    "$name: $pins pins, [llength $open_pins] unconnected, $loose loose pieces, layers outside [join [concat $eco_metals $eco_cuts] /]: [expr {[llength $outside] ? $outside : "none"}]"
}
puts "unconnected pins of the changed nets: $total_open"
puts "eco_check: $failures failed"
if {$failures} {
  exit 1
}
