# Implementation flow

FLOW_BUILD     := $(BUILD)/flow
PIXELS_PER_ROW ?= 4

# Speed grade: empty for the 140 MHz design, 150 for the grade at 150 MHz, which has its own build folders,
# constraints and settings files and implements revision 1.1's RTL, and 150_lp for that grade laid out for power
# with revision 1.3's RTL, whose constraints and settings add to the grade's own
GRADE ?=
ifeq ($(GRADE),)
GRADE_SUFFIX :=
else ifeq ($(GRADE),150)
GRADE_SUFFIX := _150
GRADE_SDC_SUFFIXES := _150
else ifeq ($(GRADE),150_lp)
GRADE_SUFFIX := _150_lp
GRADE_SDC_SUFFIXES := _150 _150_lp
else
$(error GRADE=$(GRADE) names no speed grade; use 150 or 150_lp, or leave it empty)
endif
export GRADE

# Constraints of a level and mode in this grade, the files they source, and the grade's own settings files
level_sdc      = constraints/$(1)$(GRADE_SUFFIX)$(if $(2),.$(2)).sdc
LEVEL_SDCS     = $(if $(GRADE),$(sort $(wildcard $(foreach suffix,$(GRADE_SDC_SUFFIXES),constraints/$(1)$(suffix).sdc \
                     constraints/$(1)$(suffix).*.sdc))) constraints/$(1).sdc,$(filter-out \
                     $(wildcard constraints/$(1)_[0-9]*.sdc),$(wildcard constraints/$(1)*.sdc)))
GRADE_BASE_SDC = $(if $(filter 150_lp,$(GRADE)),constraints/$(1)_150.sdc)
GRADE_SETTINGS = $(if $(GRADE),$(wildcard $(foreach suffix,$(GRADE_SDC_SUFFIXES),flow/$(1)/grade$(suffix).tcl)))

# Copy a level's constraints without the input drivers, as its timing views are written: each file that a mode's
# file sources is copied beside it with its set_driving_cell lines left out. $(1) level, $(2) mode's file, $(3) copy
define undriven_sdc
	@for file in $(filter-out $(2),$(call LEVEL_SDCS,$(1))); do \
	    sed -e '/set_driving_cell/d' -e 's|constraints/\($(1)[_0-9a-z.]*\)\.sdc|$(dir $(3))\1.undriven.sdc|' $$file \
	        > $(dir $(3))$$(basename $$file .sdc).undriven.sdc || exit 1; \
	done
	sed 's|constraints/\($(1)[_0-9a-z.]*\)\.sdc|$(dir $(3))\1.undriven.sdc|' $(2) > $(3)
	grep -q '$(1)[_0-9a-z.]*.undriven.sdc' $(3)
	! grep -q set_driving_cell $(dir $(3))$(1).undriven.sdc
endef

.PHONY: synth-tile place-tile views-tile equiv-tile early-tile synth-top place-top early-top check-floorplan check-floorplan-top picture-tile picture-top flow-always

