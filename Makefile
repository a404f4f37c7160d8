# Zizania-DPP build

SHELL := /bin/bash
.DEFAULT_GOAL := help
ROOT := $(abspath .)
BUILD := build
PYTHON ?= python3

include tools/tools.mk
-include tools/sim.mk
include flow/flow.mk
include tb/tb.mk
-include formal/formal.mk
-include flow/back.mk
-include scripts/checks.mk
-include scripts/records.mk
-include scripts/fill.mk
-include flow/handoff.mk
-include scripts/views.mk
-include scripts/dropin.mk
-include eco/eco.mk
-include eco/eco2.mk
-include eco/eco3.mk
-include scripts/masks.mk
-include scripts/power.mk
# The ECO of revision 1.1 is a 140 MHz stage; the 150 MHz grade implements revision 1.1 anew, and its
# metal-only fix of revision 1.2 belongs to that grade alone
ifeq ($(GRADE),)
-include flow/eco.mk
else ifeq ($(GRADE),150)
-include flow/eco2.mk
endif
-include eco/bench.mk
-include eco/bench2.mk
-include eco/bench3.mk
-include eco/verif3.mk
-include formal/proof3.mk
-include tests/apb_timing/apb_timing.mk

.PHONY: help test model-tests lint signoff-func-tile signoff-func-top signoff-func-eco eco-model-tests

help:
	@echo "make test        CI checks (specification lock, benches, model, tile placement, equivalence, early sign-off)"
	@echo "make cases       regenerate the bench cases from the reference model"
	@echo "make bench-tile  tile bench, every run"
	@echo "make bench-top   top bench, every run"
	@echo "make place-tile  tile through detailed placement"
	@echo "make model       protocol models (outside CI)"

# Reference model unit tests
model-tests:
	$(PYTHON) -m pytest -q model

# Specification lock, design description, benches, coverage and mutants at both levels
signoff-func-tile:
	signoff run signoff/dpp_tile.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff-func/dpp_tile

signoff-func-top:
	signoff run signoff/dpp_top.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff-func/dpp_top

# The same checks of revision 1.1, on the patched copy
eco-model-tests: eco-sources
	cd $(ECO_SRC) && $(PYTHON) -m pytest -q -p no:cacheprovider model

signoff-func-eco: eco-sources
	signoff run signoff/dpp_top_eco1.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff-func/dpp_top_eco1

# The same checks of revision 1.2, on its patched copy
.PHONY: eco2-model-tests signoff-func-eco2
eco2-model-tests: eco2-sources
	cd $(ECO2_SRC) && $(PYTHON) -m pytest -q -p no:cacheprovider model

signoff-func-eco2: eco2-sources
	signoff run signoff/dpp_top_150_eco2.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff-func/dpp_top_150_eco2

# Lock and design checks of the 150 MHz grade's levels, whose benches and runs are those of 1.0.1's tile and
# 1.1's top, and the grade's early sign-off: its tile placed and its top synthesized at 6.666 ns
.PHONY: signoff-func-grade early-grade
signoff-func-grade: eco-sources
	signoff run signoff/dpp_tile_150.toml --only lock,design --out $(BUILD)/signoff-func/dpp_tile_150
	signoff run signoff/dpp_top_150.toml --only lock,design --out $(BUILD)/signoff-func/dpp_top_150

early-grade: eco-sources eco2-sources
	$(MAKE) --no-print-directory GRADE=150 place-tile early-tile early-top early-eco2

# The grade laid out for power (release 1.5) on revision 1.3's patched copy: the function checks of both levels,
# its tile placed and proven equal to its RTL, the early sign-off of the placed tile and the synthesized top, and
# the floorplan and scan check of the placed tile
.PHONY: signoff-func-lp early-lp
signoff-func-lp: eco3-sources
	signoff run signoff/dpp_tile_150_lp.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff-func/dpp_tile_150_lp
	signoff run signoff/dpp_top_150_lp.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff-func/dpp_top_150_lp

early-lp: eco3-sources
	$(MAKE) --no-print-directory GRADE=150_lp place-tile equiv-tile early-tile early-top check-floorplan

# CI entry point
test: model-tests eco-model-tests eco2-model-tests eco3-model-tests signoff-func-tile signoff-func-top signoff-func-eco signoff-func-eco2 eco-old-bench eco2-old-bench eco2-mutants eco3-gating eco3-mutants eco3-old-bench eco3-proof place-tile equiv-tile early-tile early-top check-floorplan signoff-func-grade early-grade \
    signoff-func-lp early-lp
	@echo "make test: every step passed"

