# Revision 1.2: metal-only fix of release 1.3's routed top in the 150 MHz grade

.PHONY: eco2-synth

# Synthesize the patched RTL at the grade's settings, the reference for equivalence
$(ECO2_BUILD)/synth.stamp: flow-always eco2-sources
	$(call content_stamp,$(ECO2_TOP_RTL) $(call level_sdc,dpp_top) constraints/dpp_top.sdc $(SYNTH_SCRIPT),$(SYNTH_VERSION) $(SYNTH_EFFORT) $(LEVEL_BLACKBOX_dpp_top) $(LEVEL_LIBS_dpp_top) $(LEVEL_LEFS_dpp_top))

$(ECO2_BUILD)/synth/netlist.v: $(ECO2_BUILD)/synth.stamp
	@echo "flow: dpp_top revision 1.2 synthesis"
	@mkdir -p $(ECO2_BUILD)/logs
	@rm -f $@
	@set -o pipefail; SYNTH_TOP=dpp_top SYNTH_OUT=$(ECO2_BUILD)/synth SYNTH_SOURCES="$(ECO2_TOP_RTL)" \
	    SYNTH_SDC=$(call level_sdc,dpp_top) SYNTH_BLACKBOX="$(LEVEL_BLACKBOX_dpp_top)" LIB_SLOW="$(LEVEL_LIBS_dpp_top)" \
	    LEF_FILES="$(LEVEL_LEFS_dpp_top)" $(SYNTH) $(SYNTH_SCRIPT) 2>&1 | tee $(ECO2_BUILD)/logs/synth.log | \
	    { grep --line-buffered -E '^synth:|FLOW-040' || true; }
	@test -s $@
	@if grep -E "$(SYNTH_SDC_MISSES)" $(ECO2_BUILD)/logs/synth.log; then rm $@; exit 1; fi

eco2-synth: $(ECO2_BUILD)/synth/netlist.v

# Run one stage of the fix on the routed top, with both corners loaded: $(1) script, $(2) checkpoint it starts
# from, $(3) checkpoint it writes, $(4) log name
define eco2_stage
	@mkdir -p $(ECO2_BUILD)/logs $(ECO2_BUILD)/reports
	@rm -f $(3)
	@set -o pipefail; LEVEL=dpp_top STAGE=$(4) RESULTS=$(ECO2_BUILD) IN_DB=$(2) OUT_DB=$(3) LIBS= \
	    LIBS_slow="$(BACK_LIBS_dpp_top_slow)" LIBS_fast="$(BACK_LIBS_dpp_top_fast)" FLOW_SDC=$(call level_sdc,dpp_top) \
	    LATENCY_FILES="$(BACK_LATENCY_dpp_top)" RCX_RULES=$(RCX_RULES) ECO2_TABLE=eco/eco2/spares.csv \
	    $(PNR) $(BACK_FLAGS) $(1) 2>&1 | tee $(ECO2_BUILD)/logs/$(4).log | { grep --line-buffered '^flow:' || true; }
	@test -s $(3)
	@if grep -E "$(PNR_SDC_MISSES)" $(ECO2_BUILD)/logs/$(4).log; then rm -f $(3); exit 1; fi
endef

ECO2_SCRIPTS := flow/scripts/open.tcl flow/scripts/corners.tcl flow/kit.tcl flow/dpp_top/settings.tcl \
    $(call level_sdc,dpp_top) constraints/dpp_top.sdc $(GRADE_SETTINGS) $(PNR_HOOK)

.PHONY: eco2-connect

# Move the mapped pins onto their nets on release 1.3's finished top, and take the changed nets' wiring off
$(ECO2_BUILD)/connect.stamp: flow-always | $(TOP_BUILD)/finish.odb
	$(call content_stamp,$(TOP_BUILD)/finish.odb eco/eco2/spares.csv flow/scripts/eco2.tcl $(ECO2_SCRIPTS) $(BACK_LIBS_dpp_top_slow) $(BACK_LIBS_dpp_top_fast),$(PNR_VERSION) $(BACK_THREADS))

# The fix starts only from a release 1.3 top whose views equal their recorded checksums
$(ECO2_BUILD)/connect.odb: $(ECO2_BUILD)/connect.stamp $(HANDOFF_150_13)
	@echo "flow: dpp_top revision 1.2 connections"
	$(call eco2_stage,flow/scripts/eco2.tcl,$(TOP_BUILD)/finish.odb,$@,connect)

