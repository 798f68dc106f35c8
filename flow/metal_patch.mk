# Release 1.2: the patches in eco/1v2 applied to a copy of release 1.1's sources, that copy synthesized for the
# sign-off's equivalence proof, and the change made in metal alone from the spare cells of the routed release 1.1
# database. Each stage keeps a record of its inputs in build/metal as the other releases' stages do.
METAL_BUILD := $(CURDIR)/build/metal
METAL_SRC := $(METAL_BUILD)/src
METAL_PATCHES := $(sort $(wildcard eco/1v2/*.patch))
METAL_RTL := $(addprefix build/metal/src/,$(RTL))
METAL_RELEASE := $(METAL_BUILD)/release
METAL_VIEWS := $(METAL_RELEASE)/views
METAL_OPENROAD = FLOW_BUILD=$(METAL_BUILD) FLOW_STAGE=$(1) openroad -no_init -threads $(2) -exit

metal_stamp = @mkdir -p $(METAL_BUILD)/reports; FLOW_BUILD=$(METAL_BUILD) $(STAGE) need $(1) $(metal_$(1)_inputs)
metal_begin = @FLOW_BUILD=$(METAL_BUILD) $(STAGE) begin $(1) $(metal_$(1)_inputs)
metal_end = @FLOW_BUILD=$(METAL_BUILD) $(STAGE) end $(1) $(metal_$(1)_inputs)

.PHONY: metal-src metal-synth metal-rewire metal-route metal-gds metal-views metal-checks metal-picture metal-reports

metal-src: $(METAL_SRC)/.applied
metal-synth: $(METAL_BUILD)/synth.v
metal-rewire: $(METAL_BUILD)/rewired.odb
metal-route: $(METAL_RELEASE)/final.odb
metal-gds: $(METAL_RELEASE)/final.gds

# release 1.1's patched copy with the release 1.2 patches on top; a patch that does not apply cleanly stops here
$(METAL_SRC)/.applied: $(ECO_SRC)/.applied $(METAL_PATCHES)
	@rm -rf $(METAL_SRC) && mkdir -p $(METAL_SRC)
	@cp -r $(addprefix $(ECO_SRC)/,$(ECO_TREE)) $(METAL_SRC)/
	@for patch in $(METAL_PATCHES); do \
		echo "applying $$patch"; \
		patch -d $(METAL_SRC) -p1 -s --no-backup-if-mismatch -F 0 < $$patch || exit 1; \
	done
	@touch $@

metal_synth_inputs := flow/synth.tcl flow/synth.abc $(COMMON) flow/settings/synth.tcl $(METAL_RTL)
$(METAL_BUILD)/synth.stamp: FORCE $(METAL_SRC)/.applied
	$(call metal_stamp,synth)

$(METAL_BUILD)/synth.v: $(METAL_BUILD)/synth.stamp
	$(call metal_begin,synth)
	FLOW_BUILD=$(METAL_BUILD) FLOW_STAGE=synth FLOW_FILES="$(METAL_RTL)" yosys -c flow/synth.tcl \
		> $(METAL_BUILD)/synth.log 2>&1 || { tail -20 $(METAL_BUILD)/synth.log; exit 1; }
	$(call metal_end,synth)
	@cat $(METAL_BUILD)/reports/synth_summary.txt

# the spares rewired on release 1.1's routed database, and the nets that they join routed again globally
metal_rewire_inputs := flow/metal_rewire.tcl flow/eco_common.tcl $(COMMON) flow/settings/floorplan.tcl \
	flow/settings/route.tcl flow/settings/metal.tcl build/metal/src/rtl/adm_spi.sv
$(METAL_BUILD)/rewire.stamp: FORCE $(METAL_SRC)/.applied
	$(call metal_stamp,rewire)

$(METAL_BUILD)/rewired.odb: $(METAL_BUILD)/rewire.stamp $(ECO_RELEASE)/final.odb
	$(call metal_begin,rewire)
	METAL_BASE=$(ECO_RELEASE) METAL_RTL=$(METAL_SRC)/rtl/adm_spi.sv $(call METAL_OPENROAD,rewire,$(THREADS)) \
		flow/metal_rewire.tcl \
		> $(METAL_BUILD)/rewire.log 2>&1 || { tail -20 $(METAL_BUILD)/rewire.log; exit 1; }
	$(call metal_end,rewire)
	@cat $(METAL_BUILD)/reports/rewire.txt

# their detailed route into the release folder that the GDS, the views and the sign-off read
metal_route_inputs := flow/metal_route.tcl flow/eco_common.tcl flow/corners.tcl $(COMMON) flow/settings/floorplan.tcl \
	flow/settings/cts.tcl flow/settings/route.tcl $(SDC)
$(METAL_BUILD)/route.stamp: FORCE
	$(call metal_stamp,route)

$(METAL_RELEASE)/final.odb: $(METAL_BUILD)/route.stamp $(METAL_BUILD)/rewired.odb
	$(call metal_begin,route)
	@mkdir -p $(METAL_RELEASE)/reports
	cp $(ECO_RELEASE)/adm_bondpad.lef $(ECO_RELEASE)/adm_bondpad.gds $(METAL_RELEASE)/
	$(call METAL_OPENROAD,route,$(ROUTE_THREADS)) flow/metal_route.tcl > $(METAL_BUILD)/route.log 2>&1 \
		|| { tail -20 $(METAL_BUILD)/route.log; exit 1; }
	$(call metal_end,route)
	@cat $(METAL_RELEASE)/reports/final.txt

# stream, seal ring and fill exactly as for the other releases
$(METAL_RELEASE)/gds.stamp: FORCE
	@mkdir -p $(METAL_RELEASE)/reports; FLOW_BUILD=$(METAL_RELEASE) $(STAGE) need gds $(gds_inputs)

$(METAL_RELEASE)/final.gds: $(METAL_RELEASE)/gds.stamp $(METAL_RELEASE)/final.odb
	@FLOW_BUILD=$(METAL_RELEASE) $(STAGE) begin gds $(gds_inputs)
	$(call stream_gds,$(METAL_RELEASE))
	@FLOW_BUILD=$(METAL_RELEASE) $(STAGE) end gds $(gds_inputs)
	@grep "^layer" $(METAL_RELEASE)/gds.log

# hand-off views of release 1.2, as release 1.0's; every timing view in a session with one corner loaded
metal-views: $(METAL_VIEWS)/$(TOP).gds $(METAL_VIEWS)/$(TOP).lef $(METAL_VIEWS)/$(TOP).v $(METAL_VIEWS)/$(TOP)_pg.v \
	$(METAL_VIEWS)/$(TOP)_func.sdc $(METAL_VIEWS)/$(TOP)_shift.sdc \
	$(foreach corner,slow typ fast,$(METAL_VIEWS)/$(TOP)_$(corner).lib $(METAL_VIEWS)/$(TOP)_$(corner).spef)

$(METAL_VIEWS)/$(TOP).gds: $(METAL_RELEASE)/final.gds
	@mkdir -p $(METAL_VIEWS)
	cp $< $@

$(METAL_VIEWS)/$(TOP).lef $(METAL_VIEWS)/$(TOP).v $(METAL_VIEWS)/$(TOP)_pg.v $(METAL_VIEWS)/$(TOP)_func.sdc &: \
		$(METAL_RELEASE)/final.odb flow/views.tcl flow/settings/views.tcl
	@mkdir -p $(METAL_VIEWS)
	FLOW_BUILD=$(METAL_RELEASE) VIEW=netlist $(OPENROAD) flow/views.tcl > $(METAL_RELEASE)/views_netlist.log 2>&1 \
		|| { tail -20 $(METAL_RELEASE)/views_netlist.log; exit 1; }

$(METAL_VIEWS)/$(TOP)_shift.sdc: $(METAL_RELEASE)/final.odb flow/views.tcl flow/settings/views.tcl
	@mkdir -p $(METAL_VIEWS)
	FLOW_BUILD=$(METAL_RELEASE) VIEW=shift $(OPENROAD) flow/views.tcl > $(METAL_RELEASE)/views_shift.log 2>&1 \
		|| { tail -20 $(METAL_RELEASE)/views_shift.log; exit 1; }

$(METAL_VIEWS)/$(TOP)_%.lib $(METAL_VIEWS)/$(TOP)_%.spef &: $(METAL_RELEASE)/final.odb flow/views.tcl \
		flow/settings/views.tcl
	@mkdir -p $(METAL_VIEWS)
	FLOW_BUILD=$(METAL_RELEASE) VIEW=timing VIEW_CORNER=$* $(OPENROAD) flow/views.tcl > $(METAL_RELEASE)/views_$*.log 2>&1 \
		|| { tail -20 $(METAL_RELEASE)/views_$*.log; exit 1; }

# The own checks of release 1.2 on its database; those that simulate the RTL run in the patched copy. Release 1.2
# has release 1.1's scan chains, since no cell changed.
metal-checks: $(METAL_RELEASE)/final.gds metal-views
	@status=0; \
	(cd $(METAL_SRC) && FLOW_ROOT=$(METAL_SRC) scripts/rtl_check.sh reset-x tests/reset_x_tb.sv \
		$(METAL_BUILD)/checks/reset_x) || status=1; \
	(cd $(METAL_SRC) && FLOW_ROOT=$(METAL_SRC) scripts/rtl_check.sh read-latency tests/read_latency_tb.sv \
		$(METAL_BUILD)/checks/read_latency) || status=1; \
	$(MAKE) die-rule idle-power signal-layers fill-rules CHECKS=$(METAL_BUILD)/checks \
		POWER_DB=$(METAL_RELEASE)/final.odb POWER_SPEF=$(METAL_VIEWS)/$(TOP)_typ.spef \
		LAYERS_DB=$(METAL_RELEASE)/final.odb FILL_GDS=$(METAL_RELEASE)/final.gds || status=1; \
	$(MAKE) scan-shift SCAN_DB=$(METAL_RELEASE)/final.odb SCAN_CHAINS=$(ECO_BUILD)/reports/scan_chains.txt \
		SCAN_OUT=$(METAL_BUILD)/scan_shift || status=1; \
	$(MAKE) clock-report CLOCK_DB=$(METAL_RELEASE)/final.odb CLOCK_SPEF=$(METAL_VIEWS)/$(TOP)_%.spef \
		CLOCK_OUT=$(METAL_BUILD)/reports || status=1; \
	exit $$status

# the rewired spares of release 1.2: used spares red, other spares blue, release 1.1 cells grey
metal-picture: $(METAL_RELEASE)/final.odb
	FLOW_BUILD=$(METAL_RELEASE) PICTURE_PATCH=$(METAL_BUILD)/reports/used_spares.txt $(OPENROAD) flow/eco_picture.tcl \
		> $(METAL_RELEASE)/picture.log 2>&1 || { tail -20 $(METAL_RELEASE)/picture.log; exit 1; }
	$(PYTHON_EXE) scripts/eco_picture.py $(METAL_RELEASE)/picture_cells.txt runs/lena_adm_metal_patch.png 240 480

# timing and power reports of release 1.2
metal-reports: metal-views
	$(MAKE) reports REPORTS_DB=$(METAL_RELEASE)/final.odb REPORTS_SPEF_DIR=$(METAL_VIEWS) \
		REPORTS_OUT=$(METAL_RELEASE)/handoff REPORTS_CONFIG=signoff/$(TOP)_1v2.toml
