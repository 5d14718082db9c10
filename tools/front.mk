# LIBRARIES
# Slow corner, LVT before SLVT: the first file sets the units and the default flavour.
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
ASAP7_LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
LIBERTY_FILES := $(foreach vt,LVT SLVT,$(foreach group,INVBUF SIMPLE AO OA SEQ,$(wildcard $(ASAP7_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*))) \
	$(foreach macro,$(DESIGN_MACROS),$(ASAP7_LIB_DIR)/$(macro).lib)

# SYNTHESIS
SYNTH_TOOL ?= gatesyn
SYNTH_THREADS ?= 8
SYNTH_LEAK_PRICE ?= 0.04
SYNTH_DIR := $(BUILD_DIR)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(DESIGN_TOP).v

.PHONY: synth
synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): tools/synth.tcl $(DESIGN_FILES) $(wildcard constraints/*.sdc)
	rm -rf $(SYNTH_DIR)
	mkdir -p $(SYNTH_DIR)
	@echo "$(SYNTH_TOOL) tools/synth.tcl > $(SYNTH_DIR)/synth.log"
	@start=$$(date +%s); \
	SYNTH_DIR=$(SYNTH_DIR) SYNTH_SDC=$(SDC_FUNC) SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_LEAK_PRICE=$(SYNTH_LEAK_PRICE) \
	DESIGN_TOP=$(DESIGN_TOP) DESIGN_FILES="$(DESIGN_FILES)" DESIGN_INC="$(DESIGN_INC)" DESIGN_DEFINES="$(DESIGN_DEFINES)" \
	DESIGN_MACROS="$(DESIGN_MACROS)" LIBERTY_FILES="$(LIBERTY_FILES)" PLATFORM_DIR=$(PLATFORM_DIR) \
	$(SYNTH_TOOL) tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1; \
	status=$$?; \
	echo "wall time $$(( $$(date +%s) - start )) s" >> $(SYNTH_DIR)/synth.log; \
	grep -h -e "ERROR" -e "FLOW-040" -e "FLOW-046" -e "wall time" $(SYNTH_DIR)/synth.log; \
	cat $(SYNTH_DIR)/vt_share.rpt 2>/dev/null; \
	exit $$status

# EQUIVALENCE
EQUIV_TOOL ?= eqcheck
EQUIV_REFERENCE_TOOL ?= $(SYNTH_TOOL)
EQUIV_THREADS ?= 8
EQUIV_WALL_S ?= 3600

# A netlist other than synthesis' own is taken to come from layout, with scan,
# taps and fill. It is compared with scan_en held low, without the scan outputs
# and without the cells that carry no logic.
NETLIST ?= $(SYNTH_NETLIST)
EQUIV_EXTRA_STAGES ?=
EQUIV_DIR ?= $(BUILD_DIR)/equiv/$(basename $(notdir $(NETLIST)))
EQUIV_LAYOUT ?= $(if $(filter $(SYNTH_NETLIST),$(NETLIST)),0,1)
layout_netlist = $(filter 1,$(EQUIV_LAYOUT))
scan_outputs = $(if $(layout_netlist),scan_out)
scan_job = constants: {scan_en: 0}
physical_job = ignored_cells: ['TAPCELL*', 'FILLER*', 'DECAP*']

comma := ,
quoted_list = $(subst ' ','$(comma) ',$(patsubst %,'%',$(1)))

define EQUIV_JOB
input_paths:
  - ['in/reference.v', 'in/reference.v.boxes']
  - ['in/netlist.v', 'in/reference.v.boxes']
verilog_design1_top: '$(DESIGN_TOP)'
verilog_design2_top: '$(DESIGN_TOP)'
liberty_files: [$(call quoted_list,$(LIBERTY_FILES))]
mode: replace
golden_x: free
coarse_cells: true
clock: [$(call quoted_list,$(DESIGN_CLOCKS))]
control_rule: off
$(if $(layout_netlist),$(scan_job))
$(if $(layout_netlist),$(physical_job))
hints: ['in/stages'$(if $(EQUIV_EXTRA_STAGES),$(comma) 'in/stages_extra')]
budget_wall_s: $(EQUIV_WALL_S)
threads: $(EQUIV_THREADS)
report_json: 'report.json'
log_file: 'eqcheck.log'
endef
export EQUIV_JOB

# An x in the reference (a read past the end of an array, say) is left free to
# take any value only where the reference writer reports one.
# The checker refuses paths through a link and inputs in its own folder, so it
# runs in the real folder with its inputs one level below.
.PHONY: equiv
equiv: $(NETLIST)
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	$(EQUIV_REFERENCE_TOOL) ref --top $(DESIGN_TOP) $(addprefix --lib ,$(LIBERTY_FILES)) \
		$(addprefix -I ,$(DESIGN_INC)) $(addprefix -D ,$(DESIGN_DEFINES)) $(addprefix --remove-port ,$(scan_outputs)) \
		--findings $(EQUIV_DIR)/in/reference.findings -o $(EQUIV_DIR)/in/reference.v $(DESIGN_FILES) \
		> $(EQUIV_DIR)/reference.log 2>&1
	python3 tools/drop_outputs.py $(NETLIST) $(EQUIV_DIR)/in/netlist.v $(DESIGN_TOP) $(scan_outputs)
	cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/in/stages
	$(if $(EQUIV_EXTRA_STAGES),cp -r $(EQUIV_EXTRA_STAGES) $(EQUIV_DIR)/in/stages_extra)
	golden_x=free; \
	if grep -q -E '^(x|undriven|full_case|parallel_case) ' $(EQUIV_DIR)/in/reference.findings; then \
		golden_x=dont_care; \
		echo "the reference holds x (see reference.findings), so an x there may take any value"; \
	fi; \
	printf '%s\n' "$$EQUIV_JOB" | sed "s/^golden_x: .*/golden_x: $$golden_x/" > $(EQUIV_DIR)/job.yaml
	cd $$(realpath $(EQUIV_DIR)) && $(EQUIV_TOOL) --config job.yaml > check.log 2>&1; \
	status=$$?; \
	grep -h "Verdict" check.log; \
	exit $$status
