CHECKS := $(CURDIR)/build/checks
KIT_REF := $(PDK_ROOT)/ihp-sg13g2/libs.ref
KIT_MODELS := $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v \
	$(KIT_REF)/sg13g2_io/verilog/sg13g2_io.v $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
	$(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
export KIT_MODELS

# The databases are read where the flow left them and never rebuilt from here.
POWER_DB ?= build/flow/place.odb
POWER_SPEF ?=
DIE_DB ?= build/flow/place_global.odb
DIE_REPORT ?= build/flow/reports/floorplan.txt
LAYERS_DB ?= build/flow/final.odb
FILL_GDS ?= build/flow/final.gds

# a check at a grade runs the core clock at the period of that grade's design description, and writes its results
# apart (GRADE=155 for the fast grade)
GRADE ?=
GRADE_DESIGN := $(if $(GRADE),design_$(GRADE).json,design.json)
GRADE_SUFFIX := $(if $(GRADE),_$(GRADE))
GRADE_PERIOD := $(call core_period,$(GRADE_DESIGN))

.PHONY: checks reset-x reset-x-selftest read-latency read-latency-selftest idle-power idle-power-selftest \
	die-rule die-rule-selftest signal-layers signal-layers-selftest fill-rules fill-rules-selftest \
	range-assert range-assert-selftest

checks: reset-x read-latency range-assert die-rule idle-power signal-layers fill-rules

# no control output unknown after reset, four-state RTL with the kit's models
reset-x:
	@CORE_PERIOD=$(GRADE_PERIOD) scripts/rtl_check.sh reset-x tests/reset_x_tb.sv $(CHECKS)/reset_x

reset-x-selftest:
	@if scripts/rtl_check.sh reset-x tests/reset_x_tb.sv $(CHECKS)/reset_x_bad tests/cases/reset_x_unreset_fp.patch \
			> $(CHECKS)/reset_x_selftest.log 2>&1; then \
		cat $(CHECKS)/reset_x_selftest.log; echo "FAIL reset-x-selftest: an output flop without reset passed"; exit 1; \
	fi
	@grep "^unknown\|^FIGURE\|^FAIL" $(CHECKS)/reset_x_selftest.log
	@grep -q "^FIGURE reset_x_unknown_outputs [1-9]" $(CHECKS)/reset_x_selftest.log \
		|| { echo "FAIL reset-x-selftest: the check stopped without finding the unknown output"; exit 1; }
	@echo "PASS reset-x-selftest: tests/cases/reset_x_unreset_fp.patch rejected"

# five clk cycles from the column address register to the transmit FIFO write, for each of the nine banks
read-latency:
	@CORE_PERIOD=$(GRADE_PERIOD) scripts/rtl_check.sh read-latency tests/read_latency_tb.sv $(CHECKS)/read_latency$(GRADE_SUFFIX)

read-latency-selftest:
	@if scripts/rtl_check.sh read-latency tests/read_latency_tb.sv $(CHECKS)/read_latency_bad \
			tests/cases/read_latency_extra_station.patch > $(CHECKS)/read_latency_selftest.log 2>&1; then \
		cat $(CHECKS)/read_latency_selftest.log; echo "FAIL read-latency-selftest: an extra station passed"; exit 1; \
	fi
	@grep "^u_bank\|^FIGURE\|^FAIL" $(CHECKS)/read_latency_selftest.log
	@grep -q "^FIGURE read_latency_max_cycles [6-9]\|^FIGURE read_latency_max_cycles [1-9][0-9]" \
		$(CHECKS)/read_latency_selftest.log \
		|| { echo "FAIL read-latency-selftest: the check stopped without measuring the extra station"; exit 1; }
	@echo "PASS read-latency-selftest: tests/cases/read_latency_extra_station.patch rejected"

# the RTL's own assertions through the locked runs at 7.518 ns and the range cases at 6.430, 6.432 and 6.500 ns
range-assert:
	@scripts/range_assert.sh $(CHECKS)/range_assert

range-assert-selftest:
	@mkdir -p $(CHECKS)
	@if scripts/range_assert.sh $(CHECKS)/range_assert_bad tests/cases/range_assert_early_column.patch \
			> $(CHECKS)/range_assert_selftest.log 2>&1; then \
		cat $(CHECKS)/range_assert_selftest.log; echo "FAIL range-assert-selftest: a column one edge early passed"; exit 1; \
	fi
	@grep "^range-assert" $(CHECKS)/range_assert_selftest.log; \
		grep -m3 "^FAIL range/\|^FAIL [a-z_]* " $(CHECKS)/range_assert_selftest.log; \
		grep "^FIGURE\|^FAIL range-assert" $(CHECKS)/range_assert_selftest.log; true
	@grep -q "^FAIL .*Assertion failed in .*u_read.a_read_latency" $(CHECKS)/range_assert_selftest.log \
		|| { echo "FAIL range-assert-selftest: the check stopped without a_read_latency failing"; exit 1; }
	@echo "PASS range-assert-selftest: tests/cases/range_assert_early_column.patch rejected"

# idle standard-cell power against full load, gate-level activity on the placed database, or on a routed one with
# its extracted parasitics when POWER_SPEF is given
POWER_OUT ?= $(CHECKS)/idle_power$(GRADE_SUFFIX)
idle-power:
	@CORE_PERIOD=$(GRADE_PERIOD) POWER_DB=$(POWER_DB) POWER_SPEF=$(POWER_SPEF) POWER_OUT=$(POWER_OUT) scripts/idle_power.sh

idle-power-selftest:
	@mkdir -p $(dir $(POWER_OUT))
	@if CORE_PERIOD=$(GRADE_PERIOD) POWER_DB=$(POWER_DB) POWER_SPEF=$(POWER_SPEF) POWER_OUT=$(POWER_OUT)_bad \
			POWER_CASE=tests/cases/idle_power_gates_open.v scripts/idle_power.sh > $(POWER_OUT)_selftest.log 2>&1; then \
		cat $(POWER_OUT)_selftest.log; echo "FAIL idle-power-selftest: open clock gates passed"; exit 1; \
	fi
	@grep "^FIGURE\|^FAIL" $(POWER_OUT)_selftest.log
	@grep -q "^FIGURE idle_power_pct" $(POWER_OUT)_selftest.log \
		|| { echo "FAIL idle-power-selftest: the check stopped without a figure"; exit 1; }
	@echo "PASS idle-power-selftest: tests/cases/idle_power_gates_open.v rejected"

# the die is the smallest square for the pad ring and the core at its starting utilization
die-rule:
	@mkdir -p $(CHECKS)
	@DIE_DB=$(DIE_DB) DIE_REPORT=$(DIE_REPORT) $(OPENROAD) scripts/check_die_rule.tcl > $(CHECKS)/die_rule.log 2>&1; \
		status=$$?; grep -v "^OpenROAD\|^Features\|^This program\|^Components\|^\[INFO ORD" $(CHECKS)/die_rule.log; \
		[ $$status -eq 0 ] && grep -q "^PASS die-rule" $(CHECKS)/die_rule.log \
		|| { grep -q "^FAIL" $(CHECKS)/die_rule.log || echo "FAIL die-rule: the check stopped"; exit 1; }

die-rule-selftest:
	@mkdir -p $(CHECKS)
	@if DIE_DB=$(DIE_DB) DIE_REPORT=$(DIE_REPORT) DIE_CASE=tests/cases/die_rule_large_die.tcl \
			$(OPENROAD) scripts/check_die_rule.tcl > $(CHECKS)/die_rule_selftest.log 2>&1; then \
		echo "FAIL die-rule-selftest: a die 20 um too large passed"; exit 1; \
	fi
	@grep "^FIGURE\|^FAIL" $(CHECKS)/die_rule_selftest.log
	@grep -q "^FAIL die-rule: die side" $(CHECKS)/die_rule_selftest.log \
		|| { echo "FAIL die-rule-selftest: the check stopped without finding the die side"; exit 1; }
	@echo "PASS die-rule-selftest: tests/cases/die_rule_large_die.tcl rejected"
	@if DIE_DB=$(DIE_DB) DIE_REPORT=$(DIE_REPORT) DIE_CASE=tests/cases/die_rule_small_die.tcl \
			$(OPENROAD) scripts/check_die_rule.tcl > $(CHECKS)/die_rule_selftest_small.log 2>&1; then \
		echo "FAIL die-rule-selftest: a die 20 um too small passed"; exit 1; \
	fi
	@grep "^FIGURE\|^FAIL" $(CHECKS)/die_rule_selftest_small.log
	@grep -q "^FAIL die-rule: the rule needs" $(CHECKS)/die_rule_selftest_small.log \
		|| { echo "FAIL die-rule-selftest: the check stopped without finding the rule's side"; exit 1; }
	@echo "PASS die-rule-selftest: tests/cases/die_rule_small_die.tcl rejected"

# signal and clock routing on Metal1-Metal5, the ports on the bond pads aside
LAYERS_OUT ?= $(CHECKS)/signal_layers
signal-layers:
	@mkdir -p $(dir $(LAYERS_OUT))
	@LAYERS_DB=$(LAYERS_DB) $(OPENROAD) scripts/check_signal_layers.tcl > $(LAYERS_OUT).log 2>&1; \
		status=$$?; grep -v "^OpenROAD\|^Features\|^This program\|^Components\|^\[INFO ORD" $(LAYERS_OUT).log; \
		[ $$status -eq 0 ] && grep -q "^PASS signal-layers" $(LAYERS_OUT).log \
		|| { grep -q "^FAIL" $(LAYERS_OUT).log || echo "FAIL signal-layers: the check stopped"; exit 1; }

signal-layers-selftest:
	@mkdir -p $(dir $(LAYERS_OUT))
	@if LAYERS_DB=$(LAYERS_DB) LAYERS_CASE=tests/cases/signal_layer_topmetal.tcl \
			$(OPENROAD) scripts/check_signal_layers.tcl > $(LAYERS_OUT)_selftest.log 2>&1; then \
		echo "FAIL signal-layers-selftest: a TopMetal1 segment passed"; exit 1; \
	fi
	@grep "^case net\|^FIGURE\|^outside\|^FAIL\|^Error" $(LAYERS_OUT)_selftest.log; true
	@net=$$(sed -n "s/^case net //p" $(LAYERS_OUT)_selftest.log); \
		[ -n "$$net" ] && grep -qF "outside Metal1-Metal5: $$net TopMetal1 segment" $(LAYERS_OUT)_selftest.log \
		|| { echo "FAIL signal-layers-selftest: the check stopped without finding the TopMetal1 segment"; exit 1; }
	@echo "PASS signal-layers-selftest: tests/cases/signal_layer_topmetal.tcl rejected"

# filler width and spacing over the merged fill of the whole die
fill-rules:
	@klayout -b -r scripts/check_fill.py -rd gds=$(FILL_GDS)

fill-rules-selftest:
	@if klayout -b -r scripts/check_fill.py -rd gds=$(FILL_GDS) -rd case=close_squares > $(CHECKS)/fill_rules_selftest.log 2>&1; then \
		cat $(CHECKS)/fill_rules_selftest.log; echo "FAIL fill-rules-selftest: two close fill squares passed"; exit 1; \
	fi
	@grep -q "^FIGURE fill_rule_markers [1-9]" $(CHECKS)/fill_rules_selftest.log \
		|| { cat $(CHECKS)/fill_rules_selftest.log; echo "FAIL fill-rules-selftest: the check stopped without a marker"; exit 1; }
	@echo "PASS fill-rules-selftest: two close fill squares rejected"

# make clock-report (flow/backend.mk) also measures the banks' clock lead at both corners against the window in
# flow/settings/cts.tcl; its selftest must reject a bank read port that lost its lead
# flow/settings/cts.tcl gives port A (write only) its own upper end at the slow corner; with that end brought down
# to 0.61 ns the report must name a port A pin against it
CLOCK_SELFTEST_CASES += slow:clock_bank_lead_lost:lead fast:clock_bank_lead_lost:lead slow:clock_port_a_end_lowered:A_CLK,

# The limits round of the flow routes again the nets whose extraction is in pieces (flow/spef_split_nets.py). The
# finder must name the split net of a small case, and no other, as the database spells it, and must stop on a file
# that is not SPEF and on one cut short.
SPLIT_CASE := tests/cases/spef_split_net.spef
.PHONY: spef-split-selftest
spef-split-selftest:
	@mkdir -p $(CHECKS)
	@python3 flow/spef_split_nets.py $(SPLIT_CASE) $(CHECKS)/spef_split_case.txt
	@test "$$(cat $(CHECKS)/spef_split_case.txt)" = "u_core/g_slot[28].bank_q[1]" \
		|| { echo "FAIL spef-split-selftest: expected u_core/g_slot[28].bank_q[1] alone, found: $$(cat $(CHECKS)/spef_split_case.txt)"; exit 1; }
	@head -n -3 $(SPLIT_CASE) > $(CHECKS)/spef_split_short.spef
	@for bad in README.md $(CHECKS)/spef_split_short.spef; do \
		if python3 flow/spef_split_nets.py $$bad $(CHECKS)/spef_split_bad.txt; then \
			echo "FAIL spef-split-selftest: $$bad passed"; exit 1; \
		fi; \
	done
	@echo "PASS spef-split-selftest: the split net of $(SPLIT_CASE) found, README.md and a cut copy refused"

# the two grades' design descriptions differ in the core clock alone; a copy of the fast grade's with one more design
# file must be refused
.PHONY: design-pair design-pair-selftest
design-pair:
	@python3 scripts/design_pair.py design.json design_155.json

design-pair-selftest:
	@mkdir -p $(CHECKS)
	@jq '.files += ["rtl/adm_extra.sv"]' design_155.json > $(CHECKS)/design_155_extra_file.json
	@if python3 scripts/design_pair.py design.json $(CHECKS)/design_155_extra_file.json; then \
		echo "FAIL design-pair-selftest: a description with one more design file passed"; exit 1; \
	fi
	@echo "PASS design-pair-selftest: the copy with one more design file refused"

# the extra benches of the sign-off, zero-delay on the netlist of a laid-out database
GATESIM_DB ?= build/flow/final.odb
# The kit's antenna deck made strict (scripts/antenna_strict.sh) on the GDS, with the metal and the gates inside the
# SRAMs. Its self-test draws one gate with a Metal1 plate at three halves of the rule and a diode on its net
# (tests/cases/antenna_diode_join.py): joined to the plate only through Metal2 the check must fail the gate, and
# joined on Metal1 it must pass it.
ANTENNA_GDS ?= build/flow/final.gds
ANTENNA_OUT ?= $(CHECKS)/antenna_strict
.PHONY: antenna-strict antenna-strict-selftest
antenna-strict:
	@ANTENNA_GDS=$(ANTENNA_GDS) ANTENNA_TOP=$(TOP) ANTENNA_OUT=$(ANTENNA_OUT) scripts/antenna_strict.sh

antenna-strict-selftest:
	@mkdir -p $(ANTENNA_OUT)_selftest
	@for join in metal2 metal1; do \
		klayout -b -r tests/cases/antenna_diode_join.py -rd join=$$join -rd out=$(ANTENNA_OUT)_selftest/$$join.gds \
			|| { echo "FAIL antenna-strict-selftest: the $$join case was not drawn"; exit 1; }; \
	done
	@if ANTENNA_GDS=$(ANTENNA_OUT)_selftest/metal2.gds ANTENNA_TOP=lena_adm ANTENNA_OUT=$(ANTENNA_OUT)_selftest/metal2 \
			scripts/antenna_strict.sh > $(ANTENNA_OUT)_selftest/metal2.log 2>&1; then \
		cat $(ANTENNA_OUT)_selftest/metal2.log; echo "FAIL antenna-strict-selftest: a diode joined through Metal2 passed"; exit 1; \
	fi
	@grep "^over: gate at (0.75, 0.00) in the top cell: metal ratio 300.0 to Metal1" $(ANTENNA_OUT)_selftest/metal2.log \
		|| { cat $(ANTENNA_OUT)_selftest/metal2.log; echo "FAIL antenna-strict-selftest: the check stopped without failing the gate"; exit 1; }
	@ANTENNA_GDS=$(ANTENNA_OUT)_selftest/metal1.gds ANTENNA_TOP=lena_adm ANTENNA_OUT=$(ANTENNA_OUT)_selftest/metal1 \
			scripts/antenna_strict.sh > $(ANTENNA_OUT)_selftest/metal1.log 2>&1 \
		|| { cat $(ANTENNA_OUT)_selftest/metal1.log; echo "FAIL antenna-strict-selftest: a diode joined on Metal1 failed"; exit 1; }
	@echo "PASS antenna-strict-selftest: the diode joined through Metal2 rejected, the one joined on Metal1 passed"

GATESIM_OUT ?= $(CHECKS)/extra_gatesim
.PHONY: extra-gatesim extra-gatesim-selftest
extra-gatesim:
	@mkdir -p $(dir $(GATESIM_OUT))
	@GATESIM_DB=$(GATESIM_DB) GATESIM_OUT=$(GATESIM_OUT) scripts/extra_gatesim.sh

# east transmit data bits 0 and 1 swapped at their pads must fail a run on its bench verdict
GATESIM_BAD_CASE := tests/cases/gatesim_swapped_tx_data.tcl
extra-gatesim-selftest:
	@mkdir -p $(dir $(GATESIM_OUT))
	@if GATESIM_DB=$(GATESIM_DB) GATESIM_OUT=$(GATESIM_OUT)_bad GATESIM_CASE=$(GATESIM_BAD_CASE) \
			scripts/extra_gatesim.sh > $(GATESIM_OUT)_selftest.log 2>&1; then \
		cat $(GATESIM_OUT)_selftest.log; echo "FAIL extra-gatesim-selftest: swapped transmit data passed"; exit 1; \
	fi
	@grep "^case\|^PASS\|^FAIL\|^FIGURE" $(GATESIM_OUT)_selftest.log
	@grep -q "^case $(GATESIM_BAD_CASE)" $(GATESIM_OUT)_selftest.log \
		|| { echo "FAIL extra-gatesim-selftest: the case was not applied"; exit 1; }
	@grep -q "^FAIL lena_adm_[a-z_]* *[a-z_]* *[0-9.]* s  BENCH FAIL" $(GATESIM_OUT)_selftest.log \
		|| { echo "FAIL extra-gatesim-selftest: the check stopped without a run failing on its verdict"; exit 1; }
	@! grep -q "^FAIL .*  \(not run\|no result\|timed out\|no verdict\|stopped with\|%Error\|%Fatal\)" \
			$(GATESIM_OUT)_selftest.log \
		|| { echo "FAIL extra-gatesim-selftest: a run crashed or did not run"; exit 1; }
	@echo "PASS extra-gatesim-selftest: $(GATESIM_BAD_CASE) rejected"
