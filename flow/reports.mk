# the database and its parasitics are read where the flow left them and never rebuilt from here; GRADE=155 reports
# the fast grade
REPORTS_OUT ?= build/reports$(GRADE_SUFFIX)
REPORTS_DB ?= build/flow/final.odb
REPORTS_SPEF_DIR ?= build/flow/views
REPORTS_CONFIG ?= signoff/$(TOP)$(GRADE_SUFFIX).toml
REPORTS_MODES := func shift
REPORTS_CORNERS := slow typ fast
REPORTS_TIMING := $(foreach mode,$(REPORTS_MODES),$(foreach corner,$(REPORTS_CORNERS),reports-timing-$(mode)-$(corner)))

.PHONY: path-classes reports reports-inputs reports-timing reports-activity reports-power $(REPORTS_TIMING)

# the power side goes first, so that its simulation runs beside the timing sessions under make -j2
reports: reports-power reports-timing
	@rm -f $(REPORTS_OUT)/summary.txt
	@out=$(REPORTS_OUT); parts=""; \
	for mode in $(REPORTS_MODES); do for corner in $(REPORTS_CORNERS); do parts="$$parts $$out/timing_$${mode}_$$corner.summary"; done; done; \
	for part in $$parts $$out/power_typ.summary; do \
		[ -s $$part ] || { echo "FAIL reports: $$part is missing or empty"; exit 1; }; \
	done; \
	{ echo "database   $(abspath $(REPORTS_DB))"; \
	  echo "parasitics $(foreach corner,$(REPORTS_CORNERS),$(abspath $(REPORTS_SPEF_DIR))/$(TOP)_$(corner).spef)"; \
	  echo "modes      $(REPORTS_MODES), one corner loaded in each session; power in func at the typical corner"; \
	  echo "core clock $(GRADE_PERIOD) ns ($(GRADE_DESIGN))"; \
	  echo; \
	  for part in $$parts; do echo "timing $$(head -1 $$part)"; tail -n +2 $$part; echo; done; \
	  cat $$out/power_typ.summary; \
	} > $$out/summary.txt
	@cat $(REPORTS_OUT)/summary.txt

reports-inputs:
	@for file in $(REPORTS_DB) $(foreach corner,$(REPORTS_CORNERS),$(REPORTS_SPEF_DIR)/$(TOP)_$(corner).spef) \
			$(REPORTS_CONFIG); do \
		[ -f $$file ] || { echo "FAIL reports: $$file does not exist"; exit 1; }; \
	done

reports-timing: $(REPORTS_TIMING)

$(REPORTS_TIMING): reports-timing-%: reports-inputs
	@mkdir -p $(REPORTS_OUT)
	@name=timing_$(subst -,_,$*); rm -f $(REPORTS_OUT)/$$name.* $(REPORTS_OUT)/$${name}_paths.txt; \
	CORE_PERIOD=$(GRADE_PERIOD) REPORTS_MODE=$(word 1,$(subst -, ,$*)) REPORTS_CORNER=$(word 2,$(subst -, ,$*)) REPORTS_DB=$(REPORTS_DB) \
	REPORTS_SPEF=$(REPORTS_SPEF_DIR)/$(TOP)_$(word 2,$(subst -, ,$*)).spef REPORTS_OUT=$(REPORTS_OUT) \
	REPORTS_CONFIG=$(REPORTS_CONFIG) $(OPENROAD) scripts/report_timing.tcl > $(REPORTS_OUT)/$$name.log 2>&1; \
	status=$$?; grep "^FAIL\|^Error\|^\[ERROR\|^Signal" $(REPORTS_OUT)/$$name.log; \
	if [ $$status -ne 0 ] || ! grep -q "^$$name: " $(REPORTS_OUT)/$$name.log; then \
		echo "FAIL $$name: the session stopped (status $$status), see $(REPORTS_OUT)/$$name.log"; exit 1; \
	fi; \
	echo "$$name: $(REPORTS_OUT)/$$name.txt"

# the workload and standby activity comes from the idle-power check's own simulation. its verdict on the
# idle share is shown and does not stop the reports, but a simulation that did not reach its state does
reports-activity: reports-inputs
	@mkdir -p $(REPORTS_OUT)
	@CORE_PERIOD=$(GRADE_PERIOD) POWER_DB=$(REPORTS_DB) POWER_SPEF=$(REPORTS_SPEF_DIR)/$(TOP)_typ.spef POWER_OUT=$(REPORTS_OUT)/activity \
		scripts/idle_power.sh > $(REPORTS_OUT)/activity.log 2>&1; \
	grep "^load: window\|^idle: window\|^FIGURE\|^PASS\|^FAIL" $(REPORTS_OUT)/activity.log; \
	for state in load idle; do \
		if ! grep -q "^RESULT PASS" $(REPORTS_OUT)/activity/$$state.log 2> /dev/null \
				|| [ ! -s $(REPORTS_OUT)/activity/$$state.vcd ]; then \
			echo "FAIL reports-activity: no $$state activity, see $(REPORTS_OUT)/activity.log"; exit 1; \
		fi; \
	done

reports-power: reports-activity
	@rm -f $(REPORTS_OUT)/power_typ.*
	@CORE_PERIOD=$(GRADE_PERIOD) REPORTS_DB=$(REPORTS_DB) REPORTS_SPEF=$(REPORTS_SPEF_DIR)/$(TOP)_typ.spef REPORTS_ACTIVITY=$(REPORTS_OUT)/activity \
		REPORTS_OUT=$(REPORTS_OUT) $(OPENROAD) scripts/report_power.tcl > $(REPORTS_OUT)/power_typ.log 2>&1; \
	status=$$?; grep "^FAIL\|^Error\|^\[ERROR\|^Signal" $(REPORTS_OUT)/power_typ.log; \
	if [ $$status -ne 0 ] || ! grep -q "^power_typ: " $(REPORTS_OUT)/power_typ.log; then \
		echo "FAIL power_typ: the session stopped (status $$status), see $(REPORTS_OUT)/power_typ.log"; exit 1; \
	fi; \
	echo "power_typ: $(REPORTS_OUT)/power_typ.txt"

# setup paths at a grade's period under a margin, classed by edge of the read pipeline and by unit
CLASSES_MARGIN ?= 0.0
path-classes:
	@mkdir -p $(REPORTS_OUT)/classes$(GRADE_SUFFIX)
	@CORE_PERIOD=$(GRADE_PERIOD) CLASSES_DB=$(REPORTS_DB) CLASSES_SPEF=$(REPORTS_SPEF_DIR)/$(TOP)_slow.spef \
		CLASSES_OUT=$(REPORTS_OUT)/classes$(GRADE_SUFFIX) CLASSES_MARGIN=$(CLASSES_MARGIN) \
		$(OPENROAD) scripts/path_classes.tcl > $(REPORTS_OUT)/classes$(GRADE_SUFFIX).log 2>&1; \
	status=$$?; grep -v "^OpenROAD\|^Features\|^This program\|^Components\|^\[" $(REPORTS_OUT)/classes$(GRADE_SUFFIX).log; \
	[ $$status -eq 0 ] && grep -q "^PASS path-classes" $(REPORTS_OUT)/classes$(GRADE_SUFFIX).log \
		|| { grep -q "^FAIL" $(REPORTS_OUT)/classes$(GRADE_SUFFIX).log || echo "FAIL path-classes: the session stopped"; exit 1; }
