# BENCH
# The top bench builds from the file lists of designs/sfa_top.json and runs
# every plusargs entry there, as sign-off does, with the behavioural cell and
# SRAM models of tb/cells in place of the kit's.
BENCH_OUT := $(BUILD)/bench
BENCH_DESIGN := designs/sfa_top.json
BENCH_CELLS := $(sort $(wildcard tb/cells/*.sv))
BENCH_VERILATOR := verilator --binary --timing -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps
json_field = $(shell python3 -c 'import json, sys; value = json.load(open(sys.argv[1]))$(2); print(" ".join(value) if isinstance(value, list) else value)' $(1))

BENCH_RTL := $(call json_field,$(BENCH_DESIGN),["files"])
BENCH_FILES := $(call json_field,$(BENCH_DESIGN),["bench"]["files"])
BENCH_TOP := $(call json_field,$(BENCH_DESIGN),["bench"]["top"])
TILE_RTL := $(call json_field,designs/sfa_tile.json,["files"])
MODEL_FILES := tb/sfa_model_pkg.sv tb/sfa_pattern_pkg.sv
LANES_VALUES := 7 9 11 12

.PHONY: bench bench-model lanes

$(BENCH_OUT)/top/V$(BENCH_TOP): $(BENCH_CELLS) $(BENCH_RTL) $(BENCH_FILES) $(BENCH_DESIGN)
	@mkdir -p $(@D)
	@echo "build $(BENCH_TOP)"
	@$(BENCH_VERILATOR) --top-module $(BENCH_TOP) -Mdir $(@D) $(BENCH_CELLS) $(BENCH_RTL) $(BENCH_FILES) \
	  > $(BENCH_OUT)/top_build.log 2>&1 || { tail -30 $(BENCH_OUT)/top_build.log; exit 1; }

# A run passes when its last line before Verilator's own summary is BENCH PASS
bench: $(BENCH_OUT)/top/V$(BENCH_TOP)
	@rm -rf $(BENCH_OUT)/runs && mkdir -p $(BENCH_OUT)/runs
	@period=$$(python3 -c 'import json; print(json.load(open("$(BENCH_DESIGN)"))["clocks"][0]["period_ns"])'); \
	failed=0; \
	while read -r args; do \
	  name=$$(echo "$$args" | sed 's/^+//; s/ +/,/g'); \
	  log=$(BENCH_OUT)/runs/$$name.log; \
	  start=$$(date +%s.%N); \
	  $< $$args +period_ns=$$period > $$log 2>&1; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  verdict=$$(grep -v '^- \|^FIGURE ' $$log | tail -n 1); \
	  printf '%-28s %-12s %6.1f s\n' "$$name" "$$verdict" "$$seconds"; \
	  grep '^FIGURE ' $$log | sed 's/^/    /'; \
	  [ "$$verdict" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log || failed=1; \
	done < <(python3 -c 'import json; print("\n".join(json.load(open("$(BENCH_DESIGN)"))["bench"]["plusargs"]))'); \
	exit $$failed

# Self-test of the reference model alone
$(BENCH_OUT)/model/Vsfa_model_tb: $(MODEL_FILES) tb/sfa_model_tb.sv
	@mkdir -p $(@D)
	@$(BENCH_VERILATOR) --top-module sfa_model_tb -Mdir $(@D) $^ > $(BENCH_OUT)/model_build.log 2>&1 \
	  || { tail -30 $(BENCH_OUT)/model_build.log; exit 1; }

bench-model: $(BENCH_OUT)/model/Vsfa_model_tb
	@$< | tee $(BENCH_OUT)/model.log | grep -v '^- ' | tail -n 3
	@grep -q '^MODEL PASS' $(BENCH_OUT)/model.log

# The tile alone at other lane counts, with the bench acting as feeder and merge
$(BENCH_OUT)/lanes_%/Vsfa_tile_tb: $(BENCH_CELLS) $(TILE_RTL) $(MODEL_FILES) tb/sfa_tile_tb.sv
	@mkdir -p $(@D)
	@echo "build sfa_tile_tb at LANES = $*"
	@$(BENCH_VERILATOR) --top-module sfa_tile_tb -GLANES=$* -Mdir $(@D) $(BENCH_CELLS) $(TILE_RTL) $(MODEL_FILES) tb/sfa_tile_tb.sv \
	  > $(BENCH_OUT)/lanes_$*_build.log 2>&1 || { tail -30 $(BENCH_OUT)/lanes_$*_build.log; exit 1; }

lanes: $(foreach lanes,$(LANES_VALUES),$(BENCH_OUT)/lanes_$(lanes)/Vsfa_tile_tb)
	@failed=0; \
	for lanes in $(LANES_VALUES); do \
	  log=$(BENCH_OUT)/lanes_$$lanes.log; \
	  $(BENCH_OUT)/lanes_$$lanes/Vsfa_tile_tb > $$log 2>&1; \
	  verdict=$$(grep -v '^- \|^FIGURE ' $$log | tail -n 1); \
	  printf 'LANES = %-3s %s\n' "$$lanes" "$$verdict"; \
	  [ "$$verdict" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log || failed=1; \
	done; \
	exit $$failed
