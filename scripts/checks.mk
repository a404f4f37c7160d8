# Checks around the layout

include tools/gatesim.mk

.PHONY: check-layout-tile check-layout-top scan-sim-tile scan-sim-top xcheck-top flat-timing measure

# Top that the checks read: the 1.0.1 top by default, or CHECK_TOP=$(ECO_BUILD) for the routed ECO, whose
# results go to a checks folder of their own; with GRADE=150, the grade's top, or CHECK_TOP=$(ECO2_BUILD) for
# its metal-only fix
CHECK_TOP ?= $(TOP_BUILD)
ifeq ($(abspath $(CHECK_TOP)),$(abspath $(TOP_BUILD)))
CHECKS    := $(BUILD)/checks$(GRADE_SUFFIX)
CHECK_ECO :=
else ifeq ($(GRADE)$(abspath $(CHECK_TOP)),150$(abspath $(ECO2_BUILD)))
CHECKS       := $(BUILD)/checks-eco2
CHECK_ECO    := 2
CHECK_LAYOUT ?= routed
else ifneq ($(GRADE),)
$(error CHECK_TOP=$(CHECK_TOP): the 150 MHz grade's checks read its own top or CHECK_TOP=$(ECO2_BUILD))
else ifeq ($(abspath $(CHECK_TOP)),$(abspath $(ECO_BUILD)))
CHECKS       := $(BUILD)/checks-eco1
CHECK_ECO    := 1
CHECK_LAYOUT ?= routed
else
$(error CHECK_TOP=$(CHECK_TOP) names neither $(TOP_BUILD) nor $(ECO_BUILD))
endif

# Mapping table of the metal-only fix, which the scan and spare checks read on its top alone
SPARE_TABLE := $(if $(filter 2,$(CHECK_ECO)),eco/eco2/spares.csv)

# Check the routed layout once the top is routed, the placed one before; CHECK_LAYOUT=placed forces it
CHECK_LAYOUT ?= $(if $(wildcard $(TOP_BUILD)/finish.odb),routed,placed)
ifeq ($(if $(CHECK_ECO),eco)$(CHECK_LAYOUT),ecoplaced)
$(error the ECO has a routed layout only, so CHECK_TOP=$(CHECK_TOP) needs CHECK_LAYOUT=routed)
endif
ifeq ($(CHECK_LAYOUT),routed)
CHECK_DB      := finish.odb
CHECK_NETLIST := final.v
CHECK_DEF     := final.def
else
CHECK_DB      := detail.odb
CHECK_NETLIST := detail.v
CHECK_DEF     := detail.def
endif
TILE_NETLIST := $(TILE_BUILD)/$(CHECK_NETLIST)
TOP_NETLIST  := $(CHECK_TOP)/$(CHECK_NETLIST)

# What a check of the top depends on: the 1.0.1 top's own files, which its rules bring up to date, or the
# ECO's target, so that no rule of 1.0.1 ever writes into the ECO's folder
ifeq ($(CHECK_ECO),)
CHECK_TOP_DB     := $(TOP_BUILD)/$(CHECK_DB)
CHECK_TOP_ROUTED := $(TOP_BUILD)/finish.odb
CHECK_TOP_GDS    := $(TOP_BUILD)/dpp_top.gds
else ifeq ($(CHECK_ECO),2)
CHECK_TOP_DB     := eco2-top
CHECK_TOP_ROUTED := eco2-top
CHECK_TOP_GDS    := eco2-top
else
CHECK_TOP_DB     := $(ECO_LAYOUT)
CHECK_TOP_ROUTED := $(ECO_LAYOUT)
CHECK_TOP_GDS    := $(ECO_LAYOUT)
endif

# Hold the routed layouts to the floorplan and scan targets
check-layout-tile: $(TILE_BUILD)/finish.odb
	@echo "flow: floorplan check of the routed dpp_tile"
	LEVEL=dpp_tile DEF=$(TILE_BUILD)/final.def LEF_FILES="$(LEVEL_LEFS_dpp_tile)" \
	    $(VIEWER) $(VIEWER_FLAGS) scripts/check_floorplan.tcl

CHECK_TOP_ENV = SPARE_TABLE=$(SPARE_TABLE) LEVEL=dpp_top LEF_FILES="$(LEVEL_LEFS_dpp_top) $(filter %.lef,$(TILE_VIEWS))"

check-layout-top: $(CHECK_TOP_ROUTED) $(if $(SPARE_TABLE),spare-chains-layout)
	@echo "flow: floorplan check of the routed dpp_top"
	$(CHECK_TOP_ENV) DEF=$(CHECK_TOP)/final.def $(VIEWER) $(VIEWER_FLAGS) scripts/check_floorplan.tcl

# Copies of the fixed top whose chains break the mapping table: the used spare flop taken off its chain ('off'),
# the chain forked before it ('fork'), and an unused spare flop put on the chain after it ('unused'). The
# floorplan check must fail each, and the scan chain trace each netlist copy.
.PHONY: spare-chains-layout spare-chains-netlist
SPARE_CHAINS := $(CHECKS)/spare_chains
SPARE_CHAINS_FAIL_off    := check: FAIL the spare flop spare_g[0-9]+_dff_[0-9]+, which the mapping table uses, is on no chain
SPARE_CHAINS_FAIL_fork   := check: FAIL chain [0-9]+: [0-9]+ flops, clocks clk_adc, ends at $$
SPARE_CHAINS_FAIL_unused := check: FAIL chain [0-9]+ reaches the spare flop spare_g[0-9]+_dff_[0-9]+, which the mapping table doesn.t use
SPARE_SCAN_FAIL_off      := scan: FAIL spare_g[0-9]+_dff_[0-9]+, which .* uses, stands on 0 chains, not 1
SPARE_SCAN_FAIL_fork     := scan: FAIL dpp_top: chain from scan_in\[[0-9]+\] reaches scan flop .*, scan flop
SPARE_SCAN_FAIL_unused   := scan: FAIL 1 spare flops stand on a chain, such as spare_g[0-9]+_dff_[0-9]+, which .* doesn.t use

spare-chains-layout: $(CHECK_TOP_ROUTED)
	@if [ -z "$(SPARE_TABLE)" ]; then echo "check: only the metal-only fix has a mapping table (GRADE=150 CHECK_TOP=$(ECO2_BUILD))"; exit 1; fi
	@rm -rf $(SPARE_CHAINS)/layout
	@mkdir -p $(SPARE_CHAINS)/layout
	@for spoil in off fork unused; do \
	    $(PYTHON) scripts/spare_chain_copies.py --table $(SPARE_TABLE) --spoil $$spoil --def $(CHECK_TOP)/final.def \
	        --out $(SPARE_CHAINS)/layout/$$spoil.def || exit 1; \
	    echo "check: copy of the fixed top with the spoiling '$$spoil', which must fail"; \
	    if $(CHECK_TOP_ENV) DEF=$(SPARE_CHAINS)/layout/$$spoil.def $(VIEWER) $(VIEWER_FLAGS) scripts/check_floorplan.tcl \
	        > $(SPARE_CHAINS)/layout/$$spoil.log 2>&1; then echo "check: the copy passed"; exit 1; fi; \
	done
	@grep -E '$(SPARE_CHAINS_FAIL_off)' $(SPARE_CHAINS)/layout/off.log
	@grep -E '$(SPARE_CHAINS_FAIL_fork)' $(SPARE_CHAINS)/layout/fork.log
	@grep -E '$(SPARE_CHAINS_FAIL_unused)' $(SPARE_CHAINS)/layout/unused.log

spare-chains-netlist: $(CHECK_TOP_DB) $(TILE_BUILD)/$(CHECK_DB)
	@if [ -z "$(SPARE_TABLE)" ]; then echo "scan: only the metal-only fix has a mapping table (GRADE=150 CHECK_TOP=$(ECO2_BUILD))"; exit 1; fi
	@rm -rf $(SPARE_CHAINS)/netlist
	@mkdir -p $(SPARE_CHAINS)/netlist
	@for spoil in off fork unused; do \
	    $(PYTHON) scripts/spare_chain_copies.py --table $(SPARE_TABLE) --spoil $$spoil --netlist $(TOP_NETLIST) \
	        --out $(SPARE_CHAINS)/netlist/$$spoil.v || exit 1; \
	    echo "scan: copy of the fixed top with the spoiling '$$spoil', which must fail"; \
	    if $(PYTHON) scripts/scan_chains.py $(SPARE_CHAINS)/netlist/$$spoil.v $(TILE_NETLIST) --top dpp_top \
	        --spare-table $(SPARE_TABLE) > $(SPARE_CHAINS)/netlist/$$spoil.log 2>&1; then echo "scan: the copy passed"; exit 1; fi; \
	done
	@grep -E '$(SPARE_SCAN_FAIL_off)' $(SPARE_CHAINS)/netlist/off.log
	@grep -E '$(SPARE_SCAN_FAIL_fork)' $(SPARE_CHAINS)/netlist/fork.log
	@grep -E '$(SPARE_SCAN_FAIL_unused)' $(SPARE_CHAINS)/netlist/unused.log

# Simulation models of the kit's cells and memories
CELL_MODELS := $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v
SRAM_MODELS := $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
               $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
               $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
               $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

# Shift a pattern through every chain of a level, then see a copy with one chain cut fail:
# $(1) level, $(2) its netlists, own first, $(3) extra models, $(4) chain to cut, $(5) more options of the trace
define scan_sim
	@mkdir -p $(CHECKS)/$(1)
	@echo "scan: $(1), $(CHECK_LAYOUT) netlist"
	$(PYTHON) scripts/scan_chains.py $(2) --top $(1) --table $(CHECKS)/$(1)/chains.hex --cut $(4) \
	    --out $(CHECKS)/$(1)/cut.v $(5)
	@set -o pipefail; $(call gatesim,$(CELL_MODELS) $(3) $(2) tb/scan/scan_shifter.sv tb/scan/$(1)_scan_tb.sv,$(1)_scan_tb,+chains=$(CHECKS)/$(1)/chains.hex) \
	    2>&1 | tee $(CHECKS)/$(1)/scan.log | grep --line-buffered '^scan:\|^SCAN'
	@grep -q '^SCAN PASS' $(CHECKS)/$(1)/scan.log
	@echo "scan: $(1) copy with chain $(4) cut, which must fail"
	@if $(call gatesim,$(CELL_MODELS) $(3) $(CHECKS)/$(1)/cut.v $(wordlist 2,9,$(2)) tb/scan/scan_shifter.sv tb/scan/$(1)_scan_tb.sv,$(1)_scan_tb,+chains=$(CHECKS)/$(1)/chains.hex) \
	    > $(CHECKS)/$(1)/cut.log 2>&1; then echo "scan: the cut chain passed"; exit 1; fi
	@grep -E '^scan: chain +$(4),.*FAIL' $(CHECKS)/$(1)/cut.log
	@! grep -E '^scan: chain +[0-9]+,.*FAIL' $(CHECKS)/$(1)/cut.log | grep -vE '^scan: chain +$(4),'
endef

scan-sim-tile: $(TILE_BUILD)/$(CHECK_DB)
	$(call scan_sim,dpp_tile,$(TILE_NETLIST),,1)

# On the fixed top the chains are also held to release 1.3's: the chain of the used spare flop one flop longer,
# every other chain as long as before
scan-sim-top: $(CHECK_TOP_DB) $(TILE_BUILD)/$(CHECK_DB) $(if $(SPARE_TABLE),spare-chains-netlist $(TOP_BUILD)/$(CHECK_DB))
	$(call scan_sim,dpp_top,$(TOP_NETLIST) $(TILE_NETLIST),$(SRAM_MODELS),17,$(if $(SPARE_TABLE),--spare-table $(SPARE_TABLE) --base $(TOP_BUILD)/$(CHECK_NETLIST)))

# Both resets from X with the clocks stopped and then running: no control output of the top may be unknown.
# A copy whose readout valid register never resets must fail.
XCHECK_FILES = $(CELL_MODELS) $(SRAM_MODELS) $(1) $(TILE_NETLIST) tb/scan/dpp_top_reset_x_tb.sv

xcheck-top: $(CHECK_TOP_DB) $(TILE_BUILD)/$(CHECK_DB)
	@mkdir -p $(CHECKS)/xcheck
	@echo "xcheck: dpp_top, $(CHECK_LAYOUT) netlist"
	@set -o pipefail; $(call gatesim,$(call XCHECK_FILES,$(TOP_NETLIST)),dpp_top_reset_x_tb,) 2>&1 | \
	    tee $(CHECKS)/xcheck/xcheck.log | grep --line-buffered '^xcheck:\|^XCHECK'
	@grep -q '^XCHECK PASS' $(CHECKS)/xcheck/xcheck.log
	$(PYTHON) scripts/tie_reset.py $(TOP_NETLIST) --top dpp_top --port rdo_valid --out $(CHECKS)/xcheck/tied.v
	@echo "xcheck: copy with the readout valid register's reset tied off, which must fail"
	@if $(call gatesim,$(call XCHECK_FILES,$(CHECKS)/xcheck/tied.v),dpp_top_reset_x_tb,) \
	    > $(CHECKS)/xcheck/tied.log 2>&1; then echo "xcheck: the copy passed"; exit 1; fi
	@grep '^xcheck: reset without a clock.*rdo_valid x' $(CHECKS)/xcheck/tied.log

# Flat timing of the top with the four tiles' netlists and parasitics, in both modes, and the worst path of
# each class of path by its ends. Before routing, the parasitics are the router's estimates from each level's
# placement and the clocks are ideal.
FLAT := $(CHECKS)/flat
FLAT_LIBS_slow := $(STD_LIB_SLOW) $(SRAM_LIBS_SLOW)
FLAT_LIBS_fast := $(LIB_fast) $(SRAMS:%=$(KIT)/sg13g2_sram/lib/%_fast_1p32V_m55C.lib)
ifeq ($(CHECK_LAYOUT),routed)
FLAT_PARASITICS := extracted
FLAT_CLOCK_TREE := 1
FLAT_SPEF = $(1)/final.$(2).spef
else
FLAT_PARASITICS := estimated
FLAT_CLOCK_TREE := 0
FLAT_SPEF = $(FLAT)/$(notdir $(1)).spef
endif

# Estimate one placed level's wires: $(1) level, $(2) folder
define estimate_spef
	@set -o pipefail; LEVEL=$(1) RESULTS=$(FLAT) IN_DB=$(2)/detail.odb LIBS="$(LEVEL_LIBS_$(1))" \
	    FLOW_SDC=$(call level_sdc,$(1)) SPEF=$(FLAT)/$(notdir $(2)).spef $(STA) $(STA_FLAGS) scripts/estimate_spef.tcl \
	    2>&1 | tee $(FLAT)/estimate_$(1).log | { grep --line-buffered '^flat:' || true; }
endef

# Run flat timing in one mode: $(1) mode, $(2) report folder, $(3) tile SPEF at slow, $(4) at fast
define flat_run
	MODE=$(1) SDC=constraints/dpp_top$(GRADE_SUFFIX).$(1).sdc OUT=$(2) PARASITICS=$(FLAT_PARASITICS) CLOCK_TREE=$(FLAT_CLOCK_TREE) \
	    TOP_NETLIST=$(TOP_NETLIST) TILE_NETLIST=$(TILE_NETLIST) \
	    LIBS_slow="$(FLAT_LIBS_slow)" LIBS_fast="$(FLAT_LIBS_fast)" \
	    SPEF_TOP_slow=$(call FLAT_SPEF,$(CHECK_TOP),slow) SPEF_TOP_fast=$(call FLAT_SPEF,$(CHECK_TOP),fast) \
	    SPEF_TILE_slow=$(3) SPEF_TILE_fast=$(4) $(STA) $(STA_FLAGS) scripts/flat_timing.tcl
endef

flat-timing: $(CHECK_TOP_DB) $(TILE_BUILD)/$(CHECK_DB)
	@mkdir -p $(FLAT)
	@rm -rf $(FLAT)/func $(FLAT)/shift $(FLAT)/short_spef $(FLAT)/bad_paths.*
ifneq ($(CHECK_LAYOUT),routed)
	$(call estimate_spef,dpp_tile,$(TILE_BUILD))
	$(call estimate_spef,dpp_top,$(CHECK_TOP))
endif
	awk '/^\*D_NET/ { nets++ } nets <= 5000' $(call FLAT_SPEF,$(TILE_BUILD),slow) > $(FLAT)/short.spef
	@echo "flat: tile parasitics cut short after 5000 nets, which must fail"
	@if $(call flat_run,func,$(FLAT)/short_spef,$(FLAT)/short.spef,$(FLAT)/short.spef) \
	    > $(FLAT)/short_spef.log 2>&1; then echo "flat: the short parasitics passed"; exit 1; fi
	@grep 'parasitics of u_tile0 do not match' $(FLAT)/short_spef.log
	@status=0; for mode in func shift; do \
	    echo "flat: $$mode mode, $(CHECK_LAYOUT) netlists, $(FLAT_PARASITICS) parasitics"; \
	    set -o pipefail; $(call flat_run,$$mode,$(FLAT)/$$mode,$(call FLAT_SPEF,$(TILE_BUILD),slow),$(call FLAT_SPEF,$(TILE_BUILD),fast)) \
	        2>&1 | tee $(FLAT)/$$mode.log | { grep --line-buffered '^flat:\|^Pole loop\|^pixel \|^ *[0-9]\+  u_tile' || true; } || status=1; \
	    $(PYTHON) scripts/flat_paths.py $(FLAT)/$$mode/paths.txt --out $(FLAT)/$$mode/classes.txt || status=1; \
	done; exit $$status
	awk '!broken && /^path / { $$4 = "n/a"; broken = 1 } { print }' $(FLAT)/func/paths.txt > $(FLAT)/bad_paths.txt
	@echo "flat: path list with an unreadable slack, which must fail"
	@if $(PYTHON) scripts/flat_paths.py $(FLAT)/bad_paths.txt --out $(FLAT)/bad_paths.classes > $(FLAT)/bad_paths.log 2>&1; \
	    then echo "flat: the bad path list passed"; exit 1; fi
	@grep 'unparsed line' $(FLAT)/bad_paths.log

# Window of the outer row that holds 0 in func, which flat timing holds at 0: in tile 3, with ne_* tied at the
# top, below_* and the two ages of history behind it (u_cluster.history[2]), and in tile 0, with nw_* tied,
# above_* and u_cluster.history[0], 3 x PIXELS_PER_ROW x AMP_WIDTH registers in each. The equivalence checker
# compares the tile, with those inputs, scan_en and scan_mode held at 0, against a copy whose window loads 0,
# both from the reset on and with the window's Q nets brought out on ports. A copy whose below_amp[1] loads
# a sample register must be found different first.
TIED_CHECKS          := $(CHECKS)/tied
TIED_WINDOW          := 192
TIED_REGISTERS_below := below_,u_cluster.history[2]
TIED_INPUTS_below    := ne_valid ne_amp
TIED_REGISTERS_above := above_,u_cluster.history[0]
TIED_INPUTS_above    := nw_valid nw_amp
# In the grade laid out for power below_amp[1] loads only through its word's clock gate, which the tied inputs keep
# closed, so the failing copy opens that gate as well
TIED_GATE := $(if $(filter 150_lp,$(GRADE)),g_neighbour[0].u_below_gate.u_cell)
TIED_ENV = LIB=$(STD_LIB_SLOW) CLOCKS=clk_adc RESET=rst_adc_n=0 HOLD="$(patsubst %,%=0,$(TIED_INPUTS_$(1))) scan_en=0 scan_mode=0"

# Write the observed netlist and its reference: $(1) window, $(2) netlist, $(3) name
define tied_copies
	$(PYTHON) scripts/tied_registers.py observe --netlist $(2) --liberty $(STD_LIB_SLOW) \
	    --registers '$(TIED_REGISTERS_$(1))' --expect $(TIED_WINDOW) \
	    --candidate $(TIED_CHECKS)/$(3).v --reference $(TIED_CHECKS)/$(3).reference.v
endef

# Check one window of the tile's netlist: $(1) window
define tied_window
	@echo "tied: $(1) window, $(CHECK_LAYOUT) netlist"
	$(call tied_copies,$(1),$(TILE_NETLIST),$(1))
	@set -o pipefail; $(call TIED_ENV,$(1)) $(EQUIV_TIED) dpp_tile $(TIED_CHECKS)/$(1).reference.v $(TIED_CHECKS)/$(1).v \
	    $(TIED_CHECKS)/$(1) 2>&1 | tee $(TIED_CHECKS)/$(1).log | grep '^tied:'
endef

.PHONY: tied-registers
tied-registers: $(TILE_BUILD)/$(CHECK_DB) scripts/tied_registers.py $(EQUIV_TIED)
	@rm -rf $(TIED_CHECKS)
	@mkdir -p $(TIED_CHECKS)
	@echo "tied: dpp_tile, $(CHECK_LAYOUT) netlist"
	$(PYTHON) scripts/tied_registers.py rewire --netlist $(TILE_NETLIST) --register 'below_amp[1]' --pin D \
	    --net 'sample[0]' --out $(TIED_CHECKS)/rewired_source.v
	$(if $(TIED_GATE),$(PYTHON) scripts/tied_registers.py rewire --netlist $(TIED_CHECKS)/rewired_source.v \
	    --register '$(TIED_GATE)' --pin GATE --net 'sample[0]' --out $(TIED_CHECKS)/rewired_source.v)
	$(call tied_copies,below,$(TIED_CHECKS)/rewired_source.v,rewired)
	@echo "tied: copy whose below_amp[1] loads a sample register, which must fail"
	@status=0; $(call TIED_ENV,below) $(EQUIV_TIED) dpp_tile $(TIED_CHECKS)/rewired.reference.v $(TIED_CHECKS)/rewired.v \
	    $(TIED_CHECKS)/rewired > $(TIED_CHECKS)/rewired.log 2>&1 || status=$$?; \
	if [ $$status != 1 ]; then tail -5 $(TIED_CHECKS)/rewired.log; echo "tied: the copy gave exit $$status, not a difference"; exit 1; fi
	@grep '^tied: differs at window_below_amp_1 ' $(TIED_CHECKS)/rewired.log
	$(call tied_window,below)
	$(call tied_window,above)

# Utilization of both levels by the placed report, channel widths, and skew and insertion delay at the port
# registers from flat timing; then a copy of the top with a tile moved 20 um east must fail
MEASURE := $(CHECKS)/measure

define level_report
	@mkdir -p $(MEASURE)/$(1)
	@set -o pipefail; MODE=func LEVEL=$(1) RESULTS=$(MEASURE)/$(1) IN_DB=$(2)/$(CHECK_DB) LIBS="$(LEVEL_LIBS_$(1))" \
	    FLOW_SDC=$(call level_sdc,$(1),func) $(STA) $(STA_FLAGS) flow/scripts/report.tcl 2>&1 | \
	    tee $(MEASURE)/$(1)/report.log | { grep --line-buffered '^flow:' || true; }
endef

MEASURE_ARGS = --summary dpp_tile $(MEASURE)/dpp_tile/reports/func/summary.txt \
    --summary dpp_top $(MEASURE)/dpp_top/reports/func/summary.txt --tile-def $(TILE_BUILD)/$(CHECK_DEF) \
    --arrivals $(FLAT)/func/port_registers.txt --after $(TOP_NETLIST) $(TILE_NETLIST)

measure: $(CHECK_TOP_DB) $(TILE_BUILD)/$(CHECK_DB)
	@echo "measure: $(CHECK_LAYOUT) layout"
	@rm -rf $(MEASURE)
	$(call level_report,dpp_tile,$(TILE_BUILD))
	$(call level_report,dpp_top,$(CHECK_TOP))
	awk '$$2 == "u_tile2" && $$3 == "dpp_tile" { $$7 += 20000 } { print }' $(CHECK_TOP)/$(CHECK_DEF) \
	    > $(MEASURE)/moved_tile.def
	@echo "measure: copy with u_tile2 moved 20 um east, which must fail"
	@if $(PYTHON) scripts/measure.py $(MEASURE_ARGS) --def $(MEASURE)/moved_tile.def > $(MEASURE)/moved_tile.log 2>&1; \
	    then echo "measure: the moved tile passed"; exit 1; fi
	@grep 'FAIL channel 1 (u_tile1 to u_tile2)' $(MEASURE)/moved_tile.log
	$(PYTHON) scripts/measure.py $(MEASURE_ARGS) --def $(CHECK_TOP)/$(CHECK_DEF) --out $(MEASURE)/figures.txt

# Antenna check of each level's GDS by a variant of the kit's deck that counts a diffusion only where the metal
# up to each layer joins it to the gate, which catches gates at the top whose driver lies inside a tile. First a
# small layout that the kit's deck passes and this check must fail.
ANTENNA       := $(CHECKS)/antenna
ANTENNA_DECK  := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc
KLAYOUT       ?= klayout
LAYOUT_PYTHON ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)
ANTENNA_THREADS ?= 4

