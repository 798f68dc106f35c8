ROUTE_THREADS ?= 8
VIEWS := $(BUILD)/views

.PHONY: cts clock-report clock-report-selftest final-gate final-gate-selftest trace-compare global_route detail_route route_repair route gds views picture-routed

cts: $(BUILD)/cts.odb
global_route: $(BUILD)/global_route.odb
detail_route: $(BUILD)/route.odb
route_repair: $(BUILD)/route_repair.odb
route: $(BUILD)/final.odb
gds: $(BUILD)/final.gds

cts_inputs := flow/cts.tcl flow/mirror.tcl flow/corners.tcl $(COMMON) flow/settings/cts.tcl $(SDC)
$(BUILD)/cts.stamp: FORCE
	$(call stamp,cts)

$(BUILD)/cts.odb: $(BUILD)/cts.stamp $(BUILD)/place.odb
	$(call begin,cts)
	FLOW_STAGE=cts $(OPENROAD) flow/cts.tcl > $(BUILD)/cts.log 2>&1 || { tail -20 $(BUILD)/cts.log; exit 1; }
	$(call end,cts)
	@cat $(BUILD)/reports/cts.txt

# insertion delay and skew of every branch and the worst path between branches at both corners, at the period of
# the grade (GRADE=155 for the fast grade), tables in CLOCK_OUT; a % in CLOCK_SPEF stands for the corner. The
# database is read where it lies and never rebuilt here.
CLOCK_DB ?= $(BUILD)/cts.odb
CLOCK_SPEF ?=
CLOCK_CASE ?=
CLOCK_OUT ?= $(BUILD)/reports$(GRADE_SUFFIX)
export CLOCK_SPEF CLOCK_CASE CLOCK_OUT
clock-report:
	@test -f $(CLOCK_DB) || { echo "FAIL clock-report: no database $(CLOCK_DB)"; exit 1; }
	@mkdir -p $(CLOCK_OUT)
	CORE_PERIOD=$(GRADE_PERIOD) CLOCK_DB=$(CLOCK_DB) CLOCK_CORNER=slow $(OPENROAD) scripts/clock_report.tcl
	CORE_PERIOD=$(GRADE_PERIOD) CLOCK_DB=$(CLOCK_DB) CLOCK_CORNER=fast $(OPENROAD) scripts/clock_report.tcl

# a trunk slowed past the limit, a late free-running branch at both corners, an unclocked bank port, a root gate
# pattern that misses gates and port B's lower lead end raised over its built leads must each be rejected with its
# own finding
CLOCK_SELFTEST_DB ?= $(BUILD)/cts.odb
CLOCK_SELFTEST_LOG ?= $(BUILD)/clock_selftest.log
CLOCK_SELFTEST_CASES := slow:clock_slow_trunk:insertion slow:clock_late_free_branch:setup \
	fast:clock_late_free_branch:hold fast:clock_bank_unclocked:bank fast:clock_root_gates_missed:root \
	slow:clock_port_b_end_raised:B_CLK,
clock-report-selftest:
	@test -f $(CLOCK_SELFTEST_DB) || { echo "FAIL clock-report-selftest: no database $(CLOCK_SELFTEST_DB)"; exit 1; }
	@mkdir -p $(CLOCK_OUT) $(dir $(CLOCK_SELFTEST_LOG))
	@for item in $(CLOCK_SELFTEST_CASES); do \
		corner=$$(echo $$item | cut -d: -f1); case=$$(echo $$item | cut -d: -f2); finding=$$(echo $$item | cut -d: -f3); \
		log=$(basename $(CLOCK_SELFTEST_LOG))_$${case}_$$corner.log; \
		if CLOCK_DB=$(CLOCK_SELFTEST_DB) CLOCK_CORNER=$$corner CLOCK_CASE=tests/cases/$$case.tcl \
				$(OPENROAD) scripts/clock_report.tcl > $$log 2>&1; then \
			echo "the clock report passed $$case at the $$corner corner"; exit 1; \
		fi; \
		grep "^FAIL clk: .*$$finding" $$log || { echo "$$case at the $$corner corner stopped without its finding"; exit 1; }; \
	done

