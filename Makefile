# ----------------------------------------------------------------------------
# Makefile  Build of goldcrest_dbe from RTL to GDS
# ----------------------------------------------------------------------------

include tools/flow.mk

DESIGN          := goldcrest_dbe
NUM_CHANNELS    ?= 5
SYNTH_THREADS   ?= 4
LAYOUT_THREADS  ?= 8
RTL_FILES       ?= $(sort $(wildcard rtl/*_pkg.sv)) $(filter-out %_pkg.sv,$(sort $(wildcard rtl/*.sv)))
BUILD           := build/$(DESIGN)

# ----------------------------------------------------------------------------
# Kit
# ----------------------------------------------------------------------------

PDK_ROOT        ?= /opt/pdk
PLATFORM_DIR    := /opt/orfs/flow/platforms/ihp-sg13g2
SRAM_DIR        := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
CELL_DIR        := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell
MACROS          := RM_IHPSG13_2P_256x16_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
TECH_LEF        := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
CELL_LEF        := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
MACRO_LEFS      := $(foreach macro,$(MACROS),$(SRAM_DIR)/lef/$(macro).lef)
SLOW_LIBS       := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                   $(foreach macro,$(MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)
FAST_LIBS       := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                   $(foreach macro,$(MACROS),$(SRAM_DIR)/lib/$(macro)_fast_1p32V_m55C.lib)
TYPICAL_LIBS    := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                   $(foreach macro,$(MACROS),$(SRAM_DIR)/lib/$(macro)_typ_1p20V_25C.lib)
CELL_GDS        := $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds
MACRO_GDS       := $(foreach macro,$(MACROS),$(SRAM_DIR)/gds/$(macro).gds)
LAYER_MAP       := $(PLATFORM_DIR)/sg13g2.map

# The kit's dont-use list, less sg13g2_slgcp_1, which the clock gate wrapper
# instantiates.
DONT_USE        := sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2

export PDK_ROOT PLATFORM_DIR TECH_LEF CELL_LEF MACRO_LEFS SLOW_LIBS FAST_LIBS TYPICAL_LIBS DONT_USE NUM_CHANNELS
export FLOW_DIR  := flow
export SDC_FUNC  := constraints/func.sdc
export SDC_SHIFT := constraints/shift.sdc

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

PARAMETERS      := $(BUILD)/synth/parameters.txt
NETLIST         := $(BUILD)/synth/$(DESIGN).v
FLOORPLAN_DB    := $(BUILD)/floorplan/floorplan.odb
SCAN_DB         := $(BUILD)/floorplan/scan.odb
GRID_DB         := $(BUILD)/floorplan/grid.odb
GLOBAL_DB       := $(BUILD)/place/global.odb
STITCHED_DB     := $(BUILD)/place/stitched.odb
PLACED_DB       := $(BUILD)/place/placed.odb
PLACED_DEF      := $(BUILD)/place/placed.def
CTS_DB          := $(BUILD)/cts/cts.odb
GROUTE_DB       := $(BUILD)/route/global_route.odb
ROUTED_DB       := $(BUILD)/route/routed.odb
FINAL_DB        := $(BUILD)/final/$(DESIGN).odb
FINAL_DEF       := $(BUILD)/final/$(DESIGN).def
FINAL_NETLIST   := $(BUILD)/final/$(DESIGN).v
FINAL_SDC       := $(BUILD)/final/$(DESIGN).sdc
FINAL_SPEF      := $(BUILD)/final/$(DESIGN).spef
FINAL_GDS       := $(BUILD)/final/$(DESIGN).gds
PICTURE         := $(BUILD)/final/$(DESIGN).png
VIEW_LEF        := $(BUILD)/views/$(DESIGN).lef
VIEW_LIBS       := $(foreach corner,slow typical fast,$(BUILD)/views/$(DESIGN)_$(corner).lib)
FLOW_SETTINGS   := flow/settings.tcl flow/common.tcl

.PHONY: all synth floorplan place cts route final gds picture views lef liberty netlist sdc spef \
        check-floorplan clean FORCE
.DELETE_ON_ERROR:

all: gds

synth:     $(NETLIST)
floorplan: $(GRID_DB)
place:     $(PLACED_DEF)
cts:       $(CTS_DB)
route:     $(ROUTED_DB)
final:     $(FINAL_DEF)
gds:       $(FINAL_GDS)
picture:   $(PICTURE)
views:     lef liberty netlist sdc spef
lef:       $(VIEW_LEF)
liberty:   $(VIEW_LIBS)
netlist:   $(FINAL_NETLIST)
sdc:       $(FINAL_SDC)
spef:      $(FINAL_SPEF)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# The file changes only when a parameter does, so a new channel count
# resynthesizes and an unchanged one does not.
$(PARAMETERS): FORCE
	@mkdir -p $(@D)
	@echo "NUM_CHANNELS=$(NUM_CHANNELS)" | cmp -s - $@ || echo "NUM_CHANNELS=$(NUM_CHANNELS)" > $@

$(NETLIST): $(RTL_FILES) $(SDC_FUNC) tools/synth.tcl $(PARAMETERS)
	mkdir -p $(@D)
	RTL_FILES="$(RTL_FILES)" SDC=$(SDC_FUNC) OUT_DIR=$(@D) $(call synthesize,$(@D))

# ----------------------------------------------------------------------------
# Floorplan, scan flops and power grid
# ----------------------------------------------------------------------------

$(FLOORPLAN_DB): $(NETLIST) $(SDC_FUNC) flow/floorplan.tcl $(FLOW_SETTINGS)
	mkdir -p $(@D)
	NETLIST=$(NETLIST) OUT_DB=$@ $(call layout,flow/floorplan.tcl,$(@D)/floorplan.log)

$(SCAN_DB): $(FLOORPLAN_DB) flow/scan_swap.tcl $(FLOW_SETTINGS)
	IN_DB=$< OUT_DB=$@ $(call layout,flow/scan_swap.tcl,$(@D)/scan_swap.log)

$(GRID_DB): $(SCAN_DB) flow/grid.tcl $(FLOW_SETTINGS)
	IN_DB=$< OUT_DB=$@ $(call layout,flow/grid.tcl,$(@D)/grid.log)

# ----------------------------------------------------------------------------
# Placement and scan chains
# ----------------------------------------------------------------------------

$(GLOBAL_DB): $(GRID_DB) flow/place_global.tcl $(FLOW_SETTINGS)
	mkdir -p $(@D)
	IN_DB=$< OUT_DB=$@ $(call layout,flow/place_global.tcl,$(@D)/place_global.log)

$(STITCHED_DB): $(GLOBAL_DB) flow/scan_stitch.tcl $(FLOW_SETTINGS)
	IN_DB=$< OUT_DB=$@ REPORT_DIR=$(@D) $(call layout,flow/scan_stitch.tcl,$(@D)/scan_stitch.log)

# The chain report is written beside the stitched database.
$(BUILD)/place/scan_chains.rpt: $(STITCHED_DB) ;

$(PLACED_DB) $(PLACED_DEF) &: $(STITCHED_DB) flow/place_detail.tcl flow/reports.tcl $(SDC_FUNC) $(FLOW_SETTINGS)
	IN_DB=$< OUT_DB=$(PLACED_DB) OUT_DEF=$(PLACED_DEF) REPORT_DIR=$(@D) \
	    $(call layout,flow/place_detail.tcl,$(@D)/place_detail.log)

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------

# Clock arrivals of database $(1), parasitics $(2), mode $(3).
report_clocks = IN_DB=$(1) PARASITICS=$(2) MODE=$(3) REPORT_DIR=$(dir $(1)) \
    $(call layout,flow/report_clocks.tcl,$(dir $(1))report_clocks_$(3).log)

$(CTS_DB): $(PLACED_DB) flow/cts.tcl flow/report_clocks.tcl flow/reports.tcl $(SDC_FUNC) $(SDC_SHIFT) $(FLOW_SETTINGS)
	mkdir -p $(@D)
	IN_DB=$< OUT_DB=$@ REPORT_DIR=$(@D) $(call layout,flow/cts.tcl,$(@D)/cts.log)
	$(call report_clocks,$@,placement,func)
	$(call report_clocks,$@,placement,shift)

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

$(GROUTE_DB): $(CTS_DB) flow/global_route.tcl flow/report_clocks.tcl flow/reports.tcl $(SDC_FUNC) $(SDC_SHIFT) \
        $(FLOW_SETTINGS)
	mkdir -p $(@D)
	IN_DB=$< OUT_DB=$@ REPORT_DIR=$(@D) $(call layout,flow/global_route.tcl,$(@D)/global_route.log)
	$(call report_clocks,$@,global_routing,func)

$(ROUTED_DB): $(GROUTE_DB) flow/detail_route.tcl $(SDC_FUNC) $(SDC_SHIFT) $(FLOW_SETTINGS)
	IN_DB=$< OUT_DB=$@ REPORT_DIR=$(@D) $(call layout,flow/detail_route.tcl,$(@D)/detail_route.log)

# ----------------------------------------------------------------------------
# Final database, hand-off views and GDS
# ----------------------------------------------------------------------------

$(FINAL_DB) $(FINAL_DEF) $(FINAL_NETLIST) $(FINAL_SDC) $(FINAL_SPEF) &: $(ROUTED_DB) flow/final.tcl \
        flow/report_clocks.tcl flow/reports.tcl $(SDC_FUNC) $(SDC_SHIFT) $(FLOW_SETTINGS)
	mkdir -p $(@D)
	IN_DB=$< OUT_DB=$(FINAL_DB) OUT_DEF=$(FINAL_DEF) OUT_NETLIST=$(FINAL_NETLIST) OUT_SDC=$(FINAL_SDC) \
	    OUT_SPEF=$(FINAL_SPEF) REPORT_DIR=$(@D) $(call layout,flow/final.tcl,$(@D)/final.log)
	$(call report_clocks,$(FINAL_DB),extracted,func)
	$(call report_clocks,$(FINAL_DB),extracted,shift)

# Each corner's timing view comes from a session of its own, so that no
# other corner's delays leak into it.
$(VIEW_LEF): $(FINAL_DB) flow/views.tcl $(FLOW_SETTINGS)
	mkdir -p $(@D)
	IN_DB=$< VIEW=lef OUT=$@ $(call layout,flow/views.tcl,$(@D)/lef.log)

$(BUILD)/views/$(DESIGN)_%.lib: $(FINAL_DB) $(FINAL_SPEF) flow/views.tcl $(SDC_FUNC) $(FLOW_SETTINGS)
	mkdir -p $(@D)
	IN_DB=$< VIEW=liberty CORNER=$* SPEF=$(FINAL_SPEF) OUT=$@ $(call layout,flow/views.tcl,$(@D)/$*.log)

$(FINAL_GDS): $(FINAL_DEF) scripts/merge_gds.py
	klayout -b -zz -r scripts/merge_gds.py -rd def_file=$(FINAL_DEF) -rd output=$@ -rd layer_map=$(LAYER_MAP) \
	    -rd lefs="$(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS)" -rd gds="$(CELL_GDS) $(MACRO_GDS)" \
	    > $(@D)/merge_gds.log 2>&1 || { tail -20 $(@D)/merge_gds.log; exit 1; }
	tail -3 $(@D)/merge_gds.log

$(PICTURE): $(FINAL_DEF) scripts/picture.tcl
	QT_QPA_PLATFORM=offscreen DEF=$(FINAL_DEF) OUT_PNG=$@ openroad -exit -no_splash -no_init \
	    -threads $(LAYOUT_THREADS) scripts/picture.tcl > $(@D)/picture.log 2>&1 || { tail -20 $(@D)/picture.log; exit 1; }

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

check-floorplan: $(PLACED_DEF)
	python3 scripts/check_floorplan.py --def $(PLACED_DEF) --settings flow/settings.tcl --channels $(NUM_CHANNELS) \
	    --lef $(TECH_LEF) --lef $(CELL_LEF) $(foreach lef,$(MACRO_LEFS),--lef $(lef))

# ----------------------------------------------------------------------------
# Checks of the final layout
# ----------------------------------------------------------------------------

CHECK_DIR       := $(BUILD)/checks
CHECK_THREADS   ?= 4
LAYOUT_CHECK_INPUTS := $(FINAL_DEF) $(FINAL_SPEF) scripts/load_layout.tcl $(SDC_FUNC) $(SDC_SHIFT)

# Script $(1) in mode $(2) on the DEF $(3), with the log $(4) and its reports
# beside it. Each mode gets a session of its own, because the port delays
# against the mean clock arrival can be set for one mode only in a session.
layout_check = mkdir -p $(dir $(4)); MODE=$(2) DEF=$(3) SPEF=$(FINAL_SPEF) REPORT_DIR=$(dir $(4)) \
    THREADS=$(CHECK_THREADS) openroad -exit -no_splash -no_init -threads $(CHECK_THREADS) $(1) > $(4) 2>&1; \
    status=$$?; grep -v "^\[INFO" $(4); test $$status = 0

check-hold: $(LAYOUT_CHECK_INPUTS) scripts/check_hold.tcl
	failed=0; for mode in func shift; do \
	    $(call layout_check,scripts/check_hold.tcl,$$mode,$(FINAL_DEF),$(CHECK_DIR)/hold_$$mode.log) || failed=1; \
	done; test $$failed = 0

check-clocks: $(LAYOUT_CHECK_INPUTS) scripts/check_clocks.tcl
	failed=0; for mode in func shift; do \
	    $(call layout_check,scripts/check_clocks.tcl,$$mode,$(FINAL_DEF),$(CHECK_DIR)/clocks_$$mode.log) || failed=1; \
	done; test $$failed = 0

sram-slack: $(LAYOUT_CHECK_INPUTS) scripts/sram_slack.tcl
	$(call layout_check,scripts/sram_slack.tcl,func,$(FINAL_DEF),$(CHECK_DIR)/sram_slack.log)

# Fault cases, each of which its check must find
check-hold-fault: $(LAYOUT_CHECK_INPUTS) scripts/check_hold.tcl tests/cases/def_cell_swap.py
	mkdir -p $(CHECK_DIR)/faults
	python3 tests/cases/def_cell_swap.py hold-chain $(FINAL_DEF) $(CHECK_DIR)/faults/hold_chain.def
	! { $(call layout_check,scripts/check_hold.tcl,func,$(CHECK_DIR)/faults/hold_chain.def,$(CHECK_DIR)/faults/hold_chain.log); }
	grep -q "^hold slack func_typical: .*FAIL$$" $(CHECK_DIR)/faults/hold_chain.log \
	    || { echo "check-hold-fault: the stripped hold path was not found"; exit 1; }
	@echo "check-hold-fault: PASSED, the stripped hold path was found"

check-clocks-fault: $(LAYOUT_CHECK_INPUTS) scripts/check_clocks.tcl tests/cases/def_cell_swap.py
	mkdir -p $(CHECK_DIR)/faults
	python3 tests/cases/def_cell_swap.py clock-leaf $(FINAL_DEF) $(CHECK_DIR)/faults/clock_leaf.def
	! { $(call layout_check,scripts/check_clocks.tcl,func,$(CHECK_DIR)/faults/clock_leaf.def,$(CHECK_DIR)/faults/clock_leaf.log); }
	grep -q " all  *all .*FAIL$$" $(CHECK_DIR)/faults/clock_leaf.log \
	    || { echo "check-clocks-fault: the slow leaf buffer was not found"; exit 1; }
	@echo "check-clocks-fault: PASSED, the slow leaf buffer was found"

clean:
	rm -rf $(BUILD)

# ----------------------------------------------------------------------------
# Sign-off and continuous integration
# ----------------------------------------------------------------------------

SIGNOFF_CONFIG  := signoff/$(DESIGN).toml
SIGNOFF_OUT     := build/signoff
SIGNOFF_CORES   ?= 8

.PHONY: ci ci-model ci-function ci-early ci-layout signoff check-hold check-clocks sram-slack \
        check-hold-fault check-clocks-fault

# Each sign-off run gets its own folder, because a run empties its folder first.
ci: ci-model ci-function gds check-floorplan ci-early ci-layout equiv scan-sim four-state \
    check-hold check-clocks sram-slack

ci-model:
	python3 model/check.py --quick

ci-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) \
	    --out $(SIGNOFF_OUT)/function

ci-early: $(PLACED_DEF)
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/early

ci-layout: $(FINAL_GDS)
	signoff run $(SIGNOFF_CONFIG) --only constrained,sdc,exceptions,macros,grid,routing,slack \
	    -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/layout

signoff: gds views check-floorplan equiv scan-sim four-state check-hold check-clocks sram-slack
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/$(DESIGN)

# ----------------------------------------------------------------------------
# Equivalence and netlist simulation
# ----------------------------------------------------------------------------

CHECK_DB        := $(FINAL_DB)

include tools/check.mk