# Kit views: the standard cells as the sign-off command reads them, the SRAMs from the kit
PLATFORM       := $(FLOW_HOME)/platforms/ihp-sg13g2
KIT            := $(PDK_ROOT)/ihp-sg13g2/libs.ref
TECH_LEF       := $(PLATFORM)/lef/sg13g2_tech.lef
STD_LEF        := $(PLATFORM)/lef/sg13g2_stdcell.lef
STD_LIB_SLOW   := $(PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SRAMS          := RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
SRAM_LEFS      := $(SRAMS:%=$(KIT)/sg13g2_sram/lef/%.lef)
SRAM_LIBS_SLOW := $(SRAMS:%=$(KIT)/sg13g2_sram/lib/%_slow_1p08V_125C.lib)
RC_SETTINGS    := $(PLATFORM)/setRC.tcl

# RTL of each level, package first
TILE_MODULES := dpp_pkg dpp_clock_gate dpp_zero_cancel dpp_pole dpp_peak dpp_channel dpp_cal_regs \
                dpp_cluster dpp_binner dpp_tile
TOP_MODULES  := dpp_sync dpp_reset_sync dpp_sram_1p dpp_sram_2p dpp_feeder dpp_bank dpp_frame_ctrl \
                dpp_readout dpp_apb_slave dpp_regs dpp_cal_table dpp_top

# Build each size in a folder of its own, with a copy of the package for a row of three
ifeq ($(PIXELS_PER_ROW),4)
SIZE_SUFFIX :=
PACKAGE     := rtl/dpp_pkg.sv
else
SIZE_SUFFIX := _p$(PIXELS_PER_ROW)
PACKAGE     := $(FLOW_BUILD)/package$(SIZE_SUFFIX)/dpp_pkg.sv
endif
TILE_RTL := $(PACKAGE) $(patsubst %,rtl/%.sv,$(filter-out dpp_pkg,$(TILE_MODULES)))
TOP_RTL  := $(TILE_RTL) $(TOP_MODULES:%=rtl/%.sv)

# RTL that each level implements: revision 1.1's top in the 150 MHz grade, and revision 1.3's tile and top in
# the grade laid out for power, each from its patched copy
ifeq ($(GRADE),150_lp)
LEVEL_RTL_dpp_tile := $(TILE_RTL:rtl/%=$(BUILD)/eco3/src/rtl/%)
LEVEL_RTL_dpp_top  := $(TOP_RTL:rtl/%=$(BUILD)/eco3/src/rtl/%)
else ifeq ($(GRADE),150)
LEVEL_RTL_dpp_tile := $(TILE_RTL)
LEVEL_RTL_dpp_top  := $(TOP_RTL:rtl/%=$(BUILD)/eco1/src/rtl/%)
else
LEVEL_RTL_dpp_tile := $(TILE_RTL)
LEVEL_RTL_dpp_top  := $(TOP_RTL)
endif

$(FLOW_BUILD)/package$(SIZE_SUFFIX)/dpp_pkg.sv: rtl/dpp_pkg.sv
	@mkdir -p $(@D)
	sed -E 's/(PIXELS_PER_ROW *= *)[0-9]+/\1$(PIXELS_PER_ROW)/' $< > $@
	grep -q 'PIXELS_PER_ROW *= *$(PIXELS_PER_ROW)\b' $@

# Record the content of a stage's inputs, the checkpoint before it included; the stamp is rewritten, and
# the stage run again, only when that content changes
define content_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1) && echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "flow: $(notdir $(basename $@)) inputs changed"; fi
endef

flow-always:

# Run one layout stage: $(1) level, $(2) folder, $(3) stage, $(4) checkpoint it starts from
define run_stage
	@mkdir -p $(2)/logs $(2)/reports
	@rm -f $(2)/$(3).odb
	@echo "flow: $(1) $(3)"
	@set -o pipefail; LEVEL=$(1) STAGE=$(3) RESULTS=$(2) IN_DB=$(4) OUT_DB=$(2)/$(3).odb \
	    LIBS="$(LEVEL_LIBS_$(1)) $(filter %.lib,$(LEVEL_VIEWS_$(1)))" \
	    LEF_FILES="$(LEVEL_LEFS_$(1)) $(filter %.lef,$(LEVEL_VIEWS_$(1)))" FLOW_SDC=$(call level_sdc,$(1)) \
	    $(PNR) $(PNR_FLAGS) flow/scripts/$(3).tcl 2>&1 | tee $(2)/logs/$(3).log | { grep --line-buffered '^flow:' || true; }
	@test -s $(2)/$(3).odb
	@if grep -E "$(PNR_SDC_MISSES)" $(2)/logs/$(3).log; then rm $(2)/$(3).odb; exit 1; fi
endef

# Synthesis and layout stages of a level: $(1) level, $(2) folder, $(3) RTL, $(4) layout stages in order
define level_rules
$(2)/synth.stamp: flow-always $(filter $(BUILD)/%,$(3))
	$$(call content_stamp,$(3) $(call level_sdc,$(1)) $(call GRADE_BASE_SDC,$(1)) $(SYNTH_SCRIPT),$(SYNTH_VERSION) $(SYNTH_EFFORT) $(LEVEL_BLACKBOX_$(1)) $(LEVEL_LIBS_$(1)) $(LEVEL_LEFS_$(1)))