# $(1) name, $(2) GDS, $(3) top cell
define antenna_run
	@mkdir -p $(ANTENNA)/$(1)
	@echo "antenna: $(1), $(2)"
	@$(KLAYOUT) -b -r $(ANTENNA)/strict.drc -rd input=$(abspath $(2)) -rd topcell=$(3) \
	    -rd report=$(abspath $(ANTENNA)/$(1)/antenna.lyrdb) -rd threads=$(ANTENNA_THREADS) > $(ANTENNA)/$(1)/run.log 2>&1 \
	    || { tail -20 $(ANTENNA)/$(1)/run.log; exit 1; }
endef

.PHONY: antenna-strict
antenna-strict: $(TILE_BUILD)/dpp_tile.gds $(CHECK_TOP_GDS)
	@rm -rf $(ANTENNA)
	@mkdir -p $(ANTENNA)
	$(PYTHON) scripts/strict_antenna.py deck --kit-deck $(ANTENNA_DECK) --out $(ANTENNA)/strict.drc
	$(LAYOUT_PYTHON) scripts/strict_antenna.py bad --out $(ANTENNA)/bad.gds
	$(call antenna_run,bad,$(ANTENNA)/bad.gds,antenna_bad)
	@echo "antenna: the bad layout, which must fail"
	@if $(PYTHON) scripts/strict_antenna.py report --lyrdb $(ANTENNA)/bad/antenna.lyrdb --level bad \
	    > $(ANTENNA)/bad/report.txt; then echo "antenna: the bad layout passed"; exit 1; fi
	@grep 'Ant.b_Metal1 .* 1 markers' $(ANTENNA)/bad/report.txt
	$(call antenna_run,dpp_tile,$(TILE_BUILD)/dpp_tile.gds,dpp_tile)
	@set -o pipefail; $(PYTHON) scripts/strict_antenna.py report --lyrdb $(ANTENNA)/dpp_tile/antenna.lyrdb --level dpp_tile \
	    | tee $(ANTENNA)/dpp_tile/report.txt | grep -v ' 0 markers'
	$(call antenna_run,dpp_top,$(CHECK_TOP)/dpp_top.gds,dpp_top)
	@set -o pipefail; $(PYTHON) scripts/strict_antenna.py report --lyrdb $(ANTENNA)/dpp_top/antenna.lyrdb --level dpp_top \
	    | tee $(ANTENNA)/dpp_top/report.txt | grep -v ' 0 markers'