global_route_inputs := flow/global_route.tcl flow/macro_diodes.tcl flow/corners.tcl $(COMMON) flow/settings/floorplan.tcl flow/settings/cts.tcl flow/settings/route.tcl $(SDC)
$(BUILD)/global_route.stamp: FORCE
	$(call stamp,global_route)

$(BUILD)/global_route.odb: $(BUILD)/global_route.stamp $(BUILD)/cts.odb
	$(call begin,global_route)
	FLOW_STAGE=global_route $(OPENROAD) flow/global_route.tcl > $(BUILD)/global_route.log 2>&1 || { tail -20 $(BUILD)/global_route.log; exit 1; }
	$(call end,global_route)
	@cat $(BUILD)/reports/global_route.txt

route_inputs := flow/route.tcl flow/corners.tcl $(COMMON) flow/settings/floorplan.tcl flow/settings/cts.tcl flow/settings/route.tcl $(SDC)
$(BUILD)/route.stamp: FORCE
	$(call stamp,route)

$(BUILD)/route.odb: $(BUILD)/route.stamp $(BUILD)/global_route.odb
	$(call begin,route)
	FLOW_STAGE=route openroad -no_init -threads $(ROUTE_THREADS) -exit flow/route.tcl > $(BUILD)/route.log 2>&1 || { tail -20 $(BUILD)/route.log; exit 1; }
	$(call end,route)
	@grep "DRT-0199" $(BUILD)/route.log | tail -1

route_repair_inputs := flow/route_repair.tcl flow/route_common.tcl flow/macro_diodes.tcl flow/corners.tcl $(COMMON) flow/settings/floorplan.tcl flow/settings/cts.tcl flow/settings/route.tcl $(SDC)
$(BUILD)/route_repair.stamp: FORCE
	$(call stamp,route_repair)

$(BUILD)/route_repair.odb: $(BUILD)/route_repair.stamp $(BUILD)/route.odb
	$(call begin,route_repair)
	FLOW_STAGE=route_repair openroad -no_init -threads $(ROUTE_THREADS) -exit flow/route_repair.tcl > $(BUILD)/route_repair.log 2>&1 || { tail -20 $(BUILD)/route_repair.log; exit 1; }
	$(call end,route_repair)
	@cat $(BUILD)/reports/route.txt

# the last misses, mended on the routed database a mode and a corner at a time, then routed in detail;
# the typical round sees to the clock-pin slew, which the sign-off limits there
eco_inputs := flow/eco.tcl flow/eco_extract.tcl flow/eco_route.tcl flow/eco_limits.tcl flow/eco_checks.tcl flow/eco_gate.tcl flow/spef_split_nets.py flow/route_common.tcl flow/macro_diodes.tcl flow/corners.tcl $(COMMON) flow/settings/floorplan.tcl flow/settings/cts.tcl flow/settings/route.tcl flow/settings/eco.tcl $(SDC)
$(BUILD)/eco.stamp: FORCE
	$(call stamp,eco)

ECO_ROUND = FLOW_STAGE=eco ECO_MODE=$(1) ECO_CORNER=$(2) ECO_INPUT=$(3) ECO_OUTPUT=eco_$(1)_$(2) ECO_SPEF=route_repair \
	$(OPENROAD) flow/eco.tcl > $(BUILD)/eco_$(1)_$(2).log 2>&1 || { tail -20 $(BUILD)/eco_$(1)_$(2).log; exit 1; }; \
	cat $(BUILD)/reports/eco_$(1)_$(2).txt

$(BUILD)/eco_func_typ.odb: $(BUILD)/eco.stamp $(BUILD)/route_repair.odb
	$(call begin,eco)
	@$(call ECO_ROUND,func,typ,route_repair)

$(BUILD)/eco_func_slow.odb: $(BUILD)/eco_func_typ.odb
	@$(call ECO_ROUND,func,slow,eco_func_typ)

