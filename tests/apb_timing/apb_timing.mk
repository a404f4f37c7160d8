# APB access timing probe (tests/apb_timing/apb_timing_tb.sv): the top's APB slave and clk_adc register side
# of revision 1.3 (release 1.5.1), simulated at both grades' clk_adc periods with apb_pclk at 20 ns. It prints
# how many apb_pclk edges each kind of access took (FIGURE lines) into $(APB_TIMING)/figures.txt. It fails
# if a run breaks its bus rules or does not finish. The same probe on the register side of releases 1.0.1
# to 1.5, whose response registers are cleared by rst_adc_n, must fail: a read that its acknowledge
# completes just before the APB side sees the reset returns PRDATA 0 without PSLVERR.

APB_TIMING        := $(BUILD)/apb-timing
APB_TIMING_TRIALS ?= 100000
APB_TIMING_FILES  := dpp_pkg.sv dpp_sync.sv dpp_reset_sync.sv dpp_clock_gate.sv dpp_apb_slave.sv
APB_TIMING_BUILD   = verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -j $(THREADS) \
                     --top-module apb_timing_tb

.PHONY: apb-timing

apb-timing: eco3-sources
	rm -rf $(APB_TIMING) && mkdir -p $(APB_TIMING)
	$(APB_TIMING_BUILD) --Mdir $(APB_TIMING)/obj $(addprefix $(ECO3_SRC)/rtl/,$(APB_TIMING_FILES) dpp_regs.sv) \
		$(BENCH_CELLS) tests/apb_timing/apb_timing_tb.sv > $(APB_TIMING)/build.log 2>&1 \
		|| { tail -20 $(APB_TIMING)/build.log; exit 1; }
	@set -e; for period in 7.142 6.666; do \
	    $(APB_TIMING)/obj/Vapb_timing_tb +adc_period=$$period +seed=1 +trials=$(APB_TIMING_TRIALS) \
	        > $(APB_TIMING)/run-$$period.log 2>&1 || true; \
	    if grep -qi 'error' $(APB_TIMING)/run-$$period.log \
	        || ! grep -q "apb-timing: done, $(APB_TIMING_TRIALS) trials at clk_adc period $$period ns" \
	            $(APB_TIMING)/run-$$period.log; then \
	        tail -20 $(APB_TIMING)/run-$$period.log; echo "apb-timing: the run at $$period ns failed"; exit 1; \
	    fi; \
	    echo "clk_adc period $$period ns, $(APB_TIMING_TRIALS) trials, seed 1" >> $(APB_TIMING)/figures.txt; \
	    grep '^FIGURE' $(APB_TIMING)/run-$$period.log >> $(APB_TIMING)/figures.txt; \
	done
	@cat $(APB_TIMING)/figures.txt
	@echo "apb-timing: the same probe on the register side of releases 1.0.1 to 1.5 (rtl/dpp_regs.sv)"
	$(APB_TIMING_BUILD) --Mdir $(APB_TIMING)/obj-old $(addprefix $(ECO3_SRC)/rtl/,$(APB_TIMING_FILES)) \
		rtl/dpp_regs.sv $(BENCH_CELLS) tests/apb_timing/apb_timing_tb.sv > $(APB_TIMING)/build-old.log 2>&1 \
		|| { tail -20 $(APB_TIMING)/build-old.log; exit 1; }
	@$(APB_TIMING)/obj-old/Vapb_timing_tb +adc_period=6.666 +seed=1 +trials=$(APB_TIMING_TRIALS) \
	    > $(APB_TIMING)/run-old.log 2>&1 || true
	@if ! grep -q 'ERROR: access at edge [0-9]* ended with PSLVERR 0, PRDATA 0x00000000' $(APB_TIMING)/run-old.log; then \
	    tail -20 $(APB_TIMING)/run-old.log; echo "apb-timing: the probe passed the old register side"; exit 1; \
	fi
	@grep -m 3 'ERROR' $(APB_TIMING)/run-old.log
	@echo "apb-timing: pass, and the old register side fails"
