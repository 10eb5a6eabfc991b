# ----------------------------------------------------------------------------
# global_route.tcl  Global routing, repair on routes and antenna diodes
# ----------------------------------------------------------------------------

set stage_corners {slow fast}
source $::env(FLOW_DIR)/common.tcl
load_stage $::env(IN_DB)
add_mode shift $::env(SDC_SHIFT)

set_routing_layers -signal $signal_layers -clock $clock_layers

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

# Capacity is held back most on Metal2, where the cell pins and the SRAM pins
# crowd, so that detailed routing finds room there.
set_global_routing_layer_adjustment Metal2 $adjust_metal2
set_global_routing_layer_adjustment Metal3 $adjust_metal3
set_global_routing_layer_adjustment Metal4-Metal5 $adjust_upper
global_route -congestion_report_file $::env(REPORT_DIR)/congestion.rpt -verbose

# ----------------------------------------------------------------------------
# Repair on routed estimates
# ----------------------------------------------------------------------------

estimate_parasitics -global_routing
reload_constraints
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $route_setup_margin
repair_hold $hold_margin
detailed_placement
global_route -end_incremental

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

repair_antennas $antenna_cell -ratio_margin $antenna_margin
check_placement -verbose
check_antennas -report_file $::env(REPORT_DIR)/antenna.rpt

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -global_routing
write_timing_reports
write_area_report

write_db $::env(OUT_DB)
stage_done global_route
