# Scan chains of a routed DEF with its SCANCHAINS section, as OpenROAD's DEF reader takes them
source $::env(FLOW_DIR)/settings.tcl

read_lef $tech_lef
foreach lef [lsort [glob $lef_dir/asap7sc7p5t_28_*_1x_*.lef]] {
  read_lef $lef
}
foreach lef $macro_lefs {
  read_lef $lef
}
read_def $::env(SCAN_DEF_LAYOUT)
set block [ord::get_db_block]

# One line for each ordered list, then its flops in order
set out [open $::env(SCAN_DEF_DUMP) w]
set lists 0
foreach chain [[$block getDft] getScanChains] {
  foreach partition [$chain getScanPartitions] {
    foreach list [$partition getScanLists] {
      set names {}
      foreach scan_inst [$list getScanInsts] {
        lappend names [[$scan_inst getInst] getName]
      }
      puts $out "chain [$chain getName] [$partition getName] [llength $names]"
      foreach name $names {
        puts $out "flop $name"
      }
      incr lists
    }
  }
}
close $out
puts "read_scan_def: $lists ordered lists"
