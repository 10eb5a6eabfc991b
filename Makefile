# ----------------------------------------------------------------------------
# Makefile  Build of goldcrest_dbe from RTL to GDS
# ----------------------------------------------------------------------------

include tools/flow.mk

# CHANNELS=4 builds release 2.0, goldcrest_dbe4, the four-channel derivative
# of release 1.2 (section "Release 2.0" below). The cell takes its own name,
# and BASE_DESIGN names the five-channel block, whose releases it follows.
CHANNELS        ?=
BASE_DESIGN     := goldcrest_dbe
ifeq ($(CHANNELS),)
DESIGN          := $(BASE_DESIGN)
NUM_CHANNELS    ?= 5
else ifeq ($(CHANNELS),4)
DESIGN          := $(BASE_DESIGN)4
NUM_CHANNELS    := 4
else
$(error CHANNELS=$(CHANNELS): the only derivative has 4 channels)
endif
SYNTH_THREADS   ?= 4
LAYOUT_THREADS  ?= 8
RELEASE_RTL     := $(sort $(wildcard rtl/*_pkg.sv)) $(filter-out %_pkg.sv,$(sort $(wildcard rtl/*.sv)))

# ECO=eco1 builds release 1.1, the ECO on release 1.0's layout, in a folder
# of its own from patched copies of the RTL (section "Release 1.1" below).
# LP=1 builds release 1.2, a new layout of revision 0x02 with clock gating
# for power, from copies with the ECO's patches and its own (section
# "Release 1.2" below).
ECO             ?=
LP              ?=
ECO_NAME        := level_overload
ifneq ($(ECO),)
BUILD           := build/$(DESIGN)_$(ECO)
RTL_FILES       := $(addprefix $(BUILD)/src/,$(RELEASE_RTL))
else ifneq ($(LP),)
BUILD           := build/$(DESIGN)_lp
RTL_FILES       := $(addprefix $(BUILD)/src/,$(RELEASE_RTL))
else ifneq ($(CHANNELS),)
BUILD           := build/$(DESIGN)
RTL_FILES       := $(addprefix $(BUILD)/src/,$(RELEASE_RTL))
else
RTL_FILES       ?= $(RELEASE_RTL)
BUILD           := build/$(DESIGN)
endif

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

export PDK_ROOT PLATFORM_DIR TECH_LEF CELL_LEF MACRO_LEFS SLOW_LIBS FAST_LIBS TYPICAL_LIBS DONT_USE NUM_CHANNELS DESIGN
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
ROUTED_DEF      := $(BUILD)/route/routed.def
ROUTED_SPEF     := $(BUILD)/route/routed.spef
ECO_DB          := $(BUILD)/eco/eco.odb
ECO_DEF         := $(BUILD)/eco/eco.def
ECO_SPEF        := $(BUILD)/eco/eco.spef
FINAL_DB        := $(BUILD)/final/$(DESIGN).odb
FINAL_DEF       := $(BUILD)/final/$(DESIGN).def
FINAL_NETLIST   := $(BUILD)/final/$(DESIGN).v
FINAL_SDC       := $(BUILD)/final/$(DESIGN).sdc
FINAL_SPEF      := $(BUILD)/final/$(DESIGN).spef
FINAL_CORNER_SPEFS := $(foreach corner,slow typical fast,$(BUILD)/final/$(DESIGN)_$(corner).spef)
FINAL_GDS       := $(BUILD)/final/$(DESIGN).gds
PICTURE         := $(BUILD)/final/$(DESIGN).png
FINAL_SDC_SHIFT := $(BUILD)/final/$(DESIGN)_shift.sdc
VIEW_DIR        := $(BUILD)/views
VIEW_WORK       := $(BUILD)/views_work
VIEW_LEF        := $(VIEW_DIR)/$(DESIGN).lef
VIEW_LIBS       := $(foreach corner,slow typical fast,$(VIEW_DIR)/$(DESIGN)_$(corner).lib)
VIEW_GDS        := $(VIEW_DIR)/$(DESIGN).gds
VIEW_NETLIST    := $(VIEW_DIR)/$(DESIGN).v
VIEW_SDCS       := $(VIEW_DIR)/$(DESIGN)_func.sdc $(VIEW_DIR)/$(DESIGN)_shift.sdc
VIEW_PINS       := $(VIEW_DIR)/$(DESIGN)_pins.rst

# An ECO starts from release 1.0's final database, and its patch stage
# stands where detailed routing stands in the release.
ifneq ($(ECO),)
RELEASE_BUILD   := build/$(BASE_DESIGN)
RELEASE_NETLIST := $(RELEASE_BUILD)/synth/$(BASE_DESIGN).v
RELEASE_FINAL_DB := $(RELEASE_BUILD)/final/$(BASE_DESIGN).odb
PATCH_DIR       := $(BUILD)/patch
PATCH           := $(PATCH_DIR)/patch.tcl
PATCHED_DB      := $(PATCH_DIR)/patched.odb
PATCHED_DEF     := $(PATCH_DIR)/patched.def
PATCHED_SPEF    := $(PATCH_DIR)/patched.spef
NEW_CELLS       := $(PATCH_DIR)/new_cells.txt
ROUTED_DB       := $(PATCH_DIR)/timing/timed.odb
ROUTED_DEF      := $(PATCH_DIR)/timing/timed.def
ROUTED_SPEF     := $(PATCH_DIR)/timing/timed.spef
SCAN_REPORT     := $(PATCH_DIR)/scan_chains.rpt
endif

# Parasitics of each corner's timing view, the final stage's copy of the
# extraction with that corner's capacitance
VIEW_SPEF_slow    ?= $(BUILD)/final/$(DESIGN)_slow.spef
VIEW_SPEF_typical ?= $(BUILD)/final/$(DESIGN)_typical.spef
VIEW_SPEF_fast    ?= $(BUILD)/final/$(DESIGN)_fast.spef
VIEW_CORNER_SPEFS := $(sort $(VIEW_SPEF_slow) $(VIEW_SPEF_typical) $(VIEW_SPEF_fast))
VIEW_SPEFS      := $(addprefix $(VIEW_DIR)/,$(notdir $(VIEW_CORNER_SPEFS)))
FLOW_SETTINGS   := flow/settings.tcl flow/common.tcl

# Release 1.2's settings follow the release's and change only what they name,
# and so do release 2.0's.
ifneq ($(LP),)
export FLOW_SETTINGS_LP := flow/settings_lp.tcl
FLOW_SETTINGS   += $(FLOW_SETTINGS_LP)
endif
ifneq ($(CHANNELS),)
export FLOW_SETTINGS_DBE4 := flow/settings_dbe4.tcl
FLOW_SETTINGS   += $(FLOW_SETTINGS_DBE4)
endif

# Committed inputs count by their content. Each has a checksum file that is
# rewritten only when the checksum changes, and the stages depend on these
# files, so that a new date alone redoes nothing.
STAMP_DIR       := $(BUILD)/stamps
src              = $(patsubst %,$(STAMP_DIR)/%.sum,$(1))

$(STAMP_DIR)/%.sum: FORCE
	@mkdir -p $(@D)
	@sha256sum $* | cmp -s - $@ || sha256sum $* > $@

.PHONY: all synth floorplan place cts route eco eco-rerun eco-reports final gds picture views lef liberty netlist sdc spef \
        check-floorplan clean FORCE
.DELETE_ON_ERROR:

all: gds

synth:     $(NETLIST)
floorplan: $(GRID_DB)
place:     $(PLACED_DEF)
cts:       $(CTS_DB)
route:     $(ROUTED_DB)
eco:       $(ECO_DB)
final:     $(FINAL_DEF)
gds:       $(FINAL_GDS)
picture:   $(PICTURE)
views:     $(VIEW_GDS) $(VIEW_PINS) lef liberty netlist sdc spef
lef:       $(VIEW_LEF)
liberty:   $(VIEW_LIBS)
netlist:   $(VIEW_NETLIST)
sdc:       $(VIEW_SDCS)
spef:      $(VIEW_SPEFS)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# The file changes only when a parameter does, so a new channel count
# resynthesizes and an unchanged one does not.
$(PARAMETERS): FORCE
	@mkdir -p $(@D)
	@echo "NUM_CHANNELS=$(NUM_CHANNELS)" | cmp -s - $@ || echo "NUM_CHANNELS=$(NUM_CHANNELS)" > $@

$(NETLIST): $(call src,$(RTL_FILES)) $(call src,$(SDC_FUNC)) $(call src,tools/synth.tcl) $(PARAMETERS)
	mkdir -p $(@D)
	RTL_FILES="$(RTL_FILES)" SDC=$(SDC_FUNC) OUT_DIR=$(@D) $(call synthesize,$(@D))

# ----------------------------------------------------------------------------
# Floorplan, scan flops and power grid
# ----------------------------------------------------------------------------

$(FLOORPLAN_DB): $(NETLIST) $(call src,$(SDC_FUNC)) $(call src,flow/floorplan.tcl) $(call src,$(FLOW_SETTINGS))
	mkdir -p $(@D)
	NETLIST=$(NETLIST) OUT_DB=$@ $(call layout,flow/floorplan.tcl,$(@D)/floorplan.log)

$(SCAN_DB): $(FLOORPLAN_DB) $(call src,flow/scan_swap.tcl) $(call src,$(FLOW_SETTINGS))
	IN_DB=$< OUT_DB=$@ $(call layout,flow/scan_swap.tcl,$(@D)/scan_swap.log)

$(GRID_DB): $(SCAN_DB) $(call src,flow/grid.tcl) $(call src,$(FLOW_SETTINGS))
	IN_DB=$< OUT_DB=$@ $(call layout,flow/grid.tcl,$(@D)/grid.log)

# ----------------------------------------------------------------------------
# Placement and scan chains
# ----------------------------------------------------------------------------

$(GLOBAL_DB): $(GRID_DB) $(call src,flow/place_global.tcl) $(call src,$(FLOW_SETTINGS))
	mkdir -p $(@D)
	IN_DB=$< OUT_DB=$@ $(call layout,flow/place_global.tcl,$(@D)/place_global.log)

# Release 2.0 places its spare cells on the global placement, ahead of the
# chains, which leave them out.
ifneq ($(CHANNELS),)
SPARE_DB        := $(BUILD)/place/spares.odb
$(SPARE_DB): $(GLOBAL_DB) $(call src,flow/spares.tcl) $(call src,$(FLOW_SETTINGS))
	IN_DB=$< OUT_DB=$@ REPORT_DIR=$(@D) $(call layout,flow/spares.tcl,$(@D)/spares.log)
else
SPARE_DB        := $(GLOBAL_DB)
endif

$(STITCHED_DB): $(SPARE_DB) $(call src,flow/scan_stitch.tcl) $(call src,$(FLOW_SETTINGS))
	IN_DB=$< OUT_DB=$@ REPORT_DIR=$(@D) $(call layout,flow/scan_stitch.tcl,$(@D)/scan_stitch.log)

# The chain report is written beside the stitched database.
$(BUILD)/place/scan_chains.rpt: $(STITCHED_DB) ;

$(PLACED_DB) $(PLACED_DEF) &: $(STITCHED_DB) $(call src,flow/place_detail.tcl) $(call src,flow/reports.tcl) $(call src,$(SDC_FUNC)) $(call src,$(FLOW_SETTINGS))
	IN_DB=$< OUT_DB=$(PLACED_DB) OUT_DEF=$(PLACED_DEF) REPORT_DIR=$(@D) \
	    $(call layout,flow/place_detail.tcl,$(@D)/place_detail.log)

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------

# Clock arrivals of database $(1), parasitics $(2), mode $(3).
report_clocks = IN_DB=$(1) PARASITICS=$(2) MODE=$(3) SPEF=$(FINAL_SPEF) REPORT_DIR=$(dir $(1)) \
    $(call layout,flow/report_clocks.tcl,$(dir $(1))report_clocks_$(3).log)

$(CTS_DB): $(PLACED_DB) $(call src,flow/cts.tcl) $(call src,flow/report_clocks.tcl) $(call src,flow/reports.tcl) $(call src,$(SDC_FUNC)) $(call src,$(SDC_SHIFT)) $(call src,$(FLOW_SETTINGS))
	mkdir -p $(@D)
	IN_DB=$< OUT_DB=$@ REPORT_DIR=$(@D) $(call layout,flow/cts.tcl,$(@D)/cts.log)
	$(call report_clocks,$@,placement,func)
	$(call report_clocks,$@,placement,shift)

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

$(GROUTE_DB): $(CTS_DB) $(call src,flow/global_route.tcl) $(call src,flow/report_clocks.tcl) $(call src,flow/reports.tcl) $(call src,$(SDC_FUNC)) $(call src,$(SDC_SHIFT)) \
        $(call src,$(FLOW_SETTINGS))
	mkdir -p $(@D)
	IN_DB=$< OUT_DB=$@ REPORT_DIR=$(@D) $(call layout,flow/global_route.tcl,$(@D)/global_route.log)
	$(call report_clocks,$@,global_routing,func)

ifeq ($(ECO),)
$(ROUTED_DB) $(ROUTED_DEF) &: $(GROUTE_DB) $(call src,flow/detail_route.tcl) $(call src,$(SDC_FUNC)) $(call src,$(SDC_SHIFT)) $(call src,$(FLOW_SETTINGS))
	IN_DB=$< OUT_DB=$(ROUTED_DB) OUT_DEF=$(ROUTED_DEF) REPORT_DIR=$(@D) \
	    $(call layout,flow/detail_route.tcl,$(@D)/detail_route.log)
else

# The changed logic comes from the synthesis of the patched RTL: registers
# whose inputs differ in function from the release's netlist, with their
# cones.
PATCH_JOBS      ?= 4

$(PATCH) $(PATCH_DIR)/patch.rpt &: $(call src,$(RELEASE_NETLIST)) $(NETLIST) $(call src,scripts/eco_patch.py)
	mkdir -p $(@D)
	python3 scripts/eco_patch.py --old $(RELEASE_NETLIST) --new $(NETLIST) $(addprefix --liberty ,$(SLOW_LIBS)) \
	    --work $(PATCH_DIR)/equivalence --jobs $(PATCH_JOBS) --out $(PATCH) --report $(PATCH_DIR)/patch.rpt

# The patch is placed and routed on the release's layout with every other
# cell locked, and its logic is then repaired to its own setup margin with
# every cell and net of the release held.
$(PATCHED_DB) $(PATCHED_DEF) $(SCAN_REPORT) $(NEW_CELLS) &: $(call src,$(RELEASE_FINAL_DB)) $(PATCH) \
        $(call src,flow/eco_$(ECO_NAME).tcl) $(call src,$(SDC_FUNC)) $(call src,$(FLOW_SETTINGS))
	IN_DB=$(RELEASE_FINAL_DB) PATCH=$(PATCH) OUT_DB=$(PATCHED_DB) OUT_DEF=$(PATCHED_DEF) REPORT_DIR=$(@D) \
	    $(call layout,flow/eco_$(ECO_NAME).tcl,$(@D)/patch.log)

$(PATCHED_SPEF): $(PATCHED_DEF) $(call src,flow/extract.tcl)
	$(call extract,$<,$@,$(@D)/extract_patched.log)

# Repair sees the wires of the nets that it changes only as estimates, so
# each further round on the extraction of the one before closes what they hid.
TIMING_INPUTS_ECO := $(NEW_CELLS) $(call src,flow/eco_$(ECO_NAME)_timing.tcl) $(call src,$(SDC_FUNC)) \
    $(call src,$(SDC_SHIFT)) $(call src,$(FLOW_SETTINGS))
FIRST_DB        := $(PATCH_DIR)/timing_first/timed.odb
FIRST_DEF       := $(PATCH_DIR)/timing_first/timed.def
FIRST_SPEF      := $(PATCH_DIR)/timing_first/timed.spef
repair_patch     = mkdir -p $(dir $(3)); IN_DB=$(1) IN_SPEF=$(2) NEW_CELLS=$(NEW_CELLS) OUT_DB=$(3) OUT_DEF=$(4) \
    REPORT_DIR=$(dir $(3)) $(call layout,flow/eco_$(ECO_NAME)_timing.tcl,$(dir $(3))timing.log)

$(FIRST_DB) $(FIRST_DEF) &: $(PATCHED_DB) $(PATCHED_SPEF) $(TIMING_INPUTS_ECO)
	$(call repair_patch,$(PATCHED_DB),$(PATCHED_SPEF),$(FIRST_DB),$(FIRST_DEF))

$(FIRST_SPEF): $(FIRST_DEF) $(call src,flow/extract.tcl)
	$(call extract,$<,$@,$(@D)/extract.log)

SECOND_DB       := $(PATCH_DIR)/timing_second/timed.odb
SECOND_DEF      := $(PATCH_DIR)/timing_second/timed.def
SECOND_SPEF     := $(PATCH_DIR)/timing_second/timed.spef

$(SECOND_DB) $(SECOND_DEF) &: $(FIRST_DB) $(FIRST_SPEF) $(TIMING_INPUTS_ECO)
	$(call repair_patch,$(FIRST_DB),$(FIRST_SPEF),$(SECOND_DB),$(SECOND_DEF))

$(SECOND_SPEF): $(SECOND_DEF) $(call src,flow/extract.tcl)
	$(call extract,$<,$@,$(@D)/extract.log)

$(ROUTED_DB) $(ROUTED_DEF) &: $(SECOND_DB) $(SECOND_SPEF) $(TIMING_INPUTS_ECO)
	$(call repair_patch,$(SECOND_DB),$(SECOND_SPEF),$(ROUTED_DB),$(ROUTED_DEF))
endif

# ----------------------------------------------------------------------------
# Extraction and ECO
# ----------------------------------------------------------------------------

# Extraction of DEF $(1) into SPEF $(2), with the log $(3). It runs in
# OpenROAD with the sign-off's rules and the technology LEF's cut
# resistances, so that the ECO and the reports see the sign-off's wires.
extract = THREADS=$(LAYOUT_THREADS) IN_DEF=$(1) OUT_SPEF=$(2) openroad -exit -no_splash -no_init \
    -threads $(LAYOUT_THREADS) flow/extract.tcl > $(3) 2>&1 || { tail -20 $(3); exit 1; }

$(ROUTED_SPEF): $(ROUTED_DEF) $(call src,flow/extract.tcl)
	$(call extract,$<,$@,$(@D)/extract_routed.log)

$(ECO_DB) $(ECO_DEF) &: $(ROUTED_DB) $(ROUTED_SPEF) $(call src,flow/eco.tcl) $(call src,flow/reports.tcl) $(call src,$(SDC_FUNC)) $(call src,$(SDC_SHIFT)) \
        $(call src,$(FLOW_SETTINGS))
	mkdir -p $(@D)
	IN_DB=$(ROUTED_DB) IN_SPEF=$(ROUTED_SPEF) OUT_DB=$(ECO_DB) OUT_DEF=$(ECO_DEF) REPORT_DIR=$(@D) \
	    $(call layout,flow/eco.tcl,$(@D)/eco.log)

$(ECO_SPEF): $(ECO_DEF) $(call src,flow/extract.tcl)
	$(call extract,$<,$@,$(@D)/extract.log)

# Violations before and after the ECO, one session a mode, each in a folder
# of its own, such as eco/before/func/timing_func.rpt
ECO_REPORTS     := $(foreach when,before after,$(foreach mode,func shift,$(BUILD)/eco/$(when)/$(mode)/timing_$(mode).rpt))
report_timing = mkdir -p $(dir $(4)); IN_DB=$(1) SPEF=$(2) MODE=$(3) NAME=timing REPORT_DIR=$(dir $(4)) \
    $(call layout,flow/report_timing.tcl,$(dir $(4))timing_$(3).log)
TIMING_INPUTS   := flow/report_timing.tcl flow/reports.tcl $(SDC_FUNC) $(SDC_SHIFT) $(FLOW_SETTINGS)

$(BUILD)/eco/before/%.rpt: $(ROUTED_DB) $(ROUTED_SPEF) $(call src,$(TIMING_INPUTS))
	$(call report_timing,$(ROUTED_DB),$(ROUTED_SPEF),$(*D),$@)

$(BUILD)/eco/after/%.rpt: $(ECO_DB) $(ECO_SPEF) $(call src,$(TIMING_INPUTS))
	$(call report_timing,$(ECO_DB),$(ECO_SPEF),$(*D),$@)

eco-reports: $(ECO_REPORTS)
	@for report in $(ECO_REPORTS); do echo "== $$report"; cat $$report; done

# The ECO run again on its own result must find nothing to change.
eco-rerun: $(ECO_DB) $(ECO_SPEF)
	mkdir -p $(BUILD)/eco/rerun
	for corner in "" _slow _typical _fast; do cp $(BUILD)/eco/eco$$corner.spef $(BUILD)/eco/rerun/eco$$corner.spef; done
	IN_DB=$(ECO_DB) IN_SPEF=$(BUILD)/eco/rerun/eco.spef OUT_DB=$(BUILD)/eco/rerun/eco.odb \
	    OUT_DEF=$(BUILD)/eco/rerun/eco.def REPORT_DIR=$(BUILD)/eco/rerun \
	    $(call layout,flow/eco.tcl,$(BUILD)/eco/rerun/eco.log)
	grep -q "^eco: 0 cells changed, 0 nets to route" $(BUILD)/eco/rerun/eco.log \
	    || { grep "^eco:" $(BUILD)/eco/rerun/eco.log; echo "eco-rerun: the ECO changed a clean database"; exit 1; }
	@echo "eco-rerun: PASSED, nothing to change on the ECO's own result"

# ----------------------------------------------------------------------------
# Final database, hand-off views and GDS
# ----------------------------------------------------------------------------

$(FINAL_DB) $(FINAL_DEF) $(FINAL_NETLIST) $(FINAL_SDC) $(FINAL_SPEF) $(FINAL_CORNER_SPEFS) &: $(ECO_DB) $(ECO_SPEF) $(call src,flow/final.tcl) \
        $(call src,flow/report_clocks.tcl) $(call src,flow/reports.tcl) $(call src,$(SDC_FUNC)) $(call src,$(SDC_SHIFT)) $(call src,$(FLOW_SETTINGS))
	mkdir -p $(@D)
	for corner in "" _slow _typical _fast; do \
	    cp $(BUILD)/eco/eco$$corner.spef $(BUILD)/final/$(DESIGN)$$corner.spef; \
	done
	IN_DB=$(ECO_DB) OUT_DB=$(FINAL_DB) OUT_DEF=$(FINAL_DEF) OUT_NETLIST=$(FINAL_NETLIST) OUT_SDC=$(FINAL_SDC) \
	    OUT_SPEF=$(FINAL_SPEF) REPORT_DIR=$(@D) $(call layout,flow/final.tcl,$(@D)/final.log)
	$(call report_clocks,$(FINAL_DB),extracted,func)
	$(call report_clocks,$(FINAL_DB),extracted,shift)

# The shift-mode SDC is written beside the functional one.
$(FINAL_SDC_SHIFT): $(FINAL_SDC) ;

$(VIEW_LEF): $(FINAL_DB) flow/views.tcl $(FLOW_SETTINGS)
	mkdir -p $(@D) $(VIEW_WORK)
	IN_DB=$< VIEW=lef OUT=$@ $(call layout,flow/views.tcl,$(VIEW_WORK)/lef.log)

# A timing model counts a port's driving cell into its arcs, so the views
# are written from a copy of the functional constraints without them.
$(VIEW_WORK)/timing_model.sdc: $(SDC_FUNC)
	mkdir -p $(@D)
	sed '/^[[:space:]]*set_driving_cell/d' $< > $@

# Each corner's timing view comes from a session of its own, so that no
# other corner's delays leak into it.
$(VIEW_DIR)/$(DESIGN)_%.lib: $(FINAL_DB) $(VIEW_CORNER_SPEFS) $(VIEW_WORK)/timing_model.sdc flow/views.tcl $(FLOW_SETTINGS)
	mkdir -p $(@D)
	IN_DB=$< VIEW=liberty CORNER=$* SPEF=$(VIEW_SPEF_$*) SDC_FUNC=$(VIEW_WORK)/timing_model.sdc OUT=$@ \
	    $(call layout,flow/views.tcl,$(VIEW_WORK)/$*.log)

$(VIEW_GDS): $(FINAL_GDS)
	mkdir -p $(@D)
	cp $< $@

$(VIEW_NETLIST): $(FINAL_NETLIST)
	mkdir -p $(@D)
	cp $< $@

$(VIEW_DIR)/%.spef: $(BUILD)/final/%.spef
	mkdir -p $(@D)
	cp $< $@

$(VIEW_DIR)/$(DESIGN)_func.sdc: $(FINAL_SDC)
	mkdir -p $(@D)
	cp $< $@

$(VIEW_DIR)/$(DESIGN)_shift.sdc: $(FINAL_SDC_SHIFT)
	mkdir -p $(@D)
	cp $< $@

$(VIEW_PINS): $(FINAL_DEF) scripts/pin_table.py
	mkdir -p $(@D)
	python3 scripts/pin_table.py $< --channels $(NUM_CHANNELS) --split mod_code1 mod_code2 mod_dither mod_level --out $@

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

# An ECO has no placement stage of its own, so its final DEF is checked.
FLOORPLAN_DEF   := $(if $(ECO),$(FINAL_DEF),$(PLACED_DEF))

# Floorplan and scan check of $(1), with a release's own settings after the
# common ones, as the flow reads them
check_floorplan = python3 scripts/check_floorplan.py --def $(1) --settings flow/settings.tcl \
    $(addprefix --settings ,$(FLOW_SETTINGS_DBE4)) --channels $(NUM_CHANNELS) \
    --lef $(TECH_LEF) --lef $(CELL_LEF) $(foreach lef,$(MACRO_LEFS),--lef $(lef))

check-floorplan: $(FLOORPLAN_DEF)
	$(call check_floorplan,$(FLOORPLAN_DEF))

# Fault cases of the four-channel arrangement, each of which the check must
# find: the FIFO low half 10 um off the east edge, the capture SRAMs of
# channels 0 and 1 swapped, and a spare flop renamed, which stands for a scan
# flop that no chain holds.
FLOORPLAN_FAULTS := $(BUILD)/checks/faults/floorplan

.PHONY: check-floorplan-fault

check-floorplan-fault: $(FLOORPLAN_DEF) scripts/check_floorplan.py tests/cases/floorplan_dbe4_faults.py
	test "$(NUM_CHANNELS)" = 4 || { echo "check-floorplan-fault: the four-channel cases need CHANNELS=4"; exit 1; }
	mkdir -p $(FLOORPLAN_FAULTS)
	python3 tests/cases/floorplan_dbe4_faults.py fifo-off-edge $(FLOORPLAN_DEF) $(FLOORPLAN_FAULTS)/fifo_off_edge.def
	! $(call check_floorplan,$(FLOORPLAN_FAULTS)/fifo_off_edge.def) > $(FLOORPLAN_FAULTS)/fifo_off_edge.out
	grep -q "^MISS  FIFO halves .*FIFO low half .* not flush with the east edge" $(FLOORPLAN_FAULTS)/fifo_off_edge.out \
	    || { echo "check-floorplan-fault: the FIFO half off the east edge was not found"; exit 1; }
	python3 tests/cases/floorplan_dbe4_faults.py capture-swap $(FLOORPLAN_DEF) $(FLOORPLAN_FAULTS)/capture_swap.def
	! $(call check_floorplan,$(FLOORPLAN_FAULTS)/capture_swap.def) > $(FLOORPLAN_FAULTS)/capture_swap.out
	grep -q "^MISS  capture rows .*north row holds captures \[1, 0\], expected \[0, 1\]" $(FLOORPLAN_FAULTS)/capture_swap.out \
	    || { echo "check-floorplan-fault: the swapped capture SRAMs were not found"; exit 1; }
	python3 tests/cases/floorplan_dbe4_faults.py spare-renamed $(FLOORPLAN_DEF) $(FLOORPLAN_FAULTS)/spare_renamed.def
	! $(call check_floorplan,$(FLOORPLAN_FAULTS)/spare_renamed.def) > $(FLOORPLAN_FAULTS)/spare_renamed.out
	grep -q "^MISS  scan chains .*scan flops in no chain: held_" $(FLOORPLAN_FAULTS)/spare_renamed.out \
	    || { echo "check-floorplan-fault: the scan flop outside the chains was not found"; exit 1; }
	@echo "check-floorplan-fault: PASSED, the FIFO half off the edge, the swapped captures and the unchained flop were found"

# ----------------------------------------------------------------------------
# Checks of the final layout
# ----------------------------------------------------------------------------

CHECK_DIR       := $(BUILD)/checks
CHECK_THREADS   ?= 4

# Every corner reads the final SPEF. Once the flow writes one SPEF per corner,
# SPEF_CORNERS = slow typical fast has each corner read its own, and the
# checks refuse the single file while those lie beside it.
SPEF_CORNERS    ?= slow typical fast
ifeq ($(SPEF_CORNERS),)
CHECK_SPEFS     := $(FINAL_SPEF)
CHECK_PARASITICS := SPEF=$(FINAL_SPEF)
else
CHECK_SPEFS     := $(foreach corner,$(SPEF_CORNERS),$(BUILD)/final/$(DESIGN)_$(corner).spef)
CHECK_PARASITICS := $(foreach corner,$(SPEF_CORNERS),SPEF_$(corner)=$(BUILD)/final/$(DESIGN)_$(corner).spef)
endif
LAYOUT_CHECK_INPUTS := $(FINAL_DB) $(CHECK_SPEFS) scripts/load_layout.tcl $(SDC_FUNC) $(SDC_SHIFT)

include tools/layout_checks.mk

# ----------------------------------------------------------------------------
# Checks of the hand-off views
# ----------------------------------------------------------------------------

VIEW_CHECKS     := $(BUILD)/checks/views
VIEW_TOLERANCE  ?= 0.020
SIGNOFF_TIMING  ?= $(SIGNOFF_OUT)/$(DESIGN)/timing
SIGNOFF_CORNER_slow    := slow_1p08V_125C
SIGNOFF_CORNER_typical := typ_1p20V_25C
SIGNOFF_CORNER_fast    := fast_1p32V_m40C
CORNER_LIBS_slow       := $(SLOW_LIBS)
CORNER_LIBS_typical    := $(TYPICAL_LIBS)
CORNER_LIBS_fast       := $(FAST_LIBS)

.PHONY: check-views check-views-lef check-views-liberty check-views-sdc check-views-fault

check-views check-views-%: LAYOUT_THREADS = $(CHECK_THREADS)

check-views: check-views-lef check-views-liberty check-views-sdc

# Abstract $(1) as the layout tool reads it, dumped to $(2) and held to the
# final DEF.
check_lef = VIEW_LEF=$(1) OUT=$(2) $(call layout,scripts/check_views_lef.tcl,$(2:.txt=.log)) && \
    python3 scripts/check_views_lef.py $(2) $(FINAL_DEF)

# Liberty view $(2) of corner $(1) around a top of its own, against the
# constraints $(3) and sign-off's port slacks, with the log $(4).
check_liberty = test -f $(SIGNOFF_TIMING)/func/$(SIGNOFF_CORNER_$(1))/sta.tsv \
    || { echo "$(SIGNOFF_TIMING): no sign-off timing at the $(1) corner"; exit 1; }; \
    mkdir -p $(dir $(4)); \
    ( CORNER=$(1) LIBERTY=$(2) CONSTRAINTS=$(3) CELL_LIBS="$(CORNER_LIBS_$(1))" VIEW_LEF=$(VIEW_LEF) \
    TOLERANCE=$(VIEW_TOLERANCE) REPORT=$(4:.log=.rpt) SIGNOFF_PATHS=$(SIGNOFF_TIMING)/func/$(SIGNOFF_CORNER_$(1))/sta.tsv \
    $(call layout,scripts/check_views_liberty.tcl,$(4)) > /dev/null ); status=$$?; \
    sed -n '/^applied/,$$p' $(4); test $$status = 0

# SDC $(1) read on the hand-off netlist, with the log $(2).
check_sdc = mkdir -p $(dir $(2)); \
    ( SDC=$(1) NETLIST=$(VIEW_NETLIST) CELL_LIBS="$(SLOW_LIBS)" \
    $(call layout,scripts/check_views_sdc.tcl,$(2)) > /dev/null ); status=$$?; \
    sed -n '/^sdc /,$$p' $(2); test $$status = 0

check-views-lef: $(VIEW_LEF) $(FINAL_DEF) scripts/check_views_lef.tcl scripts/check_views_lef.py scripts/pin_table.py
	mkdir -p $(VIEW_CHECKS)
	$(call check_lef,$(VIEW_LEF),$(VIEW_CHECKS)/abstract.txt)

check-views-liberty: $(VIEW_LIBS) $(VIEW_LEF) $(VIEW_DIR)/$(DESIGN)_func.sdc scripts/check_views_liberty.tcl
	failed=0; $(foreach corner,slow typical fast,{ $(call check_liberty,$(corner),$(strip \
	    $(VIEW_DIR)/$(DESIGN)_$(corner).lib),$(VIEW_DIR)/$(DESIGN)_func.sdc,$(VIEW_CHECKS)/liberty_$(corner).log); } \
	    || failed=1;) test $$failed = 0

check-views-sdc: $(VIEW_SDCS) $(VIEW_NETLIST) scripts/check_views_sdc.tcl
	failed=0; $(foreach sdc,$(VIEW_SDCS),{ $(call check_sdc,$(sdc),$(VIEW_CHECKS)/$(notdir $(sdc:.sdc=.log))); } \
	    || failed=1;) test $$failed = 0

# Fault cases, each of which its check must find: a pin moved by 10 um, an
# SDC that names a pin missing from the netlist, the project's own SDC with
# its helper, and the fast corner's view checked at the slow corner.
check-views-fault: $(VIEW_LEF) $(VIEW_LIBS) $(VIEW_SDCS) $(VIEW_NETLIST) $(FINAL_DEF) $(SDC_FUNC) \
        scripts/check_views_lef.tcl scripts/check_views_lef.py scripts/check_views_liberty.tcl scripts/check_views_sdc.tcl
	mkdir -p $(VIEW_CHECKS)/faults
	awk '/^  PIN clk_mod$$/ { pin = 1 } pin && $$1 == "RECT" && !moved { $$3 += 10; $$5 += 10; moved = 1 } { print }' \
	    $(VIEW_LEF) > $(VIEW_CHECKS)/faults/moved_pin.lef
	! ( $(call check_lef,$(VIEW_CHECKS)/faults/moved_pin.lef,$(VIEW_CHECKS)/faults/moved_pin.txt) ) \
	    > $(VIEW_CHECKS)/faults/moved_pin.out
	grep -q "pin clk_mod has other shapes" $(VIEW_CHECKS)/faults/moved_pin.out \
	    || { echo "check-views-fault: the moved pin was not found"; exit 1; }
	sed '0,/get_pins {/s//get_pins {missing_/' $(VIEW_DIR)/$(DESIGN)_func.sdc > $(VIEW_CHECKS)/faults/missing_pin.sdc
	! { $(call check_sdc,$(VIEW_CHECKS)/faults/missing_pin.sdc,$(VIEW_CHECKS)/faults/missing_pin.log); }
	grep -q "matches nothing: get_pins" $(VIEW_CHECKS)/faults/missing_pin.log \
	    || { echo "check-views-fault: the missing pin was not found"; exit 1; }
	! { $(call check_sdc,$(SDC_FUNC),$(VIEW_CHECKS)/faults/helper.log); }
	grep -q "sources a script" $(VIEW_CHECKS)/faults/helper.log \
	    || { echo "check-views-fault: the helper was not found"; exit 1; }
	! { $(call check_liberty,slow,$(VIEW_DIR)/$(DESIGN)_fast.lib,$(VIEW_DIR)/$(DESIGN)_func.sdc,$(strip \
	    $(VIEW_CHECKS)/faults/fast_at_slow.log)); }
	grep -q "beyond $(VIEW_TOLERANCE) ns, FAILED" $(VIEW_CHECKS)/faults/fast_at_slow.log \
	    || { echo "check-views-fault: the wrong corner's view was not found"; exit 1; }
	@echo "check-views-fault: PASSED, the moved pin, the missing pin, the helper and the wrong corner were found"

# ----------------------------------------------------------------------------
# Modulator views and die-level timing
# ----------------------------------------------------------------------------

DIE_DIR         := $(if $(ECO)$(LP)$(CHANNELS),$(BUILD)/die,build/die)
SDC_DIE         := constraints/die.sdc
MODULATOR_VIEWS := $(DIE_DIR)/views
LATE_VIEWS      := $(DIE_DIR)/faults/late_views
view_files       = $(foreach corner,slow typical fast,$(foreach side,max min,$(1)/smash_modulator_$(corner)_$(side).lib)) \
    $(1)/die_top.v $(1)/die_settings.tcl
MODULATOR_VIEW_FILES := $(call view_files,$(MODULATOR_VIEWS))
LATE_VIEW_FILES := $(call view_files,$(LATE_VIEWS))

.PHONY: modulator-views

modulator-views: $(MODULATOR_VIEW_FILES)

$(MODULATOR_VIEW_FILES) &: scripts/modulator_views.py
	python3 scripts/modulator_views.py --out $(MODULATOR_VIEWS) --block $(DESIGN) --channels $(NUM_CHANNELS)

$(LATE_VIEW_FILES) &: scripts/modulator_views.py
	python3 scripts/modulator_views.py --out $(LATE_VIEWS) --late 0.3 --block $(DESIGN) --channels $(NUM_CHANNELS)

include tools/die.mk

clean:
	rm -rf $(BUILD)

# ----------------------------------------------------------------------------
# Sign-off and continuous integration
# ----------------------------------------------------------------------------

SIGNOFF_NAME    := $(DESIGN)$(if $(ECO),_$(ECO))$(if $(LP),_lp)
SIGNOFF_CONFIG  := signoff/$(SIGNOFF_NAME).toml
SIGNOFF_OUT     := build/signoff
SIGNOFF_CORES   ?= 8
# --release or --record, never both: the sign-off writes the record in a run
# of its own, and a release run compares its figures with that record.
SIGNOFF_FLAGS   ?=
ECO_SIGNOFF_FLAGS ?= $(SIGNOFF_FLAGS)
LP_SIGNOFF_FLAGS ?= $(SIGNOFF_FLAGS)
DBE4_SIGNOFF_FLAGS ?= $(SIGNOFF_FLAGS)
signoff_run      = signoff run $(SIGNOFF_CONFIG) -D build=$(BUILD) -j $(SIGNOFF_CORES)

.PHONY: signoff ci ci-steps ci-eco1 ci-eco1-equiv ci-eco1-signoff ci-model ci-function ci-place ci-floorplan ci-early ci-flow ci-layout ci-eco \
        ci-netlist ci-equiv ci-simulation ci-checks ci-faults ci-views ci-die

# The whole sign-off, after every result and own check that it does not
# make itself. The view checks compare with its port slacks, so they follow.
# Release 1.0 first, then the ECO of release 1.1 on its layout, so that
# make signoff passes only if both pass.
# Release 1.0 first, then the ECO of release 1.1 on its layout, then the new
# layout of release 1.2, so that make signoff passes only if all three pass.
# Each has a target of its own, which builds what it needs.
.PHONY: signoff-release signoff-1.0 signoff-1.1 signoff-1.2

signoff-release: gds eco-reports eco-rerun views check-floorplan equiv scan-sim four-state check-hold check-clocks \
         sram-slack die-check die-check-fault $(if $(LP),equiv-lp) $(if $(CHANNELS),check-floorplan-fault) \
         $(if $(LP)$(CHANNELS),check-reset-crossing check-reset-crossing-fault)
	$(signoff_run) --out $(SIGNOFF_OUT)/$(SIGNOFF_NAME) $(SIGNOFF_FLAGS)
	$(MAKE) check-views SIGNOFF_TIMING=$(SIGNOFF_OUT)/$(SIGNOFF_NAME)/timing
	$(if $(ECO),$(MAKE) port-slack port-slack-fault)

# The releases run side by side where they can. Releases 1.0, 1.2 and 2.0
# are laid out at once. Then releases 1.0 and 2.0 are signed off beside the
# layout of release 1.1, which starts from release 1.0's final database, and
# then releases 1.1 and 1.2, release 1.1's with its port slacks against
# release 1.0, and last release 1.2's port change against release 1.1. A sign-off
# takes 9 to 13 GB, and three side by side ran out of the machine's 47 GB,
# so no more than two run at once. Release 1.1's patched sources are made
# first, because release 1.2's proof reads them too. The final DEFs of the
# three five-channel releases are then compared with the baseline. Each
# sign-off that runs beside another takes SIGNOFF_SHARED_CORES.
SIGNOFF_JOBS    ?= 3
SIGNOFF_SHARED_CORES ?= 7

ifeq ($(ECO)$(LP)$(CHANNELS),)
signoff:
	$(MAKE) -j $(SIGNOFF_JOBS) --output-sync=line layout-1.0 layout-1.2 layout-2.0 eco1-sources
	$(MAKE) -j $(SIGNOFF_JOBS) --output-sync=line SIGNOFF_CORES=$(SIGNOFF_SHARED_CORES) \
	    signoff-1.0 layout-1.1 signoff-2.0
	$(MAKE) -j $(SIGNOFF_JOBS) --output-sync=line SIGNOFF_CORES=$(SIGNOFF_SHARED_CORES) \
	    signoff-1.1 signoff-1.2
	$(MAKE) port-change
	$(MAKE) def-baseline def-baseline-fault
else
signoff: signoff-release
endif

.PHONY: signoff-2.0 def-baseline def-baseline-fault layout-1.0 layout-1.1 layout-1.2 layout-2.0

layout-1.0:
	$(MAKE) ECO= LP= CHANNELS= gds

layout-1.1:
	$(ECO_MAKE) gds

layout-1.2:
	$(LP_MAKE) gds

layout-2.0:
	$(DBE4_MAKE) gds

signoff-1.0:
	$(MAKE) ECO= LP= CHANNELS= signoff-release

signoff-1.1: gds
	$(ECO_MAKE) signoff-release SIGNOFF_FLAGS="$(ECO_SIGNOFF_FLAGS)"

signoff-1.2:
	$(LP_MAKE) signoff-release SIGNOFF_FLAGS="$(LP_SIGNOFF_FLAGS)"

signoff-2.0:
	$(DBE4_MAKE) signoff-release SIGNOFF_FLAGS="$(DBE4_SIGNOFF_FLAGS)"

# The five-channel releases' final DEFs against the MD5s of runs/def_md5.txt
DEF_BASELINE    ?= runs/def_md5.txt
FINAL_DEFS      := build/$(BASE_DESIGN)/final/$(BASE_DESIGN).def build/$(BASE_DESIGN)_eco1/final/$(BASE_DESIGN).def \
                   build/$(BASE_DESIGN)_lp/final/$(BASE_DESIGN).def

def-baseline:
	md5sum $(FINAL_DEFS) | diff $(DEF_BASELINE) - \
	    || { echo "def-baseline: FAILED, a final DEF differs from $(DEF_BASELINE)"; exit 1; }
	@echo "def-baseline: PASSED, the final DEFs of releases 1.0, 1.1 and 1.2 equal $(DEF_BASELINE)"

# A baseline with one MD5 changed must fail
def-baseline-fault:
	mkdir -p $(BUILD)/checks/faults
	sed '1s/^./x/' $(DEF_BASELINE) > $(BUILD)/checks/faults/def_md5.txt
	! $(MAKE) --no-print-directory def-baseline DEF_BASELINE=$(BUILD)/checks/faults/def_md5.txt \
	    > $(BUILD)/checks/faults/def_baseline.out 2>&1
	grep -q "def-baseline: FAILED" $(BUILD)/checks/faults/def_baseline.out \
	    || { echo "def-baseline-fault: the changed MD5 was not found"; exit 1; }
	@echo "def-baseline-fault: PASSED, the changed MD5 was found"

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

# The steps run side by side in CI_JOBS slots. Each sign-off run gets its own
# folder, because a run empties its folder first, and each step's time is
# appended to CI_TIMES.
CI_JOBS         ?= 4
CI_TIMES        := $(BUILD)/ci_times.txt
timed            = start=$$(date +%s); $(2); status=$$?; \
    echo "ci step $(1): $$(( $$(date +%s) - start )) s, exit $$status" | tee -a $(CI_TIMES); exit $$status

ci:
	mkdir -p $(BUILD)
	rm -f $(CI_TIMES)
	start=$$(date +%s); $(MAKE) -j $(CI_JOBS) --output-sync=target SIGNOFF_CORES=4 ci-steps; status=$$?; \
	    cat $(CI_TIMES); echo "ci: $$(( $$(date +%s) - start )) s, exit $$status"; exit $$status

ci-steps: ci-model ci-function ci-floorplan ci-early ci-layout ci-eco ci-equiv ci-simulation ci-checks ci-faults \
          ci-views ci-die ci-eco1-equiv ci-eco1-signoff ci-lp-floorplan ci-lp-early ci-lp-equiv ci-lp-signoff \
          ci-dbe4-floorplan ci-dbe4-early ci-dbe4-signoff ci-baseline ci-reset-crossing

ci-model:
	@$(call timed,model,python3 model/check.py --quick)

# The lists of checks are variables, because a comma would split the
# arguments of timed.
FUNCTION_CHECKS := lock,design,bench,coverage,mutants
LAYOUT_CHECKS   := constrained,sdc,exceptions,macros,grid,routing,slack

ci-function:
	@$(call timed,function,$(signoff_run) --only $(FUNCTION_CHECKS) --out $(SIGNOFF_OUT)/function)

ci-place:
	@$(call timed,placement,$(MAKE) place)

ci-floorplan: ci-place
	@$(call timed,floorplan,$(MAKE) check-floorplan)

ci-early: ci-place
	@$(call timed,early,$(signoff_run) --early $(PLACED_DEF) --out $(SIGNOFF_OUT)/early)

ci-flow: ci-place
	@$(call timed,flow,$(MAKE) gds eco-reports)

ci-layout: ci-flow
	@$(call timed,layout,$(signoff_run) --only $(LAYOUT_CHECKS) --out $(SIGNOFF_OUT)/layout)

ci-eco: ci-flow
	@$(call timed,eco,$(MAKE) eco-rerun)

# The netlist of the layout is exported once, ahead of the steps that read it.
ci-netlist: ci-flow
	@$(call timed,netlist,$(MAKE) $(LAYOUT_NETLIST))

ci-equiv: ci-netlist
	@$(call timed,equivalence,$(MAKE) equiv)

ci-simulation: ci-netlist
	@$(call timed,simulation,$(MAKE) scan-sim four-state)

ci-checks: ci-flow
	@$(call timed,checks,$(MAKE) check-hold check-clocks sram-slack)

ci-faults: ci-equiv ci-simulation
	@$(call timed,faults,$(MAKE) check-faults check-hold-fault check-clocks-fault)

ci-views: ci-layout
	@$(call timed,views,$(MAKE) views check-views check-views-fault SIGNOFF_TIMING=$(SIGNOFF_OUT)/layout/timing)

ci-die: ci-flow
	@$(call timed,die,$(MAKE) die-check die-check-fault)

# Release 1.1: the ECO on the release's layout, its netlist proved against
# the patched RTL, and the ECO's sign-off of function, frozen layout and slack
ECO1_CHECKS     := lock,design,bench,frozen,slack

ci-eco1: ci-flow
	@$(call timed,eco1 layout,$(ECO_MAKE) gds)

ci-eco1-equiv: ci-eco1
	@$(call timed,eco1 equivalence,$(ECO_MAKE) equiv)

ci-eco1-signoff: ci-eco1
	@$(call timed,eco1 sign-off,signoff run signoff/$(BASE_DESIGN)_eco1.toml -D build=$(ECO_BUILD) -j $(SIGNOFF_CORES) \
	    --only $(ECO1_CHECKS) --out $(SIGNOFF_OUT)/eco1)

# Release 1.2: its own layout to GDS, the floorplan and scan check and the
# early sign-off on its placed DEF, its netlist proved against its RTL and
# against release 1.1's, and its sign-off of function and slack
LP_CHECKS       := lock,design,bench,coverage,mutants,slack
LP_PLACED_DEF    = $(LP_BUILD)/place/placed.def

.PHONY: ci-lp-place ci-lp-floorplan ci-lp-early ci-lp-flow ci-lp-equiv ci-lp-signoff

ci-lp-place:
	@$(call timed,lp placement,$(LP_MAKE) place)

ci-lp-floorplan: ci-lp-place
	@$(call timed,lp floorplan,$(LP_MAKE) check-floorplan)

ci-lp-early: ci-lp-place
	@$(call timed,lp early,signoff run signoff/$(BASE_DESIGN)_lp.toml -D build=$(LP_BUILD) -j $(SIGNOFF_CORES) \
	    --early $(LP_PLACED_DEF) --out $(SIGNOFF_OUT)/lp_early)

ci-lp-flow: ci-lp-place
	@$(call timed,lp flow,$(LP_MAKE) gds)

ci-lp-equiv: ci-lp-flow
	@$(call timed,lp equivalence,$(LP_MAKE) equiv equiv-lp equiv-lp-fault)

ci-lp-signoff: ci-lp-flow
	@$(call timed,lp sign-off,signoff run signoff/$(BASE_DESIGN)_lp.toml -D build=$(LP_BUILD) -j $(SIGNOFF_CORES) \
	    --only $(LP_CHECKS) --out $(SIGNOFF_OUT)/lp)

# Release 2.0: its own layout through detailed routing to GDS, the floorplan
# and scan check with its fault case and the early sign-off on its placed
# DEF, and its sign-off of function and slack
DBE4_CHECKS     := lock,design,bench,coverage,mutants,slack
DBE4_PLACED_DEF  = $(DBE4_BUILD)/place/placed.def

.PHONY: ci-dbe4-place ci-dbe4-floorplan ci-dbe4-early ci-dbe4-flow ci-dbe4-signoff ci-baseline

ci-dbe4-place:
	@$(call timed,dbe4 placement,$(DBE4_MAKE) place)

ci-dbe4-floorplan: ci-dbe4-place
	@$(call timed,dbe4 floorplan,$(DBE4_MAKE) check-floorplan check-floorplan-fault)

ci-dbe4-early: ci-dbe4-place
	@$(call timed,dbe4 early,signoff run signoff/$(BASE_DESIGN)4.toml -D build=$(DBE4_BUILD) -j $(SIGNOFF_CORES) \
	    --early $(DBE4_PLACED_DEF) --out $(SIGNOFF_OUT)/dbe4_early)

ci-dbe4-flow: ci-dbe4-place
	@$(call timed,dbe4 flow,$(DBE4_MAKE) gds)

# The three five-channel layouts against the baseline MD5s
ci-baseline: ci-flow ci-eco1 ci-lp-flow
	@$(call timed,baseline,$(MAKE) def-baseline def-baseline-fault)

ci-dbe4-signoff: ci-dbe4-flow
	@$(call timed,dbe4 sign-off,signoff run signoff/$(BASE_DESIGN)4.toml -D build=$(DBE4_BUILD) -j $(SIGNOFF_CORES) \
	    --only $(DBE4_CHECKS) --out $(SIGNOFF_OUT)/dbe4)

# Reset domain crossings of releases 1.2 and 2.0, and the fault case
.PHONY: ci-reset-crossing

ci-reset-crossing:
	@$(call timed,reset crossing,$(LP_MAKE) check-reset-crossing check-reset-crossing-fault \
	    && $(DBE4_MAKE) check-reset-crossing)

# ----------------------------------------------------------------------------
# Equivalence and netlist simulation
# ----------------------------------------------------------------------------

CHECK_DB        := $(FINAL_DB)
VERIF           := $(if $(ECO)$(LP)$(CHANNELS),$(BUILD)/verif,build/verif)

include tools/check.mk

# ----------------------------------------------------------------------------
# Release 1.1, the level-overload ECO on release 1.0's layout
# ----------------------------------------------------------------------------

# The released RTL, testbench and model stay as they are. The ECO's changes
# are patches, applied to copies in the ECO's own build folder, and make
# ECO=eco1 builds from those copies what make builds from the release.
ECO_DIR         := eco/$(ECO_NAME)
ECO_BUILD       := build/$(BASE_DESIGN)_eco1
ECO_SRC         := $(ECO_BUILD)/src
ECO_PATCHES     := $(wildcard $(ECO_DIR)/*.patch)
ECO_SOURCES     := $(ECO_SRC)/patched
ECO_MAKE        := $(MAKE) ECO=eco1

.PHONY: eco1 eco1-sources signoff-eco1

eco1-sources: $(ECO_SOURCES)

$(ECO_SOURCES): $(RELEASE_RTL) $(wildcard tb/*.sv) $(wildcard model/*.py) $(ECO_PATCHES)
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r rtl tb model $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -p1 --no-backup-if-mismatch -d $(ECO_SRC) < $$patch || exit 1; done
	touch $@

ifneq ($(ECO),)
$(call src,$(RTL_FILES)): $(ECO_SOURCES)
endif

# The modulator outputs' worst slack by group and corner in the ECO's
# sign-off against the release's, and a fault case with 17 ps lost
.PHONY: port-slack port-slack-fault

RELEASE_TIMING  := $(SIGNOFF_OUT)/$(BASE_DESIGN)/timing
ECO_TIMING      := $(SIGNOFF_OUT)/$(BASE_DESIGN)_eco1/timing
FAULT_TIMING    := $(ECO_BUILD)/checks/faults/timing

port-slack: scripts/port_slack.py
	python3 scripts/port_slack.py --release $(RELEASE_TIMING) --eco $(ECO_TIMING)

port-slack-fault: scripts/port_slack.py
	rm -rf $(FAULT_TIMING)
	for corner in $(SIGNOFF_CORNER_slow) $(SIGNOFF_CORNER_typical) $(SIGNOFF_CORNER_fast); do \
	    mkdir -p $(FAULT_TIMING)/func/$$corner; \
	    awk -F '\t' -v OFS='\t' '$$1 == "slack" && $$2 == "max" && $$6 ~ /^mod_dither/ { $$5 -= 0.017 } { print }' \
	        $(RELEASE_TIMING)/func/$$corner/sta.tsv > $(FAULT_TIMING)/func/$$corner/sta.tsv; \
	done
	! python3 scripts/port_slack.py --release $(RELEASE_TIMING) --eco $(FAULT_TIMING) > $(FAULT_TIMING)/port_slack.out
	grep -q "port-slack: FAILED" $(FAULT_TIMING)/port_slack.out \
	    || { echo "port-slack-fault: the lost slack was not found"; exit 1; }
	@echo "port-slack-fault: PASSED, 17 ps lost on mod_dither was found"

# The ECO starts from release 1.0's final database, which is built first.
eco1: gds
	$(ECO_MAKE) gds

signoff-eco1: gds
	$(ECO_MAKE) signoff

# ----------------------------------------------------------------------------
# Reset domain crossings
# ----------------------------------------------------------------------------

# No register cleared by one reset may take its next state through logic
# alone from a flop that the other reset clears. Releases 1.0 and 1.1 carry
# such a path into DROP_COUNT, so the check runs on releases 1.2 and 2.0, and
# the fault case is release 1.0's RTL, where the path must be found.
RESET_CROSSING   = python3 scripts/check_reset_crossing.py $(addprefix --liberty ,$(SLOW_LIBS)) \
    --reset rst_mod_n --reset rst_bb_n

.PHONY: check-reset-crossing check-reset-crossing-fault

check-reset-crossing: $(RTL_FILES) scripts/check_reset_crossing.py
	$(RESET_CROSSING) --top $(DESIGN) --work $(VERIF)/reset_crossing --report $(VERIF)/reset_crossing/report.txt \
	    $(RTL_FILES)

check-reset-crossing-fault: $(RELEASE_RTL) scripts/check_reset_crossing.py
	mkdir -p $(VERIF)/faults
	! $(RESET_CROSSING) --top $(BASE_DESIGN) --work $(VERIF)/faults/reset_crossing \
	    --report $(VERIF)/faults/reset_crossing.txt $(RELEASE_RTL) > /dev/null
	grep -q "^u_registers.drop_count (rst_mod_n) <- drop " $(VERIF)/faults/reset_crossing.txt \
	    || { echo "check-reset-crossing-fault: the DROP_COUNT path was not found"; exit 1; }
	@echo "check-reset-crossing-fault: PASSED, the DROP_COUNT path of release 1.0 was found"

# ----------------------------------------------------------------------------
# Release 1.2, a new layout of revision 0x02 for power
# ----------------------------------------------------------------------------

# The function is release 1.1's with the link's reset handling mended. Its
# RTL is release 1.0's with the ECO's patches, the clock gates of
# lp/rtl.patch and the link mend of link_reset/rtl.patch, applied to copies
# in the build's own folder. The testbench and model are the ECO's copies
# with the link tests of link_reset/tb.patch. The flow is release 1.0's, with
# the settings of flow/settings_lp.tcl.
LP_DIR          := lp
LP_BUILD        := build/$(BASE_DESIGN)_lp
LP_SRC          := $(LP_BUILD)/src
LINK_PATCHES    := link_reset/rtl.patch link_reset/tb.patch
LP_PATCHES      := $(LP_DIR)/rtl.patch $(LINK_PATCHES)
LP_SOURCES      := $(LP_SRC)/patched
LP_MAKE         := $(MAKE) LP=1

.PHONY: lp lp-sources

lp-sources: $(LP_SOURCES)

$(LP_SOURCES): $(RELEASE_RTL) $(wildcard tb/*.sv) $(wildcard model/*.py) $(ECO_PATCHES) $(LP_PATCHES)
	rm -rf $(LP_SRC) && mkdir -p $(LP_SRC)
	cp -r rtl tb model $(LP_SRC)/
	for patch in $(ECO_PATCHES) $(LP_PATCHES); do patch -p1 --no-backup-if-mismatch -d $(LP_SRC) < $$patch || exit 1; done
	touch $@

ifneq ($(LP),)
$(call src,$(RTL_FILES)): $(LP_SOURCES)
endif

# The clock gates alone, which the module proofs of equiv-lp compare with
# release 1.1
LP_GATING_SRC   := $(LP_BUILD)/gating

$(LP_GATING_SRC)/patched: $(RELEASE_RTL) $(ECO_PATCHES) $(LP_DIR)/rtl.patch
	rm -rf $(@D) && mkdir -p $(@D)
	cp -r rtl tb model $(@D)/
	for patch in $(ECO_PATCHES) $(LP_DIR)/rtl.patch; do patch -p1 --no-backup-if-mismatch -d $(@D) < $$patch || exit 1; done
	touch $@

lp:
	$(LP_MAKE) gds

# The modulator outputs' worst slack by group and corner against release
# 1.1's, reported without a bar, since a new clock tree moves the early group
# by more than an ECO may
.PHONY: port-change

port-change: scripts/port_slack.py
	python3 scripts/port_slack.py --release $(ECO_TIMING) --eco $(SIGNOFF_OUT)/$(BASE_DESIGN)_lp/timing --report-only

# ----------------------------------------------------------------------------
# Release 2.0, goldcrest_dbe4, the four-channel derivative of release 1.2
# ----------------------------------------------------------------------------

# The function is release 1.2's at four channels. Its RTL and testbench are
# release 1.2's copies with the patches of dbe4/: the top takes the cell name
# goldcrest_dbe4 and four channels by default, and the testbench derives its
# channel constants from N and reads the four-channel cases. The flow is
# release 1.2's, with the settings of flow/settings_dbe4.tcl and a stage of
# spare cells after global placement.
DBE4_DIR        := dbe4
DBE4_BUILD      := build/$(BASE_DESIGN)4
DBE4_SRC        := $(DBE4_BUILD)/src
DBE4_PATCHES    := $(DBE4_DIR)/rtl.patch $(DBE4_DIR)/link_ready.patch $(DBE4_DIR)/tb.patch
DBE4_SOURCES    := $(DBE4_SRC)/patched
DBE4_MAKE       := $(MAKE) CHANNELS=4

.PHONY: dbe4 dbe4-sources

dbe4-sources: $(DBE4_SOURCES)

$(DBE4_SOURCES): $(RELEASE_RTL) $(wildcard tb/*.sv) $(wildcard model/*.py) $(ECO_PATCHES) $(LP_PATCHES) $(DBE4_PATCHES)
	rm -rf $(DBE4_SRC) && mkdir -p $(DBE4_SRC)
	cp -r rtl tb model $(DBE4_SRC)/
	for patch in $(ECO_PATCHES) $(LP_PATCHES) $(DBE4_PATCHES); do \
	    patch -p1 --no-backup-if-mismatch -d $(DBE4_SRC) < $$patch || exit 1; \
	done
	touch $@

ifneq ($(CHANNELS),)
$(call src,$(RTL_FILES)): $(DBE4_SOURCES)
endif

dbe4:
	$(DBE4_MAKE) gds
