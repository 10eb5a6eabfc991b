# ----------------------------------------------------------------------------
# synth.tcl  Synthesis of goldcrest_dbe or its derivative at the mission clock
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

set_thread_count $::env(THREADS)

foreach lib $::env(SLOW_LIBS) {
    read_liberty $lib
}
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}

# Scan flops are swapped in after the floorplan, so synthesis must leave every
# flop plain.
set_dont_use [concat $::env(DONT_USE) {sg13g2_sdf*}]

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

read_rtl -top $::env(DESIGN) -parameter NUM_CHANNELS=$::env(NUM_CHANNELS) -ignore_assertions $::env(RTL_FILES)

# Registers that are constant or equal from reset stay, so that the netlist
# pairs register by register with the RTL and the scan chains see every flop.
set_design_rules -same_polarity
set_register_policy keep
set_reset_inputs {rst_mod_n rst_bb_n}
set_keep_registers

read_sdc -read_dir /opt/signoff $::env(SDC)

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

synthesize -stages $::env(OUT_DIR)/stages

report_results
report_cell_usage > $::env(OUT_DIR)/cells.rpt
report_design_area > $::env(OUT_DIR)/area.rpt
report_checks -path_count 20 > $::env(OUT_DIR)/timing.rpt
write_register_record -flat $::env(OUT_DIR)/registers.tsv
write_netlist -flat $::env(OUT_DIR)/$::env(DESIGN).v
