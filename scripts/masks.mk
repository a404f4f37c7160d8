# Masks of the metal-only fix of the 150 MHz grade

.PHONY: handoff-records-150 mask-check mask-check-spoiled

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

# Rebuild release 1.4's hand-off of the fixed top and hold it to its record in the same way
HANDOFF_150_14_RECORD := runs/handoff/SHA256SUMS.150-1.4
HANDOFF_150_14_SUMS   := $(HANDOFF)/SHA256SUMS.150-eco2

handoff-records-150: $(HANDOFF_150_13)
	@echo "handoff: 1.3 of the 150 MHz grade equals its record"
	@$(MAKE) --no-print-directory GRADE=150 eco2-handoff
	@mkdir -p $(MASKS)
	@sed '1s/^./0/; 1s/^00/10/' $(HANDOFF_150_14_RECORD) > $(MASKS)/changed.SHA256SUMS.150-1.4
	@! cmp -s $(HANDOFF_150_14_RECORD) $(MASKS)/changed.SHA256SUMS.150-1.4
	@echo "handoff: a record of 1.4 with one checksum changed, which must fail"
	@if diff -q $(MASKS)/changed.SHA256SUMS.150-1.4 $(HANDOFF_150_14_SUMS) > /dev/null; then \
	    echo "handoff: the changed record passed"; exit 1; fi
	@echo "handoff: $(HANDOFF_150_14_SUMS) against $(HANDOFF_150_14_RECORD)"
	@diff $(HANDOFF_150_14_RECORD) $(HANDOFF_150_14_SUMS) || { echo "handoff: FAIL 1.4's views differ from their record"; exit 1; }
	@echo "handoff: 1.4 of the 150 MHz grade equals its record"

# Fixed top: 1.3's Activ and GatPoly fill copied, the metal fill drawn again by 1.3's rules
$(ECO2_BUILD)/dpp_top.gds: $(ECO2_BUILD)/dpp_top.unfilled.gds $(HANDOFF_150_13) scripts/fill.py $(FILL_RULES) $(FILL_KIT_RULES)
	@echo "flow: dpp_top revision 1.2 fill"
	@rm -f $@
	@mkdir -p $(ECO2_BUILD)/logs
	@set -o pipefail; $(PYTHON) scripts/fill.py insert --gds $< --top dpp_top --def $(ECO2_BUILD)/final.def --out $@ \
	    --kit-rules $(FILL_KIT_RULES) --fill-rules $(FILL_RULES) --metal-space $(FILL_METAL_SPACE) $(FILL_ARGS_dpp_top) \
	    --copy-base-fill-from $(MASKS_BASE)/dpp_top.gds 2>&1 | tee $(ECO2_BUILD)/logs/fill.log
	@test -s $@

# Layer numbers and names from the kit's own layer map and layer properties
KIT_KLAYOUT_TECH := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech
MASK_CHECK       := $(LAYOUT_PYTHON) scripts/mask_check.py --layer-map $(KIT_KLAYOUT_TECH)/sg13g2.map \
                    --layer-names $(KIT_KLAYOUT_TECH)/sg13g2.lyp --top dpp_top --tile dpp_tile
MASK_CHECK_ARGS  := --base $(MASKS_BASE)/dpp_top.gds --tile-gds $(MASKS_TILE_VIEW) --record $(MASKS_RECORD) \
                    --tile-record-name dpp_tile_150/dpp_tile.gds
MASK_FIXED       ?= $(ECO2_BUILD)/dpp_top.gds

# Check copies of 1.3's top: itself, its unfilled GDS filled again with the copied base fill (every layer, metal
# fill too), and one with a Metal2 box, which must pass; one with a cell moved a site, one with an implant shape
# grown and one with a Metal2 box inside the tile, which must fail. Four copies are checked at a time, one
# thread each.
MASK_PASSES   := same metal2 refilled
MASK_FAILURES := moved-cell implant tile-metal2
mask_case = { $(MASK_CHECK) check --fixed $(MASKS)/$(1).gds $(MASK_CHECK_ARGS) --threads 1 $(2) > $(MASKS)/$(1).log 2>&1; \
    echo $$? > $(MASKS)/$(1).status; } &

