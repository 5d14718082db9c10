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
include eco/eco2/eco2.mk
include grade/grade.mk
include derivative/derivative.mk
include formal/formal.mk
include $(sort $(wildcard tools/*.mk))
include scripts/checks.mk

# CHECKS
# SIGNOFF_JOBS runs the command's checks of the sources and early sign-off.
# A level's whole run holds the command's own process (up to about 14 GB),
# its routing check (up to about 11 GB, the derivative's) and one timing
# session or simulator build of up to about 2.7 GB for each further job.
# At 3 jobs the derivative's whole run held 21,651 MiB at most in the
# first 6,437 s of its run in a memory group of 24,101 MiB (run r33); at 4
# jobs release 1.1's reached 23,631 MiB, and at 8 jobs it filled the group.
SIGNOFF_JOBS ?= 8
WHOLE_RUN_JOBS ?= 3

# Release 1.0's sources and bench are locked, so its coverage and mutants are
# measured in the whole run of make signoff. The grade and the derivative can
# still take RTL mends, so their sources are measured on every landing.
test:
	signoff run signoff/nerja_egs.toml --only lock,design,bench -j $(SIGNOFF_JOBS) --out build/signoff/test

# The ECO level's sources and bench, on the patched copy.
test_eco1: eco1_src
	signoff run signoff/nerja_egs_eco1.toml --only lock,design,bench -j $(SIGNOFF_JOBS) --out build/signoff/test_eco1

# The metal-only level names the same sources as release 1.1.
test_eco2: eco1_src
	signoff run signoff/nerja_egs_eco2.toml --only lock,design -j $(SIGNOFF_JOBS) --out build/signoff/test_eco2

# The 1 GHz grade's sources and bench.
test_1ghz: grade_src
	signoff run signoff/nerja_egs_1ghz.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out build/signoff/test_1ghz

# STEP GROUPS
# Groups run one after the other. In a group, steps joined by a comma run one
# after the other, and such lanes joined by a plus run side by side, as far as
# memory allows: each step declares its peak memory in
# scripts/step_memory.tsv, and scripts/run_steps.py starts a step only when
# the declared memory of the steps running and its own fit in STEPS_MEM_MB
# (MiB). A level's whole signoff run is declared at 22,000 MiB, above the
# bound, so nothing runs beside it. Each step's output goes to the steps folder and is
# printed when the step ends, with the step's measured peak; each group ends
# with its peaks, and the last line counts the steps. Every step runs.
# The default bound suits a machine of 24 GB without swap.
STEPS_MEM_MB ?= 21000
run_groups = python3 scripts/run_steps.py --name $(3) --dir $(2) \
	--table scripts/step_memory.tsv --bound $(STEPS_MEM_MB) --make $(MAKE) $(1)

# The gate for every landing: sign-off of the sources, the flow through
# placement, equivalence of the placed netlist with its level's sources, early
# sign-off of the placed layout and the floorplan check, for release 1.0, the
# grade and the derivative in three lanes. The sources of every level are
# written first, since the lanes share them.
CI_STEPS := d16_src \
	test,test_eco1,test_eco2,eco1_bench,formal_mutants,formal_enq,formal_group_state,synth,sdc_text,sdc_text_bad,place,equiv_placed,early,layout_check+test_1ghz,grade_place,grade_equiv_placed,grade_early,grade_layout_check+test_16b,d16_place,d16_equiv_placed,d16_early,d16_layout_check
CI_STEPS_DIR := build/steps_ci

ci:
	@$(call run_groups,$(CI_STEPS),$(CI_STEPS_DIR),ci)

# The whole sign-off: release 1.0 rebuilt to GDS, the ECO of release 1.1 from
# the checked start and the metal-only ECO of release 1.2 from its checked
# start, the 1 GHz grade with its own flow and the derivative likewise; then
# each level's whole signoff run, with nothing beside it, and the checks of
# the level before it, some of the grade's held to release 1.2's figures.
# Never two whole sign-off runs run at once, and no two lanes of a group
# reach the same layout stage: the grade's floorplan check and its hand-off
# package (through its views) both weigh the grade's floorplan and placement
# stamps, so they share a lane.
SIGNOFF_STEPS := finish+d16_finish \
	views,handoff_1.0,eco1_bench,eco1_start,eco1_start_bad,clock_spacing_1.0,eco1_finish,eco1_except_check,eco1_wires_check,eco1_views,handoff_1.1,eco2_start,eco2_start_bad,clock_spacing_1.1,eco2_finish,released_def_1.2,released_def_bad,eco2_wires_check,eco2_clock_spacing,eco2_views,handoff_1.2+formal_mutants,formal_enq,formal_group_state+sdc_text,sdc_text_bad,grade_finish,grade_views,grade_equiv+d16_views,d16_equiv \
	signoff_run \
	signoff_eco1_run+scan_check,xcheck,vt_check,bus_plan,clock_report,pin_order,ir_budget,layout_check \
	signoff_eco2_run+eco1_scan_check+eco1_xcheck+eco1_vt_check+eco1_bus_plan+eco1_clock_report+eco1_pin_order+eco1_ir_budget+eco1_layout_check \
	signoff_1ghz_run+eco2_scan_check+eco2_vt_check+eco2_bus_plan+eco2_clock_report,eco2_clock_compare+eco2_pin_order+eco2_ir_budget+eco2_layout_check+eco2_clock_insertion \
	signoff_16b_run+grade_scan_check+grade_xcheck+grade_vt_check+grade_bus_plan+grade_clock_report,grade_clock_insertion+grade_pin_order+grade_ir_budget+grade_layout_check,handoff \
	d16_scan_check+d16_xcheck+d16_vt_check+d16_bus_plan+d16_clock_report,d16_clock_insertion+d16_pin_order+d16_ir_budget+d16_layout_check
STEPS_DIR := build/steps

signoff:
	@$(call run_groups,$(SIGNOFF_STEPS),$(STEPS_DIR),signoff)

# SIGNOFF_FLAGS=--release holds the run to the release bars.
SIGNOFF_FLAGS ?=

# The two runs name no prerequisite, so that they start no layout stage and
# read no stage's stamp while another lane builds: make signoff builds first.
signoff_run:
	signoff run signoff/nerja_egs.toml $(SIGNOFF_FLAGS) -j $(WHOLE_RUN_JOBS) --out build/signoff/nerja_egs

signoff_eco1_run:
	signoff run signoff/nerja_egs_eco1.toml $(SIGNOFF_FLAGS) -j $(WHOLE_RUN_JOBS) --out build/signoff/nerja_egs_eco1

signoff_eco2_run:
	signoff run signoff/nerja_egs_eco2.toml $(SIGNOFF_FLAGS) -j $(WHOLE_RUN_JOBS) --out build/signoff/nerja_egs_eco2

signoff_1ghz_run:
	signoff run signoff/nerja_egs_1ghz.toml $(SIGNOFF_FLAGS) -j $(WHOLE_RUN_JOBS) --out build/signoff/nerja_egs_1ghz

release:
	$(MAKE) --no-print-directory signoff SIGNOFF_FLAGS=--release

# HAND-OFF
# The views and the documents that the top level needs, in one folder.
# HANDOFF_RELEASE=1.0, 1.1 or 1.2 collects an earlier release from its own
# layout; release 2.1 is the 1 GHz grade, with the grade's constraints.
HANDOFF_RELEASE ?= 2.1
views_dir.1.0 := $(BUILD_DIR)/views
views_dir.1.1 := $(BUILD_DIR)/views_eco1
views_dir.1.2 := $(BUILD_DIR)/views_eco2
views_dir.2.1 := $(GRADE_DIR)/views
views_target.1.0 := views
views_target.1.1 := eco1_views
views_target.1.2 := eco2_views
views_target.2.1 := grade_views
mode_sdc = constraints/nerja_egs$(if $(filter 2.1,$(HANDOFF_RELEASE)),_1ghz)_$(1).sdc
grade_sdc = constraints/grade_$(if $(filter 2.1,$(HANDOFF_RELEASE)),1ghz,850).sdc
VIEWS_DIR = $(views_dir.$(HANDOFF_RELEASE))
HANDOFF_DIR = $(BUILD_DIR)/handoff_$(HANDOFF_RELEASE)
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
	--file $(call mode_sdc,func) "mode constraints, sourcing the grade's file, its clocks file, derates, interfaces and exceptions" func \
	--file $(grade_sdc) "the grade's clock period and port budgets" "func and shift" \
	--file constraints/clocks_func.sdc "clocks, scan and test held low" func \
	--file $(call mode_sdc,shift) "mode constraints, sourcing the grade's file, its clocks file, derates, interfaces and exceptions" shift \
	--file constraints/clocks_shift.sdc "shift clocks, scan and test held high" shift \
	--file constraints/derates.sdc "derates" "func and shift" \
	--file constraints/interfaces.sdc "port budgets, drivers and loads" "func and shift" \
	--file constraints/exceptions.sdc "clock domain crossings and resets" "func and shift" \
	--file doc/interface.rst "interface specification with the mapper pin order" all \
	--file doc/bus_plan.rst "bus plan" all \
	--file doc/integration.rst "integration notes, physical integration" all

.PHONY: handoff handoff_1.0 handoff_1.1 handoff_1.2 release signoff_1ghz_run test_1ghz

handoff: $(views_target.$(HANDOFF_RELEASE))
	@[ -n "$(VIEWS_DIR)" ] || { echo "handoff: no release $(HANDOFF_RELEASE)"; exit 1; }
	python3 scripts/handoff.py --release $(HANDOFF_RELEASE) --out $(HANDOFF_DIR) $(handoff_files)

handoff_1.0 handoff_1.1 handoff_1.2: handoff_%:
	$(MAKE) --no-print-directory handoff HANDOFF_RELEASE=$*

equiv_placed: $(BUILD_DIR)/place/$(DESIGN_TOP).odb
	$(MAKE) --no-print-directory equiv NETLIST=$(BUILD_DIR)/place/$(DESIGN_TOP).v

early: $(BUILD_DIR)/place/$(DESIGN_TOP).odb
	signoff run signoff/nerja_egs.toml --early $(BUILD_DIR)/place/$(DESIGN_TOP).def -j $(SIGNOFF_JOBS) --out build/signoff/early

clean:
	rm -rf $(BUILD_DIR)
