# ----------------------------------------------------------------------------
# die.mk  Die-level timing of the modulator interface
# ----------------------------------------------------------------------------

# Needs BUILD, DESIGN, FINAL_NETLIST, FINAL_SPEF, SPEF_CORNERS, the corner
# libraries, DIE_DIR, SDC_DIE and the modulator views from the Makefile, so it
# is included after them.

DIE_THREADS     ?= 4

.PHONY: die-check die-check-fault

# Parasitics of corner $(1), its own SPEF once the flow writes one per corner
die_spef = $(if $(strip $(SPEF_CORNERS)),$(BUILD)/final/$(DESIGN)_$(1).spef,$(FINAL_SPEF))
DIE_SPEFS       := $(sort $(foreach corner,slow typical fast,$(call die_spef,$(corner))))

# Corner $(1) with the views of folder $(2), with the log $(3) and the path
# report beside it. Each corner gets a session of its own with its own
# libraries.
die_timing = mkdir -p $(dir $(3)); CORNER=$(1) VIEW_DIR=$(2) NETLIST=$(FINAL_NETLIST) SPEF=$(call die_spef,$(1)) \
    SDC_DIE=$(SDC_DIE) REPORT_DIR=$(dir $(3)) THREADS=$(DIE_THREADS) \
    laypnr -exit -no_splash -threads $(DIE_THREADS) -log $(3) scripts/die_timing.tcl > /dev/null; status=$$?; \
    echo "$(1): parasitics $(call die_spef,$(1))"; \
    grep -Ev "^\[INFO|^generated-by|^(read|wrote) .* generated-by" $(3); test $$status = 0

die-check: $(MODULATOR_VIEW_FILES) $(FINAL_NETLIST) $(DIE_SPEFS) $(SDC_DIE) scripts/die_timing.tcl
	failed=0; $(foreach corner,slow typical fast,{ $(call die_timing,$(corner),$(MODULATOR_VIEWS),$(strip \
	    $(DIE_DIR)/$(corner)/die_timing.log)); } || failed=1;) \
	test $$failed = 0 || { echo "die-check: FAILED"; exit 1; }
	@echo "die-check: PASSED at the slow, typical and fast corners"

# Views whose clock-to-output arcs are 0.3 ns later than the budget allows
die-check-fault: $(LATE_VIEW_FILES) $(FINAL_NETLIST) $(DIE_SPEFS) $(SDC_DIE) scripts/die_timing.tcl
	! { $(call die_timing,typical,$(LATE_VIEWS),$(DIE_DIR)/faults/late/die_timing.log); }
	grep -q "^typical  *modulator to block  *setup .*FAIL$$" $(DIE_DIR)/faults/late/die_timing.log \
	    || { echo "die-check-fault: the late clock-to-output arcs were not found"; exit 1; }
	@echo "die-check-fault: PASSED, the late clock-to-output arcs were found"
