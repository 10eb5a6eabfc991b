# ----------------------------------------------------------------------------
# detail_route.tcl  Detailed routing and antenna repair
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

# Antennas again on the final wires. The sign-off's checker found a Metal2
# wire into an SRAM address pin at a ratio of 321 that the repair on global
# routes had left, so bridges or diodes are added here and routed.
repair_antennas $antenna_cell -ratio_margin $antenna_margin
detailed_route -output_drc $::env(REPORT_DIR)/drc.rpt -verbose 1

check_placement -verbose
check_antennas -report_file $::env(REPORT_DIR)/antenna_routed.rpt

write_db  $::env(OUT_DB)
write_def $::env(OUT_DEF)
stage_done detail_route
