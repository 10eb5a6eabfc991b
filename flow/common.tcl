# ----------------------------------------------------------------------------
# common.tcl  Settings, libraries and constraints for every stage
# ----------------------------------------------------------------------------

set stage_start [clock milliseconds]

source $::env(FLOW_DIR)/settings.tcl
set_thread_count $::env(THREADS)

foreach lib $::env(SLOW_LIBS) {
    read_liberty $lib
}

# Reads the stage's input database and the functional constraints.
proc load_stage {db} {
    read_db $db
    read_sdc $::env(SDC_FUNC)
    source $::env(PLATFORM_DIR)/setRC.tcl
}

proc stage_done {name} {
    puts [format "stage %-14s %8.1f s" $name [expr {([clock milliseconds] - $::stage_start) / 1000.0}]]
}
