# Hand-off views of both levels

.PHONY: handoff handoff-as-built check-abstract

HANDOFF      := $(BUILD)/handoff
HANDOFF_TILE := $(HANDOFF)/dpp_tile
HANDOFF_TOP  := $(HANDOFF)/dpp_top
HANDOFF_WORK := $(HANDOFF)/work

# Finished layouts that the views come from
TOP_SPEF_slow := $(TOP_BUILD)/final.slow.spef
TOP_SPEF_typ  := $(TOP_BUILD)/final.spef
TOP_SPEF_fast := $(TOP_BUILD)/final.fast.spef
HANDOFF_INPUTS := $(TILE_BUILD)/finish.odb $(TOP_BUILD)/finish.odb $(TOP_BUILD)/dpp_top.gds \
    $(TILE_FINAL)/dpp_tile.lef $(TILE_FINAL)/dpp_tile.gds $(TILE_FINAL)/dpp_tile.v \
    $(CORNERS:%=$(TILE_FINAL)/dpp_tile.%.lib) $(CORNERS:%=$(TILE_FINAL)/dpp_tile.%.spef)

# Libraries of the top at each corner, the tile by its own view
SRAM_LIBS_slow := $(SRAM_LIBS_SLOW)
SRAM_LIBS_typ  := $(SRAM_LIBS_TYP)
SRAM_LIBS_fast := $(SRAM_LIBS_FAST)
HANDOFF_LIBS_dpp_top = $(LIB_$(1)) $(SRAM_LIBS_$(1)) $(TILE_FINAL)/dpp_tile.$(1).lib
HANDOFF_LIBS_dpp_tile = $(LIB_$(1))

HANDOFF_VIEWS := \
    $(foreach level,dpp_tile dpp_top,$(foreach kind,gds lef v,$(HANDOFF)/$(level)/$(level).$(kind)) \
        $(CORNERS:%=$(HANDOFF)/$(level)/$(level).%.spef) $(MODES:%=$(HANDOFF)/$(level)/$(level).%.sdc)) \
    $(HANDOFF_TILE)/dpp_tile.spice $(CORNERS:%=$(HANDOFF_TILE)/dpp_tile.%.lib) $(CORNERS:%=$(HANDOFF_TOP)/dpp_top.%.lib)

handoff: $(HANDOFF)/SHA256SUMS check-abstract
	@echo "handoff: views of dpp_tile and dpp_top in $(HANDOFF)"

# Collect the views from the layouts as they stand, without bringing the layouts up to date first
handoff-as-built:
	@$(MAKE) --no-print-directory $(addprefix -o ,$(HANDOFF_INPUTS)) handoff

# Tile: the routed views as the top used them
$(HANDOFF_TILE)/dpp_tile.%: $(TILE_FINAL)/dpp_tile.%
	@mkdir -p $(@D)
	cp $< $@

# Top: layout, netlist and parasitics of the routed top
$(HANDOFF_TOP)/dpp_top.gds: $(TOP_BUILD)/dpp_top.gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_TOP)/dpp_top.v: $(TOP_BUILD)/finish.odb
	@mkdir -p $(@D)
	cp $(TOP_BUILD)/final.v $@

$(HANDOFF_TOP)/dpp_top.%.spef: $(TOP_BUILD)/finish.odb
	@mkdir -p $(@D)
	cp $(TOP_SPEF_$*) $@

# Top abstract with the L-shaped outline
$(HANDOFF_TOP)/dpp_top.lef: $(TOP_BUILD)/finish.odb flow/scripts/abstract.tcl flow/dpp_top/settings.tcl flow/kit.tcl
	@mkdir -p $(@D) $(HANDOFF_WORK)
	@rm -f $@
	@set -o pipefail; LEVEL=dpp_top IN_DB=$< OUT_LEF=$@ $(PNR) $(PNR_FLAGS) flow/scripts/abstract.tcl 2>&1 | \
	    tee $(HANDOFF_WORK)/abstract.log | { grep --line-buffered '^flow:' || true; }
	@test -s $@