# Whole sign-off: both levels to GDS, the sign-off command on the tile and then the top, and the project's
# own checks on the routed layouts; then the ECO's top of revision 1.1, its sign-off and the checks on its
# layout, the released hand-offs against their records, the 150 MHz grade's levels, their sign-off, the
# checks on their layouts and the drop-in check of their abstracts, and the grade's metal-only fix of revision
# 1.2 with its sign-off and checks. Every step runs, and the target fails if any of them failed.
SIGNOFF_CHECKS := check-layout-tile check-layout-top scan-sim-tile scan-sim-top xcheck-top flat-timing measure antenna-strict \
    check-views chip-side fill-check flat-timing-filled route-room density tile-spice-check tied-registers \
    equiv-routed

# The 150 MHz grade is built and checked as the 140 MHz levels are, and its abstracts must drop in for both
# releases'
GRADE_CHECKS := $(SIGNOFF_CHECKS) spares

# Every check that reads the top runs again on the ECO's layout: the floorplan check, scan shift, reset from X,
# flat timing with the loop slack, the measured targets, antennas, the views against flat timing, the chip side,
# the fill, flat timing with fill and the densities. The tile's floorplan check, scan shift, SPICE netlist, tied
# registers and equivalence read the tile alone, which the ECO leaves as it is, so they are not repeated. The
# routing room is a figure of the top's first global route: the ECO routes only its own nets incrementally on
# that route, and the global route that its database keeps mixes both runs, whose guides and usage map don't
# agree, so 1.0.1's figures stand.
TILE_CHECKS := check-layout-tile scan-sim-tile tile-spice-check tied-registers equiv-routed
ECO_CHECKS  := $(filter-out $(TILE_CHECKS) route-room,$(SIGNOFF_CHECKS))

# The grade's metal-only fix of revision 1.2 is checked as the ECO is, and also against release 1.3's masks and
# wiring and with its used spares; its abstract must equal 1.3's and drop in for both releases
ECO2_CHECKS := $(ECO_CHECKS) spares eco2-wiring mask-check

# The grade laid out for power is checked as the grade is
LP_CHECKS := $(GRADE_CHECKS)

# SIGNOFF_FLAGS=--release for a release, --record to renew runs/signoff.csv after figures moved
SIGNOFF_FLAGS ?=

.PHONY: signoff layouts
layouts: gds-tile views-tile-final gds-top

