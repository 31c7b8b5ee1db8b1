# SUPPLY RAILS
# Free-running clock buffers whose rail points lie within this reach (um) of
# each other on one rail are parted, one of each pair to the nearest free
# place in a row within the search distance (um). A reach of 0 leaves them.
export FRR_PATCH_RAIL_REACH ?= 0
export FRR_PATCH_RAIL_SEARCH ?= 2.0

# DESIGN REPAIR
# Checks whose violating nets the patch repairs, and the margin in percent
export FRR_PATCH_CHECKS ?= max_slew max_capacitance
export FRR_PATCH_REPAIR_MARGIN ?= 10

# ROUTING
# incremental routes again only the nets that the patch changed, and whole
# every signal net, from a new global route.
export FRR_PATCH_ROUTE ?= incremental

# Each level's own settings
LEVEL_PATCH_SETTINGS := $(wildcard flow/$(LEVEL)/patch_settings.mk)
ifneq ($(LEVEL_PATCH_SETTINGS),)
include $(LEVEL_PATCH_SETTINGS)
endif

# PATCHED PARTITIONS
# The top is placed and routed on the views of its partitions' final stage.
# Its patch, its layout and every check after it read the views of each
# partition's last database (flow/final_stages.mk).
include flow/final_stages.mk
ifeq ($(LEVEL),frr_top)
PATCH_VIEWS = $(foreach level,$(FRR_PARTITIONS),$(abspath $(FRR_VIEW_HOME))/$(level)/$(FINAL_VIEWS_$(level))/$(level))
PATCH_VIEW_FILES = $(foreach view,$(PATCH_VIEWS),$(view).lef $(view)_slow.lib $(view)_fast.lib $(view).gds)
PATCH_ENV = ADDITIONAL_LIBS="$(addsuffix _slow.lib,$(PATCH_VIEWS))" FRR_FAST_LIBS="$(addsuffix _fast.lib,$(PATCH_VIEWS))"
PATCH_GDS = ADDITIONAL_GDS="$(addsuffix .gds,$(PATCH_VIEWS))"
endif
