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

# $(1) folder, $(2) source database, $(3) inputs, $(4) label, $(5) corner. The slow session
# writes the abstract too.
define tile_view_rule
$(if $(filter slow,$(5)),$(1)/sfa_tile.lef) $(1)/sfa_tile_$(5).lib $(1)/sfa_tile_$(5).arrival &: $(3)
	@mkdir -p $(1)
	@echo "$(4) sfa_tile $(5)"
	@$$(call flow_run,$(1)/sfa_tile_$(5).log,$$(sfa_tile_ENV) FLOW_VIEW_SOURCE=$(2) FLOW_VIEW_DIR=$(1) \
	  FLOW_VIEW_CORNER=$(5) $$(call OPENROAD,views) flow/abstract.tcl)
endef

$(foreach corner,$(TILE_VIEW_CORNERS),$(eval $(call tile_view_rule,$(TILE_VIEWS),$(TILE_VIEW_SOURCE),$(TILE_VIEW_INPUTS),views,$(corner))))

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

$(foreach corner,$(TILE_VIEW_CORNERS),$(eval $(call tile_view_rule,$(TILE_SIGNOFF_VIEWS),final,$(TILE_SIGNOFF_VIEW_INPUTS),sign-off views,$(corner))))

.PHONY: signoff-views-sfa_tile
signoff-views-sfa_tile: $(TILE_SIGNOFF_VIEW_FILES)
