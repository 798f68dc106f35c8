.PHONY: scan scan-shift scan-selftest

scan: $(BUILD)/scan.odb

scan_inputs := flow/scan.tcl $(COMMON) flow/settings/floorplan.tcl flow/settings/scan.tcl
$(BUILD)/scan.stamp: FORCE
	$(call stamp,scan)

$(BUILD)/scan.odb: $(BUILD)/scan.stamp $(BUILD)/spares.odb
	$(call begin,scan)
	FLOW_STAGE=scan $(OPENROAD) flow/scan.tcl > $(BUILD)/scan.log 2>&1 || { tail -20 $(BUILD)/scan.log; exit 1; }
	$(call end,scan)
	@cat $(BUILD)/reports/scan.txt

# detailed placement starts from the stitched database
$(BUILD)/place.odb: $(BUILD)/scan.odb

# shift through every chain of a stitched database, the placed one unless SCAN_DB names a later one, with the
# simulation in SCAN_OUT and its log in SCAN_OUT.log
SCAN_DB ?= $(BUILD)/place.odb
SCAN_CHAINS ?= $(BUILD)/reports/scan_chains.txt
SCAN_OUT ?= $(BUILD)/scan_shift
scan-shift:
	@test -f $(SCAN_DB) || { echo "FAIL scan-shift: no database $(SCAN_DB)"; exit 1; }
	@mkdir -p $(dir $(SCAN_OUT))
	SCAN_DB=$(SCAN_DB) SCAN_CHAINS=$(SCAN_CHAINS) SCAN_OUT=$(SCAN_OUT) \
		$(OPENROAD) scripts/scan_shift.tcl > $(SCAN_OUT).log 2>&1 || { tail -30 $(SCAN_OUT).log; exit 1; }
	@grep "^scan shift" $(SCAN_OUT).log

# two scan inputs swapped across domains must fail both the shift simulation and the chain check
SCAN_BAD_CASE := tests/cases/scan_swapped_inputs.tcl
SCAN_SELFTEST_DB ?= $(BUILD)/place.odb
SCAN_SELFTEST_OUT ?= $(BUILD)/scan_selftest
scan-selftest: $(SCAN_SELFTEST_DB)
	@mkdir -p $(dir $(SCAN_SELFTEST_OUT))
	@if SCAN_DB=$(SCAN_SELFTEST_DB) SCAN_CHAINS=$(SCAN_CHAINS) SCAN_OUT=$(SCAN_SELFTEST_OUT) \
			SCAN_CASE=$(SCAN_BAD_CASE) $(OPENROAD) scripts/scan_shift.tcl > $(SCAN_SELFTEST_OUT).log 2>&1; then \
		echo "$(SCAN_BAD_CASE): the shift simulation passed a miswired chain"; exit 1; \
	fi
	@grep "^FAILED" $(SCAN_SELFTEST_OUT).log || { echo "$(SCAN_BAD_CASE): the simulation stopped without a failing chain"; \
		tail -20 $(SCAN_SELFTEST_OUT).log; exit 1; }
	@echo "$(SCAN_BAD_CASE): rejected by the shift simulation"
	@if CHECK_DB=$(SCAN_SELFTEST_DB) CHECK_CASE=$(SCAN_BAD_CASE) $(OPENROAD) scripts/check_floorplan.tcl \
			> $(SCAN_SELFTEST_OUT)_check.log 2>&1; then \
		echo "$(SCAN_BAD_CASE): the chain check passed a miswired chain"; exit 1; \
	fi
	@grep "^FAIL scan" $(SCAN_SELFTEST_OUT)_check.log || { echo "$(SCAN_BAD_CASE): the chain check stopped without a finding"; \
		tail -20 $(SCAN_SELFTEST_OUT)_check.log; exit 1; }
	@echo "$(SCAN_BAD_CASE): rejected by the chain check"
