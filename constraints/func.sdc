# ----------------------------------------------------------------------------
# func.sdc  Functional mode constraints of goldcrest_dbe
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Test controls are low in the mission mode, so the root multiplexers pass
# clk_mod and clk_bb and the clock gates follow their functional enables.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk_mod -period 6.666 [get_ports clk_mod]
set_clock_uncertainty -setup 0.20 [get_clocks clk_mod]
set_clock_uncertainty -hold  0.05 [get_clocks clk_mod]

create_clock -name clk_bb  -period 10.0  [get_ports clk_bb]
set_clock_uncertainty -setup 0.30 [get_clocks clk_bb]
set_clock_uncertainty -hold  0.05 [get_clocks clk_bb]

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

set modulator_inputs  [get_ports {mod_code1[*] mod_code2[*]}]
set modulator_outputs [get_ports {mod_dither[*] mod_level[*]}]
set baseband_inputs   [get_ports {bb_in_data[*] bb_in_valid bb_out_ready}]
set baseband_outputs  [get_ports {bb_out_data[*] bb_out_valid bb_out_first bb_out_resp bb_in_ready}]
set other_inputs      [get_ports {clk_mod clk_bb clk_scan rst_mod_n rst_bb_n scan_in[*] scan_en scan_mode}]

set_driving_cell -lib_cell sg13g2_buf_2 -pin X $modulator_inputs
set_driving_cell -lib_cell sg13g2_buf_4 -pin X $baseband_inputs
set_driving_cell -lib_cell sg13g2_buf_4 -pin X $other_inputs
set_load 0.020 [all_outputs]

set_max_fanout     8   [current_design]
set_max_transition 1.5 [current_design]

# ----------------------------------------------------------------------------
# Modulator interface (clk_mod, against the clock at the pin)
# ----------------------------------------------------------------------------

# The codes are held 0.5 ns after the edge at the pin, while the timer adds
# the driving cell's delay to the input delay, up to 0.09 ns at the slow
# corner. The minimum input delay is therefore 0.1 ns less.
set_input_delay  -clock clk_mod -max  2.4 $modulator_inputs
set_input_delay  -clock clk_mod -min  0.4 $modulator_inputs
set_output_delay -clock clk_mod -max  2.4 $modulator_outputs
set_output_delay -clock clk_mod -min -0.4 $modulator_outputs

# ----------------------------------------------------------------------------
# Baseband link (clk_bb, against the mean clock arrival)
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set baseband_clock [at_mean_arrival clk_bb]

set_input_delay  {*}$baseband_clock -max 4.5 $baseband_inputs
set_input_delay  {*}$baseband_clock -min 0.0 $baseband_inputs
set_output_delay {*}$baseband_clock -max 5.0 $baseband_outputs
set_output_delay {*}$baseband_clock -min 0.0 $baseband_outputs

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------

# Each reset is asserted asynchronously and released through a two-stage
# reset synchronizer in each domain, so its removal is not timed. One clk_mod
# period bounds its way to those synchronizers.
set_max_delay 6.666 -ignore_clock_latency -from [get_ports rst_mod_n]
set_false_path -hold -from [get_ports rst_mod_n]

# rst_bb_n reaches the same kind of synchronizers, in both domains as well.
set_max_delay 6.666 -ignore_clock_latency -from [get_ports rst_bb_n]
set_false_path -hold -from [get_ports rst_bb_n]

# ----------------------------------------------------------------------------
# Crossings between clk_mod and clk_bb
# ----------------------------------------------------------------------------

# The FIFO write pointer in Gray code, the link's request acknowledge,
# response request and flush request, and the clk_mod reset state enter clk_bb
# through two-stage synchronizers. The response payload is held until its
# request has passed them. One clk_mod period keeps the bits of a pointer
# within one code step of each other and the payload ahead of its request.
# Hold is not timed because the clocks are asynchronous.
set_max_delay 6.666 -ignore_clock_latency -from [get_clocks clk_mod] -to [get_clocks clk_bb]
set_false_path -hold -from [get_clocks clk_mod] -to [get_clocks clk_bb]

# The FIFO read pointer, the link's request, run and flush acknowledge, and the
# clk_bb reset state enter clk_mod through two-stage synchronizers, and the
# request payload is held until its request has passed them. The bound and the
# hold cut follow the same reasoning.
set_max_delay 6.666 -ignore_clock_latency -from [get_clocks clk_bb] -to [get_clocks clk_mod]
set_false_path -hold -from [get_clocks clk_bb] -to [get_clocks clk_mod]

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------

# scan_in is held still in this mode and reaches only scan data pins, which
# scan_en = 0 deselects, so it is bounded like an asynchronous input.
set_max_delay 6.666 -ignore_clock_latency -from [get_ports {scan_in[*]}]
set_false_path -hold -from [get_ports {scan_in[*]}]

# scan_out shows the last flop of each chain and is not observed in this mode.
# The bound keeps the chain ends near their pins.
set_max_delay 6.666 -ignore_clock_latency -to [get_ports {scan_out[*]}]
set_false_path -hold -to [get_ports {scan_out[*]}]
