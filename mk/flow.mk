# PHYSICAL FLOW
# Each stage reads the previous checkpoint under $(BUILD)/flow/LEVEL and writes its
# own. A stage runs again only when the content of its inputs changes: its stamp holds
# a hash of them and is rewritten only when the hash differs.
FLOW_OUT := $(BUILD)/flow
FLOW_LEVELS := sfa_tile sfa_top
FLOW_RTL ?= $(sort $(wildcard rtl/*.sv))
FLOW_COMMON := flow/platform.tcl flow/setup.tcl flow/adopt.tcl
# The final stage fills and streams the database that LEVEL_FINAL_SOURCE names: the ECO
# database at both levels. The ECO stage swaps the drivers of nets over the slew limit
# to LVT and cells of the last hold paths to RVT, and routes nothing. At the top it
# mends only part of either: on top run 12 it took the slew pins at SS from 310 to 260
# and hold at FF from -132.9 to -123.0 ps in two minutes; the rest needs buffers (record
# "Top routing, seventh attempt"). The top's route stage therefore repairs hold on the
# global routes, ahead of its detailed route (flow/route_hold.tcl). The repair stage
# (make repair-LEVEL, flow/repair.tcl) buffers on the routed ECO database instead and
# routes the nets that it changes once more; it is not part of the build, since with it
# the top did not reach sign-off in one session from an empty build folder (top run 19:
# 82.8 minutes after 124.4 of detailed routing). It runs at commit 5759628. The tile's
# ECO stage also takes a weaker port buffer for scan_en: the repair stage's buffers for
# it stopped the tile's detailed route on DRT-1231 twice (record "Shift-mode scan enable
# hold on the routed tile").
sfa_tile_FINAL_SOURCE ?= 5_eco
sfa_top_FINAL_SOURCE ?= 5_eco
# THREADS
# Every stage runs on a fixed number of threads, set here and not on the command line,
# so that a build from an empty folder repeats the recorded runs (the run records name
# these counts). The routers and the repair stage, which routes, take 12: one runs at a time (ROUTE_LOCK below), and the
# other stages leave room for a second build's placement beside it.
override FLOW_THREADS_scan := 8
override FLOW_THREADS_floorplan := 8
override FLOW_THREADS_pdn := 8
override FLOW_THREADS_global := 8
override FLOW_THREADS_place := 8
override FLOW_THREADS_cts := 8
override FLOW_THREADS_route := 12
override FLOW_THREADS_eco := 4
override FLOW_THREADS_repair := 12
override FLOW_THREADS_final := 8
override FLOW_THREADS_views := 8
override FLOW_THREADS_check := 4
OPENROAD = openroad -exit -no_init -threads $(FLOW_THREADS_$(1))
# A detailed router takes 25 to 32 GB at either level. Two of them, or one beside another
# level's route stage, passed the machine's 47 GB, and the kernel killed the tile's router
# (run record "Top routing, third attempt"). The route and ECO stages of every build folder
# on the machine therefore take turns.
ROUTE_LOCK := flock $(TMPDIR)/sfa_route.lock

# The tile's synthesis runs again only when one of its own units changes; the top reads
# every file.
sfa_tile_UNITS := sfa_tile sfa_tile_ctrl sfa_loader sfa_ref_fill sfa_refrf sfa_refrf_port \
  sfa_lane sfa_mul8x8 sfa_square8 sfa_group_table sfa_sum_drain sfa_pixel_sums sfa_score \
  sfa_score_terms sfa_score_engine sfa_score_multiply sfa_score_sqrt sfa_score_divide \
  sfa_peak_fit sfa_peak_store sfa_peak_axis sfa_gather sfa_gather_blend sfa_clock_gate
sfa_tile_SYNTH_RTL := $(sort $(foreach unit,$(sfa_tile_UNITS),rtl/$(unit).sv))
sfa_top_SYNTH_RTL := $(FLOW_RTL)
sfa_tile_MACROS :=
sfa_tile_BLACKBOXES :=
sfa_tile_TOP_LAYER := M6
sfa_top_MACROS := fakeram_256x128 fakeram7_256x256
sfa_top_BLACKBOXES := sfa_tile
sfa_top_BLOCKS := sfa_tile
sfa_top_TOP_LAYER := M7

# The top's stages read the tile's abstract from scan on and its timing views from
# placement on, so a new view runs them again.
sfa_tile_COMMON := $(FLOW_COMMON)
sfa_tile_TIMED := $(FLOW_COMMON)
# Scripts that the stages read only at a level with hardened blocks.
sfa_tile_BLOCK_SCRIPTS :=
sfa_top_BLOCK_SCRIPTS := flow/cts_blocks.tcl flow/margin_taps.tcl flow/half_stages.tcl
# Scripts that only the top's route stage reads
sfa_tile_ROUTE_SCRIPTS :=
sfa_top_ROUTE_SCRIPTS := flow/route_hold.tcl flow/hold_repair.tcl flow/scan_enable_mode.tcl
sfa_top_COMMON := $(FLOW_COMMON) $(FLOW_OUT)/sfa_tile/views/sfa_tile.lef
sfa_top_VIEWS := $(foreach corner,slow typical fast,$(FLOW_OUT)/sfa_tile/views/sfa_tile_$(corner).lib \
  $(FLOW_OUT)/sfa_tile/views/sfa_tile_$(corner).arrival)
sfa_top_TIMED := $(sfa_top_COMMON) $(sfa_top_VIEWS)
# Every stage loads the timing views (flow/setup.tcl), but the first three do not use
# them, so they wait for the views without running again when a view changes: from an
# empty build, the top's scan stage otherwise started before the typical and fast views
# existed.
sfa_tile_VIEWS :=
# The route, ECO and repair stages time the tiles on the routed tile's models
# (mk/views.mk, TILE SIGNOFF VIEWS, flow/routed_views.tcl), which the top's sign-off
# reads too.
sfa_tile_ROUTED_VIEWS :=
sfa_top_ROUTED_VIEWS := $(foreach corner,slow typical fast,$(FLOW_OUT)/sfa_tile/views_final/sfa_tile_$(corner).lib)

.PHONY: FORCE
FORCE:

# $(1) level, $(2) stage, $(3) input files
define flow_stamp
$(FLOW_OUT)/$(1)/$(2).stamp: $(3) FORCE
	@mkdir -p $$(@D)
	@{ echo '$$($(1)_ENV)'; cat $(3); } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# $(1) log, then the command; the log's tail is shown when the tool fails. GNU time
# writes the stage's wall time and peak memory beside the log (LOG without .log, .time),
# for the run records' runtime tables.
flow_run = /usr/bin/time -v -o $(basename $(1)).time env $(2) > $(1) 2>&1 || { tail -40 $(1); exit 1; }

define flow_level
$(1)_DIR := $(FLOW_OUT)/$(1)
$(1)_ENV := FLOW_LEVEL=$(1) FLOW_DIR=$(FLOW_OUT)/$(1) FLOW_SDC=constraints/$(1)_func.sdc \
  FLOW_CLOCK_PS=1000 FLOW_MACROS="$$($(1)_MACROS)" FLOW_BLACKBOXES="$$($(1)_BLACKBOXES)" \
  FLOW_TOP_LAYER=$$($(1)_TOP_LAYER) \
  $$(if $$($(1)_BLOCKS),FLOW_BLOCKS="$$($(1)_BLOCKS)") \
  FLOW_RTL="$(FLOW_RTL)"

$(eval $(call flow_stamp,$(1),synth,$$($(1)_SYNTH_RTL) flow/synth.tcl flow/platform.tcl))
$(eval $(call flow_stamp,$(1),scan,$(FLOW_OUT)/$(1)/1_synth.v flow/scan.tcl $$($(1)_COMMON)))
$(eval $(call flow_stamp,$(1),floorplan,$(FLOW_OUT)/$(1)/1_scan.odb flow/floorplan.tcl flow/floorplan_$(1).tcl constraints/$(1)_func.sdc $$($(1)_COMMON)))
$(eval $(call flow_stamp,$(1),pdn,$(FLOW_OUT)/$(1)/2_floorplan.odb flow/pdn.tcl flow/pdn_$(1).tcl $$($(1)_COMMON)))
$(eval $(call flow_stamp,$(1),global,$(FLOW_OUT)/$(1)/2_pdn.odb flow/global_place.tcl flow/scan_chains.tcl flow/scan_trace.tcl constraints/$(1)_func.sdc $$($(1)_TIMED)))
$(eval $(call flow_stamp,$(1),place,$(FLOW_OUT)/$(1)/3_global.odb flow/place.tcl $$($(1)_BLOCK_SCRIPTS) flow/layout_image.py constraints/$(1)_func.sdc $$($(1)_TIMED)))
$(eval $(call flow_stamp,$(1),cts,$(FLOW_OUT)/$(1)/3_place.odb flow/cts.tcl flow/scan_order.tcl flow/scan_trace.tcl $$($(1)_BLOCK_SCRIPTS) flow/stage_report.tcl constraints/$(1)_func.sdc $$($(1)_TIMED)))
$(eval $(call flow_stamp,$(1),route,$(FLOW_OUT)/$(1)/4_cts.odb flow/route.tcl flow/routed_views.tcl flow/adopt.tcl $$($(1)_BLOCK_SCRIPTS) $$($(1)_ROUTE_SCRIPTS) flow/stage_report.tcl constraints/$(1)_func.sdc $$($(1)_TIMED) $$($(1)_ROUTED_VIEWS)))
$(eval $(call flow_stamp,$(1),eco,$(FLOW_OUT)/$(1)/5_route.odb flow/eco.tcl flow/routed_views.tcl flow/scan_enable_eco.tcl flow/scan_enable_mode.tcl flow/stage_report.tcl constraints/$(1)_func.sdc $$($(1)_TIMED) $$($(1)_ROUTED_VIEWS)))
$(eval $(call flow_stamp,$(1),repair,$(FLOW_OUT)/$(1)/5_eco.odb flow/repair.tcl flow/routed_views.tcl flow/hold_repair.tcl flow/scan_enable_mode.tcl flow/stage_report.tcl constraints/$(1)_func.sdc $$($(1)_TIMED) $$($(1)_ROUTED_VIEWS)))
$(eval $(call flow_stamp,$(1),final,$(FLOW_OUT)/$(1)/$$($(1)_FINAL_SOURCE).odb flow/final.tcl flow/stream_gds.py flow/stage_report.tcl constraints/$(1)_func.sdc $$($(1)_TIMED)))

$(FLOW_OUT)/$(1)/1_synth.v: $(FLOW_OUT)/$(1)/synth.stamp
	@echo "synth $(1)"
	@$$(call flow_run,$(FLOW_OUT)/$(1)/1_synth.log,$$($(1)_ENV) yosys -c flow/synth.tcl)

$(FLOW_OUT)/$(1)/1_scan.odb: $(FLOW_OUT)/$(1)/scan.stamp | $$($(1)_VIEWS)
	@echo "scan $(1)"
	@$$(call flow_run,$(FLOW_OUT)/$(1)/1_scan.log,$$($(1)_ENV) $$(call OPENROAD,scan) flow/scan.tcl)

$(FLOW_OUT)/$(1)/2_floorplan.odb: $(FLOW_OUT)/$(1)/floorplan.stamp | $$($(1)_VIEWS)
	@echo "floorplan $(1)"
	@$$(call flow_run,$(FLOW_OUT)/$(1)/2_floorplan.log,$$($(1)_ENV) $$(call OPENROAD,floorplan) flow/floorplan.tcl)

$(FLOW_OUT)/$(1)/2_pdn.odb: $(FLOW_OUT)/$(1)/pdn.stamp | $$($(1)_VIEWS)
	@echo "pdn $(1)"
	@$$(call flow_run,$(FLOW_OUT)/$(1)/2_pdn.log,$$($(1)_ENV) $$(call OPENROAD,pdn) flow/pdn.tcl)

$(FLOW_OUT)/$(1)/3_global.odb: $(FLOW_OUT)/$(1)/global.stamp
	@echo "global placement $(1)"
	@$$(call flow_run,$(FLOW_OUT)/$(1)/3_global.log,$$($(1)_ENV) $$(call OPENROAD,global) flow/global_place.tcl)

$(FLOW_OUT)/$(1)/3_place.odb: $(FLOW_OUT)/$(1)/place.stamp
	@echo "place $(1)"
	@$$(call flow_run,$(FLOW_OUT)/$(1)/3_place.log,$$($(1)_ENV) $$(call OPENROAD,place) flow/place.tcl)

$(FLOW_OUT)/$(1)/4_cts.odb: $(FLOW_OUT)/$(1)/cts.stamp
	@echo "cts $(1)"
	@$$(call flow_run,$(FLOW_OUT)/$(1)/4_cts.log,$$($(1)_ENV) $$(call OPENROAD,cts) flow/cts.tcl)

$(FLOW_OUT)/$(1)/5_route.odb: $(FLOW_OUT)/$(1)/route.stamp
	@echo "route $(1)"
	@$$(call flow_run,$(FLOW_OUT)/$(1)/5_route.log,$$($(1)_ENV) $$(if $$($(1)_ROUTED_VIEWS),FLOW_ROUTED_VIEWS=$(FLOW_OUT)/sfa_tile/views_final) $(ROUTE_LOCK) $$(call OPENROAD,route) flow/route.tcl)

$(FLOW_OUT)/$(1)/5_eco.odb: $(FLOW_OUT)/$(1)/eco.stamp
	@echo "eco $(1)"
	@$$(call flow_run,$(FLOW_OUT)/$(1)/5_eco.log,$$($(1)_ENV) $$(if $$($(1)_ROUTED_VIEWS),FLOW_ROUTED_VIEWS=$(FLOW_OUT)/sfa_tile/views_final) $$(call OPENROAD,eco) flow/eco.tcl)

$(FLOW_OUT)/$(1)/5_repair.odb: $(FLOW_OUT)/$(1)/repair.stamp
	@echo "repair $(1)"
	@$$(call flow_run,$(FLOW_OUT)/$(1)/5_repair.log,$$($(1)_ENV) $$(if $$($(1)_ROUTED_VIEWS),FLOW_ROUTED_VIEWS=$(FLOW_OUT)/sfa_tile/views_final) $(ROUTE_LOCK) $$(call OPENROAD,repair) flow/repair.tcl)

# The GDS is written last, so it stands for the whole stage.
$(FLOW_OUT)/$(1)/final.gds: $(FLOW_OUT)/$(1)/final.stamp
	@echo "final $(1)"
	@$$(call flow_run,$(FLOW_OUT)/$(1)/6_final.log,$$($(1)_ENV) FLOW_FINAL_SOURCE=$$($(1)_FINAL_SOURCE) $$(call OPENROAD,final) flow/final.tcl)

$(FLOW_OUT)/$(1)/final.odb $(FLOW_OUT)/$(1)/final.v $(FLOW_OUT)/$(1)/final.spef: $(FLOW_OUT)/$(1)/final.gds ;

# A small picture of the GDS's routing layers, for the run records in runs/
$(FLOW_OUT)/$(1)/final.png: $(FLOW_OUT)/$(1)/final.gds flow/gds_image.py
	klayout -zz -r flow/gds_image.py -rd gds=$$< -rd png=$$@

# The global route's overflow over the placement picture, for the run records; the die
# size is the floorplan stage's.
$(FLOW_OUT)/$(1)/5_route_congestion.png: $(FLOW_OUT)/$(1)/5_route_congestion.rpt $(FLOW_OUT)/$(1)/3_place.png flow/congestion_image.py
	python3 flow/congestion_image.py $$< $(FLOW_OUT)/$(1)/3_place.png \
	  $$$$(sed -n 's/^floorplan: die \([0-9.]*\) x \([0-9.]*\) um.*/\1 \2/p' $(FLOW_OUT)/$(1)/2_floorplan.log) $$@

.PHONY: synth-$(1) scan-$(1) floorplan-$(1) pdn-$(1) place-$(1) cts-$(1) route-$(1) eco-$(1) repair-$(1) final-$(1) picture-$(1) congestion-picture-$(1) check-floorplan-$(1)
synth-$(1): $(FLOW_OUT)/$(1)/1_synth.v
scan-$(1): $(FLOW_OUT)/$(1)/1_scan.odb
floorplan-$(1): $(FLOW_OUT)/$(1)/2_floorplan.odb
pdn-$(1): $(FLOW_OUT)/$(1)/2_pdn.odb
place-$(1): $(FLOW_OUT)/$(1)/3_place.odb
cts-$(1): $(FLOW_OUT)/$(1)/4_cts.odb
route-$(1): $(FLOW_OUT)/$(1)/5_route.odb
eco-$(1): $(FLOW_OUT)/$(1)/5_eco.odb
repair-$(1): $(FLOW_OUT)/$(1)/5_repair.odb
final-$(1): $(FLOW_OUT)/$(1)/final.gds
picture-$(1): $(FLOW_OUT)/$(1)/final.png
congestion-picture-$(1): $(FLOW_OUT)/$(1)/5_route_congestion.png

check-floorplan-$(1): $(FLOW_OUT)/$(1)/3_place.odb
	@$$(call flow_run,$(FLOW_OUT)/$(1)/check_floorplan.log,$$($(1)_ENV) FLOW_ODB=$$< $$(call OPENROAD,check) flow/check_floorplan.tcl)
	@tail -n 25 $(FLOW_OUT)/$(1)/check_floorplan.log
endef

$(foreach level,$(FLOW_LEVELS),$(eval $(call flow_level,$(level))))

# Register-file read distance of every lane (requirements, item 7)
.PHONY: check-rf-distance
check-rf-distance: $(FLOW_OUT)/sfa_tile/3_place.odb
	@$(call flow_run,$(FLOW_OUT)/sfa_tile/rf_distance.log,$(sfa_tile_ENV) FLOW_ODB=$< $(call OPENROAD,check) flow/rf_distance.tcl)
	@cat $(FLOW_OUT)/sfa_tile/rf_distance.log | grep -v '^\[\|^OpenROAD\|^Features\|^This program\|^Components'
