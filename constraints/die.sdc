# ----------------------------------------------------------------------------
# die.sdc  Receiver die constraints around goldcrest_dbe
# ----------------------------------------------------------------------------

# The modulator names and numbers (modulator_*) come from the settings that
# the view generator writes beside the views, which the timing script sources
# before this file.

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# Every modulator's divider output is a source of clk_mod. Modulator 0 drives
# the block's clk_mod pin, and the others launch and capture on their own
# divider edge, which the wire allowance relates to the edge at that pin.
set divider_pins [lmap instance $modulator_instances { string cat $instance / $modulator_clock_pin }]
create_clock -name clk_mod -period $modulator_period [get_pins $divider_pins]
set_clock_uncertainty -setup 0.20 [get_clocks clk_mod]
set_clock_uncertainty -hold  0.05 [get_clocks clk_mod]

create_clock -name clk_bb  -period 10.0  [get_ports clk_bb]
set_clock_uncertainty -setup 0.30 [get_clocks clk_bb]
set_clock_uncertainty -hold  0.05 [get_clocks clk_bb]

set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------

# The modulator arcs are bounds at every corner, so they are not derated.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay
set_timing_derate -early 1.00 -cell_delay [get_cells $modulator_instances]
set_timing_derate -late  1.00 -cell_delay [get_cells $modulator_instances]

# ----------------------------------------------------------------------------
# Drivers, loads and design rules
# ----------------------------------------------------------------------------

set baseband_inputs  [get_ports {bb_in_data[*] bb_in_valid bb_out_ready}]
set baseband_outputs [get_ports {bb_out_data[*] bb_out_valid bb_out_first bb_out_resp bb_in_ready}]
set other_inputs     [get_ports {clk_bb clk_scan rst_mod_n rst_bb_n scan_in[*] scan_en scan_mode}]

set_driving_cell -lib_cell sg13g2_buf_4 -pin X $baseband_inputs
set_driving_cell -lib_cell sg13g2_buf_4 -pin X $other_inputs
set_load 0.020 [all_outputs]

# The wires to the modulators carry no parasitics, so each gets the load of
# the allowance.
set modulator_pins {}
foreach instance $modulator_instances {
    foreach bus [concat $modulator_outputs $modulator_inputs] {
        lappend modulator_pins {*}[get_pins $instance/$bus\[*\]]
    }
}
set_load $modulator_wire_load [get_nets -of_objects $modulator_pins]

set_max_fanout     8   [current_design]
set_max_transition 1.5 [current_design]

# ----------------------------------------------------------------------------
# Baseband link (clk_bb, against the mean clock arrival)
# ----------------------------------------------------------------------------

# The fabric keeps the budgets that the block was built to, so the die ports
# take the block's own port delays.
source /opt/signoff/sdc.tcl
set baseband_clock [at_mean_arrival clk_bb]

set_input_delay  {*}$baseband_clock -max 4.5 $baseband_inputs
set_input_delay  {*}$baseband_clock -min 0.0 $baseband_inputs
set_output_delay {*}$baseband_clock -max 5.0 $baseband_outputs
set_output_delay {*}$baseband_clock -min 0.0 $baseband_outputs

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------

# Both resets are released through the block's reset synchronizers, so only
# their way there is bounded.
set_max_delay $modulator_period -ignore_clock_latency -from [get_ports {rst_mod_n rst_bb_n}]
set_false_path -hold -from [get_ports {rst_mod_n rst_bb_n}]

# ----------------------------------------------------------------------------
# Crossings between clk_mod and clk_bb
# ----------------------------------------------------------------------------

# The block crosses between the clocks through two-stage synchronizers and
# Gray-coded pointers, bounded to one clk_mod period as in its own
# constraints. Hold is not timed because the clocks are asynchronous.
set_max_delay $modulator_period -ignore_clock_latency -from [get_clocks clk_mod] -to [get_clocks clk_bb]
set_false_path -hold -from [get_clocks clk_mod] -to [get_clocks clk_bb]
set_max_delay $modulator_period -ignore_clock_latency -from [get_clocks clk_bb] -to [get_clocks clk_mod]
set_false_path -hold -from [get_clocks clk_bb] -to [get_clocks clk_mod]

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------

# The chains are held still in the mission mode.
set_max_delay $modulator_period -ignore_clock_latency -from [get_ports {scan_in[*]}]
set_false_path -hold -from [get_ports {scan_in[*]}]
set_max_delay $modulator_period -ignore_clock_latency -to [get_ports {scan_out[*]}]
set_false_path -hold -to [get_ports {scan_out[*]}]
