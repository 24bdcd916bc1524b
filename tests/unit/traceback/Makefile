# Traceback and output formatter unit test at every list size
ROOT       := $(abspath ../../..)
RTL_DIR    ?= $(ROOT)/rtl
BUILD_ROOT ?= $(ROOT)/build
TOOLS_DIR  := $(ROOT)/tools
BUILD      ?= $(BUILD_ROOT)/unit_test/traceback
CASES      ?= $(ROOT)/tests/cases/unit_traceback

include $(TOOLS_DIR)/tools.mk
include $(TOOLS_DIR)/units.mk

TRACEBACK_RTL := $(addprefix $(RTL_DIR)/,polar_pkg.sv mem_sp128x64.sv interleaver_table.sv crc_syndrome.sv traceback.sv)
RTL := $(TRACEBACK_RTL) $(RTL_DIR)/out_fmt.sv
MACROS := $(ROOT)/macros/fakeram7_128x64.v

LIST_SIZES ?= 4 5 6 7 8
VERILATOR  ?= verilator
SEED       ?= 1

.PHONY: test test-negative unused-parent-negative out-last-negative four_state synth cases clean

test: $(foreach size,$(LIST_SIZES),$(BUILD)/L$(size)/Vtb_traceback)
	for size in $(LIST_SIZES); do \
	  $(BUILD)/L$$size/Vtb_traceback +vectors=$(CASES)/vectors_L$$size.txt +verilator+seed+$(SEED) +verilator+rand+reset+2 \
	    || exit 1; \
	done

$(BUILD)/L%/Vtb_traceback: $(RTL) $(MACROS) tb_traceback.sv
	mkdir -p $(BUILD)/L$*
	$(VERILATOR) --binary --timing --assert -j 4 -Wno-fatal -Wno-UNUSEDPARAM --x-initial unique \
	  -GLIST_SIZE=$* --top-module tb_traceback -Mdir $(BUILD)/L$* $(RTL) $(MACROS) tb_traceback.sv >$(BUILD)/L$*/build.log

# Each check must fail on a broken input: a parent code above the list, and
# an out_fmt whose out_last loads word_last with no word
test-negative: unused-parent-negative out-last-negative

NEGATIVE := $(BUILD)/negative

unused-parent-negative: $(BUILD)/L5/Vtb_traceback
	mkdir -p $(NEGATIVE)
	python3 unused_parent.py $(CASES)/vectors_L5.txt $(NEGATIVE)/vectors_L5.txt 5
	$(BUILD)/L5/Vtb_traceback +vectors=$(NEGATIVE)/vectors_L5.txt +verilator+seed+$(SEED) +verilator+rand+reset+2 \
	  > $(NEGATIVE)/unused_parent.log 2>&1; \
	  status=$$?; grep -m 1 "Assertion failed.*g_slot_check" $(NEGATIVE)/unused_parent.log \
	  && test $$status -ne 0 && echo "PASS: unused parent code caught (exit $$status)" \
	  || { echo "FAIL: unused parent code not caught (exit $$status)"; exit 1; }

out-last-negative:
	mkdir -p $(NEGATIVE)
	sed 's/out_last <= skid_valid ? skid_last : push \&\& word_last;/out_last <= skid_valid ? skid_last : word_last;/' \
	  $(RTL_DIR)/out_fmt.sv > $(NEGATIVE)/out_fmt.sv
	! cmp -s $(RTL_DIR)/out_fmt.sv $(NEGATIVE)/out_fmt.sv || { echo "FAIL: out_fmt.sv not changed"; exit 1; }
	cd $(NEGATIVE) && $(call sim_unit,$(TRACEBACK_RTL) $(NEGATIVE)/out_fmt.sv $(MACROS) $(CURDIR)/tb_traceback.sv,tb_traceback,LIST_SIZE=4,+vectors=$(CASES)/vectors_L4.txt) \
	  > $(NEGATIVE)/out_last.log 2>&1; \
	  status=$$?; grep -m 1 "out_last unknown after reset" $(NEGATIVE)/out_last.log \
	  && test $$status -ne 0 && echo "PASS: unknown out_last caught (exit $$status)" \
	  || { echo "FAIL: unknown out_last not caught (exit $$status)"; exit 1; }

# the same testbench in four states, from an unknown start state
four_state:
	mkdir -p $(BUILD)/four_state
	cd $(BUILD)/four_state && for size in $(LIST_SIZES); do \
	  $(call sim_unit,$(RTL) $(MACROS) $(CURDIR)/tb_traceback.sv,tb_traceback,LIST_SIZE=$$size,+vectors=$(CASES)/vectors_L$$size.txt) || exit 1; \
	done

synth:
	$(call synth_unit,traceback,$(TRACEBACK_RTL))
	$(call synth_unit,out_fmt,$(RTL_DIR)/polar_pkg.sv $(RTL_DIR)/out_fmt.sv)

cases:
	python3 $(CASES)/generate.py

clean:
	rm -rf $(BUILD)
