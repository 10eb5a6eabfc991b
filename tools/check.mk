# ----------------------------------------------------------------------------
# check.mk  Equivalence and netlist simulation targets
# ----------------------------------------------------------------------------

# Needs DESIGN, BASE_DESIGN, BUILD, NUM_CHANNELS, RTL_FILES, SLOW_LIBS,
# CELL_DIR, SRAM_DIR, MACROS, NETLIST and PLACED_DB from the Makefile, so it is
# included after them.

CHECK_THREADS   ?= 4
VERIF           ?= build/verif
EQUIV_WALL      ?= 2400
SIM_TIMEOUT     ?= 900

.PHONY: equiv equiv-synth equiv-layout scan-sim four-state four-state-rtl four-state-netlist \
        equiv-fault scan-sim-fault four-state-fault check-faults

# ----------------------------------------------------------------------------
# Netlist under check
# ----------------------------------------------------------------------------

# CHECK_DB is the last layout database of the flow. CHECK_NETLIST can name
# any other netlist instead, such as a fault case.
CHECK_DB        ?= $(PLACED_DB)
LAYOUT_NETLIST  := $(VERIF)/layout/$(DESIGN).v
CHECK_NETLIST   ?= $(LAYOUT_NETLIST)
SCAN_REPORT     ?= $(BUILD)/place/scan_chains.rpt
STAGES          := $(BUILD)/synth/stages

$(LAYOUT_NETLIST): $(CHECK_DB) flow/export_netlist.tcl
	mkdir -p $(@D)
	IN_DB=$< OUT_NETLIST=$@ laypnr -exit -no_splash -threads $(CHECK_THREADS) -log $(@D)/export.log \
	    flow/export_netlist.tcl > /dev/null || { tail -20 $(@D)/export.log; exit 1; }

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------

# Proved in two steps, the synthesized netlist against the RTL with the stages
# of synthesis as hints, then the layout netlist against the synthesized one.
# The direct proof of the RTL against the layout netlist stayed undecided.

empty :=
space := $(empty) $(empty)
comma := ,
LIBERTY_LIST    := [$(subst $(space),$(comma)$(space),$(foreach lib,$(SLOW_LIBS),'$(lib)'))]

# Job file of folder $(1) from template $(2)
equiv_job = sed -e "s|@TOP@|$(DESIGN)|" -e "s|@LIBERTY@|$(LIBERTY_LIST)|" -e "s|@THREADS@|$(CHECK_THREADS)|" \
    -e "s|@WALL@|$(EQUIV_WALL)|" $(2) > $(1)/job.yaml

# The checker refuses inputs in its working folder and paths through a link,
# and build is a link, so it runs in the real folder with its inputs in in/.
# Its exit status goes to $(1)/status.
define run_equivalence
cd "$$(realpath $(1))" && { timeout $$(($(EQUIV_WALL) + 300)) eqcheck --config job.yaml > eqcheck.out 2>&1; \
    echo $$? > status; }
grep -h "Verdict\|diagnosis" $(1)/eqcheck.out || tail -5 $(1)/eqcheck.out
endef

# Passes if the checker of folder $(1) exited with $(2)
equiv_status = test "$$(cat $(1)/status)" = $(2) || { echo "$(1): FAILED, exit $$(cat $(1)/status), not $(2)"; exit 1; }

# Synthesized netlist $(1) against the RTL in folder $(2)
define equivalence_rtl
test -f $(STAGES)/hints.lec || { echo "$(STAGES): synthesis wrote no stages"; exit 1; }
rm -rf $(2) && mkdir -p $(2)/in
gatesyn ref --top $(DESIGN) -G NUM_CHANNELS=$(NUM_CHANNELS) $(addprefix --lib ,$(SLOW_LIBS)) \
    --remove-port scan_out --ignore-assertions --threads $(CHECK_THREADS) \
    --findings $(2)/in/findings.txt -o $(2)/in/ref.v $(RTL_FILES) > $(2)/ref.log 2>&1 \
    || { tail -20 $(2)/ref.log; exit 1; }
python3 scripts/prepare_netlist.py $(1) $(2)/in/net.v --top $(DESIGN) --remove-port scan_out
cp -r $(STAGES) $(2)/in/stages
$(call equiv_job,$(2),tools/equiv_rtl.yaml)
$(call run_equivalence,$(2))
endef

# Layout netlist $(1) against the synthesized netlist in folder $(2). The
# lockup latches, which only scan data inputs read, become wires, so that the
# registers pair one to one. Release 2.0's spare cells, which drive nothing,
# are taken out.
SPARE_REMOVAL   := $(if $(CHANNELS),--remove 'spare_*')

