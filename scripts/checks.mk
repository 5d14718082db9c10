# ROUTED LAYOUT CHECKS
BUILD_DIR ?= build/nerja_egs
DESIGN_TOP ?= nerja_egs
SDC_FUNC ?= constraints/nerja_egs_func.sdc
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
CHECKS_DIR ?= $(BUILD_DIR)/checks
CHECK_THREADS ?= 4
ROUTED_DEF ?= $(BUILD_DIR)/finish/$(DESIGN_TOP).def
ROUTED_NETLIST ?= $(BUILD_DIR)/finish/$(DESIGN_TOP).v

routed_check_settings = PLATFORM_DIR=$(PLATFORM_DIR) ROUTED_DEF=$(abspath $(ROUTED_DEF)) \
	ROUTED_NETLIST=$(abspath $(ROUTED_NETLIST)) SDC_FILE=$(abspath $(SDC_FUNC)) THREADS=$(CHECK_THREADS)

.PHONY: bus_plan bus_plan_doc clock_report

# BUS PLAN
# The measurement depends on the plan too, so that a moved region or a new
# layer range is measured again.
BUS_PLAN_DIR ?= $(CHECKS_DIR)/bus_plan
BUS_PLAN_DOC ?= doc/bus_plan.rst
BUS_PLAN ?= flow/nerja_egs/bus_plan.tcl

