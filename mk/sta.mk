# TIMING ACROSS LEVELS
# Both checks read finished files and never build them. A checkpoint or view that a
# flow rule makes is read but left out of the prerequisites, so that naming one here
# never runs a stage of the flow.
STA_OUT := $(BUILD)/sta
STA_THREADS ?= 2
STA_FLOW_TARGETS := $(TILE_VIEW_FILES) $(foreach level,$(FLOW_LEVELS),$(addprefix $(FLOW_OUT)/$(level)/, \
  1_synth.v 1_scan.odb 2_floorplan.odb 2_pdn.odb 3_place.odb 4_cts.odb 5_route.odb final.gds \
  final.odb final.v final.spef))
sta_inputs = $(filter-out $(STA_FLOW_TARGETS),$(1))

# Shell lines that show a session's labelled lines and clear ok unless the session
# ended with PASS; a session without a verdict line did not finish. Expects log and
# label to be set.
define sta_verdict
grep "^$$label: " $$log; \
if grep -q "^$$label: PASS$$" $$log; then :; \
elif grep -q "^$$label: FAIL$$" $$log; then ok=0; \
else grep -m 5 -i 'error' $$log; echo "$$label: did not finish (log $$log)"; ok=0; fi
endef

# FLAT TIMING
# Every tile copy is linked from the tile's netlist under the top's. Each corner and
# mode is a session of its own, of about 7.5 GB, and the sessions run one at a time
# even under make -j.
TILE_NETLIST ?= $(FLOW_OUT)/sfa_tile/final.v
TOP_NETLIST ?= $(FLOW_OUT)/sfa_top/final.v
TILE_SPEF ?= $(FLOW_OUT)/sfa_tile/final.spef
TOP_SPEF ?= $(FLOW_OUT)/sfa_top/final.spef
FLAT_UNANNOTATED_LIMIT ?= 0
FLAT_SESSIONS := func_slow func_fast shift_slow shift_fast
FLAT_INPUTS := $(TILE_NETLIST) $(TOP_NETLIST) $(TILE_SPEF) $(TOP_SPEF) flow/sta_flat.tcl flow/platform.tcl \
  constraints/sfa_top_func.sdc constraints/sfa_top_shift.sdc

.PHONY: check-flat-timing $(addprefix flat-,$(FLAT_SESSIONS))

# $(1) mode, $(2) corner
define flat_session
flat-$(1)_$(2): $(call sta_inputs,$(FLAT_INPUTS))
	@mkdir -p $(STA_OUT)
	@echo "flat timing $(1) $(2)"
	@STA_CORNER=$(2) STA_MODE=$(1) STA_OUT=$(STA_OUT) STA_SDC=constraints/sfa_top_$(1).sdc \
	  STA_TILE_NETLIST=$(TILE_NETLIST) STA_TOP_NETLIST=$(TOP_NETLIST) \
	  STA_TILE_SPEF=$(TILE_SPEF) STA_TOP_SPEF=$(TOP_SPEF) STA_UNANNOTATED_LIMIT=$(FLAT_UNANNOTATED_LIMIT) \
	  FLOW_MACROS="$(sfa_top_MACROS)" \
	  /usr/bin/time -f 'flat $(1) $(2): %e s, %M kB' \
	  sta -no_init -no_splash -exit -threads $(STA_THREADS) flow/sta_flat.tcl < /dev/null > $(STA_OUT)/flat_$(1)_$(2).log 2>&1 || true
endef

$(foreach mode,func shift,$(foreach corner,slow fast,$(eval $(call flat_session,$(mode),$(corner)))))

.NOTPARALLEL: check-flat-timing
check-flat-timing: $(addprefix flat-,$(FLAT_SESSIONS))
	@ok=1; \
	for session in $(FLAT_SESSIONS); do \
	  log=$(STA_OUT)/flat_$$session.log; label="flat $${session/_/ }"; \
	  $(sta_verdict); \
	done; \
	if [ $$ok = 1 ]; then echo "check-flat-timing PASS"; else echo "check-flat-timing FAIL"; exit 1; fi