$(2)/synth/netlist.v: $(2)/synth.stamp
	@echo "flow: $(1) synthesis"
	@mkdir -p $(2)/logs
	@rm -f $$@
	@set -o pipefail; SYNTH_TOP=$(1) SYNTH_OUT=$(2)/synth SYNTH_SOURCES="$(3)" SYNTH_SDC=$(call level_sdc,$(1)) \
	    SYNTH_BLACKBOX="$(LEVEL_BLACKBOX_$(1))" LIB_SLOW="$(LEVEL_LIBS_$(1))" LEF_FILES="$(LEVEL_LEFS_$(1))" \
	    $(SYNTH) $(SYNTH_SCRIPT) 2>&1 | tee $(2)/logs/synth.log | { grep --line-buffered -E '^synth:|FLOW-040' || true; }
	@test -s $$@
	@if grep -E "$(SYNTH_SDC_MISSES)" $(2)/logs/synth.log; then rm $$@; exit 1; fi

$(call chain_stages,$(1),$(2),$(2)/synth/netlist.v,$(4))

$(2)/report.stamp: flow-always | $(2)/$(lastword $(4)).odb
	$$(call content_stamp,$(2)/$(lastword $(4)).odb $(LEVEL_VIEWS_$(1)) flow/scripts/open.tcl flow/kit.tcl flow/scripts/report.tcl flow/$(1)/settings.tcl $(wildcard flow/$(1)/report.tcl) $(LEVEL_SDCS) $(GRADE_SETTINGS),$(PNR_VERSION))

$(2)/reports/summary.txt: $(2)/report.stamp
	@for mode in func shift; do \
	    echo "flow: $(1) timing report, $$$$mode mode"; \
	    set -o pipefail; MODE=$$$$mode LEVEL=$(1) RESULTS=$(2) IN_DB=$(2)/$(lastword $(4)).odb \
	    LIBS="$(LEVEL_LIBS_$(1)) $(filter %.lib,$(LEVEL_VIEWS_$(1)))" \
	    LEF_FILES="$(LEVEL_LEFS_$(1)) $(filter %.lef,$(LEVEL_VIEWS_$(1)))" FLOW_SDC=constraints/$(1)$(GRADE_SUFFIX).$$$$mode.sdc \
	    $(STA) $(STA_FLAGS) flow/scripts/report.tcl 2>&1 | tee $(2)/logs/report_$$$$mode.log | \
	    { grep --line-buffered '^flow:' || true; } || exit 1; \
	    ! grep -E "$(PNR_SDC_MISSES)" $(2)/logs/report_$$$$mode.log || exit 1; \
	done
	cat $(2)/reports/func/summary.txt $(2)/reports/shift/summary.txt > $$@
endef

# Chain the layout stages, each starting from the checkpoint of the one before
chain_stages = $(if $(4),$(eval $(call stage_rules,$(1),$(2),$(firstword $(4)),$(3)))$(call chain_stages,$(1),$(2),$(2)/$(firstword $(4)).odb,$(wordlist 2,99,$(4))))

define stage_rules
$(2)/$(3).stamp: flow-always | $(4) $(LEVEL_VIEWS_$(1))
	$$(call content_stamp,$(4) $(LEVEL_VIEWS_$(1)) flow/scripts/open.tcl flow/kit.tcl flow/scripts/$(3).tcl flow/$(1)/settings.tcl $(wildcard flow/$(1)/$(3).tcl) $(call level_sdc,$(1)) $(if $(GRADE),constraints/$(1).sdc) $(call GRADE_BASE_SDC,$(1)) $(GRADE_SETTINGS),$(PNR_VERSION) $(LEVEL_LIBS_$(1)) $(LEVEL_LEFS_$(1)))

$(2)/$(3).odb: $(2)/$(3).stamp
	$$(call run_stage,$(1),$(2),$(3),$(4))
endef

# Levels: their folders, views, black boxes and stages
TILE_BUILD := $(FLOW_BUILD)/dpp_tile$(SIZE_SUFFIX)$(GRADE_SUFFIX)
TOP_BUILD  := $(FLOW_BUILD)/dpp_top$(SIZE_SUFFIX)$(GRADE_SUFFIX)
TILE_VIEWS := $(TILE_BUILD)/views/dpp_tile.lef $(TILE_BUILD)/views/dpp_tile.slow.lib