# Layer densities of each level's filled GDS: the global ones from the kit's density deck, and the lowest and
# highest local window of each layer on the deck's own window grid. It fails when the deck does not print a
# density for each of its ten layers, or when a layer that the level owns is outside a global or window bound.
DENSITY      := $(CHECKS)/density
DENSITY_DECK := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/density.drc

# Layers that each level owns: the tile routes to Metal5, the top to TopMetal1, and the chip holds TopMetal2
DENSITY_OWNED_dpp_tile := Activ GatPoly Metal1 Metal2 Metal3 Metal4 Metal5
DENSITY_OWNED_dpp_top  := $(DENSITY_OWNED_dpp_tile) TopMetal1

# Run the deck and the window table on one GDS: $(1) name, $(2) GDS, $(3) top cell where it differs from the name
define density_run
	@mkdir -p $(DENSITY)/$(1)
	@echo "density: $(1), $(2)"
	@$(KLAYOUT) -b -r $(DENSITY_DECK) -rd input=$(abspath $(2)) -rd topcell=$(or $(3),$(1)) -rd report=$(abspath $(DENSITY)/$(1)/density.lyrdb) \
	    -rd log=$(abspath $(DENSITY)/$(1)/deck.log) -rd threads=$(ANTENNA_THREADS) > $(DENSITY)/$(1)/run.log 2>&1 \
	    || { tail -20 $(DENSITY)/$(1)/run.log; exit 1; }
	@sed -n 's/.*: \([A-Za-z0-9]*\) *Density % = *\([0-9.]*%\) *\(.*\)/\1 \2 \3/p' $(DENSITY)/$(1)/run.log > $(DENSITY)/$(1)/density.txt
	@test $$(wc -l < $(DENSITY)/$(1)/density.txt) -eq 10 || { echo "density: $(1): expected 10 layer densities"; exit 1; }
	@sed 's/^/density: $(1) /' $(DENSITY)/$(1)/density.txt
	@$(PYTHON) scripts/density_windows.py --gds $(2) --top $(or $(3),$(1)) --layers $(DENSITY_OWNED_$(or $(3),$(1))) \
	    --table $(DENSITY)/$(1)/windows.txt --threads $(ANTENNA_THREADS) > $(DENSITY)/$(1)/windows.log 2>&1 \
	    || { tail -20 $(DENSITY)/$(1)/windows.log; exit 1; }
	@sed 's/^/density: $(1) /' $(DENSITY)/$(1)/windows.txt
