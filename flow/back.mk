# Clock tree, routing, GDS and hand-off views

.PHONY: route-tile gds-tile views-tile-final picture-route-tile route-top gds-top picture-route-top picture-spares picture-gates

# Layout runs behind placement use eight threads, pinned so that they repeat
BACK_THREADS := 8
BACK_FLAGS   := $(filter-out -threads $(THREADS),$(PNR_FLAGS)) -threads $(BACK_THREADS)
BACK_STAGES  := cts repair groute route finish
MODES        := func shift

# Kit views at the fast and typical corners, extraction rules and GDS
SRAM_LIBS_FAST := $(SRAMS:%=$(KIT)/sg13g2_sram/lib/%_fast_1p32V_m55C.lib)
SRAM_LIBS_TYP  := $(SRAMS:%=$(KIT)/sg13g2_sram/lib/%_typ_1p20V_25C.lib)
RCX_RULES      := $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
LAYER_MAP      := $(PLATFORM)/sg13g2.map
STD_GDS        := $(PLATFORM)/gds/sg13g2_stdcell.gds
SRAM_GDS       := $(SRAMS:%=$(KIT)/sg13g2_sram/gds/%.gds)

# Routed tile's hand-off views, which the top uses
TILE_FINAL := $(TILE_BUILD)/views

# Libraries of each level at the slow and fast corners, and the GDS of its cells
BACK_LIBS_dpp_tile_slow := $(STD_LIB_SLOW)
BACK_LIBS_dpp_tile_fast := $(LIB_fast)
BACK_GDS_dpp_tile       := $(STD_GDS)
BACK_LIBS_dpp_top_slow  := $(STD_LIB_SLOW) $(SRAM_LIBS_SLOW) $(TILE_FINAL)/dpp_tile.slow.lib
BACK_LIBS_dpp_top_fast  := $(LIB_fast) $(SRAM_LIBS_FAST) $(TILE_FINAL)/dpp_tile.fast.lib
BACK_GDS_dpp_top        := $(STD_GDS) $(SRAM_GDS) $(TILE_FINAL)/dpp_tile.gds

# Fill of each level's GDS by the kit's fill rules and the platform's fill shapes. The tile fills Metal1 to Metal5
# and the top Metal1 to TopMetal1, the top's lower layers around the tiles and SRAMs; TopMetal2 is the chip's.
# Metal fill keeps 0.8 um from other metal below TopMetal1, less than the platform's 1.0 um, which leaves the tile's
# Metal2 and Metal3 below the kit's 35% minimum. The notch's die edge lies the top's pin gap below its obstructions.
FILL_RULES       := $(PLATFORM)/fill.json
FILL_KIT_RULES   := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/sg13g2_tech_default.json
FILL_METAL_SPACE := 0.8
NOTCH_PIN_GAP    := $(shell sed -n 's/^set notch_pin_gap *\([0-9.]*\).*/\1/p' flow/dpp_top/settings.tcl)
FILL_ARGS_dpp_tile := --metals Metal1 Metal2 Metal3 Metal4 Metal5
FILL_ARGS_dpp_top  := --metals Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 --blocks dpp_tile 'RM_IHPSG13_*' \
                      --over-blocks TopMetal1 --notch-gap $(NOTCH_PIN_GAP)

# Clock latency of each hardened block's port registers at the slow corner, which the level's tree balances
BACK_LATENCY_dpp_tile :=
BACK_LATENCY_dpp_top  := $(TILE_FINAL)/dpp_tile.slow.latency

# Run one stage behind placement, with the slow and fast corners loaded: $(1) level, $(2) folder, $(3) stage,
# $(4) checkpoint it starts from
define back_stage
$(2)/$(3).stamp: flow-always | $(4) $(BACK_LIBS_$(1)_slow) $(BACK_LIBS_$(1)_fast) $(BACK_LATENCY_$(1))
	$$(call content_stamp,$(4) $(BACK_LIBS_$(1)_slow) $(BACK_LIBS_$(1)_fast) $(BACK_LATENCY_$(1)) flow/scripts/open.tcl flow/scripts/corners.tcl flow/scripts/early.tcl flow/scripts/modes.tcl flow/kit.tcl flow/scripts/$(3).tcl flow/$(1)/settings.tcl $(wildcard flow/$(1)/cts.tcl flow/$(1)/route.tcl) $(call level_sdc,$(1)) $(if $(GRADE),constraints/$(1).sdc) $(call GRADE_BASE_SDC,$(1)) $(GRADE_SETTINGS) $(PNR_HOOK),$(PNR_VERSION) $(BACK_THREADS))

