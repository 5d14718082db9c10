BUILD_DIR := build/nerja_egs
SDC_FUNC := constraints/nerja_egs_func.sdc

# DESIGN
# The top and the RTL come from design.json, or from rtl/ while that file is missing.
design_key = $(shell python3 -c 'import json; value = json.load(open("design.json")).get("$(1)") or ""; print(value if isinstance(value, str) else " ".join(value))' 2>/dev/null)
DESIGN_TOP := $(or $(call design_key,top),nerja_egs)
DESIGN_FILES := $(or $(call design_key,files),$(wildcard rtl/*.sv))
DESIGN_INC := $(call design_key,inc)
DESIGN_DEFINES := $(call design_key,defines)
DESIGN_MACROS := fakeram_256x64 fakeram7_256x32 fakeregfile_128x64
DESIGN_CLOCKS := clk pclk

.DEFAULT_GOAL := synth
.PHONY: test ci signoff clean

include eco/eco1/eco1.mk
include $(sort $(wildcard tools/*.mk))
include scripts/checks.mk

# CHECKS
SIGNOFF_JOBS ?= 8

test:
	signoff run signoff/nerja_egs.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out build/signoff/test

# The gate for every landing: sign-off of the sources, the flow through
# placement, equivalence of the placed netlist, early sign-off of the placed
# layout and the floorplan check. Every step runs; the last line counts them.
CI_STEPS := test synth place equiv_placed early layout_check

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
		echo "== ci step $$step"; \
		if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
		else failed=$$((failed + 1)); echo "== ci step $$step FAILED"; fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# The whole sign-off: every level rebuilt to GDS, the command in full, then the
# checks beside it. Every step runs; the last line counts them.
SIGNOFF_STEPS := finish views handoff signoff_run scan_check xcheck vt_check bus_plan clock_report pin_order \
	ir_budget layout_check

signoff:
	@passed=0; failed=0; \
	for step in $(SIGNOFF_STEPS); do \
		echo "== signoff step $$step"; start=$$(date +%s); \
		if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); verdict=passed; \
		else failed=$$((failed + 1)); verdict=FAILED; fi; \
		echo "== signoff step $$step $$verdict in $$(( $$(date +%s) - start )) s"; \
	done; \
	echo "signoff: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# SIGNOFF_FLAGS=--release holds the run to the release bars.
SIGNOFF_FLAGS ?=

signoff_run: $(BUILD_DIR)/finish/$(DESIGN_TOP).gds
	signoff run signoff/nerja_egs.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) --out build/signoff/nerja_egs

release:
	$(MAKE) --no-print-directory signoff SIGNOFF_FLAGS=--release

# HAND-OFF
# The views and the documents that the top level needs, in one folder.
VIEWS_DIR := $(BUILD_DIR)/views
HANDOFF_DIR := $(BUILD_DIR)/handoff
scope.slow := SS 0.63 V 100 C
scope.typ := TT 0.70 V 25 C
scope.fast := FF 0.77 V 0 C
handoff_files = \
	--file $(VIEWS_DIR)/$(DESIGN_TOP).gds "routed layout, cells and macros merged" all \
	--file $(VIEWS_DIR)/$(DESIGN_TOP).lef "abstract, obstructions clipped to the L" all \
	--file $(VIEWS_DIR)/$(DESIGN_TOP).v "routed netlist" all \
	$(foreach corner,slow typ fast,\
		--file $(VIEWS_DIR)/$(DESIGN_TOP).$(corner).lib "timing model" "$(scope.$(corner))" \
		--file $(VIEWS_DIR)/$(DESIGN_TOP).$(corner).spef "extracted parasitics" "$(scope.$(corner))" \
		--file $(VIEWS_DIR)/$(DESIGN_TOP).$(corner).insertion.txt "clock insertion at the register and SRAM clock pins" "$(scope.$(corner))") \
	--file $(VIEWS_DIR)/$(DESIGN_TOP).sdc "constraints as written after routing, propagated clocks" func \
	--file constraints/nerja_egs_func.sdc "mode constraints, sourcing its clocks file, derates, interfaces and exceptions" func \
	--file constraints/clocks_func.sdc "clocks, scan and test held low" func \
	--file constraints/nerja_egs_shift.sdc "mode constraints, sourcing its clocks file, derates, interfaces and exceptions" shift \
	--file constraints/clocks_shift.sdc "shift clocks, scan and test held high" shift \
	--file constraints/derates.sdc "derates" "func and shift" \
	--file constraints/interfaces.sdc "port budgets, drivers and loads" "func and shift" \
	--file constraints/exceptions.sdc "clock domain crossings and resets" "func and shift" \
	--file doc/interface.rst "interface specification with the mapper pin order" all \
	--file doc/bus_plan.rst "bus plan" all \
	--file doc/integration.rst "integration notes, physical integration" all

.PHONY: handoff release

handoff: views
	python3 scripts/handoff.py --out $(HANDOFF_DIR) $(handoff_files)

equiv_placed: $(BUILD_DIR)/place/$(DESIGN_TOP).odb
	$(MAKE) --no-print-directory equiv NETLIST=$(BUILD_DIR)/place/$(DESIGN_TOP).v

early: $(BUILD_DIR)/place/$(DESIGN_TOP).odb
	signoff run signoff/nerja_egs.toml --early $(BUILD_DIR)/place/$(DESIGN_TOP).def -j $(SIGNOFF_JOBS) --out build/signoff/early

clean:
	rm -rf $(BUILD_DIR)
