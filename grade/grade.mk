# THE 1 GHZ GRADE (release 2.1)
# The function and cycle behaviour of release 1.2 (the sources of release 1.0
# with the ECO 1 patches) closed at a core clock of 1.000 ns in the same
# outline with the same pins. Its own changes are the patches of this folder,
# applied after ECO 1's to a copy under build/nerja_egs_1ghz/src; rtl/ and
# eco/eco1/ stay as they are. Its flow is the release flow in a make of its
# own whose build folder is the grade's, with FLOW_GRADE=1ghz for the flow's
# grade settings and the grade's constraints.
GRADE_DIR := build/nerja_egs_1ghz
GRADE_SRC := $(GRADE_DIR)/src
GRADE_PATCHES := $(sort $(wildcard grade/*.patch))
GRADE_FILES := $(patsubst rtl/%,$(GRADE_SRC)/rtl/%,$(filter rtl/%,$(DESIGN_FILES)))
GRADE_SDC := constraints/nerja_egs_1ghz_func.sdc
GRADE_SDC_SHIFT := constraints/nerja_egs_1ghz_shift.sdc

.PHONY: grade_src

grade_src: $(GRADE_SRC)/applied

$(GRADE_SRC)/applied: $(ECO1_SRC)/applied $(GRADE_PATCHES)
	rm -rf $(GRADE_DIR)/src.new
	mkdir -p $(GRADE_DIR)/src.new $(GRADE_SRC)
	cp -r $(ECO1_SRC)/rtl $(ECO1_SRC)/model $(ECO1_SRC)/tb $(ECO1_SRC)/macros $(GRADE_DIR)/src.new/
	@for patch in $(GRADE_PATCHES); do \
		echo "patch -p1 < $$patch"; \
		patch -s -p1 --no-backup-if-mismatch -d $(GRADE_DIR)/src.new < $$patch || { echo "grade: $$patch does not apply"; exit 1; }; \
	done
	@cd $(GRADE_DIR)/src.new && find . -type f | while read -r file; do \
		cmp -s "$$file" "../src/$$file" || { mkdir -p "../src/$$(dirname "$$file")"; cp "$$file" "../src/$$file"; }; \
	done
	rm -rf $(GRADE_DIR)/src.new
	sed "s#^\(rtl\|model\|tb\)/#$(GRADE_SRC)/\1/#" tb/nerja_egs_tb.f > $(GRADE_SRC)/nerja_egs_tb.f
	{ ls $(ECO1_PATCHES); ls $(GRADE_PATCHES) 2>/dev/null; true; } > $@

$(GRADE_FILES): $(GRADE_SRC)/applied ;

# STAGES
# Synthesis and each layout stage of the grade, in the grade's build folder.
GRADE_STAGES := synth floorplan place cts route finish views layout_check equiv_placed
grade_make = $(MAKE) --no-print-directory BUILD_DIR=$(GRADE_DIR) DESIGN_FILES="$(GRADE_FILES)" \
	SDC_FUNC=$(GRADE_SDC) FLOW_GRADE=1ghz GRADE_SUBMAKE=1

.PHONY: $(addprefix grade_,$(GRADE_STAGES))

ifndef GRADE_SUBMAKE
$(addprefix grade_,$(GRADE_STAGES)): grade_%: grade_src
	$(grade_make) $*
endif

# EQUIVALENCE
# The grade's routed netlist against the grade's sources.
.PHONY: grade_equiv

ifndef GRADE_SUBMAKE
grade_equiv: grade_src
	$(grade_make) equiv NETLIST=$(GRADE_DIR)/finish/$(DESIGN_TOP).v
endif

# CHECKS BESIDE SIGN-OFF
# The release's checks on the grade's layout, in the grade's build folder.
# The bench runs at the grade's period in the four-state check, the IR budget
# takes the SRAM powers scaled to 1 GHz and keeps each rail to the share that
# release 1.2 takes (H2), and the clock insertion is held to release 1.2's
# at every corner (H4).
GRADE_MACRO_POWER := fakeram_256x64 2.12e-3 fakeram7_256x32 1.18e-3 fakeregfile_128x64 1.42e-3
GRADE_IR_VDD_SHARE_PCT := 1.96
GRADE_IR_VSS_SHARE_PCT := 2.23
GRADE_CHECKS := scan_check xcheck vt_check bus_plan clock_report clock_insertion pin_order ir_budget

.PHONY: $(addprefix grade_,$(GRADE_CHECKS)) grade_bus_plan_doc

ifndef GRADE_SUBMAKE
grade_scan_check grade_vt_check grade_clock_report grade_pin_order: grade_%:
	$(grade_make) $*

grade_xcheck: grade_src
	$(grade_make) xcheck XCHECK_LIST=$(GRADE_SRC)/nerja_egs_tb.f XCHECK_ARGS=+period_ns=1

grade_bus_plan grade_bus_plan_doc: grade_%:
	$(grade_make) $* BUS_PLAN_GRADE="1 GHz grade"

grade_clock_insertion:
	$(grade_make) clock_insertion CLOCK_INSERTION_REFERENCE=$(ECO2_CHECKS)/insertion \
		CLOCK_REPORT_DIR=$(GRADE_DIR)/checks/insertion

grade_ir_budget:
	$(grade_make) ir_budget IR_MACRO_POWER="$(GRADE_MACRO_POWER)" \
		IR_VDD_SHARE_PCT=$(GRADE_IR_VDD_SHARE_PCT) IR_VSS_SHARE_PCT=$(GRADE_IR_VSS_SHARE_PCT) \
		POWER_TABLE=build/signoff/nerja_egs_1ghz/power/instances.tsv \
		WORKLOAD_ACTIVITY=build/signoff/nerja_egs_1ghz/activity/activity.tcl
endif

# EARLY SIGN-OFF
# The grade's placed layout through the command's early checks.
.PHONY: grade_early

ifndef GRADE_SUBMAKE
grade_early: grade_place
	signoff run signoff/nerja_egs_1ghz.toml --early $(GRADE_DIR)/place/$(DESIGN_TOP).def -j $(SIGNOFF_JOBS) \
		--out build/signoff/early_1ghz
endif

# LAYOUT PICTURE
# The placement picture of the grade, drawn from its routed DEF.
doc/layout_1ghz.png: $(GRADE_DIR)/finish/$(DESIGN_TOP).def scripts/placement_image.py
	$(PYTHON_EXE) scripts/placement_image.py --def $< $(addprefix --lef ,$(picture_lefs)) --out $@ --pixels 480
