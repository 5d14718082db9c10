# FORMAL MUTANT CHECK
# Each bank mutant of the table in formal/README.rst is built into a copy of
# the bank under build/formal, set against the bank in the miter and checked
# to the depth that the table gives. SymbiYosys reads the miter and checks its
# first steps, and ABC unrolls the same model to the full depth. The check
# passes when every result is the one in the table.
FORMAL_DIR := build/formal
FORMAL_TABLE := formal/README.rst
FORMAL_SBY := formal/bank_mutants.sby
FORMAL_ABC ?= yosys-abc

.PHONY: formal_mutants

formal_mutants:
	@rm -rf $(FORMAL_DIR)
	@mkdir -p $(FORMAL_DIR)/src/tree/rtl
	@cp rtl/egs_bank.sv $(FORMAL_DIR)/src/tree/rtl/
	@patch -s -p1 -d $(FORMAL_DIR)/src/tree < formal/bank_mutants.patch \
		|| { echo "formal_mutants: FAIL, formal/bank_mutants.patch does not apply to rtl/egs_bank.sv"; exit 1; }
	@sed 's/^module egs_bank #(/module egs_bank_mutant #(/' $(FORMAL_DIR)/src/tree/rtl/egs_bank.sv \
		> $(FORMAL_DIR)/src/egs_bank_mutant.sv
	@awk '/^=+ /{ rule++; next } rule == 2 && NF >= 5' $(FORMAL_TABLE) > $(FORMAL_DIR)/expected.txt
	@[ -s $(FORMAL_DIR)/expected.txt ] || { echo "formal_mutants: FAIL, no results table in $(FORMAL_TABLE)"; exit 1; }
	@start=$$(date +%s); failed=0; checked=0; \
	while read -r mutant bank role depth expected; do \
		run=$(FORMAL_DIR)/m$$mutant; begin=$$(date +%s); \
		sby -f -d $$run $(FORMAL_SBY) m$$mutant > $(FORMAL_DIR)/m$$mutant.sby.log 2>&1; \
		step=$$(sed -n 's/.*failed assertion .* step \([0-9]*\)$$/\1/p' $(FORMAL_DIR)/m$$mutant.sby.log | head -n 1); \
		if [ -n "$$step" ]; then \
			result="difference at step $$step"; \
		elif [ ! -s $$run/model/design_aiger.aig ]; then \
			result="no model, see $(FORMAL_DIR)/m$$mutant.sby.log"; \
		else \
			$(FORMAL_ABC) -c "read_aiger $$run/model/design_aiger.aig; fold; strash; frames -F $$depth -i; fraig; iprove; write_cex -n $$run/cex.txt" \
				> $$run/abc.log 2>&1; \
			if grep -q '^UNSATISFIABLE' $$run/abc.log; then \
				result="no difference"; \
			elif grep -q '^SATISFIABLE' $$run/abc.log; then \
				result="difference at step $$(sed -n 's/^# FALSIFYING OUTPUTS: po[0-9]*_\([0-9]*\).*/\1/p' $$run/cex.txt | sed 's/^0*\([0-9]\)/\1/')"; \
			else \
				result="no answer, see $$run/abc.log"; \
			fi; \
		fi; \
		checked=$$((checked + 1)); \
		if [ "$$result" = "$$expected" ]; then verdict=as; else verdict=NOT; failed=$$((failed + 1)); fi; \
		echo "mutant $$mutant (bank $$bank, $$role) to depth $$depth: $$result, $$verdict recorded ($$(( $$(date +%s) - begin )) s)"; \
	done < $(FORMAL_DIR)/expected.txt; \
	seconds=$$(( $$(date +%s) - start )); \
	if [ $$failed -ne 0 ]; then echo "formal_mutants: FAIL, $$failed of $$checked results differ from $(FORMAL_TABLE) ($$seconds s)"; exit 1; fi; \
	echo "formal_mutants: PASS, $$checked results as recorded in $(FORMAL_TABLE) ($$seconds s)"

