# ----------------------------------------------------------------------------
# shift.sdc  Scan shift mode constraints of goldcrest_dbe
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# scan_mode selects clk_scan at both root multiplexers and holds the
# synchronized resets inactive, and scan_en opens every clock gate and selects
# the scan data pins, so one clock shifts all chains.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk_scan -period 20.0 [get_ports clk_scan]
set_clock_uncertainty -setup 0.30 [get_clocks clk_scan]
set_clock_uncertainty -hold  0.05 [get_clocks clk_scan]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------------
# Drivers, loads and design rules
# ----------------------------------------------------------------------------

set modulator_inputs [get_ports {mod_code1[*] mod_code2[*]}]
set tester_inputs    [get_ports {clk_mod clk_bb rst_mod_n rst_bb_n bb_in_data[*] bb_in_valid bb_out_ready scan_in[*] scan_en scan_mode}]

set_driving_cell -lib_cell sg13g2_buf_2 -pin X $modulator_inputs
set_driving_cell -lib_cell sg13g2_buf_4 -pin X $tester_inputs
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports clk_scan]
set_load 0.020 [all_outputs]

set_max_fanout     8   [current_design]
set_max_transition 1.5 [current_design]

# ----------------------------------------------------------------------------
# Tester ports (clk_scan, against the mean clock arrival)
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set tester_clock [at_mean_arrival clk_scan]

set_input_delay  {*}$tester_clock -max 8.0 [concat $modulator_inputs $tester_inputs]
set_input_delay  {*}$tester_clock -min 0.0 [concat $modulator_inputs $tester_inputs]
set_output_delay {*}$tester_clock -max 8.0 [all_outputs]
set_output_delay {*}$tester_clock -min 0.0 [all_outputs]
