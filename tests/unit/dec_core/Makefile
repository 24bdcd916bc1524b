# dec_core unit test at every list size
ROOT       := $(abspath ../../..)
RTL_DIR    ?= $(ROOT)/rtl
BUILD_ROOT ?= $(ROOT)/build
TOOLS_DIR  := $(ROOT)/tools
BUILD      ?= $(BUILD_ROOT)/deccore
CASES      ?= $(ROOT)/tests/cases/unit_dec_core

include $(TOOLS_DIR)/tools.mk
include $(TOOLS_DIR)/units.mk

CORE_RTL := $(addprefix $(RTL_DIR)/,polar_pkg.sv clock_gate.sv mem_rf32x46.sv fg_unit.sv path_slice.sv \
  fg_array.sv llr_xbar.sv psum.sv survivor.sv tree_ctrl.sv leaf_unit.sv sort_ce.sv sort_select.sv \
  sort_level.sv sorter.sv dec_core.sv)
MODELS := $(ROOT)/macros/fakeregfile_32x46.v $(ROOT)/tests/models/ICGx1_ASAP7_75t_R.v
RTL    := $(CORE_RTL) $(MODELS)

LIST_SIZES ?= 4 5 6 7 8
VERILATOR  ?= verilator
SEED       ?= 1
GAPS       ?= 30

.PHONY: test unused-parent-negative four_state synth cases clean

test: $(foreach size,$(LIST_SIZES),$(BUILD)/L$(size)/Vtb_dec_core)
	for size in $(LIST_SIZES); do \
	  $(BUILD)/L$$size/Vtb_dec_core +cases=$(CASES) +gaps=$(GAPS) +resets=2 +verilator+seed+$(SEED) +verilator+rand+reset+2 \
	    || exit 1; \
	done

$(BUILD)/L%/Vtb_dec_core: $(RTL) tb_dec_core.sv
	mkdir -p $(BUILD)/L$*
	$(VERILATOR) --binary --timing --assert -j 4 -Wno-fatal -Wno-UNUSEDPARAM -Wno-UNUSEDSIGNAL --x-initial unique \
	  -GLIST_SIZE=$* --top-module tb_dec_core -Mdir $(BUILD)/L$* $(RTL) tb_dec_core.sv >$(BUILD)/L$*/build.log

# The parent check must catch a parent code above the list
NEGATIVE := $(BUILD)/negative

unused-parent-negative: $(BUILD)/L5/Vtb_dec_core
	mkdir -p $(NEGATIVE)
	$(BUILD)/L5/Vtb_dec_core +cases=$(CASES) +unused_parent +verilator+seed+$(SEED) +verilator+rand+reset+2 \
	  > $(NEGATIVE)/unused_parent.log 2>&1; \
	  status=$$?; grep -m 1 "Assertion failed in tb_dec_core.dut.g_parent_check" $(NEGATIVE)/unused_parent.log \
	  && test $$status -ne 0 && echo "PASS: unused parent code caught (exit $$status)" \
	  || { echo "FAIL: unused parent code not caught (exit $$status)"; exit 1; }

# the same testbench in four states, with two resets in mid-traffic
four_state:
	mkdir -p $(BUILD)/four_state
	cd $(BUILD)/four_state && for size in $(LIST_SIZES); do \
	  $(call sim_unit,$(RTL) $(CURDIR)/tb_dec_core.sv,tb_dec_core,LIST_SIZE=$$size,+cases=$(CASES) +resets=2) || exit 1; \
	done

synth:
	$(call synth_unit,dec_core,$(CORE_RTL))

cases:
	python3 $(CASES)/generate.py

clean:
	rm -rf $(foreach size,$(LIST_SIZES),$(BUILD)/L$(size)) $(BUILD)/four_state
