# Revision 1.3 benches

ECO3_BENCH_OUT := $(BUILD)/eco3/bench

.PHONY: bench-eco3 bench-eco3-tile bench-eco3-top

# Every run of the tile bench and of the 1.2 top bench with 1.3's cases on the patched RTL
bench-eco3: bench-eco3-tile bench-eco3-top

bench-eco3-tile: eco3-sources
	$(PYTHON) tb/run_bench.py designs/dpp_tile_150_lp.json --out $(ECO3_BENCH_OUT)/tile --models $(BENCH_CELLS)

bench-eco3-top: eco3-sources
	$(PYTHON) tb/run_bench.py designs/dpp_top_150_lp.json --out $(ECO3_BENCH_OUT)/top --models $(BENCH_CELLS) $(BENCH_SRAMS)
