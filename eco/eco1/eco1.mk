# ECO 1: THE IDLE-FILL COUNTER (release 1.1)
# The release 1.0 sources stay in rtl/, model/ and tb/. The patches of this
# folder are applied to a copy of them under build/eco1/src, which the
# patched synthesis, the ECO level's bench and its checks read. A file is
# copied again only when its patched text changes.
ECO1_DIR := build/eco1
ECO1_SRC := $(ECO1_DIR)/src
ECO1_PATCHES := $(sort $(wildcard eco/eco1/*.patch))
ECO1_FILES := $(patsubst rtl/%,$(ECO1_SRC)/rtl/%,$(filter rtl/%,$(DESIGN_FILES)))

.PHONY: eco1_src

eco1_src: $(ECO1_SRC)/applied

$(ECO1_SRC)/applied: $(ECO1_PATCHES) $(wildcard rtl/*.sv model/*.sv tb/* tb/cells/*.v macros/*.v)
	rm -rf $(ECO1_DIR)/src.new
	mkdir -p $(ECO1_DIR)/src.new $(ECO1_SRC)
	cp -r rtl model tb macros $(ECO1_DIR)/src.new/
	@for patch in $(ECO1_PATCHES); do \
		echo "patch -p1 < $$patch"; \
		patch -s -p1 --no-backup-if-mismatch -d $(ECO1_DIR)/src.new < $$patch || { echo "eco1: $$patch does not apply"; exit 1; }; \
	done
	@cd $(ECO1_DIR)/src.new && find . -type f | while read -r file; do \
		cmp -s "$$file" "../src/$$file" || { mkdir -p "../src/$$(dirname "$$file")"; cp "$$file" "../src/$$file"; }; \
	done
	rm -rf $(ECO1_DIR)/src.new
	sed "s#^\(rtl\|model\|tb\)/#$(ECO1_SRC)/\1/#" tb/nerja_egs_tb.f > $(ECO1_SRC)/nerja_egs_tb.f
	ls $(ECO1_PATCHES) > $@

# Files keep their dates unless a patch changes them, so that a bench patch
# does not call for a new synthesis.
$(ECO1_FILES): $(ECO1_SRC)/applied ;

# START
# The ECO starts from the signed-off layout of release 1.0, which the top
# level has integrated. The rebuilt routed DEF must be that layout, byte for
# byte, or a changed flow setting would move the start and the frozen checks
# with it.
ECO1_START_DEF ?= $(BUILD_DIR)/finish/$(DESIGN_TOP).def
ECO1_START_SUM := eco/eco1/start.sha256

.PHONY: eco1_start eco1_start_bad

eco1_start: $(ECO1_START_DEF)
	@expected=$$(grep -v '^#' $(ECO1_START_SUM) | head -n 1); \
	found=$$(sha256sum $(ECO1_START_DEF) | cut -d ' ' -f 1); \
	if [ "$$found" != "$$expected" ]; then \
		echo "eco1_start: FAIL, $(ECO1_START_DEF) has SHA-256 $$found, release 1.0 has $$expected"; exit 1; \
	fi; \
	echo "eco1_start: PASS, $(ECO1_START_DEF) is the routed layout of release 1.0 ($$expected)"

# The start check on a copy of the start with one cell moved by a database unit.
eco1_start_bad: $(ECO1_START_DEF)
	@mkdir -p $(ECO1_DIR)/start_bad
	sed '0,/ + PLACED ( \([0-9]*\)0 /s// + PLACED ( \11 /' \
		$(ECO1_START_DEF) > $(ECO1_DIR)/start_bad/$(DESIGN_TOP).def
	@if $(MAKE) --no-print-directory eco1_start ECO1_START_DEF=$(ECO1_DIR)/start_bad/$(DESIGN_TOP).def; then \
		echo "eco1_start_bad: FAIL, the check passed a changed start"; exit 1; \
	fi; \
	echo "eco1_start_bad: PASS, the check failed on the changed start"

# PATCH
# The registers of the list and their cones, from the patched synthesis into
# the routed netlist of release 1.0, as commands for the logic stage.
ECO1_PATCH_DIR := $(BUILD_DIR)/eco1_patch

$(ECO1_PATCH_DIR)/patch.tcl: $(ECO1_DIR)/synth/$(DESIGN_TOP).v $(BUILD_DIR)/finish/$(DESIGN_TOP).v eco/eco1/registers.txt \
		scripts/eco_patch.py scripts/netlist.py scripts/liberty.py | eco1_start
	@mkdir -p $(@D)
	python3 scripts/eco_patch.py --new $(ECO1_DIR)/synth/$(DESIGN_TOP).v --old $(BUILD_DIR)/finish/$(DESIGN_TOP).v \
		--top $(DESIGN_TOP) --liberty $(LIBERTY_FILES) $(addprefix --macro ,$(DESIGN_MACROS)) \
		--registers eco/eco1/registers.txt --prefix eco1_ --tcl $@.new --report $(@D)/patch.txt
	mv $@.new $@

# CHECKS BESIDE SIGN-OFF
# The checks of release 1.0, run on the ECO's layout and, for the four-state
# check, on the patched sources, each in a folder of its own.
ECO1_CHECKS := $(ECO1_DIR)/checks
ECO1_LAYOUT := $(BUILD_DIR)/eco1_finish
eco1_layout = ROUTED_DEF=$(ECO1_LAYOUT)/$(DESIGN_TOP).def ROUTED_NETLIST=$(ECO1_LAYOUT)/$(DESIGN_TOP).v CHECKS_DIR=$(ECO1_CHECKS)

.PHONY: eco1_except_check eco1_wires_check eco1_scan_check eco1_xcheck eco1_vt_check eco1_bus_plan eco1_clock_report eco1_pin_order \
	eco1_ir_budget eco1_layout_check

# Every net whose wiring differs from the start must be one that the ECO
# stages listed, and the supply wiring must be the start's.
eco1_wires_check: $(ECO1_LAYOUT)/$(DESIGN_TOP).def
	python3 scripts/def_wires.py $(ECO1_START_DEF) $(ECO1_LAYOUT)/$(DESIGN_TOP).def \
		--expected $(BUILD_DIR)/eco1_wires/rerouted_nets.txt --out $(ECO1_LAYOUT)/wires.txt

eco1_scan_check:
	$(MAKE) --no-print-directory scan_check $(eco1_layout) SCAN_DIR=$(ECO1_CHECKS)/scan

eco1_xcheck: eco1_src
	$(MAKE) --no-print-directory xcheck CHECKS_DIR=$(ECO1_CHECKS) XCHECK_LIST=$(ECO1_SRC)/nerja_egs_tb.f

eco1_vt_check:
	$(MAKE) --no-print-directory vt_check $(eco1_layout) VT_NETLIST=$(ECO1_LAYOUT)/$(DESIGN_TOP).v

eco1_bus_plan:
	$(MAKE) --no-print-directory bus_plan $(eco1_layout) BUS_PLAN_DIR=$(ECO1_CHECKS)/bus_plan

eco1_clock_report:
	$(MAKE) --no-print-directory clock_report $(eco1_layout) CLOCK_REPORT_DIR=$(ECO1_CHECKS)/clock

eco1_pin_order:
	$(MAKE) --no-print-directory pin_order $(eco1_layout) ABSTRACT_LEF=$(BUILD_DIR)/views_eco1/$(DESIGN_TOP).lef

eco1_ir_budget:
	$(MAKE) --no-print-directory ir_budget $(eco1_layout) IR_BUDGET_DIR=$(ECO1_CHECKS)/ir_budget \
		POWER_TABLE=build/signoff/nerja_egs_eco1/power/instances.tsv \
		WORKLOAD_ACTIVITY=build/signoff/nerja_egs_eco1/activity/activity.tcl

eco1_layout_check: $(ECO1_LAYOUT)/$(DESIGN_TOP).def
	python3 scripts/check_floorplan.py --def $(ECO1_LAYOUT)/$(DESIGN_TOP).def \
		--placed $(BUILD_DIR)/place/$(DESIGN_TOP).def --start $(ECO1_START_DEF) \
		--settings $(LAYOUT_FLOW)/setup.tcl $(addprefix --lef ,$(layout_lefs))

# The frozen exceptions of the ECO level must be those that the logic stage
# lists (scripts/frozen_except.py writes them).
eco1_except_check: $(BUILD_DIR)/eco1_logic/$(DESIGN_TOP).odb
	python3 scripts/frozen_except.py --config signoff/nerja_egs_eco1.toml --check \
		--added $(BUILD_DIR)/eco1_logic/added_cells.txt --removed $(BUILD_DIR)/eco1_logic/removed_cells.txt

# BENCH OF THE PATCHED COPY
# Every run of the patched bench, the two that look inside the design
# (idle_lag and idle_wrap) among them. Sign-off's bench takes only the
# runs that stay at the ports.
.PHONY: eco1_bench

eco1_bench: eco1_src
	BENCH_BUILD=$(abspath $(ECO1_DIR)/tb) bash $(ECO1_SRC)/tb/run.sh
