# Masks of the metal-only fix of the 150 MHz grade

.PHONY: handoff-records-150

ECO2_BUILD ?= $(BUILD)/flow/dpp_top_150_eco2

# Release 1.3's routed top and tile view, whatever GRADE make was given, and their recorded checksums
MASKS_BASE        := $(FLOW_BUILD)/dpp_top_150
MASKS_TILE_VIEW   := $(FLOW_BUILD)/dpp_tile_150/views/dpp_tile.gds
MASKS_RECORD      := runs/handoff/SHA256SUMS.150-1.3
MASKS_RECORD_SUMS := $(HANDOFF)/SHA256SUMS.150
HANDOFF_150_13    := $(BUILD)/handoff_150_13.ok
MASKS             := $(BUILD)/checks/masks

# Rebuild 1.3's hand-off, see a record with one checksum changed fail, and hold the views and the two GDS files
# that the fix starts from to the record. The stamp holds the checksums and changes only with them, so the fix
# reruns only when 1.3's layout changed, and it is removed whenever a step fails.
$(HANDOFF_150_13): flow-always
	@$(MAKE) --no-print-directory GRADE=150 handoff || { rm -f $@; exit 1; }
	@mkdir -p $(MASKS)
	@sed '1s/^./0/; 1s/^00/10/' $(MASKS_RECORD) > $(MASKS)/changed.SHA256SUMS.150-1.3
	@! cmp -s $(MASKS_RECORD) $(MASKS)/changed.SHA256SUMS.150-1.3
	@echo "handoff: a record of 1.3 with one checksum changed, which must fail"
	@if diff -q $(MASKS)/changed.SHA256SUMS.150-1.3 $(MASKS_RECORD_SUMS) > /dev/null; then \
	    echo "handoff: the changed record passed"; rm -f $@; exit 1; fi
	@echo "handoff: $(MASKS_RECORD_SUMS) against $(MASKS_RECORD)"
	@diff $(MASKS_RECORD) $(MASKS_RECORD_SUMS) || { echo "handoff: FAIL 1.3's views differ from their record"; rm -f $@; exit 1; }
	@for pair in dpp_top_150/dpp_top.gds:$(MASKS_BASE)/dpp_top.gds dpp_tile_150/dpp_tile.gds:$(MASKS_TILE_VIEW); do \
	    recorded=$$(awk -v name=$${pair%%:*} '$$2 == name { print $$1 }' $(MASKS_RECORD)); \
	    echo "handoff: $${pair#*:} against $${pair%%:*} of the record"; \
	    echo "$$recorded  $${pair#*:}" | sha256sum --check --quiet || { echo "handoff: FAIL $${pair#*:} differs"; rm -f $@; exit 1; }; \
	done
	@{ cat $(MASKS_RECORD_SUMS); sha256sum $(MASKS_BASE)/finish.odb $(MASKS_BASE)/final.def $(MASKS_BASE)/dpp_top.gds; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "handoff: 1.3's checksums stamped in $@"; fi

handoff-records-150: $(HANDOFF_150_13)
	@echo "handoff: 1.3 of the 150 MHz grade equals its record"
