THREADS ?= 4
DESIGN ?= design.json
BUILD := $(CURDIR)/build/flow
PYTHON_EXE ?= python3

# design files from design.json, else every module in rtl/ under the chip top
ifneq ($(wildcard $(DESIGN)),)
TOP := $(shell jq -r '.top' $(DESIGN))
RTL := $(shell jq -r '.files[]' $(DESIGN))
SDC := $(shell jq -r '(.flow.sdc // []) | if type == "array" then .[] else . end' $(DESIGN))
else
TOP := lena_adm
RTL := $(sort $(wildcard rtl/*.sv))
SDC :=
endif

export FLOW_ROOT := $(CURDIR)
export FLOW_BUILD := $(BUILD)
export FLOW_TOP := $(TOP)
export FLOW_FILES := $(RTL)
export FLOW_SDC := $(SDC)
export THREADS
export TMPDIR := /tmp
export QT_QPA_PLATFORM := offscreen

OPENROAD := openroad -no_init -threads $(THREADS) -exit

# the core clock's period in a design description, which names the grade
core_period = $(shell jq -r '.clocks[] | select(.port == "clk") | .period_ns' $(1))
COMMON := flow/settings/common.tcl

# Each stage reruns when the content of its inputs changes (flow/stage.sh). NAME.stamp is rewritten, and so dated
# anew, only when the inputs differ from NAME.built, the record of the stage's last build. That record holds the hash
# of what the stage read: taken as it started, kept only if the inputs still hold it when the stage ends and if every
# project file that the stage sourced is in its list, NAME_inputs.
STAGE := flow/stage.sh
stamp = @mkdir -p $(BUILD)/reports; $(STAGE) need $(1) $($(1)_inputs)
begin = @$(STAGE) begin $(1) $($(1)_inputs)
end = @$(STAGE) end $(1) $($(1)_inputs)

synth_inputs := flow/synth.tcl flow/synth.abc $(COMMON) flow/settings/synth.tcl $(RTL)
floorplan_inputs := flow/floorplan.tcl flow/bondpad.py $(COMMON) flow/settings/floorplan.tcl
pdn_inputs := flow/pdn.tcl $(COMMON) flow/settings/pdn.tcl
place_global_inputs := flow/place_global.tcl flow/timing.tcl $(COMMON) flow/settings/place.tcl $(SDC)
place_inputs := flow/place.tcl flow/mirror.tcl flow/timing.tcl $(COMMON) flow/settings/place.tcl $(SDC)

.PHONY: all synth floorplan pdn place_global place ci-flow check-floorplan check-floorplan-selftest \
	ring-drc ir pad-list picture ci signoff clean FORCE
.DELETE_ON_ERROR:

all: place

synth: $(BUILD)/synth.v
floorplan: $(BUILD)/floorplan.odb
pdn: $(BUILD)/pdn.odb
place_global: $(BUILD)/place_global.odb
place: $(BUILD)/place.odb

$(BUILD)/synth.stamp: FORCE
	$(call stamp,synth)

$(BUILD)/synth.v: $(BUILD)/synth.stamp
	@test -n "$(RTL)" || { echo "no design files"; exit 1; }
	$(call begin,synth)
	FLOW_STAGE=synth yosys -c flow/synth.tcl > $(BUILD)/synth.log 2>&1 || { tail -20 $(BUILD)/synth.log; exit 1; }
	$(call end,synth)
	@cat $(BUILD)/reports/synth_summary.txt

$(BUILD)/floorplan.stamp: FORCE
	$(call stamp,floorplan)

$(BUILD)/floorplan.odb: $(BUILD)/floorplan.stamp $(BUILD)/synth.v
	$(call begin,floorplan)
	FLOW_STAGE=floorplan $(OPENROAD) flow/floorplan.tcl > $(BUILD)/floorplan.log 2>&1 || { tail -20 $(BUILD)/floorplan.log; exit 1; }
	$(call end,floorplan)
	@cat $(BUILD)/reports/floorplan.txt

$(BUILD)/pdn.stamp: FORCE
	$(call stamp,pdn)

$(BUILD)/pdn.odb: $(BUILD)/pdn.stamp $(BUILD)/floorplan.odb
	$(call begin,pdn)
	FLOW_STAGE=pdn $(OPENROAD) flow/pdn.tcl > $(BUILD)/pdn.log 2>&1 || { tail -20 $(BUILD)/pdn.log; exit 1; }
	$(call end,pdn)
	@cat $(BUILD)/reports/pdn.txt

$(BUILD)/place_global.stamp: FORCE
	$(call stamp,place_global)

$(BUILD)/place_global.odb: $(BUILD)/place_global.stamp $(BUILD)/pdn.odb
	$(call begin,place_global)
	FLOW_STAGE=place_global $(OPENROAD) flow/place_global.tcl > $(BUILD)/place_global.log 2>&1 || { tail -20 $(BUILD)/place_global.log; exit 1; }
	$(call end,place_global)
	@cat $(BUILD)/reports/place_global.txt

$(BUILD)/place.stamp: FORCE
	$(call stamp,place)

$(BUILD)/place.odb: $(BUILD)/place.stamp $(BUILD)/place_global.odb
	$(call begin,place)
	FLOW_STAGE=place $(OPENROAD) flow/place.tcl > $(BUILD)/place.log 2>&1 || { tail -20 $(BUILD)/place.log; exit 1; }
	$(call end,place)
	@cat $(BUILD)/reports/place.txt

# floorplan and scan targets on a placed database
CHECK_DB ?= $(BUILD)/place_global.odb
check-floorplan: $(CHECK_DB)
	CHECK_DB=$(CHECK_DB) $(OPENROAD) scripts/check_floorplan.tcl

# each bad case must be rejected
check-floorplan-selftest: $(BUILD)/place_global.odb
	@for case in tests/cases/floorplan_*.tcl; do \
		if CHECK_DB=$(BUILD)/place_global.odb CHECK_CASE=$$case $(OPENROAD) scripts/check_floorplan.tcl \
				> $(BUILD)/selftest.log 2>&1; then \
			echo "$$case: the check passed a bad floorplan"; exit 1; \
		fi; \
		grep "^FAIL" $(BUILD)/selftest.log || { echo "$$case: the check stopped without a finding"; exit 1; }; \
		echo "$$case: rejected"; \
	done

ci-flow: $(BUILD)/scan.odb
	CHECK_DB=$(BUILD)/scan.odb $(OPENROAD) scripts/check_floorplan.tcl

# trial pad ring through the kit's DRC deck; RING_CASE names a bad ring to stream instead
RING_CASE ?=
export RING_CASE
ring-drc: $(BUILD)/floorplan.odb
	$(OPENROAD) flow/ring.tcl > $(BUILD)/ring.log 2>&1 || { tail -20 $(BUILD)/ring.log; exit 1; }
	klayout -zz -r flow/def2gds.py -rd tech=$(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyt \
		-rd lefs="$$(cat $(BUILD)/ring.lefs)" -rd gds="$$(cat $(BUILD)/ring.gdslist)" \
		-rd def_file=$(BUILD)/ring.def -rd top=$(TOP) -rd out=$(BUILD)/ring.gds >> $(BUILD)/ring.log 2>&1
	rm -rf $(BUILD)/ring_drc
	$(PYTHON_EXE) $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py --path=$(BUILD)/ring.gds \
		--topcell=$(TOP) --run_dir=$(BUILD)/ring_drc --mp=$(THREADS) --no_density > $(BUILD)/ring_drc.log 2>&1 || true
	klayout -zz -r flow/drc_summary.py -rd report="$$(ls $(BUILD)/ring_drc/*_full.lyrdb)" \
		-rd kit_gds=$(FLOW_HOME)/platforms/ihp-sg13g2/gds/sg13g2_io.gds > $(BUILD)/reports/ring_drc.txt; \
		status=$$?; cat $(BUILD)/reports/ring_drc.txt; exit $$status

# static drop estimate on the placed chip
ir: $(BUILD)/place.odb
	$(OPENROAD) flow/ir.tcl > $(BUILD)/ir.log 2>&1 || { tail -20 $(BUILD)/ir.log; exit 1; }
	@cat $(BUILD)/reports/ir.txt

# pad list and bonding of the package, from the pad order
pad-list:
	$(OPENROAD) scripts/pad_list.tcl

picture: $(BUILD)/place.odb
	cp $(BUILD)/place.png runs/lena_adm_place.png

# later stages and the project's own checks
-include flow/spares.mk
-include flow/scan.mk
-include flow/backend.mk
-include flow/bonding.mk
-include checks.mk
-include flow/reports.mk
-include flow/metal.mk
-include flow/eco_patch.mk

# continuous integration: sign-off of the sources at both grades, the RTL's assertions across the core clock range,
# the flow through global placement, spares and scan
# stitching, the floorplan, scan and spare rules, and the sign-off's early checks on that database at both grades
CI_STEPS := \
	"signoff run signoff/$(TOP).toml --only lock,design,bench,mutants,coverage --out build/ci/function" \
	"signoff run signoff/$(TOP)_155.toml --only lock,design,bench --out build/ci/function_155" \
	"$(MAKE) range-assert" \
	"$(MAKE) range-assert-selftest" \
	"$(MAKE) spef-split-selftest" \
	"$(MAKE) design-pair" \
	"$(MAKE) design-pair-selftest" \
	"$(MAKE) antenna-strict-selftest" \
	"$(MAKE) ci-flow" \
	"$(MAKE) check-floorplan-selftest" \
	"$(MAKE) spare-check SPARE_DB=$(BUILD)/scan.odb" \
	"$(MAKE) spare-check-selftest SPARE_DB=$(BUILD)/scan.odb" \
	"signoff run signoff/$(TOP).toml --early $(BUILD)/scan.odb --out build/ci/early" \
	"signoff run signoff/$(TOP)_155.toml --early $(BUILD)/scan.odb --out build/ci/early_155"

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
		echo "== $$step"; \
		if eval "$$step"; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "FAILED: $$step"; fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# the whole sign-off from a clean checkout: every stage to GDS, the hand-off views, the sign-off command at both
# grades side by side, then the project's own checks on the final database, those that depend on the core clock at
# both grades. every part runs even when one fails. the checks wait for the sign-offs, because two sign-offs and the
# checks side by side would not fit in memory. SIGNOFF_ARGS=--record renews runs/signoff.csv, to which the two
# sign-offs write in turn: the file is emptied first, the second starts five minutes later, and the rows of both are
# looked for at the end.
signoff: $(BUILD)/final.gds views
	@mkdir -p build/signoff; status=0; \
	case "$(SIGNOFF_ARGS)" in *--record*) rm -f runs/signoff.csv;; esac; \
	signoff run signoff/$(TOP).toml $(SIGNOFF_ARGS) > build/signoff/signoff.log 2>&1 & standard=$$!; \
	sleep 300; signoff run signoff/$(TOP)_155.toml $(SIGNOFF_ARGS) > build/signoff/signoff_155.log 2>&1 & fast=$$!; \
	wait $$standard || status=1; \
	wait $$fast || status=1; \
	case "$(SIGNOFF_ARGS)" in *--record*) for name in $(TOP) $(TOP)_155; do \
		grep -q "^$$name," runs/signoff.csv || { echo "FAIL signoff: runs/signoff.csv has no row for $$name"; status=1; }; \
	done;; esac; \
	$(MAKE) checks POWER_DB=$(BUILD)/final.odb POWER_SPEF=$(VIEWS)/$(TOP)_typ.spef || status=1; \
	$(MAKE) read-latency idle-power GRADE=155 POWER_DB=$(BUILD)/final.odb POWER_SPEF=$(VIEWS)/$(TOP)_typ.spef \
		|| status=1; \
	$(MAKE) scan-shift SCAN_DB=$(BUILD)/final.odb || status=1; \
	$(MAKE) extra-gatesim GATESIM_DB=$(BUILD)/final.odb || status=1; \
	$(MAKE) antenna-strict ANTENNA_GDS=$(BUILD)/final.gds || status=1; \
	$(MAKE) clock-report CLOCK_DB=$(BUILD)/final.odb CLOCK_SPEF=$(VIEWS)/$(TOP)_%.spef || status=1; \
	$(MAKE) clock-report GRADE=155 CLOCK_DB=$(BUILD)/final.odb CLOCK_SPEF=$(VIEWS)/$(TOP)_%.spef || status=1; \
	$(MAKE) spare-check SPARE_DB=$(BUILD)/final.odb || status=1; \
	$(MAKE) revision-ties TIES_DB=$(BUILD)/final.odb || status=1; \
	tail -n 3 build/signoff/signoff.log build/signoff/signoff_155.log; \
	exit $$status

clean:
	rm -rf $(BUILD)/*.odb $(BUILD)/*.stamp $(BUILD)/*.built $(BUILD)/*.read $(BUILD)/*.v $(BUILD)/*.log $(BUILD)/reports

FORCE:
