# Release 1.1: the patches in eco/ applied to a copy of the sources, that copy synthesized with the release's own
# script, and its changed cones placed and routed on the routed release 1.0 database. Each stage keeps a record of
# its inputs in build/eco as the release 1.0 stages do in build/flow.
ECO_BUILD := $(CURDIR)/build/eco
ECO_SRC := $(ECO_BUILD)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_TREE := rtl tb model tests scripts design.json
ECO_RTL := $(addprefix build/eco/src/,$(RTL))
ECO_RELEASE := $(ECO_BUILD)/release
ECO_VIEWS := $(ECO_RELEASE)/views

eco_stamp = @mkdir -p $(ECO_BUILD)/reports; FLOW_BUILD=$(ECO_BUILD) $(STAGE) need $(1) $(eco_$(1)_inputs)
eco_begin = @FLOW_BUILD=$(ECO_BUILD) $(STAGE) begin $(1) $(eco_$(1)_inputs)
eco_end = @FLOW_BUILD=$(ECO_BUILD) $(STAGE) end $(1) $(eco_$(1)_inputs)
ECO_OPENROAD = FLOW_BUILD=$(ECO_BUILD) FLOW_STAGE=$(1) openroad -no_init -threads $(2) -exit

.PHONY: eco-src eco-synth eco-netlist eco-place eco-route eco-timing eco-final eco-gds eco-views eco-checks eco-picture \
	eco-frozen eco-reports

eco-src: $(ECO_SRC)/.applied
eco-synth: $(ECO_BUILD)/synth.v
eco-netlist: $(ECO_BUILD)/netlist.odb
eco-place: $(ECO_BUILD)/place.odb
eco-route: $(ECO_BUILD)/final.odb
eco-timing: $(ECO_BUILD)/timed.odb
eco-final: $(ECO_RELEASE)/final.odb
eco-gds: $(ECO_RELEASE)/final.gds

# the patched copy; a patch that does not apply cleanly stops here
$(ECO_SRC)/.applied: $(ECO_PATCHES) $(shell find $(ECO_TREE) -type f)
	@rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	@cp -r $(ECO_TREE) $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do \
		echo "applying $$patch"; \
		patch -d $(ECO_SRC) -p1 -s --no-backup-if-mismatch -F 0 < $$patch || exit 1; \
	done
	@touch $@

eco_synth_inputs := flow/synth.tcl flow/synth.abc $(COMMON) flow/settings/synth.tcl $(ECO_RTL)
$(ECO_BUILD)/synth.stamp: FORCE $(ECO_SRC)/.applied
	$(call eco_stamp,synth)

$(ECO_BUILD)/synth.v: $(ECO_BUILD)/synth.stamp
	$(call eco_begin,synth)
	FLOW_BUILD=$(ECO_BUILD) FLOW_STAGE=synth FLOW_FILES="$(ECO_RTL)" yosys -c flow/synth.tcl > $(ECO_BUILD)/synth.log 2>&1 \
		|| { tail -20 $(ECO_BUILD)/synth.log; exit 1; }
	$(call eco_end,synth)
	@cat $(ECO_BUILD)/reports/synth_summary.txt

# the netlist step proves equal signals with a SAT solver from python-sat, installed into the build folder
ECO_PYTHON_SAT := python-sat==1.9.dev24
$(ECO_BUILD)/pylib/.installed:
	@mkdir -p $(ECO_BUILD)
	$(PYTHON_EXE) -m pip install --quiet --target $(ECO_BUILD)/pylib $(ECO_PYTHON_SAT)
	@touch $@

eco_netlist_inputs := flow/eco_netlist.tcl scripts/eco_netlist.py $(COMMON) flow/settings/eco_netlist.tcl
$(ECO_BUILD)/netlist.stamp: FORCE
	$(call eco_stamp,netlist)

$(ECO_BUILD)/netlist.odb: $(ECO_BUILD)/netlist.stamp $(ECO_BUILD)/synth.v $(BUILD)/final.odb $(ECO_BUILD)/pylib/.installed
	$(call eco_begin,netlist)
	cp $(BUILD)/adm_bondpad.lef $(BUILD)/adm_bondpad.gds $(ECO_BUILD)/
	ECO_BASE=$(BUILD) PYTHONPATH=$(ECO_BUILD)/pylib $(call ECO_OPENROAD,netlist,$(THREADS)) flow/eco_netlist.tcl \
		> $(ECO_BUILD)/netlist.log 2>&1 || { tail -20 $(ECO_BUILD)/netlist.log; exit 1; }
	$(call eco_end,netlist)
	@sed -n '/^registers added/q;p' $(ECO_BUILD)/netlist.txt

