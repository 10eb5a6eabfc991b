# ----------------------------------------------------------------------------
# final.tcl  Extracted timing, final database and netlist
# ----------------------------------------------------------------------------

set stage_corners {slow fast}
source $::env(FLOW_DIR)/common.tcl
load_stage $::env(IN_DB)
add_mode shift $::env(SDC_SHIFT)
reload_constraints

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------

# The database and DEF are written before extraction, which drops the
# router's patches from the copy in memory.
write_db  $::env(OUT_DB)
write_def $::env(OUT_DEF)

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(OUT_SPEF)
foreach scene $stage_scenes {
    read_spef -corner $scene $::env(OUT_SPEF)
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

write_timing_reports
write_area_report
check_antennas -report_file $::env(REPORT_DIR)/antenna.rpt

# ----------------------------------------------------------------------------
# Netlist and constraints
# ----------------------------------------------------------------------------

write_verilog -remove_cells $fill_cells $::env(OUT_NETLIST)
write_sdc -mode func $::env(OUT_SDC)
stage_done final