endef

.PHONY: density
density_judge = $(PYTHON) scripts/density_judge.py --level $(1) --densities $(DENSITY)/$(1)/density.txt \
    --markers $(DENSITY)/$(1)/density.lyrdb --windows $(DENSITY)/$(1)/windows.txt --owned $(DENSITY_OWNED_$(2))

density: $(TILE_BUILD)/dpp_tile.gds $(CHECK_TOP_GDS)
	@rm -rf $(DENSITY)
	$(call density_run,unfilled,$(TILE_BUILD)/dpp_tile.unfilled.gds,dpp_tile)
	@echo "density: the tile without its fill, which must fail on its global densities and on its window"
	@if $(call density_judge,unfilled,dpp_tile) > $(DENSITY)/unfilled/judge.log; then echo "density: the unfilled tile passed"; exit 1; fi
	@grep 'FAIL Metal2' $(DENSITY)/unfilled/judge.log
	@grep 'FAIL window Metal2' $(DENSITY)/unfilled/judge.log
	$(call density_run,dpp_tile,$(TILE_BUILD)/dpp_tile.gds)
	@$(call density_judge,dpp_tile,dpp_tile)
	$(call density_run,dpp_top,$(CHECK_TOP)/dpp_top.gds)
	@$(call density_judge,dpp_top,dpp_top)

