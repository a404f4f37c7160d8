# Revision 1.2: metal-only fix of release 1.3's routed top in the 150 MHz grade

ECO2_BUILD ?= $(FLOW_BUILD)/dpp_top_150_eco2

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

$(ECO2_BUILD)/connect.odb: $(ECO2_BUILD)/connect.stamp
	@echo "flow: dpp_top revision 1.2 connections"
	$(call eco2_stage,flow/scripts/eco2.tcl,$(TOP_BUILD)/finish.odb,$@,connect)

eco2-connect: $(ECO2_BUILD)/connect.odb
