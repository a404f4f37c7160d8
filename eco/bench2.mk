# Revision 1.2 benches

ECO2_BENCH_OUT := $(BUILD)/eco2/bench

.PHONY: bench-eco2

# Every run of the 1.2 top bench on the patched RTL
bench-eco2: eco2-sources
	$(PYTHON) tb/run_bench.py designs/dpp_top_150_eco2.json --out $(ECO2_BENCH_OUT) --models $(BENCH_CELLS) $(BENCH_SRAMS)
