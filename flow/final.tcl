# ----------------------------------------------------------------------------
# final.tcl  Final database, netlist and constraints
# ----------------------------------------------------------------------------

set stage_corners {slow fast}
source $::env(FLOW_DIR)/common.tcl
load_stage $::env(IN_DB)
add_mode shift $::env(SDC_SHIFT)
reload_constraints

write_db  $::env(OUT_DB)
write_def $::env(OUT_DEF)

write_area_report
check_antennas -report_file $::env(REPORT_DIR)/antenna.rpt

# ----------------------------------------------------------------------------
# Netlist and constraints
# ----------------------------------------------------------------------------

write_verilog -remove_cells $fill_cells $::env(OUT_NETLIST)
write_sdc -mode func $::env(OUT_SDC)
write_sdc -mode shift [file rootname $::env(OUT_SDC)]_shift.sdc
foreach file [list $::env(OUT_SDC) [file rootname $::env(OUT_SDC)]_shift.sdc] {
    if {![file exists $file]} {
        error "$file was not written"
    }
}
stage_done final