$(2)/$(3).odb: $(2)/$(3).stamp
	@mkdir -p $(2)/logs $(2)/reports
	@rm -f $(2)/$(3).odb
	@echo "flow: $(1) $(3)"
	@set -o pipefail; LEVEL=$(1) STAGE=$(3) RESULTS=$(2) IN_DB=$(4) OUT_DB=$(2)/$(3).odb LIBS= \
	    LIBS_slow="$(BACK_LIBS_$(1)_slow)" LIBS_fast="$(BACK_LIBS_$(1)_fast)" FLOW_SDC=$(call level_sdc,$(1)) \
	    LATENCY_FILES="$(BACK_LATENCY_$(1))" RCX_RULES=$(RCX_RULES) $(PNR) $(BACK_FLAGS) flow/scripts/$(3).tcl 2>&1 | tee $(2)/logs/$(3).log | \
	    { grep --line-buffered '^flow:' || true; }
	@test -s $(2)/$(3).odb
	@if grep -E "$(PNR_SDC_MISSES)" $(2)/logs/$(3).log; then rm $(2)/$(3).odb; exit 1; fi
endef

# Chain the stages behind placement, each starting from the checkpoint of the one before
back_chain = $(if $(4),$(eval $(call back_stage,$(1),$(2),$(firstword $(4)),$(3)))$(call back_chain,$(1),$(2),$(2)/$(firstword $(4)).odb,$(wordlist 2,99,$(4))))

# Routed timing in each mode, GDS and hand-off views of a level: $(1) level, $(2) folder
define back_rules
$(call back_chain,$(1),$(2),$(2)/detail.odb,$(BACK_STAGES))

$(2)/final.stamp: flow-always | $(2)/finish.odb
	$$(call content_stamp,$(2)/finish.odb $(BACK_LIBS_$(1)_slow) $(BACK_LIBS_$(1)_fast) $(BACK_LATENCY_$(1)) flow/scripts/open.tcl flow/scripts/corners.tcl flow/scripts/final.tcl flow/scripts/early.tcl flow/$(1)/report.tcl flow/$(1)/cts.tcl flow/$(1)/route.tcl $(LEVEL_SDCS) $(GRADE_SETTINGS),$(PNR_VERSION))

$(2)/reports/final/summary.txt: $(2)/final.stamp
	@for mode in $(MODES); do \
	    echo "flow: $(1) routed timing, $$$$mode mode"; \
	    set -o pipefail; MODE=$$$$mode LEVEL=$(1) RESULTS=$(2) IN_DB=$(2)/finish.odb LIBS= \
	    LIBS_slow="$(BACK_LIBS_$(1)_slow)" LIBS_fast="$(BACK_LIBS_$(1)_fast)" LATENCY_FILES="$(BACK_LATENCY_$(1))" \
	    FLOW_SDC=constraints/$(1)$(GRADE_SUFFIX).$$$$mode.sdc $(PNR) $(BACK_FLAGS) flow/scripts/final.tcl 2>&1 | \
	    tee $(2)/logs/final_$$$$mode.log | { grep --line-buffered '^flow:' || true; } || exit 1; \
	    ! grep -E "$(PNR_SDC_MISSES)" $(2)/logs/final_$$$$mode.log || exit 1; \
	done
	cat $(MODES:%=$(2)/reports/final/%/summary.txt) > $$@