# SPICE netlist of the routed tile. A copy of its netlist with one instance of a cell that the kit lacks must
# fail first, then the netlist itself must map.
TILE_SPICE := $(CHECKS)/spice

.PHONY: tile-spice-check
tile-spice-check: $(TILE_FINAL)/dpp_tile.v $(TILE_FINAL)/dpp_tile.lef $(STD_CDL) scripts/tile_spice.py
	@rm -rf $(TILE_SPICE)
	@mkdir -p $(TILE_SPICE)
	@sed '0,/^ sg13g2_nor2_1 /s// sg13g2_nor2_unknown /' $< > $(TILE_SPICE)/unknown_cell.v
	@! cmp -s $< $(TILE_SPICE)/unknown_cell.v
	@echo "spice: copy of the tile's netlist with one instance of an unknown cell, which must fail"
	@if $(PYTHON) scripts/tile_spice.py --netlist $(TILE_SPICE)/unknown_cell.v $(TILE_SPICE_ARGS) \
	    --out $(TILE_SPICE)/unknown_cell.spice > $(TILE_SPICE)/unknown_cell.log 2>&1; then \
	    echo "spice: the copy passed"; exit 1; fi
	@grep "spice: FAIL .* is a sg13g2_nor2_unknown, which the CDL doesn't define" $(TILE_SPICE)/unknown_cell.log
	@test ! -e $(TILE_SPICE)/unknown_cell.spice
	@$(PYTHON) -c 'import re, sys; open(sys.argv[2], "w").write(re.sub(r"( sg13g2_nand2_1 [^ ]+ \()\.Y\([^)]*\),\s*", \
	    r"\1", open(sys.argv[1]).read(), count=1))' $< $(TILE_SPICE)/open_output.v
	@! cmp -s $< $(TILE_SPICE)/open_output.v
	@echo "spice: copy of the tile's netlist with one nand2's output left open, which must fail"
	@if $(PYTHON) scripts/tile_spice.py --netlist $(TILE_SPICE)/open_output.v $(TILE_SPICE_ARGS) \
	    --out $(TILE_SPICE)/open_output.spice > $(TILE_SPICE)/open_output.log 2>&1; then \
	    echo "spice: the copy passed"; exit 1; fi
	@grep "spice: FAIL .* leaves the pin Y of sg13g2_nand2_1 unconnected" $(TILE_SPICE)/open_output.log
	@echo "spice: the routed tile's netlist"
	$(PYTHON) scripts/tile_spice.py --netlist $< $(TILE_SPICE_ARGS) --out $(TILE_SPICE)/dpp_tile.spice

