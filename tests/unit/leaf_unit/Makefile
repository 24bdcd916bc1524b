# Leaf unit test
ROOT       := $(abspath ../../..)
RTL_DIR    ?= $(ROOT)/rtl
BUILD_ROOT ?= $(ROOT)/build
BUILD      := $(BUILD_ROOT)/unit_test/leaf_unit
CASES      := $(ROOT)/tests/cases/unit_leaf_unit

RTL := $(addprefix $(RTL_DIR)/,polar_pkg.sv leaf_unit.sv)

VERILATOR ?= verilator
SEED      ?= 1

.PHONY: test cases clean

test: $(BUILD)/Vtb_leaf_unit
	$(BUILD)/Vtb_leaf_unit +cases=$(CASES) +verilator+seed+$(SEED)

$(BUILD)/Vtb_leaf_unit: $(RTL) tb_leaf_unit.sv
	mkdir -p $(BUILD)
	$(VERILATOR) --binary --timing -j 4 -Wno-fatal -Wno-UNUSEDPARAM \
	  --top-module tb_leaf_unit -Mdir $(BUILD) $(RTL) tb_leaf_unit.sv >$(BUILD)/build.log

cases:
	python3 $(CASES)/generate.py

clean:
	rm -rf $(BUILD)