$(2)/$(1).unfilled.gds: $(2)/finish.odb $(BACK_GDS_$(1)) scripts/merge_gds.py
	@echo "flow: $(1) GDS"
	@rm -f $$@
	@set -o pipefail; $(PYTHON) scripts/merge_gds.py --def $(2)/final.def --map $(LAYER_MAP) \
	    --lef $(LEVEL_LEFS_$(1)) $(filter %.lef,$(LEVEL_VIEWS_$(1))) --gds $(BACK_GDS_$(1)) --out $$@ 2>&1 | \
	    tee $(2)/logs/gds.log
	@test -s $$@

$(2)/$(1).gds: $(2)/$(1).unfilled.gds scripts/fill.py $(FILL_RULES) $(FILL_KIT_RULES)
	@echo "flow: $(1) fill"
	@rm -f $$@
	@set -o pipefail; $(PYTHON) scripts/fill.py insert --gds $$< --top $(1) --def $(2)/final.def --out $$@ \
	    --kit-rules $(FILL_KIT_RULES) --fill-rules $(FILL_RULES) --metal-space $(FILL_METAL_SPACE) $(FILL_ARGS_$(1)) 2>&1 | \
	    tee $(2)/logs/fill.log
	@test -s $$@
endef

$(eval $(call back_rules,dpp_tile,$(TILE_BUILD)))
$(eval $(call back_rules,dpp_top,$(TOP_BUILD)))

# Tile
route-tile: $(TILE_BUILD)/reports/final/summary.txt

gds-tile: $(TILE_BUILD)/dpp_tile.gds

# Hand-off views of the routed tile: abstract, Liberty and port-register latency for every corner, each corner in a
# session of its own and from constraints without the input drivers, since a session with several corners gives
# every view the slow delays; then the GDS, netlist and parasitics beside them
TILE_SPEF_slow := $(TILE_BUILD)/final.slow.spef
TILE_SPEF_typ  := $(TILE_BUILD)/final.spef
TILE_SPEF_fast := $(TILE_BUILD)/final.fast.spef

$(TILE_FINAL)/views.stamp: flow-always | $(TILE_BUILD)/finish.odb
	$(call content_stamp,$(TILE_BUILD)/finish.odb $(TILE_BUILD)/final.spef flow/scripts/open.tcl flow/scripts/handoff.tcl $(if $(GRADE),$(call level_sdc,dpp_tile)) $(call GRADE_BASE_SDC,dpp_tile) constraints/dpp_tile.sdc $(call level_sdc,dpp_tile,view) $(call GRADE_SETTINGS,dpp_tile),$(PNR_VERSION) $(LIB_slow) $(LIB_typ) $(LIB_fast))

$(TILE_FINAL)/dpp_tile.%.lib: $(TILE_FINAL)/views.stamp
	@echo "flow: dpp_tile routed views, $* corner"
	@mkdir -p $(TILE_BUILD)/logs
	@set -o pipefail; LEVEL=dpp_tile RESULTS=$(TILE_BUILD) IN_DB=$(TILE_BUILD)/finish.odb CORNER=$* \
	    LIBS="$(LIB_$*)" SPEF=$(TILE_SPEF_$*) VIEWS=$(TILE_FINAL) FLOW_SDC=$(call level_sdc,dpp_tile,view) \
	    $(PNR) $(BACK_FLAGS) flow/scripts/handoff.tcl 2>&1 | tee $(TILE_BUILD)/logs/handoff_$*.log | \
	    { grep --line-buffered '^flow:' || true; }
	@test -s $@

$(TILE_FINAL)/dpp_tile.lef: $(TILE_FINAL)/dpp_tile.slow.lib
	@test -s $@

$(TILE_FINAL)/dpp_tile.%.latency: $(TILE_FINAL)/dpp_tile.%.lib
	@test -s $@

$(TILE_FINAL)/dpp_tile.gds: $(TILE_BUILD)/dpp_tile.gds
	@mkdir -p $(@D)
	cp $< $@

$(TILE_FINAL)/dpp_tile.v: $(TILE_BUILD)/finish.odb
	@mkdir -p $(@D)
	cp $(TILE_BUILD)/final.v $@