# Routed top of revision 1.1, which the ECO stage makes from the routed top of 1.0.1. What reads it depends on
# the ECO's target once its rules are in, and on its finished files until then.
ECO_BUILD  := $(FLOW_BUILD)/dpp_top_eco1
ECO_LAYOUT := $(if $(wildcard flow/eco.mk),eco-top,$(ECO_BUILD)/finish.odb $(ECO_BUILD)/dpp_top.gds)

# Routed top of revision 1.2 in the 150 MHz grade, a metal-only fix of release 1.3's top
ECO2_BUILD := $(FLOW_BUILD)/dpp_top_150_eco2

LEVEL_LIBS_dpp_tile     := $(STD_LIB_SLOW)
LEVEL_LEFS_dpp_tile     := $(TECH_LEF) $(STD_LEF)
LEVEL_BLACKBOX_dpp_tile :=

LEVEL_LIBS_dpp_top      := $(STD_LIB_SLOW) $(SRAM_LIBS_SLOW)
LEVEL_LEFS_dpp_top      := $(TECH_LEF) $(STD_LEF) $(SRAM_LEFS)
LEVEL_BLACKBOX_dpp_top  := dpp_tile
LEVEL_VIEWS_dpp_top     := $(TILE_VIEWS)

# The 150 MHz grade inserts spare groups after scan stitching, at the start of detailed placement
SPARE_STAGE := $(if $(GRADE),spares)
TILE_STAGES := floorplan scan pins grid place stitch $(SPARE_STAGE) detail
TOP_STAGES  := floorplan scan macros pins grid place stitch $(SPARE_STAGE) detail

$(eval $(call level_rules,dpp_tile,$(TILE_BUILD),$(LEVEL_RTL_dpp_tile),$(TILE_STAGES)))
$(eval $(call level_rules,dpp_top,$(TOP_BUILD),$(LEVEL_RTL_dpp_top),$(TOP_STAGES)))

export TECH_LEF STD_LEF RC_SETTINGS

# Tile
synth-tile: $(TILE_BUILD)/synth/netlist.v
	@grep -E 'cells|area|slack' $(TILE_BUILD)/synth/results.rpt || true

place-tile: $(TILE_BUILD)/reports/summary.txt