eco2-connect: $(ECO2_BUILD)/connect.odb

# Route the changed nets in a scratch design from the DEF, with every other net held as special wiring, since the
# router would also move the wires of their neighbours and the clock trunks; then splice their wiring into the
# fixed DEF, so that every other net keeps release 1.3's wiring
ECO2_LEFS := $(LEVEL_LEFS_dpp_top) $(filter %.lef,$(LEVEL_VIEWS_dpp_top))

$(ECO2_BUILD)/scratch.def: $(ECO2_BUILD)/connect.odb scripts/eco_wiring.py
	$(PYTHON) scripts/eco_wiring.py hold --def $(ECO2_BUILD)/connected.def --changed $(ECO2_BUILD)/changed_nets.txt \
	    --lef $(TECH_LEF) --out $@

$(ECO2_BUILD)/scratch_routed.def: $(ECO2_BUILD)/scratch.def flow/scripts/eco2_route.tcl flow/dpp_top/settings.tcl flow/dpp_top/route.tcl $(GRADE_SETTINGS)
	@echo "flow: dpp_top revision 1.2 route of the changed nets"
	@rm -f $@
	@set -o pipefail; LEF_FILES="$(ECO2_LEFS)" IN_DEF=$< OUT_DEF=$@ RESULTS=$(ECO2_BUILD) \
	    $(PNR) $(BACK_FLAGS) flow/scripts/eco2_route.tcl 2>&1 | tee $(ECO2_BUILD)/logs/eco2_route.log | \
	    { grep --line-buffered '^flow:' || true; }
	@test -s $@

$(ECO2_BUILD)/fixed.def: $(ECO2_BUILD)/scratch_routed.def scripts/eco_wiring.py
	$(PYTHON) scripts/eco_wiring.py splice --def $(ECO2_BUILD)/connected.def --routed $< \
	    --changed $(ECO2_BUILD)/changed_nets.txt --out $@

$(ECO2_BUILD)/wiring.txt: $(ECO2_BUILD)/scratch_routed.def scripts/eco_wiring.py
	$(PYTHON) scripts/eco_wiring.py paths --routed $< --changed $(ECO2_BUILD)/changed_nets.txt --out $@

# Put the wiring into the connected checkpoint, which keeps every other property of release 1.3's database
$(ECO2_BUILD)/route.odb: $(ECO2_BUILD)/wiring.txt $(ECO2_BUILD)/fixed.def flow/scripts/eco2_load.tcl
	@rm -f $@
	@set -o pipefail; IN_DB=$(ECO2_BUILD)/connect.odb WIRING=$< OUT_DB=$@ $(PNR) $(BACK_FLAGS) flow/scripts/eco2_load.tcl 2>&1 | \
	    tee $(ECO2_BUILD)/logs/eco2_load.log | { grep --line-buffered '^flow:' || true; }
	@test -s $@

# Check the whole layout, write its files and extract it
$(ECO2_BUILD)/finish.odb: $(ECO2_BUILD)/route.odb flow/scripts/eco2_finish.tcl $(ECO2_SCRIPTS)
	@echo "flow: dpp_top revision 1.2 checks, netlist and parasitics"
	$(call eco2_stage,flow/scripts/eco2_finish.tcl,$<,$@,finish)

# Routed timing in each mode
$(ECO2_BUILD)/reports/final/summary.txt: $(ECO2_BUILD)/finish.odb flow/scripts/final.tcl
	@for mode in $(MODES); do \
	    echo "flow: dpp_top revision 1.2 routed timing, $$mode mode"; \
	    set -o pipefail; MODE=$$mode LEVEL=dpp_top RESULTS=$(ECO2_BUILD) IN_DB=$(ECO2_BUILD)/finish.odb LIBS= \
	    LIBS_slow="$(BACK_LIBS_dpp_top_slow)" LIBS_fast="$(BACK_LIBS_dpp_top_fast)" LATENCY_FILES="$(BACK_LATENCY_dpp_top)" \
	    FLOW_SDC=constraints/dpp_top$(GRADE_SUFFIX).$$mode.sdc $(PNR) $(BACK_FLAGS) flow/scripts/final.tcl 2>&1 | \
	    tee $(ECO2_BUILD)/logs/final_$$mode.log | { grep --line-buffered '^flow:' || true; } || exit 1; \
	    ! grep -E "$(PNR_SDC_MISSES)" $(ECO2_BUILD)/logs/final_$$mode.log || exit 1; \
	done
	cat $(MODES:%=$(ECO2_BUILD)/reports/final/%/summary.txt) > $@

