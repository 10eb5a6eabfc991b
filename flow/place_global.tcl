# ----------------------------------------------------------------------------
# place_global.tcl  Global placement
# ----------------------------------------------------------------------------

source $::env(FLOW_DIR)/common.tcl
load_stage $::env(IN_DB)

set_routing_layers -signal $signal_layers -clock $clock_layers

# The scan enable is left free, as it will be in repair, so that its wiring
# counts. The sign-off modes hold it by case analysis.
unset_case_analysis [get_ports scan_en]

global_placement -timing_driven -density $place_density

write_db $::env(OUT_DB)
stage_done place_global
