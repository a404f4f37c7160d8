# Hand-off views of both levels, and of the top of revision 1.1

.PHONY: handoff handoff-as-built check-abstract

HANDOFF      := $(BUILD)/handoff
HANDOFF_TILE := $(HANDOFF)/dpp_tile$(GRADE_SUFFIX)
HANDOFF_TOP  := $(HANDOFF)/dpp_top$(GRADE_SUFFIX)
HANDOFF_WORK := $(HANDOFF)/work$(GRADE_SUFFIX)
HANDOFF_SUMS := $(HANDOFF)/SHA256SUMS$(GRADE_SUFFIX:_%=.%)
HANDOFF_ECO      := $(HANDOFF)/dpp_top_eco1
HANDOFF_ECO_WORK := $(HANDOFF_WORK)/dpp_top_eco1

# Finished layouts that the views come from
TOP_SPEF_slow := $(TOP_BUILD)/final.slow.spef
TOP_SPEF_typ  := $(TOP_BUILD)/final.spef
TOP_SPEF_fast := $(TOP_BUILD)/final.fast.spef
HANDOFF_INPUTS := $(TILE_BUILD)/finish.odb $(TOP_BUILD)/finish.odb $(TOP_BUILD)/dpp_top.gds \
    $(TILE_FINAL)/dpp_tile.lef $(TILE_FINAL)/dpp_tile.gds $(TILE_FINAL)/dpp_tile.v \
    $(CORNERS:%=$(TILE_FINAL)/dpp_tile.%.lib) $(CORNERS:%=$(TILE_FINAL)/dpp_tile.%.spef)
ECO_SPEF_slow := $(ECO_BUILD)/final.slow.spef
ECO_SPEF_typ  := $(ECO_BUILD)/final.spef
ECO_SPEF_fast := $(ECO_BUILD)/final.fast.spef
ECO_HANDOFF_INPUTS := $(ECO_LAYOUT) $(ECO_BUILD)/finish.odb $(ECO_BUILD)/dpp_top.gds

# Libraries of the top at each corner, the tile by its own view
SRAM_LIBS_slow := $(SRAM_LIBS_SLOW)
SRAM_LIBS_typ  := $(SRAM_LIBS_TYP)
SRAM_LIBS_fast := $(SRAM_LIBS_FAST)
HANDOFF_LIBS_dpp_top = $(LIB_$(1)) $(SRAM_LIBS_$(1)) $(TILE_FINAL)/dpp_tile.$(1).lib
HANDOFF_LIBS_dpp_tile = $(LIB_$(1))

HANDOFF_VIEWS := \
    $(foreach level,dpp_tile dpp_top,$(foreach kind,gds lef v,$(HANDOFF)/$(level)$(GRADE_SUFFIX)/$(level).$(kind)) \
        $(CORNERS:%=$(HANDOFF)/$(level)$(GRADE_SUFFIX)/$(level).%.spef) \
        $(MODES:%=$(HANDOFF)/$(level)$(GRADE_SUFFIX)/$(level).%.sdc)) \
    $(HANDOFF_TILE)/dpp_tile.spice $(CORNERS:%=$(HANDOFF_TILE)/dpp_tile.%.lib) $(CORNERS:%=$(HANDOFF_TOP)/dpp_top.%.lib)

# Views of the ECO's top beside them, each written from the ECO's layout as the top's are
HANDOFF_ECO_VIEWS := $(foreach kind,gds lef v,$(HANDOFF_ECO)/dpp_top.$(kind)) $(CORNERS:%=$(HANDOFF_ECO)/dpp_top.%.spef) \
    $(MODES:%=$(HANDOFF_ECO)/dpp_top.%.sdc) $(CORNERS:%=$(HANDOFF_ECO)/dpp_top.%.lib)

ifeq ($(GRADE),)
handoff: $(HANDOFF_SUMS) check-abstract $(ECO_LAYOUT) $(HANDOFF)/SHA256SUMS.eco1
	@echo "handoff: views of dpp_tile and dpp_top in $(HANDOFF)"
	@echo "handoff: views of the revision 1.1 top in $(HANDOFF_ECO)"
else
handoff: $(HANDOFF_SUMS) check-abstract
	@echo "handoff: views of the $(GRADE) MHz grade in $(HANDOFF_TILE) and $(HANDOFF_TOP)"
endif

