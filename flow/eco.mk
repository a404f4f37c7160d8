# Revision 1.1: functional ECO on the routed top of release 1.0.1

.PHONY: eco-top eco-synth eco-plan eco-dry-run eco-groute

ECO_LIBS  := $(STD_LIB_SLOW) $(SRAM_LIBS_SLOW) $(TILE_FINAL)/dpp_tile.slow.lib

# Synthesize the patched RTL with the frozen script and constraints
$(ECO_BUILD)/synth.stamp: flow-always eco-sources
	$(call content_stamp,$(ECO_TOP_RTL) constraints/dpp_top.sdc $(SYNTH_SCRIPT),$(SYNTH_VERSION) $(SYNTH_EFFORT) $(LEVEL_BLACKBOX_dpp_top) $(LEVEL_LIBS_dpp_top) $(LEVEL_LEFS_dpp_top))

$(ECO_BUILD)/synth/netlist.v: $(ECO_BUILD)/synth.stamp
	@echo "flow: dpp_top revision 1.1 synthesis"
	@mkdir -p $(ECO_BUILD)/logs
	@rm -f $@
	@set -o pipefail; SYNTH_TOP=dpp_top SYNTH_OUT=$(ECO_BUILD)/synth SYNTH_SOURCES="$(ECO_TOP_RTL)" \
	    SYNTH_SDC=constraints/dpp_top.sdc SYNTH_BLACKBOX="$(LEVEL_BLACKBOX_dpp_top)" LIB_SLOW="$(LEVEL_LIBS_dpp_top)" \
	    LEF_FILES="$(LEVEL_LEFS_dpp_top)" $(SYNTH) $(SYNTH_SCRIPT) 2>&1 | tee $(ECO_BUILD)/logs/synth.log | \
	    { grep --line-buffered -E '^synth:|FLOW-040' || true; }
	@test -s $@
	@if grep -E "$(SYNTH_SDC_MISSES)" $(ECO_BUILD)/logs/synth.log; then rm $@; exit 1; fi

eco-synth: $(ECO_BUILD)/synth/netlist.v

# Plan the patch: the registers whose cones changed between the two syntheses, and the cells of those cones
$(ECO_BUILD)/plan.tcl: $(ECO_BUILD)/synth/netlist.v $(TOP_BUILD)/synth/netlist.v $(TILE_FINAL)/dpp_tile.slow.lib scripts/eco_cones.py scripts/netlist.py
	@rm -f $@
	$(PYTHON) scripts/eco_cones.py --old $(TOP_BUILD)/synth/netlist.v --new $(ECO_BUILD)/synth/netlist.v --top dpp_top \
	    --lib $(ECO_LIBS) --plan $@ --report $(ECO_BUILD)/plan.txt

eco-plan: $(ECO_BUILD)/plan.tcl

# Run one ECO stage with both corners loaded: $(1) stage script, $(2) checkpoint it starts from, $(3) checkpoint
# it writes, $(4) log name, $(5) more settings
define eco_stage
	@mkdir -p $(ECO_BUILD)/logs $(ECO_BUILD)/reports
	@rm -f $(3)
	@set -o pipefail; LEVEL=dpp_top STAGE=$(4) RESULTS=$(ECO_BUILD) IN_DB=$(2) OUT_DB=$(3) LIBS= \
	    LIBS_slow="$(BACK_LIBS_dpp_top_slow)" LIBS_fast="$(BACK_LIBS_dpp_top_fast)" FLOW_SDC=constraints/dpp_top.sdc \
	    LATENCY_FILES="$(BACK_LATENCY_dpp_top)" RCX_RULES=$(RCX_RULES) ECO_PLAN=$(ECO_BUILD)/plan.tcl $(5) \
	    $(PNR) $(BACK_FLAGS) $(1) 2>&1 | tee $(ECO_BUILD)/logs/$(4).log | { grep --line-buffered '^flow:' || true; }
	@if grep -E "$(PNR_SDC_MISSES)" $(ECO_BUILD)/logs/$(4).log; then rm -f $(3); exit 1; fi
endef

ECO_SCRIPTS := flow/scripts/eco.tcl flow/scripts/open.tcl flow/scripts/corners.tcl flow/kit.tcl flow/dpp_top/settings.tcl \
    flow/dpp_top/route.tcl flow/dpp_top/stitch.tcl constraints/dpp_top.sdc $(PNR_HOOK)

# Count what the cone copy and sweep change on the routed top, without placing or routing
eco-dry-run: $(ECO_BUILD)/plan.tcl $(TOP_BUILD)/finish.odb
	$(call eco_stage,flow/scripts/eco.tcl,$(TOP_BUILD)/finish.odb,$(ECO_BUILD)/dry_run.odb,dry_run,DRY_RUN=1)

# Copy the cones, place the new cells with the others locked, repair them, stitch them into a chain, and
# route them globally
$(ECO_BUILD)/groute.stamp: flow-always | $(ECO_BUILD)/plan.tcl $(TOP_BUILD)/finish.odb
	$(call content_stamp,$(ECO_BUILD)/plan.tcl $(TOP_BUILD)/finish.odb $(BACK_LIBS_dpp_top_slow) $(BACK_LIBS_dpp_top_fast) $(ECO_SCRIPTS),$(PNR_VERSION) $(BACK_THREADS))

$(ECO_BUILD)/groute.odb: $(ECO_BUILD)/groute.stamp
	@echo "flow: dpp_top revision 1.1 cone copy, placement, repair and global route"
	$(call eco_stage,flow/scripts/eco.tcl,$(TOP_BUILD)/finish.odb,$@,groute,)
	@test -s $@

eco-groute: $(ECO_BUILD)/groute.odb

