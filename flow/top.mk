# PARTITION VIEWS
VIEW_MAKE = $(MAKE) --no-print-directory -f flow/frr_top/views.mk BUILD=$(BUILD)

define view_rules
.PHONY: $(1)-views
$(1)-views: $(1)-final
	$(VIEW_MAKE) LEVEL=$(1) views
endef
$(foreach level,$(LEVELS),$(eval $(call view_rules,$(level))))

# PATCHES
# The top takes a patch on its final database (flow/patch_settings.mk). The
# engine's patch routes every net again and writes its views beside the
# engine's own, but the hand-off and sign-off read neither
# (flow/final_stages.mk).
.PHONY: remap_engine-patch remap_engine-patch-views frr_top-patch
remap_engine-patch: remap_engine-final
	$(ROUTE_MAKE) LEVEL=remap_engine $(call frr_cores,remap_engine,patch) patch
remap_engine-patch-views: remap_engine-patch
	$(VIEW_MAKE) LEVEL=remap_engine FRR_VIEW_SOURCE=10_patch FRR_VIEW_NAME=patch_views views
frr_top-patch: frr_top-final $(addsuffix -views,$(LEVELS))
	$(ROUTE_MAKE) LEVEL=frr_top $(call frr_cores,frr_top,patch) patch

# TOP LEVEL
TOP_MAKE = $(MAKE) --no-print-directory -f flow/frr_top/stage.mk BUILD=$(BUILD)

.PHONY: frr_top-synth frr_top-floorplan frr_top-pdn frr_top-scan frr_top-place frr_top-picture frr_top-picture-final
.PHONY: frr_top-cts frr_top-global_route frr_top-detail_route frr_top-eco frr_top-final

frr_top-synth:
	$(TOP_MAKE) $(call frr_cores,frr_top,synth) top-synth
frr_top-floorplan: frr_top-synth $(addsuffix -views,$(LEVELS))
	$(TOP_MAKE) $(call frr_cores,frr_top,floorplan) top-floorplan
frr_top-pdn: frr_top-floorplan
	$(TOP_MAKE) $(call frr_cores,frr_top,pdn) top-pdn
frr_top-scan: frr_top-pdn
	$(TOP_MAKE) $(call frr_cores,frr_top,scan) top-scan
frr_top-place: frr_top-scan
	$(TOP_MAKE) $(call frr_cores,frr_top,place) top-place
frr_top-picture: frr_top-place
	$(TOP_MAKE) $(call frr_cores,frr_top,picture) top-picture
frr_top-picture-final: frr_top-patch
	$(TOP_MAKE) $(call frr_cores,frr_top,picture-final) top-picture-final

# From the clock tree on, the top takes the partitions' stages.
frr_top-cts: frr_top-place
	$(ROUTE_MAKE) LEVEL=frr_top $(call frr_cores,frr_top,cts) cts
frr_top-global_route: frr_top-cts
	$(ROUTE_MAKE) LEVEL=frr_top $(call frr_cores,frr_top,global_route) global_route
frr_top-detail_route: frr_top-global_route
	$(ROUTE_MAKE) LEVEL=frr_top $(call frr_cores,frr_top,detail_route) detail_route
frr_top-eco: frr_top-detail_route
	$(ROUTE_MAKE) LEVEL=frr_top $(call frr_cores,frr_top,eco) eco
frr_top-final: frr_top-detail_route
	$(ROUTE_MAKE) LEVEL=frr_top $(call frr_cores,frr_top,final) final