# GDS by the same merge as release 1.3's, before its fill
$(ECO2_BUILD)/dpp_top.unfilled.gds: $(ECO2_BUILD)/finish.odb $(BACK_GDS_dpp_top) scripts/merge_gds.py
	@echo "flow: dpp_top revision 1.2 GDS"
	@rm -f $@
	@set -o pipefail; $(PYTHON) scripts/merge_gds.py --def $(ECO2_BUILD)/final.def --map $(LAYER_MAP) \
	    --lef $(ECO2_LEFS) --gds $(BACK_GDS_dpp_top) --out $@ 2>&1 | tee $(ECO2_BUILD)/logs/gds.log
	@test -s $@

.PHONY: eco2-route eco2-final eco2-top
eco2-route: $(ECO2_BUILD)/finish.odb
eco2-final: $(ECO2_BUILD)/reports/final/summary.txt $(ECO2_BUILD)/dpp_top.unfilled.gds

# The control band's worst paths on release 1.3's top and on the fixed one, and the paths through each new net
.PHONY: eco2-paths
eco2-paths: $(ECO2_BUILD)/reports/final/summary.txt
	@for folder in $(TOP_BUILD) $(ECO2_BUILD); do \
	    echo "flow: control band paths of $$folder"; \
	    set -o pipefail; MODE=func LEVEL=dpp_top RESULTS=$$folder IN_DB=$$folder/finish.odb LIBS= \
	    LIBS_slow="$(BACK_LIBS_dpp_top_slow)" LIBS_fast="$(BACK_LIBS_dpp_top_fast)" LATENCY_FILES="$(BACK_LATENCY_dpp_top)" \
	    FLOW_SDC=constraints/dpp_top$(GRADE_SUFFIX).func.sdc PATH_REPORTS=$(ECO2_BUILD)/reports/paths/$$(basename $$folder) \
	    $(PNR) $(BACK_FLAGS) flow/scripts/eco2_paths.tcl 2>&1 | tee $(ECO2_BUILD)/logs/paths_$$(basename $$folder).log | \
	    { grep --line-buffered '^flow:' || true; } || exit 1; \
	done
	cat $(ECO2_BUILD)/reports/paths/$(notdir $(ECO2_BUILD))/fix_nets.txt

# The fixed top: its layout, timing and GDS, and the synthesis of revision 1.2 that its sign-off compares it with
eco2-top: $(ECO2_BUILD)/synth/netlist.v $(ECO2_BUILD)/reports/final/summary.txt $(ECO2_BUILD)/dpp_top.gds

# Hand-off views of the fixed top in a folder of their own, each written as release 1.3's are; the tile's views
# stay release 1.3's
.PHONY: eco2-handoff
HANDOFF_ECO2      := $(HANDOFF)/dpp_top_150_eco2
HANDOFF_ECO2_WORK := $(HANDOFF_WORK)/dpp_top_150_eco2
ECO2_SPEF_slow := $(ECO2_BUILD)/final.slow.spef
ECO2_SPEF_typ  := $(ECO2_BUILD)/final.spef
ECO2_SPEF_fast := $(ECO2_BUILD)/final.fast.spef
HANDOFF_ECO2_VIEWS := $(foreach kind,gds lef v,$(HANDOFF_ECO2)/dpp_top.$(kind)) $(CORNERS:%=$(HANDOFF_ECO2)/dpp_top.%.spef) \
    $(MODES:%=$(HANDOFF_ECO2)/dpp_top.%.sdc) $(CORNERS:%=$(HANDOFF_ECO2)/dpp_top.%.lib)

$(eval $(call top_layout_views,$(HANDOFF_ECO2),$(ECO2_BUILD),ECO2_SPEF))
$(eval $(call handoff_constraints,dpp_top,$(ECO2_BUILD),dpp_top_150_eco2))
$(eval $(call top_timing_views,$(HANDOFF_ECO2),$(ECO2_BUILD),ECO2_SPEF,$(HANDOFF_ECO2_WORK),dpp_top_150_eco2))

