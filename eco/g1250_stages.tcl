# Setup slack of every core_clk endpoint of a placed checkpoint, with the
# flow's own parasitic estimates, for eco/g1250_stages.py
source $::env(FLOW_DIR)/common.tcl
open_checkpoint $::env(STAGES_CHECKPOINT)
estimate_parasitics -placement

report_checks -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
  -path_group core_clk -format end -digits 1 > $::env(STAGES_OUT)
