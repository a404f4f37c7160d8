# Revision 1.2 benches

ECO2_BENCH_OUT := $(BUILD)/eco2/bench

.PHONY: bench-eco2

# Every run of the 1.2 top bench on the patched RTL
bench-eco2: eco2-sources
	$(PYTHON) tb/run_bench.py designs/dpp_top_150_eco2.json --out $(ECO2_BENCH_OUT) --models $(BENCH_CELLS) $(BENCH_SRAMS)

# The 1.1 top bench and cases at the grade's clocks on the 1.2 RTL. A run may fail only where 1.2 differs: any
# run at the ID reads, and test=registers, which must fail, also at its CTRL reads between the write of
# 0xFFFFFFFC, which sets SINGLE, and the first marker, which takes it
ECO2_OLD_BENCH := $(BUILD)/eco2/old-bench
ECO2_OLD_BAD   := $(BUILD)/eco2/old-bench-bad

.PHONY: eco2-old-bench

eco2-old-bench: eco2-sources
	@rm -rf $(ECO2_OLD_BENCH) $(ECO2_OLD_BAD)
	@mkdir -p $(ECO2_OLD_BENCH)
	@sed 's|"build/eco1/src/rtl/|"$(ECO2_SRC)/rtl/|' designs/dpp_top_150.json > $(ECO2_OLD_BENCH)/design.json
	@echo "eco2-old-bench: 1.1 bench and cases on $(ECO2_SRC)/rtl"
	@$(PYTHON) tb/run_bench.py $(ECO2_OLD_BENCH)/design.json --out $(ECO2_OLD_BENCH) --models $(BENCH_CELLS) \
		$(BENCH_SRAMS) > $(ECO2_OLD_BENCH)/summary.txt 2>&1 || echo "eco2-old-bench: some runs failed, judged below"
	@cat $(ECO2_OLD_BENCH)/summary.txt
	$(PYTHON) scripts/eco2_old_bench.py $(ECO2_OLD_BENCH)

	@# The judge must refuse a copy with one ID read changed to a value that 1.2 does not explain
	@cp -R $(ECO2_OLD_BENCH) $(ECO2_OLD_BAD)
	@sed -i '0,/read 0x000: 0x5a445003,/s//read 0x000: 0x5a445004,/' $(ECO2_OLD_BAD)/run.test-reset_apb.log
	@if $(PYTHON) scripts/eco2_old_bench.py $(ECO2_OLD_BAD) > $(ECO2_OLD_BAD)/judge.txt; then \
	    cat $(ECO2_OLD_BAD)/judge.txt; echo "eco2-old-bench: the judge passed a copy with an unexplained error"; exit 1; \
	fi
	@grep "unexpected" $(ECO2_OLD_BAD)/judge.txt
	@echo "eco2-old-bench: pass, and the copy with an unexplained error fails"

# Hand-written mutants of the new lines, each run on the runs that hold the single-frame sequences
ECO2_MUTANTS := $(BUILD)/eco2/mutants

.PHONY: eco2-mutants eco2-mutants-control

eco2-mutants: eco2-sources
	$(PYTHON) scripts/eco2_mutants.py --out $(ECO2_MUTANTS) --models $(BENCH_CELLS) $(BENCH_SRAMS)

# A change with no effect must survive, so that the check is seen to fail
eco2-mutants-control: eco2-sources
	@if $(PYTHON) scripts/eco2_mutants.py --control --out $(ECO2_MUTANTS)-control --models $(BENCH_CELLS) \
	    $(BENCH_SRAMS); then \
	    echo "eco2-mutants: a change with no effect was reported caught"; exit 1; \
	fi
	@echo "eco2-mutants-control: pass, the change with no effect survives and fails the check"
