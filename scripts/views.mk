# Timing views against flat timing, and a chip-side netlist timed from the top's views

.PHONY: check-views chip-side

VIEWS_CHECK := $(CHECKS)/views

# Input slews of the comparison: the ideal edges that the views were written with, and 0.15 ns, the sign-off's
# limit for a clock pin's slew, which lies between the tables' breakpoints
VIEW_SLEWS := 0 0.15

# Hold every view within 20 ps of flat timing. That is under half the 50 ps hold uncertainty that the chip adds
# on each port path, and above what the top's view loses by holding the tiles as their own views (16 ps on the
# scan ports of the signed-off layouts) and by interpolating its tables (2 ps). Neither side models crosstalk.
VIEW_TOLERANCE := 0.020

# Derates of the constraints, which a timer applies to a view's delays but not to its checks
VIEW_DERATES := 0.95 1.05

# Views and parasitics of the checked top, 1.0.1's or the ECO's, or the 150 MHz grade's or its fix's
ifeq ($(CHECK_ECO),)
CHECK_VIEWS      := $(HANDOFF_TOP)
CHECK_VIEWS_WORK := $(HANDOFF_WORK)
CHECK_TOP_SPEF    = $(TOP_SPEF_$(1))
else ifeq ($(CHECK_ECO),2)
CHECK_VIEWS      := $(HANDOFF)/dpp_top_150_eco2
CHECK_VIEWS_WORK := $(HANDOFF_WORK)/dpp_top_150_eco2
CHECK_TOP_SPEF    = $(CHECK_TOP)/final$(if $(filter typ,$(1)),,.$(1)).spef
else
CHECK_VIEWS      := $(HANDOFF_ECO)
CHECK_VIEWS_WORK := $(HANDOFF_ECO_WORK)
CHECK_TOP_SPEF    = $(ECO_SPEF_$(1))
endif

# Libraries, netlists and parasitics of each level at each corner, the tiles' below the top
VIEW_LIBS_dpp_tile  = $(LIB_$(1))
VIEW_LIBS_dpp_top   = $(LIB_$(1)) $(SRAM_LIBS_$(1))
VIEW_NETLISTS_dpp_tile := $(TILE_BUILD)/final.v
VIEW_NETLISTS_dpp_top  := $(CHECK_TOP)/final.v $(TILE_BUILD)/final.v
VIEW_SPEF_dpp_tile   = $(TILE_SPEF_$(1))
VIEW_SPEF_dpp_top    = $(call CHECK_TOP_SPEF,$(1))
VIEW_BLOCKS_dpp_tile =
VIEW_BLOCKS_dpp_top  = dpp_tile $(TILE_SPEF_$(1))
VIEW_LIB_dpp_tile    = $(HANDOFF_TILE)/dpp_tile.$(1).lib
VIEW_LIB_dpp_top     = $(CHECK_VIEWS)/dpp_top.$(1).lib
VIEW_DB_dpp_tile     := $(TILE_BUILD)/finish.odb
VIEW_DB_dpp_top      := $(CHECK_TOP)/finish.odb $(TILE_BUILD)/finish.odb

# Constraints of each mode without the input drivers, as the views were written
$(VIEWS_CHECK)/dpp_top.%.sdc: $(call level_sdc,dpp_top,%) $(call LEVEL_SDCS,dpp_top)
	@mkdir -p $(@D)
	$(call undriven_sdc,dpp_top,$<,$@)

$(VIEWS_CHECK)/dpp_tile.%.sdc: $(call level_sdc,dpp_tile,%) $(call LEVEL_SDCS,dpp_tile)
	@mkdir -p $(@D)
	sed 's|^source constraints/dpp_tile[_0-9a-z.]*\.sdc|set timing_view 1\n&|' $< > $@
	grep -q '^set timing_view 1' $@