# Collect the views from the layouts as they stand, without bringing the layouts up to date first
handoff-as-built:
	@$(MAKE) --no-print-directory $(addprefix -o ,$(HANDOFF_INPUTS) $(ECO_HANDOFF_INPUTS)) handoff

# Tile: the routed views as the top used them
$(HANDOFF_TILE)/dpp_tile.%: $(TILE_FINAL)/dpp_tile.%
	@mkdir -p $(@D)
	cp $< $@

# Top: layout, netlist and parasitics of a routed top: $(1) view folder, $(2) layout folder, $(3) its SPEF by corner
define top_layout_views
$(1)/dpp_top.gds: $(2)/dpp_top.gds
	@mkdir -p $$(@D)
	cp $$< $$@

$(1)/dpp_top.v: $(2)/finish.odb
	@mkdir -p $$(@D)
	cp $(2)/final.v $$@

$(1)/dpp_top.%.spef: $(2)/finish.odb
	@mkdir -p $$(@D)
	cp $$($(3)_$$*) $$@
endef

$(eval $(call top_layout_views,$(HANDOFF_TOP),$(TOP_BUILD),TOP_SPEF))
$(eval $(call top_layout_views,$(HANDOFF_ECO),$(ECO_BUILD),ECO_SPEF))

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

# Abstract of the ECO's top by the same script, which must equal that of 1.0.1. It is written to the work folder
# first, so that one that differs never reaches the hand-off.
$(HANDOFF_ECO)/dpp_top.lef: $(ECO_BUILD)/finish.odb $(HANDOFF_TOP)/dpp_top.lef flow/scripts/abstract.tcl flow/dpp_top/settings.tcl flow/kit.tcl
	@mkdir -p $(@D) $(HANDOFF_ECO_WORK)
	@rm -f $@ $(HANDOFF_ECO_WORK)/dpp_top.lef
	@set -o pipefail; LEVEL=dpp_top IN_DB=$< OUT_LEF=$(HANDOFF_ECO_WORK)/dpp_top.lef $(PNR) $(PNR_FLAGS) \
	    flow/scripts/abstract.tcl 2>&1 | tee $(HANDOFF_ECO_WORK)/abstract.log | { grep --line-buffered '^flow:' || true; }
	@test -s $(HANDOFF_ECO_WORK)/dpp_top.lef
	@echo "handoff: the ECO's abstract against that of 1.0.1"
	@if ! cmp $(HANDOFF_TOP)/dpp_top.lef $(HANDOFF_ECO_WORK)/dpp_top.lef; then \
	    diff $(HANDOFF_TOP)/dpp_top.lef $(HANDOFF_ECO_WORK)/dpp_top.lef | head -20; \
	    echo "handoff: FAIL the ECO's abstract differs from that of 1.0.1"; exit 1; fi
	cp $(HANDOFF_ECO_WORK)/dpp_top.lef $@

# Constraints of each mode, written from the routed layout with the port budgets resolved: $(1) level,
# $(2) layout folder, $(3) view folder's name where it is not the level's
define handoff_constraints
$(HANDOFF)/$(or $(3),$(1)$(GRADE_SUFFIX))/$(1).%.sdc: $(2)/finish.odb $(call level_sdc,$(1),%) $(call LEVEL_SDCS,$(1)) flow/scripts/constraints.tcl $(call HANDOFF_LIBS_$(1),slow)
	@mkdir -p $$(@D) $(HANDOFF_WORK)
	@rm -f $$@
	@set -o pipefail; LEVEL=$(1) MODE=$$* IN_DB=$(2)/finish.odb LIBS="$(call HANDOFF_LIBS_$(1),slow)" \
	    SPEF=$(2)/final.slow.spef FLOW_SDC=$(call level_sdc,$(1),$$*) OUT_SDC=$$@ \
	    $(PNR) $(PNR_FLAGS) flow/scripts/constraints.tcl 2>&1 | tee $(HANDOFF_WORK)/$(or $(3),$(1))_$$*_sdc.log | \
	    { grep --line-buffered '^flow:' || true; }
	@test -s $$@
	@if grep -E "$(PNR_SDC_MISSES)" $(HANDOFF_WORK)/$(or $(3),$(1))_$$*_sdc.log; then rm $$@; exit 1; fi
endef

$(eval $(call handoff_constraints,dpp_tile,$(TILE_BUILD)))
$(eval $(call handoff_constraints,dpp_top,$(TOP_BUILD)))
$(eval $(call handoff_constraints,dpp_top,$(ECO_BUILD),dpp_top_eco1))

