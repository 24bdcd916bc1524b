# Unit tests
# RTL_DIR and BUILD_ROOT run them on another copy of the RTL, in build folders
# of its own
ROOT       := $(abspath ../..)
RTL_DIR    ?= $(ROOT)/rtl
BUILD_ROOT ?= $(ROOT)/build

.PHONY: test cases clean lint lint-negative negative

UNITS := leaf_unit sorter fg_unit dec_core survivor ingest traceback ring

test: lint
	for unit in $(UNITS); do $(MAKE) -C $$unit test || exit 1; done
	$(MAKE) negative

cases:
	for unit in leaf_unit sorter dec_core traceback; do $(MAKE) -C $$unit cases || exit 1; done

clean:
	for unit in $(UNITS); do $(MAKE) -C $$unit clean || exit 1; done
	rm -rf $(LINT_DIR)

# Lint of the whole block at every list size. Any width or select-range
# warning fails it, and so does a Verilator run that does not finish.
VERILATOR  ?= verilator
LIST_SIZES ?= 4 5 6 7 8
LINT_DIR   ?= $(BUILD_ROOT)/unit_test/lint
LINT_RTL   := $(shell cd $(ROOT) && python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
LINT_FILES := $(patsubst $(ROOT)/rtl/%,$(RTL_DIR)/%,$(addprefix $(ROOT)/,$(LINT_RTL))) \
              $(wildcard $(ROOT)/macros/*.v) $(ROOT)/tests/models/ICGx1_ASAP7_75t_R.v
LINT_FINDINGS := %Warning-(WIDTH[A-Z]*|SELRANGE)

# $(call lint_run,TOP,LIST_SIZE,FILES,LOG)
lint_run = $(VERILATOR) --lint-only -Wall -Wno-fatal -GLIST_SIZE=$(2) --top-module $(1) $(3) > $(4) 2>&1

lint:
	mkdir -p $(LINT_DIR)
	test -n "$(LINT_RTL)" || { echo "no RTL files read from design.json"; exit 1; }
	for size in $(LIST_SIZES); do \
	  $(call lint_run,polar_dec,$$size,$(LINT_FILES),$(LINT_DIR)/L$$size.log) \
	    || { echo "FAIL: lint at L=$$size did not finish"; tail -5 $(LINT_DIR)/L$$size.log; exit 1; }; \
	  if grep -E "$(LINT_FINDINGS)" $(LINT_DIR)/L$$size.log; then echo "FAIL: lint at L=$$size"; exit 1; fi; \
	  echo "lint L=$$size: no width or select-range warning"; \
	done

# Checks on broken inputs, each of which must fail
negative: lint-negative
	$(MAKE) -C dec_core unused-parent-negative
	$(MAKE) -C traceback test-negative

# The lint on a module with one width and one select-range fault
lint-negative:
	mkdir -p $(LINT_DIR)
	$(call lint_run,lint_bad,5,$(ROOT)/tests/cases/unit_dec_core/lint_bad.sv,$(LINT_DIR)/bad.log) \
	  || { echo "FAIL: lint of the bad input did not finish"; exit 1; }
	grep -qE "%Warning-WIDTH[A-Z]*: .*lint_bad.sv" $(LINT_DIR)/bad.log && grep -qE "%Warning-SELRANGE: .*lint_bad.sv" $(LINT_DIR)/bad.log \
	  && echo "PASS: lint caught the width and the select-range fault" \
	  || { echo "FAIL: lint missed a fault of the bad input"; exit 1; }