# Read the abstract back with the kit's LEFs and place it, then see the check fail on a copy whose
# north-west rectangle runs on over the notch
check-abstract: $(HANDOFF_TOP)/dpp_top.lef
	@echo "handoff: outline and pin check of the top's abstract"
	@set -o pipefail; LEF_FILES="$(TECH_LEF) $(STD_LEF)" ABSTRACT=$< $(VIEWER) $(VIEWER_FLAGS) \
	    scripts/check_abstract.tcl 2>&1 | tee $(HANDOFF_WORK)/check_abstract.log | grep '^check:'
	@sed -E '/^  OBS/,/^  END/ s/^( +RECT +0 [0-9.]+ )[0-9.]+( [0-9.]+ ;)$$/\13046.080\2/' $< > $(HANDOFF_WORK)/notch_closed.lef
	@! cmp -s $< $(HANDOFF_WORK)/notch_closed.lef
	@echo "handoff: the same check of a copy with the notch closed, which must fail"
	@if LEF_FILES="$(TECH_LEF) $(STD_LEF)" ABSTRACT=$(HANDOFF_WORK)/notch_closed.lef $(VIEWER) $(VIEWER_FLAGS) \
	    scripts/check_abstract.tcl > $(HANDOFF_WORK)/notch_closed.log 2>&1; then \
	    echo "handoff: the check passed a closed notch"; exit 1; fi
	@grep 'FAIL the overlap shapes leave no notch' $(HANDOFF_WORK)/notch_closed.log

# Constraints of each mode, written from the routed layout with the port budgets resolved
define handoff_constraints
$(HANDOFF)/$(1)/$(1).%.sdc: $(2)/finish.odb constraints/$(1).%.sdc constraints/$(1).sdc flow/scripts/constraints.tcl $(call HANDOFF_LIBS_$(1),slow)
	@mkdir -p $$(@D) $(HANDOFF_WORK)
	@rm -f $$@
	@set -o pipefail; LEVEL=$(1) MODE=$$* IN_DB=$(2)/finish.odb LIBS="$(call HANDOFF_LIBS_$(1),slow)" \
	    SPEF=$(2)/final.slow.spef FLOW_SDC=constraints/$(1).$$*.sdc OUT_SDC=$$@ \
	    $(PNR) $(PNR_FLAGS) flow/scripts/constraints.tcl 2>&1 | tee $(HANDOFF_WORK)/$(1)_$$*_sdc.log | \
	    { grep --line-buffered '^flow:' || true; }
	@test -s $$@
	@if grep -E "$(PNR_SDC_MISSES)" $(HANDOFF_WORK)/$(1)_$$*_sdc.log; then rm $$@; exit 1; fi
endef

$(eval $(call handoff_constraints,dpp_tile,$(TILE_BUILD)))
$(eval $(call handoff_constraints,dpp_top,$(TOP_BUILD)))

# Functional constraints of the top without its input drivers, for its timing views
$(HANDOFF_WORK)/dpp_top.view.sdc: constraints/dpp_top.func.sdc constraints/dpp_top.sdc
	@mkdir -p $(@D)
	sed '/set_driving_cell/d' constraints/dpp_top.sdc > $(@D)/dpp_top.undriven.sdc
	sed 's|constraints/dpp_top.sdc|$(@D)/dpp_top.undriven.sdc|' constraints/dpp_top.func.sdc > $@
	grep -q 'dpp_top.undriven.sdc' $@
	! grep -q set_driving_cell $(@D)/dpp_top.undriven.sdc

# Timing views of the top, one corner a session, as the tile's are written
$(HANDOFF_TOP)/dpp_top.%.lib: $(TOP_BUILD)/finish.odb $(HANDOFF_WORK)/dpp_top.view.sdc flow/scripts/handoff.tcl $(TILE_FINAL)/dpp_tile.%.lib
	@mkdir -p $(@D) $(HANDOFF_WORK)/top_$*
	@rm -f $@
	@echo "handoff: dpp_top timing view, $* corner"
	@set -o pipefail; LEVEL=dpp_top RESULTS=$(HANDOFF_WORK) IN_DB=$(TOP_BUILD)/finish.odb CORNER=$* \
	    LIBS="$(call HANDOFF_LIBS_dpp_top,$*)" SPEF=$(TOP_SPEF_$*) VIEWS=$(HANDOFF_WORK)/top_$* \
	    FLOW_SDC=$(HANDOFF_WORK)/dpp_top.view.sdc $(PNR) $(PNR_FLAGS) flow/scripts/handoff.tcl 2>&1 | \
	    tee $(HANDOFF_WORK)/dpp_top_$*_lib.log | { grep --line-buffered '^flow:' || true; }
	@if grep -E "$(PNR_SDC_MISSES)" $(HANDOFF_WORK)/dpp_top_$*_lib.log; then exit 1; fi
	cp $(HANDOFF_WORK)/top_$*/dpp_top.$*.lib $@

# Checksums of every view
$(HANDOFF)/SHA256SUMS: $(HANDOFF_VIEWS)
	cd $(HANDOFF) && sha256sum $(HANDOFF_VIEWS:$(HANDOFF)/%=%) > SHA256SUMS
	@echo "handoff: $(words $(HANDOFF_VIEWS)) views listed in $@"
