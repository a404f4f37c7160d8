# Drop-in check of the 150 MHz grade's abstracts

.PHONY: lef-dropin dropin-compare

DROPIN := $(BUILD)/checks_150/dropin

# Abstracts of the grade, and of releases 1.0.1 and 1.1, which share the tile
DROPIN_TILE   ?= $(HANDOFF)/dpp_tile_150/dpp_tile.lef
DROPIN_TOP    ?= $(HANDOFF)/dpp_top_150/dpp_top.lef
RELEASE_TILE  := $(HANDOFF)/dpp_tile/dpp_tile.lef
RELEASE_TOP   := $(HANDOFF)/dpp_top/dpp_top.lef
RELEASE_TOP11 := $(HANDOFF)/dpp_top_eco1/dpp_top.lef
DROPIN_LEFS   := $(DROPIN_TILE) $(DROPIN_TOP) $(RELEASE_TILE) $(RELEASE_TOP) $(RELEASE_TOP11)

# Pin of the copy that must fail, moved by two Metal2 tracks onto a free track between north pins
DROPIN_PIN  := adc_data[0]
DROPIN_MOVE := 0.96

# The abstracts come from make handoff and make GRADE=150 handoff. Their own rules would first bring the
# layouts up to date, so the comparison takes them as they stand (make -o) and stops on one that is missing.
# That also hides their dates from make, so the comparison runs each time; it takes about a second.
lef-dropin:
	@missing=0; for lef in $(DROPIN_LEFS); do \
	    if [ ! -s $$lef ]; then echo "dropin: FAIL $$lef is missing"; missing=1; fi; done; \
	if [ $$missing = 1 ]; then \
	    echo "dropin: make handoff writes the released abstracts and make GRADE=150 handoff the grade's"; exit 1; fi
	@$(MAKE) --no-print-directory $(addprefix -o ,$(DROPIN_LEFS)) dropin-compare

# See the comparison fail on a copy of the grade's top with one pin moved, then compare the grade's tile and
# top with both releases, each comparison reported before either fails
dropin-compare: $(DROPIN_LEFS) scripts/compare_lef.py
	@mkdir -p $(DROPIN)
	@rm -f $(DROPIN)/dropin.txt
	@echo "dropin: copy of $(DROPIN_TOP) with $(DROPIN_PIN) moved by $(DROPIN_MOVE) um, which must fail"
	@$(PYTHON) scripts/compare_lef.py move-pin $(DROPIN_TOP) --pin '$(DROPIN_PIN)' --dx $(DROPIN_MOVE) \
	    --out $(DROPIN)/moved_pin.lef
	@status=0; $(PYTHON) scripts/compare_lef.py compare $(DROPIN)/moved_pin.lef $(RELEASE_TOP) $(RELEASE_TOP11) \
	    > $(DROPIN)/moved_pin.log || status=$$?; \
	if [ $$status != 1 ]; then \
	    cat $(DROPIN)/moved_pin.log; echo "dropin: FAIL the moved pin's copy gave exit code $$status, not 1"; exit 1; fi
	@grep -F 'pin $(DROPIN_PIN) ' $(DROPIN)/moved_pin.log | grep -F 'moved by ($(DROPIN_MOVE), 0) in the candidate' || \
	    { cat $(DROPIN)/moved_pin.log; echo "dropin: FAIL no report of $(DROPIN_PIN) moved"; exit 1; }
	@grep '^lef: FAIL' $(DROPIN)/moved_pin.log
	@echo "dropin: the copy with $(DROPIN_PIN) moved failed as it must"
	@status=0; \
	echo "dropin: grade's tile against the tile of releases 1.0.1 and 1.1"; \
	$(PYTHON) scripts/compare_lef.py compare $(DROPIN_TILE) $(RELEASE_TILE) > $(DROPIN)/tile.log || status=1; \
	cat $(DROPIN)/tile.log; \
	echo "dropin: grade's top against the tops of releases 1.0.1 and 1.1"; \
	$(PYTHON) scripts/compare_lef.py compare $(DROPIN_TOP) $(RELEASE_TOP) $(RELEASE_TOP11) > $(DROPIN)/top.log || status=1; \
	cat $(DROPIN)/top.log; \
	if [ $$status != 0 ]; then echo "dropin: FAIL the grade's abstracts differ from the releases'"; exit 1; fi
	@grep -h '^lef: \(PASS\|FAIL\|INFO\)\|drops in' $(DROPIN)/tile.log $(DROPIN)/top.log > $(DROPIN)/dropin.txt.part
	@echo "dropin: the grade's tile and top drop in for releases 1.0.1 and 1.1" | tee -a $(DROPIN)/dropin.txt.part
	@mv $(DROPIN)/dropin.txt.part $(DROPIN)/dropin.txt
	@echo "dropin: results in $(DROPIN)"
