# Sorter unit test at every list size
ROOT       := $(abspath ../../..)
RTL_DIR    ?= $(ROOT)/rtl
BUILD_ROOT ?= $(ROOT)/build
BUILD      ?= $(BUILD_ROOT)/unit_test/sorter
CASES      := $(ROOT)/tests/cases/unit_sorter

RTL := $(addprefix $(RTL_DIR)/,polar_pkg.sv sort_ce.sv sort_select.sv sort_level.sv sorter.sv)

VERILATOR ?= verilator
PYTHON    ?= python3
SEED      ?= 1
SIZES     := 4 5 6 7 8
PADDED    := 5 6 7

VERILATE = $(VERILATOR) --binary --timing -j 4 -Wno-fatal -Wno-UNUSEDPARAM --top-module tb_sorter

.PHONY: test test-negative cases clean

# Every size runs, and the target fails if any of them did
test: $(foreach size,$(SIZES),$(BUILD)/L$(size)/Vtb_sorter)
	@failed=""; \
	for size in $(SIZES); do \
	  $(BUILD)/L$$size/Vtb_sorter +cases=$(CASES)/l$$size +verilator+seed+$(SEED) || failed="$$failed $$size"; \
	done; \
	test -z "$$failed" || { echo "sorter unit test failed at LIST_SIZE$$failed"; exit 1; }

$(BUILD)/L%/Vtb_sorter: $(RTL) tb_sorter.sv
	mkdir -p $(BUILD)/L$*
	$(VERILATE) -GLIST_SIZE=$* -Mdir $(BUILD)/L$* $(RTL) tb_sorter.sv >$(BUILD)/L$*/build.log

# Negative tests
# The generator's check must reject a fixed final select, the testbench must
# report a vector whose expected metric was changed, and a sorter whose last
# select keeps wires 0 to L-1 must fail the vectors of every padded size.
MUTANT_RTL := $(filter-out %/sorter.sv,$(RTL)) $(BUILD)/fixed_select/sorter.sv

$(BUILD)/fixed_select/sorter.sv: $(RTL_DIR)/sorter.sv
	mkdir -p $(@D)
	sed 's/return 2 \* P - L;/return P;/' $< >$@
	@! cmp -s $< $@ || { echo "the last select distance was not found in sorter.sv"; rm -f $@; exit 1; }

$(BUILD)/fixed_select/L%/Vtb_sorter: $(MUTANT_RTL) tb_sorter.sv
	mkdir -p $(@D)
	$(VERILATE) -GLIST_SIZE=$* -Mdir $(@D) $(MUTANT_RTL) tb_sorter.sv >$(@D)/build.log

test-negative: $(BUILD)/L5/Vtb_sorter $(foreach size,$(PADDED),$(BUILD)/fixed_select/L$(size)/Vtb_sorter)
	$(PYTHON) $(CASES)/generate.py --negative
	mkdir -p $(BUILD)/changed
	cp $(CASES)/l5/count.hex $(CASES)/l5/stimulus.hex $(BUILD)/changed/
	awk 'NR == 7 { last = substr($$0, length($$0)); $$0 = substr($$0, 1, length($$0) - 1) (last == "0" ? "1" : "0") } 1' \
	  $(CASES)/l5/expected.hex >$(BUILD)/changed/expected.hex
	! $(BUILD)/L5/Vtb_sorter +cases=$(BUILD)/changed +verilator+seed+$(SEED) >$(BUILD)/changed/run.log 2>&1
	grep -q "vector 6: got" $(BUILD)/changed/run.log
	@for size in $(PADDED); do \
	  if $(BUILD)/fixed_select/L$$size/Vtb_sorter +cases=$(CASES)/l$$size +verilator+seed+$(SEED) \
	       >$(BUILD)/fixed_select/L$$size/run.log 2>&1; then \
	    echo "the fixed select passed at LIST_SIZE $$size"; exit 1; \
	  fi; \
	  grep -q "expected" $(BUILD)/fixed_select/L$$size/run.log || { echo "no mismatch reported at LIST_SIZE $$size"; exit 1; }; \
	  echo "fixed select failed at LIST_SIZE $$size: $$(grep -m 1 expected $(BUILD)/fixed_select/L$$size/run.log)"; \
	done

cases:
	$(PYTHON) $(CASES)/generate.py

clean:
	rm -rf $(BUILD)