define equivalence_layout
rm -rf $(2) && mkdir -p $(2)/in
python3 scripts/prepare_netlist.py $(NETLIST) $(2)/in/golden.v --top $(DESIGN) --remove-port scan_out
python3 scripts/prepare_netlist.py $(1) $(2)/in/net.v --top $(DESIGN) --remove-port scan_out \
    --bypass 'scan_lockup_[0-9]*' $(SPARE_REMOVAL)
$(call equiv_job,$(2),tools/equiv_layout.yaml)
$(call run_equivalence,$(2))
endef

equiv: equiv-synth equiv-layout

equiv-synth: $(NETLIST) $(RTL_FILES) tools/equiv_rtl.yaml scripts/prepare_netlist.py
	$(call equivalence_rtl,$(NETLIST),$(VERIF)/equiv_synth)
	$(call equiv_status,$(VERIF)/equiv_synth,0)
	@echo "equiv-synth: PASSED, $(NETLIST) equals the RTL"

equiv-layout: $(CHECK_NETLIST) $(NETLIST) tools/equiv_layout.yaml scripts/prepare_netlist.py
	$(call equivalence_layout,$(CHECK_NETLIST),$(VERIF)/equiv_layout)
	$(call equiv_status,$(VERIF)/equiv_layout,0)
	@echo "equiv-layout: PASSED, $(CHECK_NETLIST) equals $(NETLIST)"

# Release 1.2's RTL against release 1.1's, the patched copy of make ECO=eco1,
# module by module. Each changed module of release 1.2 is synthesized alone,
# with scan_en tied low where release 1.1's module has no such port, and
# proved against release 1.1's module from the reset on, its clock gates
# standing for the enables that they replace. The proof of the whole top found
# no relation between the free registers within its budget, so the top is
# checked to differ only by the scan_en connections of the modules. The
# netlist of the layout is proved against release 1.2's RTL by equiv. The
# copy proved here has the clock gates alone; the link mend that release 1.2
# also carries changes function and is checked by the testbench.
LP_REFERENCE    := build/$(BASE_DESIGN)_eco1/src
LP_SOURCE       := build/$(BASE_DESIGN)_lp/gating
LP_ITEMS        := channel0 channel1 channel2 channel3 channel4 registers packer
LP_MODULE_channel0  := dbe_channel CHANNEL=0 clk rst_n
LP_MODULE_channel1  := dbe_channel CHANNEL=1 clk rst_n
LP_MODULE_channel2  := dbe_channel CHANNEL=2 clk rst_n
LP_MODULE_channel3  := dbe_channel CHANNEL=3 clk rst_n
LP_MODULE_channel4  := dbe_channel CHANNEL=4 clk rst_n
LP_MODULE_registers := dbe_registers NUM_CHANNELS=$(NUM_CHANNELS) clk rst_n
LP_MODULE_packer    := dbe_packer NUM_CHANNELS=$(NUM_CHANNELS) clk rst_n,link_rst_n
module_files     = $(1)/rtl/dbe_pkg.sv $(filter-out %_pkg.sv %/goldcrest_dbe.sv,$(addprefix $(1)/,$(RELEASE_RTL)))

# Module $(1) with parameter $(2), clock $(3) and resets $(4) in folder $(5),
# with the command $(6) applied to the candidate netlist
define equivalence_module
rm -rf $(5) && mkdir -p $(5)/in
gatesyn ref --top $(1) -G $(2) $(addprefix --lib ,$(SLOW_LIBS)) --ignore-assertions --threads $(CHECK_THREADS) \
    --findings $(5)/in/findings.txt -o $(5)/in/ref.v $(call module_files,$(LP_REFERENCE)) > $(5)/ref.log 2>&1 \
    || { tail -20 $(5)/ref.log; exit 1; }
gatesyn --top $(1) -G $(2) $(addprefix --lib ,$(SLOW_LIBS)) --lef $(TECH_LEF) --lef $(CELL_LEF) --same-polarity \
    $(addprefix --dont-use ,$(DONT_USE)) --threads $(CHECK_THREADS) \
    -o $(5)/synth.v $(call module_files,$(LP_SOURCE)) > $(5)/synth.log 2>&1 || { tail -20 $(5)/synth.log; exit 1; }
python3 scripts/prepare_netlist.py $(5)/synth.v $(5)/in/synth.v --top $(1) \
    $$(grep -q "scan_en" $(5)/in/ref.v || echo --tie-low scan_en)
$(6) < $(5)/in/synth.v > $(5)/in/net.v
sed -e "s|@TOP@|$(1)|g" -e "s|@LIBERTY@|$(LIBERTY_LIST)|" -e "s|@THREADS@|$(CHECK_THREADS)|" \
    -e "s|@WALL@|$(EQUIV_WALL)|" -e "s|@CLOCK@|$(3)|" \
    -e "s|@RESET@|$(foreach reset,$(subst $(comma), ,$(4)),$(reset): 0,)|" -e "s|, *}|}|" \
    -e "s|@CONSTANTS@|$$(grep -q "scan_en" $(5)/in/ref.v && echo "scan_en: 0")|" tools/equiv_lp.yaml > $(5)/job.yaml
