# bonding diagram of the 100-pin TQFP, from the bond pads of a chip database and the lead table of doc/pads.rst
BOND_DB ?= build/flow/floorplan.odb
BOND_OUT ?= build/bonding
BOND_CASE ?= tests/cases/bonding_swapped_wires.txt
CONVERT ?= convert
PYTHON_EXE ?= python3
BOND_OPENROAD := openroad -no_init -threads 1 -exit

# The pad ring is fixed at floorplan, so any later database gives the same bond pads.
read_bond_pads = @mkdir -p $(BOND_OUT); \
	BOND_DB=$(BOND_DB) BOND_PADS=$(BOND_OUT)/bond_pads.txt $(BOND_OPENROAD) scripts/bond_pads.tcl \
		> $(BOND_OUT)/bond_pads.log 2>&1 \
		|| { grep "^FAIL\|^Error" $(BOND_OUT)/bond_pads.log || echo "FAIL bonding: $(BOND_DB) was not read"; exit 1; }

.PHONY: bonding bonding-selftest

# The picture and the wire table are kept out of doc/ until the check passes.
bonding:
	$(read_bond_pads)
	@$(PYTHON_EXE) scripts/bonding.py --pads $(BOND_OUT)/bond_pads.txt --pad-list doc/pads.rst \
		--mvg $(BOND_OUT)/bonding.mvg --png $(BOND_OUT)/bonding.png --wires $(BOND_OUT)/wires.txt --convert $(CONVERT)
	@BOND_WIRES=$(BOND_OUT)/wires.txt $(BOND_OPENROAD) scripts/pad_list.tcl > $(BOND_OUT)/pad_list.log 2>&1 \
		|| { grep "^Error" $(BOND_OUT)/pad_list.log || echo "FAIL bonding: doc/pads.rst was not written"; exit 1; }
	@cp $(BOND_OUT)/bonding.png doc/bonding.png
	@echo "doc/bonding.png and doc/pads.rst written"

# two swapped wires must be rejected
bonding-selftest:
	$(read_bond_pads)
	@if $(PYTHON_EXE) scripts/bonding.py --pads $(BOND_OUT)/bond_pads.txt --pad-list doc/pads.rst --case $(BOND_CASE) \
			> $(BOND_OUT)/selftest.log 2>&1; then \
		cat $(BOND_OUT)/selftest.log; echo "FAIL bonding-selftest: two swapped wires passed"; exit 1; \
	fi
	@grep "^case\|^FAIL" $(BOND_OUT)/selftest.log
	@grep -q "^FAIL bonding: wire of lead [0-9]* (.*) crosses wire of lead" $(BOND_OUT)/selftest.log \
		|| { echo "FAIL bonding-selftest: the check stopped without finding the crossing"; exit 1; }
	@echo "PASS bonding-selftest: $(BOND_CASE) rejected"