# Detailed route and finish with the flow's own stages
$(ECO_BUILD)/route.stamp: flow-always | $(ECO_BUILD)/groute.odb
	$(call content_stamp,$(ECO_BUILD)/groute.odb flow/scripts/route.tcl $(ECO_SCRIPTS),$(PNR_VERSION) $(BACK_THREADS))

$(ECO_BUILD)/route.odb: $(ECO_BUILD)/route.stamp
	@echo "flow: dpp_top revision 1.1 detailed route"
	$(call eco_stage,flow/scripts/route.tcl,$(ECO_BUILD)/groute.odb,$@,route,)
	@test -s $@

$(ECO_BUILD)/finish.stamp: flow-always | $(ECO_BUILD)/route.odb
	$(call content_stamp,$(ECO_BUILD)/route.odb flow/scripts/finish.tcl $(ECO_SCRIPTS),$(PNR_VERSION) $(BACK_THREADS))

$(ECO_BUILD)/finish.odb: $(ECO_BUILD)/finish.stamp
	@echo "flow: dpp_top revision 1.1 fill, netlist and parasitics"
	$(call eco_stage,flow/scripts/finish.tcl,$(ECO_BUILD)/route.odb,$@,finish,)
	@test -s $@

# Routed timing in each mode
$(ECO_BUILD)/final.stamp: flow-always | $(ECO_BUILD)/finish.odb
	$(call content_stamp,$(ECO_BUILD)/finish.odb $(BACK_LIBS_dpp_top_slow) $(BACK_LIBS_dpp_top_fast) flow/scripts/final.tcl $(ECO_SCRIPTS) $(filter-out $(wildcard constraints/dpp_top_[0-9]*.sdc),$(wildcard constraints/dpp_top*.sdc)),$(PNR_VERSION))

$(ECO_BUILD)/reports/final/summary.txt: $(ECO_BUILD)/final.stamp
	@for mode in $(MODES); do \
	    echo "flow: dpp_top revision 1.1 routed timing, $$mode mode"; \
	    set -o pipefail; MODE=$$mode LEVEL=dpp_top RESULTS=$(ECO_BUILD) IN_DB=$(ECO_BUILD)/finish.odb LIBS= \
	    LIBS_slow="$(BACK_LIBS_dpp_top_slow)" LIBS_fast="$(BACK_LIBS_dpp_top_fast)" LATENCY_FILES="$(BACK_LATENCY_dpp_top)" \
	    FLOW_SDC=constraints/dpp_top.$$mode.sdc $(PNR) $(BACK_FLAGS) flow/scripts/final.tcl 2>&1 | \
	    tee $(ECO_BUILD)/logs/final_$$mode.log | { grep --line-buffered '^flow:' || true; } || exit 1; \
	    ! grep -E "$(PNR_SDC_MISSES)" $(ECO_BUILD)/logs/final_$$mode.log || exit 1; \
	done
	cat $(MODES:%=$(ECO_BUILD)/reports/final/%/summary.txt) > $@

# GDS with the same merge and fill as the frozen top
$(ECO_BUILD)/dpp_top.unfilled.gds: $(ECO_BUILD)/finish.odb $(BACK_GDS_dpp_top) scripts/merge_gds.py
	@echo "flow: dpp_top revision 1.1 GDS"
	@rm -f $@
	@set -o pipefail; $(PYTHON) scripts/merge_gds.py --def $(ECO_BUILD)/final.def --map $(LAYER_MAP) \
	    --lef $(LEVEL_LEFS_dpp_top) $(filter %.lef,$(LEVEL_VIEWS_dpp_top)) --gds $(BACK_GDS_dpp_top) --out $@ 2>&1 | \
	    tee $(ECO_BUILD)/logs/gds.log
	@test -s $@

$(ECO_BUILD)/dpp_top.gds: $(ECO_BUILD)/dpp_top.unfilled.gds scripts/fill.py $(FILL_RULES) $(FILL_KIT_RULES)
	@echo "flow: dpp_top revision 1.1 fill"
	@rm -f $@
	@set -o pipefail; $(PYTHON) scripts/fill.py insert --gds $< --top dpp_top --def $(ECO_BUILD)/final.def --out $@ \
	    --kit-rules $(FILL_KIT_RULES) --fill-rules $(FILL_RULES) --metal-space $(FILL_METAL_SPACE) $(FILL_ARGS_dpp_top) 2>&1 | \
	    tee $(ECO_BUILD)/logs/fill.log
	@test -s $@

eco-top: $(ECO_BUILD)/dpp_top.gds $(ECO_BUILD)/reports/final/summary.txt

# Write the frozen-layout exceptions of the ECO's sign-off from the start and final DEF, for review and commit
.PHONY: eco-frozen
eco-frozen: $(ECO_BUILD)/finish.odb $(TOP_BUILD)/finish.odb scripts/eco_frozen.py
	$(PYTHON) scripts/eco_frozen.py --start $(TOP_BUILD)/final.def --final $(ECO_BUILD)/final.def \
	    --out signoff/dpp_top_eco1.frozen.toml
	@git diff --stat -- signoff/dpp_top_eco1.frozen.toml

# Picture of the ECO's cells below the calibration SRAM, where the copied cones lie
.PHONY: picture-eco
picture-eco: $(ECO_BUILD)/finish.odb
	QT_QPA_PLATFORM=offscreen LEF_FILES="$(LEVEL_LEFS_dpp_top) $(filter %.lef,$(LEVEL_VIEWS_dpp_top))" \
	    DEF=$(ECO_BUILD)/final.def RESOLUTION=0.2 AREA="240 940 480 1030" \
	    PICTURE=$(ECO_BUILD)/dpp_top_eco1.png $(VIEWER) $(VIEWER_FLAGS) scripts/picture.tcl