signoff: layouts
	@failed=""; level_open=""; \
	for level in dpp_tile dpp_top; do \
	    echo "signoff: $$level"; \
	    set -o pipefail; signoff run signoff/$$level.toml $(SIGNOFF_FLAGS) 2>&1 | tee $(BUILD)/signoff-$$level.txt \
	        || failed="$$failed $$level"; \
	done; \
	for check in $(SIGNOFF_CHECKS); do \
	    echo "signoff: $$check"; \
	    $(MAKE) --no-print-directory CHECK_LAYOUT=routed $$check || failed="$$failed $$check"; \
	done; \
	echo "signoff: eco-top"; \
	if $(MAKE) --no-print-directory eco-top; then \
	    echo "signoff: dpp_top_eco1"; \
	    set -o pipefail; signoff run signoff/dpp_top_eco1.toml $(SIGNOFF_FLAGS) 2>&1 | tee $(BUILD)/signoff-dpp_top_eco1.txt \
	        || failed="$$failed dpp_top_eco1"; \
	    for check in $(ECO_CHECKS); do \
	        echo "signoff: $$check on dpp_top_eco1"; \
	        $(MAKE) --no-print-directory CHECK_LAYOUT=routed CHECK_TOP=$(ECO_BUILD) $$check \
	            || failed="$$failed dpp_top_eco1/$$check"; \
	    done; \
	else \
	    rm -f $(BUILD)/signoff-dpp_top_eco1.txt; \
	    failed="$$failed eco-top"; \
	fi; \
	echo "signoff: handoff-records"; \
	$(MAKE) --no-print-directory handoff-records || failed="$$failed handoff-records"; \
	echo "signoff: 150 MHz grade layouts"; \
	if $(MAKE) --no-print-directory GRADE=150 layouts; then \
	    for level in dpp_tile_150 dpp_top_150; do \
	        echo "signoff: $$level"; \
	        set -o pipefail; signoff run signoff/$$level.toml $(SIGNOFF_FLAGS) 2>&1 | tee $(BUILD)/signoff-$$level.txt \
	            || failed="$$failed $$level"; \
	    done; \
	    for check in $(GRADE_CHECKS); do \
	        echo "signoff: $$check on the 150 MHz grade"; \
	        $(MAKE) --no-print-directory GRADE=150 CHECK_LAYOUT=routed $$check || failed="$$failed 150/$$check"; \
	    done; \
	    echo "signoff: lef-dropin"; \
	    { $(MAKE) --no-print-directory GRADE=150 handoff && $(MAKE) --no-print-directory lef-dropin; } \
	        || failed="$$failed lef-dropin"; \
	else \
	    rm -f $(BUILD)/signoff-dpp_tile_150.txt $(BUILD)/signoff-dpp_top_150.txt; \
	    failed="$$failed 150/layouts"; \
	fi; \
	echo "signoff: 150 MHz grade, revision 1.2 fix"; \
	if $(MAKE) --no-print-directory GRADE=150 eco2-top; then \
	    echo "signoff: dpp_top_150_eco2"; \
	    set -o pipefail; signoff run signoff/dpp_top_150_eco2.toml $(SIGNOFF_FLAGS) 2>&1 | \
	        tee $(BUILD)/signoff-dpp_top_150_eco2.txt || failed="$$failed dpp_top_150_eco2"; \
	    for check in $(ECO2_CHECKS); do \
	        echo "signoff: $$check on dpp_top_150_eco2"; \
	        $(MAKE) --no-print-directory GRADE=150 CHECK_LAYOUT=routed CHECK_TOP=$(ECO2_BUILD) $$check \
	            || failed="$$failed 150-eco2/$$check"; \
	    done; \
	    echo "signoff: lef-dropin of dpp_top_150_eco2"; \
	    { $(MAKE) --no-print-directory GRADE=150 eco2-handoff && \
	      $(MAKE) --no-print-directory lef-dropin DROPIN_TOP=$(HANDOFF)/dpp_top_150_eco2/dpp_top.lef \
	          DROPIN=$(BUILD)/checks-eco2/dropin; } || failed="$$failed 150-eco2/lef-dropin"; \
	else \
	    rm -f $(BUILD)/signoff-dpp_top_150_eco2.txt; \
	    failed="$$failed 150-eco2/layout"; \
	fi; \
	echo "signoff: 150 MHz grade laid out for power, layouts"; \
	if $(MAKE) --no-print-directory GRADE=150_lp layouts; then \
	    for level in dpp_tile_150_lp dpp_top_150_lp; do \
	        echo "signoff: $$level"; \
	        set -o pipefail; signoff run signoff/$$level.toml $(SIGNOFF_FLAGS) 2>&1 | tee $(BUILD)/signoff-$$level.txt \
	            || failed="$$failed $$level"; \
	    done; \
	    for check in $(LP_CHECKS); do \
	        echo "signoff: $$check on the grade laid out for power"; \
	        $(MAKE) --no-print-directory GRADE=150_lp CHECK_LAYOUT=routed $$check || failed="$$failed 150_lp/$$check"; \
	    done; \
	    echo "signoff: lef-dropin of the grade laid out for power"; \
	    { $(MAKE) --no-print-directory GRADE=150_lp handoff && \
	      $(MAKE) --no-print-directory lef-dropin DROPIN_TILE=$(HANDOFF)/dpp_tile_150_lp/dpp_tile.lef \
	          DROPIN_TOP=$(HANDOFF)/dpp_top_150_lp/dpp_top.lef DROPIN=$(BUILD)/checks_150_lp/dropin; } \
	        || failed="$$failed 150_lp/lef-dropin"; \
	else \
	    rm -f $(BUILD)/signoff-dpp_tile_150_lp.txt $(BUILD)/signoff-dpp_top_150_lp.txt; \
	    failed="$$failed 150_lp/layouts"; \
	fi; \
	verdicts=""; \
	for level in dpp_tile dpp_top dpp_top_eco1 dpp_tile_150 dpp_top_150 dpp_top_150_eco2 dpp_tile_150_lp dpp_top_150_lp; do \
	    verdict=$$(grep -o '^SIGNOFF [A-Z]*' $(BUILD)/signoff-$$level.txt | tail -n 1); \
	    verdicts="$$verdicts $$level: $${verdict:-SIGNOFF ERROR (no verdict)};"; \
	    [ "$$verdict" = "SIGNOFF PASS" ] || level_open=1; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff:$$verdicts failed:$$failed"; exit 1; fi; \
	if [ -n "$$level_open" ]; then echo "signoff:$$verdicts every project check passed, not signed off"; exit 0; fi; \
	echo "signoff:$$verdicts every project check passed"
