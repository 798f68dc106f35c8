.PHONY: metal-revision free-spares

# A later metal-only release: REVISION's minor release number stepped on the routed database, the touched nets
# routed in detail into build/metal/release/, and the tie pairs listed from the result. It is no stage of the
# release's own build.
METAL_BUILD := $(CURDIR)/build/metal
METAL_MINOR ?= 1
metal-revision: $(BUILD)/final.odb
	@mkdir -p $(METAL_BUILD)/reports
	FLOW_BUILD=$(METAL_BUILD) METAL_BASE=$(BUILD)/final.odb METAL_MINOR=$(METAL_MINOR) $(OPENROAD) \
		flow/metal_revision.tcl > $(METAL_BUILD)/rewire.log 2>&1 || { tail -20 $(METAL_BUILD)/rewire.log; exit 1; }
	@cat $(METAL_BUILD)/reports/rewire.txt
	FLOW_BUILD=$(METAL_BUILD) openroad -no_init -threads $(ROUTE_THREADS) -exit flow/metal_route.tcl \
		> $(METAL_BUILD)/route.log 2>&1 || { tail -20 $(METAL_BUILD)/route.log; exit 1; }
	@head -1 $(METAL_BUILD)/release/reports/final.txt
	@$(MAKE) --no-print-directory revision-ties TIES_DB=$(METAL_BUILD)/release/final.odb

# spares by kind on a database read where it lies, with those free for a metal-only change; FREE_CASE alters the
# database first
FREE_DB ?= $(BUILD)/final.odb
FREE_CASE ?=
free-spares:
	@test -f $(FREE_DB) || { echo "FAIL free-spares: no database $(FREE_DB)"; exit 1; }
	@mkdir -p build/checks
	@FREE_DB=$(FREE_DB) FREE_CASE=$(FREE_CASE) $(OPENROAD) scripts/free_spares.tcl > build/checks/free_spares.log 2>&1; \
		status=$$?; grep -v "^OpenROAD\|^Features\|^This program\|^Components\|^\[INFO ORD" \
		build/checks/free_spares.log; exit $$status
