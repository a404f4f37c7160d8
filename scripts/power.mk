# Power report of the signed-off levels

.PHONY: power-report

# Levels of releases 1.3, 1.4 and 1.5; a level that has no sign-off run yet makes the report fail
POWER_BUILD   ?= $(BUILD)
POWER_LEVELS  ?= dpp_tile_150 dpp_top_150 dpp_top_150_eco2 dpp_tile_150_lp dpp_top_150_lp
POWER_OUT     := $(BUILD)/power
POWER_EXCERPT ?= $(POWER_OUT)/excerpt.txt
POWER_LIBERTY ?= $(LIB_typ)

# Tile registers that hold event data, and the calibration bus register
POWER_GROUPS ?= event=xw_amp,xe_amp,above_amp,below_amp,own_amp_aligned,history,row_sum,energy \
    calibration=cal_data_in

# Sign-off runs of the released levels, named in the excerpt's header
POWER_RUNS ?= dpp_tile_150=signoff-tile150-s3 dpp_top_150=signoff-top150-s2 dpp_top_150_eco2=signoff-eco2-s1/release14-2

POWER_REPORT = $(PYTHON) scripts/power_report.py --liberty $(POWER_LIBERTY) --groups $(POWER_GROUPS)

# Copies of one level's sign-off run, each with one fault, built from links into the build folder read
POWER_BROKEN_LEVEL ?= dpp_tile_150
POWER_BROKEN       := $(POWER_OUT)/broken
POWER_BROKEN_CASES := truncated:unparsed renamed:missing sum:add

power-report:
	@rm -rf $(POWER_BROKEN)
	@run=$(POWER_BUILD)/signoff/$(POWER_BROKEN_LEVEL); \
	test -f $$run/power/instances.tsv || { echo "power: FAIL no $$run/power/instances.tsv to break"; exit 1; }; \
	for entry in $(POWER_BROKEN_CASES); do \
	    fault=$${entry%%:*}; expected=$${entry#*:}; copy=$(POWER_BROKEN)/$$fault; \
	    table=$$copy/signoff/$(POWER_BROKEN_LEVEL)/power/instances.tsv; \
	    mkdir -p $$copy/signoff/$(POWER_BROKEN_LEVEL)/power $$copy/flow; \
	    ln -s $(abspath $(POWER_BUILD))/signoff/$(POWER_BROKEN_LEVEL)/report.json $$copy/signoff/$(POWER_BROKEN_LEVEL)/; \
	    ln -s $(abspath $(POWER_BUILD))/flow/$(POWER_BROKEN_LEVEL) $$copy/flow/; \
	    if [ $$fault = truncated ]; then head -n -1 $$run/power/instances.tsv | head -c -10 > $$table; fi; \
	    if [ $$fault = renamed ]; then \
	        awk -F'\t' -v OFS='\t' 'NR == 2 { $$1 = $$1 "_renamed" } { print }' $$run/power/instances.tsv > $$table; fi; \
	    if [ $$fault = sum ]; then \
	        awk -F'\t' -v OFS='\t' 'NR == 2 { $$6 = 0.0001 } { print }' $$run/power/instances.tsv > $$table; fi; \
	    cmp -s $$run/power/instances.tsv $$table && { echo "power: the $$fault copy equals the table"; exit 1; }; \
	    echo "power: $(POWER_BROKEN_LEVEL) with its power table $$fault, which must fail"; \
	    if $(POWER_REPORT) --build $$copy --levels $(POWER_BROKEN_LEVEL) --out $$copy/out > $$copy/log 2>&1; then \
	        echo "power: the $$fault copy passed"; exit 1; fi; \
	    grep -q "FAIL.*$$expected" $$copy/log || { echo "power: the $$fault copy failed for another reason"; \
	        tail -n 3 $$copy/log; exit 1; }; \
	    grep -m 1 "FAIL" $$copy/log; \
	done
	@mkdir -p $(POWER_OUT)
	@$(POWER_REPORT) --build $(POWER_BUILD) --levels $(POWER_LEVELS) --out $(POWER_OUT) \
	    --runs $(POWER_RUNS) --excerpt $(POWER_EXCERPT) \
	    --command 'make power-report POWER_LEVELS="$(POWER_LEVELS)"'
