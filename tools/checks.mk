# CHECKS BESIDE SIGN-OFF
SIM_TOOL ?= poppy
CHECKS_DIR ?= $(BUILD_DIR)/checks
CHECK_THREADS ?= 4
CHECK_TIMEOUT_S ?= 1800
ROUTED_NETLIST := $(BUILD_DIR)/finish/$(DESIGN_TOP).v
MACRO_MODELS = $(foreach macro,$(DESIGN_MACROS),macros/$(macro).v)

.PHONY: scan_check xcheck vt_check

# SCAN SHIFT
# The chains are traced in SCAN_TRACE_NETLIST and shifted in SCAN_NETLIST.
# Both are the routed netlist unless one is given, for example to shift a
# damaged copy against the chains of the good one.
SCAN_NETLIST ?= $(ROUTED_NETLIST)
SCAN_TRACE_NETLIST ?= $(SCAN_NETLIST)
SCAN_DIR ?= $(CHECKS_DIR)/scan

scan_check:
	@mkdir -p $(SCAN_DIR)
	@rm -f $(SCAN_DIR)/chains.svh $(SCAN_DIR)/cells.v $(SCAN_DIR)/sim.log
	@start=$$(date +%s); \
	result() { echo "scan_check: $$1 ($$(( $$(date +%s) - start )) s)"; }; \
	if ! python3 scripts/scan_chains.py $(SCAN_TRACE_NETLIST) --liberty $(LIBERTY_FILES) \
		--include $(SCAN_DIR)/chains.svh > $(SCAN_DIR)/chains.log 2>&1; then \
		grep -e '^  chain' -e 'scan flops' -e 'scan_chains:' $(SCAN_DIR)/chains.log | head -n 20; \
		result "FAIL, chains of $(SCAN_TRACE_NETLIST) do not trace, see $(SCAN_DIR)/chains.log"; exit 1; \
	fi; \
	if ! python3 scripts/cell_models.py --netlist $(SCAN_NETLIST) --liberty $(LIBERTY_FILES) \
		--skip $(DESIGN_MACROS) --output $(SCAN_DIR)/cells.v > $(SCAN_DIR)/cells.log 2>&1; then \
		head -n 20 $(SCAN_DIR)/cells.log; \
		result "FAIL, no cell models, see $(SCAN_DIR)/cells.log"; exit 1; \
	fi; \
	timeout $(CHECK_TIMEOUT_S) $(SIM_TOOL) sim --top scan_shift_tb --threads $(CHECK_THREADS) \
		--build-threads $(CHECK_THREADS) +incdir+$(SCAN_DIR) $(SCAN_DIR)/cells.v $(MACRO_MODELS) \
		$(SCAN_NETLIST) tests/scan/scan_shift_tb.sv > $(SCAN_DIR)/sim.log 2>&1; \
	status=$$?; \
	chains=$$(sed -n 's/^scan_chains: PASS, //p' $(SCAN_DIR)/chains.log); \
	if [ $$status -eq 0 ] && grep -q '^SCAN PASS' $(SCAN_DIR)/sim.log; then \
		result "PASS, $$chains, shift through $(SCAN_NETLIST)"; \
	else \
		grep -e '^chain.*wrong' -e 'SCAN FAIL' -e 'ERROR' $(SCAN_DIR)/sim.log | head -n 20; \
		result "FAIL, shift through $(SCAN_NETLIST) ended with status $$status, see $(SCAN_DIR)/sim.log"; exit 1; \
	fi

# X AFTER RESET
# The bench runs in four states from an unknown start with a monitor as a
# second top. XCHECK_PATCH names an RTL patch, which is applied to a copy of
# rtl/ first; XCHECK_LIST names a whole file list in place of the bench's.
XCHECK_TESTS ?= latency core_reset apb_reset
XCHECK_PATCH ?=
XCHECK_LIST ?=
XCHECK_ARGS ?=
XCHECK_DIR ?= $(CHECKS_DIR)/xcheck

xcheck:
	@rm -rf $(XCHECK_DIR)
	@mkdir -p $(XCHECK_DIR)
	@start=$$(date +%s); \
	result() { echo "xcheck: $$1 ($$(( $$(date +%s) - start )) s)"; }; \
	rtl_dir=rtl; \
	if [ -n "$(XCHECK_PATCH)" ]; then \
		mkdir -p $(XCHECK_DIR)/patched && cp -r rtl $(XCHECK_DIR)/patched/; \
		if ! patch -s -p1 -d $(XCHECK_DIR)/patched < "$(XCHECK_PATCH)"; then \
			result "FAIL, $(XCHECK_PATCH) does not apply"; exit 1; \
		fi; \
		rtl_dir=$(XCHECK_DIR)/patched/rtl; \
	fi; \
	if [ -n "$(XCHECK_LIST)" ]; then \
		cp $(XCHECK_LIST) $(XCHECK_DIR)/files.f; rtl_dir="the sources of $(XCHECK_LIST)"; \
	else \
		sed "s#^rtl/#$$rtl_dir/#" tb/nerja_egs_tb.f > $(XCHECK_DIR)/files.f; \
	fi; \
	failed=""; \
	for test in $(XCHECK_TESTS); do \
		log=$(XCHECK_DIR)/$$test.log; \
		timeout $(CHECK_TIMEOUT_S) $(SIM_TOOL) sim -f $(XCHECK_DIR)/files.f tests/xcheck/xcheck_monitor.sv \
			--top nerja_egs_tb --top xcheck_monitor --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) \
			+test=$$test $(XCHECK_ARGS) > $$log 2>&1; \
		status=$$?; \
		if [ $$status -ne 0 ] || ! grep -q '^XCHECK PASS' $$log || ! grep -q '^BENCH PASS' $$log; then \
			{ grep -m 3 '^XCHECK X' $$log; grep -m 1 -e 'BENCH FAIL' $$log; grep -m 1 'XCHECK FAIL' $$log; } | sed "s/^/$$test: /"; \
			failed="$$failed $$test"; \
		fi; \
	done; \
	if [ -n "$$failed" ]; then \
		result "FAIL, unknown control output or failed run in$$failed on $$rtl_dir, see $(XCHECK_DIR)"; exit 1; \
	fi; \
	samples=$$(cat $(XCHECK_DIR)/*.log | sed -n 's/^XCHECK PASS \([0-9]*\) samples.*/\1/p' | awk '{ total += $$1 } END { print total }'); \
	result "PASS, no unknown control output in $$samples samples of $(XCHECK_TESTS) on $$rtl_dir"

# SLVT SHARE
VT_NETLIST ?= $(ROUTED_NETLIST)
VT_LIMIT ?= 28

vt_check:
	@mkdir -p $(CHECKS_DIR)
	@python3 scripts/vt_share.py $(VT_NETLIST) --limit $(VT_LIMIT) $(foreach macro,$(DESIGN_MACROS),--macro $(macro)) \
		> $(CHECKS_DIR)/vt_share.log 2>&1; \
	status=$$?; \
	tail -n 1 $(CHECKS_DIR)/vt_share.log; \
	exit $$status