$(call run_equivalence,$(5))
endef

# The top of release 1.2 must differ from release 1.1's only by scan_en
# connections
define equivalence_top
diff $(LP_REFERENCE)/rtl/$(BASE_DESIGN).sv $(LP_SOURCE)/rtl/$(BASE_DESIGN).sv | grep "^[<>]" \
    | grep -v "^> *\.scan_en *(scan_en),$$" > $(1) || true
test ! -s $(1) || { cat $(1); echo "equiv-lp: the top differs by more than scan_en connections"; exit 1; }
endef

.PHONY: equiv-lp equiv-lp-fault $(addprefix equiv-lp-,$(LP_ITEMS))

equiv-lp: $(addprefix equiv-lp-,$(LP_ITEMS)) equiv-lp-top
	@echo "equiv-lp: PASSED, release 1.2's changed modules equal release 1.1's, and the tops differ by scan_en alone"

$(addprefix equiv-lp-,$(LP_ITEMS)): equiv-lp-%: $(LP_REFERENCE)/patched $(LP_SOURCE)/patched tools/equiv_lp.yaml scripts/prepare_netlist.py
	$(call equivalence_module,$(word 1,$(LP_MODULE_$*)),$(word 2,$(LP_MODULE_$*)),$(word 3,$(LP_MODULE_$*)),$(strip \
	    $(word 4,$(LP_MODULE_$*))),$(VERIF)/equiv_lp/$*,cat)
	$(call equiv_status,$(VERIF)/equiv_lp/$*,0)

# Channel 0 with the gate of its odd tap line held open, so that the line
# shifts at every edge, and a top with a changed connection. The weights'
# gate would not do: their hold multiplexers stay behind it.
equiv-lp-fault: $(LP_REFERENCE)/patched $(LP_SOURCE)/patched tools/equiv_lp.yaml scripts/prepare_netlist.py
	mkdir -p $(VERIF)/faults
	$(call equivalence_module,dbe_channel,CHANNEL=0,clk,rst_n,$(VERIF)/faults/equiv_lp_open_gate,$(strip \
	    awk '/u_odd_gate.u_gate/ && !done { gate = 1 } gate && /\.GATE\(/ { sub(/\.GATE\([^)]*\)/$(comma) ".GATE(1'"'"'b1)"); gate = 0; done = 1 } { print }'))
	! cmp -s $(VERIF)/faults/equiv_lp_open_gate/in/synth.v $(VERIF)/faults/equiv_lp_open_gate/in/net.v
	$(call equiv_status,$(VERIF)/faults/equiv_lp_open_gate,1)
	mkdir -p $(VERIF)/faults/equiv_lp_top/rtl
	sed 's/^\( *\)\.scan_en *(scan_en),$$/\1.scan_en (scan_mode),/' $(LP_SOURCE)/rtl/$(BASE_DESIGN).sv \
	    > $(VERIF)/faults/equiv_lp_top/rtl/$(BASE_DESIGN).sv
	touch $(VERIF)/faults/equiv_lp_top/patched
	! { $(MAKE) --no-print-directory equiv-lp-top LP_SOURCE=$(VERIF)/faults/equiv_lp_top; } > $(VERIF)/faults/equiv_lp_top.out 2>&1
	grep -q "differs by more than scan_en" $(VERIF)/faults/equiv_lp_top.out \
	    || { echo "equiv-lp-fault: the changed top was not found"; exit 1; }
	@echo "equiv-lp-fault: PASSED, the open tap-line gate and the changed top were found"

.PHONY: equiv-lp-top

equiv-lp-top: $(LP_REFERENCE)/patched $(LP_SOURCE)/patched
	mkdir -p $(VERIF)/equiv_lp
	$(call equivalence_top,$(VERIF)/equiv_lp/top.diff)

# ----------------------------------------------------------------------------
# Netlist and RTL simulation
# ----------------------------------------------------------------------------

SIM_MODELS      := $(CELL_DIR)/verilog/sg13g2_udp.v $(CELL_DIR)/verilog/sg13g2_stdcell.v \
                   $(SRAM_DIR)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                   $(SRAM_DIR)/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
                   $(foreach macro,$(MACROS),$(SRAM_DIR)/verilog/$(macro).v)

# Testbench top $(1) on sources $(2) with the log $(3), in four states and
# with zero delays. Only the testbench's own pass line passes.
define simulate
mkdir -p $(dir $(3))
timeout $(SIM_TIMEOUT) poppy sim --top $(1) -G NUM_CHANNELS=$(NUM_CHANNELS) -DDUT=$(DESIGN) --seed 1 -nospecify \
    --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) --cache $(patsubst %.log,%.cache,$(3)) \
    $(2) > $(3) 2>&1; echo $$? > $(3).status
