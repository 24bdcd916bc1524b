# polar_dec final views
source $::env(FLOW_DIR)/common.tcl
open_checkpoint 5_3_eco 1 1

filler_placement $fill_cells
global_connect
check_placement -verbose

estimate_parasitics -global_routing
report_stage finish

# Sign-off takes the DEF; the GDS merge (flow/merge_gds.py) reads it too
save_checkpoint 6_final
write_def $results_dir/6_final.def
write_verilog $results_dir/6_final.v
