# ----------------------------------------------------------------------------
# place_global.tcl  Global placement
# ----------------------------------------------------------------------------

source $::env(FLOW_DIR)/common.tcl
load_stage $::env(IN_DB)

set_routing_layers -signal $signal_layers -clock $clock_layers

# The scan enable is left free so that its wiring counts, but it stays
# unbuffered for the tree that the clock tree stage builds. The sign-off
# modes hold it by case analysis.
unset_case_analysis [get_ports scan_en]
set_dont_touch [get_nets -of_objects [get_ports scan_en]]

# The tie nets stay whole until detailed placement splits them by place,
# because timing-driven placement would buffer them across the die.
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} {
                set_dont_touch [get_nets [[$iterm getNet] getName]]
            }
        }
    }
}

global_placement -timing_driven -density $place_density

write_db $::env(OUT_DB)
stage_done place_global
