# fg_unit unit test, exhaustive over the LLR range
ROOT       := $(abspath ../../..)
RTL_DIR    ?= $(ROOT)/rtl
BUILD_ROOT ?= $(ROOT)/build
BUILD      := $(BUILD_ROOT)/deccore/fg_unit

RTL := $(addprefix $(RTL_DIR)/,polar_pkg.sv fg_unit.sv)

VERILATOR ?= verilator

.PHONY: test clean

test: $(BUILD)/Vtb_fg_unit
	$(BUILD)/Vtb_fg_unit

$(BUILD)/Vtb_fg_unit: $(RTL) tb_fg_unit.sv
	mkdir -p $(BUILD)
	$(VERILATOR) --binary --timing -j 4 -Wno-fatal -Wno-UNUSEDPARAM \
	  --top-module tb_fg_unit -Mdir $(BUILD) $(RTL) tb_fg_unit.sv >$(BUILD)/build.log

clean:
	rm -rf $(BUILD)
