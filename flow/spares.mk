.PHONY: spares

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