$(BUILD)/eco_func_fast.odb: $(BUILD)/eco_func_slow.odb
	@$(call ECO_ROUND,func,fast,eco_func_slow)

$(BUILD)/eco_shift_slow.odb: $(BUILD)/eco_func_fast.odb
	@$(call ECO_ROUND,shift,slow,eco_func_fast)

$(BUILD)/eco_shift_fast.odb: $(BUILD)/eco_shift_slow.odb
	@$(call ECO_ROUND,shift,fast,eco_shift_slow)

$(BUILD)/eco_route.odb: $(BUILD)/eco_shift_fast.odb
	FLOW_STAGE=eco ECO_INPUT=eco_shift_fast openroad -no_init -threads $(ROUTE_THREADS) -exit flow/eco_route.tcl \
		> $(BUILD)/eco_route.log 2>&1 || { tail -20 $(BUILD)/eco_route.log; exit 1; }
	@cat $(BUILD)/reports/eco_route.txt

# the limits round: the pins that the last route put over a limit, and the nets that its extraction left in pieces.
# A round that changes nothing copies the ECO route's database with its time cut to the second, so the database is
# touched once the gate has passed, or the next make would build it again.
LIMITS_ROUND = FLOW_STAGE=eco LIMITS_ROUND=$(1) openroad -no_init -threads $(2) -exit flow/eco_limits.tcl \
	> $(BUILD)/eco_limits_$(1).log 2>&1 || { tail -20 $(BUILD)/eco_limits_$(1).log; exit 1; }
$(BUILD)/final.odb: $(BUILD)/eco_route.odb
	@$(call LIMITS_ROUND,extract,$(THREADS))
	@$(call LIMITS_ROUND,repair,$(ROUTE_THREADS))
	@cp $(BUILD)/reports/eco_route.txt $(BUILD)/reports/final.txt
	@cat $(BUILD)/reports/eco_limits.txt >> $(BUILD)/reports/final.txt
	@$(call LIMITS_ROUND,check,$(THREADS))
	@LIMITS_MODE=func $(call LIMITS_ROUND,hold,$(THREADS))
	@LIMITS_MODE=shift $(call LIMITS_ROUND,hold,$(THREADS))
	@export FLOW_STAGE=eco; $(call ECO_GATE,final) || { rm -f $@; exit 1; }
	@touch $@
	@$(call GATE_LINES,final) >> $(BUILD)/reports/final.txt
	$(call end,eco)
	@cat $(BUILD)/reports/final.txt

# the closing gate on the database $(1), one session for each corner, mode and grade period and $(THREADS) sessions at
# a time. Each session logs to $(BUILD)/eco_gate_$(1)_CORNER_MODE_PERIOD.log, and the error of one that misses is printed.
GATE_PERIODS := $(call core_period,design.json) $(call core_period,design_155.json)
GATE_SESSIONS := $(foreach corner,slow fast typ,$(foreach mode,func shift,$(foreach period,$(GATE_PERIODS),$(corner):$(mode):$(period))))
ECO_GATE = printf '%s\n' $(GATE_SESSIONS) | tr : ' ' | xargs -P $(THREADS) -L 1 sh -c \
	'log=$(BUILD)/eco_gate_$(1)_$$0_$$1_$$2.log; \
	GATE_DB=$(1) GATE_CORNER=$$0 GATE_MODE=$$1 GATE_PERIOD=$$2 openroad -no_init -threads 1 -exit flow/eco_gate.tcl \
		> $$log 2>&1 || { sed -n "/^Error: /,\$$p" $$log; exit 1; }'
GATE_LINES = for session in $(subst :,_,$(GATE_SESSIONS)); do cat $(BUILD)/reports/eco_gate_$(1)_$$session.txt || exit 1; done

# the gate alone, on the final database as it lies
final-gate:
	@test -f $(BUILD)/final.odb || { echo "FAIL final-gate: no database $(BUILD)/final.odb"; exit 1; }
	@$(call ECO_GATE,final)
	@$(call GATE_LINES,final)

