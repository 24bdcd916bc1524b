# Survivor-slot test: dec_core on codewords where survivor 3 of an information
# leaf has the metric 4087, the value that bit 3 of INVALID inverted would take
ROOT       := $(abspath ../../..)
RTL_DIR    ?= $(ROOT)/rtl
BUILD_ROOT ?= $(ROOT)/build
BUILD      := $(BUILD_ROOT)/unit_survivor
CASES      := $(ROOT)/tests/cases/unit_survivor
BENCH      := $(ROOT)/tests/unit/dec_core/tb_dec_core.sv

CORE_RTL := $(addprefix $(RTL_DIR)/,polar_pkg.sv clock_gate.sv mem_rf32x46.sv fg_unit.sv path_slice.sv \
  fg_array.sv llr_xbar.sv psum.sv survivor.sv tree_ctrl.sv leaf_unit.sv sort_ce.sv sort_select.sv \
  sort_level.sv sorter.sv)
MODELS := $(ROOT)/macros/fakeregfile_32x46.v $(ROOT)/tests/models/ICGx1_ASAP7_75t_R.v

LIST_SIZES ?= 4 5
VERILATOR  ?= verilator
SEED       ?= 1
PYTHON     ?= $(ROOT)/build/venv/bin/python

VFLAGS := --binary --timing --assert -j 4 -Wno-fatal -Wno-UNUSEDPARAM -Wno-UNUSEDSIGNAL --x-initial unique
RUN    := +cases=$(CASES) +gaps=30 +verilator+seed+$(SEED) +verilator+rand+reset+2

.PHONY: test mutant cases clean

test: $(foreach size,$(LIST_SIZES),$(BUILD)/L$(size)/Vtb_dec_core)
	for size in $(LIST_SIZES); do \
	  $(BUILD)/L$$size/Vtb_dec_core $(RUN) || exit 1; \
	done

$(BUILD)/L%/Vtb_dec_core: $(CORE_RTL) $(RTL_DIR)/dec_core.sv $(BENCH)
	mkdir -p $(BUILD)/L$*
	$(VERILATOR) $(VFLAGS) -GLIST_SIZE=$* --top-module tb_dec_core -Mdir $(BUILD)/L$* \
	  $(CORE_RTL) $(RTL_DIR)/dec_core.sv $(MODELS) $(BENCH) > $(BUILD)/L$*/build.log

# The same runs on a copy of dec_core whose survivor 3 compares against 4087
# in place of 4095. Every size must fail.
MUTANT := $(BUILD)/mutant

$(MUTANT)/dec_core.sv: $(RTL_DIR)/dec_core.sv
	mkdir -p $(MUTANT)
	sed 's/survivor_valid\[p\] = sort_metric\[p\*METRIC_W +: METRIC_W\] != INVALID;/survivor_valid[p] = sort_metric[p*METRIC_W +: METRIC_W] != (p == 3 ? INVALID ^ METRIC_W'"'"'(8) : INVALID);/' $< > $@
	grep -q "p == 3 ? INVALID ^" $@ || { echo "FAIL: the survivor_valid line was not found in dec_core"; rm $@; exit 1; }

$(MUTANT)/L%/Vtb_dec_core: $(CORE_RTL) $(MUTANT)/dec_core.sv $(BENCH)
	mkdir -p $(MUTANT)/L$*
	$(VERILATOR) $(VFLAGS) -GLIST_SIZE=$* --top-module tb_dec_core -Mdir $(MUTANT)/L$* \
	  $(CORE_RTL) $(MUTANT)/dec_core.sv $(MODELS) $(BENCH) > $(MUTANT)/L$*/build.log

mutant: $(foreach size,$(LIST_SIZES),$(MUTANT)/L$(size)/Vtb_dec_core)
	for size in $(LIST_SIZES); do \
	  if $(MUTANT)/L$$size/Vtb_dec_core $(RUN) > $(MUTANT)/L$$size/run.log 2>&1; then \
	    echo "FAIL: LIST_SIZE $$size passes with survivor 3 compared against 4087"; exit 1; \
	  fi; \
	  echo "PASS: LIST_SIZE $$size fails with survivor 3 compared against 4087:"; \
	  grep -m 1 "%Error" $(MUTANT)/L$$size/run.log; \
	done

cases:
	$(PYTHON) $(CASES)/generate.py

clean:
	rm -rf $(BUILD)
