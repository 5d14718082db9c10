# ECO 1 STAGES
# The stages of the idle-fill ECO run on the signed-off layout in the same
# folder as the release stages, each from the database of the one before.
ECO1_STAGES := eco1_logic eco1_place eco1_clock eco1_wires eco1_route eco1_close eco1_finish


eco1_inputs = $(LAYOUT_FLOW)/$(1).tcl tools/layout_eco.mk scripts/def_hold.py
layout_inputs.eco1_logic := $(LAYOUT_DIR)/finish/$(DESIGN_TOP).odb $(ECO1_PATCH_DIR)/patch.tcl $(call eco1_inputs,eco1_logic)
layout_inputs.eco1_place := $(LAYOUT_DIR)/eco1_logic/$(DESIGN_TOP).odb $(call eco1_inputs,eco1_place)
layout_inputs.eco1_clock := $(LAYOUT_DIR)/eco1_place/$(DESIGN_TOP).odb $(call eco1_inputs,eco1_clock)
layout_inputs.eco1_wires := $(LAYOUT_DIR)/eco1_clock/$(DESIGN_TOP).odb $(call eco1_inputs,eco1_wires)
layout_inputs.eco1_route := $(LAYOUT_DIR)/eco1_wires/$(DESIGN_TOP).odb $(call eco1_inputs,eco1_route)
layout_inputs.eco1_close := $(LAYOUT_DIR)/eco1_route/$(DESIGN_TOP).odb $(call eco1_inputs,eco1_close)
layout_inputs.eco1_finish := $(LAYOUT_DIR)/eco1_close/$(DESIGN_TOP).odb $(call eco1_inputs,eco1_finish)
$(foreach stage,$(ECO1_STAGES),$(eval layout_script.$(stage) := $(stage).tcl))

$(LAYOUT_DIR)/eco1_logic/inputs.sha256: $(LAYOUT_DIR)/finish/$(DESIGN_TOP).odb $(ECO1_PATCH_DIR)/patch.tcl
$(LAYOUT_DIR)/eco1_place/inputs.sha256: $(LAYOUT_DIR)/eco1_logic/$(DESIGN_TOP).odb
$(LAYOUT_DIR)/eco1_clock/inputs.sha256: $(LAYOUT_DIR)/eco1_place/$(DESIGN_TOP).odb
$(LAYOUT_DIR)/eco1_wires/inputs.sha256: $(LAYOUT_DIR)/eco1_clock/$(DESIGN_TOP).odb
$(LAYOUT_DIR)/eco1_route/inputs.sha256: $(LAYOUT_DIR)/eco1_wires/$(DESIGN_TOP).odb
$(LAYOUT_DIR)/eco1_close/inputs.sha256: $(LAYOUT_DIR)/eco1_route/$(DESIGN_TOP).odb
$(LAYOUT_DIR)/eco1_finish/inputs.sha256: $(LAYOUT_DIR)/eco1_close/$(DESIGN_TOP).odb

.PHONY: $(ECO1_STAGES) eco1_synth eco1_equiv eco1_views

$(ECO1_STAGES): %: $(LAYOUT_DIR)/%/$(DESIGN_TOP).odb

$(LAYOUT_DIR)/eco1_finish/$(DESIGN_TOP).gds: $(LAYOUT_DIR)/eco1_finish/$(DESIGN_TOP).odb scripts/merge_gds.py
	GDS_DEF=$(abspath $(LAYOUT_DIR)/eco1_finish/$(DESIGN_TOP).def) GDS_OUT=$(abspath $@) \
	GDS_LEFS="$(layout_lefs)" GDS_CELLS="$(wildcard $(PLATFORM_DIR)/gds/asap7sc7p5t_28_*_220121a.gds)" \
	GDS_LAYERS=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	klayout -zz -r scripts/merge_gds.py > $(LAYOUT_DIR)/eco1_finish/merge_gds.log 2>&1 || \
		{ tail -20 $(LAYOUT_DIR)/eco1_finish/merge_gds.log; exit 1; }
	tail -3 $(LAYOUT_DIR)/eco1_finish/merge_gds.log

eco1_finish: $(LAYOUT_DIR)/eco1_finish/$(DESIGN_TOP).gds

# PATCHED SYNTHESIS
# The patched copy of the RTL goes through the same synthesis script, in a
# make of its own whose build folder is the ECO's.
ifndef ECO1_SUBMAKE
eco1_synth: $(ECO1_DIR)/synth/$(DESIGN_TOP).v

$(ECO1_DIR)/synth/$(DESIGN_TOP).v: $(ECO1_FILES) tools/synth.tcl $(wildcard constraints/*.sdc)
	$(MAKE) --no-print-directory synth BUILD_DIR=$(ECO1_DIR) DESIGN_FILES="$(ECO1_FILES)" ECO1_SUBMAKE=1
endif

# EQUIVALENCE
# The ECO's netlist against the patched RTL, with the patched synthesis'
# stages and the release's as hints, since the cones come from the one and the
# rest of the logic from the other.
ECO1_NETLIST ?= $(LAYOUT_DIR)/eco1_finish/$(DESIGN_TOP).v

eco1_equiv: $(ECO1_NETLIST) $(ECO1_DIR)/synth/$(DESIGN_TOP).v
	$(MAKE) --no-print-directory equiv NETLIST=$(ECO1_NETLIST) DESIGN_FILES="$(ECO1_FILES)" SYNTH_DIR=$(ECO1_DIR)/synth \
		EQUIV_DIR=$(ECO1_DIR)/equiv EQUIV_LAYOUT=1 EQUIV_EXTRA_STAGES=$(BUILD_DIR)/synth/stages

# HAND-OFF VIEWS OF RELEASE 1.1
ECO1_VIEWS_DIR := $(LAYOUT_DIR)/views_eco1

eco1_views: $(ECO1_VIEWS_DIR)/done

$(ECO1_VIEWS_DIR)/done: $(LAYOUT_DIR)/eco1_finish/$(DESIGN_TOP).odb $(LAYOUT_DIR)/eco1_finish/$(DESIGN_TOP).gds \
		$(LAYOUT_FLOW)/views.tcl scripts/abstract_outline.py $(layout_common)
	rm -rf $(@D)
	mkdir -p $(@D)
	@for view in $(LAYOUT_VIEWS); do \
		echo "$(LAYOUT_TOOL) $(LAYOUT_FLOW)/views.tcl VIEW=$$view VIEW_FROM=eco1_finish > $(@D)/$$view.log"; \
		env $(layout_settings) THREADS=$(THREADS) VIEW=$$view VIEW_FROM=eco1_finish VIEWS_STAGE=views_eco1 \
		$(LAYOUT_TOOL) -threads $(THREADS) -no_splash -exit $(LAYOUT_FLOW)/views.tcl > $(@D)/$$view.log 2>&1 || \
			{ tail -5 $(@D)/$$view.log; exit 1; }; \
		grep -h -e "^Error" -e "worst slack" $(@D)/$$view.log; \
	done
	python3 scripts/abstract_outline.py --lef $(@D)/$(DESIGN_TOP).bbox.lef \
		--def $(LAYOUT_DIR)/eco1_finish/$(DESIGN_TOP).def --out $(@D)/$(DESIGN_TOP).lef
	ln -f $(LAYOUT_DIR)/eco1_finish/$(DESIGN_TOP).gds $(@D)/$(DESIGN_TOP).gds
	cd $(@D) && ls $(DESIGN_TOP).* > done
