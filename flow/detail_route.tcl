# ----------------------------------------------------------------------------
# detail_route.tcl  Detailed routing, repair on extraction and fill cells
# ----------------------------------------------------------------------------

set stage_corners {slow fast}
source $::env(FLOW_DIR)/common.tcl
load_stage $::env(IN_DB)
add_mode shift $::env(SDC_SHIFT)
reload_constraints

set_routing_layers -signal $signal_layers -clock $clock_layers

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

detailed_route -output_drc $::env(REPORT_DIR)/drc.rpt -verbose 1

# Setup and hold are repaired once more on extracted wires, in both modes.
# Each round routes its changes and extracts again.
repair_routed_timing -setup_margin $route_setup_margin -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules] \
    -route_args [list -output_drc $::env(REPORT_DIR)/drc.rpt]

# Antennas again on the final wires. The sign-off's checker found a Metal2
# wire into an SRAM address pin at a ratio of 321 that the repair on global
# routes had left, so bridges or diodes are added here and routed.
repair_antennas $antenna_cell -ratio_margin $antenna_margin
detailed_route -output_drc $::env(REPORT_DIR)/drc.rpt -verbose 1

# ----------------------------------------------------------------------------
# Fill and checks
# ----------------------------------------------------------------------------

# Decap cells are left out because they break the kit's Metal1 spacing rule.
filler_placement $fill_cells
global_connect
check_placement -verbose
check_antennas -report_file $::env(REPORT_DIR)/antenna_routed.rpt
detailed_route -check_only -output_drc $::env(REPORT_DIR)/drc.rpt

write_db $::env(OUT_DB)
stage_done detail_route
