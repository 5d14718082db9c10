# THE 1 GHZ GRADE (release 2.0)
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