# ENQUEUE CHECK OF THE 1 GHZ GRADE
# The grade's egs_enq is proved by k-induction in the harness of
# formal/enq_props.sv, and a copy with mutant 20 of the grade's mutation check
# must give a counterexample. sby takes both copies from build/formal_enq.
FORMAL_ENQ_DIR := build/formal_enq
FORMAL_ENQ_SBY := formal/enq.sby

.PHONY: formal_enq

formal_enq: grade_src
	@rm -rf $(FORMAL_ENQ_DIR)
	@mkdir -p $(FORMAL_ENQ_DIR)/rtl $(FORMAL_ENQ_DIR)/mutant/rtl
	@cp $(GRADE_SRC)/rtl/egs_enq.sv $(FORMAL_ENQ_DIR)/rtl/
	@cp $(GRADE_SRC)/rtl/egs_enq.sv $(FORMAL_ENQ_DIR)/mutant/rtl/
	@patch -s -p1 --no-backup-if-mismatch -d $(FORMAL_ENQ_DIR)/mutant < formal/enq_mutant20.patch \
		|| { echo "formal_enq: FAIL, formal/enq_mutant20.patch does not apply to $(GRADE_SRC)/rtl/egs_enq.sv"; exit 1; }
	@start=$$(date +%s); failed=""; \
	begin=$$(date +%s); \
	sby -f -d $(FORMAL_ENQ_DIR)/prove $(FORMAL_ENQ_SBY) prove > $(FORMAL_ENQ_DIR)/prove.log 2>&1; \
	proof=$$(sed -n 's/.*DONE (\([A-Z]*\), rc=[0-9]*).*/\1/p' $(FORMAL_ENQ_DIR)/prove.log | tail -n 1); \
	proof=$${proof:-NO RESULT}; \
	echo "proof on the grade's egs_enq: $$proof ($$(( $$(date +%s) - begin )) s)"; \
	[ "$$proof" = PASS ] || failed="the proof ended $$proof, see $(FORMAL_ENQ_DIR)/prove.log"; \
	begin=$$(date +%s); \
	sby -f -d $(FORMAL_ENQ_DIR)/m20 $(FORMAL_ENQ_SBY) m20 > $(FORMAL_ENQ_DIR)/m20.log 2>&1; \
	mutant=$$(sed -n 's/.*DONE (\([A-Z]*\), rc=[0-9]*).*/\1/p' $(FORMAL_ENQ_DIR)/m20.log | tail -n 1); \
	mutant=$${mutant:-NO RESULT}; \
	where=$$(sed -n 's/.*failed assertion .* at \(enq_props\.sv:[0-9]*\)[^ ]* step \([0-9]*\)$$/\1 at step \2/p' $(FORMAL_ENQ_DIR)/m20.log | head -n 1); \
	if [ "$$mutant" = FAIL ] && [ -s $(FORMAL_ENQ_DIR)/m20/engine_0/trace.vcd ]; then \
		echo "mutant 20: counterexample, $$where ($$(( $$(date +%s) - begin )) s)"; \
	else \
		echo "mutant 20: $$mutant, no counterexample ($$(( $$(date +%s) - begin )) s)"; \
		if [ "$$mutant" = PASS ]; then reason="the check passed the mutant"; \
		else reason="mutant 20 ended $$mutant without a counterexample, see $(FORMAL_ENQ_DIR)/m20.log"; fi; \
		failed="$${failed:+$$failed; }$$reason"; \
	fi; \
	seconds=$$(( $$(date +%s) - start )); \
	if [ -n "$$failed" ]; then echo "formal_enq: FAIL, $$failed ($$seconds s)"; exit 1; fi; \
	echo "formal_enq: PASS, proof on the grade's egs_enq and a counterexample for mutant 20 ($$seconds s)"

