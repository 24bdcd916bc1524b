# Ingest unit test
ROOT       := $(abspath ../../..)
RTL_DIR    ?= $(ROOT)/rtl
BUILD_ROOT ?= $(ROOT)/build
TOOLS_DIR  := $(ROOT)/tools
BUILD      := $(BUILD_ROOT)/unit_test/ingest

include $(TOOLS_DIR)/tools.mk
include $(TOOLS_DIR)/units.mk

RTL := $(addprefix $(RTL_DIR)/,polar_pkg.sv mem_rf32x46.sv ingest.sv)
MACROS := $(ROOT)/macros/fakeregfile_32x46.v

VERILATOR ?= verilator
SEED      ?= 1

.PHONY: test four_state synth clean

test: $(BUILD)/Vtb_ingest
	$(BUILD)/Vtb_ingest +verilator+seed+$(SEED) +verilator+rand+reset+2

$(BUILD)/Vtb_ingest: $(RTL) $(MACROS) tb_ingest.sv
	mkdir -p $(BUILD)
	$(VERILATOR) --binary --timing --assert -j 4 -Wno-fatal -Wno-UNUSEDPARAM --x-initial unique \
	  --top-module tb_ingest -Mdir $(BUILD) $(RTL) $(MACROS) tb_ingest.sv >$(BUILD)/build.log

# the same testbench in four states, from an unknown start state
four_state:
	mkdir -p $(BUILD)/four_state
	cd $(BUILD)/four_state && $(call sim_unit,$(RTL) $(MACROS) $(CURDIR)/tb_ingest.sv,tb_ingest,,)

synth:
	$(call synth_unit,ingest,$(RTL))

clean:
	rm -rf $(BUILD)
