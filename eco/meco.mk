# Fixed base (VARIANT=meco): the changed cones of eco/meco.patch built from
# spare cells on the base's routed database, and only their nets routed

BASE_RESULTS := build/$(DESIGN)/results
BASE_REPORTS := build/$(DESIGN)/reports
MECO_ENV = BASE_RESULTS_DIR=$(abspath $(BASE_RESULTS)) MECO_EDITS=$(abspath eco/meco_edits.tcl) \
  CHANGED_REGISTERS=$(abspath $(RESULTS)/changed_registers.txt)

.PHONY: meco-changed meco-edit meco-route finish

# Registers whose next state differs between the base's and the patched
# copy's synthesized netlists
$(eval $(call stamp,meco_changed,$(BASE_RESULTS)/1_synth.v $(RESULTS)/1_synth.v $(EQ_CHANGED_FILES),$(STAMPS)/synth.sha))
$(RESULTS)/changed_registers.txt: $(STAMPS)/meco_changed.sha | $(RESULTS)/1_synth.v
	$(EQ_CHANGED) $(EQ_DIR)/changed $(BASE_RESULTS)/1_synth.v $(RESULTS)/1_synth.v $@
	cat $@
meco-changed: $(RESULTS)/changed_registers.txt

# Cones from spares on a copy of the base's final database
$(eval $(call stamp,meco_edit,flow/meco_edit.tcl eco/meco_edits.tcl flow/settings.tcl $(BASE_RESULTS)/6_final.odb,$(STAMPS)/meco_changed.sha))
$(RESULTS)/meco_edited.def: $(STAMPS)/meco_edit.sha | $(RESULTS)/changed_registers.txt
	$(MECO_ENV) $(PNR) flow/meco_edit.tcl > $(LOGS)/meco_edit.log 2>&1 || (tail -20 $(LOGS)/meco_edit.log; exit 1)
	cat $(REPORTS)/meco_changes.rpt
meco-edit: $(RESULTS)/meco_edited.def

# The changed nets alone, with every other net held
$(eval $(call stamp,meco_route,flow/eco_route.tcl flow/eco_common.tcl flow/eco_splice.py flow/def_entries.py flow/settings.tcl,$(STAMPS)/meco_edit.sha))
$(RESULTS)/6_final.def: $(STAMPS)/meco_route.sha | $(RESULTS)/meco_edited.def
	ECO_DEF_IN=$(abspath $(RESULTS))/meco_edited.def ECO_NETS=$(abspath $(RESULTS))/meco_nets.txt \
	  ECO_DEF_OUT=$(abspath $(RESULTS))/meco_routed_nets.def ECO_REPORT=$(abspath $(REPORTS))/meco_route.rpt \
	  $(PNR) flow/eco_route.tcl > $(LOGS)/meco_route.log 2>&1 || (tail -20 $(LOGS)/meco_route.log; exit 1)
	$(PYTHON) flow/eco_splice.py $(RESULTS)/meco_edited.def $(RESULTS)/meco_routed_nets.def $(RESULTS)/meco_nets.txt $@
meco-route: $(RESULTS)/6_final.def

# Database and netlist of the final layout, the changed nets read back, and
# the masks that changed
$(RESULTS)/6_final.odb $(RESULTS)/6_final.v &: $(RESULTS)/6_final.def flow/meco_finish.tcl flow/eco_check.tcl flow/eco_layers.py
	$(PNR) flow/meco_finish.tcl > $(LOGS)/meco_finish.log 2>&1 || (tail -20 $(LOGS)/meco_finish.log; exit 1)
	ECO_DEF=$(abspath $(RESULTS))/6_final.def ECO_NETS=$(abspath $(RESULTS))/meco_nets.txt \
	  $(PNR) flow/eco_check.tcl > $(LOGS)/meco_check.log 2>&1 || (tail -20 $(LOGS)/meco_check.log; exit 1)
	$(PYTHON) flow/eco_layers.py $(BASE_RESULTS)/6_final.def $(RESULTS)/6_final.def flow/settings.tcl $(RESULTS)/meco_nets.txt \
	  > $(REPORTS)/meco_layers.rpt || { cat $(REPORTS)/meco_layers.rpt; exit 1; }
	cat $(REPORTS)/meco_layers.rpt
	cp $(BASE_REPORTS)/scan_chains.rpt $(REPORTS)/scan_chains.rpt
finish: $(RESULTS)/6_final.odb

# Change list beside the hand-off views: the spares used, the nets routed
# again and the masks that changed
.PHONY: handoff-changes
handoff-changes: $(RESULTS)/6_final.odb
	cat $(REPORTS)/meco_changes.rpt $(REPORTS)/meco_layers.rpt > $(HANDOFF)/$(DESIGN).changes.txt

# Setup and hold slack at the rewired registers, on the base's layout and on
# the fixed base's, each extracted at both corners
MECO_PATHS_DIR = $(TARGETS_DIR)/paths
.PHONY: meco-paths
meco-paths: $(RESULTS)/6_final.odb
	mkdir -p $(MECO_PATHS_DIR)
	for layout in base meco; do \
	  def=$$(test $$layout = base && echo $(BASE_RESULTS)/6_final.def || echo $(RESULTS)/6_final.def); \
	  for corner in slow fast; do \
	    $(TARGETS_ENV) TARGETS_DEF=$$def TARGETS_CORNER=$$corner TARGETS_REGISTERS=$(RESULTS)/changed_registers.txt \
	      $(OPENROAD) -no_init -exit -threads 4 tests/targets/meco_paths.tcl > $(MECO_PATHS_DIR)/$${layout}_$$corner.log 2>&1 \
	      || { tail -5 $(MECO_PATHS_DIR)/$${layout}_$$corner.log; exit 1; }; \
	  done; \
	done
	$(PYTHON) tests/targets/meco_paths.py $(MECO_PATHS_DIR) | tee $(REPORTS)/meco_paths.rpt

# Picture of the change: the changed nets by layer (M2 cyan, M3 yellow, M4
# magenta) and the spares used (red), over the placed cells around them
MECO_IMAGE_RESOLUTION := 0.1
.PHONY: meco-image
meco-image: doc/images/meco_change.png
doc/images/meco_change.png: $(RESULTS)/6_final.odb flow/meco_image.tcl flow/meco_image.py | doc/images
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(abspath $(RESULTS)/6_final.def) IMAGE_RESOLUTION=$(MECO_IMAGE_RESOLUTION) \
	  IMAGE=$(abspath $(REPORTS))/meco_full.png openroad -no_init -exit flow/meco_image.tcl > $(LOGS)/image_meco.log 2>&1 \
	  || (tail -20 $(LOGS)/image_meco.log; exit 1)
	$(PYTHON) flow/meco_image.py $(RESULTS)/6_final.def $(RESULTS)/meco_nets.txt $(REPORTS)/meco_changes.rpt \
	  $(MECO_IMAGE_RESOLUTION) $(REPORTS)/meco_change.mvg > $(REPORTS)/meco_crop.txt
	convert $(REPORTS)/meco_full.png -draw "$$(cat $(REPORTS)/meco_change.mvg)" -crop $$(cat $(REPORTS)/meco_crop.txt) \
	  +repage -colors 64 $@
