# ECO 2: THE CLOCK'S SPACING (release 1.2)
# A metal-only ECO on the routed layout of release 1.1. The nets that the
# clock spacing measure finds are routed again, keeping the clock rule's
# spacing to the clock set, and no cell changes.
ECO2_DIR := build/eco2
ECO2_START_DEF ?= $(BUILD_DIR)/eco1_finish/$(DESIGN_TOP).def
ECO2_START_SUM := eco/eco2/start.sha256
TECH_LEF ?= $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef

.PHONY: eco2_start eco2_start_bad

# START
# The ECO starts from the signed-off layout of release 1.1, byte for byte.
eco2_start: $(ECO2_START_DEF)
	@expected=$$(grep -v '^#' $(ECO2_START_SUM) | head -n 1); \
	found=$$(sha256sum $(ECO2_START_DEF) | cut -d ' ' -f 1); \
	if [ "$$found" != "$$expected" ]; then \
		echo "eco2_start: FAIL, $(ECO2_START_DEF) has SHA-256 $$found, release 1.1 has $$expected"; exit 1; \
	fi; \
	echo "eco2_start: PASS, $(ECO2_START_DEF) is the routed layout of release 1.1 ($$expected)"

# The start check on a copy of the start with one M3 wire moved by a
# database unit, which must differ from the start.
eco2_start_bad: $(ECO2_START_DEF)
	@mkdir -p $(ECO2_DIR)/start_bad
	awk 'moved == 0 && $$1 == "NEW" && $$2 == "M3" && $$3 == "(" { $$4 = $$4 + 1; $$0 = "      " $$0; moved = 1 } { print }' \
		$(ECO2_START_DEF) > $(ECO2_DIR)/start_bad/$(DESIGN_TOP).def
	@if cmp -s $(ECO2_START_DEF) $(ECO2_DIR)/start_bad/$(DESIGN_TOP).def; then \
		echo "eco2_start_bad: FAIL, the copy of the start is not changed"; exit 1; \
	fi
	@if $(MAKE) --no-print-directory eco2_start ECO2_START_DEF=$(ECO2_DIR)/start_bad/$(DESIGN_TOP).def; then \
		echo "eco2_start_bad: FAIL, the check passed a changed start"; exit 1; \
	fi; \
	echo "eco2_start_bad: PASS, the check failed on the changed start"

# CLOCK SPACING MEASURE
# Every shape of a net outside the clock set that comes closer to a clock-set
# shape of its layer than the clock rule's spacing. The measure must find
# nothing on release 1.0 and on the repaired layout (but in the spots that
# the repair lists), and must find the wires of ECO 1 on release 1.1, all of
# them among the nets that ECO 1 routed.
clock_spacing = python3 scripts/clock_spacing.py measure --lef $(TECH_LEF) --def $(1) --out $(2)/spacing.txt \
	--details $(2)/details.txt --nets $(2)/found_nets.txt --clock-set $(2)/clock_set.txt $(3)

.PHONY: clock_spacing_1.0 clock_spacing_1.1 eco2_clock_spacing

clock_spacing_1.0: $(BUILD_DIR)/finish/$(DESIGN_TOP).def
	@mkdir -p $(ECO2_DIR)/spacing_1.0
	$(call clock_spacing,$<,$(ECO2_DIR)/spacing_1.0)

# On release 1.1 the measure must find something, and every net it finds
# must be one that ECO 1 routed.
define clock_spacing_finds
	@mkdir -p $(2)
	@$(call clock_spacing,$(1),$(2)); status=$$?; \
	if [ $$status -ne 1 ]; then echo "clock_spacing_1.1: FAIL, the measure found nothing on $(1) (status $$status)"; exit 1; fi; \
	outside=$$(sort $(2)/found_nets.txt | comm -23 - $(2)/eco1_nets.txt | wc -l); \
	if [ $$outside -ne 0 ]; then echo "clock_spacing_1.1: FAIL, $$outside nets found outside those that ECO 1 routed"; exit 1; fi; \
	echo "clock_spacing_1.1: PASS, the measure finds the wires of ECO 1 on $(1), every net among those ECO 1 routed"