tail -20 $(3)
endef

# Passes if the run of log $(1) passed
passed = test "$$(cat $(1).status)" = 0 && grep -q "PASSED" $(1) \
    || { echo "$(1): FAILED, exit $$(cat $(1).status)"; exit 1; }

# Passes if the run of log $(1) failed with message $(2)
failed_with = test "$$(cat $(1).status)" != 0 && grep -q "$(2)" $(1) \
    || { echo "$(1): the fault was not found"; exit 1; }

# Chain lengths as the flow reports them, one a line in hexadecimal
$(VERIF)/scan/lengths.hex: $(SCAN_REPORT)
	mkdir -p $(@D)
	awk 'NR > 1 && $$1 ~ /^[0-9]+$$/ { printf "%x\n", $$2 }' $< > $@
	test "$$(wc -l < $@)" = 16 || { echo "$<: no 16 chains"; rm -f $@; exit 1; }

scan-sim: $(CHECK_NETLIST) $(VERIF)/scan/lengths.hex tests/scan_shift_tb.sv
	$(call simulate,scan_shift_tb,$(SIM_MODELS) $(CHECK_NETLIST) tests/scan_shift_tb.sv \
	    +lengths=$(VERIF)/scan/lengths.hex,$(VERIF)/scan/sim.log)
	$(call passed,$(VERIF)/scan/sim.log)

four-state: four-state-rtl four-state-netlist

four-state-rtl: $(RTL_FILES) tests/four_state_tb.sv
	$(call simulate,four_state_tb,$(SIM_MODELS) $(RTL_FILES) tests/four_state_tb.sv,$(VERIF)/four_state/rtl.log)
	$(call passed,$(VERIF)/four_state/rtl.log)

four-state-netlist: $(CHECK_NETLIST) tests/four_state_tb.sv
	$(call simulate,four_state_tb,-DNETLIST $(SIM_MODELS) $(CHECK_NETLIST) tests/four_state_tb.sv,$(strip \
	    $(VERIF)/four_state/netlist.log))
	$(call passed,$(VERIF)/four_state/netlist.log)

# ----------------------------------------------------------------------------
# Fault cases, each of which its check must find
# ----------------------------------------------------------------------------

check-faults: equiv-fault scan-sim-fault four-state-fault

equiv-fault: $(LAYOUT_NETLIST) $(NETLIST) tests/cases/netlist_gate_swap.py tools/equiv_layout.yaml
	mkdir -p $(VERIF)/faults
	python3 tests/cases/netlist_gate_swap.py $(LAYOUT_NETLIST) $(VERIF)/faults/gate_swap.v
	$(call equivalence_layout,$(VERIF)/faults/gate_swap.v,$(VERIF)/equiv_fault)
	$(call equiv_status,$(VERIF)/equiv_fault,1)
	@echo "equiv-fault: PASSED, the swapped gate was found"

scan-sim-fault: $(LAYOUT_NETLIST) $(VERIF)/scan/lengths.hex tests/cases/netlist_chain_cut.py tests/scan_shift_tb.sv
	mkdir -p $(VERIF)/faults
	python3 tests/cases/netlist_chain_cut.py $(LAYOUT_NETLIST) $(VERIF)/faults/chain_cut.v
	$(call simulate,scan_shift_tb,$(SIM_MODELS) $(VERIF)/faults/chain_cut.v tests/scan_shift_tb.sv \
	    +lengths=$(VERIF)/scan/lengths.hex,$(VERIF)/scan_fault/sim.log)
	$(call failed_with,$(VERIF)/scan_fault/sim.log,scan shift FAILED)
	@echo "scan-sim-fault: PASSED, the cut chain was found"

FAULT_RTL       := $(VERIF)/four_state_fault/rtl
four-state-fault: $(RTL_FILES) tests/cases/rtl_reset_removed.patch tests/four_state_tb.sv
	rm -rf $(FAULT_RTL) && mkdir -p $(FAULT_RTL)/rtl
	cp $(RTL_FILES) $(FAULT_RTL)/rtl/
	patch -p1 -d $(FAULT_RTL) < tests/cases/rtl_reset_removed.patch
	$(call simulate,four_state_tb,$(SIM_MODELS) $(addprefix $(FAULT_RTL)/rtl/,$(notdir $(RTL_FILES))) tests/four_state_tb.sv,$(strip \
	    $(VERIF)/four_state_fault/sim.log))
	$(call failed_with,$(VERIF)/four_state_fault/sim.log,cycles with unknown control outputs)
	@echo "four-state-fault: PASSED, the register without reset was found"