# Abstract of the fixed top by the same script, which must equal release 1.3's, since the fix keeps its outline,
# pins and obstructions
$(HANDOFF_ECO2)/dpp_top.lef: $(ECO2_BUILD)/finish.odb $(HANDOFF_TOP)/dpp_top.lef flow/scripts/abstract.tcl flow/dpp_top/settings.tcl flow/kit.tcl
	@mkdir -p $(@D) $(HANDOFF_ECO2_WORK)
	@rm -f $@ $(HANDOFF_ECO2_WORK)/dpp_top.lef
	@set -o pipefail; LEVEL=dpp_top IN_DB=$< OUT_LEF=$(HANDOFF_ECO2_WORK)/dpp_top.lef $(PNR) $(PNR_FLAGS) \
	    flow/scripts/abstract.tcl 2>&1 | tee $(HANDOFF_ECO2_WORK)/abstract.log | { grep --line-buffered '^flow:' || true; }
	@test -s $(HANDOFF_ECO2_WORK)/dpp_top.lef
	@echo "handoff: the fixed top's abstract against release 1.3's"
	@if ! cmp $(HANDOFF_TOP)/dpp_top.lef $(HANDOFF_ECO2_WORK)/dpp_top.lef; then \
	    diff $(HANDOFF_TOP)/dpp_top.lef $(HANDOFF_ECO2_WORK)/dpp_top.lef | head -20; \
	    echo "handoff: FAIL the fixed top's abstract differs from release 1.3's"; exit 1; fi
	cp $(HANDOFF_ECO2_WORK)/dpp_top.lef $@

$(HANDOFF)/SHA256SUMS.150-eco2: $(HANDOFF_ECO2_VIEWS)
	cd $(HANDOFF) && sha256sum $(HANDOFF_ECO2_VIEWS:$(HANDOFF)/%=%) > $(notdir $@)
	@echo "handoff: $(words $(HANDOFF_ECO2_VIEWS)) views listed in $@"

eco2-handoff: $(HANDOFF)/SHA256SUMS.150-eco2
	@echo "handoff: views of the revision 1.2 top in $(HANDOFF_ECO2)"

# Hold every other net's wiring to release 1.3's and the fix's nets to the splice, then see a copy of the start
# with one held net's wire moved fail
.PHONY: eco2-wiring
eco2-wiring: $(ECO2_BUILD)/finish.odb $(TOP_BUILD)/finish.odb scripts/eco_wiring.py
	$(PYTHON) scripts/eco_wiring.py compare --start $(TOP_BUILD)/final.def --final $(ECO2_BUILD)/final.def \
	    --spliced $(ECO2_BUILD)/fixed.def --changed $(ECO2_BUILD)/changed_nets.txt
	@sed -E '/^    - u_frame_ctrl.counting /,/;$$/ s/NEW Metal5 \( ([0-9]+) /NEW Metal5 ( 1\1 /' \
	    $(TOP_BUILD)/final.def > $(ECO2_BUILD)/moved_wire.def
	@! cmp -s $(TOP_BUILD)/final.def $(ECO2_BUILD)/moved_wire.def
	@echo "eco-wiring: a start whose u_frame_ctrl.counting wire was moved, which must fail"
	@if $(PYTHON) scripts/eco_wiring.py compare --start $(ECO2_BUILD)/moved_wire.def --final $(ECO2_BUILD)/final.def \
	    --spliced $(ECO2_BUILD)/fixed.def --changed $(ECO2_BUILD)/changed_nets.txt > $(ECO2_BUILD)/moved_wire.log 2>&1; then \
	    echo "eco-wiring: the moved wire passed"; exit 1; fi
	@grep 'FAIL u_frame_ctrl.counting: its wiring differs' $(ECO2_BUILD)/moved_wire.log

# Picture of the control band with the used spares and the fix's wiring marked
.PHONY: picture-eco2
picture-eco2: $(ECO2_BUILD)/dpp_top.unfilled.gds scripts/picture_fix.py eco/eco2/spares.csv
	$(PYTHON) scripts/picture_fix.py --gds $< --def $(ECO2_BUILD)/final.def --table eco/eco2/spares.csv \
	    --area 0 880 480 1153 --width 1600 --out $(ECO2_BUILD)/dpp_top_150_eco2_fix.png

# Early sign-off of revision 1.2's synthesized netlist against the placed tile's views
.PHONY: early-eco2
early-eco2: $(ECO2_BUILD)/synth/netlist.v $(CORNERS:%=$(TILE_BUILD)/dpp_tile.%.lib)
	signoff run signoff/dpp_top_150_eco2.toml --early $(ECO2_BUILD)/synth/netlist.v -D tile_views=$(TILE_BUILD)
