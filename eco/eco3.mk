# Revision 1.3 sources, patched onto revision 1.2's

ECO3_SOURCE_BUILD := $(BUILD)/eco3
ECO3_SRC      := $(ECO3_SOURCE_BUILD)/src
ECO3_PATCHES   = $(sort $(shell find eco/eco3 -type f -name '*.patch' 2>/dev/null))
ECO3_TILE_RTL := $(TILE_RTL:rtl/%=$(ECO3_SRC)/rtl/%)
ECO3_TOP_RTL  := $(TOP_RTL:rtl/%=$(ECO3_SRC)/rtl/%)
ECO3_DIGEST   := $(ECO3_SOURCE_BUILD)/inputs.sha256
ECO3_DONE     := $(ECO3_SOURCE_BUILD)/src.done

.PHONY: eco3-sources eco3-digest eco3-model-tests

eco3-sources: $(ECO3_DONE)

# Rewrite the digest only when revision 1.2's copy or a patch changed
$(ECO3_DIGEST): eco3-digest $(ECO2_DONE)
	@mkdir -p $(@D)
	@{ cat $(ECO2_DIGEST); sha256sum $(ECO3_PATCHES) eco/eco3.mk; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "eco3: sources changed"; fi

# Copy revision 1.2's sources, patch them and regenerate the top's cases in a scratch folder
$(ECO3_DONE): $(ECO3_DIGEST)
	@rm -rf $(ECO3_SRC) $(ECO3_SRC).new $@
	@mkdir -p $(ECO3_SRC).new
	cp -R $(ECO2_SRC)/. $(ECO3_SRC).new/
	@find $(ECO3_SRC).new -name __pycache__ -prune -exec rm -rf {} +
	@for file in $(ECO3_PATCHES); do \
	    target=$${file#eco/eco3/}; target=$${target%.patch}; \
	    named=$$(sed -n 's|^+++ b/\([^[:space:]]*\).*|\1|p' $$file); \
	    if [ "$$named" != "$$target" ]; then \
	        echo "eco3: $$file must patch $$target alone, not: $$named"; exit 1; \
	    fi; \
	    echo "eco3: apply $$file"; \
	    output=$$(patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- \
	        -d $(ECO3_SRC).new -i $(ROOT)/$$file 2>&1); status=$$?; \
	    echo "$$output"; \
	    if [ $$status -ne 0 ] || echo "$$output" | grep -qi 'fuzz\|FAILED\|reject'; then \
	        echo "eco3: $$file does not apply cleanly"; exit 1; \
	    fi; \
	done
	@names=$$(cd $(ECO3_SRC).new/model && $(PYTHON) -B -c \
	    'import gen_cases; print(" ".join("top_" + name for name in gen_cases.TOP_CASES))') && \
	    echo "eco3: regenerate $$names" && \
	    $(PYTHON) -B $(ECO3_SRC).new/model/gen_cases.py $$names
	mv $(ECO3_SRC).new $(ECO3_SRC)
	@touch $@

$(filter $(ECO3_SRC)/%,$(ECO3_TOP_RTL)): $(ECO3_DONE) ;

# Reference model unit tests on the patched copy
eco3-model-tests: eco3-sources
	cd $(ECO3_SRC) && $(PYTHON) -m pytest -q -p no:cacheprovider model
