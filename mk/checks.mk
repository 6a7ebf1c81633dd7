# PROJECT CHECKS
# Each target prints one PASS or FAIL line and fails make on FAIL. A run that
# cannot start or ends without its verdict counts as FAIL.
CHECKS_OUT := $(BUILD)/checks

.PHONY: check-reset-x check-latency check-vt check-eco-vias

# RESET X
# Four-state run in Icarus from unknown flops, rebuilt on every call so that a
# changed file list on the command line never meets a stale image
CHECK_RESET_RTL ?= $(BENCH_RTL)
CHECK_RESET_FILES := tests/reset_x_tb.sv $(BENCH_CELLS) $(CHECK_RESET_RTL)

check-reset-x: $(CHECK_RESET_FILES)
	@mkdir -p $(CHECKS_OUT)
	@iverilog -g2012 -s reset_x_tb -o $(CHECKS_OUT)/reset_x.vvp $(CHECK_RESET_FILES) \
	  > $(CHECKS_OUT)/reset_x_build.log 2>&1 \
	  || { grep -v 'sorry: constant selects' $(CHECKS_OUT)/reset_x_build.log | tail -20; echo "check-reset-x FAIL (build)"; exit 1; }
	@vvp -n $(CHECKS_OUT)/reset_x.vvp > $(CHECKS_OUT)/reset_x.log 2>&1; \
	grep '^ERROR\|^watched' $(CHECKS_OUT)/reset_x.log | head -10; \
	if grep -q '^RESET X PASS' $(CHECKS_OUT)/reset_x.log; then \
	  echo "check-reset-x PASS"; \
	else \
	  echo "check-reset-x FAIL (log $(CHECKS_OUT)/reset_x.log)"; exit 1; \
	fi

# LATENCY
# Rated arrivals over seven tiles. LATENCY_ARGS passes plusargs, for example
# +gather_limit=N.
LATENCY_FILES := $(BENCH_CELLS) $(BENCH_RTL) $(MODEL_FILES) tests/latency_tb.sv
LATENCY_ARGS ?=

$(CHECKS_OUT)/latency/Vlatency_tb: $(LATENCY_FILES)
	@mkdir -p $(@D)
	@echo "build latency_tb"
	@$(BENCH_VERILATOR) --top-module latency_tb -Mdir $(@D) $(LATENCY_FILES) \
	  > $(CHECKS_OUT)/latency_build.log 2>&1 \
	  || { tail -30 $(CHECKS_OUT)/latency_build.log; echo "check-latency FAIL (build)"; exit 1; }

check-latency: $(CHECKS_OUT)/latency/Vlatency_tb
	@$< $(LATENCY_ARGS) > $(CHECKS_OUT)/latency.log 2>&1; \
	grep '^ERROR\|^shift\|^gather\|^subfield' $(CHECKS_OUT)/latency.log | head -20; \
	if grep -q '^LATENCY PASS' $(CHECKS_OUT)/latency.log; then \
	  echo "check-latency PASS"; \
	else \
	  echo "check-latency FAIL (log $(CHECKS_OUT)/latency.log)"; exit 1; \
	fi

# VT MIX
# Cell count by threshold flavour of one level's database. VT_ODB and
# VT_SLVT_LIMIT (percent of cells) can be set on the command line.
VT_ODB ?= $(BUILD)/flow/sfa_tile/3_place.odb
VT_SLVT_LIMIT ?= 35

check-vt:
	@mkdir -p $(CHECKS_OUT)
	@VT_ODB=$(VT_ODB) VT_SLVT_LIMIT=$(VT_SLVT_LIMIT) \
	  openroad -exit -no_init -no_splash -threads $(FLOW_THREADS_check) flow/check_vt.tcl > $(CHECKS_OUT)/vt.log 2>&1; \
	grep -v '^check-vt \(PASS\|FAIL\)' $(CHECKS_OUT)/vt.log | grep '^\(cells\|LVT\|RVT\|SLVT\|other\|ERROR\|\[ERROR\)' ; \
	if grep -q '^check-vt PASS' $(CHECKS_OUT)/vt.log; then \
	  grep '^check-vt PASS' $(CHECKS_OUT)/vt.log; \
	else \
	  grep '^check-vt FAIL' $(CHECKS_OUT)/vt.log || echo "check-vt FAIL (log $(CHECKS_OUT)/vt.log)"; exit 1; \
	fi

# ECO VIAS
# The via test of the ECO stage's port-buffer downsizing, on the tile's routed database
ECO_ODB ?= $(BUILD)/flow/sfa_tile/5_route.odb

check-eco-vias: $(ECO_ODB)
	@mkdir -p $(CHECKS_OUT)
	@ECO_ODB=$(ECO_ODB) openroad -exit -no_init -no_splash -threads $(FLOW_THREADS_check) tests/eco_vias.tcl \
	  > $(CHECKS_OUT)/eco_vias.log 2>&1; \
	grep -v '^\[INFO\|^\[WARN' $(CHECKS_OUT)/eco_vias.log | grep -v '^check-eco-vias \(PASS\|FAIL\)' | tail -12; \
	if grep -q '^check-eco-vias PASS' $(CHECKS_OUT)/eco_vias.log; then \
	  echo "check-eco-vias PASS"; \
	else \
	  echo "check-eco-vias FAIL (log $(CHECKS_OUT)/eco_vias.log)"; exit 1; \
	fi