$(BUS_PLAN_DIR)/bus_plan.csv: $(ROUTED_DEF) $(ROUTED_NETLIST) $(BUS_PLAN) $(wildcard constraints/*.sdc) scripts/bus_plan.tcl
	@mkdir -p $(@D)
	env $(routed_check_settings) BUS_PLAN=$(abspath $(BUS_PLAN)) REPORT_DIR=$(abspath $(@D)) \
		openroad -no_splash -threads $(CHECK_THREADS) -exit scripts/bus_plan.tcl > $(@D)/bus_plan.log 2>&1 \
		|| { grep -e FAIL -e Error $(@D)/bus_plan.log | head -20; rm -f $@; exit 1; }

# BUS_PLAN_GRADE names the grade whose tables the document holds apart.
BUS_PLAN_GRADE ?=
bus_plan_grade = $(if $(BUS_PLAN_GRADE),--grade "$(BUS_PLAN_GRADE)")

bus_plan: $(BUS_PLAN_DIR)/bus_plan.csv
	python3 scripts/check_bus_plan.py --plan $(BUS_PLAN) --csv $< --doc $(BUS_PLAN_DOC) $(bus_plan_grade)

# BUS_PLAN_RUN names the commit of the layout in the tables, by default the checked-out one.
BUS_PLAN_RUN ?=

bus_plan_doc: $(BUS_PLAN_DIR)/bus_plan.csv
	python3 scripts/check_bus_plan.py --plan $(BUS_PLAN) --csv $< --doc $(BUS_PLAN_DOC) $(bus_plan_grade) --write \
		$(if $(BUS_PLAN_RUN),--run $(BUS_PLAN_RUN))

# CLOCK SKEW
# The report runs every time, so that a bound given on the command line is applied.
CLOCK_REPORT_DIR ?= $(CHECKS_DIR)/clock
CLOCK_SKEW_BOUND_PS ?=

clock_report: $(ROUTED_DEF) $(ROUTED_NETLIST)
	@mkdir -p $(CLOCK_REPORT_DIR)
	@rm -f $(CLOCK_REPORT_DIR)/clock_report.txt
	env $(routed_check_settings) REPORT_DIR=$(abspath $(CLOCK_REPORT_DIR)) CLOCK_SKEW_BOUND_PS=$(CLOCK_SKEW_BOUND_PS) \
		openroad -no_splash -threads $(CHECK_THREADS) -exit scripts/clock_report.tcl \
		> $(CLOCK_REPORT_DIR)/clock_report.log 2>&1; status=$$?; \
	if [ -f $(CLOCK_REPORT_DIR)/clock_report.txt ]; then cat $(CLOCK_REPORT_DIR)/clock_report.txt; fi; \
	grep -h -e "^Error" -e "^clock report" $(CLOCK_REPORT_DIR)/clock_report.log; \
	exit $$status

# CLOCK INSERTION
# The mean clk insertion at SS, TT and FF, each corner in a session of its
# own and with ideal port drivers as in the hand-off views. The clock report's
# extraction reads about 7 ps under the views' on the same layout, so a grade
# is compared with the clock report of its reference layout, not with that
# layout's views. Without CLOCK_INSERTION_REFERENCE the figures are only listed.
CLOCK_INSERTION_REFERENCE ?=
CLOCK_INSERTION_BOUND_PS ?= 10

.PHONY: clock_insertion

clock_insertion: $(ROUTED_DEF) $(ROUTED_NETLIST)
	@for corner in SS TT FF; do \
		mkdir -p $(CLOCK_REPORT_DIR)/$$corner; rm -f $(CLOCK_REPORT_DIR)/$$corner/insertion.txt; \
		env $(routed_check_settings) REPORT_DIR=$(abspath $(CLOCK_REPORT_DIR))/$$corner CLOCK_CORNER=$$corner CLOCK_IDEAL_DRIVERS=1 \
			openroad -no_splash -threads $(CHECK_THREADS) -exit scripts/clock_report.tcl \
			> $(CLOCK_REPORT_DIR)/$$corner/clock_report.log 2>&1 & \
	done; wait
	python3 scripts/clock_insertion.py $(CLOCK_REPORT_DIR) \
		$(if $(CLOCK_INSERTION_REFERENCE),--reference $(CLOCK_INSERTION_REFERENCE)) --bound $(CLOCK_INSERTION_BOUND_PS)

# PIN ORDER
# The port tables of the interface specification, from the routed DEF. The
# abstract of the hand-off views is held to the same DEF.
# PIN_PART names the generated part of a level other than the 12-bank block.
PIN_DOC ?= doc/interface.rst
PIN_PART ?=
ABSTRACT_LEF ?= $(BUILD_DIR)/views/$(DESIGN_TOP).lef
pin_part = $(if $(PIN_PART),--part "$(PIN_PART)")

.PHONY: pin_order pin_doc

pin_order: $(ROUTED_DEF) $(ABSTRACT_LEF)
	python3 scripts/pin_table.py --def $(ROUTED_DEF) --doc $(PIN_DOC) --lef $(ABSTRACT_LEF) $(pin_part)

pin_doc: $(ROUTED_DEF)
	python3 scripts/pin_table.py --def $< --doc $(PIN_DOC) --write $(pin_part)

# LAYOUT PICTURE
# The placement picture of the README, drawn from the routed DEF.
PYTHON_EXE ?= python3
DESIGN_MACROS ?= fakeram_256x64 fakeram7_256x32 fakeregfile_128x64
picture_lefs = $(foreach vt,L R SL SRAM,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(foreach macro,$(DESIGN_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)

doc/layout.png: $(ROUTED_DEF) scripts/placement_image.py
	$(PYTHON_EXE) scripts/placement_image.py --def $< $(addprefix --lef ,$(picture_lefs)) --out $@ --pixels 480

# IR BUDGET
# IR_MACRO_POWER gives other SRAM powers (master and watts, in pairs), and
# IR_VDD_SHARE_PCT and IR_VSS_SHARE_PCT hold each rail to a share of the limit.
# The flow's drop estimate beside the workload's, from the power table that
# sign-off writes, the workload with its cells at twice their power, and the
# workload's activity, also from sign-off, on the slow corner's cells.
IR_BUDGET_DIR ?= $(CHECKS_DIR)/ir_budget
POWER_TABLE ?= build/signoff/nerja_egs/power/instances.tsv
WORKLOAD_ACTIVITY ?= build/signoff/nerja_egs/activity/activity.tcl
IR_MACRO_POWER ?=
IR_VDD_SHARE_PCT ?=
IR_VSS_SHARE_PCT ?=
ir_budget_step = env $(routed_check_settings) POWER_TABLE=$(abspath $(POWER_TABLE)) REPORT_DIR=$(abspath $(IR_BUDGET_DIR)) \
	WORKLOAD_ACTIVITY=$(abspath $(WORKLOAD_ACTIVITY)) MACRO_POWER="$(IR_MACRO_POWER)" \
	IR_VDD_SHARE_PCT=$(IR_VDD_SHARE_PCT) IR_VSS_SHARE_PCT=$(IR_VSS_SHARE_PCT) $(2) \
	STEP=$(1) openroad -no_splash -threads $(CHECK_THREADS) -exit scripts/ir_budget.tcl > $(IR_BUDGET_DIR)/$(1).log 2>&1
ir_budget_run = $(call ir_budget_step,$(1),$(2)) || { grep -h -e "^Error" -e "ir budget" $(IR_BUDGET_DIR)/$(1).log; exit 1; }

.PHONY: ir_budget

$(IR_BUDGET_DIR)/estimate.tsv: $(ROUTED_DEF) scripts/ir_budget.tcl
	@mkdir -p $(@D)
	$(call ir_budget_run,map)

# The activity step reads the wires that the map step extracted.
$(IR_BUDGET_DIR)/workload_SS.tsv: $(IR_BUDGET_DIR)/estimate.tsv $(WORKLOAD_ACTIVITY)
	$(call ir_budget_run,activity,CORNER=SS)

# The solver keeps the supply of its first analysis, so the slow corner's
# case, at its own supply, is solved in a session of its own.
ir_budget: $(IR_BUDGET_DIR)/estimate.tsv $(IR_BUDGET_DIR)/workload_SS.tsv $(POWER_TABLE)
	@rm -f $(IR_BUDGET_DIR)/ir_budget.txt $(IR_BUDGET_DIR)/grid_cases.tsv $(IR_BUDGET_DIR)/slow_grid_cases.tsv
	$(call ir_budget_run,grid)
	$(call ir_budget_run,slow_grid)
	@$(call ir_budget_step,report); status=$$?; \
	if [ -f $(IR_BUDGET_DIR)/ir_budget.txt ]; then cat $(IR_BUDGET_DIR)/ir_budget.txt; fi; \
	grep -h -e "^Error" -e "ir budget" $(IR_BUDGET_DIR)/report.log; exit $$status

# CONSTRAINT TEXT
# Each mode's constraints as OpenSTA reads them, written back as text and
# compared with the sums of constraints/released.sha256, so that the files of
# the released levels state what they stated in release 1.2. The lines are
# sorted first, because the timer writes the derates of library cells in no
# fixed order, and each line sets its own object. SDC_TEXT_PREFIX
# names other top files to compare with the same sums (the 1 GHz grade's must
# differ).
SDC_TEXT_DIR ?= $(CHECKS_DIR)/sdc_text
SDC_TEXT_PREFIX ?= constraints/nerja_egs
SDC_TEXT_NETLIST ?= $(BUILD_DIR)/synth/$(DESIGN_TOP).v

.PHONY: sdc_text sdc_text_bad

sdc_text: $(SDC_TEXT_NETLIST)
	@mkdir -p $(SDC_TEXT_DIR)
	@grep -v '^#' constraints/released.sha256 > $(SDC_TEXT_DIR)/sums
	@failed=0; \
	while read -r sum mode file; do \
		sdc=$(SDC_TEXT_PREFIX)_$$mode.sdc; text=$(SDC_TEXT_DIR)/$$mode.sdc; rm -f $$text; \
		if ! env PLATFORM_DIR=$(PLATFORM_DIR) NETLIST=$(abspath $(SDC_TEXT_NETLIST)) DESIGN_TOP=$(DESIGN_TOP) \
			SDC_FILE=$(abspath $$sdc) SDC_TEXT=$(abspath $$text) \
			openroad -no_splash -exit scripts/sdc_text.tcl > $(SDC_TEXT_DIR)/$$mode.log 2>&1 || [ ! -s $$text ]; then \
			echo "sdc_text: FAIL, $$sdc was not read, see $(SDC_TEXT_DIR)/$$mode.log"; failed=1; continue; \
		fi; \
		found=$$(LC_ALL=C sort $$text | sha256sum | cut -d ' ' -f 1); \
		if [ "$$found" = "$$sum" ]; then echo "sdc_text: $$mode: $$sdc states what $$file stated in release 1.2"; \
		else echo "sdc_text: $$mode: $$sdc differs from $$file of release 1.2 ($$found)"; failed=1; fi; \
	done < $(SDC_TEXT_DIR)/sums; \
	if [ $$failed -ne 0 ]; then echo "sdc_text: FAIL"; exit 1; fi; \
	echo "sdc_text: PASS"

# The check on the 1 GHz grade's files, which state another period, must fail.
sdc_text_bad: $(SDC_TEXT_NETLIST)
	@if $(MAKE) --no-print-directory sdc_text SDC_TEXT_PREFIX=constraints/nerja_egs_1ghz SDC_TEXT_DIR=$(CHECKS_DIR)/sdc_text_bad; then \
		echo "sdc_text_bad: FAIL, the check passed the grade's constraints"; exit 1; fi; \
	echo "sdc_text_bad: PASS, the check failed on the grade's constraints"