# Prove the routed tile's netlist equal to the RTL in functional mode, register by register, as the placed one is
# in CI, so that the clock tree, repair and hold buffers are proven too. A copy with one nand2 made a nor2 must
# be found different first.
.PHONY: equiv-routed
EQUIV_ROUTED := $(CHECKS)/equiv_routed
EQUIV_TILE_ENV := LIB=$(STD_LIB_SLOW) CLOCKS=clk_adc HOLD="scan_en=0 scan_mode=0" REMOVED_PORTS=scan_out \
    HINTS=$(TILE_BUILD)/synth/stages REGISTERS=$(TILE_BUILD)/synth/registers.tsv

equiv-routed: $(TILE_BUILD)/finish.odb $(EQUIV)
	@rm -rf $(EQUIV_ROUTED)
	@mkdir -p $(EQUIV_ROUTED)
	@sed '0,/^ sg13g2_nand2_1 /s// sg13g2_nor2_1 /' $(TILE_BUILD)/final.v > $(EQUIV_ROUTED)/changed.v
	@! cmp -s $(TILE_BUILD)/final.v $(EQUIV_ROUTED)/changed.v
	@echo "equiv: copy of the routed tile with one nand2 made a nor2, which must fail"
	@status=0; $(EQUIV_TILE_ENV) $(EQUIV) dpp_tile $(EQUIV_ROUTED)/changed.v $(EQUIV_ROUTED)/changed $(LEVEL_RTL_dpp_tile) \
	    > $(EQUIV_ROUTED)/changed.log 2>&1 || status=$$?; \
	if [ $$status != 1 ]; then tail -5 $(EQUIV_ROUTED)/changed.log; echo "equiv: the changed copy gave exit $$status, not a difference"; exit 1; fi
	@grep '^equiv: FAIL, the netlist differs' $(EQUIV_ROUTED)/changed.log
	@echo "equiv: the routed tile, $(TILE_BUILD)/final.v"
	@set -o pipefail; $(EQUIV_TILE_ENV) $(EQUIV) dpp_tile $(TILE_BUILD)/final.v $(EQUIV_ROUTED)/routed $(LEVEL_RTL_dpp_tile) 2>&1 | \
	    tee $(EQUIV_ROUTED)/routed.log | grep '^equiv:'

