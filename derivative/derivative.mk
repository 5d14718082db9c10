# THE SIXTEEN-BANK DERIVATIVE (release 3.0)
# The block of release 2.0 (release 1.2's sources with the 1 GHz grade's
# patches) at NUM_BANKS = 16 and 850 MHz, in an L outline of its own. Its
# changes are the patches of this folder, applied after the grade's to a copy
# under build/nerja_egs_16b/src; rtl/, eco/eco1/ and grade/ stay as they are.
# Its flow is the release flow in a make of its own whose build folder is the
# derivative's, with FLOW_BANKS=16 for the flow's sixteen-bank settings and
# the release constraints of 850 MHz.
D16_DIR := build/nerja_egs_16b
D16_SRC := $(D16_DIR)/src
D16_PATCHES := $(sort $(wildcard derivative/*.patch))
D16_FILES := $(patsubst rtl/%,$(D16_SRC)/rtl/%,$(filter rtl/%,$(DESIGN_FILES)))
D16_SDC := constraints/nerja_egs_func.sdc

.PHONY: d16_src

d16_src: $(D16_SRC)/applied

$(D16_SRC)/applied: $(GRADE_SRC)/applied $(D16_PATCHES)
	rm -rf $(D16_DIR)/src.new
	mkdir -p $(D16_DIR)/src.new $(D16_SRC)
	cp -r $(GRADE_SRC)/rtl $(GRADE_SRC)/model $(GRADE_SRC)/tb $(GRADE_SRC)/macros $(D16_DIR)/src.new/
	@for patch in $(D16_PATCHES); do \
		echo "patch -p1 < $$patch"; \
		patch -s -p1 --no-backup-if-mismatch -d $(D16_DIR)/src.new < $$patch || { echo "derivative: $$patch does not apply"; exit 1; }; \
	done
	@cd $(D16_DIR)/src.new && find . -type f | while read -r file; do \
		cmp -s "$$file" "../src/$$file" || { mkdir -p "../src/$$(dirname "$$file")"; cp "$$file" "../src/$$file"; }; \
	done
	rm -rf $(D16_DIR)/src.new
	sed "s#^\(rtl\|model\|tb\)/#$(D16_SRC)/\1/#" tb/nerja_egs_tb.f > $(D16_SRC)/nerja_egs_tb.f
	{ cat $(GRADE_SRC)/applied; ls $(D16_PATCHES) 2>/dev/null; true; } > $@

$(D16_FILES): $(D16_SRC)/applied ;

# STAGES
# Synthesis and each layout stage of the derivative, in its build folder.
D16_STAGES := synth floorplan place cts route finish views layout_check equiv_placed
d16_make = $(MAKE) --no-print-directory BUILD_DIR=$(D16_DIR) DESIGN_FILES="$(D16_FILES)" \
	SDC_FUNC=$(D16_SDC) FLOW_BANKS=16 D16_SUBMAKE=1

.PHONY: $(addprefix d16_,$(D16_STAGES)) test_16b

ifndef D16_SUBMAKE
$(addprefix d16_,$(D16_STAGES)): d16_%: d16_src
	$(d16_make) $*

# The derivative's sources and bench.
test_16b: d16_src
	signoff run signoff/nerja_egs_16b.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out build/signoff/test_16b
endif

# EQUIVALENCE
# The derivative's routed netlist against its sources.
.PHONY: d16_equiv

ifndef D16_SUBMAKE
d16_equiv: d16_src
	$(d16_make) equiv NETLIST=$(D16_DIR)/finish/$(DESIGN_TOP).v
endif

# CHECKS BESIDE SIGN-OFF
# The release's checks on the derivative's layout, in its build folder. The
# IR budget keeps each rail to the share that release 1.2 takes, so that the
# derivative's chip gives the block the same share of the drop limit.
D16_IR_VDD_SHARE_PCT := 1.96
D16_IR_VSS_SHARE_PCT := 2.23
D16_CHECKS := scan_check xcheck vt_check bus_plan clock_report clock_insertion pin_order ir_budget

.PHONY: $(addprefix d16_,$(D16_CHECKS)) d16_bus_plan_doc d16_pin_doc

ifndef D16_SUBMAKE
d16_scan_check d16_vt_check d16_clock_report: d16_%:
	$(d16_make) $*

d16_pin_order d16_pin_doc: d16_%:
	$(d16_make) $* PIN_PART="sixteen-bank derivative"

d16_xcheck: d16_src
	$(d16_make) xcheck XCHECK_LIST=$(D16_SRC)/nerja_egs_tb.f

d16_bus_plan d16_bus_plan_doc: d16_%:
	$(d16_make) $* BUS_PLAN_GRADE="sixteen-bank derivative" BUS_PLAN=flow/nerja_egs/bus_plan_16b.tcl

d16_clock_insertion:
	$(d16_make) clock_insertion CLOCK_REPORT_DIR=$(D16_DIR)/checks/insertion

d16_ir_budget:
	$(d16_make) ir_budget IR_VDD_SHARE_PCT=$(D16_IR_VDD_SHARE_PCT) IR_VSS_SHARE_PCT=$(D16_IR_VSS_SHARE_PCT) \
		POWER_TABLE=build/signoff/nerja_egs_16b/power/instances.tsv \
		WORKLOAD_ACTIVITY=build/signoff/nerja_egs_16b/activity/activity.tcl
endif

# SIGN-OFF
# The whole run of the derivative's level, and its early checks on the placed
# layout. The derivative is not released, so make release does not hold its
# run to the release bars: D16_SIGNOFF_FLAGS=--release does.
D16_SIGNOFF_FLAGS ?=

.PHONY: signoff_16b_run d16_early

signoff_16b_run:
	signoff run signoff/nerja_egs_16b.toml $(D16_SIGNOFF_FLAGS) -j $(WHOLE_RUN_JOBS) --out build/signoff/nerja_egs_16b

ifndef D16_SUBMAKE
d16_early: d16_place
	signoff run signoff/nerja_egs_16b.toml --early $(D16_DIR)/place/$(DESIGN_TOP).def -j $(SIGNOFF_JOBS) \
		--out build/signoff/early_16b
endif

# LAYOUT PICTURE
# The placement picture of the derivative, drawn from its routed DEF.
doc/layout_16b.png: $(D16_DIR)/finish/$(DESIGN_TOP).def scripts/placement_image.py
	$(PYTHON_EXE) scripts/placement_image.py --def $< $(addprefix --lef ,$(picture_lefs)) --out $@ --pixels 480

# RELEASED LAYOUTS
# The routed DEFs of releases 1.2 and 2.0 against the sums of their release
# runs, so that what later levels add to the flow, its patterns and its make
# leaves the released layouts byte for byte. Releases 1.0 and 1.1 are held by
# the start checks of the two ECO levels. Release 2.0's check holds only on
# the grade's sources of that release, before the grade's RTL mends, so make
# signoff runs it no more.
RELEASED_DEFS_SUM := derivative/released_defs.sha256
RELEASED_DEF.1.2 ?= $(BUILD_DIR)/eco2_finish/$(DESIGN_TOP).def
RELEASED_DEF.2.0 ?= $(GRADE_DIR)/finish/$(DESIGN_TOP).def

.PHONY: released_def_1.2 released_def_2.0 released_def_bad

released_def_check = expected=$$(grep -v '^\#' $(RELEASED_DEFS_SUM) | awk '$$2 == "$(1)" { print $$1 }'); \
	found=$$(sha256sum $(RELEASED_DEF.$(1)) | cut -d ' ' -f 1); \
	if [ -z "$$expected" ]; then echo "released_def_$(1): FAIL, no sum for release $(1) in $(RELEASED_DEFS_SUM)"; exit 1; fi; \
	if [ "$$found" != "$$expected" ]; then \
		echo "released_def_$(1): FAIL, $(RELEASED_DEF.$(1)) has SHA-256 $$found, release $(1) has $$expected"; exit 1; \
	fi; \
	echo "released_def_$(1): PASS, $(RELEASED_DEF.$(1)) is the routed layout of release $(1) ($$expected)"

released_def_1.2: $(RELEASED_DEF.1.2)
	@$(call released_def_check,1.2)

released_def_2.0: $(RELEASED_DEF.2.0)
	@$(call released_def_check,2.0)

# The check on a copy of release 1.2's DEF with one cell moved by a database unit.
released_def_bad: $(RELEASED_DEF.1.2)
	@mkdir -p $(D16_DIR)/released_bad
	sed '0,/ + PLACED ( \([0-9]*\)0 /s// + PLACED ( \11 /' \
		$(RELEASED_DEF.1.2) > $(D16_DIR)/released_bad/$(DESIGN_TOP).def
	@if $(MAKE) --no-print-directory released_def_1.2 RELEASED_DEF.1.2=$(D16_DIR)/released_bad/$(DESIGN_TOP).def; then \
		echo "released_def_bad: FAIL, the check passed a changed layout"; exit 1; \
	fi; \
	echo "released_def_bad: PASS, the check failed on the changed layout"