endef

clock_spacing_1.1: $(ECO2_START_DEF) $(BUILD_DIR)/eco1_wires/$(DESIGN_TOP).odb
	@mkdir -p $(ECO2_DIR)/spacing_1.1
	sort $(BUILD_DIR)/eco1_wires/rerouted_nets.txt > $(ECO2_DIR)/spacing_1.1/eco1_nets.txt
	$(call clock_spacing_finds,$<,$(ECO2_DIR)/spacing_1.1)

eco2_clock_spacing: $(BUILD_DIR)/eco2_finish/$(DESIGN_TOP).def
	@mkdir -p $(ECO2_DIR)/spacing_1.2
	$(call clock_spacing,$<,$(ECO2_DIR)/spacing_1.2,--spots $(BUILD_DIR)/eco2_wires/spots.txt)

# The ECO's input: the nets found on the checked start, the clock set and the
# grown boxes of its shapes.
# The repair keeps the clock set's rule (ECO2_REACH=set, ECO2_SCALE=1). The
# other settings reproduce the trials of run r22: the nets of ECO 1 kept from
# every clock net, grown on ECO2_GROW_LAYERS (ECO2_REACH=every), or kept at a
# multiple of the rule's spacing (ECO2_SCALE).
ECO2_MEASURE_DIR := $(BUILD_DIR)/eco2_measure
ECO2_REACH ?= set
ECO2_SCALE ?= 1
ECO2_GROW_LAYERS ?= M4 M5 M6 M7
eco2_settings := reach $(ECO2_REACH) scale $(ECO2_SCALE) grow $(ECO2_GROW_LAYERS)

.PHONY: eco2_settings_force
eco2_settings_force:

# Written as the layout stamps are, through a file of each make's own.
$(ECO2_MEASURE_DIR)/settings.txt: eco2_settings_force
	@mkdir -p $(@D)
	@new=$@.new.$$$$; echo "$(eco2_settings)" > $$new; \
	if cmp -s $$new $@; then rm -f $$new; else mv -f $$new $@; fi

$(ECO2_MEASURE_DIR)/found_nets.txt: $(ECO2_START_DEF) $(BUILD_DIR)/eco1_wires/$(DESIGN_TOP).odb scripts/clock_spacing.py \
		scripts/def_hold.py $(ECO2_MEASURE_DIR)/settings.txt | eco2_start
	@mkdir -p $(@D)/clock_set $(@D)/eco1_nets
	sort $(BUILD_DIR)/eco1_wires/rerouted_nets.txt > $(@D)/clock_set/eco1_nets.txt
	$(call clock_spacing_finds,$<,$(@D)/clock_set)
	python3 scripts/clock_spacing.py measure --lef $(TECH_LEF) --def $< $(if $(filter every,$(ECO2_REACH)),--every-clock) \
		--scale $(ECO2_SCALE) --only $(@D)/clock_set/eco1_nets.txt \
		--out $(@D)/eco1_nets/spacing.txt --nets $(@D)/eco1_nets/found_nets.txt \
		--clock-set $(@D)/eco1_nets/clock_set.txt; test $$? -le 1
	sort -u $(@D)/clock_set/found_nets.txt $(@D)/eco1_nets/found_nets.txt > $(@D)/found_nets.txt
	python3 scripts/clock_spacing.py rings --lef $(TECH_LEF) --def $(ECO2_START_DEF) --layers M2 M3 M4 M5 M6 M7 \
		$(if $(filter every,$(ECO2_REACH)),--every-clock --grow-layers $(ECO2_GROW_LAYERS)) --scale $(ECO2_SCALE) \
		--exclude $(@D)/found_nets.txt --out $(@D)/rings.txt
	awk '{print $$NF}' $(@D)/rings.txt | sort -u > $(@D)/clock_set.txt
	@echo "eco2_measure: $$(wc -l < $(@D)/found_nets.txt) nets to route, $$(wc -l < $(@D)/clock_set.txt) clock nets held as blockages"

