# Fill checks and timing with the fill's allowance

.PHONY: fill-check flat-timing-filled

FILL_CHECKS := $(CHECKS)/fill
FILL_CHECK_ARGS = --top $(1) --def $(2)/final.def --fill-rules $(FILL_RULES) --metal-space $(FILL_METAL_SPACE) $(FILL_ARGS_$(1))

# Hold both GDS files to the fill's own rules, after a copy of the tile with active fill over a cell and Metal2
# fill 0.3 um from a wire, which must fail
fill-check: $(TILE_BUILD)/dpp_tile.gds $(TOP_BUILD)/dpp_top.gds
	@rm -rf $(FILL_CHECKS)/check
	@mkdir -p $(FILL_CHECKS)/check
	$(PYTHON) scripts/fill.py spoil --gds $(TILE_BUILD)/dpp_tile.gds --top dpp_tile --out $(FILL_CHECKS)/check/spoiled.gds
	@echo "fill check: spoiled copy of dpp_tile, which must fail"
	@if $(PYTHON) scripts/fill.py check --gds $(FILL_CHECKS)/check/spoiled.gds $(call FILL_CHECK_ARGS,dpp_tile,$(TILE_BUILD)) \
	    > $(FILL_CHECKS)/check/spoiled.log 2>&1; then echo "fill check: the spoiled copy passed"; exit 1; fi
	@grep 'FAIL Activ: 1 fill shapes over a cell outline' $(FILL_CHECKS)/check/spoiled.log
	@grep 'FAIL Metal2: .* closer than' $(FILL_CHECKS)/check/spoiled.log
	$(PYTHON) scripts/fill.py check --gds $(TILE_BUILD)/dpp_tile.gds $(call FILL_CHECK_ARGS,dpp_tile,$(TILE_BUILD))
	$(PYTHON) scripts/fill.py check --gds $(TOP_BUILD)/dpp_top.gds $(call FILL_CHECK_ARGS,dpp_top,$(TOP_BUILD))

# Wire layers of each level and the fill around them. The top's TopMetal1 fill runs over the tiles.
ALLOWANCE := $(FILL_CHECKS)/allowance
ALLOWANCE_WIRES_dpp_tile  := Metal1 Metal2 Metal3 Metal4 Metal5
ALLOWANCE_FILLED_dpp_tile := Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1
ALLOWANCE_WIRES_dpp_top   := Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1
ALLOWANCE_FILLED_dpp_top  := Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1

# Derive a level's factor and scale its slow and fast parasitics by it: $(1) level, $(2) folder
define allowance_level
	$(PYTHON) scripts/spef_allowance.py derive --rules $(RCX_RULES) --level $(1) --wires $(ALLOWANCE_WIRES_$(1)) \
	    --filled $(ALLOWANCE_FILLED_$(1)) --fill-rules $(FILL_RULES) --metal-space $(FILL_METAL_SPACE) \
	    --out $(ALLOWANCE)/$(1).factor
	for corner in slow fast; do \
	    $(PYTHON) scripts/spef_allowance.py scale --spef $(2)/final.$$corner.spef --factor $(ALLOWANCE)/$(1).factor \
	        --out $(ALLOWANCE)/$(1).$$corner.spef && \
	    $(PYTHON) scripts/spef_allowance.py verify --spef $(2)/final.$$corner.spef --scaled $(ALLOWANCE)/$(1).$$corner.spef \
	        --factor $(ALLOWANCE)/$(1).factor || exit 1; \
	done
endef

# Flat timing with every capacitance of both levels scaled by its level's factor, in both modes. The parasitics
# are checked against the extracted ones first, and the unscaled tile parasitics must fail that check.
flat-timing-filled: FLAT_SPEF = $(ALLOWANCE)/$(notdir $(1)).$(2).spef
flat-timing-filled: $(TOP_BUILD)/$(CHECK_DB) $(TILE_BUILD)/$(CHECK_DB)
	@test "$(CHECK_LAYOUT)" = routed || { echo "flat: the fill allowance needs the routed layouts"; exit 1; }
	@rm -rf $(ALLOWANCE)
	@mkdir -p $(ALLOWANCE)
	$(call allowance_level,dpp_tile,$(TILE_BUILD))
	$(call allowance_level,dpp_top,$(TOP_BUILD))
	@echo "allowance: unscaled tile parasitics, which must fail"
	@if $(PYTHON) scripts/spef_allowance.py verify --spef $(TILE_BUILD)/final.slow.spef --scaled $(TILE_BUILD)/final.slow.spef \
	    --factor $(ALLOWANCE)/dpp_tile.factor > $(ALLOWANCE)/unscaled.log 2>&1; then echo "allowance: the unscaled file passed"; exit 1; fi
	@grep 'FAIL capacitance unit' $(ALLOWANCE)/unscaled.log
	@status=0; for mode in func shift; do \
	    echo "flat: $$mode mode, routed netlists, extracted parasitics with the fill allowance"; \
	    set -o pipefail; $(call flat_run,$$mode,$(ALLOWANCE)/$$mode,$(ALLOWANCE)/dpp_tile.slow.spef,$(ALLOWANCE)/dpp_tile.fast.spef) \
	        2>&1 | tee $(ALLOWANCE)/$$mode.log | { grep --line-buffered '^flat:\|^Pole loop\|^pixel \|^ *[0-9]\+  u_tile' || true; } || status=1; \
	done; exit $$status