# The gate must stop on route_repair.odb, which misses setup, hold and the slew and capacitance limits ahead of the
# ECO rounds, and name what misses. The database is extracted at the slow and fast corners first, as the limits rounds
# extract final.odb.
GATE_SELFTEST_DB ?= route_repair
GATE_SELFTEST_LOG ?= $(BUILD)/final_gate_selftest.log
final-gate-selftest:
	@test -f $(BUILD)/$(GATE_SELFTEST_DB).odb || { echo "FAIL final-gate-selftest: no database $(BUILD)/$(GATE_SELFTEST_DB).odb"; exit 1; }
	@for corner in slow fast; do \
		GATE_DB=$(GATE_SELFTEST_DB) GATE_CORNER=$$corner GATE_EXTRACT=1 $(OPENROAD) flow/eco_gate.tcl \
			> $(BUILD)/eco_gate_$(GATE_SELFTEST_DB)_$${corner}_extract.log 2>&1 \
			|| { tail -20 $(BUILD)/eco_gate_$(GATE_SELFTEST_DB)_$${corner}_extract.log; exit 1; }; \
	done
	@if $(call ECO_GATE,$(GATE_SELFTEST_DB)) > $(GATE_SELFTEST_LOG) 2>&1; then \
		echo "the gate passed $(GATE_SELFTEST_DB).odb"; exit 1; \
	fi
	@grep -E "^(setup|hold|slew and capacitance|fan-out|clock-pin slew|nets in pieces) at $(GATE_SELFTEST_DB), .*: [^ ]+" \
		$(GATE_SELFTEST_LOG) || { echo "the gate stopped on $(GATE_SELFTEST_DB).odb without naming a miss"; exit 1; }

gds_inputs := flow/gds.tcl flow/gds.py flow/fill.py $(COMMON) flow/settings/floorplan.tcl
$(BUILD)/gds.stamp: FORCE
	$(call stamp,gds)

KIT_KLAYOUT := PDK=ihp-sg13g2 KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout klayout -n sg13g2 -zz
KIT_SCRIPTS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/scripts
DIE_SIDE = $$(awk '/^DIEAREA/ {print $$7 / 1000}' $(1)/final.def)