# GROUP STATE CHECK OF THE 1 GHZ GRADE
# The grade's egs_csr and egs_group_state are proved by k-induction in the
# harness of formal/group_state_props.sv, and a copy with mutant 95 of the
# grade's mutation check must give a counterexample.
FORMAL_GS_DIR := build/formal_group_state
FORMAL_GS_SBY := formal/group_state.sby
FORMAL_GS_UNITS := egs_csr.sv egs_group_state.sv

.PHONY: formal_group_state

formal_group_state: grade_src
	@rm -rf $(FORMAL_GS_DIR)
	@mkdir -p $(FORMAL_GS_DIR)/rtl $(FORMAL_GS_DIR)/mutant/rtl
	@for unit in $(FORMAL_GS_UNITS); do \
		cp $(GRADE_SRC)/rtl/$$unit $(FORMAL_GS_DIR)/rtl/; \
		cp $(GRADE_SRC)/rtl/$$unit $(FORMAL_GS_DIR)/mutant/rtl/; \
	done
	@patch -s -p1 --no-backup-if-mismatch -d $(FORMAL_GS_DIR)/mutant < formal/group_state_mutant95.patch \
		|| { echo "formal_group_state: FAIL, formal/group_state_mutant95.patch does not apply to $(GRADE_SRC)/rtl/egs_csr.sv"; exit 1; }
	@start=$$(date +%s); failed=""; \
	begin=$$(date +%s); \
	sby -f -d $(FORMAL_GS_DIR)/prove $(FORMAL_GS_SBY) prove > $(FORMAL_GS_DIR)/prove.log 2>&1; \
	proof=$$(sed -n 's/.*DONE (\([A-Z]*\), rc=[0-9]*).*/\1/p' $(FORMAL_GS_DIR)/prove.log | tail -n 1); \
	proof=$${proof:-NO RESULT}; \
	echo "proof on the grade's egs_csr and egs_group_state: $$proof ($$(( $$(date +%s) - begin )) s)"; \
	[ "$$proof" = PASS ] || failed="the proof ended $$proof, see $(FORMAL_GS_DIR)/prove.log"; \
	begin=$$(date +%s); \
	sby -f -d $(FORMAL_GS_DIR)/m95 $(FORMAL_GS_SBY) m95 > $(FORMAL_GS_DIR)/m95.log 2>&1; \
	mutant=$$(sed -n 's/.*DONE (\([A-Z]*\), rc=[0-9]*).*/\1/p' $(FORMAL_GS_DIR)/m95.log | tail -n 1); \
	mutant=$${mutant:-NO RESULT}; \
	where=$$(sed -n 's/.*failed assertion .* at \(group_state_props\.sv:[0-9]*\)[^ ]* step \([0-9]*\)$$/\1 at step \2/p' $(FORMAL_GS_DIR)/m95.log | head -n 1); \
	if [ "$$mutant" = FAIL ] && [ -s $(FORMAL_GS_DIR)/m95/engine_0/trace.vcd ]; then \
		echo "mutant 95: counterexample, $$where ($$(( $$(date +%s) - begin )) s)"; \
	else \
		echo "mutant 95: $$mutant, no counterexample ($$(( $$(date +%s) - begin )) s)"; \
		if [ "$$mutant" = PASS ]; then reason="the check passed the mutant"; \
		else reason="mutant 95 ended $$mutant without a counterexample, see $(FORMAL_GS_DIR)/m95.log"; fi; \
		failed="$${failed:+$$failed; }$$reason"; \
	fi; \
	seconds=$$(( $$(date +%s) - start )); \
	if [ -n "$$failed" ]; then echo "formal_group_state: FAIL, $$failed ($$seconds s)"; exit 1; fi; \
	echo "formal_group_state: PASS, proof on the grade's egs_csr and egs_group_state and a counterexample for mutant 95 ($$seconds s)"
