# ----------------------------------------------------------------------------
# settings.tcl  Layout settings of goldcrest_dbe by stage
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

set core_utilization   0.62
set aspect_ratio       1.5
set site_width         0.48
set row_height         3.78
set track_pitch_x      0.48
set track_pitch_y      0.42
set core_margin_x      20.16
set core_margin_y      18.90
set macro_halo         40.0
set macro_gap          40.0
set macro_arrangement  rows
set west_column        250.0
set delay_face_space   150.0
set pin_layer_side     Metal3
set pin_layer_bottom   Metal2

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

set ring_width         5.0
set ring_spacing       2.0
set ring_offset        4.5
set rail_width         0.44
set top1_width         2.2
set top1_pitch         50.4
set top1_offset        12.6
set top2_width         2.2
set top2_pitch         50.4
set top2_offset        12.6
set sram_strap_width   1.8
set sram_strap_pitch   12.6
set sram_strap_offset  3.0

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

set scan_chains        16
set scan_balance       0.10
set lockup_cell        sg13g2_dllrq_1
set tie_high_cell      sg13g2_tiehi
set scan_cells         {sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2 sg13g2_dfrbp_1 sg13g2_sdfrbp_1 sg13g2_dfrbp_2 sg13g2_sdfrbp_2}
set scan_column_width  60.0

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set signal_layers      Metal1-Metal5
set clock_layers       Metal3-Metal5
set place_density      0.68
set place_setup_margin 0.0
set port_buffers_at_pins 0
set port_buffer_reach 40.0
set root_input_buffer  ""

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------

set cts_cluster_size   8
set cts_max_skew       0.20
set early_offset       0.40
set cts_setup_margin   0.0
set hold_uncertainty   0.05
set hold_margin        0.04

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

set adjust_metal2      0.65
set adjust_metal3      0.50
set adjust_upper       0.15
set route_setup_margin 0.0
set antenna_cell       sg13g2_antennanp
set antenna_margin     30
set macro_gate_layers  {}
set fill_cells         {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# ----------------------------------------------------------------------------
# Extraction and ECO
# ----------------------------------------------------------------------------

# Capacitance scale of the slow, typical and fast RC corners
set rc_scale           {slow 1.12 typical 1.00 fast 0.88}
set eco_hold_margin    0.01
set eco_setup_margin   0.0

# ----------------------------------------------------------------------------
# Release 1.2
# ----------------------------------------------------------------------------

# Release 1.2's build names a file of its own settings, which replace only
# those that it sets.
if {[info exists ::env(FLOW_SETTINGS_LP)]} {
    source $::env(FLOW_SETTINGS_LP)
}

# ----------------------------------------------------------------------------
# Release 2.0
# ----------------------------------------------------------------------------

# So does release 2.0's, the four-channel derivative, which does not take
# release 1.2's.
if {[info exists ::env(FLOW_SETTINGS_DBE4)]} {
    source $::env(FLOW_SETTINGS_DBE4)
}