# stream, the kit's seal ring on the die edge, then fill inside it; $(1) is the build folder
define stream_gds
	FLOW_BUILD=$(1) FLOW_STAGE=gds $(OPENROAD) flow/gds.tcl > $(1)/gds.log 2>&1 || { tail -20 $(1)/gds.log; exit 1; }
	$(KIT_KLAYOUT) -r flow/gds.py -rd tech=$(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyt \
		-rd lefs="$$(cat $(1)/final.lefs)" -rd gds="$$(cat $(1)/final.gdslist)" \
		-rd def_file=$(1)/final.def -rd top=$(TOP) -rd out=$(1)/final_stream.gds >> $(1)/gds.log 2>&1 \
		|| { tail -20 $(1)/gds.log; exit 1; }
	$(KIT_KLAYOUT) -r $(KIT_SCRIPTS)/sealring.py -rd input=$(1)/final_stream.gds \
		-rd width=$(DIE_SIDE) -rd height=$(DIE_SIDE) -rd output=$(1)/final_seal.gds >> $(1)/gds.log 2>&1 \
		|| { tail -20 $(1)/gds.log; exit 1; }
	@rm -f $(1)/final_fill_*; pids=""; for part in $$(seq 0 $$(($(THREADS) - 1))); do \
		$(KIT_KLAYOUT) -r flow/fill.py -rd input_file=$(1)/final_seal.gds -rd top=$(TOP) -rd part=$$part \
			-rd core_box="$$(cat $(1)/final.core)" \
			-rd parts=$(THREADS) -rd output_file=$(1)/final_fill_$$part.gds > $(1)/fill_$$part.log 2>&1 & \
		pids="$$pids $$!"; \
	done; status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	[ $$status -eq 0 ] || { tail -5 $(1)/fill_*.log; exit 1; }
	$(KIT_KLAYOUT) -r flow/fill.py -rd input_file=$(1)/final_seal.gds -rd top=$(TOP) \
		-rd pieces="$$(ls $(1)/final_fill_*.gds)" -rd output_file=$(1)/final.gds >> $(1)/gds.log 2>&1 \
		|| { tail -20 $(1)/gds.log; exit 1; }
endef

$(BUILD)/final.gds: $(BUILD)/gds.stamp $(BUILD)/final.odb
	$(call begin,gds)
	$(call stream_gds,$(BUILD))
	$(call end,gds)
	@grep "^layer" $(BUILD)/gds.log

# hand-off views; every timing view in a session with one corner loaded
views: $(VIEWS)/$(TOP).gds $(VIEWS)/$(TOP).lef $(VIEWS)/$(TOP).v $(VIEWS)/$(TOP)_pg.v \
	$(foreach grade,_ _155_,$(VIEWS)/$(TOP)$(grade)func.sdc $(VIEWS)/$(TOP)$(grade)shift.sdc) \
	$(foreach corner,slow typ fast,$(VIEWS)/$(TOP)_$(corner).lib $(VIEWS)/$(TOP)_$(corner).spef)

$(VIEWS)/$(TOP).gds: $(BUILD)/final.gds
	@mkdir -p $(VIEWS)
	cp $< $@

$(VIEWS)/$(TOP).lef $(VIEWS)/$(TOP).v $(VIEWS)/$(TOP)_pg.v &: $(BUILD)/final.odb flow/views.tcl flow/settings/views.tcl
	@mkdir -p $(VIEWS)
	VIEW=netlist $(OPENROAD) flow/views.tcl > $(BUILD)/views_netlist.log 2>&1 || { tail -20 $(BUILD)/views_netlist.log; exit 1; }

# constraints for each grade and mode, at the core period of the grade's design description
view_sdc = @mkdir -p $(VIEWS); for mode in func shift; do \
	CORE_PERIOD=$(call core_period,$(1)) VIEW=sdc VIEW_MODE=$$mode VIEW_GRADE=$(2) \
		$(OPENROAD) flow/views.tcl > $(BUILD)/views$(2)_$$mode.log 2>&1 || { tail -20 $(BUILD)/views$(2)_$$mode.log; exit 1; }; \
	done

$(VIEWS)/$(TOP)_func.sdc $(VIEWS)/$(TOP)_shift.sdc &: $(BUILD)/final.odb flow/views.tcl flow/settings/views.tcl \
		$(SDC) design.json
	$(call view_sdc,design.json,)

$(VIEWS)/$(TOP)_155_func.sdc $(VIEWS)/$(TOP)_155_shift.sdc &: $(BUILD)/final.odb flow/views.tcl flow/settings/views.tcl \
		$(SDC) design_155.json
	$(call view_sdc,design_155.json,_155)

$(VIEWS)/$(TOP)_%.lib $(VIEWS)/$(TOP)_%.spef &: $(BUILD)/final.odb flow/views.tcl flow/settings/views.tcl
	@mkdir -p $(VIEWS)
	VIEW=timing VIEW_CORNER=$* $(OPENROAD) flow/views.tcl > $(BUILD)/views_$*.log 2>&1 || { tail -20 $(BUILD)/views_$*.log; exit 1; }

picture-routed: $(BUILD)/final.odb
	$(OPENROAD) flow/picture.tcl > $(BUILD)/picture.log 2>&1 || { tail -20 $(BUILD)/picture.log; exit 1; }
	convert $(BUILD)/route.png -resize 640x640 -colors 64 PNG8:runs/lena_adm_route.png

# the first command whose database differs between two builds traced with FLOW_TRACE=1
TRACE_A ?= $(BUILD)
TRACE_B ?=
trace-compare:
	@test -n "$(TRACE_B)" || { echo "FAIL trace-compare: TRACE_B names no build folder"; exit 1; }
	python3 scripts/trace_compare.py $(TRACE_A) $(TRACE_B)
