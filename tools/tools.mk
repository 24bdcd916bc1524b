# Command lines of the team's tools, included by the Makefile

# Synthesis (gatesyn), from the script beside this file. read_sdc only warns
# where a command of the constraints fails (SDC-002), so every run keeps a run
# record, with which gatesyn ends such a run with exit code 2.
SYNTH_SCRIPT := $(TOOLS_DIR)/synth.tcl
SYNTH = gatesyn --run-record $(REPORTS)/synth.run.json $(SYNTH_SCRIPT)

# Place and route (laypnr), one flow script a call
PNR = laypnr -exit

# Commands of the place-and-route tool that OpenROAD lacks, sourced by the
# flow's run_hook where present
export FLOW_HOOKS := $(TOOLS_DIR)/hooks
FLOW_HOOK_FILES := $(wildcard $(TOOLS_DIR)/hooks/*.tcl)

# Simulation (Poppy), four-state
SIM = poppy sim