$(TILE_FINAL)/dpp_tile.%.spef: $(TILE_BUILD)/finish.odb
	@mkdir -p $(@D)
	cp $(TILE_SPEF_$*) $@

# SPICE netlist of the routed tile, each cell's nets in the kit's pin order, for the top's LVS of the tile
STD_CDL = $(KIT)/sg13g2_stdcell/cdl/sg13g2_stdcell.cdl
TILE_SPICE_ARGS = --top dpp_tile --cdl $(STD_CDL) --lef $(TILE_FINAL)/dpp_tile.lef --cell-lef $(STD_LEF)

$(TILE_FINAL)/dpp_tile.spice: $(TILE_FINAL)/dpp_tile.v $(TILE_FINAL)/dpp_tile.lef $(STD_CDL) scripts/tile_spice.py
	$(PYTHON) scripts/tile_spice.py --netlist $< $(TILE_SPICE_ARGS) --out $@

views-tile-final: $(CORNERS:%=$(TILE_FINAL)/dpp_tile.%.lib) $(CORNERS:%=$(TILE_FINAL)/dpp_tile.%.latency) \
    $(TILE_FINAL)/dpp_tile.lef $(TILE_FINAL)/dpp_tile.gds \
    $(TILE_FINAL)/dpp_tile.v $(TILE_FINAL)/dpp_tile.spice $(CORNERS:%=$(TILE_FINAL)/dpp_tile.%.spef)

picture-route-tile: $(TILE_BUILD)/finish.odb
	QT_QPA_PLATFORM=offscreen LEF_FILES="$(LEVEL_LEFS_dpp_tile)" DEF=$(TILE_BUILD)/final.def RESOLUTION=1.0 \
	    PICTURE=$(TILE_BUILD)/dpp_tile_routed.png $(VIEWER) $(VIEWER_FLAGS) scripts/picture.tcl

# Top
route-top: $(TOP_BUILD)/reports/final/summary.txt

gds-top: $(TOP_BUILD)/dpp_top.gds

picture-route-top: $(TOP_BUILD)/finish.odb
	QT_QPA_PLATFORM=offscreen LEF_FILES="$(LEVEL_LEFS_dpp_top) $(filter %.lef,$(LEVEL_VIEWS_dpp_top))" \
	    DEF=$(TOP_BUILD)/final.def RESOLUTION=4.0 PICTURE=$(TOP_BUILD)/dpp_top_routed.png $(VIEWER) $(VIEWER_FLAGS) \
	    scripts/picture.tcl

# Pictures of the routed levels with revision 1.3's clock gates marked
picture-gates: $(TILE_BUILD)/dpp_tile.unfilled.gds $(TOP_BUILD)/dpp_top.unfilled.gds scripts/picture_gates.py eco/eco3/gates.csv
	$(PYTHON) scripts/picture_gates.py --gds $(TILE_BUILD)/dpp_tile.unfilled.gds --def $(TILE_BUILD)/final.def \
	    --table eco/eco3/gates.csv --level tile --out $(TILE_BUILD)/dpp_tile_gates.png --width 900
	$(PYTHON) scripts/picture_gates.py --gds $(TOP_BUILD)/dpp_top.unfilled.gds --def $(TOP_BUILD)/final.def \
	    --table eco/eco3/gates.csv --level top --out $(TOP_BUILD)/dpp_top_gates.png --width 1600

# Pictures of the grade's routed levels with the spare groups marked
picture-spares: $(TILE_BUILD)/dpp_tile.unfilled.gds $(TOP_BUILD)/dpp_top.unfilled.gds scripts/picture_spares.py
	$(PYTHON) scripts/picture_spares.py --gds $(TILE_BUILD)/dpp_tile.unfilled.gds --def $(TILE_BUILD)/final.def \
	    --out $(TILE_BUILD)/dpp_tile_spares.png --width 900
	$(PYTHON) scripts/picture_spares.py --gds $(TOP_BUILD)/dpp_top.unfilled.gds --def $(TOP_BUILD)/final.def \
	    --out $(TOP_BUILD)/dpp_top_spares.png --width 1600
