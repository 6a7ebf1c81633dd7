# SIGN-OFF AND CI
SIGNOFF_OUT := $(BUILD)/signoff
# Sign-off runs its tools on a fixed number of jobs, like the flow stages.
override SIGNOFF_JOBS := 8

.PHONY: ci ci-function ci-early signoff

ci-function:
	signoff run signoff/sfa_tile.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/ci_tile
	signoff run signoff/sfa_top.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/ci_top

ci-early: place-sfa_tile synth-sfa_top
	signoff run signoff/sfa_tile.toml --early $(BUILD)/flow/sfa_tile/3_place.odb --out $(SIGNOFF_OUT)/early_tile
	signoff run signoff/sfa_top.toml --early $(BUILD)/flow/sfa_top/1_synth.v --out $(SIGNOFF_OUT)/early_top

ci: ci-function check-floorplan-sfa_tile ci-early

# WHOLE SIGN-OFF
# Both levels are built to GDS, the tile's views written, and every check of sign-off
# run on each level, the tile first, because the top's levels check reads its run.
# The project's own checks follow. Each step runs even when one before it failed, and
# make fails at the end if any did.
SIGNOFF_LEVELS := sfa_tile sfa_top
OWN_CHECKS := check-floorplan-sfa_tile check-floorplan-sfa_top check-rf-distance check-reset-x \
  check-latency check-scan check-flat-timing check-clocks

signoff: final-sfa_tile views-sfa_tile signoff-views-sfa_tile final-sfa_top
	@failed=0; \
	for level in $(SIGNOFF_LEVELS); do \
	  signoff run signoff/$$level.toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/$$level || failed=1; \
	done; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || failed=1; \
	done; \
	for level in $(SIGNOFF_LEVELS); do \
	  $(MAKE) --no-print-directory check-vt VT_ODB=$(FLOW_OUT)/$$level/final.odb || failed=1; \
	done; \
	exit $$failed