$(MASKS)/spoiled.ok: $(HANDOFF_150_13) scripts/mask_check.py scripts/fill.py $(KIT_KLAYOUT_TECH)/sg13g2.map $(KIT_KLAYOUT_TECH)/sg13g2.lyp
	@rm -f $@ $(MASKS)/*.status
	@mkdir -p $(MASKS)
	@echo "mask check: copies of 1.3's top"
	ln -sfn $(abspath $(MASKS_BASE)/dpp_top.gds) $(MASKS)/same.gds
	@for kind in metal2 $(MASK_FAILURES); do \
	    $(MASK_CHECK) spoil --gds $(MASKS_BASE)/dpp_top.gds --kind $$kind --out $(MASKS)/$$kind.gds || exit 1; \
	done
	@$(call mask_case,same) $(call mask_case,metal2) $(call mask_case,moved-cell) $(call mask_case,implant) wait
	@set -o pipefail; $(PYTHON) scripts/fill.py insert --gds $(MASKS_BASE)/dpp_top.unfilled.gds --top dpp_top \
	    --def $(MASKS_BASE)/final.def --out $(MASKS)/refilled.gds --kit-rules $(FILL_KIT_RULES) --fill-rules $(FILL_RULES) \
	    --metal-space $(FILL_METAL_SPACE) $(FILL_ARGS_dpp_top) --copy-base-fill-from $(MASKS_BASE)/dpp_top.gds \
	    > $(MASKS)/refill.log 2>&1 || { tail $(MASKS)/refill.log; exit 1; }
	@$(call mask_case,refilled,--every-layer) $(call mask_case,tile-metal2) wait
	@status=0; for case in $(MASK_PASSES) $(MASK_FAILURES); do \
	    echo "mask check: copy $$case, exit $$(cat $(MASKS)/$$case.status)"; \
	    grep 'FAIL\|PASS\|differs$$' $(MASKS)/$$case.log | sed 's/^/    /'; \
	done
	@for case in $(MASK_PASSES); do \
	    test "$$(cat $(MASKS)/$$case.status)" = 0 || { echo "mask check: the copy $$case failed"; exit 1; }; \
	done
	@for case in $(MASK_FAILURES); do \
	    test "$$(cat $(MASKS)/$$case.status)" = 1 || { echo "mask check: the copy $$case did not fail"; exit 1; }; \
	done
	@grep -q 'Metal2.drawing 10/0 may change and differs' $(MASKS)/metal2.log
	@! grep -q 'differs$$' $(MASKS)/refilled.log
	@grep -q 'FAIL cell dpp_top: 1 placements only in 1.3, 1 only in the fix' $(MASKS)/moved-cell.log
	@grep -q 'FAIL dpp_top: Activ.drawing 1/0 differs' $(MASKS)/moved-cell.log
	@grep -q 'FAIL dpp_top: pSD.drawing 14/0 differs' $(MASKS)/implant.log
	@grep -q 'FAIL dpp_tile: Metal2.drawing 10/0 differs' $(MASKS)/tile-metal2.log
	@rm -f $(addprefix $(MASKS)/,$(addsuffix .gds,metal2 refilled $(MASK_FAILURES)))
	@touch $@
	@echo "mask check: the copies passed and failed as they must"

mask-check-spoiled: $(MASKS)/spoiled.ok

# Fixed top against 1.3, once the check has been seen to fail on the spoiled copies
mask-check: $(MASKS)/spoiled.ok $(MASK_FIXED) $(HANDOFF_150_13)
	@echo "mask check: $(MASK_FIXED) against release 1.3"
	@set -o pipefail; $(MASK_CHECK) check --fixed $(MASK_FIXED) $(MASK_CHECK_ARGS) --threads 4 2>&1 | tee $(MASKS)/check.log
