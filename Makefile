# ----------------------------------------------------------------------------
# Makefile  Build of goldcrest_dbe from RTL to placed layout
# ----------------------------------------------------------------------------

include tools/flow.mk

DESIGN        := goldcrest_dbe
NUM_CHANNELS  ?= 4
THREADS       ?= 4
RTL_FILES     ?= $(sort $(wildcard rtl/*_pkg.sv)) $(filter-out %_pkg.sv,$(sort $(wildcard rtl/*.sv)))
BUILD         := build/$(DESIGN)

# ----------------------------------------------------------------------------
# Kit
# ----------------------------------------------------------------------------

PLATFORM_DIR  := /opt/orfs/flow/platforms/ihp-sg13g2
SRAM_DIR      := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
MACROS        := RM_IHPSG13_2P_256x16_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
TECH_LEF      := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
CELL_LEF      := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
MACRO_LEFS    := $(foreach macro,$(MACROS),$(SRAM_DIR)/lef/$(macro).lef)
SLOW_LIBS     := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                 $(foreach macro,$(MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)

# The kit's dont-use list, less sg13g2_slgcp_1, which the clock gate wrapper
# instantiates.
DONT_USE      := sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2

export PLATFORM_DIR TECH_LEF CELL_LEF MACRO_LEFS SLOW_LIBS DONT_USE THREADS NUM_CHANNELS
export FLOW_DIR := flow
export SDC_FUNC := constraints/func.sdc

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

NETLIST       := $(BUILD)/synth/$(DESIGN).v
FLOORPLAN_DB  := $(BUILD)/floorplan/floorplan.odb
SCAN_DB       := $(BUILD)/floorplan/scan.odb
GRID_DB       := $(BUILD)/floorplan/grid.odb
GLOBAL_DB     := $(BUILD)/place/global.odb
STITCHED_DB   := $(BUILD)/place/stitched.odb
PLACED_DB     := $(BUILD)/place/placed.odb
PLACED_DEF    := $(BUILD)/place/placed.def
FLOW_SETTINGS := flow/settings.tcl flow/common.tcl

.PHONY: all synth floorplan place check-floorplan clean
.DELETE_ON_ERROR:

all: place

synth: $(NETLIST)
floorplan: $(GRID_DB)
place: $(PLACED_DEF)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

$(NETLIST): $(RTL_FILES) $(SDC_FUNC) tools/synth.tcl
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

$(PLACED_DB) $(PLACED_DEF) &: $(STITCHED_DB) flow/place_detail.tcl $(SDC_FUNC) $(FLOW_SETTINGS)
	IN_DB=$< OUT_DB=$(PLACED_DB) OUT_DEF=$(PLACED_DEF) REPORT_DIR=$(@D) \
	    $(call layout,flow/place_detail.tcl,$(@D)/place_detail.log)

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

check-floorplan: $(PLACED_DEF)
	python3 scripts/check_floorplan.py --def $(PLACED_DEF) --settings flow/settings.tcl \
	    --lef $(TECH_LEF) --lef $(CELL_LEF) $(foreach lef,$(MACRO_LEFS),--lef $(lef))

clean:
	rm -rf $(BUILD)