# CHECKS BESIDE SIGN-OFF
# Those of release 1.1, on the repaired layout, each in a folder of its own.
ECO2_CHECKS := $(ECO2_DIR)/checks
ECO2_LAYOUT := $(BUILD_DIR)/eco2_finish
eco2_layout = ROUTED_DEF=$(ECO2_LAYOUT)/$(DESIGN_TOP).def ROUTED_NETLIST=$(ECO2_LAYOUT)/$(DESIGN_TOP).v CHECKS_DIR=$(ECO2_CHECKS)

.PHONY: eco2_wires_check eco2_scan_check eco2_vt_check eco2_bus_plan eco2_clock_report eco2_pin_order \
	eco2_ir_budget eco2_layout_check eco2_clock_compare eco2_clock_insertion

# Every net whose wiring differs from release 1.1 must be one that the ECO
# listed, and the supply wiring must be release 1.1's.
eco2_wires_check: $(ECO2_LAYOUT)/$(DESIGN_TOP).def
	python3 scripts/def_wires.py $(ECO2_START_DEF) $(ECO2_LAYOUT)/$(DESIGN_TOP).def \
		--expected $(BUILD_DIR)/eco2_wires/rerouted_nets.txt --out $(ECO2_LAYOUT)/wires.txt

eco2_scan_check:
	$(MAKE) --no-print-directory scan_check $(eco2_layout) SCAN_DIR=$(ECO2_CHECKS)/scan

eco2_vt_check:
	$(MAKE) --no-print-directory vt_check $(eco2_layout) VT_NETLIST=$(ECO2_LAYOUT)/$(DESIGN_TOP).v

eco2_bus_plan:
	$(MAKE) --no-print-directory bus_plan $(eco2_layout) BUS_PLAN_DIR=$(ECO2_CHECKS)/bus_plan

eco2_clock_report:
	$(MAKE) --no-print-directory clock_report $(eco2_layout) CLOCK_REPORT_DIR=$(ECO2_CHECKS)/clock

# The mean insertion of release 1.2 at each corner, the 1 GHz grade's reference.
eco2_clock_insertion:
	$(MAKE) --no-print-directory clock_insertion $(eco2_layout) CLOCK_REPORT_DIR=$(ECO2_CHECKS)/insertion

eco2_pin_order:
	$(MAKE) --no-print-directory pin_order $(eco2_layout) ABSTRACT_LEF=$(BUILD_DIR)/views_eco2/$(DESIGN_TOP).lef

eco2_ir_budget:
	$(MAKE) --no-print-directory ir_budget $(eco2_layout) IR_BUDGET_DIR=$(ECO2_CHECKS)/ir_budget \
		POWER_TABLE=build/signoff/nerja_egs_eco2/power/instances.tsv \
		WORKLOAD_ACTIVITY=build/signoff/nerja_egs_eco2/activity/activity.tcl

eco2_layout_check: $(ECO2_LAYOUT)/$(DESIGN_TOP).def
	python3 scripts/check_floorplan.py --def $(ECO2_LAYOUT)/$(DESIGN_TOP).def \
		--placed $(BUILD_DIR)/place/$(DESIGN_TOP).def --start $(ECO1_START_DEF) \
		--settings $(LAYOUT_FLOW)/setup.tcl $(addprefix --lef ,$(layout_lefs))

# REGISTER BY REGISTER
# The clock report's arrivals of the repaired layout against release 1.0 and
# release 1.1, register by register at SS.
eco2_clock_compare:
	python3 scripts/clock_compare.py --base $(CHECKS_DIR)/clock/arrivals.txt \
		--eco1 $(ECO1_CHECKS)/clock/arrivals.txt --eco2 $(ECO2_CHECKS)/clock/arrivals.txt \
		--clock-set $(ECO2_MEASURE_DIR)/clock_set/clock_set.txt --out $(ECO2_CHECKS)/clock/compare.txt \
		--spef $(CHECKS_DIR)/clock/extracted.spef $(ECO1_CHECKS)/clock/extracted.spef $(ECO2_CHECKS)/clock/extracted.spef