# Spare groups of the 150 MHz grade: cells, ties, clocks, outputs and scan at each level, and the distance from
# each block of logic to the nearest group. Copies of the tile with a spare input on a live net, and with a
# group's tie net split onto a tie cell of its own, must fail first, and stitching must stop on the spare flops.
# On the fixed top the pins that the mapping table moves are held to its nets instead, and a copy with one of
# them on another net must fail too.
.PHONY: spares
SPARES := $(CHECKS)/spares

spares: $(TILE_BUILD)/$(CHECK_DB) $(CHECK_TOP_DB) $(TILE_BUILD)/spares.odb
	@if [ -z "$(GRADE)" ]; then echo "spares: only the 150 MHz grade has spare groups (GRADE=150)"; exit 1; fi
	@rm -rf $(SPARES)
	@mkdir -p $(SPARES)
	@for spoil in live split; do \
	    echo "spares: copy of dpp_tile with the spoiling '$$spoil', which must fail"; \
	    if SPOIL=$$spoil IN_DB=$(TILE_BUILD)/$(CHECK_DB) $(STA) $(STA_FLAGS) scripts/check_spares.tcl \
	        > $(SPARES)/spoiled_$$spoil.log 2>&1; then echo "spares: the copy passed"; exit 1; fi; \
	    grep '^spares: FAIL' $(SPARES)/spoiled_$$spoil.log || exit 1; \
	done
	@grep -q 'FAIL spare_g0_nand2_0/A is on .*, not spare_g0_lo' $(SPARES)/spoiled_live.log
	@grep -q 'FAIL spare_g0_nand2_0/A is on repair_tie_split_net, not spare_g0_lo' $(SPARES)/spoiled_split.log
	@echo "spares: stitching the tile's checkpoint after the spare stage, which must stop on a spare flop"
	@mkdir -p $(SPARES)/stitch/reports
	@if LEVEL=dpp_tile STAGE=stitch RESULTS=$(SPARES)/stitch IN_DB=$(TILE_BUILD)/spares.odb \
	    OUT_DB=$(SPARES)/stitch/stitch.odb LIBS="$(LEVEL_LIBS_dpp_tile)" LEF_FILES="$(LEVEL_LEFS_dpp_tile)" \
	    FLOW_SDC=$(call level_sdc,dpp_tile) $(PNR) $(PNR_FLAGS) flow/scripts/stitch.tcl > $(SPARES)/stitch.log 2>&1; then \
	    echo "spares: stitching passed over the spare flops"; exit 1; fi
	@grep 'stitch: spare_g[0-9]*_dff_[0-9]* is a spare flop' $(SPARES)/stitch.log
