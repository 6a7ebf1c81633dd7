# TILE VIEWS FOR THE TOP
# The top reads the tile as an abstract LEF, one Liberty model per corner and the
# tile's GDS. They are written from the routed tile, each corner in an openroad session
# of its own. They are written from the tile's clock-tree database, so that the top's
# stages run while the tile is routed: routed one after the other, the two levels did
# not fit one make signoff into a session. The views then carry the tree's latency with
# placement parasitics, not the routed tile's; the top's flat sign-off timing reads the
# routed tile, so any difference shows there.
# TILE_VIEW_SOURCE=final gives views from the routed tile, 3_place early ones.
TILE_VIEW_SOURCE ?= 4_cts
TILE_VIEWS := $(FLOW_OUT)/sfa_tile/views
TILE_VIEW_CORNERS := slow typical fast
TILE_VIEW_FILES := $(TILE_VIEWS)/sfa_tile.lef $(foreach corner,$(TILE_VIEW_CORNERS),$(TILE_VIEWS)/sfa_tile_$(corner).lib \
  $(TILE_VIEWS)/sfa_tile_$(corner).arrival)
TILE_VIEW_INPUTS := $(FLOW_OUT)/sfa_tile/$(TILE_VIEW_SOURCE).odb flow/abstract.tcl flow/platform.tcl \
  constraints/sfa_tile_func.sdc

# $(1) corner
tile_view = $(call flow_run,$(TILE_VIEWS)/sfa_tile_$(1).log,$(sfa_tile_ENV) \
  FLOW_VIEW_SOURCE=$(TILE_VIEW_SOURCE) FLOW_VIEW_CORNER=$(1) $(call OPENROAD,views) flow/abstract.tcl)

# The slow session writes the abstract too.
$(TILE_VIEWS)/sfa_tile.lef $(TILE_VIEWS)/sfa_tile_slow.lib $(TILE_VIEWS)/sfa_tile_slow.arrival &: $(TILE_VIEW_INPUTS)
	@mkdir -p $(TILE_VIEWS)
	@echo "views sfa_tile slow"
	@$(call tile_view,slow)

$(TILE_VIEWS)/sfa_tile_typical.lib $(TILE_VIEWS)/sfa_tile_typical.arrival &: $(TILE_VIEW_INPUTS)
	@mkdir -p $(TILE_VIEWS)
	@echo "views sfa_tile typical"
	@$(call tile_view,typical)

$(TILE_VIEWS)/sfa_tile_fast.lib $(TILE_VIEWS)/sfa_tile_fast.arrival &: $(TILE_VIEW_INPUTS)
	@mkdir -p $(TILE_VIEWS)
	@echo "views sfa_tile fast"
	@$(call tile_view,fast)

.PHONY: views-sfa_tile
views-sfa_tile: $(TILE_VIEW_FILES)

# TILE VIEWS FOR THE TOP'S SIGN-OFF
# The top's stages time the tiles on the clock-tree views above, whose tree latency is
# 32 to 44 ps longer at SS than the routed tile's (review finding D20). The top's sign-off
# and the clock check time them on models of the routed tile, written the same way from
# its final database and SPEF, so that the tiles' outputs launch and their inputs capture
# when the routed tile does.
TILE_SIGNOFF_VIEWS := $(FLOW_OUT)/sfa_tile/views_final
TILE_SIGNOFF_VIEW_FILES := $(TILE_SIGNOFF_VIEWS)/sfa_tile.lef $(foreach corner,$(TILE_VIEW_CORNERS), \
  $(TILE_SIGNOFF_VIEWS)/sfa_tile_$(corner).lib $(TILE_SIGNOFF_VIEWS)/sfa_tile_$(corner).arrival)
TILE_SIGNOFF_VIEW_INPUTS := $(FLOW_OUT)/sfa_tile/final.odb $(FLOW_OUT)/sfa_tile/final.spef flow/abstract.tcl \
  flow/platform.tcl constraints/sfa_tile_func.sdc

# $(1) corner
tile_signoff_view = $(call flow_run,$(TILE_SIGNOFF_VIEWS)/sfa_tile_$(1).log,$(sfa_tile_ENV) \
  FLOW_VIEW_SOURCE=final FLOW_VIEW_DIR=$(TILE_SIGNOFF_VIEWS) FLOW_VIEW_CORNER=$(1) $(call OPENROAD,views) flow/abstract.tcl)

$(TILE_SIGNOFF_VIEWS)/sfa_tile.lef $(TILE_SIGNOFF_VIEWS)/sfa_tile_slow.lib $(TILE_SIGNOFF_VIEWS)/sfa_tile_slow.arrival &: $(TILE_SIGNOFF_VIEW_INPUTS)
	@mkdir -p $(TILE_SIGNOFF_VIEWS)
	@echo "sign-off views sfa_tile slow"
	@$(call tile_signoff_view,slow)

$(TILE_SIGNOFF_VIEWS)/sfa_tile_typical.lib $(TILE_SIGNOFF_VIEWS)/sfa_tile_typical.arrival &: $(TILE_SIGNOFF_VIEW_INPUTS)
	@mkdir -p $(TILE_SIGNOFF_VIEWS)
	@echo "sign-off views sfa_tile typical"
	@$(call tile_signoff_view,typical)

$(TILE_SIGNOFF_VIEWS)/sfa_tile_fast.lib $(TILE_SIGNOFF_VIEWS)/sfa_tile_fast.arrival &: $(TILE_SIGNOFF_VIEW_INPUTS)
	@mkdir -p $(TILE_SIGNOFF_VIEWS)
	@echo "sign-off views sfa_tile fast"
	@$(call tile_signoff_view,fast)

.PHONY: signoff-views-sfa_tile
signoff-views-sfa_tile: $(TILE_SIGNOFF_VIEW_FILES)
