# polar_dec fixed base: database and netlist of the spliced layout
source $::env(FLOW_DIR)/settings.tcl
set results_dir $::env(RESULTS_DIR)

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $results_dir/6_final.def
write_db $results_dir/6_final.odb
write_verilog $results_dir/6_final.v
