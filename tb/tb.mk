# Testbench targets

BENCH_OUT := $(BUILD)/bench
SRAM_VERILOG := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
BENCH_CELLS := tb/models/sg13g2_slgcp_1.v
BENCH_SRAMS := $(SRAM_VERILOG)/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
               $(SRAM_VERILOG)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
               $(SRAM_VERILOG)/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
               $(SRAM_VERILOG)/RM_IHPSG13_1P_core_behavioral_bm_bist.v

.PHONY: cases bench-tile bench-top bench-tile-sim bench-top-sim

# Regenerate every case from the reference model
cases:
	$(PYTHON) model/gen_cases.py

# Every run of each bench in Verilator, as sign-off builds them
bench-tile:
	$(PYTHON) tb/run_bench.py designs/dpp_tile.json --out $(BENCH_OUT)/tile --models $(BENCH_CELLS)

bench-top:
	$(PYTHON) tb/run_bench.py designs/dpp_top.json --out $(BENCH_OUT)/top --models $(BENCH_CELLS) $(BENCH_SRAMS)

# The same runs in the four-state simulator
bench-tile-sim:
	$(PYTHON) tb/run_bench.py designs/dpp_tile.json --out $(BENCH_OUT)/tile-sim --simulator "$(SIM_RUN)" \
		--models $(BENCH_CELLS)

bench-top-sim:
	$(PYTHON) tb/run_bench.py designs/dpp_top.json --out $(BENCH_OUT)/top-sim --simulator "$(SIM_RUN)" \
		--models $(BENCH_CELLS) $(BENCH_SRAMS)
