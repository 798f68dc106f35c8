# Functional ECO on a routed database: the patches in PATCH_DIR applied to a copy of the sources, that copy
# synthesized, and its changed cones placed and routed on the routed database in PATCH_BASE. PATCH_BASE holds
# final.odb, synth.v, adm_bondpad.lef and .gds and reports/scan_chains.txt of one build; by default it is the
# flow's own build folder, whose stages make then brings up to date first. Each stage keeps a record of its inputs
# in build/patch as the flow's stages do in build/flow.
PATCH_DIR ?= tests/eco_demo
PATCH_BASE ?= $(BUILD)
PATCH_BUILD := $(CURDIR)/build/patch
PATCH_SRC := $(PATCH_BUILD)/src
PATCH_FILES := $(sort $(wildcard $(PATCH_DIR)/*.patch))
PATCH_TREE := rtl design.json
PATCH_RTL := $(addprefix build/patch/src/,$(RTL))
PATCH_RELEASE := $(PATCH_BUILD)/release

patch_stamp = @mkdir -p $(PATCH_BUILD)/reports; FLOW_BUILD=$(PATCH_BUILD) $(STAGE) need $(1) $(patch_$(1)_inputs)
patch_begin = @FLOW_BUILD=$(PATCH_BUILD) $(STAGE) begin $(1) $(patch_$(1)_inputs)
patch_end = @FLOW_BUILD=$(PATCH_BUILD) $(STAGE) end $(1) $(patch_$(1)_inputs)
PATCH_OPENROAD = FLOW_BUILD=$(PATCH_BUILD) FLOW_STAGE=$(1) openroad -no_init -threads $(2) -exit

.PHONY: patch-src patch-synth patch-netlist patch-place patch-route patch-timing patch-final patch-views patch-check

patch-src: $(PATCH_SRC)/.applied
patch-synth: $(PATCH_BUILD)/synth.v
patch-netlist: $(PATCH_BUILD)/netlist.odb
patch-place: $(PATCH_BUILD)/place.odb
patch-route: $(PATCH_BUILD)/final.odb
patch-timing: $(PATCH_BUILD)/timed.odb
patch-final: $(PATCH_RELEASE)/final.odb

# the patched copy; a patch that does not apply exactly stops here
$(PATCH_SRC)/.applied: $(PATCH_FILES) $(shell find $(PATCH_TREE) -type f)
	@test -n "$(PATCH_FILES)" || { echo "no patch in $(PATCH_DIR)"; exit 1; }
	@rm -rf $(PATCH_SRC) && mkdir -p $(PATCH_SRC)
	@cp -r $(PATCH_TREE) $(PATCH_SRC)/
	@for patch in $(PATCH_FILES); do \
		echo "applying $$patch"; \
		patch -d $(PATCH_SRC) -p1 -s --no-backup-if-mismatch -F 0 < $$patch || exit 1; \
	done
	@touch $@

patch_synth_inputs := flow/synth.tcl flow/synth.abc $(COMMON) flow/settings/synth.tcl $(PATCH_RTL)
$(PATCH_BUILD)/synth.stamp: FORCE $(PATCH_SRC)/.applied
	$(call patch_stamp,synth)

$(PATCH_BUILD)/synth.v: $(PATCH_BUILD)/synth.stamp
	$(call patch_begin,synth)
	FLOW_BUILD=$(PATCH_BUILD) FLOW_STAGE=synth FLOW_FILES="$(PATCH_RTL)" yosys -c flow/synth.tcl \
		> $(PATCH_BUILD)/synth.log 2>&1 || { tail -20 $(PATCH_BUILD)/synth.log; exit 1; }
	$(call patch_end,synth)
	@cat $(PATCH_BUILD)/reports/synth_summary.txt

# the netlist step proves equal signals with a SAT solver from python-sat, installed into the build folder
PATCH_PYTHON_SAT := python-sat==1.9.dev24
$(PATCH_BUILD)/pylib/.installed:
	@mkdir -p $(PATCH_BUILD)
	$(PYTHON_EXE) -m pip install --quiet --target $(PATCH_BUILD)/pylib $(PATCH_PYTHON_SAT)
	@touch $@

patch_netlist_inputs := flow/eco_netlist.tcl scripts/eco_netlist.py $(COMMON) flow/settings/eco_netlist.tcl
$(PATCH_BUILD)/netlist.stamp: FORCE
	$(call patch_stamp,netlist)

$(PATCH_BUILD)/netlist.odb: $(PATCH_BUILD)/netlist.stamp $(PATCH_BUILD)/synth.v $(PATCH_BASE)/final.odb \
		$(PATCH_BUILD)/pylib/.installed
	$(call patch_begin,netlist)
	cp $(PATCH_BASE)/adm_bondpad.lef $(PATCH_BASE)/adm_bondpad.gds $(PATCH_BUILD)/
	ECO_BASE=$(PATCH_BASE) PYTHONPATH=$(PATCH_BUILD)/pylib $(call PATCH_OPENROAD,netlist,$(THREADS)) \
		flow/eco_netlist.tcl > $(PATCH_BUILD)/netlist.log 2>&1 || { tail -20 $(PATCH_BUILD)/netlist.log; exit 1; }
	$(call patch_end,netlist)
	@sed -n '/^registers added/q;p' $(PATCH_BUILD)/netlist.txt

patch_place_inputs := flow/eco_place.tcl flow/route_common.tcl flow/eco_spares.tcl flow/corners.tcl $(COMMON) \
	flow/settings/floorplan.tcl flow/settings/cts.tcl flow/settings/route.tcl flow/settings/eco_place.tcl \
	flow/settings/eco_spares.tcl $(SDC)
$(PATCH_BUILD)/place.stamp: FORCE
	$(call patch_stamp,place)

$(PATCH_BUILD)/place.odb: $(PATCH_BUILD)/place.stamp $(PATCH_BUILD)/netlist.odb
	$(call patch_begin,place)
	ECO_BASE_CHAINS=$(PATCH_BASE)/reports/scan_chains.txt $(call PATCH_OPENROAD,place,$(THREADS)) flow/eco_place.tcl \
		> $(PATCH_BUILD)/place.log 2>&1 || { tail -20 $(PATCH_BUILD)/place.log; exit 1; }
	$(call patch_end,place)
	@cat $(PATCH_BUILD)/reports/place.txt

patch_route_inputs := flow/eco_reroute.tcl flow/route_common.tcl flow/corners.tcl $(COMMON) \
	flow/settings/floorplan.tcl flow/settings/cts.tcl flow/settings/route.tcl $(SDC)
$(PATCH_BUILD)/route.stamp: FORCE
	$(call patch_stamp,route)

$(PATCH_BUILD)/final.odb: $(PATCH_BUILD)/route.stamp $(PATCH_BUILD)/place.odb
	$(call patch_begin,route)
	$(call PATCH_OPENROAD,route,$(ROUTE_THREADS)) flow/eco_reroute.tcl > $(PATCH_BUILD)/route.log 2>&1 \
		|| { tail -20 $(PATCH_BUILD)/route.log; exit 1; }
	$(call patch_end,route)
	@cat $(PATCH_BUILD)/reports/final.txt

# the extraction, setup in the functional mode at the slow corner, then hold in shift at the fast one, a session each
patch_timing_inputs := flow/eco_timing.tcl flow/route_common.tcl flow/corners.tcl $(COMMON) \
	flow/settings/floorplan.tcl flow/settings/cts.tcl flow/settings/route.tcl flow/settings/eco.tcl \
	flow/settings/eco_timing.tcl $(SDC)
$(PATCH_BUILD)/timing.stamp: FORCE
	$(call patch_stamp,timing)

$(PATCH_BUILD)/timed.odb: $(PATCH_BUILD)/timing.stamp $(PATCH_BUILD)/final.odb
	$(call patch_begin,timing)
	ECO_ROUND=extract $(call PATCH_OPENROAD,timing,$(THREADS)) flow/eco_timing.tcl \
		> $(PATCH_BUILD)/timing_extract.log 2>&1 || { tail -20 $(PATCH_BUILD)/timing_extract.log; exit 1; }
	ECO_ROUND=setup $(call PATCH_OPENROAD,timing,$(THREADS)) flow/eco_timing.tcl \
		> $(PATCH_BUILD)/timing_setup.log 2>&1 || { tail -20 $(PATCH_BUILD)/timing_setup.log; exit 1; }
	ECO_ROUND=hold $(call PATCH_OPENROAD,timing,$(THREADS)) flow/eco_timing.tcl \
		> $(PATCH_BUILD)/timing_hold.log 2>&1 || { tail -20 $(PATCH_BUILD)/timing_hold.log; exit 1; }
	$(call patch_end,timing)
	@cat $(PATCH_BUILD)/reports/timing.txt

patch_final_inputs := flow/eco_final.tcl flow/route_common.tcl flow/corners.tcl $(COMMON) \
	flow/settings/floorplan.tcl flow/settings/cts.tcl flow/settings/route.tcl $(SDC)
$(PATCH_BUILD)/final.stamp: FORCE
	$(call patch_stamp,final)

$(PATCH_RELEASE)/final.odb: $(PATCH_BUILD)/final.stamp $(PATCH_BUILD)/timed.odb
	$(call patch_begin,final)
	@mkdir -p $(PATCH_RELEASE)/reports
	cp $(PATCH_BUILD)/adm_bondpad.lef $(PATCH_BUILD)/adm_bondpad.gds $(PATCH_RELEASE)/
	$(call PATCH_OPENROAD,final,$(ROUTE_THREADS)) flow/eco_final.tcl > $(PATCH_BUILD)/final.log 2>&1 \
		|| { tail -20 $(PATCH_BUILD)/final.log; exit 1; }
	$(call patch_end,final)
	@cat $(PATCH_RELEASE)/reports/final.txt

# parasitics of the ECO database at the slow and fast corners, as the flow's views, for make reports-timing-*; the
# database is read where it lies and never rebuilt here
patch-views:
	@test -f $(PATCH_RELEASE)/final.odb || { echo "FAIL patch-views: no database $(PATCH_RELEASE)/final.odb"; exit 1; }
	@mkdir -p $(PATCH_RELEASE)/views
	@for corner in slow fast; do \
		FLOW_BUILD=$(PATCH_RELEASE) VIEW=timing VIEW_CORNER=$$corner $(OPENROAD) flow/views.tcl \
			> $(PATCH_RELEASE)/views_$$corner.log 2>&1 || { tail -20 $(PATCH_RELEASE)/views_$$corner.log; exit 1; }; \
		echo "$(PATCH_RELEASE)/views/$(TOP)_$$corner.spef"; \
	done

# every endpoint of a database proved against the patched synthesis: those of changed cones equal to it, the others
# equal to it or to the base database. The database is read where it lies and never rebuilt here.
PATCH_CHECK_DB ?= $(PATCH_RELEASE)/final.odb
patch-check:
	@test -f $(PATCH_CHECK_DB) || { echo "FAIL patch-check: no database $(PATCH_CHECK_DB)"; exit 1; }
	@test -f $(PATCH_BUILD)/netlist_base.txt || { echo "FAIL patch-check: no netlist stage in $(PATCH_BUILD)"; exit 1; }
	@ECO_BASE=$(PATCH_BASE) ECO_CHECK_DB=$(PATCH_CHECK_DB) PYTHONPATH=$(PATCH_BUILD)/pylib FLOW_BUILD=$(PATCH_BUILD) \
		$(OPENROAD) flow/eco_netlist.tcl > $(PATCH_BUILD)/check.log 2>&1; status=$$?; \
		grep "^endpoints checked\|^proofs\|^eco_netlist" $(PATCH_BUILD)/check.log; \
		if [ $$status -eq 0 ]; then echo "PASS patch-check: $(PATCH_CHECK_DB)"; \
		else echo "FAIL patch-check: $(PATCH_CHECK_DB)"; exit 1; fi
