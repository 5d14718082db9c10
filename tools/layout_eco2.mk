# ECO 2 STAGES
# The stages of the metal-only ECO run on the signed-off layout of release
# 1.1 in the same folder as the release stages.
ECO2_STAGES := eco2_wires eco2_route eco2_finish

eco2_inputs = $(LAYOUT_FLOW)/$(1).tcl tools/layout_eco2.mk scripts/def_hold.py
layout_inputs.eco2_wires := $(LAYOUT_DIR)/eco1_finish/$(DESIGN_TOP).odb $(LAYOUT_DIR)/eco2_measure/found_nets.txt \
	$(LAYOUT_FLOW)/held_route.tcl $(call eco2_inputs,eco2_wires)
layout_inputs.eco2_route := $(LAYOUT_DIR)/eco2_wires/$(DESIGN_TOP).odb $(LAYOUT_FLOW)/held_route.tcl $(call eco2_inputs,eco2_route)
layout_inputs.eco2_finish := $(LAYOUT_DIR)/eco2_route/$(DESIGN_TOP).odb $(call eco2_inputs,eco2_finish)
$(foreach stage,$(ECO2_STAGES),$(eval layout_script.$(stage) := $(stage).tcl))

$(LAYOUT_DIR)/eco2_wires/inputs.sha256: $(LAYOUT_DIR)/eco1_finish/$(DESIGN_TOP).odb $(LAYOUT_DIR)/eco2_measure/found_nets.txt
$(LAYOUT_DIR)/eco2_route/inputs.sha256: $(LAYOUT_DIR)/eco2_wires/$(DESIGN_TOP).odb
$(LAYOUT_DIR)/eco2_finish/inputs.sha256: $(LAYOUT_DIR)/eco2_route/$(DESIGN_TOP).odb

.PHONY: $(ECO2_STAGES) eco2_views

$(ECO2_STAGES): %: $(LAYOUT_DIR)/%/$(DESIGN_TOP).odb

$(LAYOUT_DIR)/eco2_finish/$(DESIGN_TOP).gds: $(LAYOUT_DIR)/eco2_finish/$(DESIGN_TOP).odb scripts/merge_gds.py
	GDS_DEF=$(abspath $(LAYOUT_DIR)/eco2_finish/$(DESIGN_TOP).def) GDS_OUT=$(abspath $@) \
	GDS_LEFS="$(layout_lefs)" GDS_CELLS="$(wildcard $(PLATFORM_DIR)/gds/asap7sc7p5t_28_*_220121a.gds)" \
	GDS_LAYERS=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	klayout -zz -r scripts/merge_gds.py > $(LAYOUT_DIR)/eco2_finish/merge_gds.log 2>&1 || \
		{ tail -20 $(LAYOUT_DIR)/eco2_finish/merge_gds.log; exit 1; }
	tail -3 $(LAYOUT_DIR)/eco2_finish/merge_gds.log

eco2_finish: $(LAYOUT_DIR)/eco2_finish/$(DESIGN_TOP).gds

# HAND-OFF VIEWS OF RELEASE 1.2
ECO2_VIEWS_DIR := $(LAYOUT_DIR)/views_eco2

eco2_views: $(ECO2_VIEWS_DIR)/done

$(ECO2_VIEWS_DIR)/done: $(LAYOUT_DIR)/eco2_finish/$(DESIGN_TOP).odb $(LAYOUT_DIR)/eco2_finish/$(DESIGN_TOP).gds \
		$(LAYOUT_FLOW)/views.tcl scripts/abstract_outline.py $(layout_common)
	rm -rf $(@D)
	mkdir -p $(@D)
	@for view in $(LAYOUT_VIEWS); do \
		echo "$(LAYOUT_TOOL) $(LAYOUT_FLOW)/views.tcl VIEW=$$view VIEW_FROM=eco2_finish > $(@D)/$$view.log"; \
		env $(layout_settings) THREADS=$(THREADS) VIEW=$$view VIEW_FROM=eco2_finish VIEWS_STAGE=views_eco2 \
		$(LAYOUT_TOOL) -threads $(THREADS) -no_splash -exit $(LAYOUT_FLOW)/views.tcl > $(@D)/$$view.log 2>&1 || \
			{ tail -5 $(@D)/$$view.log; exit 1; }; \
		grep -h -e "^Error" -e "worst slack" $(@D)/$$view.log; \
	done
	python3 scripts/abstract_outline.py --lef $(@D)/$(DESIGN_TOP).bbox.lef \
		--def $(LAYOUT_DIR)/eco2_finish/$(DESIGN_TOP).def --out $(@D)/$(DESIGN_TOP).lef
	ln -f $(LAYOUT_DIR)/eco2_finish/$(DESIGN_TOP).gds $(@D)/$(DESIGN_TOP).gds
	cd $(@D) && ls $(DESIGN_TOP).* > done

# ECO ROUND
# A round of netlist edits (the script that ECO_ROUND names) on a routed
# layout, by default that of release 1.2, in three stages: the edits and
# placement, the touched nets in the held copy, and the splice with its
# checks. The script reaches the stage through the environment and counts as
# an input of the first stage alone, so that no other stage runs again.
ECO_FROM ?= eco2_finish
ECO_ROUND ?=
export ECO_FROM
export ECO_ROUND_SCRIPT = $(if $(ECO_ROUND),$(abspath $(ECO_ROUND)))
ECO_STAGES := eco eco_wires eco_route
layout_inputs.eco := $(LAYOUT_DIR)/$(ECO_FROM)/$(DESIGN_TOP).odb $(LAYOUT_FLOW)/eco.tcl $(LAYOUT_FLOW)/held_route.tcl \
	$(ECO_ROUND) tools/layout_eco2.mk
layout_inputs.eco_wires := $(LAYOUT_DIR)/eco/$(DESIGN_TOP).odb $(LAYOUT_FLOW)/eco_wires.tcl $(LAYOUT_FLOW)/held_route.tcl \
	scripts/def_hold.py
layout_inputs.eco_route := $(LAYOUT_DIR)/eco_wires/$(DESIGN_TOP).odb $(LAYOUT_FLOW)/eco_route.tcl $(LAYOUT_FLOW)/held_route.tcl \
	scripts/def_hold.py
layout_script.eco_wires := eco_wires.tcl
layout_script.eco_route := eco_route.tcl

$(LAYOUT_DIR)/eco/inputs.sha256: $(LAYOUT_DIR)/$(ECO_FROM)/$(DESIGN_TOP).odb
$(LAYOUT_DIR)/eco_wires/inputs.sha256: $(LAYOUT_DIR)/eco/$(DESIGN_TOP).odb
$(LAYOUT_DIR)/eco_route/inputs.sha256: $(LAYOUT_DIR)/eco_wires/$(DESIGN_TOP).odb

.PHONY: eco_wires eco_route eco_wires_check

eco_wires eco_route: %: $(LAYOUT_DIR)/%/$(DESIGN_TOP).odb

# Every net whose wiring differs from the start must be one that the round
# listed, and the supply wiring must be the start's.
eco_wires_check: $(LAYOUT_DIR)/eco_route/$(DESIGN_TOP).odb
	python3 scripts/def_wires.py $(LAYOUT_DIR)/$(ECO_FROM)/$(DESIGN_TOP).def $(LAYOUT_DIR)/eco_route/$(DESIGN_TOP).def \
		--expected $(LAYOUT_DIR)/eco_wires/rerouted_nets.txt --out $(LAYOUT_DIR)/eco_route/wires.txt
