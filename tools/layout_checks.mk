# ----------------------------------------------------------------------------
# layout_checks.mk  Own checks on the final layout database
# ----------------------------------------------------------------------------

# Needs FINAL_DB, FINAL_DEF, CHECK_DIR, CHECK_THREADS, CHECK_PARASITICS and
# LAYOUT_CHECK_INPUTS from the Makefile, so it is included after them.

.PHONY: check-hold check-clocks check-clocks-trial sram-slack check-hold-fault check-clocks-fault

# Script $(1) in mode $(2) on the final database, with the log $(3) and its
# reports beside it, after the swaps of file $(4), if one is given. Each mode
# gets a session of its own, because the port delays against the mean clock
# arrival can be set for one mode only in a session. STA-9719 (a cell in the
# libraries of several corners) is kept out of the console only, because each
# scene times with its own corner's libraries.
layout_check = mkdir -p $(dir $(3)); MODE=$(2) DB=$(or $(5),$(FINAL_DB)) $(or $(6),$(CHECK_PARASITICS)) CELL_SWAPS=$(4) \
    REPORT_DIR=$(dir $(3)) THREADS=$(CHECK_THREADS) laypnr -exit -no_splash -threads $(CHECK_THREADS) -log $(3) \
    $(1) > /dev/null; status=$$?; \
    grep -Ev "^\[INFO|^\[WARNING STA-9719|^generated-by|^(read|wrote) .* generated-by" $(3); test $$status = 0

check-hold: $(LAYOUT_CHECK_INPUTS) scripts/check_hold.tcl
	failed=0; for mode in func shift; do \
	    $(call layout_check,scripts/check_hold.tcl,$$mode,$(CHECK_DIR)/hold_$$mode.log) || failed=1; \
	done; test $$failed = 0

check-clocks: $(LAYOUT_CHECK_INPUTS) scripts/check_clocks.tcl
	failed=0; for mode in func shift; do \
	    $(call layout_check,scripts/check_clocks.tcl,$$mode,$(CHECK_DIR)/clocks_$$mode.log) || failed=1; \
	done; test $$failed = 0

# The clock trees of the placed database, with wires estimated from the
# placement, before the layout goes on to routing
check-clocks-trial: $(CTS_DB) scripts/load_layout.tcl scripts/check_clocks.tcl $(SDC_FUNC) $(SDC_SHIFT)
	failed=0; for mode in func shift; do \
	    $(call layout_check,scripts/check_clocks.tcl,$$mode,$(CHECK_DIR)/trial/clocks_$$mode.log,,$(CTS_DB),PARASITICS=placement) \
	        || failed=1; \
	done; test $$failed = 0

sram-slack: $(LAYOUT_CHECK_INPUTS) scripts/sram_slack.tcl
	$(call layout_check,scripts/sram_slack.tcl,func,$(CHECK_DIR)/sram_slack.log)

# ----------------------------------------------------------------------------
# Fault cases, each of which its check must find
# ----------------------------------------------------------------------------

# The cells to spoil are chosen from the final DEF, which holds the same
# instances as the database.
check-hold-fault: $(LAYOUT_CHECK_INPUTS) $(FINAL_DEF) scripts/check_hold.tcl tests/cases/def_cell_swap.py
	mkdir -p $(CHECK_DIR)/faults
	python3 tests/cases/def_cell_swap.py hold-chain $(FINAL_DEF) $(CHECK_DIR)/faults/hold_chain.swaps
	! { $(call layout_check,scripts/check_hold.tcl,func,$(CHECK_DIR)/faults/hold_chain.log,$(strip \
	    $(CHECK_DIR)/faults/hold_chain.swaps)); }
	grep -q "^hold slack func_typical: .*FAIL$$" $(CHECK_DIR)/faults/hold_chain.log \
	    || { echo "check-hold-fault: the stripped hold path was not found"; exit 1; }
	@echo "check-hold-fault: PASSED, the stripped hold path was found"

check-clocks-fault: $(LAYOUT_CHECK_INPUTS) $(FINAL_DEF) scripts/check_clocks.tcl tests/cases/def_cell_swap.py
	mkdir -p $(CHECK_DIR)/faults
	python3 tests/cases/def_cell_swap.py clock-leaf $(FINAL_DEF) $(CHECK_DIR)/faults/clock_leaf.swaps
	! { $(call layout_check,scripts/check_clocks.tcl,func,$(CHECK_DIR)/faults/clock_leaf.log,$(strip \
	    $(CHECK_DIR)/faults/clock_leaf.swaps)); }
	grep -q " all  *all .*FAIL$$" $(CHECK_DIR)/faults/clock_leaf.log \
	    || { echo "check-clocks-fault: the slow leaf buffer was not found"; exit 1; }
	@echo "check-clocks-fault: PASSED, the slow leaf buffer was found"