# Flat timing figures of every port of one level in one mode at one corner: $(1) level, $(2) mode, $(3) corner
define view_figures
$(VIEWS_CHECK)/figures/$(1).$(2).$(3).txt: $(VIEW_DB_$(1)) $(VIEWS_CHECK)/$(1).$(2).sdc scripts/port_figures.tcl
	@mkdir -p $$(@D)
	@rm -f $$@
	@set -o pipefail; LEVEL=$(1) MODE=$(2) CORNER=$(3) LIBS="$(call VIEW_LIBS_$(1),$(3))" \
	    NETLISTS="$(VIEW_NETLISTS_$(1))" SPEF=$(call VIEW_SPEF_$(1),$(3)) BLOCK_SPEFS="$(call VIEW_BLOCKS_$(1),$(3))" \
	    SDC=$(VIEWS_CHECK)/$(1).$(2).sdc SLEWS="$(VIEW_SLEWS)" OUT=$$@ $(STA) $(STA_FLAGS) scripts/port_figures.tcl 2>&1 | \
	    tee $(VIEWS_CHECK)/figures/$(1).$(2).$(3).log | { grep --line-buffered '^figures:' || true; }
	@test -s $$@
	@if grep -E "$(PNR_SDC_MISSES)" $(VIEWS_CHECK)/figures/$(1).$(2).$(3).log; then rm $$@; exit 1; fi
endef

$(foreach level,dpp_tile dpp_top,$(foreach mode,$(MODES),$(foreach corner,$(CORNERS),\
    $(eval $(call view_figures,$(level),$(mode),$(corner))))))

VIEW_FIGURES := $(foreach level,dpp_tile dpp_top,$(foreach mode,$(MODES),$(foreach corner,$(CORNERS),\
    $(VIEWS_CHECK)/figures/$(level).$(mode).$(corner).txt)))
VIEW_ARGS := --figures $(VIEW_FIGURES) --slews $(VIEW_SLEWS) --tolerance $(VIEW_TOLERANCE) --derates $(VIEW_DERATES)

# Compare every view with flat timing at its corner, after a copy of the top's slow view whose rdo_valid is
# 0.5 ns late, which must fail
check-views: $(if $(CHECK_ECO),$(CHECK_TOP_ROUTED)) $(VIEW_FIGURES) $(foreach corner,$(CORNERS),$(call VIEW_LIB_dpp_tile,$(corner)) $(call VIEW_LIB_dpp_top,$(corner)))
	$(PYTHON) scripts/check_views.py shift $(call VIEW_LIB_dpp_top,slow) --pin rdo_valid --by 0.5 \
	    --out $(VIEWS_CHECK)/rdo_valid_late.lib
	@echo "views: copy of the top's slow view with rdo_valid 0.5 ns late, which must fail"
	@if $(PYTHON) scripts/check_views.py check --view dpp_top slow $(VIEWS_CHECK)/rdo_valid_late.lib $(VIEW_ARGS) \
	    > $(VIEWS_CHECK)/rdo_valid_late.log 2>&1; then echo "views: the late copy passed"; exit 1; fi
	@grep 'FAIL dpp_top slow rdo_valid clock to output, late' $(VIEWS_CHECK)/rdo_valid_late.log | head -1
	@! grep 'FAIL' $(VIEWS_CHECK)/rdo_valid_late.log | grep -v 'rdo_valid\|differences beyond'
	$(PYTHON) scripts/check_views.py check $(VIEW_ARGS) --table $(VIEWS_CHECK)/differences.tsv \
	    $(foreach level,dpp_tile dpp_top,$(foreach corner,$(CORNERS),--view $(level) $(corner) $(call VIEW_LIB_$(level),$(corner))))

# Chip side: a netlist that holds the top by its abstract and timing view, with the specification's port budgets
# on chip registers clocked as late as the block's port registers, timed in both modes at the slow and fast
# corners beside the top with the tile's views and flat timing. A copy of the top's view whose rdo_valid is
# 3 ns late must fail first.
CHIP_SIDE    := $(VIEWS_CHECK)/chip_side
CHIP_CASE    := tests/chip_side
CHIP_CORNERS := slow fast

