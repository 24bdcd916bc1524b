# Unit runs with the team's tools, for the unit test Makefiles, after tools.mk

# Four-state simulation of a unit testbench (Poppy).
# $(call sim_unit,FILES,TOP,PARAMETERS,PLUSARGS)
sim_unit = $(SIM) $(1) --top $(2) --seed $(SEED) $(foreach p,$(3),-G $(p)) $(4)

# Trial synthesis of one unit (gatesyn with synth.tcl) into $(ROOT)/build/unit_synth/UNIT.
# $(call synth_unit,UNIT,FILES)
synth_unit = mkdir -p $(ROOT)/build/unit_synth/$(1)/results $(ROOT)/build/unit_synth/$(1)/reports && \
  FLOW_DIR=$(ROOT)/flow FLOW_HOME=$(FLOW_HOME) THREADS=4 DESIGN_TOP=$(1) RTL_FILES="$(2)" \
  FUNC_SDC=$(ROOT)/constraints/units/$(1).sdc \
  RESULTS_DIR=$(ROOT)/build/unit_synth/$(1)/results REPORTS_DIR=$(ROOT)/build/unit_synth/$(1)/reports \
  gatesyn --run-record $(ROOT)/build/unit_synth/$(1)/reports/synth.run.json $(SYNTH_SCRIPT) > $(ROOT)/build/unit_synth/$(1)/synth.log 2>&1 && \
  grep -h "FLOW-040" $(ROOT)/build/unit_synth/$(1)/synth.log
