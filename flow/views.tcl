# ----------------------------------------------------------------------------
# views.tcl  Abstract and timing views for chip integration
# ----------------------------------------------------------------------------

if {$::env(VIEW) eq "liberty"} {
    set stage_corners [list $::env(CORNER)]
}
source $::env(FLOW_DIR)/common.tcl

switch $::env(VIEW) {
    lef {
        read_db $::env(IN_DB)
        write_abstract_lef -bloat_occupied_layers $::env(OUT)
    }
    liberty {
        # The timing model would count a port's driving cell into every arc
        # from that port, the clock ports' included, so the constraints
        # must come without set_driving_cell.
        set stream [open $::env(SDC_FUNC)]
        set constraints [read $stream]
        close $stream
        if {[regexp -line {^\s*set_driving_cell} $constraints]} {
            error "$::env(SDC_FUNC) sets driving cells"
        }

        set ::clock_tree_built 1
        load_stage $::env(IN_DB)
        read_spef $::env(SPEF)
        write_timing_model -library_name $::env(DESIGN)_$::env(CORNER) $::env(OUT)
    }
    default {
        error "unknown view $::env(VIEW)"
    }
}
stage_done views