CHIP_VARS_chip_side  = TOP=chip_side LEFS="$(TECH_LEF) $(STD_LEF) $(CHECK_VIEWS)/dpp_top.lef" LIBS="$(LIB_$(2)) $(3)" \
    NETLISTS=$(CHIP_CASE)/chip_side.v SPEF= BLOCK_SPEFS= LATENCY=$(CHECK_VIEWS_WORK)/top_$(2)/dpp_top.$(2).latency \
    SDC=$(CHIP_CASE)/chip_side$(if $(filter func,$(1)),$(GRADE_SUFFIX)).$(1).sdc
CHIP_VARS_block = TOP=dpp_top LEFS= LIBS="$(LIB_$(2)) $(SRAM_LIBS_$(2)) $(TILE_FINAL)/dpp_tile.$(2).lib" \
    NETLISTS=$(CHECK_TOP)/final.v SPEF=$(call CHECK_TOP_SPEF,$(2)) BLOCK_SPEFS= LATENCY= SDC=$(call level_sdc,dpp_top,$(1))
CHIP_VARS_flat = TOP=dpp_top LEFS= LIBS="$(LIB_$(2)) $(SRAM_LIBS_$(2))" \
    NETLISTS="$(CHECK_TOP)/final.v $(TILE_BUILD)/final.v" SPEF=$(call CHECK_TOP_SPEF,$(2)) \
    BLOCK_SPEFS="dpp_tile $(TILE_SPEF_$(2))" LATENCY= SDC=$(call level_sdc,dpp_top,$(1))

# Port slack of one design: $(1) design, $(2) mode, $(3) corner, $(4) name in the reports, $(5) the top's view
define port_slack
	@set -o pipefail; DESIGN=$(4) MODE=$(2) CORNER=$(3) $(call CHIP_VARS_$(1),$(2),$(3),$(5)) \
	    OUT=$(CHIP_SIDE)/$(4).$(2).$(3).txt $(STA) $(STA_FLAGS) scripts/port_slack.tcl 2>&1 | \
	    tee $(CHIP_SIDE)/$(4).$(2).$(3).log | grep --line-buffered '^slack:'
	@! grep -E "$(PNR_SDC_MISSES)" $(CHIP_SIDE)/$(4).$(2).$(3).log

endef

chip-side: $(if $(CHECK_ECO),$(CHECK_TOP_ROUTED)) $(foreach corner,$(CHIP_CORNERS),$(call VIEW_LIB_dpp_top,$(corner))) $(CHECK_VIEWS)/dpp_top.lef \
    $(CHECK_TOP_ROUTED) $(TILE_BUILD)/finish.odb $(CHIP_CASE)/chip_side.v $(MODES:%=$(CHIP_CASE)/chip_side.%.sdc) $(if $(GRADE),$(CHIP_CASE)/chip_side$(GRADE_SUFFIX).func.sdc) \
    $(CHIP_CASE)/chip_side.sdc scripts/port_slack.tcl
	@rm -rf $(CHIP_SIDE)
	@mkdir -p $(CHIP_SIDE)
	$(PYTHON) scripts/check_views.py shift $(call VIEW_LIB_dpp_top,slow) --pin rdo_valid --by 3.0 \
	    --out $(CHIP_SIDE)/rdo_valid_late.lib
	@echo "chip-side: the top's slow view with rdo_valid 3 ns late, which must fail"
	@if DESIGN=late MODE=func CORNER=slow $(call CHIP_VARS_chip_side,func,slow,$(CHIP_SIDE)/rdo_valid_late.lib) \
	    OUT=$(CHIP_SIDE)/late.txt $(STA) $(STA_FLAGS) scripts/port_slack.tcl > $(CHIP_SIDE)/late.log 2>&1; then \
	    echo "chip-side: the late view passed"; exit 1; fi
	@grep 'slack: FAIL late func slow: readout outputs setup slack' $(CHIP_SIDE)/late.log
	$(foreach mode,$(MODES),$(foreach corner,$(CHIP_CORNERS),$(foreach design,chip_side block flat,\
	    $(call port_slack,$(design),$(mode),$(corner),$(design),$(call VIEW_LIB_dpp_top,$(corner))))))
	$(PYTHON) scripts/check_views.py slacks $(CHIP_SIDE)/*.*.*.txt --out $(CHIP_SIDE)/slacks.txt
