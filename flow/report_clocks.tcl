# ----------------------------------------------------------------------------
# report_clocks.tcl  Clock arrivals by group at the slow and fast corners
# ----------------------------------------------------------------------------

set stage_corners {slow fast}
source $::env(FLOW_DIR)/common.tcl
set mode $::env(MODE)
load_stage $::env(IN_DB) $mode
reload_constraints

# Parasitics as far as the stage has come.
switch $::env(PARASITICS) {
    placement      { estimate_parasitics -placement }
    global_routing { estimate_parasitics -global_routing }
    extracted      { read_corner_parasitics $::env(SPEF) }
    default        { error "unknown parasitics $::env(PARASITICS)" }
}

write_clock_reports [list interface [interface_clock_pins] sram [sram_clock_pins clk_mod] \
                         sram_bb [sram_clock_pins clk_bb]] $::env(REPORT_DIR)/clock_$mode.rpt
stage_done report_clocks