ifneq ($(SPARE_TABLE),)
	@echo "spares: copy of the fixed top with one used pin off the mapping table's net, which must fail"
	@if SPOIL=table SPARE_TABLE=$(SPARE_TABLE) IN_DB=$(CHECK_TOP)/$(CHECK_DB) $(STA) $(STA_FLAGS) scripts/check_spares.tcl \
	    > $(SPARES)/spoiled_table.log 2>&1; then echo "spares: the copy passed"; exit 1; fi
	@grep '^spares: spoiled copy' $(SPARES)/spoiled_table.log
	@grep -E '^spares: FAIL spare_g[0-9]+_[a-z0-9]+_[0-9]+/[A-Z0-9_]+ is on .*, not .* of the mapping table' $(SPARES)/spoiled_table.log
endif
	@for db in $(TILE_BUILD)/$(CHECK_DB) $(CHECK_TOP)/$(CHECK_DB); do \
	    echo "spares: $$db"; \
	    table=; if [ $$db = $(CHECK_TOP)/$(CHECK_DB) ]; then table=$(SPARE_TABLE); fi; \
	    set -o pipefail; SPOIL= SPARE_TABLE=$$table IN_DB=$$db $(STA) $(STA_FLAGS) scripts/check_spares.tcl 2>&1 | \
	        tee -a $(SPARES)/spares.log | grep '^spares:' || exit 1; \
	done