# CLOCK TREES
# Insertion delay, spread and skew of each level's clocks, the port registers
# against the mean arrival, and at the top each tile's clock pin with the tile's own
# insertion from its timing view. A CTS database is timed with CLOCKS_<LEVEL>_SPEF
# left empty, on placement estimates.
CLOCKS_TILE_DB ?= $(FLOW_OUT)/sfa_tile/final.odb
CLOCKS_TOP_DB ?= $(FLOW_OUT)/sfa_top/final.odb
CLOCKS_TILE_SPEF ?= $(TILE_SPEF)
CLOCKS_TOP_SPEF ?= $(TOP_SPEF)
CLOCKS_TILE_LIMIT ?= 30
CLOCKS_SESSIONS := sfa_tile_slow sfa_tile_fast sfa_top_slow sfa_top_fast
sfa_tile_CLOCKS := TILE
sfa_top_CLOCKS := TOP

.PHONY: check-clocks $(addprefix clocks-,$(CLOCKS_SESSIONS))

# $(1) level, $(2) corner
define clocks_session
clocks-$(1)_$(2): $(call sta_inputs,$(CLOCKS_$($(1)_CLOCKS)_DB) $(CLOCKS_$($(1)_CLOCKS)_SPEF) \
    $(if $($(1)_BLOCKS),$(TILE_SIGNOFF_VIEWS)/sfa_tile_$(2).lib) flow/check_clocks.tcl flow/platform.tcl constraints/$(1)_func.sdc)
	@mkdir -p $(STA_OUT)
	@echo "clocks $(1) $(2)"
	@CLOCKS_LEVEL=$(1) CLOCKS_CORNER=$(2) CLOCKS_OUT=$(STA_OUT) CLOCKS_SDC=constraints/$(1)_func.sdc \
	  CLOCKS_DB=$(CLOCKS_$($(1)_CLOCKS)_DB) CLOCKS_SPEF=$(CLOCKS_$($(1)_CLOCKS)_SPEF) \
	  CLOCKS_TILE_VIEW=$(if $($(1)_BLOCKS),$(TILE_SIGNOFF_VIEWS)/sfa_tile_$(2).lib) \
	  CLOCKS_TILE_LIMIT=$(CLOCKS_TILE_LIMIT) \
	  FLOW_MACROS="$($(1)_MACROS)" \
	  /usr/bin/time -f 'clocks $(1) $(2): %e s, %M kB' \
	  openroad -exit -no_init -no_splash -threads $(STA_THREADS) flow/check_clocks.tcl \
	  < /dev/null > $(STA_OUT)/clocks_$(1)_$(2).log 2>&1 || true
endef

$(foreach level,sfa_tile sfa_top,$(foreach corner,slow fast,$(eval $(call clocks_session,$(level),$(corner)))))

.NOTPARALLEL: check-clocks
check-clocks: $(addprefix clocks-,$(CLOCKS_SESSIONS))
	@ok=1; \
	for session in $(CLOCKS_SESSIONS); do \
	  log=$(STA_OUT)/clocks_$$session.log; label="clocks $${session%_*} $${session##*_}"; \
	  $(sta_verdict); \
	done; \
	if [ $$ok = 1 ]; then echo "check-clocks PASS"; else echo "check-clocks FAIL"; exit 1; fi

# PORT PATHS BETWEEN THE CLOCKS
# A report, not a check: the ports whose paths run between clk and hclk and fall under
# the false hold between them, with their endpoints, and the hold and setup reports from
# scan_en to a scan flop on hclk. CROSSINGS_ODB is any top database from global placement
# on (its chains stitched), CROSSINGS_SDC the SDC read.
CROSSINGS_ODB ?= $(FLOW_OUT)/sfa_top/3_place.odb
CROSSINGS_SDC ?= constraints/sfa_top_shift.sdc
CROSSINGS_LOG ?= $(STA_OUT)/shift_crossings.log

.PHONY: report-shift-crossings
report-shift-crossings: $(call sta_inputs,$(CROSSINGS_ODB)) flow/shift_crossings.tcl
	@mkdir -p $(STA_OUT)
	@$(call flow_run,$(CROSSINGS_LOG),$(sfa_top_ENV) FLOW_SDC=$(CROSSINGS_SDC) FLOW_ODB=$(CROSSINGS_ODB) \
	  $(call OPENROAD,check) flow/shift_crossings.tcl)
	@grep '^crossings: ' $(CROSSINGS_LOG)
