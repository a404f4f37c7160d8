# Revision 1.2 sources, patched onto revision 1.1's

ECO2_SOURCE_BUILD := $(BUILD)/eco2
ECO2_SRC     := $(ECO2_SOURCE_BUILD)/src
ECO2_PATCHES  = $(sort $(shell find eco/eco2 -type f -name '*.patch' 2>/dev/null))
ECO2_TOP_RTL := $(TOP_RTL:rtl/%=$(ECO2_SRC)/rtl/%)
ECO2_DIGEST  := $(ECO2_SOURCE_BUILD)/inputs.sha256
ECO2_DONE    := $(ECO2_SOURCE_BUILD)/src.done

.PHONY: eco2-sources eco2-digest

eco2-sources: $(ECO2_DONE)

# Rewrite the digest only when revision 1.1's copy or a patch changed
$(ECO2_DIGEST): eco2-digest $(ECO_DONE)
	@mkdir -p $(@D)
	@{ cat $(ECO_DIGEST); sha256sum $(ECO2_PATCHES) eco/eco2.mk; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "eco2: sources changed"; fi

# Copy revision 1.1's sources, patch them and regenerate the top's cases in a scratch folder
$(ECO2_DONE): $(ECO2_DIGEST)
	@rm -rf $(ECO2_SRC) $(ECO2_SRC).new $@
	@mkdir -p $(ECO2_SRC).new
	cp -R $(ECO_SRC)/. $(ECO2_SRC).new/
	@find $(ECO2_SRC).new -name __pycache__ -prune -exec rm -rf {} +
	@for file in $(ECO2_PATCHES); do \
	    target=$${file#eco/eco2/}; target=$${target%.patch}; \
	    named=$$(sed -n 's|^+++ b/\([^[:space:]]*\).*|\1|p' $$file); \
	    if [ "$$named" != "$$target" ]; then \
	        echo "eco2: $$file must patch $$target alone, not: $$named"; exit 1; \
	    fi; \
	    echo "eco2: apply $$file"; \
	    output=$$(patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- \
	        -d $(ECO2_SRC).new -i $(ROOT)/$$file 2>&1); status=$$?; \
	    echo "$$output"; \
	    if [ $$status -ne 0 ] || echo "$$output" | grep -qi 'fuzz\|FAILED\|reject'; then \
	        echo "eco2: $$file does not apply cleanly"; exit 1; \
	    fi; \
	done
	@names=$$(cd $(ECO2_SRC).new/model && $(PYTHON) -B -c \
	    'import gen_cases; print(" ".join("top_" + name for name in gen_cases.TOP_CASES))') && \
	    echo "eco2: regenerate $$names" && \
	    $(PYTHON) -B $(ECO2_SRC).new/model/gen_cases.py $$names
	mv $(ECO2_SRC).new $(ECO2_SRC)
	@touch $@

$(filter $(ECO2_SRC)/%,$(ECO2_TOP_RTL)): $(ECO2_DONE) ;
