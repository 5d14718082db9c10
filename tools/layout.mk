# SETTINGS
LAYOUT_TOOL ?= laypnr
THREADS ?= 8
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
BUILD_DIR ?= build/nerja_egs
SDC_FUNC ?= constraints/nerja_egs_func.sdc
DESIGN_TOP ?= nerja_egs
SYNTH_NETLIST ?= $(BUILD_DIR)/synth/$(DESIGN_TOP).v
DESIGN_MACROS ?= fakeram_256x64 fakeram7_256x32 fakeregfile_128x64

LAYOUT_DIR ?= $(BUILD_DIR)
LAYOUT_NETLIST ?= $(SYNTH_NETLIST)
LAYOUT_SDC ?= $(SDC_FUNC)
LAYOUT_FLOW := flow/$(DESIGN_TOP)
LAYOUT_HOOKS := tools/hooks
LAYOUT_STAGES := floorplan place cts route finish
ECO_EDITS ?=
FINISH_FROM ?= route

layout_common := $(wildcard flow/lib/*.tcl) $(LAYOUT_FLOW)/setup.tcl $(wildcard $(LAYOUT_FLOW)/bus_plan*.tcl) $(wildcard constraints/*.sdc) \
	$(wildcard $(LAYOUT_HOOKS)/*.tcl) tools/layout.mk
layout_inputs.floorplan := $(LAYOUT_NETLIST) $(LAYOUT_FLOW)/floorplan.tcl $(wildcard $(LAYOUT_FLOW)/macros_*.tcl) $(LAYOUT_FLOW)/pdn.tcl
layout_inputs.place := $(LAYOUT_DIR)/floorplan/$(DESIGN_TOP).odb $(LAYOUT_FLOW)/place.tcl
layout_inputs.cts := $(LAYOUT_DIR)/place/$(DESIGN_TOP).odb $(LAYOUT_FLOW)/clock.tcl
layout_inputs.route := $(LAYOUT_DIR)/cts/$(DESIGN_TOP).odb $(LAYOUT_FLOW)/route.tcl
layout_inputs.finish := $(LAYOUT_DIR)/$(FINISH_FROM)/$(DESIGN_TOP).odb $(LAYOUT_FLOW)/finish.tcl scripts/merge_gds.py
layout_inputs.eco := $(LAYOUT_DIR)/route/$(DESIGN_TOP).odb $(LAYOUT_FLOW)/eco.tcl $(ECO_EDITS)
layout_script.floorplan := floorplan.tcl
layout_script.place := place.tcl
layout_script.cts := clock.tcl
layout_script.route := route.tcl
layout_script.finish := finish.tcl
layout_script.eco := eco.tcl

# Settings that reach the scripts through the environment count as inputs too.
# The outline may be given for trials (DIE_WIDTH, DIE_HEIGHT, NOTCH_WIDTH and
# NOTCH_HEIGHT); the flow's settings hold the planned one.
layout_settings = NETLIST=$(abspath $(LAYOUT_NETLIST)) SDC_FILE=$(abspath $(LAYOUT_SDC)) \
	LAYOUT_DIR=$(abspath $(LAYOUT_DIR)) HOOK_DIR=$(abspath $(LAYOUT_HOOKS)) PLATFORM_DIR=$(PLATFORM_DIR) \
	FINISH_FROM=$(FINISH_FROM) ECO_EDITS=$(if $(ECO_EDITS),$(abspath $(ECO_EDITS))) \
	$(foreach name,DIE_WIDTH DIE_HEIGHT NOTCH_WIDTH NOTCH_HEIGHT FLOW_GRADE FLOW_BANKS,$(if $($(name)),$(name)=$($(name))))

define newline


endef

layout_lefs = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(wildcard $(PLATFORM_DIR)/lef/asap7sc7p5t_28_*_1x_220121a.lef) \
	$(foreach macro,$(DESIGN_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)

.PHONY: $(LAYOUT_STAGES) eco layout_images layout_check layout_force

floorplan place cts route finish eco: %: $(LAYOUT_DIR)/%/$(DESIGN_TOP).odb

layout_force:

# STAMPS
# A stage runs again only when the checksum of its inputs changes: the stamp
# is rewritten only then, and each stage's database depends on its stamp.
# Each make writes the checksum to a file of its own (named by its shell's
# process number) and renames it into place, so that two makes that weigh
# the same stage at once each compare a whole file with the stamp.
$(LAYOUT_DIR)/%/inputs.sha256: layout_force
	@mkdir -p $(@D)
	@new=$@.new.$$$$; \
	{ sha256sum $(layout_inputs.$*) $(layout_common); echo "$(layout_settings)"; } > $$new; \
	if cmp -s $$new $@; then rm -f $$new; else mv -f $$new $@; echo "$*: inputs changed"; fi

$(LAYOUT_DIR)/floorplan/inputs.sha256: $(layout_inputs.floorplan)
$(LAYOUT_DIR)/place/inputs.sha256: $(LAYOUT_DIR)/floorplan/$(DESIGN_TOP).odb
$(LAYOUT_DIR)/cts/inputs.sha256: $(LAYOUT_DIR)/place/$(DESIGN_TOP).odb
$(LAYOUT_DIR)/route/inputs.sha256: $(LAYOUT_DIR)/cts/$(DESIGN_TOP).odb
$(LAYOUT_DIR)/eco/inputs.sha256: $(LAYOUT_DIR)/route/$(DESIGN_TOP).odb
$(LAYOUT_DIR)/finish/inputs.sha256: $(LAYOUT_DIR)/$(FINISH_FROM)/$(DESIGN_TOP).odb

# STAGES
# openroad can't read the .odb of laypnr, so each stage saves a DEF beside it.
$(LAYOUT_DIR)/%/$(DESIGN_TOP).odb: $(LAYOUT_DIR)/%/inputs.sha256
	rm -f $@ $(@D)/$(DESIGN_TOP).def $(@D)/$(DESIGN_TOP).png
	@echo "$(LAYOUT_TOOL) $(LAYOUT_FLOW)/$(layout_script.$*) > $(@D)/$*.log"
	@start=$$(date +%s); \
	env $(layout_settings) THREADS=$(THREADS) \
	$(LAYOUT_TOOL) -threads $(THREADS) -no_splash -exit $(LAYOUT_FLOW)/$(layout_script.$*) > $(@D)/$*.log 2>&1; \
	status=$$?; \
	echo "wall time $$(( $$(date +%s) - start )) s" >> $(@D)/$*.log; \
	grep -h -e "^Error" -e "ERROR" -e "^wns_" -e "^tns_" -e "Percentage drop" -e "wall time" $(@D)/$*.log; \
	if [ $$status -ne 0 ] || [ ! -f $@ ]; then rm -f $@; exit 1; fi; \
	if grep -E "WARNING STA-[0-9]+.*(not found|matched no|no objects)" $(@D)/$*.log; then \
		echo "$*: a constraint names nothing"; rm -f $@; exit 1; fi
	$(call layout_image,$(@D)/$(DESIGN_TOP).def,$(@D)/$(DESIGN_TOP).png)

# The finish stage also merges the cells' and macros' layouts into the GDS.
$(LAYOUT_DIR)/finish/$(DESIGN_TOP).gds: $(LAYOUT_DIR)/finish/$(DESIGN_TOP).odb scripts/merge_gds.py
	GDS_DEF=$(abspath $(LAYOUT_DIR)/finish/$(DESIGN_TOP).def) GDS_OUT=$(abspath $@) \
	GDS_LEFS="$(layout_lefs)" GDS_CELLS="$(wildcard $(PLATFORM_DIR)/gds/asap7sc7p5t_28_*_220121a.gds)" \
	GDS_LAYERS=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	klayout -zz -r scripts/merge_gds.py > $(LAYOUT_DIR)/finish/merge_gds.log 2>&1 || \
		{ tail -20 $(LAYOUT_DIR)/finish/merge_gds.log; exit 1; }
	tail -3 $(LAYOUT_DIR)/finish/merge_gds.log

finish: $(LAYOUT_DIR)/finish/$(DESIGN_TOP).gds

# PICTURES AND CHECKS
define layout_image
	LAYOUT_LEFS="$(layout_lefs)" LAYOUT_DEF=$(abspath $(1)) LAYOUT_PNG=$(abspath $(2)) QT_QPA_PLATFORM=offscreen \
	openroad -no_splash -exit scripts/layout_image.tcl > $(dir $(2))image.log 2>&1 || { tail -5 $(dir $(2))image.log; exit 1; }
endef

layout_images:
	$(foreach def,$(wildcard $(foreach stage,$(LAYOUT_STAGES),$(LAYOUT_DIR)/$(stage)/$(DESIGN_TOP).def)),\
		$(call layout_image,$(def),$(def:.def=.png))$(newline))

layout_check: $(LAYOUT_DIR)/place/$(DESIGN_TOP).odb
	python3 scripts/check_floorplan.py --def $(LAYOUT_DIR)/place/$(DESIGN_TOP).def \
		--settings $(LAYOUT_FLOW)/setup.tcl $(addprefix --lef ,$(layout_lefs))

# HAND-OFF VIEWS
# Abstract, netlist and constraints in one session, then a timing model and
# SPEF for each corner in a session of its own. The abstract is clipped to the
# L and the GDS is linked beside them.
LAYOUT_VIEWS := abstract slow typ fast
views_inputs := $(LAYOUT_DIR)/finish/$(DESIGN_TOP).odb $(LAYOUT_DIR)/finish/$(DESIGN_TOP).gds \
	$(LAYOUT_FLOW)/views.tcl scripts/abstract_outline.py $(layout_common)

.PHONY: views

views: $(LAYOUT_DIR)/views/done

$(LAYOUT_DIR)/views/done: $(views_inputs)
	rm -rf $(@D)
	mkdir -p $(@D)
	@for view in $(LAYOUT_VIEWS); do \
		echo "$(LAYOUT_TOOL) $(LAYOUT_FLOW)/views.tcl VIEW=$$view > $(@D)/$$view.log"; \
		env $(layout_settings) THREADS=$(THREADS) VIEW=$$view \
		$(LAYOUT_TOOL) -threads $(THREADS) -no_splash -exit $(LAYOUT_FLOW)/views.tcl > $(@D)/$$view.log 2>&1 || \
			{ tail -5 $(@D)/$$view.log; exit 1; }; \
		grep -h -e "^Error" -e "worst slack" $(@D)/$$view.log; \
	done
	python3 scripts/abstract_outline.py --lef $(@D)/$(DESIGN_TOP).bbox.lef \
		--def $(LAYOUT_DIR)/finish/$(DESIGN_TOP).def --out $(@D)/$(DESIGN_TOP).lef
	ln -f $(LAYOUT_DIR)/finish/$(DESIGN_TOP).gds $(@D)/$(DESIGN_TOP).gds
	cd $(@D) && ls $(DESIGN_TOP).* > done
