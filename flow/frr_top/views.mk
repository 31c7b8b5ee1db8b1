include flow/stage.mk
include flow/frr_top/product.mk

# The views come from the routed database, with its extracted parasitics.
# FRR_VIEW_SOURCE=5_place gives early views from the placed one.
# FRR_VIEW_NAME=patch_views with FRR_VIEW_SOURCE=10_patch gives the views of
# the patched database.
FRR_VIEW_SOURCE ?= 9_final
FRR_VIEW_NAME ?= views
VIEW_DIR := $(OUT)/$(FRR_VIEW_NAME)
VIEW_CORNERS := slow typical fast
VIEW_SPEF := $(if $(filter 9_final 10_patch,$(FRR_VIEW_SOURCE)),FRR_VIEW_SPEF=$(OUT)/$(FRR_VIEW_SOURCE).spef)

view_session = FRR_INPUT_DB=$(OUT)/$(FRR_VIEW_SOURCE).odb FRR_VIEW_DIR=$(VIEW_DIR) FRR_VIEW_CORNER=$(1) NUM_CORES=1 \
  $(VIEW_SPEF) openroad -no_init -exit -log $(VIEW_DIR)/$(1).log $(SCRIPTS)/views.tcl > /dev/null

.PHONY: views

# One session writes the abstract and the netlist, and each corner's timing
# model has a session of its own. The corners run side by side. The routed
# partition's layout goes beside them, for the top's merge.
views:
	$(call run_product_stage,$(FRR_VIEW_NAME),$(VIEW_DIR)/$(LEVEL)_fast.lib,$(FRR_VIEW_SOURCE),$(SCRIPTS)/views.tcl flow/frr_top/views.mk,\
	  mkdir -p $(VIEW_DIR) && rm -f $(VIEW_DIR)/*.lib $(VIEW_DIR)/*.clock $(VIEW_DIR)/*.gds && $(call view_session,physical) && \
	  { $(call view_session,slow) & $(call view_session,typical) & $(call view_session,fast) & wait; } && \
	  for corner in $(VIEW_CORNERS); do test -s $(VIEW_DIR)/$(LEVEL)_$$corner.lib || exit 1; done && \
	  $(if $(VIEW_SPEF),test -s $(VIEW_DIR)/$(LEVEL)_slow.clock && test -s $(VIEW_DIR)/$(LEVEL)_fast.clock && )\
	  if [ -f $(OUT)/$(FRR_VIEW_SOURCE).gds ]; then cp $(OUT)/$(FRR_VIEW_SOURCE).gds $(VIEW_DIR)/$(LEVEL).gds; fi)