# Abstract and timing views of the placed tile, one corner a session, from constraints without the input
# drivers, since several corners in one session would give every view the slow delays
CORNERS := slow typ fast
LIB_slow := $(STD_LIB_SLOW)
LIB_typ  := $(PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
LIB_fast := $(PLATFORM)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib

$(TILE_BUILD)/views.stamp: flow-always | $(TILE_BUILD)/detail.odb
	$(call content_stamp,$(TILE_BUILD)/detail.odb flow/scripts/open.tcl flow/scripts/views.tcl $(if $(GRADE),$(call level_sdc,dpp_tile)) $(call GRADE_BASE_SDC,dpp_tile) constraints/dpp_tile.sdc $(call level_sdc,dpp_tile,view),$(PNR_VERSION))

$(TILE_BUILD)/dpp_tile.%.lib: $(TILE_BUILD)/views.stamp
	@echo "flow: dpp_tile views, $* corner"
	@set -o pipefail; LEVEL=dpp_tile RESULTS=$(TILE_BUILD) IN_DB=$(TILE_BUILD)/detail.odb CORNER=$* \
	    LIBS="$(LIB_$*)" LEF_FILES="$(LEVEL_LEFS_dpp_tile)" FLOW_SDC=$(call level_sdc,dpp_tile,view) \
	    $(PNR) $(PNR_FLAGS) flow/scripts/views.tcl 2>&1 | tee $(TILE_BUILD)/logs/views_$*.log | \
	    { grep --line-buffered '^flow:' || true; }
	@test -s $@ && test -s $(TILE_BUILD)/dpp_tile.lef

$(TILE_BUILD)/dpp_tile.lef: $(TILE_BUILD)/dpp_tile.slow.lib
	@test -s $@

views-tile: $(CORNERS:%=$(TILE_BUILD)/dpp_tile.%.lib)

# Prove the placed netlist equal to the RTL in functional mode, without the scan outputs
$(TILE_BUILD)/equiv.pass: $(TILE_BUILD)/detail.odb $(EQUIV)
	@rm -f $@
	LIB=$(STD_LIB_SLOW) CLOCKS=clk_adc HOLD="scan_en=0 scan_mode=0" REMOVED_PORTS=scan_out \
	    HINTS=$(TILE_BUILD)/synth/stages REGISTERS=$(TILE_BUILD)/synth/registers.tsv $(EQUIV) dpp_tile $(TILE_BUILD)/detail.v $(TILE_BUILD)/equiv $(LEVEL_RTL_dpp_tile)
	@touch $@

equiv-tile: $(TILE_BUILD)/equiv.pass

# Hold the placed tile to the floorplan and scan targets, then see the check fail on a pin moved off its edge
check-floorplan: $(TILE_BUILD)/detail.odb
	@echo "flow: floorplan check of dpp_tile"
	LEVEL=dpp_tile DEF=$(TILE_BUILD)/detail.def LEF_FILES="$(LEVEL_LEFS_dpp_tile)" \
	    $(VIEWER) $(VIEWER_FLAGS) scripts/check_floorplan.tcl
	@sed -E '/^ *- xw_valid\[0\] \+ NET/,/;/ s/(PLACED|FIXED) \( [0-9]+ [0-9]+ \)/\1 ( 370000 100000 )/' \
	    $(TILE_BUILD)/detail.def > $(TILE_BUILD)/moved_pin.def
	@! cmp -s $(TILE_BUILD)/detail.def $(TILE_BUILD)/moved_pin.def
	@echo "flow: floorplan check of a copy with xw_valid[0] moved inside, which must fail"
	@if LEVEL=dpp_tile DEF=$(TILE_BUILD)/moved_pin.def LEF_FILES="$(LEVEL_LEFS_dpp_tile)" \
	    $(VIEWER) $(VIEWER_FLAGS) scripts/check_floorplan.tcl > $(TILE_BUILD)/logs/moved_pin.log 2>&1; then \
	    echo "flow: the check passed a moved pin"; exit 1; fi
	@grep 'FAIL pin xw_valid\[0\] lies inside' $(TILE_BUILD)/logs/moved_pin.log

# Picture of the placed tile
picture-tile: $(TILE_BUILD)/detail.odb
	QT_QPA_PLATFORM=offscreen LEF_FILES="$(LEVEL_LEFS_dpp_tile)" DEF=$(TILE_BUILD)/detail.def RESOLUTION=1.0 \
	    PICTURE=$(TILE_BUILD)/dpp_tile.png $(VIEWER) $(VIEWER_FLAGS) scripts/picture.tcl

# Constraints and taps before routing, at the level's own sign-off limits
early-tile: $(TILE_BUILD)/detail.odb
	signoff run signoff/dpp_tile$(GRADE_SUFFIX).toml --early $(TILE_BUILD)/detail.def

# Top
synth-top: $(TOP_BUILD)/synth/netlist.v
	@grep -E 'cells|area|slack' $(TOP_BUILD)/synth/results.rpt || true

place-top: $(TOP_BUILD)/reports/summary.txt

check-floorplan-top: $(TOP_BUILD)/detail.odb
	@echo "flow: floorplan check of dpp_top"
	LEVEL=dpp_top DEF=$(TOP_BUILD)/detail.def LEF_FILES="$(LEVEL_LEFS_dpp_top) $(filter %.lef,$(TILE_VIEWS))" \
	    $(VIEWER) $(VIEWER_FLAGS) scripts/check_floorplan.tcl

picture-top: $(TOP_BUILD)/detail.odb
	QT_QPA_PLATFORM=offscreen LEF_FILES="$(LEVEL_LEFS_dpp_top) $(filter %.lef,$(TILE_VIEWS))" DEF=$(TOP_BUILD)/detail.def \
	    RESOLUTION=4.0 PICTURE=$(TOP_BUILD)/dpp_top.png $(VIEWER) $(VIEWER_FLAGS) scripts/picture.tcl

# The top's synthesized netlist against the placed tile's views, which CI builds
early-top: $(TOP_BUILD)/synth/netlist.v $(CORNERS:%=$(TILE_BUILD)/dpp_tile.%.lib)
	signoff run signoff/dpp_top$(GRADE_SUFFIX).toml --early $(TOP_BUILD)/synth/netlist.v -D tile_views=$(TILE_BUILD)