eco_place_inputs := flow/eco_place.tcl flow/eco_common.tcl flow/eco_spares.tcl flow/corners.tcl $(COMMON) \
	flow/settings/floorplan.tcl flow/settings/cts.tcl flow/settings/route.tcl flow/settings/eco_place.tcl \
	flow/settings/eco_spares.tcl $(SDC)
$(ECO_BUILD)/place.stamp: FORCE
	$(call eco_stamp,place)

$(ECO_BUILD)/place.odb: $(ECO_BUILD)/place.stamp $(ECO_BUILD)/netlist.odb
	$(call eco_begin,place)
	ECO_BASE_CHAINS=$(BUILD)/reports/scan_chains.txt $(call ECO_OPENROAD,place,$(THREADS)) flow/eco_place.tcl \
		> $(ECO_BUILD)/place.log 2>&1 || { tail -20 $(ECO_BUILD)/place.log; exit 1; }
	$(call eco_end,place)
	@cat $(ECO_BUILD)/reports/place.txt

eco_route_inputs := flow/eco_reroute.tcl flow/eco_common.tcl flow/corners.tcl $(COMMON) flow/settings/floorplan.tcl \
	flow/settings/cts.tcl flow/settings/route.tcl $(SDC)
$(ECO_BUILD)/route.stamp: FORCE
	$(call eco_stamp,route)

$(ECO_BUILD)/final.odb: $(ECO_BUILD)/route.stamp $(ECO_BUILD)/place.odb
	$(call eco_begin,route)
	$(call ECO_OPENROAD,route,$(ROUTE_THREADS)) flow/eco_reroute.tcl > $(ECO_BUILD)/route.log 2>&1 \
		|| { tail -20 $(ECO_BUILD)/route.log; exit 1; }
	$(call eco_end,route)
	@cat $(ECO_BUILD)/reports/final.txt

# the last misses on the routed database with its extracted parasitics, one mode and corner a session (setup in
# the functional mode at the slow corner, then hold in shift at the fast one), then those nets routed in detail into
# the release folder
eco_timing_inputs := flow/eco_timing.tcl flow/eco_common.tcl flow/corners.tcl $(COMMON) flow/settings/floorplan.tcl \
	flow/settings/cts.tcl flow/settings/route.tcl flow/settings/eco_timing.tcl $(SDC)
$(ECO_BUILD)/timing.stamp: FORCE
	$(call eco_stamp,timing)

$(ECO_BUILD)/timed.odb: $(ECO_BUILD)/timing.stamp $(ECO_BUILD)/final.odb
	$(call eco_begin,timing)
	ECO_ROUND=setup $(call ECO_OPENROAD,timing,$(THREADS)) flow/eco_timing.tcl > $(ECO_BUILD)/timing_setup.log 2>&1 \
		|| { tail -20 $(ECO_BUILD)/timing_setup.log; exit 1; }
	ECO_ROUND=hold $(call ECO_OPENROAD,timing,$(THREADS)) flow/eco_timing.tcl > $(ECO_BUILD)/timing_hold.log 2>&1 \
		|| { tail -20 $(ECO_BUILD)/timing_hold.log; exit 1; }
	$(call eco_end,timing)
	@cat $(ECO_BUILD)/reports/timing.txt

eco_final_inputs := flow/eco_final.tcl flow/eco_common.tcl flow/corners.tcl $(COMMON) flow/settings/floorplan.tcl \
	flow/settings/cts.tcl flow/settings/route.tcl $(SDC)
$(ECO_BUILD)/final.stamp: FORCE
	$(call eco_stamp,final)

$(ECO_RELEASE)/final.odb: $(ECO_BUILD)/final.stamp $(ECO_BUILD)/timed.odb
	$(call eco_begin,final)
	@mkdir -p $(ECO_RELEASE)/reports
	cp $(ECO_BUILD)/adm_bondpad.lef $(ECO_BUILD)/adm_bondpad.gds $(ECO_RELEASE)/
	$(call ECO_OPENROAD,final,$(ROUTE_THREADS)) flow/eco_final.tcl > $(ECO_BUILD)/final.log 2>&1 \
		|| { tail -20 $(ECO_BUILD)/final.log; exit 1; }
	$(call eco_end,final)
	@cat $(ECO_RELEASE)/reports/final.txt

