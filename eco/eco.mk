# Final revision: the base RTL with eco/dcrc.patch applied, in build/dcrc/rtl

DCRC_DIR   := build/dcrc
DCRC_FILES := eco/dcrc.f

.PHONY: dcrc-rtl dcrc-lint dcrc-bench dcrc-cycles dcrc-patch-test

dcrc-rtl:
	rm -rf $(DCRC_DIR)/rtl
	mkdir -p $(DCRC_DIR)
	cp -r rtl $(DCRC_DIR)/rtl
	patch -p1 --batch --forward --no-backup-if-mismatch -d $(DCRC_DIR) < eco/dcrc.patch \
	  || { echo "eco/dcrc.patch does not apply to rtl/"; exit 1; }
	@if find $(DCRC_DIR)/rtl -name '*.rej' | grep -q .; then echo "rejected hunks in $(DCRC_DIR)/rtl"; exit 1; fi
	@for file in $$(cat $(DCRC_FILES)); do test -f $$file || { echo "missing $$file"; exit 1; }; done

# Lint of the patched RTL at the smallest, the planned and the largest list size
dcrc-lint: dcrc-rtl
	for size in 4 5 8; do \
	  verilator --lint-only -Wall -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM -Wno-COMBDLY -GLIST_SIZE=$$size --top-module polar_dec \
	    -f $(DCRC_FILES) macros/*.v tests/models/ICGx1_ASAP7_75t_R.v || exit 1; \
	done

# The final revision's bench runs, after negative tests of their own checks
dcrc-bench: dcrc-rtl
	PYTHON=$(PYTHON) sh eco/dcrc_bench.sh $(DCRC_FILES) $(DCRC_DIR)/bench

# The base RTL's cycle counts that the final revision's runs compare against,
# written again after a change to the base RTL or the bench
dcrc-cycles:
	BENCH_BUILD=$(DCRC_DIR)/base_cycles PYTHON=$(PYTHON) bash tb/base_cycles.sh

# A patch with a hunk that matches nothing must stop dcrc-rtl
dcrc-patch-test:
	rm -rf $(DCRC_DIR)/patch_test
	mkdir -p $(DCRC_DIR)/patch_test
	cp -r rtl eco $(DCRC_DIR)/patch_test/
	sed -i '0,/^-  /s//-  no such line /' $(DCRC_DIR)/patch_test/eco/dcrc.patch
	if $(MAKE) -C $(DCRC_DIR)/patch_test -f eco/eco.mk dcrc-rtl DCRC_DIR=out > $(DCRC_DIR)/patch_test.log 2>&1; then \
	  echo "dcrc-rtl took a broken patch"; exit 1; \
	else \
	  grep "does not apply" $(DCRC_DIR)/patch_test.log; \
	fi

# 1.25 GHz grade: the base RTL with eco/g1250.patch applied, in build/g1250/rtl
G1250_DIR   := build/g1250
G1250_FILES := eco/g1250.f

.PHONY: g1250-rtl
g1250-rtl:
	rm -rf $(G1250_DIR)/rtl
	mkdir -p $(G1250_DIR)
	cp -r rtl $(G1250_DIR)/rtl
	patch -p1 --batch --forward --no-backup-if-mismatch -d $(G1250_DIR) < eco/g1250.patch \
	  || { echo "eco/g1250.patch does not apply to rtl/"; exit 1; }
	@if find $(G1250_DIR)/rtl -name '*.rej' | grep -q .; then echo "rejected hunks in $(G1250_DIR)/rtl"; exit 1; fi
	@for file in $$(cat $(G1250_FILES)); do test -f $$file || { echo "missing $$file"; exit 1; }; done

# Lint of the patched RTL at the smallest, the planned and the largest list size
.PHONY: g1250-lint
g1250-lint: g1250-rtl
	for size in 4 5 8; do \
	  verilator --lint-only -Wall -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM -Wno-COMBDLY -GLIST_SIZE=$$size --top-module polar_dec \
	    -f $(G1250_FILES) macros/*.v tests/models/ICGx1_ASAP7_75t_R.v || exit 1; \
	done

# The unit tests on the patched RTL, in build folders of their own
.PHONY: g1250-units
g1250-units: g1250-rtl
	$(MAKE) -C tests/unit test RTL_DIR=$(abspath $(G1250_DIR))/rtl BUILD_ROOT=$(abspath $(G1250_DIR))/unit

# The base bench on the patched RTL, at the grade's period
.PHONY: g1250-bench
g1250-bench: g1250-rtl
	PYTHON=$(PYTHON) sh eco/g1250_bench.sh $(G1250_FILES) $(G1250_DIR)/bench

# Worst setup slack of each leaf-loop stage and of every unit at a placed
# checkpoint of the grade (STAGES_CHECKPOINT, 3_4_place_detail by default)
STAGES_CHECKPOINT ?= 3_4_place_detail
.PHONY: g1250-stages
g1250-stages: $(RESULTS)/$(STAGES_CHECKPOINT).odb
	STAGES_CHECKPOINT=$(STAGES_CHECKPOINT) STAGES_OUT=$(abspath $(REPORTS))/stages_$(STAGES_CHECKPOINT).txt \
	  $(PNR) eco/g1250_stages.tcl > $(LOGS)/stages_$(STAGES_CHECKPOINT).log 2>&1 \
	  || { tail -20 $(LOGS)/stages_$(STAGES_CHECKPOINT).log; exit 1; }
	$(PYTHON) eco/g1250_stages.py $(REPORTS)/stages_$(STAGES_CHECKPOINT).txt > $(REPORTS)/stages_$(STAGES_CHECKPOINT).rpt
	cat $(REPORTS)/stages_$(STAGES_CHECKPOINT).rpt

# Cycles of each codeword of the grade's bench runs against the base RTL's,
# with the model's count of sorted leaves between them
.PHONY: g1250-cycles
g1250-cycles: g1250-rtl
	PYTHON=$(or $(MODEL_PYTHON),build/venv/bin/python) sh eco/g1250_cycles.sh $(G1250_FILES) $(G1250_DIR)/cycles

# Fixed base: the base RTL and testbench with eco/meco.patch applied, in
# build/meco/rtl and build/meco/tb
MECO_DIR   := build/meco
MECO_FILES := eco/meco.f

.PHONY: meco-rtl
meco-rtl:
	rm -rf $(MECO_DIR)/rtl $(MECO_DIR)/tb
	mkdir -p $(MECO_DIR)
	cp -r rtl tb $(MECO_DIR)/
	patch -p1 --batch --forward --no-backup-if-mismatch -d $(MECO_DIR) < eco/meco.patch \
	  || { echo "eco/meco.patch does not apply to rtl/ and tb/"; exit 1; }
	@if find $(MECO_DIR)/rtl $(MECO_DIR)/tb -name '*.rej' | grep -q .; then echo "rejected hunks in $(MECO_DIR)"; exit 1; fi
	@for file in $$(cat $(MECO_FILES)); do test -f $$file || { echo "missing $$file"; exit 1; }; done

# The fixed base's bench: negative tests of its new checks on the base RTL
# and the fixed base, the base RTL's runs with the patched bench, then every
# entry of designs/polar_dec_meco.json on the fixed base
.PHONY: meco-bench
meco-bench: meco-rtl
	PYTHON=$(PYTHON) sh eco/meco_bench.sh $(MECO_FILES) $(MECO_DIR)/bench

# eco/meco.patch written again from the copies in build/meco/rtl and
# build/meco/tb, after editing them there: a diff against clean copies of rtl/
# and tb/, with a/ and b/ paths and no timestamps, which meco-rtl then applies
.PHONY: meco-patch
meco-patch:
	@test -d $(MECO_DIR)/rtl && test -d $(MECO_DIR)/tb || { echo "no $(MECO_DIR)/rtl and tb: make meco-rtl, then edit them"; exit 1; }
	rm -rf $(MECO_DIR)/patch
	mkdir -p $(MECO_DIR)/patch/a $(MECO_DIR)/patch/b
	cp -r rtl tb $(MECO_DIR)/patch/a/
	cp -r $(MECO_DIR)/rtl $(MECO_DIR)/tb $(MECO_DIR)/patch/b/
	find $(MECO_DIR)/patch/b \( -name '*.orig' -o -name '*.rej' -o -name '*~' \) -delete
	cd $(MECO_DIR)/patch && { diff -ruN a b > raw.patch; test $$? -eq 1; } \
	  || { echo "no difference, or diff failed"; exit 1; }
	sed -E 's/^(---|\+\+\+) ([^\t]*)\t.*/\1 \2/' $(MECO_DIR)/patch/raw.patch | grep -v '^diff ' > eco/meco.patch
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) meco-rtl
