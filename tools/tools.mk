# Command lines of the team's tools, included by the Makefile

# Synthesis (gatesyn), from the script beside this file
SYNTH_SCRIPT := $(TOOLS_DIR)/synth.tcl
SYNTH = gatesyn $(SYNTH_SCRIPT)

# Place and route (laypnr), one flow script a call
PNR = laypnr -exit

# Commands of the place-and-route tool that OpenROAD lacks, sourced by the
# flow's run_hook where present
export FLOW_HOOKS := $(TOOLS_DIR)/hooks
FLOW_HOOK_FILES := $(wildcard $(TOOLS_DIR)/hooks/*.tcl)

# Simulation (Poppy), four-state
SIM = poppy sim