# stream, seal ring and fill exactly as for release 1.0
$(ECO_RELEASE)/gds.stamp: FORCE
	@mkdir -p $(ECO_RELEASE)/reports; FLOW_BUILD=$(ECO_RELEASE) $(STAGE) need gds $(gds_inputs)

$(ECO_RELEASE)/final.gds: $(ECO_RELEASE)/gds.stamp $(ECO_RELEASE)/final.odb
	@FLOW_BUILD=$(ECO_RELEASE) $(STAGE) begin gds $(gds_inputs)
	$(call stream_gds,$(ECO_RELEASE))
	@FLOW_BUILD=$(ECO_RELEASE) $(STAGE) end gds $(gds_inputs)
	@grep "^layer" $(ECO_RELEASE)/gds.log

# hand-off views of release 1.1, of which the own checks read the parasitics
eco-views: $(foreach corner,slow typ fast,$(ECO_VIEWS)/$(TOP)_$(corner).spef)

$(ECO_VIEWS)/$(TOP)_%.spef: $(ECO_RELEASE)/final.odb flow/views.tcl flow/settings/views.tcl
	@mkdir -p $(ECO_VIEWS)
	FLOW_BUILD=$(ECO_RELEASE) VIEW=timing VIEW_CORNER=$* $(OPENROAD) flow/views.tcl > $(ECO_RELEASE)/views_$*.log 2>&1 \
		|| { tail -20 $(ECO_RELEASE)/views_$*.log; exit 1; }

# The own checks of release 1.1 on its database; those that simulate the RTL run in the patched copy.
eco-checks: $(ECO_RELEASE)/final.gds eco-views
	@status=0; \
	(cd $(ECO_SRC) && FLOW_ROOT=$(ECO_SRC) scripts/rtl_check.sh reset-x tests/reset_x_tb.sv $(ECO_BUILD)/checks/reset_x) \
		|| status=1; \
	(cd $(ECO_SRC) && FLOW_ROOT=$(ECO_SRC) scripts/rtl_check.sh read-latency tests/read_latency_tb.sv \
		$(ECO_BUILD)/checks/read_latency) || status=1; \
	$(MAKE) die-rule idle-power signal-layers fill-rules CHECKS=$(ECO_BUILD)/checks POWER_DB=$(ECO_RELEASE)/final.odb \
		POWER_SPEF=$(ECO_VIEWS)/$(TOP)_typ.spef LAYERS_DB=$(ECO_RELEASE)/final.odb FILL_GDS=$(ECO_RELEASE)/final.gds \
		|| status=1; \
	$(MAKE) scan-shift SCAN_DB=$(ECO_RELEASE)/final.odb SCAN_CHAINS=$(ECO_BUILD)/reports/scan_chains.txt \
		SCAN_OUT=$(ECO_BUILD)/scan_shift || status=1; \
	$(MAKE) clock-report CLOCK_DB=$(ECO_RELEASE)/final.odb CLOCK_SPEF=$(ECO_VIEWS)/$(TOP)_%.spef \
		CLOCK_OUT=$(ECO_BUILD)/reports || status=1; \
	exit $$status

# the patch area of the release 1.1 layout: patch cells red, spares blue, release 1.0 cells grey
eco-picture: $(ECO_RELEASE)/final.odb
	FLOW_BUILD=$(ECO_RELEASE) $(OPENROAD) flow/eco_picture.tcl > $(ECO_RELEASE)/picture.log 2>&1 \
		|| { tail -20 $(ECO_RELEASE)/picture.log; exit 1; }
	$(PYTHON_EXE) scripts/eco_picture.py $(ECO_RELEASE)/picture_cells.txt runs/lena_adm_eco_patch.png 120 480

# the frozen table of the release 1.1 sign-off, from the cells that the netlist stage removed
eco-frozen: $(ECO_BUILD)/netlist.odb
	$(PYTHON_EXE) scripts/eco_frozen.py $(ECO_BUILD)/netlist.txt signoff/lena_adm_1v1.frozen.toml

# timing and power reports of release 1.1, as make reports gives them for release 1.0
eco-reports: eco-views
	$(MAKE) reports REPORTS_DB=$(ECO_RELEASE)/final.odb REPORTS_SPEF_DIR=$(ECO_VIEWS) REPORTS_OUT=$(ECO_RELEASE)/handoff \
		REPORTS_CONFIG=signoff/$(TOP)_1v1.toml
