# polar_dec fixed base: the changed cones, built from spare cells on the base's routed database
source $::env(FLOW_DIR)/settings.tcl
set results_dir $::env(RESULTS_DIR)
set reports_dir $::env(REPORTS_DIR)

read_db $::env(BASE_RESULTS_DIR)/6_final.odb
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Edit list
set gates {}
set drives {}
set rewires {}
set expects {}
proc gate {name type args} {
  dict set ::gates $name [list $type $args]
}
proc drive {register name} {
  lappend ::drives $register $name
}
proc rewire {register pin name} {
  lappend ::rewires [list $register $pin $name]
}
proc expect {register master pin input} {
  lappend ::expects [list $register $master $pin $input]
}
source $::env(MECO_EDITS)

# Registers by name, without the cell kind that synthesis appends
array set registers {}
foreach inst [$block getInsts] {
  if {[regsub {\$[^.]*$} [string map {\\ ""} [$inst getName]] {} name]} {
    set registers($name) $inst
  }
}
proc register {name} {
  if {![info exists ::registers($name)]} {
    error "meco_edit: no register $name"
  }
  return $::registers($name)
}

# The registers of the list must be exactly those whose next state changed
set changed {}
set file [open $::env(CHANGED_REGISTERS)]
foreach line [split [read $file] \n] {
  if {[string trim $line] ne ""} {
    lappend changed [string trim $line]
  }
}
close $file
set driven [dict keys $drives]
foreach edit $rewires {
  lappend driven [lindex $edit 0]
}
set driven [lsort -unique $driven]
if {$driven ne [lsort $changed]} {
  error "meco_edit: the list drives {$driven}, the changed registers are {[lsort $changed]}"
}

# Gate pins by type
set pin_order {INV {A} BUF {A} NAND2 {A B} NOR2 {A B} AOI22 {A1 A2 B1 B2} OAI22 {A1 A2 B1 B2}}

# The cell that drives a register's data input
proc data_driver {register} {
  foreach iterm [[[[register $register] findITerm D] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "meco_edit: nothing drives the data input of $register"
}

# Each gate serves the first register that its output reaches
set serves {}
set targets $drives
foreach edit $rewires {
  lappend targets [lindex $edit 0] [lindex $edit 2]
}
foreach {register name} $targets {
  set queue [list $name]
  while {[llength $queue]} {
    set current [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $serves $current]} {
      continue
    }
    dict set serves $current $register
    lassign [dict get $gates $current] type inputs
    foreach input $inputs {
      if {[lindex $input 0] eq "gate"} {
        lappend queue [lindex $input 1]
      }
    }
  }
}
dict for {name spec} $gates {
  if {![dict exists $serves $name]} {
    error "meco_edit: gate $name drives no register"
  }
}

# Free spares of each type
set free {}
foreach inst [$block getInsts] {
  set inst_name [$inst getName]
  if {![string match ${spare_prefix}* $inst_name] || [string match *_flop $inst_name] || [string match *_tie_* $inst_name]} {
    continue
  }
  set type [regsub {x[0-9]+_ASAP7_75t_.*$} [[$inst getMaster] getName] ""]
  dict lappend free $type $inst
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

# The nearest free spare of its type to the register that the gate serves
set chosen {}
dict for {name spec} $gates {
  lassign $spec type inputs
  lassign [centre [register [dict get $serves $name]]] x y
  set best ""
  set best_distance 0
  foreach inst [dict get $free $type] {
    lassign [centre $inst] sx sy
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "meco_edit: no free $type spare left for $name"
  }
  dict set free $type [lsearch -all -inline -not -exact [dict get $free $type] $best]
  dict set chosen $name $best
}

# Nets of the inputs, before any edit
proc input_net {input} {
  switch -- [lindex $input 0] {
    qn { return [[[register [lindex $input 1]] findITerm QN] getNet] }
    d { return [[[register [lindex $input 1]] findITerm D] getNet] }
    driver { return [[[data_driver [lindex $input 1]] findITerm [lindex $input 2]] getNet] }
  }
  error "meco_edit: input $input"
}

# The cells that the list expects to find
foreach edit $expects {
  lassign $edit register master pin input
  set cell [data_driver $register]
  if {![string match $master [[$cell getMaster] getName]]} {
    error "meco_edit: the data input of $register is driven by [[$cell getMaster] getName], not $master"
  }
  if {[[$cell findITerm $pin] getNet] ne [input_net $input]} {
    error "meco_edit: pin $pin of [$cell getName] is not on $input"
  }
}
proc cluster_tie {inst level} {
  regexp "^(${::spare_prefix}\[0-9\]+)_" [$inst getName] -> cluster
  return [$::block findNet ${cluster}_$level]
}

set touched {}
proc touch {net} {
  dict set ::touched [$net getName] 1
}
set outputs {}
dict for {name inst} $chosen {
  set net [odb::dbNet_create $block meco_$name]
  dict set outputs $name $net
}
set resolved {}
dict for {name spec} $gates {
  lassign $spec type inputs
  set inst [dict get $chosen $name]
  set nets {}
  foreach input $inputs {
    switch -- [lindex $input 0] {
      gate { set net [dict get $outputs [lindex $input 1]] }
      low - high { set net [cluster_tie $inst $input] }
      default { set net [input_net $input] }
    }
    if {$net eq "NULL"} {
      error "meco_edit: input $input of $name has no net"
    }
    lappend nets $net
  }
  if {[llength $nets] != [llength [dict get $pin_order $type]]} {
    error "meco_edit: $name takes [llength [dict get $pin_order $type]] inputs"
  }
  dict set resolved $name $nets
}

# Edits: a used spare leaves its ties, takes its inputs and drives its net
set change_list [open $reports_dir/meco_changes.rpt w]
puts $change_list "gate          spare                 at_um              serves"
dict for {name inst} $chosen {
  lassign [dict get $gates $name] type
  $inst setDoNotTouch 0
  foreach pin [dict get $pin_order $type] net [dict get $resolved $name] {
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
      $old setDoNotTouch 0
      touch $old
      $iterm disconnect
    }
    $net setDoNotTouch 0
    $iterm connect $net
    touch $net
  }
  [$inst findITerm Y] connect [dict get $outputs $name]
  touch [dict get $outputs $name]
  lassign [centre $inst] x y
  puts $change_list [format "%-13s %-21s %7.2f %7.2f    %s" $name [$inst getName] [expr {$x / $dbu}] [expr {$y / $dbu}] [dict get $serves $name]]
}
set pins {}
dict for {register name} $drives {
  lappend pins [[register $register] findITerm D] $name
}
foreach edit $rewires {
  lassign $edit register pin name
  lappend pins [[data_driver $register] findITerm $pin] $name
}
foreach {iterm name} $pins {
  touch [$iterm getNet]
  $iterm disconnect
  $iterm connect [dict get $outputs $name]
}

puts $change_list "\nnets changed [dict size $touched]"
set file [open $results_dir/meco_nets.txt w]
foreach net [lsort [dict keys $touched]] {
  puts $file $net
  puts $change_list "  $net"
}
close $file
close $change_list
puts "meco_edit: [dict size $chosen] spares used, [dict size $touched] nets changed"

write_def $results_dir/meco_edited.def
