.PHONY: spares spare-check spare-check-selftest revision-ties

spares: $(BUILD)/spares.odb

# spare clusters after global placement, ahead of the scan stage, which stitches their flops
spares_inputs := flow/spares.tcl flow/spare_reach.tcl $(COMMON) flow/settings/spares.tcl
$(BUILD)/spares.stamp: FORCE
	$(call stamp,spares)

$(BUILD)/spares.odb: $(BUILD)/spares.stamp $(BUILD)/place_global.odb
	$(call begin,spares)
	FLOW_STAGE=spares $(OPENROAD) flow/spares.tcl > $(BUILD)/spares.log 2>&1 || { tail -20 $(BUILD)/spares.log; exit 1; }
	$(call end,spares)
	@cat $(BUILD)/reports/spares.txt

# content, ties, clocks and reach of the spares on a database read where it lies, the legalized one unless
# SPARE_DB names a later one
SPARE_DB ?= $(BUILD)/place.odb
SPARE_OUT ?= $(CURDIR)/build/checks/spares
SPARE_CASES := spare_cluster_moved:reach spare_input_open:ties
spare-check:
	@test -f $(SPARE_DB) || { echo "FAIL spare-check: no database $(SPARE_DB)"; exit 1; }
	@mkdir -p $(dir $(SPARE_OUT))
	@SPARE_DB=$(SPARE_DB) $(OPENROAD) scripts/check_spares.tcl > $(SPARE_OUT).log 2>&1; \
		status=$$?; grep -v "^OpenROAD\|^Features\|^This program\|^Components\|^\[INFO ORD" $(SPARE_OUT).log; \
		[ $$status -eq 0 ] && grep -q "^PASS spare-check" $(SPARE_OUT).log \
		|| { grep -q "^FAIL" $(SPARE_OUT).log || echo "FAIL spare-check: the check stopped"; exit 1; }

# a unit's clusters moved to the far corner of the core, and a spare input cut from its tie
spare-check-selftest:
	@test -f $(SPARE_DB) || { echo "FAIL spare-check-selftest: no database $(SPARE_DB)"; exit 1; }
	@mkdir -p $(dir $(SPARE_OUT))
	@for item in $(SPARE_CASES); do \
		case=$${item%%:*}; finding=$${item##*:}; log=$(SPARE_OUT)_$$case.log; \
		if SPARE_DB=$(SPARE_DB) SPARE_CASE=tests/cases/$$case.tcl $(OPENROAD) scripts/check_spares.tcl \
				> $$log 2>&1; then \
			echo "FAIL spare-check-selftest: tests/cases/$$case.tcl passed"; exit 1; \
		fi; \
		grep "^FAIL spare $$finding" $$log || { tail -20 $$log; \
			echo "FAIL spare-check-selftest: tests/cases/$$case.tcl stopped without its finding"; exit 1; }; \
		echo "PASS spare-check-selftest: tests/cases/$$case.tcl rejected"; \
	done

# tie cells of register REVISION, bits 3 to 0, with the pins they drive and their places
TIES_DB ?= $(BUILD)/place.odb
revision-ties:
	@test -f $(TIES_DB) || { echo "FAIL revision-ties: no database $(TIES_DB)"; exit 1; }
	@mkdir -p $(dir $(SPARE_OUT))
	@TIES_DB=$(TIES_DB) $(OPENROAD) scripts/revision_ties.tcl > $(SPARE_OUT)_revision.log 2>&1; \
		status=$$?; grep "^REVISION\|^bit\|^Error" $(SPARE_OUT)_revision.log; exit $$status