# Functional constraints of the top without its input drivers, for its timing views
$(HANDOFF_WORK)/dpp_top.view.sdc: $(call level_sdc,dpp_top,func) $(call LEVEL_SDCS,dpp_top)
	@mkdir -p $(@D)
	$(call undriven_sdc,dpp_top,$<,$@)

# Timing views of a top, one corner a session, as the tile's are written: $(1) view folder, $(2) layout folder,
# $(3) its SPEF by corner, $(4) work folder, $(5) name in the log
define top_timing_views
$(1)/dpp_top.%.lib: $(2)/finish.odb $(HANDOFF_WORK)/dpp_top.view.sdc flow/scripts/handoff.tcl $(TILE_FINAL)/dpp_tile.%.lib
	@mkdir -p $$(@D) $(4)/top_$$*
	@rm -f $$@
	@echo "handoff: $(5) timing view, $$* corner"
	@set -o pipefail; LEVEL=dpp_top RESULTS=$(4) IN_DB=$(2)/finish.odb CORNER=$$* \
	    LIBS="$$(call HANDOFF_LIBS_dpp_top,$$*)" SPEF=$$($(3)_$$*) VIEWS=$(4)/top_$$* \
	    FLOW_SDC=$(HANDOFF_WORK)/dpp_top.view.sdc $(PNR) $(PNR_FLAGS) flow/scripts/handoff.tcl 2>&1 | \
	    tee $(4)/dpp_top_$$*_lib.log | { grep --line-buffered '^flow:' || true; }
	@if grep -E "$(PNR_SDC_MISSES)" $(4)/dpp_top_$$*_lib.log; then exit 1; fi
	cp $(4)/top_$$*/dpp_top.$$*.lib $$@
endef

$(eval $(call top_timing_views,$(HANDOFF_TOP),$(TOP_BUILD),TOP_SPEF,$(HANDOFF_WORK),dpp_top))
$(eval $(call top_timing_views,$(HANDOFF_ECO),$(ECO_BUILD),ECO_SPEF,$(HANDOFF_ECO_WORK),dpp_top_eco1))

# Checksums of every view
$(HANDOFF_SUMS): $(HANDOFF_VIEWS)
	cd $(HANDOFF) && sha256sum $(HANDOFF_VIEWS:$(HANDOFF)/%=%) > $(notdir $@)
	@echo "handoff: $(words $(HANDOFF_VIEWS)) views listed in $@"

# Checksums of the ECO's views in a file of their own, so that the list of 1.0.1 stays as it was released
$(HANDOFF)/SHA256SUMS.eco1: $(HANDOFF_ECO_VIEWS)
	cd $(HANDOFF) && sha256sum $(HANDOFF_ECO_VIEWS:$(HANDOFF)/%=%) > SHA256SUMS.eco1
	@echo "handoff: $(words $(HANDOFF_ECO_VIEWS)) views listed in $@"

# Hold the released hand-offs of 1.0.1 and 1.1 to their recorded checksums, after a record with one sum changed,
# which must fail, and then release 1.3 of the 150 MHz grade in the same way
.PHONY: handoff-records
HANDOFF_RECORDS := runs/handoff/SHA256SUMS runs/handoff/SHA256SUMS.eco1

handoff-records: $(if $(GRADE),,handoff)
	@test -z "$(GRADE)" || { echo "handoff: the records hold the 140 MHz hand-offs; run without GRADE"; exit 1; }
	@mkdir -p $(HANDOFF_WORK)
	@sed '1s/^./0/; 1s/^00/10/' runs/handoff/SHA256SUMS > $(HANDOFF_WORK)/changed.SHA256SUMS
	@! cmp -s runs/handoff/SHA256SUMS $(HANDOFF_WORK)/changed.SHA256SUMS
	@echo "handoff: a record with one checksum changed, which must fail"
	@if cmp -s $(HANDOFF_WORK)/changed.SHA256SUMS $(HANDOFF)/SHA256SUMS; then echo "handoff: the changed record passed"; exit 1; fi
	@for record in $(HANDOFF_RECORDS); do \
	    echo "handoff: $(HANDOFF)/$$(basename $$record) against $$record"; \
	    diff $$record $(HANDOFF)/$$(basename $$record) || { echo "handoff: FAIL $$(basename $$record) differs from its record"; exit 1; }; \
	done
	@echo "handoff: 1.0.1 and 1.1 equal their records"
	@$(MAKE) --no-print-directory handoff-records-150
