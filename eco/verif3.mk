# Revision 1.3 verification: clock gate open cycles, stuck enables and the 1.2 bench

ECO3_SRC ?= $(BUILD)/eco3/src
ECO3_GATE_TABLE := eco/eco3/gates.csv

# Each level's workload with a counter on every clock gate (the tile bench's random run and the top bench's
# workload run), each new gate held to its events in the model. A copy of the RTL with one enable held at 1
# must fail at that gate.
ECO3_GATING       := $(BUILD)/eco3/gating
ECO3_GATING_STUCK := $(BUILD)/eco3/gating-stuck
ECO3_STUCK_GATE   ?= u_cluster.g_history[2].g_age[1].g_column[1].u_history_gate
ECO3_GATING_FLAGS  = --table $(ECO3_GATE_TABLE) --src $(ECO3_SRC) --models $(BENCH_CELLS) --macros $(BENCH_SRAMS) \
                     --threads $(THREADS)

.PHONY: eco3-gating

eco3-gating: eco3-sources
	$(PYTHON) scripts/eco3_gating.py $(ECO3_GATING_FLAGS) --out $(ECO3_GATING)
	@echo "eco3-gating: the same check on a copy with the enable of $(ECO3_STUCK_GATE) held at 1"
	@if $(PYTHON) scripts/eco3_gating.py $(ECO3_GATING_FLAGS) --out $(ECO3_GATING_STUCK) \
	    --stuck-one '$(ECO3_STUCK_GATE)' > $(ECO3_GATING_STUCK).txt; then \
	    cat $(ECO3_GATING_STUCK).txt; echo "eco3-gating: the check passed a copy with an enable stuck at 1"; exit 1; \
	fi
	@grep -e '-> ' -e 'FAIL' $(ECO3_GATING_STUCK).txt
	@grep -F '$(ECO3_STUCK_GATE): open' $(ECO3_GATING_STUCK).txt
	@echo "eco3-gating: pass, and the copy with one enable stuck at 1 fails"

# Each new gate's enable held at 0, which must fail a bench run of its level, and at 1, which must fail the gating
# check, from one bench build a level whose clock gate wrapper takes the gate and value from its plusargs. The
# listing names each run that catches a mutant. One gate a level passed through unchanged must survive.
ECO3_MUTANTS := $(BUILD)/eco3/mutants

.PHONY: eco3-mutants

eco3-mutants: eco3-sources
	$(PYTHON) scripts/eco3_mutants.py --table $(ECO3_GATE_TABLE) --src $(ECO3_SRC) --out $(ECO3_MUTANTS) \
		--models $(BENCH_CELLS) --macros $(BENCH_SRAMS) --jobs $(THREADS) --threads $(THREADS)

# The 1.2 top bench and cases at the grade's clocks on the 1.3 RTL. A run may fail only at its ID reads, and each
# of them must fail, and at an access right after rst_adc_n with scan_mode high, which the status synchronizer
# may end with PSLVERR. The judge must refuse a copy whose registers run has one CONFIG read changed.
ECO3_OLD_BENCH := $(BUILD)/eco3/old-bench
ECO3_OLD_BAD   := $(BUILD)/eco3/old-bench-bad

.PHONY: eco3-old-bench

eco3-old-bench: eco3-sources
	@rm -rf $(ECO3_OLD_BENCH) $(ECO3_OLD_BAD)
	@mkdir -p $(ECO3_OLD_BENCH)
	@sed 's|"$(ECO2_SRC)/rtl/|"$(ECO3_SRC)/rtl/|' designs/dpp_top_150_eco2.json > $(ECO3_OLD_BENCH)/design.json
	@echo "eco3-old-bench: 1.2 bench and cases on $(ECO3_SRC)/rtl"
	@$(PYTHON) tb/run_bench.py $(ECO3_OLD_BENCH)/design.json --out $(ECO3_OLD_BENCH) --threads $(THREADS) \
		--models $(BENCH_CELLS) $(BENCH_SRAMS) > $(ECO3_OLD_BENCH)/summary.txt 2>&1 \
		|| echo "eco3-old-bench: some runs failed, judged below"
	@cat $(ECO3_OLD_BENCH)/summary.txt
	$(PYTHON) scripts/eco3_old_bench.py $(ECO3_OLD_BENCH)

	@# The judge must refuse a copy whose registers run has one CONFIG read changed
	@mkdir -p $(ECO3_OLD_BAD)
	@cp $(ECO3_OLD_BENCH)/summary.txt $(ECO3_OLD_BENCH)/run.*.log $(ECO3_OLD_BAD)/
	@$(PYTHON) scripts/eco3_old_bench.py $(ECO3_OLD_BAD) --change-read 0x010 \
		--case $(ECO2_SRC)/tests/cases/top_registers --copy $(ECO3_OLD_BAD)/cases/top_registers
	@$(ECO3_OLD_BENCH)/obj/bench +test=registers +cases=$(ECO3_OLD_BAD)/cases \
		+period_ns=$$(sed -n 's/.*"period_ns": *\([0-9.]*\).*/\1/p' $(ECO3_OLD_BENCH)/design.json | head -1) \
		> $(ECO3_OLD_BAD)/run.test-registers.log 2>&1 || true
	@sed -i 's/^\(bench: test=registers  *\)pass /\1FAIL /' $(ECO3_OLD_BAD)/summary.txt
	@if $(PYTHON) scripts/eco3_old_bench.py $(ECO3_OLD_BAD) > $(ECO3_OLD_BAD)/judge.txt; then \
	    cat $(ECO3_OLD_BAD)/judge.txt; echo "eco3-old-bench: the judge passed a copy with a CONFIG read changed"; \
	    exit 1; \
	fi
	@grep "unexpected ERROR.*read 0x010" $(ECO3_OLD_BAD)/judge.txt
	@echo "eco3-old-bench: pass, and the copy with a CONFIG read changed fails"
