# ----------------------------------------------------------------------------
# load_layout.tcl  Routed layout, parasitics and constraints for checks
# ----------------------------------------------------------------------------

# The calling script sets check_modes and check_corners first. Every mode is
# timed at every corner, one scene each, named MODE_CORNER.

foreach name {DEF SPEF TECH_LEF CELL_LEF MACRO_LEFS SDC_FUNC SDC_SHIFT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "$name is not set"
    }
}
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEF) $::env(MACRO_LEFS)] {
    read_lef $lef
}
if {![file readable $::env(DEF)]} {
    error "$::env(DEF) can't be read"
}
read_def $::env(DEF)
if {[[ord::get_db_block] getInsts] eq ""} {
    error "$::env(DEF) holds no instances"
}

# ----------------------------------------------------------------------------
# Libraries and scenes
# ----------------------------------------------------------------------------

set corner_variables [dict create slow SLOW_LIBS typical TYPICAL_LIBS fast FAST_LIBS]
foreach corner $check_corners {
    set variable [dict get $corner_variables $corner]
    if {![info exists ::env($variable)] || [llength $::env($variable)] == 0} {
        error "$variable is not set, so the $corner corner can't be read"
    }
    foreach lib $::env($variable) {
        read_liberty $lib
    }
}

# The constraints are read twice, first with ideal clocks to set up the modes
# and again once the scenes and their parasitics stand, because the port
# delays against the mean clock arrival take their reference pin from the
# propagated tree, and OpenSTA can't replace a reference pin once set.
set ::clock_tree_built 0
set mode_files [dict create func $::env(SDC_FUNC) shift $::env(SDC_SHIFT)]
foreach mode $check_modes {
    read_sdc -mode $mode [dict get $mode_files $mode]
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# The clk_mod scan enable tree and the tie cells have nets named as their
# driving instances, so a few internal nodes of those constant nets read as
# missing instance pins. The warning is silenced to keep the log readable.
if {![file readable $::env(SPEF)]} {
    error "$::env(SPEF) can't be read"
}
suppress_message STA 1652
read_spef -name extracted $::env(SPEF)
set check_scenes {}
foreach mode $check_modes {
    foreach corner $check_corners {
        define_scene ${mode}_$corner -mode $mode -liberty $::env([dict get $corner_variables $corner]) \
            -spef extracted
        lappend check_scenes ${mode}_$corner
    }
}

set ::clock_tree_built 1
foreach mode $check_modes {
    read_sdc -mode $mode [dict get $mode_files $mode]
}
set_mode [lindex $check_modes 0]

# Every scene must have its clocks and its timing graph.
foreach scene $check_scenes {
    set_mode [lindex [split $scene _] 0]
    if {[llength [all_clocks]] == 0} {
        error "scene $scene has no clocks"
    }
}
set_mode [lindex $check_modes 0]
